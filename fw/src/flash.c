/* Configuration flash and the manufacturing record */

#include <string.h>

#include "ctl.h"
#include "fw.h"

#define FLASH_READ          0x03u
#define FLASH_READ_ID       0x9Fu
#define RECORD_ADDRESS      0x00FF0000u
#define RECORD_MAGIC        0x52434448u   /* "HDCR" */

struct record record;

static uint8_t flash_byte(uint8_t value)
{
    reg_write(CTL_FLASH_DATA, value);
    while (reg_read(CTL_FLASH_DATA) & FLASH_BUSY) {
    }
    return (uint8_t)reg_read(CTL_FLASH_DATA);
}

static void flash_select(int on)
{
    reg_write(CTL_FLASH_CONTROL, FLASH_DIVIDER(1) | (on ? FLASH_SELECT : 0u));
}

uint32_t flash_id(void)
{
    uint32_t id;

    flash_select(1);
    flash_byte(FLASH_READ_ID);
    id = (uint32_t)flash_byte(0) << 16;
    id |= (uint32_t)flash_byte(0) << 8;
    id |= flash_byte(0);
    flash_select(0);
    return id;
}

void flash_read(uint32_t address, uint8_t *data, uint32_t length)
{
    flash_select(1);
    flash_byte(FLASH_READ);
    flash_byte((uint8_t)(address >> 16));
    flash_byte((uint8_t)(address >> 8));
    flash_byte((uint8_t)address);
    for (uint32_t i = 0; i < length; i++) data[i] = flash_byte(0);
    flash_select(0);
}

static uint32_t little32(const uint8_t *bytes)
{
    return (uint32_t)bytes[0] | ((uint32_t)bytes[1] << 8) | ((uint32_t)bytes[2] << 16) |
           ((uint32_t)bytes[3] << 24);
}

static void text_copy(char *field, uint32_t size, const char *text)
{
    uint32_t length = (uint32_t)strlen(text);

    memset(field, ' ', size);
    memcpy(field, text, length < size ? length : size);
}

/* The record sits in the last 64 KiB sector of the flash: a magic word, the
   three text fields, the capacity and the geometry, little-endian. Defaults
   stand in when it is blank, so an unprogrammed board still identifies. */
void record_load(int golden)
{
    uint8_t raw[104];

    text_copy(record.serial, sizeof record.serial, "UNSET");
    text_copy(record.revision, sizeof record.revision, golden ? "G0.1" : "P0.1");
    text_copy(record.model, sizeof record.model, "DESENZANO-HDC ARCHIVAL DRIVE");
    record.capacity = 0x10000000u;
    record.sectors_per_track = 256;
    record.heads = 4;
    record.sector_time_us = 64;
    record.track_seek_us = 800;
    record.full_seek_us = 12000;

    flash_read(RECORD_ADDRESS, raw, sizeof raw);
    if (little32(raw) == RECORD_MAGIC) {
        memcpy(record.serial, raw + 4, 20);
        memcpy(record.revision, raw + 24, 8);
        memcpy(record.model, raw + 32, 40);
        record.capacity = little32(raw + 72) | ((uint64_t)little32(raw + 76) << 32);
        record.sectors_per_track = little32(raw + 80);
        record.heads = little32(raw + 84);
        record.sector_time_us = little32(raw + 88);
        record.track_seek_us = little32(raw + 92);
        record.full_seek_us = little32(raw + 96);
        if (record.sectors_per_track == 0 || record.heads == 0) {
            record.sectors_per_track = 256;
            record.heads = 4;
        }
    }

    if (golden) text_copy(record.model, sizeof record.model, "DESENZANO-HDC RECOVERY IMAGE");
}
