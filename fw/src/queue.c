/* Queued commands: tags, frames and extents */

#include <string.h>

#include "cache.h"
#include "engine.h"
#include "fw.h"

#define BATCH          16u
#define PASS_FRAMES    8u
#define AHEAD_STEPS    16u

/* A read tag holds up to PREPARED pinned frames of its own that the engine
   has not been given yet, so that a missed sector can still be read again
   into a fresh frame. Only filled frames go to the engine. */
#define PREPARED       16u
#define FRAME_READY    0x8000u
#define FRAME_SHARED   0x4000u
#define FRAME_NUMBER   0x3FFFu

/* TAG_STATUS counts the frames in a tag's ring, not those its context has
   taken, which for a read are up to 6 staged and 1 being sent. */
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
    uint8_t  first;
    uint8_t  held;
    uint64_t lba;
    uint32_t count;
    uint32_t prepared;
    uint32_t posted;
    uint32_t committed;
    uint32_t written;
    uint16_t frames[PREPARED];
};

static struct tag tags[TAGS];
static uint32_t active;
static uint32_t write_frames_open;
static uint64_t stream_end;
static uint64_t ahead_next;
static uint64_t ahead_end;
static uint32_t turn;

uint32_t media_write_room(void);

void queue_reset(void)
{
    memset(tags, 0, sizeof tags);
    active = 0;
    write_frames_open = 0;
    stream_end = ~0ull;
    ahead_next = 0;
    ahead_end = 0;
}

uint32_t queue_open_tags(void)
{
    return active;
}

/* Give back the pins of the frames a read tag holds and the engine never
   saw, and forget the tag. */
static void tag_release(struct tag *entry, int unpin)
{
    uint16_t frames[PREPARED];
    uint32_t answers[PREPARED];

    if (entry->state == TAG_IDLE) return;
    if (unpin && entry->state == TAG_READ && entry->held) {
        for (uint32_t i = 0; i < entry->held; i++)
            frames[i] = entry->frames[(entry->first + i) % PREPARED] & FRAME_NUMBER;
        cache_batch(CACHE_UNPIN, frames, entry->held, answers);
    }
    if (entry->state == TAG_WRITE) write_frames_open -= entry->posted - entry->committed;
    active &= ~(1u << (entry - tags));
    entry->state = TAG_IDLE;
    entry->held = 0;
}

/* The engine has dropped every open tag and released the frames their
   extents named. Requests already with the media run on as read-ahead or
   plain write-back. After a core90 reset the cache has already cleared
   every pin. */
void queue_abort_all(int unpin)
{
    for (uint32_t t = 0; t < TAGS; t++) tag_release(&tags[t], unpin);
    write_frames_open = 0;
    media_reset();
}

/* Find or make the frame of one sector of a read tag, pinned. The flags
   say whether its data is there yet. */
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
            /* a read-ahead fill, or one left behind by a firmware restart,
               which gets its job again */
            switch (media_adopt(frame, tag)) {
            case 0:
                return frame;
            case 1:
                return frame | FRAME_SHARED;
            default:
                if (media_read(lba, frame, tag) == 0) return frame;
                cache_command(CACHE_UNPIN, 0, frame, 0, 0);
                return NO_FRAME_FOUND;
            }
        default:
            return frame | FRAME_READY;
        }
    }

    if (media_room() == 0) return NO_FRAME_FOUND;
    ok = cache_command(CACHE_ALLOC_MEDIA, 1, 0, lba, &answer);
    if (ok != 1) {
        if (ok == 0 && RESPONSE_FRAME(answer) == NO_FRAME) cache_reclaim(BATCH);
        return NO_FRAME_FOUND;
    }
    frame = RESPONSE_FRAME(answer);
    if (media_read(lba, frame, tag) != 0) {
        cache_command(CACHE_FILL_DONE, 0, frame, lba, 0);
        cache_command(CACHE_UNPIN, 0, frame, 0, 0);
        return NO_FRAME_FOUND;
    }
    return frame;
}

/* Read ahead past a sequential stream, into unpinned frames, 16 sectors a
   pass. ALLOC_MEDIA refuses an LBA that is already mapped, so it needs no
   PROBE first. */
static void read_ahead(void)
{
    uint32_t answer = 0;

    for (uint32_t i = 0; i < AHEAD_STEPS && ahead_next < ahead_end; i++) {
        uint64_t lba = ahead_next;
        int ok;

        if (lba >= record.capacity || media_room() <= BATCH) {
            ahead_end = ahead_next;
            return;
        }
        ahead_next++;
        ok = cache_command(CACHE_ALLOC_MEDIA, 0, 0, lba, &answer);
        if (ok != 1) {
            if (RESPONSE_FRAME(answer) == NO_FRAME) ahead_end = ahead_next;
            continue;
        }
        if (media_read(lba, RESPONSE_FRAME(answer), NO_TAG) != 0)
            cache_command(CACHE_FILL_DONE, 0, RESPONSE_FRAME(answer), lba, 0);
    }
}

static uint32_t post(uint8_t tag, struct tag *entry, const uint32_t *frames, uint32_t count)
{
    uint32_t extents[BATCH];
    uint32_t used = 0;
    uint32_t words;
    uint32_t header;
    uint32_t mark;

    /* merge runs of consecutive frame numbers */
    for (uint32_t i = 0; i < count; i++) {
        if (used && (extents[used - 1] & 0x3FFFu) + (extents[used - 1] >> 14) == frames[i] &&
            (extents[used - 1] >> 14) < EXTENT_MAX_RUN)
            extents[used - 1] += 1u << 14;
        else
            extents[used++] = EXTENT(frames[i], 1);
    }

    words = used + (entry->opened ? 1u : 3u);
    if ((reg_read_or(ENGINE_MAILBOX_FREE, 0) & 0x3FFu) < words) return 0;

    /* The epoch restarts at zero with core90, and may then equal the one
       firmware holds, so a reset is looked for right before each entry. */
    if (core90_check()) return 0;

    mark = fault_mark();
    if (!entry->opened) {
        header = MAILBOX_HEADER(MAILBOX_NEW_TAG, epoch, tag, entry->state == TAG_WRITE) |
                 (entry->through ? MAILBOX_THROUGH : 0u) | (entry->direct ? MAILBOX_DIRECT : 0u) |
                 (entry->count & 0xFFFFu);
        reg_write(ENGINE_MAILBOX, header);
        reg_write(ENGINE_MAILBOX, (uint32_t)entry->lba);
        reg_write(ENGINE_MAILBOX, ((uint32_t)(entry->lba >> 32) & 0xFFFFu) | (used << 16));
    } else {
        reg_write(ENGINE_MAILBOX,
                  MAILBOX_HEADER(MAILBOX_EXTEND, epoch, tag, entry->state == TAG_WRITE) | used);
    }
    for (uint32_t i = 0; i < used; i++) reg_write(ENGINE_MAILBOX, extents[i]);

    /* An entry cut short cannot be taken back, and posting its frames again
       would shift the tag's sectors, so the tag fails instead. */
    entry->opened = 1;
    entry->posted += count;
    if (entry->state == TAG_WRITE) write_frames_open += count;
    if (faulted_since(mark)) ncq_fail(tag, ATA_ERROR_ABRT, entry->lba, entry->direct);
    return count;
}

/* frames the engine can take for a tag now */
static uint32_t engine_room(uint8_t tag, const struct tag *entry)
{
    uint32_t room = BATCH;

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
    return room;
}

/* Look at a frame another tag is filling, or whose fill was lost. */
static void frame_check(struct tag *entry, uint32_t index, uint8_t tag)
{
    uint16_t *slot = &entry->frames[index];
    uint32_t frame = *slot & FRAME_NUMBER;
    uint32_t answer;

    if (cache_command(CACHE_READ_STATE, 0, frame, 0, &answer) != 1) return;
    switch (RESPONSE_STATE(answer)) {
    case FRAME_FILL_MEDIA:
        switch (media_adopt(frame, tag)) {
        case 0:
            *slot = (uint16_t)frame;
            break;
        case 1:
            break;
        default:
            if (media_read(entry->lba + entry->posted, frame, tag) == 0) *slot = (uint16_t)frame;
            break;
        }
        break;
    case FRAME_ERROR:
        ncq_fail(tag, ATA_ERROR_UNC, entry->lba + entry->posted, entry->direct);
        break;
    default:
        *slot = (uint16_t)(frame | FRAME_READY);
        break;
    }
}

/* Give a read tag frames for its next sectors, and hand the engine those
   whose data is there, in order. Returns the frames prepared. */
static uint32_t advance_read(uint8_t tag, struct tag *entry, uint32_t budget)
{
    uint32_t frames[BATCH];
    uint32_t count = 0;
    uint32_t done = 0;
    uint32_t room;

    while (done < budget && entry->held < PREPARED && entry->prepared < entry->count) {
        uint32_t frame = read_frame(entry->lba + entry->prepared, tag);
        if (frame == NO_FRAME_FOUND) break;
        entry->frames[(entry->first + entry->held) % PREPARED] = (uint16_t)frame;
        entry->held++;
        entry->prepared++;
        done++;
    }

    if (entry->held && (entry->frames[entry->first] & FRAME_SHARED))
        frame_check(entry, entry->first, tag);
    if (entry->state == TAG_IDLE || !entry->held || !(entry->frames[entry->first] & FRAME_READY))
        return done;

    room = engine_room(tag, entry);
    while (count < room && count < entry->held &&
           (entry->frames[(entry->first + count) % PREPARED] & FRAME_READY)) {
        frames[count] = entry->frames[(entry->first + count) % PREPARED] & FRAME_NUMBER;
        count++;
    }
    count = count ? post(tag, entry, frames, count) : 0;
    if (entry->state == TAG_IDLE) return done;
    entry->first = (uint8_t)((entry->first + count) % PREPARED);
    entry->held = (uint8_t)(entry->held - count);
    return done;
}

/* Hand the engine the next frames of a write tag while its ring has room.
   Each needs a write-back place once committed. The frames come from the
   stash without a trip to the cache, so a tag of up to 16 sectors goes in
   one entry whatever the pass's budget. */
static uint32_t advance_write(uint8_t tag, struct tag *entry)
{
    uint32_t frames[BATCH];
    uint32_t count = 0;
    uint32_t room = engine_room(tag, entry);
    uint32_t spare = media_write_room();

    if (entry->count - entry->posted < room) room = entry->count - entry->posted;
    spare = spare > write_frames_open ? spare - write_frames_open : 0;
    if (room > spare) room = spare;

    while (count < room) {
        uint32_t frame = cache_host_frame();
        if (frame == NO_FRAME) break;
        frames[count++] = frame;
    }
    if (count && post(tag, entry, frames, count) == 0) {
        if (entry->state == TAG_WRITE) cache_host_return(frames, count);
        return 0;
    }
    return count ? 1u : 0u;
}

static uint32_t advance(uint8_t tag, uint32_t budget)
{
    struct tag *entry = &tags[tag];
    uint32_t done;

    if (entry->state == TAG_READ) {
        if (entry->posted >= entry->count) return 0;
        done = advance_read(tag, entry, budget);

        /* a read that continues the last one reads ahead past it */
        if (entry->state == TAG_READ && entry->prepared == entry->count &&
            entry->lba + entry->count != stream_end) {
            if (entry->lba == stream_end && ahead_end < entry->lba + entry->count + READ_AHEAD) {
                if (ahead_next < entry->lba + entry->count) ahead_next = entry->lba + entry->count;
                ahead_end = entry->lba + entry->count + READ_AHEAD;
            }
            stream_end = entry->lba + entry->count;
        }
        return done;
    }
    if (entry->state == TAG_WRITE && entry->posted < entry->count) return advance_write(tag, entry);
    return 0;
}

static void tag_open(uint8_t tag, const struct command *command, uint32_t count, int write)
{
    struct tag *entry = &tags[tag];

    entry->state = write ? TAG_WRITE : TAG_READ;
    entry->through = write && ((command->device & 0x80u) || !write_cache_enabled());
    entry->opened = 0;
    entry->completed = 0;
    entry->direct = 0;
    entry->first = 0;
    entry->held = 0;
    entry->lba = command->lba;
    entry->count = count;
    entry->prepared = 0;
    entry->posted = 0;
    entry->committed = 0;
    entry->written = 0;
    active |= 1u << tag;
}

void queue_command(const struct command *command)
{
    uint8_t tag = (uint8_t)((command->count >> 3) & 0x1Fu);
    uint32_t count = command->features_ext ? command->features_ext : 65536u;
    struct tag *entry = &tags[tag];

    reply_queued_release();

    /* The tag-done event of its last use may still wait in the queue. The
       engine may still be closing the tag, and its NEW_TAG waits for that,
       so the firmware's own view decides whether the tag is open. */
    if (entry->state != TAG_IDLE) events_poll();
    if (entry->state != TAG_IDLE) {
        ncq_fail(tag, ATA_ERROR_ABRT, command->lba, 0);
        return;
    }
    if (command->lba + count > record.capacity) {
        ncq_fail(tag, ATA_ERROR_IDNF, command->lba, 0);
        return;
    }

    tag_open(tag, command, count, command->code == ATA_WRITE_FPDMA);
    advance(tag, PASS_FRAMES);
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
    advance(0, PASS_FRAMES);
}

/* fail a tag through the NCQ error path, with NQ for a non-queued one */
static void tag_fail(uint32_t tag, uint8_t error, uint64_t lba)
{
    ncq_fail((uint8_t)tag, error, lba, tags[tag].direct);
}

/* A few frames a pass, tags in turn, so that a new command never waits
   long for the loop. */
void queue_poll(void)
{
    uint32_t budget = PASS_FRAMES;
    uint32_t left = active;

    for (uint32_t t = turn % TAGS; left && budget > 0; t = (t + 1) % TAGS) {
        uint32_t done;

        if (!((left >> t) & 1u)) continue;
        left &= ~(1u << t);
        if (tags[t].posted >= tags[t].count) continue;
        done = advance((uint8_t)t, budget);
        budget = done < budget ? budget - done : 0;
        if (budget == 0) turn = t + 1u;
    }
    if (budget > 0 && ahead_next < ahead_end) read_ahead();
}

void queue_ring_empty(uint32_t tag)
{
    advance((uint8_t)tag, PASS_FRAMES);
}

void queue_tag_done(uint32_t tag)
{
    if (tags[tag].direct && tags[tag].state != TAG_IDLE)
        reply_register(ATA_STATUS_DRDY | ATA_STATUS_DSC, 0, 1);
    tag_release(&tags[tag], 1);
}

static uint8_t reason_error(uint32_t reason)
{
    return reason == REASON_FRAME_ERROR ? ATA_ERROR_UNC : ATA_ERROR_ABRT;
}

void queue_tag_failed(uint32_t tag, uint32_t reason)
{
    struct tag *entry = &tags[tag];

    if (reason != REASON_ABORTED) tag_fail(tag, reason_error(reason), entry->lba);
    tag_release(entry, 1);
}

/* An entry posted just before an abort carries the old epoch. The abort
   has already ended its tag, and the engine has released its frames. */
void queue_refused(uint32_t tag, uint32_t refusal)
{
    if (tags[tag].state == TAG_IDLE || refusal == REFUSAL_EPOCH) return;
    tag_fail(tag, ATA_ERROR_ABRT, tags[tag].lba);
}

/* Frames of a tag commit in LBA order, so the count gives the LBA. */
void queue_committed(uint32_t tag, uint32_t frame, int last)
{
    struct tag *entry = &tags[tag];
    uint64_t lba = entry->lba + entry->committed;

    if (entry->state != TAG_WRITE) return;
    entry->committed++;
    if (write_frames_open) write_frames_open--;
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

/* the fill of a frame a read tag holds is done */
void queue_fill_ready(uint32_t tag, uint32_t frame)
{
    struct tag *entry = &tags[tag];

    if (tag >= TAGS || entry->state != TAG_READ) return;
    for (uint32_t i = 0; i < entry->held; i++) {
        uint16_t *slot = &entry->frames[(entry->first + i) % PREPARED];
        if ((*slot & FRAME_NUMBER) == frame) *slot = (uint16_t)(frame | FRAME_READY);
    }
}

/* a missed sector is read again into a fresh frame */
void queue_frame_moved(uint32_t tag, uint32_t frame, uint32_t fresh)
{
    struct tag *entry = &tags[tag];

    if (tag >= TAGS || entry->state != TAG_READ) return;
    for (uint32_t i = 0; i < entry->held; i++) {
        uint16_t *slot = &entry->frames[(entry->first + i) % PREPARED];
        if ((*slot & FRAME_NUMBER) == frame) *slot = (uint16_t)fresh;
    }
}

void queue_fill_done(uint32_t tag, uint32_t frame, uint64_t lba, int good, uint8_t error)
{
    (void)frame;
    if (good || tag >= TAGS || tags[tag].state == TAG_IDLE) return;
    tag_fail(tag, error, lba);
}
