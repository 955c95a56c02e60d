/* SDRAM cache controller, region 3 */

#ifndef CACHE_H
#define CACHE_H

#include "hw.h"

#define CACHE_BASE             REGION(3)
#define CACHE_LBA_LOW          (CACHE_BASE + 0x00)
#define CACHE_LBA_HIGH         (CACHE_BASE + 0x04)
#define CACHE_COMMAND          (CACHE_BASE + 0x08)
#define CACHE_RESPONSE         (CACHE_BASE + 0x0C)
#define CACHE_RESPONSE_LEVEL   (CACHE_BASE + 0x10)
#define CACHE_FRAMES_FREE      (CACHE_BASE + 0x14)
#define CACHE_FRAMES_DIRTY     (CACHE_BASE + 0x18)
#define CACHE_FREE_LOW         (CACHE_BASE + 0x1C)

/* cache_op_t */
#define CACHE_STAGE            1u
#define CACHE_STORE            2u
#define CACHE_PROBE            3u
#define CACHE_ALLOC_MEDIA      4u
#define CACHE_ALLOC_HOST       5u
#define CACHE_COMMIT           6u
#define CACHE_FILL_DONE        7u
#define CACHE_WB_START         8u
#define CACHE_WB_DONE          9u
#define CACHE_EVICT            10u
#define CACHE_DISCARD          11u
#define CACHE_PIN              12u
#define CACHE_UNPIN            13u
#define CACHE_READ_STATE       14u

#define CACHE_COMMAND_WORD(op, flag, epoch, frame) \
    (((uint32_t)(op) & 0xFu) | ((uint32_t)(flag) << 4) | (((uint32_t)(epoch) & 0xFu) << 8) | \
     (((uint32_t)(frame) & 0x3FFFu) << 16))

#define RESPONSE_OP(r)         ((r) & 0xFu)
#define RESPONSE_OK(r)         (((r) >> 4) & 1u)
#define RESPONSE_STATE(r)      (((r) >> 5) & 7u)
#define RESPONSE_PINS(r)       (((r) >> 8) & 0x3Fu)
#define RESPONSE_FRAME(r)      (((r) >> 16) & 0x3FFFu)

/* frame_state_t */
#define FRAME_FREE             0u
#define FRAME_FILL_HOST        1u
#define FRAME_FILL_MEDIA       2u
#define FRAME_VALID            3u
#define FRAME_DIRTY            4u
#define FRAME_WRITING          5u
#define FRAME_ERROR            6u
#define FRAME_RETIRED          7u

#define SECTOR_FRAMES          16256u
#define FREE_LEVEL             1024u
#define NO_FRAME               0x3FFFu

/* cache events */
#define CACHE_EVENT_FREE_LOW   0u
#define CACHE_EVENT_DROPPED    1u
#define CACHE_EVENT_MAP_FAULT  2u
#define CACHE_EVENT_LOST       3u

#endif
