/* Queued commands: tags, frames and extents */

#include <string.h>

#include "cache.h"
#include "engine.h"
#include "fw.h"

#define BATCH          16u
#define PASS_FRAMES    4u
#define SHORT_READ     16u
#define LONG_CONTEXTS  2u
#define LONG_FRAMES    8u
#define AHEAD_STEPS    8u

/* A read tag keeps the pinned frames that the engine has not been given
   yet in chunks of a shared pool, in LBA order. Only filled frames go to
   the engine, so that a missed sector can still be read again into a fresh
   frame. The pool lets one actuator read on into the cache while a tag of
   the other holds the link. A tag that already holds a chunk leaves the
   last CHUNK_RESERVE chunks to tags that hold none. */
#define CHUNK_FRAMES   16u
#define CHUNKS         34u
#define CHUNK_RESERVE  8u
#define NO_CHUNK       0xFFu
#define NO_SLOT        0xFFFFFFFFu
#define FRAME_READY    0x8000u
#define FRAME_SHARED   0x4000u
#define FRAME_NUMBER   0x3FFFu

/* TAG_STATUS counts the frames in a tag's ring, not those its context has
   taken. A read context takes a whole extent from the ring, up to a batch,
   next to the up to 6 frames in its slots, and the engine counts both
   against the cap. */
#define CONTEXT_FRAMES (6u + BATCH)
#define READ_AHEAD     32u
#define NO_FRAME_FOUND 0xFFFFFFFFu

/* A tag's LBA is kept at word alignment, which the core's two word loads
   need anyway, so that a tag takes 36 bytes instead of 40. */
typedef uint64_t word_lba_t __attribute__((aligned(4)));

enum tag_state {
    TAG_IDLE,
    TAG_READ,
    TAG_WRITE
};

struct tag {
    uint8_t  state;
    uint8_t  through;
    uint8_t  opened;
    uint8_t  direct;
    uint8_t  missing;
    uint8_t  head;
    uint8_t  tail;
    uint8_t  first;
    uint8_t  next;
    word_lba_t lba;
    uint32_t count;
    uint32_t posted;
    uint32_t written;
    union {
        uint32_t prepared;
        uint32_t committed;
    };
};

static struct tag tags[TAGS];
static uint32_t active;
static uint32_t write_frames_open;
static uint64_t stream_end;
static uint64_t ahead_next;
static uint64_t ahead_end;
static uint8_t  oldest = NO_TAG;
static uint8_t  newest = NO_TAG;
static uint32_t long_opened;

static uint16_t pool[CHUNKS * CHUNK_FRAMES];
static uint8_t  chunk_next[CHUNKS];
static uint8_t  chunk_spare;
static uint32_t chunks_spare;

uint32_t media_write_room(void);

void queue_reset(void)
{
    memset(tags, 0, sizeof tags);
    active = 0;
    write_frames_open = 0;
    stream_end = ~0ull;
    ahead_next = 0;
    ahead_end = 0;
    oldest = NO_TAG;
    newest = NO_TAG;
    long_opened = 0;
    for (uint32_t c = 0; c < CHUNKS; c++) chunk_next[c] = (uint8_t)(c + 1 < CHUNKS ? c + 1 : NO_CHUNK);
    chunk_spare = 0;
    chunks_spare = CHUNKS;
}

uint32_t queue_open_tags(void)
{
    return active;
}

static void chunk_free(uint32_t chunk)
{
    chunk_next[chunk] = chunk_spare;
    chunk_spare = (uint8_t)chunk;
    chunks_spare++;
}

/* place the next frame of a read tag will take, NO_SLOT when the pool is
   short. A chunk is taken only once the frame is kept. */
static uint32_t slot_peek(const struct tag *entry)
{
    uint32_t held = entry->prepared - entry->posted;
    uint32_t place = (entry->first + held) % CHUNK_FRAMES;

    if (held != 0 && place != 0) return entry->tail * CHUNK_FRAMES + place;
    if (chunks_spare <= (held ? CHUNK_RESERVE : 0u)) return NO_SLOT;
    return chunk_spare * CHUNK_FRAMES;
}

static void slot_keep(struct tag *entry, uint32_t slot, uint32_t frame)
{
    uint32_t chunk = slot / CHUNK_FRAMES;

    if (slot % CHUNK_FRAMES == 0) {
        chunk_spare = chunk_next[chunk];
        chunks_spare--;
        chunk_next[chunk] = NO_CHUNK;
        if (entry->prepared == entry->posted) {
            entry->head = (uint8_t)chunk;
            entry->first = 0;
        } else {
            chunk_next[entry->tail] = (uint8_t)chunk;
        }
        entry->tail = (uint8_t)chunk;
    }
    pool[slot] = (uint16_t)frame;
    entry->prepared++;
}

/* the engine has taken the frame at the head */
static void slot_drop(struct tag *entry)
{
    uint32_t chunk = entry->head;

    entry->posted++;
    entry->first++;
    if (entry->prepared == entry->posted || entry->first == CHUNK_FRAMES) {
        entry->head = chunk_next[chunk];
        entry->first = 0;
        chunk_free(chunk);
    }
}

/* Give back the pins of the frames a read tag holds and the engine never
   saw, and forget the tag. Its media requests still waiting go on as
   read-ahead. */
static void tag_release(struct tag *entry, int unpin)
{
    uint16_t frames[BATCH];
    uint32_t answers[BATCH];
    uint8_t tag = (uint8_t)(entry - tags);

    if (entry->state == TAG_IDLE) return;
    if (entry->state == TAG_READ && entry->prepared != entry->posted) {
        media_forget(tag);
        while (entry->prepared != entry->posted) {
            uint32_t count = 0;
            while (count < BATCH && entry->prepared != entry->posted) {
                frames[count++] = pool[entry->head * CHUNK_FRAMES + entry->first] & FRAME_NUMBER;
                slot_drop(entry);
            }
            if (unpin) cache_batch(CACHE_UNPIN, frames, count, answers);
        }
    }
    if (entry->state == TAG_WRITE) write_frames_open -= entry->posted - entry->committed;
    if (entry->state == TAG_READ && entry->opened && entry->count > SHORT_READ) long_opened--;
    active &= ~(1u << tag);
    entry->state = TAG_IDLE;

    /* out of the arrival order */
    if (oldest == tag) {
        oldest = entry->next;
    } else {
        uint8_t t = oldest;
        while (t != NO_TAG && tags[t].next != tag) t = tags[t].next;
        if (t != NO_TAG) tags[t].next = entry->next;
        if (newest == tag) newest = t;
    }
    if (oldest == NO_TAG) newest = NO_TAG;
}

/* The engine has dropped every open tag and released the frames their
   extents named. Requests already with the media run on as read-ahead or
   plain write-back. After a core90 reset the cache has already cleared
   every pin. */
void queue_abort_all(int unpin)
{
    for (uint32_t t = 0; t < TAGS; t++) tag_release(&tags[t], unpin);
    write_frames_open = 0;
    long_opened = 0;
    media_reset();
}

/* Find or make the frame of the next sector of a read tag, pinned. The
   flags say whether its data is there yet. In a run of misses ALLOC_MEDIA
   goes first, because it refuses an LBA that is mapped, and so one cache
   command serves a miss. */
static uint32_t read_frame(struct tag *entry, uint8_t tag, uint32_t slot)
{
    uint64_t lba = entry->lba + entry->prepared;
    uint32_t answer = 0;
    uint32_t frame;
    int ok;

    if (entry->missing) {
        if (media_read_room(lba) == 0) return NO_FRAME_FOUND;
        ok = cache_command(CACHE_ALLOC_MEDIA, 1, 0, lba, &answer);
        if (ok == 1) goto allocated;
        if (ok < 0) return NO_FRAME_FOUND;
        if (RESPONSE_FRAME(answer) == NO_FRAME) {
            cache_reclaim(BATCH);
            return NO_FRAME_FOUND;
        }
        entry->missing = 0;
    }

    ok = cache_command(CACHE_PROBE, 1, 0, lba, &answer);
    frame = RESPONSE_FRAME(answer);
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
            switch (media_adopt(frame, tag, slot)) {
            case 0:
                return frame;
            case 1:
                return frame | FRAME_SHARED;
            default:
                if (media_read(lba, frame, tag, slot) == 0) return frame;
                cache_command(CACHE_UNPIN, 0, frame, 0, 0);
                return NO_FRAME_FOUND;
            }
        default:
            return frame | FRAME_READY;
        }
    }

    entry->missing = 1;
    if (media_read_room(lba) == 0) return NO_FRAME_FOUND;
    ok = cache_command(CACHE_ALLOC_MEDIA, 1, 0, lba, &answer);
    if (ok != 1) {
        if (ok == 0 && RESPONSE_FRAME(answer) == NO_FRAME) cache_reclaim(BATCH);
        return NO_FRAME_FOUND;
    }

allocated:
    frame = RESPONSE_FRAME(answer);
    if (media_read(lba, frame, tag, slot) != 0) {
        cache_command(CACHE_FILL_DONE, 0, frame, lba, 0);
        cache_command(CACHE_UNPIN, 0, frame, 0, 0);
        return NO_FRAME_FOUND;
    }
    return frame;
}

/* Read ahead past a sequential stream, into unpinned frames, 8 sectors a
   pass. ALLOC_MEDIA refuses an LBA that is already mapped, so it needs no
   PROBE first. */
static void read_ahead(void)
{
    uint32_t answer = 0;

    for (uint32_t i = 0; i < AHEAD_STEPS && ahead_next < ahead_end; i++) {
        uint64_t lba = ahead_next;
        int ok;

        if (lba >= record.capacity || media_read_room(lba) <= BATCH) {
            ahead_end = ahead_next;
            return;
        }
        ahead_next++;
        ok = cache_command(CACHE_ALLOC_MEDIA, 0, 0, lba, &answer);
        if (ok != 1) {
            if (RESPONSE_FRAME(answer) == NO_FRAME) ahead_end = ahead_next;
            continue;
        }
        if (media_read(lba, RESPONSE_FRAME(answer), NO_TAG, 0) != 0)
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
    if (!entry->opened && entry->state == TAG_READ && entry->count > SHORT_READ) long_opened++;
    entry->opened = 1;
    if (entry->state == TAG_WRITE) {
        entry->posted += count;
        write_frames_open += count;
    }
    if (faulted_since(mark)) ncq_fail(tag, ATA_ERROR_ABRT, entry->lba, entry->direct);
    return count;
}

/* Frames the engine can take for a tag now. The ring's room is counted in
   frames and in extents, with the frames its context may hold on top. */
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
static void frame_check(struct tag *entry, uint32_t slot, uint8_t tag)
{
    uint32_t frame = pool[slot] & FRAME_NUMBER;
    uint32_t answer;

    if (cache_command(CACHE_READ_STATE, 0, frame, 0, &answer) != 1) return;
    switch (RESPONSE_STATE(answer)) {
    case FRAME_FILL_MEDIA:
        switch (media_adopt(frame, tag, slot)) {
        case 0:
            pool[slot] = (uint16_t)frame;
            break;
        case 1:
            break;
        default:
            if (media_read(entry->lba + entry->posted, frame, tag, slot) == 0) pool[slot] = (uint16_t)frame;
            break;
        }
        break;
    case FRAME_ERROR:
        ncq_fail(tag, ATA_ERROR_UNC, entry->lba + entry->posted, entry->direct);
        break;
    default:
        pool[slot] = (uint16_t)(frame | FRAME_READY);
        break;
    }
}

/* Hand the engine the frames of a read tag whose data is there, in order,
   while its ring has room. */
static void post_read(uint8_t tag, struct tag *entry)
{
    uint32_t frames[BATCH];
    uint32_t count = 0;
    uint32_t room;
    uint32_t chunk = entry->head;
    uint32_t place = entry->first;
    uint32_t held = entry->prepared - entry->posted;

    if (held == 0) return;

    /* The engine's three read contexts take tags in mailbox order, and a
       read without non-zero buffer offsets keeps the link until its end,
       so two long reads at most go to the engine and a short one always
       finds a context. The next long read waits in the pool meanwhile. */
    if (!entry->opened && entry->count > SHORT_READ && long_opened >= LONG_CONTEXTS) return;
    if (pool[chunk * CHUNK_FRAMES + place] & FRAME_SHARED) frame_check(entry, chunk * CHUNK_FRAMES + place, tag);
    if (entry->state != TAG_READ || !(pool[chunk * CHUNK_FRAMES + place] & FRAME_READY)) return;

    room = engine_room(tag, entry);
    while (count < room && count < held && (pool[chunk * CHUNK_FRAMES + place] & FRAME_READY)) {
        frames[count++] = pool[chunk * CHUNK_FRAMES + place] & FRAME_NUMBER;
        if (++place == CHUNK_FRAMES) {
            chunk = chunk_next[chunk];
            place = 0;
        }
    }
    count = count ? post(tag, entry, frames, count) : 0;
    if (entry->state != TAG_READ) return;
    while (count--) slot_drop(entry);
}

/* Give a read tag frames for its next sectors. Returns the sectors done. */
static uint32_t prepare_read(uint8_t tag, struct tag *entry, uint32_t budget)
{
    uint32_t done = 0;

    while (done < budget && entry->prepared < entry->count && entry->state == TAG_READ) {
        uint32_t slot = slot_peek(entry);
        uint32_t frame;

        if (slot == NO_SLOT) break;
        frame = read_frame(entry, tag, slot);
        if (frame == NO_FRAME_FOUND) break;
        slot_keep(entry, slot, frame);
        done++;
    }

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

/* Hand the engine the next frames of a write tag while its ring has room.
   Each needs a write-back place once committed. The frames come from the
   stash without a trip to the cache, so a tag of up to 16 sectors goes in
   one entry. */
static void advance_write(uint8_t tag, struct tag *entry)
{
    uint32_t frames[BATCH];
    uint32_t count = 0;
    uint32_t room;
    uint32_t spare;

    if (entry->posted >= entry->count) return;
    room = engine_room(tag, entry);
    spare = media_write_room();
    if (entry->count - entry->posted < room) room = entry->count - entry->posted;
    spare = spare > write_frames_open ? spare - write_frames_open : 0;
    if (room > spare) room = spare;

    while (count < room) {
        uint32_t frame = cache_host_frame();
        if (frame == NO_FRAME) break;
        frames[count++] = frame;
    }
    if (count && post(tag, entry, frames, count) == 0 && entry->state == TAG_WRITE)
        cache_host_return(frames, count);
}

static void tag_open(uint8_t tag, const struct command *command, uint32_t count, int write)
{
    struct tag *entry = &tags[tag];

    entry->state = write ? TAG_WRITE : TAG_READ;
    entry->through = write && ((command->device & 0x80u) || !write_cache_enabled());
    entry->opened = 0;
    entry->direct = 0;
    entry->missing = 0;
    entry->head = NO_CHUNK;
    entry->tail = NO_CHUNK;
    entry->first = 0;
    entry->lba = command->lba;
    entry->count = count;
    entry->prepared = 0;
    entry->posted = 0;
    entry->written = 0;
    active |= 1u << tag;

    /* at the end of the arrival order */
    entry->next = NO_TAG;
    if (newest == NO_TAG) oldest = tag;
    else tags[newest].next = tag;
    newest = tag;
}

/* The release goes out first, and the tag's frames come later in the main
   loop, so that the host can send its next command at once. */
void queue_command(const struct command *command)
{
    uint8_t tag = (uint8_t)((command->count >> 3) & 0x1Fu);
    uint32_t count = command->features_ext ? command->features_ext : 65536u;

    reply_queued_release();

    /* The host reuses a tag once its Set Device Bits FIS has arrived, and
       the tag-done event may still wait in the queue. The firmware's own
       view decides whether the tag is open, after the waiting events. */
    if (tags[tag].state != TAG_IDLE) events_drain(tag);
    if (tags[tag].state != TAG_IDLE) {
        ncq_fail(tag, ATA_ERROR_ABRT, command->lba, 0);
        return;
    }
    if (command->lba + count > record.capacity) {
        ncq_fail(tag, ATA_ERROR_IDNF, command->lba, 0);
        return;
    }

    tag_open(tag, command, count, command->code == ATA_WRITE_FPDMA);
    if (tags[tag].state == TAG_WRITE) advance_write(tag, &tags[tag]);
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
    if (tags[0].state == TAG_WRITE) advance_write(0, &tags[0]);
}

/* fail a tag through the NCQ error path, with NQ for a non-queued one */
static void tag_fail(uint32_t tag, uint8_t error, uint64_t lba)
{
    ncq_fail((uint8_t)tag, error, lba, tags[tag].direct);
}

/* Every open tag hands the engine what is ready. Then short reads prepare
   a few sectors a pass on each actuator, and on each actuator the oldest
   long read that still has sectors to prepare, so that it fills its
   actuator's window ahead of the one behind it. A new command never waits
   long for the loop. */
void queue_poll(void)
{
    uint32_t budget[2] = {PASS_FRAMES, PASS_FRAMES};
    uint32_t served = 0;

    /* the head frame is looked at here, because most passes find nothing
       to post and a call saves many registers */
    for (uint8_t t = oldest; t != NO_TAG; t = tags[t].next) {
        struct tag *entry = &tags[t];

        if (entry->state == TAG_READ) {
            if (entry->prepared != entry->posted &&
                (pool[entry->head * CHUNK_FRAMES + entry->first] & (FRAME_READY | FRAME_SHARED)))
                post_read(t, entry);
        } else if (entry->state == TAG_WRITE && entry->posted < entry->count) {
            advance_write(t, entry);
        }
    }
    for (uint8_t t = oldest; t != NO_TAG; t = tags[t].next) {
        struct tag *entry = &tags[t];
        uint32_t actuator;

        if (entry->state != TAG_READ || entry->count > SHORT_READ || entry->prepared == entry->count) continue;
        actuator = media_actuator(entry->lba + entry->prepared) & 1u;
        if (budget[actuator] > 0) budget[actuator] -= prepare_read(t, entry, budget[actuator]);
    }
    for (uint8_t t = oldest; t != NO_TAG; t = tags[t].next) {
        struct tag *entry = &tags[t];
        uint32_t actuator;

        if (entry->state != TAG_READ || entry->count <= SHORT_READ || entry->prepared == entry->count) continue;
        actuator = media_actuator(entry->lba + entry->prepared);
        if ((served >> actuator) & 1u) continue;
        served |= 1u << actuator;
        if (entry->missing && media_read_room(entry->lba + entry->prepared) == 0) continue;
        if (prepare_read(t, entry, LONG_FRAMES) != 0) host_poll();
    }

    /* read-ahead has its own share of the pass, so that it is under way
       before the next command, and a long read leaves no time for it */
    if (!served && ahead_next < ahead_end) read_ahead();
}

void queue_ring_empty(uint32_t tag)
{
    if (tags[tag].state == TAG_READ) post_read((uint8_t)tag, &tags[tag]);
    else if (tags[tag].state == TAG_WRITE) advance_write((uint8_t)tag, &tags[tag]);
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
void queue_committed(uint32_t tag, uint32_t frame)
{
    struct tag *entry = &tags[tag];
    uint64_t lba = entry->lba + entry->committed;

    if (entry->state != TAG_WRITE) return;
    entry->committed++;
    if (write_frames_open) write_frames_open--;
    media_dirty(lba, frame, entry->through ? (uint8_t)tag : NO_TAG);
}

/* a write-through frame is on media */
void queue_written(uint32_t tag)
{
    struct tag *entry = &tags[tag];

    if (entry->state != TAG_WRITE || !entry->through) return;
    entry->written++;
    if (entry->written == entry->count && entry->committed == entry->count) {
        reg_write(ENGINE_MAILBOX, MAILBOX_HEADER(MAILBOX_COMPLETE_TAG, epoch, tag, 1));
    }
}

/* The fill of a frame a read tag holds is done. The request names the
   frame's place in the pool, which is checked against the frame. */
void queue_fill_ready(uint32_t tag, uint32_t slot, uint32_t frame)
{
    if (tag >= TAGS || tags[tag].state != TAG_READ || slot >= CHUNKS * CHUNK_FRAMES) return;
    if ((pool[slot] & FRAME_NUMBER) == frame) pool[slot] = (uint16_t)(frame | FRAME_READY);
}

/* a missed sector is read again into a fresh frame */
void queue_frame_moved(uint32_t tag, uint32_t slot, uint32_t frame, uint32_t fresh)
{
    if (tag >= TAGS || tags[tag].state != TAG_READ || slot >= CHUNKS * CHUNK_FRAMES) return;
    if ((pool[slot] & FRAME_NUMBER) == frame) pool[slot] = (uint16_t)fresh;
}

void queue_fill_done(uint32_t tag, uint32_t frame, uint64_t lba, int good, uint8_t error)
{
    (void)frame;
    if (good || tag >= TAGS || tags[tag].state == TAG_IDLE) return;
    tag_fail(tag, error, lba);
}
