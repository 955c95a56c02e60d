/* System region (core_regs), region 6 */

#ifndef SYSTEM_H
#define SYSTEM_H

#include "hw.h"

#define SYSTEM_BASE        REGION(6)
#define SYSTEM_EVENT_COUNT (SYSTEM_BASE + 0x00)
#define SYSTEM_EVENT_POP   (SYSTEM_BASE + 0x04)
#define SYSTEM_EPOCH       (SYSTEM_BASE + 0x08)
#define SYSTEM_DEVICE_ID   (SYSTEM_BASE + 0x0C)
#define SYSTEM_SCRATCH     (SYSTEM_BASE + 0x10)

#define EVENT_EMPTY        0xF0000000u
#define EVENT_SOURCE(e)    ((e) >> 28)
#define EVENT_CODE(e)      (((e) >> 24) & 0xFu)
#define EVENT_ARGUMENT(e)  ((e) & 0xFFFFFFu)

/* sources, bits 31:28 */
#define SOURCE_LINK        0u
#define SOURCE_ENGINE      1u
#define SOURCE_CACHE       2u
#define SOURCE_MEDIA0      3u
#define SOURCE_MEDIA1      4u
#define SOURCE_RECOVERY    5u

/* recovery events */
#define RECOVERY_ABORT     0u
#define RECOVERY_DONE      1u
#define RECOVERY_SIGNATURE 2u

#endif
