/* Firmware main loop */

#include "ctl.h"
#include "fw.h"
#include "system.h"

#define SETTLE_US   5000u
#define CORE90_MARK 0x48444301u

uint32_t epoch;

/* Wait for the abort that the end of a ctl50 reset starts, so that the
   engine has let go of every frame before the old firmware's are swept. */
static void settle(void)
{
    uint32_t start = microseconds();

    while (microseconds() - start < SETTLE_US) events_poll();
}

/* The system SCRATCH register resets with core90, so a cleared mark means
   core90 was reset alone. Its units, the engine's tags and the event queue
   are gone, and the firmware state is rebuilt from the new epoch. */
static void core90_check(void)
{
    uint32_t mark = fault_mark();
    uint32_t value = reg_read(SYSTEM_SCRATCH);

    if (faulted_since(mark) || value == CORE90_MARK) return;

    reg_write(SYSTEM_SCRATCH, CORE90_MARK);
    if (faulted_since(mark)) return;
    epoch = reg_read(SYSTEM_EPOCH) & 0xFu;
    if (!GOLDEN_BUILD) {
        queue_abort_all();
        media_resync();
    }
    host_reset();
}

int main(void)
{
    reg_write(SYSTEM_SCRATCH, CORE90_MARK);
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
        core90_check();
        events_poll();
        host_poll();
        if (!GOLDEN_BUILD) {
            queue_poll();
            media_poll();
        }
        flush_poll();
    }
}
