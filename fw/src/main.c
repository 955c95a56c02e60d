/* Firmware main loop */

#include "ctl.h"
#include "fw.h"
#include "system.h"

#define SETTLE_US 5000u

uint32_t epoch;

/* Wait for the abort that the end of a ctl50 reset starts, so that the
   engine has let go of every frame before the old firmware's are swept. */
static void settle(void)
{
    uint32_t start = microseconds();

    while (microseconds() - start < SETTLE_US) events_poll();
}

int main(void)
{
    epoch = reg_read(SYSTEM_EPOCH) & 0xFu;
    record_load(GOLDEN_BUILD);

    if (!GOLDEN_BUILD) {
        queue_reset();
        media_init();
    }
    host_reset();
    settle();
    if (!GOLDEN_BUILD) cache_sweep();

    for (;;) {
        events_poll();
        host_poll();
        if (!GOLDEN_BUILD) {
            queue_poll();
            media_poll();
        }
        flush_poll();
    }
}
