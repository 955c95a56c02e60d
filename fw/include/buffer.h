/* Banked sector buffer, region 2 */

#ifndef BUFFER_H
#define BUFFER_H

#include "hw.h"

#define BUFFER_BASE            REGION(2)
#define BUFFER_SLOTS_FREE      (BUFFER_BASE + 0x00)
#define BUFFER_SLOTS_HELD      (BUFFER_BASE + 0x04)
#define BUFFER_ACCESS_ADDRESS  (BUFFER_BASE + 0x08)
#define BUFFER_ACCESS_LOW      (BUFFER_BASE + 0x0C)
#define BUFFER_ACCESS_HIGH     (BUFFER_BASE + 0x10)

#define BUFFER_ACCESS(slot, word) ((((uint32_t)(slot) & 0x1Fu) << 10) | ((uint32_t)(word) & 0x3FFu))

#endif
