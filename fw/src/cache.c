/* Cache controller commands */

#include "cache.h"
#include "ctl.h"
#include "fw.h"

#define RESPONSE_EMPTY       0x80000000u
#define COMMAND_TRIES        64u
#define RESPONSE_TIMEOUT_US  2000u
#define RECLAIM_SCAN         1024u

static uint32_t clock_hand;
uint32_t cache_faults;

/* Issue one command and wait for its answer. Returns the ok bit, or -1 when
   the cache did not take the command or did not answer. */
int cache_command(uint32_t op, uint32_t flag, uint32_t frame, uint64_t lba, uint32_t *response)
{
    uint32_t mark;
    uint32_t answer = RESPONSE_EMPTY;
    uint32_t start;
    uint32_t tries;

    if (op == CACHE_PROBE || op == CACHE_ALLOC_MEDIA || op == CACHE_COMMIT || op == CACHE_FILL_DONE) {
        reg_write(CACHE_LBA_LOW, (uint32_t)lba);
        reg_write(CACHE_LBA_HIGH, (uint32_t)(lba >> 32) & 0xFFFFu);
    }

    /* the port refuses a command while the previous one is still queued */
    for (tries = 0; tries < COMMAND_TRIES; tries++) {
        mark = fault_mark();
        reg_write(CACHE_COMMAND, CACHE_COMMAND_WORD(op, flag, epoch, frame));
        if (!faulted_since(mark)) break;
    }
    if (tries == COMMAND_TRIES) {
        cache_faults++;
        return -1;
    }

    start = microseconds();
    while (answer == RESPONSE_EMPTY) {
        mark = fault_mark();
        answer = reg_read(CACHE_RESPONSE);
        if (faulted_since(mark)) answer = RESPONSE_EMPTY;
        if (answer == RESPONSE_EMPTY && microseconds() - start > RESPONSE_TIMEOUT_US) {
            cache_faults++;
            return -1;
        }
    }
    if (response) *response = answer;
    return (int)RESPONSE_OK(answer);
}

uint32_t cache_free_frames(void)
{
    return reg_read_or(CACHE_FRAMES_FREE, SECTOR_FRAMES) & 0x7FFFu;
}

uint32_t cache_dirty_frames(void)
{
    return reg_read_or(CACHE_FRAMES_DIRTY, 0) & 0x7FFFu;
}

/* Evict clean, unpinned frames round the frame table until wanted are
   free. EVICT itself refuses anything dirty, filling or pinned. */
void cache_reclaim(uint32_t wanted)
{
    uint32_t freed = 0;

    for (uint32_t scanned = 0; scanned < RECLAIM_SCAN && freed < wanted; scanned++) {
        if (cache_command(CACHE_EVICT, 0, clock_hand, 0, 0) == 1) freed++;
        clock_hand = clock_hand + 1 == SECTOR_FRAMES ? 0 : clock_hand + 1;
    }
}

/* After a restart of the firmware alone, drop what the old firmware held:
   its pins, host frames it never handed to the engine, and failed fills. */
void cache_sweep(void)
{
    uint32_t answer;
    uint32_t silent = 0;

    if (cache_free_frames() >= SECTOR_FRAMES) return;

    for (uint32_t frame = 0; frame < SECTOR_FRAMES && silent < 8; frame++) {
        if (cache_command(CACHE_READ_STATE, 0, frame, 0, &answer) != 1) {
            silent++;
            continue;
        }
        silent = 0;
        for (uint32_t pins = RESPONSE_PINS(answer); pins > 0; pins--)
            cache_command(CACHE_UNPIN, 0, frame, 0, 0);
        switch (RESPONSE_STATE(answer)) {
        case FRAME_FILL_HOST:
            cache_command(CACHE_DISCARD, 0, frame, 0, 0);
            break;
        case FRAME_ERROR:
            cache_command(CACHE_EVICT, 0, frame, 0, 0);
            break;
        default:
            break;
        }
    }
}
