/* IDENTIFY DEVICE data and the NCQ error log */

#include <string.h>

#include "fw.h"

/* ATA strings put the first character of each pair in bits 15:8 */
static void text_words(uint16_t *words, const char *text, uint32_t length)
{
    for (uint32_t i = 0; i < length / 2; i++)
        words[i] = (uint16_t)(((uint8_t)text[2 * i] << 8) | (uint8_t)text[2 * i + 1]);
}

/* features: bit 1 non-zero buffer offsets, bit 2 Auto-Activate, bit 3 write
   cache, bits 15:8 the transfer mode last set by SET FEATURES */
void identify_build(uint16_t *words, const struct record *source, uint32_t features, int golden)
{
    uint64_t capacity = source->capacity;
    uint32_t legacy = capacity > 0x0FFFFFFFu ? 0x0FFFFFFFu : (uint32_t)capacity;
    uint32_t mode = (features >> 8) & 0xFFu;
    uint8_t sum = 0;

    memset(words, 0, 512);
    words[0] = 0x0040;
    text_words(&words[10], source->serial, 20);
    text_words(&words[23], source->revision, 8);
    text_words(&words[27], source->model, 40);
    words[47] = 0x8000;
    words[49] = 0x0300;
    words[53] = 0x0006;
    words[60] = (uint16_t)legacy;
    words[61] = (uint16_t)(legacy >> 16);
    words[63] = 0x0007;
    if ((mode & 0xF8u) == 0x20u) words[63] |= (uint16_t)(0x0100u << (mode & 7u));
    words[64] = 0x0003;
    words[65] = 0x0078;
    words[66] = 0x0078;
    words[67] = 0x0078;
    words[68] = 0x0078;
    words[75] = 0x001F;
    words[76] = 0x0102;
    words[78] = 0x0006;
    words[79] = (uint16_t)(features & 0x0006u);
    words[80] = 0x01E0;
    words[82] = 0x0020;
    words[83] = 0x6400;
    words[84] = 0x4020;
    words[85] = (features & 0x0008u) ? 0x0020 : 0x0000;
    words[86] = 0x2400;
    words[87] = 0x4020;
    words[88] = 0x007F;
    if ((mode & 0xF8u) == 0x40u && (mode & 7u) < 7u) words[88] |= (uint16_t)(0x0100u << (mode & 7u));
    for (uint32_t i = 0; i < 4; i++) words[100 + i] = (uint16_t)(capacity >> (16 * i));
    words[106] = 0x5000;
    words[117] = 0x0800;
    words[118] = 0x0000;

    /* a recovery image takes no queued commands */
    if (golden) {
        words[75] = 0;
        words[76] = 0x0002;
        words[78] = 0;
        words[79] = 0;
    }

    words[255] = 0x00A5;
    for (uint32_t i = 0; i < 511; i++) sum += ((const uint8_t *)words)[i];
    words[255] = (uint16_t)(0x00A5u | ((uint8_t)(0u - sum) << 8));
}

void log_ncq_build(uint8_t *bytes, uint8_t tag, int non_queued, uint8_t status, uint8_t error,
                   uint64_t lba, uint16_t count)
{
    uint8_t sum = 0;

    memset(bytes, 0, 512);
    bytes[0] = (uint8_t)((tag & 0x1Fu) | (non_queued ? 0x80u : 0u));
    bytes[2] = status;
    bytes[3] = error;
    bytes[4] = (uint8_t)lba;
    bytes[5] = (uint8_t)(lba >> 8);
    bytes[6] = (uint8_t)(lba >> 16);
    bytes[8] = (uint8_t)(lba >> 24);
    bytes[9] = (uint8_t)(lba >> 32);
    bytes[10] = (uint8_t)(lba >> 40);
    bytes[12] = (uint8_t)count;
    bytes[13] = (uint8_t)(count >> 8);
    for (uint32_t i = 0; i < 511; i++) sum += bytes[i];
    bytes[511] = (uint8_t)(0u - sum);
}
