/* Host-side check of the firmware's IDENTIFY and log 10h pages */

#include <stdio.h>
#include <string.h>

#include "fw.h"

static int failures;

static void expect(const char *name, unsigned long long value, unsigned long long expected)
{
    if (value != expected) {
        printf("FAIL: %s: %llx, expected %llx\n", name, value, expected);
        failures++;
    } else {
        printf("pass: %s: %llx\n", name, value);
    }
}

static unsigned sum_bytes(const void *data)
{
    const unsigned char *bytes = data;
    unsigned sum = 0;

    for (int i = 0; i < 512; i++) sum += bytes[i];
    return sum & 0xFFu;
}

int main(void)
{
    struct record source;
    uint16_t words[256];
    uint8_t log[512];

    memset(&source, ' ', sizeof source);
    memcpy(source.serial, "SN0123456789", 12);
    memcpy(source.revision, "P0.1", 4);
    memcpy(source.model, "DESENZANO-HDC", 13);
    source.capacity = 0x123456789ull;

    /* features: offsets, Auto-Activate, write cache, UDMA mode 5 */
    identify_build(words, &source, 0x0002u | 0x0004u | 0x0008u | (0x45u << 8), 0);
    expect("word 0", words[0], 0x0040);
    expect("serial, first pair", words[10], ('S' << 8) | 'N');
    expect("model, first pair", words[27], ('D' << 8) | 'E');
    expect("revision, second pair", words[24], ('.' << 8) | '1');
    expect("28-bit capacity low", words[60], 0xFFFF);
    expect("28-bit capacity high", words[61], 0x0FFF);
    expect("queue depth", words[75], 0x001F);
    expect("SATA capabilities", words[76], 0x0102);
    expect("SATA features enabled", words[79], 0x0006);
    expect("write cache enabled", words[85], 0x0020);
    expect("UDMA mode 5 selected", words[88], 0x207F);
    expect("48-bit capacity", words[100] | ((unsigned long long)words[101] << 16) |
                              ((unsigned long long)words[102] << 32), 0x123456789ull);
    expect("logical sector words", words[117], 0x0800);
    expect("signature byte", words[255] & 0xFFu, 0xA5);
    expect("identify checksum", sum_bytes(words), 0);

    identify_build(words, &source, 0, 1);
    expect("recovery image: no queue", words[76], 0x0002);
    expect("recovery image: write cache off", words[85], 0);
    expect("recovery image checksum", sum_bytes(words), 0);

    log_ncq_build(log, 7, 0, 0x41, 0x40, 0xABCDEF012345ull, 8);
    expect("log tag", log[0], 7);
    expect("log status", log[2], 0x41);
    expect("log error", log[3], 0x40);
    expect("log LBA 23:0", log[4] | (log[5] << 8) | (log[6] << 16), 0x012345);
    expect("log LBA 47:24", log[8] | (log[9] << 8) | (log[10] << 16), 0xABCDEF);
    expect("log count", log[12], 8);
    expect("log checksum", sum_bytes(log), 0);

    log_ncq_build(log, 0, 1, 0x51, 0x04, 0, 0);
    expect("log NQ", log[0], 0x80);
    expect("log NQ checksum", sum_bytes(log), 0);

    printf(failures ? "fw_host_test: FAIL, %d failures\n" : "fw_host_test: PASS\n", failures);
    return failures ? 1 : 0;
}
