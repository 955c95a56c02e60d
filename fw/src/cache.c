/* Cache controller commands */

#include "cache.h"
#include "ctl.h"
#include "fw.h"

#define RESPONSE_EMPTY       0x80000000u
#define COMMAND_TRIES        64u
#define RESPONSE_TIMEOUT_US  2000u
#define BATCH_MAX            16u
#define PASS_BATCH           8u
#define RECLAIM_SCAN         2048u
#define STASH                64u

static uint32_t clock_hand;
static uint32_t lba_high;
static uint32_t lba_high_known;
static uint32_t reclaim_wanted;
static uint32_t reclaim_scanned;
#define STASH_WAIT_US        1000u

static uint16_t stash[STASH];
static uint32_t stash_first;
static uint32_t stash_count;
static uint32_t stash_refused;
static uint32_t stash_refused_at;
uint32_t cache_faults;

/* The port refuses a command while the previous one is still waiting to
   enter the pipeline or 16 answers are owed, so try again. */
static int issue(uint32_t word)
{
    for (uint32_t tries = 0; tries < COMMAND_TRIES; tries++) {
        uint32_t mark = fault_mark();
        reg_write(CACHE_COMMAND, word);
        if (!faulted_since(mark)) return 0;
    }
    cache_faults++;
    return -1;
}

/* Wait for the answer of one command. An answer of another operation
   belongs to a command given up on earlier and is dropped. */
static int collect(uint32_t op, uint32_t *answer)
{
    uint32_t start = microseconds();

    for (;;) {
        uint32_t value = reg_read_or(CACHE_RESPONSE, RESPONSE_EMPTY);

        if (value != RESPONSE_EMPTY && RESPONSE_OP(value) == op) {
            *answer = value;
            return 0;
        }
        if (value == RESPONSE_EMPTY && microseconds() - start > RESPONSE_TIMEOUT_US) {
            cache_faults++;
            return -1;
        }
    }
}

/* Issue one command and wait for its answer. Returns the ok bit, or -1 when
   the cache did not take the command or did not answer. */
int cache_command(uint32_t op, uint32_t flag, uint32_t frame, uint64_t lba, uint32_t *response)
{
    uint32_t answer;

    /* the high half rarely changes, so it is written only when it does */
    if (op == CACHE_PROBE || op == CACHE_ALLOC_MEDIA || op == CACHE_COMMIT || op == CACHE_FILL_DONE) {
        uint32_t high = (uint32_t)(lba >> 32) & 0xFFFFu;
        reg_write(CACHE_LBA_LOW, (uint32_t)lba);
        if (!lba_high_known || high != lba_high) {
            uint32_t mark = fault_mark();
            reg_write(CACHE_LBA_HIGH, high);
            lba_high = high;
            lba_high_known = !faulted_since(mark);
        }
    }
    if (issue(CACHE_COMMAND_WORD(op, flag, epoch, frame)) != 0) return -1;
    if (collect(op, &answer) != 0) return -1;
    if (response) *response = answer;
    return (int)RESPONSE_OK(answer);
}

/* Run up to 16 commands that carry no LBA back to back and then take their
   answers in order, so that their trips through the bridge overlap. The LBA
   registers are read when a command enters the pipeline, so commands with
   an LBA go one at a time. Returns the number answered. */
uint32_t cache_batch(uint32_t op, const uint16_t *frames, uint32_t count, uint32_t *answers)
{
    uint32_t issued = 0;

    if (count > BATCH_MAX) count = BATCH_MAX;
    while (issued < count && issue(CACHE_COMMAND_WORD(op, 0, epoch, frames ? frames[issued] : 0)) == 0)
        issued++;
    for (uint32_t i = 0; i < issued; i++) {
        if (collect(op, &answers[i]) != 0) return i;
    }
    return issued;
}

/* drop answers left by a firmware that restarted */
void cache_drain(void)
{
    for (uint32_t i = 0; i < 32 && reg_read_or(CACHE_RESPONSE, RESPONSE_EMPTY) != RESPONSE_EMPTY; i++) {
    }
}

uint32_t cache_free_frames(void)
{
    return reg_read_or(CACHE_FRAMES_FREE, SECTOR_FRAMES) & 0x7FFFu;
}

uint32_t cache_dirty_frames(void)
{
    return reg_read_or(CACHE_FRAMES_DIRTY, 0) & 0x7FFFu;
}

/* Ask for frames to be evicted. The work is done a batch a pass. */
void cache_reclaim(uint32_t wanted)
{
    if (wanted > reclaim_wanted) reclaim_wanted = wanted;
    reclaim_scanned = 0;
}

/* Evict clean, unpinned frames round the frame table, one batch. EVICT
   itself refuses anything dirty, filling or pinned. */
static void reclaim_step(void)
{
    uint16_t frames[PASS_BATCH];
    uint32_t answers[PASS_BATCH];
    uint32_t answered;

    for (uint32_t i = 0; i < PASS_BATCH; i++) {
        frames[i] = (uint16_t)clock_hand;
        clock_hand = clock_hand + 1 == SECTOR_FRAMES ? 0 : clock_hand + 1;
    }
    answered = cache_batch(CACHE_EVICT, frames, PASS_BATCH, answers);
    for (uint32_t i = 0; i < answered && reclaim_wanted > 0; i++) {
        if (RESPONSE_OK(answers[i])) reclaim_wanted--;
    }
    reclaim_scanned += PASS_BATCH;
    if (reclaim_scanned >= RECLAIM_SCAN) reclaim_wanted = 0;
}

/* Keep a stash of frames filling from host, so that a write tag gets its
   frames without a trip to the cache each. ALLOC_HOST refused for want of a
   free frame answers 3FFFh and starts an eviction. */
static void stash_fill(void)
{
    uint32_t answers[PASS_BATCH];
    uint32_t answered;

    /* after a refusal, wait a while before asking again */
    if (stash_refused && microseconds() - stash_refused_at < STASH_WAIT_US) return;
    stash_refused = 0;

    answered = cache_batch(CACHE_ALLOC_HOST, 0, PASS_BATCH, answers);
    for (uint32_t i = 0; i < answered; i++) {
        if (RESPONSE_OK(answers[i])) {
            stash[(stash_first + stash_count++) % STASH] = (uint16_t)RESPONSE_FRAME(answers[i]);
            continue;
        }
        if (!stash_refused) stash_refused_at = microseconds();
        stash_refused = 1;
        if (RESPONSE_FRAME(answers[i]) == NO_FRAME) cache_reclaim(BATCH_MAX);
    }
}

/* frames leave the stash in the order they were allocated, so that runs
   of consecutive frames make one extent */
uint32_t cache_host_frame(void)
{
    uint32_t frame;

    if (stash_count == 0) return NO_FRAME;
    frame = stash[stash_first];
    stash_first = (stash_first + 1) % STASH;
    stash_count--;
    return frame;
}

/* frames taken and not used go back to the front */
void cache_host_return(const uint32_t *frames, uint32_t count)
{
    for (uint32_t i = count; i > 0 && stash_count < STASH; i--) {
        stash_first = (stash_first + STASH - 1) % STASH;
        stash[stash_first] = (uint16_t)frames[i - 1];
        stash_count++;
    }
}

/* A core90 reset has freed every frame filling from host. */
void cache_stash_drop(void)
{
    stash_count = 0;
    reclaim_wanted = 0;
    lba_high_known = 0;
}

/* background work, one batch a pass */
void cache_poll(void)
{
    if (reclaim_wanted) reclaim_step();
    else if (stash_count <= STASH - PASS_BATCH) stash_fill();
}

/* After a restart of the firmware alone, drop what the old firmware held:
   its pins, host frames it never handed to the engine, and failed fills. */
void cache_sweep(void)
{
    uint16_t frames[BATCH_MAX];
    uint32_t answers[BATCH_MAX];
    uint32_t silent = 0;

    if (cache_free_frames() >= SECTOR_FRAMES) return;

    for (uint32_t base = 0; base < SECTOR_FRAMES && silent < 8; base += BATCH_MAX) {
        uint32_t answered;

        for (uint32_t i = 0; i < BATCH_MAX; i++) frames[i] = (uint16_t)(base + i);
        answered = cache_batch(CACHE_READ_STATE, frames, BATCH_MAX, answers);
        if (answered == 0) {
            silent++;
            continue;
        }
        silent = 0;
        for (uint32_t i = 0; i < answered; i++) {
            uint32_t frame = base + i;
            uint32_t answer = answers[i];

            if (!RESPONSE_OK(answer)) continue;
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
}
