/* Firmware internals */

#ifndef FW_H
#define FW_H

#include <stdint.h>

#ifdef GOLDEN
#define GOLDEN_BUILD 1
#else
#define GOLDEN_BUILD 0
#endif

#define TAGS 32u
#define NO_TAG 0xFFu

/* ATA status and error bits */
#define ATA_STATUS_ERR   0x01u
#define ATA_STATUS_DSC   0x10u
#define ATA_STATUS_DF    0x20u
#define ATA_STATUS_DRDY  0x40u
#define ATA_STATUS_BSY   0x80u
#define ATA_ERROR_ABRT   0x04u
#define ATA_ERROR_IDNF   0x10u
#define ATA_ERROR_UNC    0x40u
#define ATA_ERROR_ICRC   0x80u

/* commands */
#define ATA_READ_DMA_EXT       0x25u
#define ATA_READ_LOG_EXT       0x2Fu
#define ATA_WRITE_DMA_EXT      0x35u
#define ATA_READ_FPDMA         0x60u
#define ATA_WRITE_FPDMA        0x61u
#define ATA_FLUSH_CACHE_EXT    0xEAu
#define ATA_IDENTIFY           0xECu
#define ATA_SET_FEATURES       0xEFu

/* FIS types */
#define FIS_REG_H2D      0x27u
#define FIS_REG_D2H      0x34u
#define FIS_DATA         0x46u
#define FIS_PIO_SETUP    0x5Fu
#define FIS_SET_BITS     0xA1u

/* A Register Host-to-Device FIS taken apart */
struct command {
    uint8_t  code;
    uint8_t  features;
    uint8_t  device;
    uint8_t  control;
    uint8_t  epoch;
    uint16_t count;
    uint16_t features_ext;
    uint64_t lba;
};

/* manufacturing record, read from the configuration flash */
struct record {
    char     serial[20];
    char     revision[8];
    char     model[40];
    uint64_t capacity;
    uint32_t sectors_per_track;
    uint32_t heads;
    uint32_t sector_time_us;
    uint32_t track_seek_us;
    uint32_t full_seek_us;
};

extern struct record record;
extern uint32_t epoch;
extern uint32_t actuators;
extern uint32_t device_fault;

/* trap.c */
uint32_t trap_handler(uint32_t cause, uint32_t pc, uint32_t value);

/* flash.c */
void flash_read(uint32_t address, uint8_t *data, uint32_t length);
uint32_t flash_id(void);
void record_load(int golden);

/* host.c */
void host_reset(void);
void host_poll(void);
void reply_register(uint8_t status, uint8_t error, int interrupt);
void reply_queued_release(void);
void reply_refused(void);
void ncq_fail(uint8_t tag, uint8_t error, uint64_t lba, int non_queued);
void ncq_abort_done(void);
int ncq_error_active(void);
uint32_t write_cache_enabled(void);
void flush_poll(void);

/* identify.c */
void identify_build(uint16_t *words, const struct record *source, uint32_t features,
                    int golden);
void log_ncq_build(uint8_t *bytes, uint8_t tag, int non_queued, uint8_t status, uint8_t error,
                   uint64_t lba, uint16_t count);

/* queue.c */
void queue_reset(void);
void queue_command(const struct command *command);
void queue_direct(const struct command *command);
void queue_poll(void);
void queue_tag_done(uint32_t tag);
void queue_tag_failed(uint32_t tag, uint32_t reason);
void queue_committed(uint32_t tag, uint32_t frame);
void queue_ring_empty(uint32_t tag);
void queue_refused(uint32_t tag, uint32_t refusal);
void queue_fill_done(uint32_t tag, uint32_t frame, uint64_t lba, int good, uint8_t error);
void queue_fill_ready(uint32_t tag, uint32_t slot, uint32_t frame);
void queue_frame_moved(uint32_t tag, uint32_t slot, uint32_t frame, uint32_t fresh);
void queue_written(uint32_t tag);
void queue_abort_all(int unpin);
uint32_t queue_open_tags(void);

/* cache.c */
int cache_command(uint32_t op, uint32_t flag, uint32_t frame, uint64_t lba, uint32_t *response);
uint32_t cache_batch(uint32_t op, const uint16_t *frames, uint32_t count, uint32_t *answers);
void cache_drain(void);
uint32_t cache_free_frames(void);
uint32_t cache_dirty_frames(void);
void cache_reclaim(uint32_t wanted);
uint32_t cache_host_frame(void);
void cache_host_return(const uint32_t *frames, uint32_t count);
void cache_stash_drop(void);
void cache_poll(void);
void cache_sweep(void);

/* media.c */
void media_init(void);
void media_reset(void);
void media_resync(void);
int media_read(uint64_t lba, uint32_t frame, uint8_t tag, uint32_t slot);
int media_dirty(uint64_t lba, uint32_t frame, uint8_t tag);
int media_adopt(uint32_t frame, uint8_t tag, uint32_t slot);
void media_forget(uint8_t tag);
uint32_t media_read_room(uint64_t lba);
uint32_t media_actuator(uint64_t lba);
void media_poll(void);
void media_job_done(uint32_t actuator, uint32_t argument);
uint32_t media_writes_pending(void);

/* events.c */
void events_poll(void);
void events_drain(uint8_t tag);
int core90_check(void);

#endif
