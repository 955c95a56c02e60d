/* Register access */

#ifndef HW_H
#define HW_H

#include <stdint.h>

#define CTL_BASE     0x10000000u
#define WINDOW_BASE  0x20000000u
#define REGION(n)    (WINDOW_BASE + ((uint32_t)(n) << 16))

/* Counts core90 accesses that ended with an error response. The trap
   handler bumps it and skips the access, so a read that faulted returns
   an unspecified value and the caller must check. */
extern volatile uint32_t bus_faults;

#ifdef HOST_TEST

/* the host-side model of the registers stands in for the bus */
uint32_t model_read(uint32_t address);
void model_write(uint32_t address, uint32_t value);

static inline uint32_t reg_read(uint32_t address)
{
    return model_read(address);
}

static inline void reg_write(uint32_t address, uint32_t value)
{
    model_write(address, value);
}

#else

static inline uint32_t reg_read(uint32_t address)
{
    return *(volatile uint32_t *)address;
}

static inline void reg_write(uint32_t address, uint32_t value)
{
    *(volatile uint32_t *)address = value;
}

#endif

/* bracket accesses whose error response matters */
static inline uint32_t fault_mark(void)
{
    return bus_faults;
}

static inline int faulted_since(uint32_t mark)
{
    return bus_faults != mark;
}

/* a read that answers fallback when the register did not answer */
static inline uint32_t reg_read_or(uint32_t address, uint32_t fallback)
{
    uint32_t mark = fault_mark();
    uint32_t value = reg_read(address);

    return faulted_since(mark) ? fallback : value;
}

#endif
