/* Trap handling */

#include "ctl.h"
#include "fw.h"
#include "hw.h"

volatile uint32_t bus_faults;

extern void restart(void);

#define CAUSE_LOAD_FAULT  5u
#define CAUSE_STORE_FAULT 7u

/* An error response from the core90 window is expected while that domain
   is in reset or a queue refuses an entry: count it and skip the access.
   Anything else is a firmware fault, so note it in SCRATCH1 and restart. */
uint32_t trap_handler(uint32_t cause, uint32_t pc, uint32_t value)
{
    if ((cause == CAUSE_LOAD_FAULT || cause == CAUSE_STORE_FAULT) && value >= WINDOW_BASE &&
        value < WINDOW_BASE + 0x00070000u) {
        bus_faults++;
        return pc + 4u;
    }

    reg_write(CTL_SCRATCH1, CRASH_MARK | (cause & 0xFFu));
    reg_write(CTL_SCRATCH0, pc);
    return (uint32_t)(uintptr_t)restart;
}
