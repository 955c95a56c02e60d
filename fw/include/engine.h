/* Queued DMA engine, region 1 */

#ifndef ENGINE_H
#define ENGINE_H

#include "hw.h"

#define ENGINE_BASE            REGION(1)
#define ENGINE_CONFIG          (ENGINE_BASE + 0x00)
#define ENGINE_READ_START      (ENGINE_BASE + 0x04)
#define ENGINE_PIECE           (ENGINE_BASE + 0x08)
#define ENGINE_STAGE_RETRY     (ENGINE_BASE + 0x0C)
#define ENGINE_MAILBOX         (ENGINE_BASE + 0x10)
#define ENGINE_MAILBOX_FREE    (ENGINE_BASE + 0x14)
#define ENGINE_COMMAND         (ENGINE_BASE + 0x18)
#define ENGINE_STATUS          (ENGINE_BASE + 0x1C)
#define ENGINE_OPEN            (ENGINE_BASE + 0x20)
#define ENGINE_PENDING         (ENGINE_BASE + 0x24)
#define ENGINE_THROUGH_WAIT    (ENGINE_BASE + 0x28)
#define ENGINE_RELEASE_ERRORS  (ENGINE_BASE + 0x2C)
#define ENGINE_COMMITS         (ENGINE_BASE + 0x30)
#define ENGINE_SENT            (ENGINE_BASE + 0x34)
#define ENGINE_TAG_STATUS(t)   (ENGINE_BASE + 0x100 + 4u * (t))

#define CONFIG_AUTO_ACTIVATE   (1u << 0)
#define CONFIG_OFFSETS         (1u << 1)
#define CONFIG_SDB             (1u << 2)

#define ENGINE_COMMAND_ABORT   (1u << 0)
#define STATUS_ABORT_RUNNING   (1u << 2)

/* mailbox header */
#define MAILBOX_NEW_TAG        0u
#define MAILBOX_EXTEND         1u
#define MAILBOX_COMPLETE_TAG   2u
#define MAILBOX_FAIL_TAG       3u
#define MAILBOX_HEADER(op, epoch, tag, write) \
    (((uint32_t)(op) << 30) | (((uint32_t)(epoch) & 0xFu) << 26) | \
     (((uint32_t)(tag) & 0x1Fu) << 21) | ((uint32_t)(write) << 20))
#define MAILBOX_THROUGH        (1u << 19)
#define MAILBOX_DIRECT         (1u << 18)

/* extent word: first frame and run length */
#define EXTENT(frame, length)  (((uint32_t)(frame) & 0x3FFFu) | ((uint32_t)(length) << 14))
#define EXTENT_MAX_RUN         64u
#define RING_EXTENTS           16u
#define TAG_FRAME_CAP          64u

/* engine events */
#define ENGINE_EVENT_TAG_DONE     1u
#define ENGINE_EVENT_COMMITTED    2u
#define ENGINE_EVENT_TAG_FAILED   3u
#define ENGINE_EVENT_RING_EMPTY   4u
#define ENGINE_EVENT_REFUSED      5u
#define ENGINE_EVENT_ABORT_DONE   6u
#define ENGINE_EVENT_UNEXPECTED   7u

#define ENGINE_EVENT_TAG(a)       (((a) >> 19) & 0x1Fu)
#define ENGINE_EVENT_FRAME(a)     ((a) & 0x3FFFu)
#define ENGINE_EVENT_LAST(a)      (((a) >> 14) & 1u)
#define ENGINE_EVENT_REASON(a)    ((a) & 0xFu)

/* reasons of a failed tag */
#define REASON_BAD_CRC         1u
#define REASON_FRAME_ERROR     2u
#define REASON_LINK            3u
#define REASON_FRAME_CAP       4u
#define REASON_PROTOCOL        5u
#define REASON_FIRMWARE        6u
#define REASON_ABORTED         7u
#define REASON_CACHE_REFUSED   8u

/* refusals of a mailbox entry */
#define REFUSAL_EPOCH          1u

#endif
