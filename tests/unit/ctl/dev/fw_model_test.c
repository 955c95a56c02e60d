/* Firmware against a register model of the core90 units */

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "cache.h"
#include "ctl.h"
#include "engine.h"
#include "fw.h"
#include "link.h"
#include "media.h"
#include "system.h"

volatile uint32_t bus_faults;
uint32_t epoch;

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

/* time, one microsecond per read */
static uint32_t now_us;

/* event queue */
static uint32_t events[256];
static uint32_t event_head, event_tail;

static void event_push(uint32_t source, uint32_t code, uint32_t argument)
{
    events[event_tail++ % 256] = (source << 28) | (code << 24) | argument;
}

/* command queue and FISes sent */
static uint32_t commands[600];
static uint32_t command_head, command_tail;
static uint32_t fis_buffer[512];
static uint32_t fis_count;
static uint32_t fis_log[64][130];
static uint32_t fis_length[64];
static uint32_t fis_sent;
static int fis_fault_after = -1;
static int fis_broken;

static void command_push(uint8_t code, uint8_t features, uint64_t lba, uint16_t count, uint8_t device,
                         uint8_t features_high)
{
    uint32_t entry[6];

    entry[0] = (1u << 28) | (epoch << 24);
    entry[1] = FIS_REG_H2D | (1u << 15) | ((uint32_t)code << 16) | ((uint32_t)features << 24);
    entry[2] = (uint32_t)(lba & 0xFFFFFFu) | ((uint32_t)device << 24);
    entry[3] = (uint32_t)((lba >> 24) & 0xFFFFFFu) | ((uint32_t)features_high << 24);
    entry[4] = count;
    entry[5] = 0;
    for (int i = 0; i < 6; i++) commands[command_tail++] = entry[i];
}

static void queued(uint8_t code, uint8_t tag, uint64_t lba, uint16_t sectors, int fua)
{
    command_push(code, (uint8_t)sectors, lba, (uint16_t)(tag << 3), fua ? 0xC0 : 0x40,
                 (uint8_t)(sectors >> 8));
}

/* engine: the frames and extents each tag holds in its ring */
static uint32_t ring_frames[32];
static uint32_t ring_extents[32];
static uint32_t engine_config = CONFIG_SDB;
static int abort_running;
static uint32_t engine_open;
static uint32_t engine_pending;
static uint32_t mailbox[4096];
static uint32_t mailbox_words;

/* cache: state, pins and LBA per frame, the map is a search */
static struct {
    uint8_t  state;
    uint8_t  pins;
    uint8_t  mapped;
    uint64_t lba;
} frames[SECTOR_FRAMES];
static uint32_t cache_lba_low, cache_lba_high;
static uint32_t cache_answers[16];
static uint32_t answer_head, answer_tail;
static uint32_t next_free;
static uint32_t free_low = 256;

static void answer_push(uint32_t value)
{
    cache_answers[answer_tail++ % 16] = value;
}

static int map_find(uint64_t lba)
{
    for (uint32_t f = 0; f < SECTOR_FRAMES; f++) {
        if (frames[f].mapped && frames[f].lba == lba) return (int)f;
    }
    return -1;
}

static int frame_take(void)
{
    for (uint32_t i = 0; i < SECTOR_FRAMES; i++) {
        uint32_t f = (next_free + i) % SECTOR_FRAMES;
        if (frames[f].state == FRAME_FREE) {
            next_free = f + 1;
            return (int)f;
        }
    }
    return -1;
}

static uint32_t answer(uint32_t op, int ok, uint32_t frame)
{
    uint32_t state = frame < SECTOR_FRAMES ? frames[frame].state : 0;
    uint32_t pins = frame < SECTOR_FRAMES ? frames[frame].pins : 0;
    return op | ((uint32_t)(ok != 0) << 4) | (state << 5) | (pins << 8) | ((frame & 0x3FFFu) << 16);
}

static void cache_run(uint32_t word)
{
    uint32_t op = word & 0xFu;
    uint32_t flag = (word >> 4) & 1u;
    uint32_t frame = (word >> 16) & 0x3FFFu;
    uint64_t lba = cache_lba_low | ((uint64_t)cache_lba_high << 32);
    int found;

    switch (op) {
    case CACHE_PROBE:
        found = map_find(lba);
        if (found < 0) {
            answer_push(answer(op, 0, NO_FRAME));
        } else {
            if (flag) frames[found].pins++;
            answer_push(answer(op, 1, (uint32_t)found));
        }
        break;
    case CACHE_ALLOC_MEDIA:
        found = map_find(lba);
        if (found >= 0) {
            answer_push(answer(op, 0, (uint32_t)found));
            break;
        }
        found = frame_take();
        if (found < 0) {
            answer_push(answer(op, 0, NO_FRAME));
            break;
        }
        frames[found].state = FRAME_FILL_MEDIA;
        frames[found].mapped = 1;
        frames[found].lba = lba;
        frames[found].pins = (uint8_t)flag;
        answer_push(answer(op, 1, (uint32_t)found));
        break;
    case CACHE_ALLOC_HOST:
        found = frame_take();
        if (found >= 0) frames[found].state = FRAME_FILL_HOST;
        answer_push(answer(op, found >= 0, found >= 0 ? (uint32_t)found : NO_FRAME));
        break;
    case CACHE_WB_START:
        if (frames[frame].state == FRAME_DIRTY) frames[frame].state = FRAME_WRITING;
        answer_push(answer(op, frames[frame].state == FRAME_WRITING, frame));
        break;
    case CACHE_EVICT:
        if ((frames[frame].state == FRAME_VALID || frames[frame].state == FRAME_ERROR) && !frames[frame].pins) {
            memset(&frames[frame], 0, sizeof frames[frame]);
            answer_push(answer(op, 1, frame));
        } else {
            answer_push(answer(op, 0, frame));
        }
        break;
    case CACHE_UNPIN:
        if (frames[frame].pins) frames[frame].pins--;
        answer_push(answer(op, 1, frame));
        break;
    case CACHE_FILL_DONE:
        if (frames[frame].state == FRAME_FILL_MEDIA) frames[frame].state = flag ? FRAME_VALID : FRAME_ERROR;
        answer_push(answer(op, 1, frame));
        break;
    case CACHE_DISCARD:
        if (frames[frame].state == FRAME_FILL_HOST) frames[frame].state = FRAME_FREE;
        answer_push(answer(op, 1, frame));
        break;
    case CACHE_READ_STATE:
        answer_push(answer(op, 1, frame));
        break;
    default:
        answer_push(answer(op, 0, frame));
        break;
    }
}

/* what the engine does when a write frame has all its data */
static void engine_commit(uint32_t frame, uint64_t lba)
{
    int old = map_find(lba);
    if (old >= 0) {
        frames[old].mapped = 0;
        if (!frames[old].pins) frames[old].state = FRAME_FREE;
    }
    frames[frame].state = FRAME_DIRTY;
    frames[frame].mapped = 1;
    frames[frame].lba = lba;
}

/* media: actuator 0 only. The servo sector follows the model's time, one
   sector per 64 us and 256 to the track as in the record's defaults, and a
   position written is checked against the sector under the head then. */
#define SECTOR_US     64u
#define TRACK_SECTORS 256u

static uint32_t jobs[256][3];
static uint32_t job_words;
static uint32_t serial_last;
static uint32_t seeks;
static uint32_t cylinder_set, head_set;
static uint32_t position_low;
static uint32_t position_wanted;

static uint32_t sector_now(void)
{
    return (now_us / SECTOR_US) % TRACK_SECTORS;
}

/* put the head a few sectors before a sector, on a later revolution */
static void head_before(uint32_t sector)
{
    uint32_t revolution = SECTOR_US * TRACK_SECTORS;
    now_us = (now_us / revolution + 2u) * revolution + (sector - 6u) * SECTOR_US;
}

static uint32_t serial_answer(void)
{
    uint32_t reg = (serial_last >> 24) & 0x7Fu;
    if (reg == 0x13) return 0x0002;
    if (reg == 0x14) return sector_now();
    return 0;
}

static void engine_take(uint32_t *new_tags, uint32_t *extends);
static uint32_t new_tags, extends;

static uint32_t unmapped(void)
{
    bus_faults++;
    return 0xDEADBEEFu;
}

uint32_t model_read(uint32_t address)
{
    if (address == CTL_MICROSECONDS) return ++now_us;
    if (address == CTL_MILLISECONDS) return now_us / 1000u;
    if (address == CTL_FLASH_DATA) return 0;
    if (address == SYSTEM_EPOCH) return epoch;
    if (address == SYSTEM_EVENT_POP) return event_head == event_tail ? EVENT_EMPTY : events[event_head++ % 256];
    if (address == LINK_COMMAND_LEVEL) return command_tail - command_head;
    if (address == LINK_COMMAND) return command_head < command_tail ? commands[command_head++] : 0;
    if (address == LINK_FIS_STATUS) return FIS_STATUS_DONE;
    if (address == ENGINE_OPEN) return engine_open;
    if (address == ENGINE_STATUS) return abort_running ? STATUS_ABORT_RUNNING : 0;
    if (address == ENGINE_PENDING) return engine_pending;
    if (address == ENGINE_MAILBOX_FREE) return 512;
    if (address >= ENGINE_TAG_STATUS(0) && address <= ENGINE_TAG_STATUS(31)) {
        uint32_t tag = (address - ENGINE_TAG_STATUS(0)) / 4u;

        /* the engine parses an entry within cycles of its last word */
        engine_take(&new_tags, &extends);
        return ring_frames[tag] | (ring_extents[tag] << 8);
    }
    if (address == CACHE_RESPONSE) return answer_head == answer_tail ? 0x80000000u : cache_answers[answer_head++ % 16];
    if (address == CACHE_RESPONSE_LEVEL) return answer_tail - answer_head;
    if (address == CACHE_FREE_LOW) return free_low;
    if (address == CACHE_FRAMES_FREE) {
        uint32_t free = 0;
        for (uint32_t f = 0; f < SECTOR_FRAMES; f++) free += frames[f].state == FRAME_FREE;
        return free;
    }
    if (address == CACHE_FRAMES_DIRTY) {
        uint32_t dirty = 0;
        for (uint32_t f = 0; f < SECTOR_FRAMES; f++) dirty += frames[f].state == FRAME_DIRTY;
        return dirty;
    }
    if (address == MEDIA_STATUS(0)) return MEDIA_STATUS_READY | MEDIA_STATUS_FORMATTER;
    if (address == MEDIA_SERIAL_STATUS(0)) return serial_answer();
    if (address == MEDIA_JOB_SPACE(0)) return 48;
    return unmapped();
}

void model_write(uint32_t address, uint32_t value)
{
    if (address == CTL_FLASH_CONTROL || address == CTL_FLASH_DATA) return;
    if (address == LINK_FIS_DATA) {
        /* an abort that cut a FIS leaves the buffer broken until FIS_SEND */
        if (fis_broken) {
            unmapped();
            return;
        }

        /* a core90 reset between two words empties the buffer */
        if (fis_fault_after == 0) {
            fis_fault_after = -1;
            fis_count = 0;
            unmapped();
            return;
        }
        if (fis_fault_after > 0) fis_fault_after--;
        fis_buffer[fis_count++] = value;
        return;
    }
    if (address == LINK_FIS_SEND) {
        /* an empty or broken buffer sends nothing and answers with an error */
        if (fis_broken || fis_count == 0) {
            fis_broken = 0;
            fis_count = 0;
            unmapped();
            return;
        }
        memcpy(fis_log[fis_sent], fis_buffer, sizeof fis_log[0]);
        fis_length[fis_sent++] = fis_count;
        fis_count = 0;
        return;
    }
    if (address == ENGINE_CONFIG) {
        engine_config = value;
        return;
    }
    if (address == ENGINE_MAILBOX) {
        mailbox[mailbox_words++] = value;
        return;
    }
    if (address == ENGINE_COMMAND) {
        for (uint32_t t = 0; t < 32; t++) {
            if ((engine_open >> t) & 1u) event_push(SOURCE_ENGINE, ENGINE_EVENT_TAG_FAILED, (t << 19) | REASON_ABORTED);
        }
        engine_open = 0;
        if (!abort_running) event_push(SOURCE_ENGINE, ENGINE_EVENT_ABORT_DONE, 0);
        return;
    }
    if (address == ENGINE_PENDING) {
        engine_pending &= ~value;
        return;
    }
    if (address == CACHE_LBA_LOW) {
        cache_lba_low = value;
        return;
    }
    if (address == CACHE_LBA_HIGH) {
        cache_lba_high = value;
        return;
    }
    if (address == CACHE_COMMAND) {
        if (answer_tail - answer_head >= 16) {
            unmapped();
            return;
        }
        cache_run(value);
        return;
    }
    if (address == CACHE_FREE_LOW) {
        free_low = value & 0x7FFFu;
        return;
    }
    if (address == MEDIA_CHANNEL_CONTROL(0)) return;
    if (address == MEDIA_SERIAL_COMMAND(0)) {
        uint32_t reg = (value >> 24) & 0x7Fu;
        serial_last = value;
        if (reg == 0x10) cylinder_set = value & 0xFFFFu;
        if (reg == 0x11) head_set = value & 0xFFFFu;
        if (reg == 0x12) seeks++;
        return;
    }
    if (address == MEDIA_POSITION_LOW(0)) {
        position_low = value;
        position_wanted = (cylinder_set * 4u + head_set) * TRACK_SECTORS + (sector_now() + 1u) % TRACK_SECTORS;
        return;
    }
    if (address == MEDIA_POSITION_HIGH(0)) return;
    if (address == MEDIA_JOB(0)) {
        jobs[job_words / 3][job_words % 3] = value;
        job_words++;
        return;
    }
    unmapped();
}

/* walk the mailbox words into entries; open NEW_TAG tags in the engine and
   keep the frames of the last entry */
static uint32_t mailbox_read;
static uint32_t entry_frames[64];
static uint32_t entry_count;

static uint32_t cap_passed;
static uint32_t posted_frames[32];

static void extents_take(uint32_t tag, uint32_t count)
{
    entry_count = 0;
    for (uint32_t i = 0; i < count; i++) {
        uint32_t extent = mailbox[mailbox_read++];
        for (uint32_t k = 0; k < (extent >> 14) && entry_count < 64; k++)
            entry_frames[entry_count++] = (extent & 0x3FFFu) + k;
        ring_frames[tag] += extent >> 14;
        posted_frames[tag] += extent >> 14;
    }
    ring_extents[tag] += count;
    /* the read context may hold 6 slots and a batch of 16 taken from the ring */
    if (ring_frames[tag] > TAG_FRAME_CAP - 22u || ring_extents[tag] > RING_EXTENTS) {
        printf("tag %u: %u frames and %u extents in its ring\n", (unsigned)tag, (unsigned)ring_frames[tag], (unsigned)ring_extents[tag]);
        cap_passed++;
    }
}

static void engine_take(uint32_t *new_tags, uint32_t *extends)
{
    while (mailbox_read < mailbox_words) {
        uint32_t header = mailbox[mailbox_read++];
        uint32_t op = header >> 30;
        uint32_t tag = (header >> 21) & 0x1Fu;
        if (op == MAILBOX_NEW_TAG) {
            uint32_t count = (mailbox[mailbox_read + 1] >> 16) & 0x1Fu;
            mailbox_read += 2;
            extents_take(tag, count);
            engine_open |= 1u << tag;
            (*new_tags)++;
        } else if (op == MAILBOX_EXTEND) {
            extents_take(tag, header & 0x1Fu);
            (*extends)++;
        }
    }
}

static void run(int loops)
{
    for (int i = 0; i < loops; i++) {
        core90_check();
        events_poll();
        host_poll();
        queue_poll();
        media_poll();
        cache_poll();
        flush_poll();
        now_us += 10;
    }
}

/* end the jobs from one on, as the sequencer would, with one status */
static void finish_jobs(uint32_t from, uint32_t status_bits)
{
    for (uint32_t j = from; j < job_words / 3; j++) {
        uint32_t frame = jobs[j][2] & 0x3FFFu;
        uint32_t write = (jobs[j][0] >> 28) == JOB_WRITE;
        int good = status_bits == 0;
        if (write) frames[frame].state = good ? FRAME_VALID : FRAME_DIRTY;
        else if (frames[frame].state == FRAME_FILL_MEDIA) frames[frame].state = good ? FRAME_VALID : FRAME_ERROR;
        event_push(SOURCE_MEDIA0, 0, (jobs[j][0] & 0xFFu) | status_bits);
    }
}

/* the recovery image: identifies itself and refuses media commands */
static int golden_main(void)
{
    char model[9];

    /* the model number is DESENZANO-HDC RECOVERY IMAGE, RECOVERY from character 14 */

    epoch = 1;
    record_load(1);
    host_reset();

    command_push(ATA_IDENTIFY, 0, 0, 0, 0, 0);
    run(2);
    expect("golden: identify FISes", fis_sent, 2);
    for (int i = 0; i < 4; i++) {
        int index = 27 + 7 + i;
        uint16_t word = (uint16_t)(fis_log[1][1 + index / 2] >> ((index & 1) * 16));
        model[2 * i] = (char)(word >> 8);
        model[2 * i + 1] = (char)word;
    }
    model[8] = 0;
    printf("golden: model characters 14 to 21 '%s'\n", model);
    expect("golden: model says RECOVERY", strcmp(model, "RECOVERY"), 0);

    fis_sent = 0;
    queued(ATA_READ_FPDMA, 1, 0, 1, 0);
    command_push(ATA_READ_DMA_EXT, 0, 0, 1, 0x40, 0);
    run(4);
    expect("golden: queued read refused", (fis_log[0][0] >> 16) & 0xFFu, 0x51);
    expect("golden: READ DMA EXT refused", (fis_log[1][0] >> 16) & 0xFFu, 0x51);
    expect("golden: no mailbox entry", mailbox_words, 0);

    printf(failures ? "fw_model_test: FAIL, %d failures\n" : "fw_model_test: PASS\n", failures);
    return failures ? 1 : 0;
}

int main(void)
{
    uint32_t jobs_before;
    uint32_t header;
    uint32_t frame;

    if (GOLDEN_BUILD) return golden_main();

    epoch = 2;
    record_load(0);
    queue_reset();
    media_init();
    host_reset();
    model_write(CACHE_FREE_LOW, FREE_LEVEL);
    expect("actuators found", actuators, 1);
    expect("engine configured", engine_config, CONFIG_SDB);

    /* IDENTIFY */
    command_push(ATA_IDENTIFY, 0, 0, 0, 0, 0);
    run(2);
    expect("identify: two FISes", fis_sent, 2);
    expect("identify: PIO Setup", fis_log[0][0] & 0xFFu, FIS_PIO_SETUP);
    expect("identify: 129 dwords of data", fis_length[1], 129);
    expect("stash: host frames taken ahead", frames[0].state, FRAME_FILL_HOST);

    /* SET FEATURES, Auto-Activate on */
    command_push(ATA_SET_FEATURES, 0x10, 0, 0x02, 0, 0);
    run(2);
    expect("set features: CONFIG", engine_config, CONFIG_SDB | CONFIG_AUTO_ACTIVATE);
    expect("set features: status 50h", (fis_log[fis_sent - 1][0] >> 16) & 0xFFu, 0x50);

    /* READ FPDMA QUEUED, tag 3, 8 sectors that miss: LBA 1000 is sector 232
       of cylinder 0, head 3 */
    fis_sent = 0;
    head_before(232);
    queued(ATA_READ_FPDMA, 3, 1000, 8, 0);
    run(20);
    engine_take(&new_tags, &extends);
    expect("read: release FIS", fis_log[0][0], FIS_REG_D2H | (0x40u << 16));
    expect("read: seek issued", seeks, 1);
    expect("read: 8 media jobs", job_words / 3, 8);
    expect("read: first job LBA", jobs[0][1], 1000);
    expect("read: position is the LBA under the next pulse", position_low, position_wanted);
    expect("read: no NEW_TAG before the data is there", new_tags, 0);
    frame = jobs[0][2] & 0x3FFFu;
    expect("read: frame pinned", frames[frame].pins, 1);

    finish_jobs(0, 0);
    run(5);
    engine_take(&new_tags, &extends);
    expect("read: one NEW_TAG once filled", new_tags, 1);
    header = mailbox[0];
    expect("read: NEW_TAG tag", (header >> 21) & 0x1Fu, 3);
    expect("read: NEW_TAG epoch", (header >> 26) & 0xFu, 2);
    expect("read: NEW_TAG count", header & 0xFFFFu, 8);
    expect("read: NEW_TAG LBA", mailbox[1], 1000);
    expect("read: first extent from the first frame", mailbox[3] & 0x3FFFu, frame);
    expect("read: last frame posted", entry_count ? entry_frames[entry_count - 1] : 0, jobs[7][2] & 0x3FFFu);
    expect("read: frames valid", frames[jobs[7][2] & 0x3FFFu].state, FRAME_VALID);
    event_push(SOURCE_ENGINE, ENGINE_EVENT_TAG_DONE, 3u << 19);
    engine_open &= ~(1u << 3);
    frames[frame].pins = 0;

    /* the same LBAs again hit the cache */
    jobs_before = job_words;
    queued(ATA_READ_FPDMA, 5, 1000, 8, 0);
    run(5);
    engine_take(&new_tags, &extends);
    expect("hit: NEW_TAG posted", new_tags, 2);
    expect("hit: no media job", job_words, jobs_before);
    expect("hit: frame pinned again", frames[frame].pins, 1);
    event_push(SOURCE_ENGINE, ENGINE_EVENT_TAG_DONE, 5u << 19);
    engine_open &= ~(1u << 5);

    /* a missed sector is read again, and the tag gets the data */
    jobs_before = job_words / 3;
    fis_sent = 0;
    head_before(100);
    queued(ATA_READ_FPDMA, 6, 868, 2, 0);
    run(20);
    expect("missed: 2 jobs", job_words / 3 - jobs_before, 2);
    frame = jobs[jobs_before][2] & 0x3FFFu;
    finish_jobs(jobs_before, (uint32_t)FORMAT_MISSED << 8);
    run(5);
    expect("missed: old frame evicted", frames[frame].state, FRAME_FREE);
    head_before(100);
    run(20);
    engine_take(&new_tags, &extends);
    expect("missed: jobs posted again", job_words / 3 - jobs_before, 4);
    expect("missed: no NCQ error, the release only", fis_sent, 1);
    finish_jobs(jobs_before + 2, 0);
    run(5);
    engine_take(&new_tags, &extends);
    expect("missed: NEW_TAG once read again", new_tags, 3);
    expect("missed: tag names the fresh frames", entry_frames[0], jobs[jobs_before + 2][2] & 0x3FFFu);
    expect("missed: fresh frame valid", frames[entry_frames[0]].state, FRAME_VALID);
    event_push(SOURCE_ENGINE, ENGINE_EVENT_TAG_DONE, 6u << 19);
    engine_open &= ~(1u << 6);

    /* WRITE FPDMA QUEUED, tag 7, 4 sectors from the stash, then the engine
       commits them */
    queued(ATA_WRITE_FPDMA, 7, 5000, 4, 0);
    run(5);
    engine_take(&new_tags, &extends);
    expect("write: NEW_TAG posted", new_tags, 4);
    expect("write: 4 frames in the entry", entry_count, 4);
    for (uint32_t i = 0; i < 4 && i < entry_count; i++) {
        frame = entry_frames[i];
        expect("write: host frame", frames[frame].state, FRAME_FILL_HOST);
        engine_commit(frame, 5000 + i);
        event_push(SOURCE_ENGINE, ENGINE_EVENT_COMMITTED, (7u << 19) | (i == 3 ? 1u << 14 : 0u) | frame);
    }
    frame = entry_frames[0];
    event_push(SOURCE_ENGINE, ENGINE_EVENT_TAG_DONE, 7u << 19);
    engine_open &= ~(1u << 7);
    jobs_before = job_words;
    head_before(5000 % TRACK_SECTORS);
    run(50);
    expect("write-back: 4 jobs", (job_words - jobs_before) / 3, 4);
    expect("write-back: job is a write", jobs[jobs_before / 3][0] >> 28, JOB_WRITE);
    expect("write-back: WB_START sent", frames[frame].state, FRAME_WRITING);

    /* FLUSH CACHE EXT completes once the write-backs are on media */
    fis_sent = 0;
    command_push(ATA_FLUSH_CACHE_EXT, 0, 0, 0, 0, 0);
    run(5);
    expect("flush: waits", fis_sent, 0);
    finish_jobs(jobs_before / 3, 0);
    run(5);
    expect("flush: done", fis_sent, 1);
    expect("flush: status 50h", (fis_log[0][0] >> 16) & 0xFFu, 0x50);

    /* FUA: write-through, COMPLETE_TAG once both frames are on media */
    queued(ATA_WRITE_FPDMA, 11, 7000, 2, 1);
    run(5);
    header = mailbox[mailbox_read];
    engine_take(&new_tags, &extends);
    expect("fua: write-through NEW_TAG", (header >> 19) & 3u, 3);
    for (uint32_t i = 0; i < 2 && i < entry_count; i++) {
        frame = entry_frames[i];
        engine_commit(frame, 7000 + i);
        event_push(SOURCE_ENGINE, ENGINE_EVENT_COMMITTED, (11u << 19) | (i == 1 ? 1u << 14 : 0u) | frame);
    }
    jobs_before = job_words;
    head_before(7000 % TRACK_SECTORS);
    run(50);
    expect("fua: 2 write jobs", (job_words - jobs_before) / 3, 2);
    expect("fua: no COMPLETE_TAG yet", mailbox_words, mailbox_read);
    finish_jobs(jobs_before / 3, 0);
    run(5);
    expect("fua: COMPLETE_TAG", mailbox[mailbox_read], MAILBOX_HEADER(MAILBOX_COMPLETE_TAG, 2, 11, 1));
    mailbox_read = mailbox_words;
    event_push(SOURCE_ENGINE, ENGINE_EVENT_TAG_DONE, 11u << 19);
    engine_open &= ~(1u << 11);
    run(2);

    /* A non-queued command right behind the last tag's Set Device Bits is
       not an NCQ error, even when the tag-done event waits behind others. */
    queued(ATA_READ_FPDMA, 12, 1000, 1, 0);
    run(3);
    engine_take(&new_tags, &extends);
    for (int i = 0; i < 40; i++) event_push(SOURCE_LINK, LINK_EVENT_FIS_DONE, 0);
    event_push(SOURCE_ENGINE, ENGINE_EVENT_TAG_DONE, 12u << 19);
    engine_open &= ~(1u << 12);
    fis_sent = 0;
    command_push(ATA_SET_FEATURES, 0x02, 0, 0, 0, 0);
    run(2);
    expect("completion, then SET FEATURES: one answer", fis_sent, 1);
    expect("completion, then SET FEATURES: status 50h", (fis_log[0][0] >> 16) & 0xFFu, 0x50);
    frames[map_find(1000)].pins = 0;

    /* a sector just behind the head goes in this run, with the position a
       track lower so that its LBA comes right after the index pulse */
    jobs_before = job_words / 3;
    head_before(150);
    queued(ATA_READ_FPDMA, 10, 888, 1, 0);
    run(20);
    expect("behind: one job", job_words / 3 - jobs_before, 1);
    expect("behind: job LBA", jobs[jobs_before][1], 888);
    expect("behind: position a track lower", position_low, position_wanted - TRACK_SECTORS);
    finish_jobs(jobs_before, 0);
    run(5);
    engine_take(&new_tags, &extends);
    event_push(SOURCE_ENGINE, ENGINE_EVENT_TAG_DONE, 10u << 19);
    engine_open &= ~(1u << 10);
    run(2);

    /* A read longer than the engine's cap: the ring never passes it, and
       the frames read meanwhile go in as the ring drains. */
    jobs_before = job_words / 3;
    head_before(0);
    queued(ATA_READ_FPDMA, 13, 40960, 100, 0);
    for (int pass = 0; pass < 200 && posted_frames[13] < 100; pass++) {
        run(10);
        finish_jobs(jobs_before, 0);
        jobs_before = job_words / 3;
        run(2);
        engine_take(&new_tags, &extends);
        if (pass % 8 == 7) {
            ring_frames[13] = 0;
            ring_extents[13] = 0;
        }
    }
    expect("long read: every sector handed over", posted_frames[13], 100);
    expect("long read: the ring never past its cap", cap_passed, 0);
    event_push(SOURCE_ENGINE, ENGINE_EVENT_TAG_DONE, 13u << 19);
    engine_open &= ~(1u << 13);
    run(2);

    /* The host reuses a tag once its Set Device Bits FIS has come, while
       the tag-done event still waits behind more events than one poll
       takes. That is no NCQ error. */
    queued(ATA_READ_FPDMA, 14, 40960, 1, 0);
    run(5);
    engine_take(&new_tags, &extends);
    for (int i = 0; i < 40; i++) event_push(SOURCE_LINK, LINK_EVENT_FIS_DONE, 0);
    event_push(SOURCE_ENGINE, ENGINE_EVENT_TAG_DONE, 14u << 19);
    engine_open &= ~(1u << 14);
    fis_sent = 0;
    queued(ATA_READ_FPDMA, 14, 40961, 1, 0);
    run(5);
    expect("reused tag: the release alone", fis_sent, 1);
    expect("reused tag: status 40h", (fis_log[0][0] >> 16) & 0xFFu, 0x40);
    engine_take(&new_tags, &extends);
    event_push(SOURCE_ENGINE, ENGINE_EVENT_TAG_DONE, 14u << 19);
    engine_open &= ~(1u << 14);
    run(2);

    /* an uncorrectable sector fails its tag and starts the NCQ error path */
    fis_sent = 0;
    engine_pending = 1u << 5;
    head_before(20000 % TRACK_SECTORS);
    queued(ATA_READ_FPDMA, 2, 20000, 1, 0);
    run(20);
    engine_take(&new_tags, &extends);
    jobs_before = job_words / 3 - 1;
    expect("error read: job LBA", jobs[jobs_before][1], 20000);
    frame = jobs[jobs_before][2] & 0x3FFFu;
    finish_jobs(jobs_before, 1u << 11);
    run(10);
    expect("error: SDB with ERR", fis_log[1][0],
           FIS_SET_BITS | (1u << 14) | (4u << 20) | (1u << 16) | ((uint32_t)ATA_ERROR_UNC << 24));
    expect("error: SActive from PENDING", fis_log[1][1], 1u << 5);
    expect("error: PENDING cleared", engine_pending, 0);
    expect("error: Set Device Bits off", engine_config & CONFIG_SDB, 0);
    expect("error: the tag's frame unpinned", frames[frame].pins, 0);

    fis_sent = 0;
    command_push(ATA_IDENTIFY, 0, 0, 0, 0, 0);
    run(2);
    expect("error: IDENTIFY refused", fis_log[0][0], FIS_REG_D2H | (1u << 14) | (0x51u << 16) | (0x04u << 24));

    fis_sent = 0;
    command_push(ATA_READ_LOG_EXT, 0, 0x10, 1, 0, 0);
    run(2);
    expect("log: two FISes", fis_sent, 2);
    expect("log: tag", fis_log[1][1] & 0xFFu, 2);
    expect("log: error", (fis_log[1][1] >> 24) & 0xFFu, ATA_ERROR_UNC);
    expect("log: LBA", fis_log[1][2] & 0xFFFFFFu, 20000);
    expect("log: Set Device Bits on again", engine_config & CONFIG_SDB, CONFIG_SDB);

    /* a tag that is already open is an NCQ error too */
    head_before(100);
    queued(ATA_READ_FPDMA, 9, 100, 1, 0);
    run(3);
    fis_sent = 0;
    queued(ATA_READ_FPDMA, 9, 100, 1, 0);
    run(5);
    expect("duplicate tag: release, then SDB with ABRT", fis_log[1][0] >> 24, ATA_ERROR_ABRT);
    command_push(ATA_READ_LOG_EXT, 0, 0x10, 1, 0, 0);
    run(2);

    /* A queued command that comes while the abort of an NCQ error still
       runs is released like any other, and the error Set Device Bits FIS
       follows when the abort ends. */
    abort_running = 1;
    engine_open = 0;
    head_before(100);
    queued(ATA_READ_FPDMA, 9, 100, 1, 0);
    run(3);
    fis_sent = 0;
    queued(ATA_READ_FPDMA, 9, 100, 1, 0);
    run(3);
    queued(ATA_READ_FPDMA, 10, 200, 1, 0);
    run(3);
    expect("during the abort: two releases", fis_sent, 2);
    expect("during the abort: second release status 40h", (fis_log[1][0] >> 16) & 0xFFu, 0x40);
    abort_running = 0;
    event_push(SOURCE_ENGINE, ENGINE_EVENT_ABORT_DONE, 0);
    run(3);
    expect("after the abort: error Set Device Bits with ABRT", fis_log[2][0] >> 24, ATA_ERROR_ABRT);
    command_push(ATA_READ_LOG_EXT, 0, 0x10, 1, 0, 0);
    run(2);

    /* a non-queued command while a tag is open aborts it, with NQ in the log */
    fis_sent = 0;
    engine_open = 0;
    head_before(10);
    queued(ATA_READ_FPDMA, 4, 30010, 1, 0);
    run(3);
    command_push(ATA_FLUSH_CACHE_EXT, 0, 0, 0, 0, 0);
    run(5);
    expect("non-queued among tags: release, error SDB, D2H with ERR", fis_sent, 3);
    expect("non-queued among tags: SDB status 41h", (fis_log[1][0] >> 16) & 0xFFu, 0x41);
    expect("non-queued among tags: D2H status 51h", (fis_log[2][0] >> 16) & 0xFFu, 0x51);
    fis_sent = 0;
    command_push(ATA_READ_LOG_EXT, 0, 0x10, 1, 0, 0);
    run(2);
    expect("log: NQ", fis_log[1][1] & 0x80u, 0x80);

    /* recovery: the epoch moves on and later entries carry it */
    event_push(SOURCE_RECOVERY, 0, (3u << 4));
    run(2);
    expect("recovery: epoch", epoch, 3);
    expect("recovery: features back to default", engine_config, CONFIG_SDB);

    /* a core90 reset alone returns FREE_LOW to 256 */
    engine_config = 0;
    free_low = 256;
    epoch = 3;
    run(2);
    expect("core90 reset: FREE_LOW set again", free_low, FREE_LEVEL);
    expect("core90 reset: engine configured again", engine_config, CONFIG_SDB);

    /* a FIS cut by a core90 reset is not sent as a shorter FIS */
    fis_sent = 0;
    fis_fault_after = 1;
    command_push(ATA_IDENTIFY, 0, 0, 0, 0, 0);
    run(2);
    expect("FIS cut by a reset: nothing sent", fis_sent, 0);

    /* An abort that cut a FIS of the firmware before a restart leaves the
       buffer refusing words until the next FIS_SEND. The first FIS after
       it still goes out. */
    fis_sent = 0;
    fis_broken = 1;
    command_push(ATA_IDENTIFY, 0, 0, 0, 0, 0);
    run(2);
    expect("broken FIS buffer: IDENTIFY answered", fis_sent, 2);
    expect("broken FIS buffer: PIO Setup first", fis_log[0][0] & 0xFFu, FIS_PIO_SETUP);

    /* the cache is lost: every command reports a device fault */
    fis_sent = 0;
    event_push(SOURCE_CACHE, CACHE_EVENT_LOST, 0);
    command_push(ATA_FLUSH_CACHE_EXT, 0, 0, 0, 0, 0);
    run(2);
    expect("cache lost: status 61h", (fis_log[0][0] >> 16) & 0xFFu, 0x61);

    printf("bus faults taken: %u\n", (unsigned)bus_faults);
    printf(failures ? "fw_model_test: FAIL, %d failures\n" : "fw_model_test: PASS\n", failures);
    return failures ? 1 : 0;
}
