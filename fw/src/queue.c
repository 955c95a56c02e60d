/* Queued commands: tags, frames and extents */

#include <string.h>

#include "cache.h"
#include "engine.h"
#include "fw.h"

#define BATCH          16u

/* TAG_STATUS counts the frames in a tag's ring, not those its context has
   taken, which for a read are up to 5 staged and 1 being sent. */
#define CONTEXT_FRAMES 8u
#define READ_AHEAD     32u
#define NO_FRAME_FOUND 0xFFFFFFFFu

enum tag_state {
    TAG_IDLE,
    TAG_READ,
    TAG_WRITE
};

struct tag {
    uint8_t  state;
    uint8_t  through;
    uint8_t  opened;
    uint8_t  completed;
    uint8_t  direct;
    uint64_t lba;
    uint32_t count;
    uint32_t posted;
    uint32_t committed;
    uint32_t written;
};

static struct tag tags[TAGS];
static uint64_t stream_end;
static uint64_t ahead_end;

uint32_t media_write_room(void);
int media_has_request(uint32_t frame);

void queue_reset(void)
{
    memset(tags, 0, sizeof tags);
    stream_end = ~0ull;
    ahead_end = 0;
}

uint32_t queue_open_tags(void)
{
    uint32_t open = 0;

    for (uint32_t t = 0; t < TAGS; t++) {
        if (tags[t].state != TAG_IDLE) open |= 1u << t;
    }
    return open;
}

/* The engine has dropped every open tag and released the frames their
   extents named. Requests already with the media run on as read-ahead or
   plain write-back. */
void queue_abort_all(void)
{
    memset(tags, 0, sizeof tags);
    media_reset();
}

/* Find or make the frame of one sector of a read tag, pinned. */
static uint32_t read_frame(uint64_t lba, uint8_t tag)
{
    uint32_t answer;
    int ok = cache_command(CACHE_PROBE, 1, 0, lba, &answer);
    uint32_t frame = RESPONSE_FRAME(answer);

    if (ok < 0) return NO_FRAME_FOUND;
    if (ok == 1) {
        switch (RESPONSE_STATE(answer)) {
        case FRAME_ERROR:
            /* a fill that failed earlier: read the sector again */
            cache_command(CACHE_UNPIN, 0, frame, 0, 0);
            if (cache_command(CACHE_EVICT, 0, frame, 0, 0) != 1) return NO_FRAME_FOUND;
            break;
        case FRAME_FILL_MEDIA:
            /* a fill left behind by a firmware restart gets its job again */
            if (!media_has_request(frame) && media_read(lba, frame, tag) != 0) {
                cache_command(CACHE_UNPIN, 0, frame, 0, 0);
                return NO_FRAME_FOUND;
            }
            return frame;
        default:
            return frame;
        }
    }

    if (media_room() == 0) return NO_FRAME_FOUND;
    ok = cache_command(CACHE_ALLOC_MEDIA, 1, 0, lba, &answer);
    if (ok != 1) {
        if (RESPONSE_FRAME(answer) == NO_FRAME) cache_reclaim(BATCH);
        return NO_FRAME_FOUND;
    }
    frame = RESPONSE_FRAME(answer);
    media_read(lba, frame, tag);
    return frame;
}

static uint32_t write_frame(void)
{
    uint32_t answer;

    if (cache_command(CACHE_ALLOC_HOST, 0, 0, 0, &answer) != 1) {
        cache_reclaim(BATCH);
        return NO_FRAME_FOUND;
    }
    return RESPONSE_FRAME(answer);
}

/* Read ahead past a sequential stream, into unpinned frames. */
static void read_ahead(uint64_t from)
{
    uint32_t answer;

    if (from < ahead_end) from = ahead_end;
    for (uint32_t i = 0; i < READ_AHEAD && media_room() > BATCH; i++) {
        uint64_t lba = from + i;
        if (lba >= record.capacity) break;
        if (cache_command(CACHE_PROBE, 0, 0, lba, &answer) != 0) continue;
        if (cache_command(CACHE_ALLOC_MEDIA, 0, 0, lba, &answer) != 1) break;
        media_read(lba, RESPONSE_FRAME(answer), NO_TAG);
        ahead_end = lba + 1;
    }
}

static void post(uint8_t tag, struct tag *entry, const uint32_t *frames, uint32_t count)
{
    uint32_t extents[BATCH];
    uint32_t used = 0;
    uint32_t words;
    uint32_t header;

    /* merge runs of consecutive frame numbers */
    for (uint32_t i = 0; i < count; i++) {
        if (used && (extents[used - 1] & 0x3FFFu) + (extents[used - 1] >> 14) == frames[i] &&
            (extents[used - 1] >> 14) < EXTENT_MAX_RUN)
            extents[used - 1] += 1u << 14;
        else
            extents[used++] = EXTENT(frames[i], 1);
    }

    words = used + (entry->opened ? 1u : 3u);
    while ((reg_read_or(ENGINE_MAILBOX_FREE, 0) & 0x3FFu) < words) {
    }

    if (!entry->opened) {
        header = MAILBOX_HEADER(MAILBOX_NEW_TAG, epoch, tag, entry->state == TAG_WRITE) |
                 (entry->through ? MAILBOX_THROUGH : 0u) | (entry->direct ? MAILBOX_DIRECT : 0u) |
                 (entry->count & 0xFFFFu);
        reg_write(ENGINE_MAILBOX, header);
        reg_write(ENGINE_MAILBOX, (uint32_t)entry->lba);
        reg_write(ENGINE_MAILBOX, ((uint32_t)(entry->lba >> 32) & 0xFFFFu) | (used << 16));
        entry->opened = 1;
    } else {
        reg_write(ENGINE_MAILBOX,
                  MAILBOX_HEADER(MAILBOX_EXTEND, epoch, tag, entry->state == TAG_WRITE) | used);
    }
    for (uint32_t i = 0; i < used; i++) reg_write(ENGINE_MAILBOX, extents[i]);
    entry->posted += count;
}

/* Hand the engine the next frames of a tag while its ring has room. */
static void advance(uint8_t tag)
{
    struct tag *entry = &tags[tag];
    uint32_t frames[BATCH];
    uint32_t room = BATCH;
    uint32_t count = 0;

    if (entry->state == TAG_IDLE || entry->posted >= entry->count) return;

    if (entry->opened) {
        uint32_t status = reg_read_or(ENGINE_TAG_STATUS(tag), 0x7Fu);
        uint32_t frames_held = status & 0x7Fu;
        uint32_t extents_held = (status >> 8) & 0x1Fu;
        uint32_t frame_room = frames_held + CONTEXT_FRAMES < TAG_FRAME_CAP
                                  ? TAG_FRAME_CAP - CONTEXT_FRAMES - frames_held : 0;
        uint32_t extent_room = extents_held < RING_EXTENTS ? RING_EXTENTS - extents_held : 0;
        room = frame_room < extent_room ? frame_room : extent_room;
        if (room > BATCH) room = BATCH;
    }
    if (entry->count - entry->posted < room) room = entry->count - entry->posted;

    /* each write frame needs a write-back place once committed */
    if (entry->state == TAG_WRITE) {
        uint32_t waiting = 0;
        uint32_t spare = media_write_room();
        for (uint32_t t = 0; t < TAGS; t++) {
            if (tags[t].state == TAG_WRITE) waiting += tags[t].posted - tags[t].committed;
        }
        spare = spare > waiting ? spare - waiting : 0;
        if (room > spare) room = spare;
    }

    while (count < room) {
        uint32_t frame = entry->state == TAG_READ ? read_frame(entry->lba + entry->posted + count, tag)
                                                  : write_frame();
        if (frame == NO_FRAME_FOUND) break;
        frames[count++] = frame;
    }
    if (count) post(tag, entry, frames, count);

    if (entry->state == TAG_READ && entry->posted == entry->count && entry->lba == stream_end)
        read_ahead(entry->lba + entry->count);
    if (entry->state == TAG_READ && entry->posted == entry->count)
        stream_end = entry->lba + entry->count;
}

static void tag_open(uint8_t tag, const struct command *command, uint32_t count, int write)
{
    struct tag *entry = &tags[tag];

    memset(entry, 0, sizeof *entry);
    entry->state = write ? TAG_WRITE : TAG_READ;
    entry->through = write && ((command->device & 0x80u) || !write_cache_enabled());
    entry->lba = command->lba;
    entry->count = count;
}

void queue_command(const struct command *command)
{
    uint8_t tag = (uint8_t)((command->count >> 3) & 0x1Fu);
    uint32_t count = command->features_ext ? command->features_ext : 65536u;
    struct tag *entry = &tags[tag];

    reply_queued_release();

    if (entry->state != TAG_IDLE || ((reg_read_or(ENGINE_OPEN, 0) >> tag) & 1u)) {
        ncq_fail(tag, ATA_ERROR_ABRT, command->lba, 0);
        return;
    }
    if (command->lba + count > record.capacity) {
        ncq_fail(tag, ATA_ERROR_IDNF, command->lba, 0);
        return;
    }

    tag_open(tag, command, count, command->code == ATA_WRITE_FPDMA);
    advance(tag);
}

/* READ DMA EXT and WRITE DMA EXT run as a non-queued engine tag, which ends
   with a Register FIS on its tag-done event. No queued tag is open here, so
   tag 0 is free. */
void queue_direct(const struct command *command)
{
    uint32_t count = command->count ? command->count : 65536u;

    if (command->lba + count > record.capacity) {
        reply_register(ATA_STATUS_DRDY | ATA_STATUS_DSC | ATA_STATUS_ERR, ATA_ERROR_IDNF, 1);
        return;
    }

    tag_open(0, command, count, command->code == ATA_WRITE_DMA_EXT);
    tags[0].direct = 1;
    advance(0);
}

/* fail a tag through the NCQ error path, with NQ for a non-queued one */
static void tag_fail(uint32_t tag, uint8_t error, uint64_t lba)
{
    ncq_fail((uint8_t)tag, error, lba, tags[tag].direct);
}

void queue_poll(void)
{
    for (uint8_t t = 0; t < TAGS; t++) {
        if (tags[t].state != TAG_IDLE && tags[t].posted < tags[t].count) advance(t);
    }
}

void queue_ring_empty(uint32_t tag)
{
    advance((uint8_t)tag);
}

void queue_tag_done(uint32_t tag)
{
    if (tags[tag].direct && tags[tag].state != TAG_IDLE)
        reply_register(ATA_STATUS_DRDY | ATA_STATUS_DSC, 0, 1);
    tags[tag].state = TAG_IDLE;
}

static uint8_t reason_error(uint32_t reason)
{
    return reason == REASON_FRAME_ERROR ? ATA_ERROR_UNC : ATA_ERROR_ABRT;
}

void queue_tag_failed(uint32_t tag, uint32_t reason)
{
    struct tag *entry = &tags[tag];

    if (reason != REASON_ABORTED) tag_fail(tag, reason_error(reason), entry->lba);
    entry->state = TAG_IDLE;
}

void queue_refused(uint32_t tag)
{
    tag_fail(tag, ATA_ERROR_ABRT, tags[tag].lba);
}

/* Frames of a tag commit in LBA order, so the count gives the LBA. */
void queue_committed(uint32_t tag, uint32_t frame, int last)
{
    struct tag *entry = &tags[tag];
    uint64_t lba = entry->lba + entry->committed;

    if (entry->state != TAG_WRITE) return;
    entry->committed++;
    media_dirty(lba, frame, entry->through ? (uint8_t)tag : NO_TAG);
    if (last && !entry->through) entry->completed = 1;
}

/* a write-through frame is on media */
void queue_written(uint32_t tag)
{
    struct tag *entry = &tags[tag];

    if (entry->state != TAG_WRITE || !entry->through) return;
    entry->written++;
    if (entry->written == entry->count && entry->committed == entry->count) {
        reg_write(ENGINE_MAILBOX, MAILBOX_HEADER(MAILBOX_COMPLETE_TAG, epoch, tag, 1));
        entry->completed = 1;
    }
}

void queue_fill_done(uint32_t tag, uint32_t frame, uint64_t lba, int good, uint8_t error)
{
    (void)frame;
    if (good || tag >= TAGS || tags[tag].state == TAG_IDLE) return;
    tag_fail(tag, error, lba);
}
