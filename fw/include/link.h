/* Link, transport and command queue, region 0 */

#ifndef LINK_H
#define LINK_H

#include "hw.h"

#define LINK_BASE            REGION(0)
#define LINK_STATUS          (LINK_BASE + 0x00)
#define LINK_COMMAND         (LINK_BASE + 0x04)
#define LINK_COMMAND_LEVEL   (LINK_BASE + 0x08)
#define LINK_CRC_ERRORS      (LINK_BASE + 0x10)
#define LINK_RERR            (LINK_BASE + 0x14)
#define LINK_RECOVERY_CAUSE  (LINK_BASE + 0x18)
#define LINK_RECOVERY_TIME   (LINK_BASE + 0x1C)
#define LINK_SIGNATURE_TIME  (LINK_BASE + 0x20)
#define LINK_PHY_STATUS      (LINK_BASE + 0x24)
#define LINK_FIS_DATA        (LINK_BASE + 0x40)
#define LINK_FIS_SEND        (LINK_BASE + 0x44)
#define LINK_FIS_STATUS      (LINK_BASE + 0x48)

#define LINK_STATUS_PHY_READY   (1u << 0)
#define LINK_STATUS_UP          (1u << 1)
#define LINK_STATUS_SIGNATURE   (1u << 2)
#define LINK_STATUS_RECOVERING  (1u << 12)

#define FIS_STATUS_COUNT(s)     ((s) & 0x3FFu)
#define FIS_STATUS_SENDING      (1u << 16)
#define FIS_STATUS_DONE         (1u << 17)
#define FIS_STATUS_RESULT(s)    (((s) >> 18) & 3u)

#define FIS_RESULT_OK           0u
#define FIS_RESULT_R_ERR        1u
#define FIS_RESULT_ABORTED      2u
#define FIS_RESULT_DMAT         3u

/* command queue entry, 6 words */
#define COMMAND_ENTRY_WORDS     6u
#define COMMAND_KIND(w)         ((w) >> 28)
#define COMMAND_EPOCH(w)        (((w) >> 24) & 0xFu)
#define COMMAND_KIND_COMMAND    1u
#define COMMAND_KIND_CONTROL    2u

/* link events */
#define LINK_EVENT_PHY_READY    0u
#define LINK_EVENT_PHY_LOST     1u
#define LINK_EVENT_REFUSED      2u
#define LINK_EVENT_COMMAND      3u
#define LINK_EVENT_FIS_DONE     4u

#endif
