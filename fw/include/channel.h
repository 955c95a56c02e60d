/* Read channel registers reached through the media serial port.
   Assumed for the channel class until the chosen part's data sheet is in. */

#ifndef CHANNEL_H
#define CHANNEL_H

#define CHANNEL_CYLINDER      0x10u   /* target cylinder */
#define CHANNEL_HEAD          0x11u   /* target head */
#define CHANNEL_SEEK          0x12u   /* write 1: seek to the target */
#define CHANNEL_SEEK_STATUS   0x13u   /* [0] busy, [1] on track, [2] seek error */
#define CHANNEL_SERVO_SECTOR  0x14u   /* sector index under the head */

#define SEEK_BUSY             0x0001u
#define SEEK_ON_TRACK         0x0002u
#define SEEK_ERROR            0x0004u

#define SERIAL_DIVIDER        4u      /* 90 MHz / 10 = 9 MHz */

#endif
