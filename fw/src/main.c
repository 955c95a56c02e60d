/* Firmware main loop */

#include "cache.h"
#include "ctl.h"
#include "fw.h"
#include "system.h"

#define SETTLE_US   5000u
#define READY_US    5000u

uint32_t epoch;

/* Wait for the abort that the end of a ctl50 reset starts, so that the
   engine has let go of every frame before the old firmware's are swept. */
static void settle(void)
{
    uint32_t start = microseconds();

    while (microseconds() - start < SETTLE_US) events_poll();
}

/* The cache's free-frame counts are known once it has answered after its
   own start. Returns 1 when every sector frame is free. */
static int cache_empty(void)
{
    uint32_t start = microseconds();
    uint32_t free = 0;

    while (free == 0 && microseconds() - start < READY_US) free = cache_free_frames();
    return free >= SECTOR_FRAMES;
}

int main(void)
{
    reg_write(CACHE_FREE_LOW, FREE_LEVEL);
    epoch = reg_read(SYSTEM_EPOCH) & 0xFu;
    record_load(GOLDEN_BUILD);

    if (!GOLDEN_BUILD) {
        queue_reset();
        media_init();
    }
    host_reset();

    /* an empty cache needs no sweep and no wait for an abort */
    cache_drain();
    if (!GOLDEN_BUILD && !cache_empty()) {
        settle();
        cache_sweep();
    }

    /* a new command is looked for between the steps, so that its release
       waits for one step at most */
    for (;;) {
        core90_check();
        events_poll();
        host_poll();
        if (!GOLDEN_BUILD) {
            queue_poll();
            host_poll();
            media_poll();
            host_poll();
            cache_poll();
        }
        flush_poll();
    }
}
