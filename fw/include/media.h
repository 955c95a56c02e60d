/* Media sequencers, regions 4 and 5 */

#ifndef MEDIA_H
#define MEDIA_H

#include "hw.h"

#define MEDIA_BASE(a)            REGION(4 + (a))
#define MEDIA_JOB(a)             (MEDIA_BASE(a) + 0x00)
#define MEDIA_JOB_SPACE(a)       (MEDIA_BASE(a) + 0x04)
#define MEDIA_POSITION_LOW(a)    (MEDIA_BASE(a) + 0x08)
#define MEDIA_POSITION_HIGH(a)   (MEDIA_BASE(a) + 0x0C)
#define MEDIA_STATUS(a)          (MEDIA_BASE(a) + 0x10)
#define MEDIA_SERIAL_COMMAND(a)  (MEDIA_BASE(a) + 0x14)
#define MEDIA_SERIAL_STATUS(a)   (MEDIA_BASE(a) + 0x18)
#define MEDIA_CHANNEL_CONTROL(a) (MEDIA_BASE(a) + 0x1C)
#define MEDIA_LAST_STATUS(a)     (MEDIA_BASE(a) + 0x20)

#define MEDIA_STATUS_READY       (1u << 0)
#define MEDIA_STATUS_FAULT       (1u << 1)
#define MEDIA_STATUS_FORMATTER   (1u << 2)
#define MEDIA_STATUS_RUNNING     (1u << 3)

#define SERIAL_WRITE             (1u << 31)
#define SERIAL_REGISTER(r)       (((uint32_t)(r) & 0x7Fu) << 24)
#define SERIAL_BUSY              (1u << 31)

#define CHANNEL_RESET_RELEASED   (1u << 0)
#define CHANNEL_DIVIDER(n)       (((uint32_t)(n) & 0xFFu) << 8)

/* job words, media_op_t */
#define JOB_READ                 1u
#define JOB_WRITE                2u
#define JOB_WORDS                3u
#define JOB_HEADER(op, epoch, id) \
    (((uint32_t)(op) << 28) | (((uint32_t)(epoch) & 0xFu) << 24) | ((uint32_t)(id) & 0xFFu))

/* job-done event argument */
#define JOB_DONE_ID(a)           ((a) & 0xFFu)
#define JOB_DONE_STATUS(a)       (((a) >> 8) & 7u)
#define JOB_DONE_UNCORRECTABLE(a) (((a) >> 11) & 1u)
#define JOB_DONE_MISMATCH(a)     (((a) >> 12) & 1u)
#define JOB_DONE_CORRECTED(a)    (((a) >> 13) & 0x1FFu)
#define JOB_DONE_REFUSED(a)      (((a) >> 22) & 1u)

/* format_status_t */
#define FORMAT_OK                0u
#define FORMAT_NO_SYNC           1u
#define FORMAT_MISSED            2u
#define FORMAT_NOT_READY         3u
#define FORMAT_FAULT             4u
#define FORMAT_ABORTED           5u

#endif
