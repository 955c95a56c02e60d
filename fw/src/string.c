/* Word-wide memset and memcpy */

#include <stddef.h>
#include <stdint.h>

/* The library's versions move a byte at a time, which costs four
   instructions a byte on this core. These move words when both ends are
   aligned. The loops must not be turned back into calls to themselves. */

__attribute__((optimize("no-tree-loop-distribute-patterns")))
void *memset(void *destination, int value, size_t length)
{
    uint8_t *bytes = destination;
    uint32_t word = (uint8_t)value * 0x01010101u;

    while (length && ((uintptr_t)bytes & 3u)) {
        *bytes++ = (uint8_t)value;
        length--;
    }
    for (; length >= 4; length -= 4, bytes += 4) *(uint32_t *)bytes = word;
    while (length--) *bytes++ = (uint8_t)value;
    return destination;
}

__attribute__((optimize("no-tree-loop-distribute-patterns")))
void *memcpy(void *destination, const void *source, size_t length)
{
    uint8_t *to = destination;
    const uint8_t *from = source;

    if ((((uintptr_t)to | (uintptr_t)from) & 3u) == 0) {
        for (; length >= 4; length -= 4, to += 4, from += 4) *(uint32_t *)to = *(const uint32_t *)from;
    }
    while (length--) *to++ = *from++;
    return destination;
}
