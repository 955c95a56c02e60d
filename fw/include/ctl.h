/* ctl50 registers */

#ifndef CTL_H
#define CTL_H

#include "hw.h"

#define CTL_SYSTEM_ID      (CTL_BASE + 0x000)
#define CTL_CLOCK_STATUS   (CTL_BASE + 0x004)
#define CTL_CLOCK_LOST     (CTL_BASE + 0x008)
#define CTL_MICROSECONDS   (CTL_BASE + 0x00C)
#define CTL_CYCLE_LOW      (CTL_BASE + 0x010)
#define CTL_CYCLE_HIGH     (CTL_BASE + 0x014)
#define CTL_MILLISECONDS   (CTL_BASE + 0x018)
#define CTL_IRQ_PENDING    (CTL_BASE + 0x020)
#define CTL_IRQ_ENABLE     (CTL_BASE + 0x024)
#define CTL_SCRATCH0       (CTL_BASE + 0x030)
#define CTL_SCRATCH1       (CTL_BASE + 0x034)
#define CTL_CORE_HOLD      (CTL_BASE + 0x038)
#define CTL_PROTECT        (CTL_BASE + 0x03C)
#define CTL_FLASH_CONTROL  (CTL_BASE + 0x040)
#define CTL_FLASH_DATA     (CTL_BASE + 0x044)

#define SYSTEM_ID_PRIMARY  0x48444350u
#define SYSTEM_ID_GOLDEN   0x48444347u

#define CLOCK_PLL_A_LOCKED (1u << 0)
#define CLOCK_PLL_B_LOCKED (1u << 1)
#define CLOCK_TX_STOPPED   (1u << 4)
#define CLOCK_RX_STOPPED   (1u << 5)
#define CLOCK_NRZ0_STOPPED (1u << 6)
#define CLOCK_NRZ1_STOPPED (1u << 7)

#define FLASH_SELECT       (1u << 0)
#define FLASH_WRITE_ENABLE (1u << 1)
#define FLASH_DIVIDER(n)   ((uint32_t)(n) << 8)
#define FLASH_BUSY         (1u << 31)

/* SCRATCH1 keeps the last fatal trap over a core restart */
#define CRASH_MARK         0xDEAD0000u

static inline uint32_t microseconds(void)
{
    return reg_read(CTL_MICROSECONDS);
}

static inline uint32_t milliseconds(void)
{
    return reg_read(CTL_MILLISECONDS);
}

#endif
