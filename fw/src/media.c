/* Media scheduling: seeks, positions, jobs and write-back */

#include <string.h>

#include "cache.h"
#include "channel.h"
#include "ctl.h"
#include "fw.h"
#include "media.h"

#define ACTUATORS_MAX      2u
#define REQUESTS           96u
#define READ_RESERVE       32u
#define READ_WINDOW        64u
#define RUN_JOBS           12u
#define RUN_LIST           48u
#define NO_REQUEST         0xFFu
#define AGE_LIMIT_MS       250u
#define WRITE_BIAS_US      4000u
#define AHEAD_BIAS_US      4000u
#define SERIAL_TIMEOUT_US  100u
#define WRITE_TRIES        4u
#define LOST_REVOLUTIONS   4u
#define SEEK_TRIES         3u
#define POSITION_TRIES     3u
#define NO_SECTOR          0xFFFFu

/* A pulse may come up to two serial transfers before the servo read that
   shows it. A read job needs its command at the formatter before its pulse,
   and a write job also its STAGE and encoding (about 60 us), so each is
   posted only with this much time left before the earliest estimate of its
   pulse. A job posted later would end MISSED. */
#define PULSE_EARLY_US     10u
#define READ_LEAD_US       20u
#define WRITE_LEAD_US      150u

/* Once a pulse has been caught, the spindle's phase gives every later pulse,
   so a position is written without waiting for one. The phase is caught
   again after PHASE_US, against drift. A position needs POSITION_LEAD_US
   before its pulse for two servo reads and the write between them. */
#define PHASE_US           50000u
#define POSITION_LEAD_US   16u
#define CHAIN_WAIT_US      100u

enum request_state {
    REQUEST_FREE,
    REQUEST_WAITING,
    REQUEST_POSTED
};

enum request_kind {
    KIND_READ,
    KIND_WRITE
};

/* A tag's read names the place of its frame in the tag's pool. A waiting
   request knows its place in the waiting list, and a free one the next
   free request. The age is kept in milliseconds, 16 bits, to fit 20
   bytes. */
struct request {
    uint32_t lba_low;
    uint16_t lba_high;
    uint16_t since;
    uint16_t frame;
    uint16_t slot;
    uint16_t cylinder;
    uint16_t sector;
    uint8_t  head;
    uint8_t  tag;
    uint8_t  place;
    uint8_t  state : 2;
    uint8_t  kind : 1;
    uint8_t  tries : 5;
};

static uint64_t request_lba(const struct request *request)
{
    return request->lba_low | (uint64_t)request->lba_high << 32;
}

enum actuator_state {
    ACTUATOR_ABSENT,
    ACTUATOR_IDLE,
    ACTUATOR_SEEKING,
    ACTUATOR_RUNNING
};

struct actuator {
    enum actuator_state state;
    uint16_t cylinder;
    uint8_t  head;
    uint8_t  seek_tries;
    uint16_t target_cylinder;
    uint8_t  target_head;
    uint16_t last_sector;
    uint16_t first_sector;
    uint16_t end_sector;
    uint32_t seek_start;
    uint32_t sector_at;
    uint32_t time_at;
    uint32_t synced_at;
    uint32_t run_end;
    uint16_t chain_end;
    uint8_t  synced;
    uint8_t  chain;
    uint8_t  left;
    uint8_t  listed;
    uint32_t not_before;
    uint32_t posted;
    uint32_t posted_at;
    uint32_t used;
    uint32_t waiting;
    uint32_t writes;
    uint32_t track_waiting;
    uint64_t track_first;
    uint64_t track_end;
    uint16_t track_cylinder;
    uint8_t  track_head;
    uint8_t  spare;
    uint8_t  fresh;
    uint8_t  run_count;
    uint8_t  run_next;
    uint8_t  list[REQUESTS];
    uint8_t  run[RUN_LIST];
    struct request requests[REQUESTS];
};

static struct actuator units[ACTUATORS_MAX];
static uint64_t actuator_span;
static uint64_t share_end[ACTUATORS_MAX];
static uint32_t cylinders;
static uint32_t root_cylinders;
uint32_t actuators;
uint32_t media_missed;

static uint32_t square_root(uint32_t value)
{
    uint32_t root = 0;

    for (uint32_t bit = 1u << 15; bit != 0; bit >>= 1) {
        uint32_t trial = root | bit;
        if (trial * trial <= value) root = trial;
    }
    return root;
}

/* Divide by a 32-bit divisor. The hardware divider serves values below
   2^32, and larger ones take a bit at a time, which keeps the library's
   64-bit division out of the image. */
static uint64_t divide(uint64_t value, uint32_t divisor, uint32_t *remainder)
{
    uint64_t quotient = 0;
    uint64_t rest = 0;

    if ((value >> 32) == 0) {
        *remainder = (uint32_t)value % divisor;
        return (uint32_t)value / divisor;
    }
    for (int bit = 63; bit >= 0; bit--) {
        rest = (rest << 1) | ((value >> bit) & 1u);
        if (rest >= divisor) {
            rest -= divisor;
            quotient |= 1ull << bit;
        }
    }
    *remainder = (uint32_t)rest;
    return quotient;
}

/* the actuator whose share holds an LBA */
uint32_t media_actuator(uint64_t lba)
{
    uint32_t actuator = 0;

    while (actuator + 1 < actuators && lba >= share_end[actuator]) actuator++;
    return actuator;
}

/* LBA to actuator, cylinder, head and sector; each actuator serves its own
   contiguous share of the LBA space. Requests mostly follow each other on
   one track, so each actuator keeps the last track found and the
   divisions are skipped. */
static uint32_t locate(uint64_t lba, struct request *request)
{
    uint32_t actuator = media_actuator(lba);
    struct actuator *unit = &units[actuator];
    uint64_t offset;
    uint64_t track;
    uint32_t sector;
    uint32_t head;

    if (lba >= unit->track_first && lba < unit->track_end) {
        request->sector = (uint16_t)(lba - unit->track_first);
        request->cylinder = unit->track_cylinder;
        request->head = unit->track_head;
        return actuator;
    }

    offset = actuator ? lba - share_end[actuator - 1] : lba;
    track = divide(offset, record.sectors_per_track, &sector);
    request->sector = (uint16_t)sector;
    request->cylinder = (uint16_t)divide(track, record.heads, &head);
    request->head = (uint8_t)head;

    /* a track cut by the end of an actuator's share stops there */
    unit->track_first = lba - sector;
    unit->track_end = unit->track_first + record.sectors_per_track;
    if (unit->track_end > share_end[actuator]) unit->track_end = share_end[actuator];
    unit->track_cylinder = request->cylinder;
    unit->track_head = request->head;
    return actuator;
}

static uint64_t track_base(uint32_t actuator, uint32_t cylinder, uint32_t head)
{
    return actuator * actuator_span +
           ((uint64_t)cylinder * record.heads + head) * record.sectors_per_track;
}

/* One transfer on the channel serial port; returns the data read, or
   0xFFFFFFFF when the port did not finish. */
static uint32_t serial(uint32_t actuator, int write, uint32_t address, uint32_t data)
{
    uint32_t start = microseconds();
    uint32_t status;

    reg_write(MEDIA_SERIAL_COMMAND(actuator),
              (write ? SERIAL_WRITE : 0u) | SERIAL_REGISTER(address) | (data & 0xFFFFu));
    do {
        status = reg_read_or(MEDIA_SERIAL_STATUS(actuator), SERIAL_BUSY);
        if (microseconds() - start > SERIAL_TIMEOUT_US) return 0xFFFFFFFFu;
    } while (status & SERIAL_BUSY);
    return status & 0xFFFFu;
}

void media_init(void)
{
    uint32_t mark;
    uint32_t remainder;

    memset(units, 0, sizeof units);
    actuators = 0;
    for (uint32_t a = 0; a < ACTUATORS_MAX; a++) {
        mark = fault_mark();
        reg_write(MEDIA_CHANNEL_CONTROL(a), CHANNEL_RESET_RELEASED | CHANNEL_DIVIDER(SERIAL_DIVIDER));
        reg_read(MEDIA_STATUS(a));
        if (faulted_since(mark)) break;
        units[a].state = ACTUATOR_IDLE;
        units[a].cylinder = 0xFFFFu;
        units[a].target_cylinder = 0xFFFFu;
        for (uint32_t i = 0; i < REQUESTS; i++)
            units[a].requests[i].place = (uint8_t)(i + 1 < REQUESTS ? i + 1 : NO_REQUEST);
        actuators = a + 1;
    }
    if (actuators == 0) return;

    actuator_span = divide(record.capacity + actuators - 1, actuators, &remainder);
    for (uint32_t a = 0; a < actuators; a++) share_end[a] = a + 1 < actuators ? (a + 1) * actuator_span : record.capacity;
    cylinders = (uint32_t)divide(actuator_span, record.sectors_per_track * record.heads, &remainder) + 1;
    root_cylinders = square_root(cylinders);
}

/* a recovery abort: jobs in flight come back as aborted, nothing else */
void media_reset(void)
{
    for (uint32_t a = 0; a < actuators; a++) {
        for (uint32_t i = 0; i < REQUESTS; i++) units[a].requests[i].tag = NO_TAG;
    }
}

static int on_track(const struct actuator *unit, const struct request *request)
{
    return request->cylinder == unit->cylinder && request->head == unit->head;
}

/* Keep a request of the present track in the run list, in sector order. A
   full list drops its last entry, which a later run finds again. */
static void run_insert(struct actuator *unit, uint8_t index)
{
    uint32_t sector = unit->requests[index].sector;
    uint32_t k = unit->run_count < RUN_LIST ? unit->run_count++ : RUN_LIST - 1u;

    for (; k > 0 && unit->requests[unit->run[k - 1]].sector > sector; k--) unit->run[k] = unit->run[k - 1];
    unit->run[k] = index;
}

/* The waiting requests are also kept in a list, so that the scheduler
   looks at those alone, and those of the present track in the run list. */
static void request_state(struct actuator *unit, struct request *request, uint8_t state)
{
    uint8_t index = (uint8_t)(request - unit->requests);

    if (request->state == REQUEST_WAITING && state != REQUEST_WAITING) {
        uint8_t moved = unit->list[--unit->waiting];
        unit->list[request->place] = moved;
        unit->requests[moved].place = request->place;
        if (on_track(unit, request)) unit->track_waiting--;
    }
    if (state == REQUEST_WAITING && request->state != REQUEST_WAITING) {
        request->place = (uint8_t)unit->waiting;
        unit->list[unit->waiting++] = index;
        unit->fresh = 1;
        if (on_track(unit, request)) {
            unit->track_waiting++;
            run_insert(unit, index);
        } else if (request->tag != NO_TAG) {
            unit->left = 0;
        }
    }
    request->state = state;
}

/* the present track has changed: count its requests and sort them */
static void track_enter(struct actuator *unit)
{
    unit->track_waiting = 0;
    unit->run_count = 0;
    unit->run_next = 0;
    unit->listed = 1;
    for (uint32_t k = 0; k < unit->waiting; k++) {
        if (!on_track(unit, &unit->requests[unit->list[k]])) continue;
        unit->track_waiting++;
        run_insert(unit, unit->list[k]);
    }
}

/* Drop the run list's entries that were posted or freed, keeping the order.
   A list that overflowed is sorted again from the waiting requests. */
static void run_compact(struct actuator *unit)
{
    uint32_t kept = 0;

    for (uint32_t k = 0; k < unit->run_count; k++) {
        const struct request *request = &unit->requests[unit->run[k]];
        if (request->state == REQUEST_WAITING && on_track(unit, request)) unit->run[kept++] = unit->run[k];
    }
    unit->run_count = (uint8_t)kept;
    unit->run_next = 0;
    if (kept != unit->track_waiting) track_enter(unit);
}

static struct request *request_new(uint64_t lba, uint32_t frame, uint8_t tag, uint8_t kind, uint32_t slot)
{
    struct request probe;
    struct request *request;
    struct actuator *unit;

    if (actuators == 0) return 0;
    unit = &units[locate(lba, &probe)];
    if (kind == KIND_WRITE && unit->writes >= REQUESTS - READ_RESERVE) return 0;
    if (unit->spare == NO_REQUEST) return 0;

    request = &unit->requests[unit->spare];
    unit->spare = request->place;
    request->sector = probe.sector;
    request->cylinder = probe.cylinder;
    request->head = probe.head;
    request->lba_low = (uint32_t)lba;
    request->lba_high = (uint16_t)(lba >> 32);
    request->frame = (uint16_t)frame;
    request->slot = (uint16_t)slot;
    request->tag = tag;
    request->kind = kind;
    request->tries = 0;
    request->since = (uint16_t)milliseconds();
    request->state = REQUEST_FREE;
    request_state(unit, request, REQUEST_WAITING);
    unit->used++;
    if (kind == KIND_WRITE) unit->writes++;
    return request;
}

int media_read(uint64_t lba, uint32_t frame, uint8_t tag, uint32_t slot)
{
    return request_new(lba, frame, tag, KIND_READ, slot) ? 0 : -1;
}

int media_dirty(uint64_t lba, uint32_t frame, uint8_t tag)
{
    return request_new(lba, frame, tag, KIND_WRITE, 0) ? 0 : -1;
}

/* Room for reads on the actuator of an LBA. Reads in flight are held to a
   window of READ_WINDOW, so that a long read keeps the next track ready
   without taking every request. */
uint32_t media_read_room(uint64_t lba)
{
    struct actuator *unit;
    uint32_t reads;
    uint32_t room;

    if (actuators == 0 || lba >= record.capacity) return 0;
    unit = &units[media_actuator(lba)];
    reads = unit->used - unit->writes;
    room = REQUESTS - unit->used;
    if (READ_WINDOW - (reads < READ_WINDOW ? reads : READ_WINDOW) < room)
        room = READ_WINDOW - (reads < READ_WINDOW ? reads : READ_WINDOW);
    return room;
}

/* room for dirty frames on the fullest actuator */
uint32_t media_write_room(void)
{
    uint32_t room = REQUESTS - READ_RESERVE;

    for (uint32_t a = 0; a < actuators; a++) {
        if (REQUESTS - READ_RESERVE - units[a].writes < room) room = REQUESTS - READ_RESERVE - units[a].writes;
    }
    return actuators ? room : 0;
}

uint32_t media_writes_pending(void)
{
    uint32_t writes = 0;

    for (uint32_t a = 0; a < actuators; a++) writes += units[a].writes;
    return writes;
}

/* the read request that fills a frame, or 0 */
static struct request *fill_request(uint32_t frame)
{
    for (uint32_t a = 0; a < actuators; a++) {
        for (uint32_t i = 0; i < REQUESTS; i++) {
            struct request *request = &units[a].requests[i];
            if (request->state != REQUEST_FREE && request->kind == KIND_READ && request->frame == frame)
                return request;
        }
    }
    return 0;
}

/* A read tag that hits a frame still filling takes over the request that
   fills it, unless another tag already waits for it. Returns 0 when the tag
   will hear of the fill, 1 when another tag owns it, -1 without a request. */
int media_adopt(uint32_t frame, uint8_t tag, uint32_t slot)
{
    struct request *request = fill_request(frame);

    if (!request) return -1;
    if (request->tag == NO_TAG) {
        request->tag = tag;
        request->slot = (uint16_t)slot;
    }
    return request->tag == tag ? 0 : 1;
}

/* a tag that ends early leaves its reads to run on as read-ahead */
void media_forget(uint8_t tag)
{
    for (uint32_t a = 0; a < actuators; a++) {
        for (uint32_t i = 0; i < REQUESTS; i++) {
            if (units[a].requests[i].tag == tag) units[a].requests[i].tag = NO_TAG;
        }
    }
}

static void request_free(struct actuator *unit, struct request *request)
{
    if (request->kind == KIND_WRITE) unit->writes--;
    unit->used--;
    request_state(unit, request, REQUEST_FREE);
    request->place = unit->spare;
    unit->spare = (uint8_t)(request - unit->requests);
}

/* After a core90 reset the sequencers have forgotten their jobs and the
   channels are held in reset again. The cache sweep has set the fills to
   error and the write-backs back to dirty, so reads are dropped and
   write-backs wait to run again. */
void media_resync(void)
{
    for (uint32_t a = 0; a < actuators; a++) {
        struct actuator *unit = &units[a];

        reg_write(MEDIA_CHANNEL_CONTROL(a), CHANNEL_RESET_RELEASED | CHANNEL_DIVIDER(SERIAL_DIVIDER));

        for (uint32_t i = 0; i < REQUESTS; i++) {
            struct request *request = &unit->requests[i];
            if (request->state == REQUEST_FREE) continue;
            request->tag = NO_TAG;
            if (request->kind == KIND_READ) request_free(unit, request);
            else request_state(unit, request, REQUEST_WAITING);
        }
        unit->posted = 0;
        unit->cylinder = 0xFFFFu;
        track_enter(unit);
        unit->target_cylinder = 0xFFFFu;
        unit->not_before = microseconds();
        unit->state = ACTUATOR_IDLE;
    }
}

/* positioning time from the present head position */
static uint32_t seek_time(const struct actuator *unit, const struct request *request)
{
    uint32_t distance;

    if (request->cylinder == unit->cylinder)
        return request->head == unit->head ? 0 : record.track_seek_us / 2;
    distance = request->cylinder > unit->cylinder ? request->cylinder - unit->cylinder
                                                  : unit->cylinder - request->cylinder;
    return record.track_seek_us +
           (record.full_seek_us - record.track_seek_us) * square_root(distance) / (root_cylinders + 1);
}

static uint32_t sector_at(const struct actuator *unit, uint32_t when)
{
    return (unit->sector_at + (when - unit->time_at) / record.sector_time_us) % record.sectors_per_track;
}

/* Shortest positioning time first. A request older than the age limit goes
   first whatever its cost, and background write-back and read-ahead carry
   a bias so that the host's own reads are served ahead of them. The seek
   and the sector under the head on arrival are worked out once per track. */
static struct request *pick(struct actuator *unit, uint32_t now)
{
    struct request *best = 0;
    struct request *oldest = 0;
    uint32_t best_cost = 0xFFFFFFFFu;
    uint32_t track = 0xFFFFFFFFu;
    uint32_t seek = 0;
    uint32_t arrive = 0;
    uint32_t sectors = record.sectors_per_track;
    uint16_t today = (uint16_t)milliseconds();

    for (uint32_t k = 0; k < unit->waiting; k++) {
        struct request *request = &unit->requests[unit->list[k]];
        uint32_t cost;

        if ((uint16_t)(today - request->since) > AGE_LIMIT_MS &&
            (!oldest || (int16_t)(request->since - oldest->since) < 0))
            oldest = request;

        if (((uint32_t)request->cylinder << 8 | request->head) != track) {
            track = (uint32_t)request->cylinder << 8 | request->head;
            seek = seek_time(unit, request);
            arrive = sector_at(unit, now + seek);
        }
        cost = request->sector >= arrive ? request->sector - arrive : request->sector + sectors - arrive;
        cost = seek + cost * record.sector_time_us;
        if (request->tag == NO_TAG) cost += request->kind == KIND_WRITE ? WRITE_BIAS_US : AHEAD_BIAS_US;
        if (cost < best_cost) {
            best_cost = cost;
            best = request;
        }
    }
    return oldest ? oldest : best;
}

static void seek_start(uint32_t actuator, struct actuator *unit, const struct request *request)
{
    unit->target_cylinder = request->cylinder;
    unit->target_head = request->head;
    serial(actuator, 1, CHANNEL_CYLINDER, request->cylinder);
    serial(actuator, 1, CHANNEL_HEAD, request->head);
    serial(actuator, 1, CHANNEL_SEEK, 1);
    unit->seek_start = microseconds();
    unit->state = ACTUATOR_SEEKING;
}

/* a write job needs its frame still current for its LBA, and WB_START */
static int write_ready(const struct request *request)
{
    uint32_t answer;

    if (cache_command(CACHE_PROBE, 0, 0, request_lba(request), &answer) != 1) return -1;
    if (RESPONSE_FRAME(answer) != request->frame) return -1;
    if (RESPONSE_STATE(answer) == FRAME_WRITING) return 0;
    if (RESPONSE_STATE(answer) != FRAME_DIRTY) return -1;
    return cache_command(CACHE_WB_START, 0, request->frame, 0, 0) == 1 ? 0 : -1;
}

static void job_post(uint32_t actuator, uint32_t index, const struct request *request)
{
    reg_write(MEDIA_JOB(actuator),
              JOB_HEADER(request->kind == KIND_READ ? JOB_READ : JOB_WRITE, epoch, index));
    reg_write(MEDIA_JOB(actuator), request->lba_low);
    reg_write(MEDIA_JOB(actuator), (request->frame & 0x3FFFu) | ((uint32_t)(request->lba_high) << 16));
}

/* smallest waiting sector of the present track from a sector on */
static uint32_t track_first(const struct actuator *unit, uint32_t from)
{
    uint32_t first = record.sectors_per_track;

    for (uint32_t k = 0; k < unit->waiting; k++) {
        const struct request *request = &unit->requests[unit->list[k]];
        if (request->cylinder == unit->cylinder && request->head == unit->head && request->sector >= from &&
            request->sector < first)
            first = request->sector;
    }
    return first;
}

/* Move the phase to the last estimated pulse at or before a moment. */
static void phase_to(struct actuator *unit, uint32_t when)
{
    uint32_t steps = (when - unit->time_at) / record.sector_time_us;

    unit->time_at += steps * record.sector_time_us;
    unit->sector_at = (unit->sector_at + steps) % record.sectors_per_track;
}

/* Give the formatter the LBA under the next pulse from the known phase,
   between two servo reads that must both show the sector before it.
   Returns the sector, or -1 to catch a pulse instead. */
static int32_t position_quick(uint32_t actuator, struct actuator *unit, uint64_t base, uint32_t last)
{
    uint32_t track = record.sectors_per_track;
    uint32_t now = microseconds();
    uint32_t next;
    uint32_t servo;
    uint64_t position;

    if (!unit->synced || now - unit->synced_at > PHASE_US) return -1;

    /* keep clear of the pulse's uncertain time */
    phase_to(unit, now);
    if (now - unit->time_at < PULSE_EARLY_US + 2u ||
        unit->time_at + record.sector_time_us - now < POSITION_LEAD_US) {
        while (microseconds() - unit->time_at < record.sector_time_us + PULSE_EARLY_US + 2u) {
        }
        phase_to(unit, microseconds());
    }

    servo = serial(actuator, 0, CHANNEL_SERVO_SECTOR, 0);
    if (servo != unit->sector_at) return -1;
    next = (servo + 1) % track;
    if (base + next >= track && last != 0 && last <= next) {
        position = base + next - track;
        unit->first_sector = 0;
        unit->end_sector = (uint16_t)next;
    } else {
        position = base + next;
        unit->first_sector = (uint16_t)next;
        unit->end_sector = (uint16_t)track;
    }
    reg_write(MEDIA_POSITION_LOW(actuator), (uint32_t)position);
    reg_write(MEDIA_POSITION_HIGH(actuator), (uint32_t)(position >> 32));
    if (serial(actuator, 0, CHANNEL_SERVO_SECTOR, 0) != servo) return -1;
    return (int32_t)next;
}

/* Wait for the next sector pulse and give the formatter the LBA under the
   pulse after it. The servo sector is read again once the position is
   written, and a pulse that fell in between starts the wait over, because
   the formatter would then count every job one sector late. When a wanted
   sector is up to two pulses away, the wait goes on until the pulse before
   it. Returns the sector under the next pulse, or -1 when the servo does
   not answer.

   The formatter counts LBAs on from the position and a job whose LBA is
   below the count has passed. When every waiting request of the track lies
   behind the head, the position is therefore set a track lower, so that
   the LBAs come right again after the index pulse and those requests go in
   this run. When requests lie on both sides, the run takes those ahead and
   the position is set again at the index for those behind (see
   chain_post). The first track of the drive has no track below it. */
static int32_t position_set(uint32_t actuator, struct actuator *unit, uint32_t want)
{
    uint64_t base = track_base(actuator, unit->cylinder, unit->head);
    uint32_t track = record.sectors_per_track;
    uint32_t last = 0;
    uint32_t first = track;
    int32_t next = -1;

    /* the first and last waiting sectors of the track, from the run list
       that run_start has just sorted */
    if (unit->run_count) {
        first = unit->requests[unit->run[0]].sector;
        last = unit->requests[unit->run[unit->run_count - 1]].sector + 1u;
    }

    if (want >= track) next = position_quick(actuator, unit, base, last);

    for (uint32_t tries = 0; next < 0 && tries < POSITION_TRIES + 2; tries++) {
        uint32_t start = microseconds();
        uint32_t previous = serial(actuator, 0, CHANNEL_SERVO_SECTOR, 0);
        uint32_t servo;
        uint32_t seen;
        uint32_t sector;
        uint64_t position;
        int wrap;

        if (previous == 0xFFFFFFFFu) return -1;

        /* wait for the pulse */
        do {
            servo = serial(actuator, 0, CHANNEL_SERVO_SECTOR, 0);
            if (servo == 0xFFFFFFFFu) return -1;
            if (microseconds() - start > 2 * record.sector_time_us) return -1;
        } while (servo == previous);
        seen = microseconds();
        sector = (servo + 1) % track;
        if (want < track && sector != want && (want + track - sector) % track <= 2) continue;

        /* write the position of the following pulse */
        wrap = base + sector >= track && last != 0 && last <= sector;
        position = base + sector;
        if (wrap) position -= track;
        reg_write(MEDIA_POSITION_LOW(actuator), (uint32_t)position);
        reg_write(MEDIA_POSITION_HIGH(actuator), (uint32_t)(position >> 32));

        /* check that no pulse passed meanwhile */
        if (serial(actuator, 0, CHANNEL_SERVO_SECTOR, 0) == servo) {
            unit->sector_at = servo;
            unit->time_at = seen - PULSE_EARLY_US;
            unit->synced_at = seen;
            unit->synced = 1;
            unit->first_sector = (uint16_t)(wrap ? 0 : sector);
            unit->end_sector = (uint16_t)(wrap ? sector : track);
            next = (int32_t)sector;
        }
    }

    /* requests behind the head wait for the position at the index */
    unit->chain = next > 0 && unit->first_sector != 0 && first < (uint32_t)next;
    unit->chain_end = (uint16_t)(next > 0 ? next : 0);
    return next;
}

/* earliest time the next pulse of a sector can come, a full turn for the
   sector just passed */
static uint32_t pulse_time(const struct actuator *unit, uint32_t sector)
{
    uint32_t ahead = sector > unit->sector_at ? sector - unit->sector_at
                                              : sector + record.sectors_per_track - unit->sector_at;

    return unit->time_at + ahead * record.sector_time_us;
}

/* Post the waiting requests of this track that the position covers, in
   sector order, while the job queue has room. The formatter runs its jobs
   in order, so a run never goes back behind a job already posted. */
static void run_post(uint32_t actuator, struct actuator *unit)
{
    uint32_t space;
    uint32_t from = unit->last_sector == NO_SECTOR ? unit->first_sector : unit->last_sector + 1u;
    uint32_t now;
    uint32_t k;

    unit->fresh = 0;
    if (unit->run_next >= unit->run_count) return;
    space = (reg_read_or(MEDIA_JOB_SPACE(actuator), 0) & 0x3Fu) / JOB_WORDS;
    if (space > RUN_JOBS - unit->posted) space = RUN_JOBS - unit->posted;
    if (space == 0) return;

    /* walk the track's requests in sector order from where the last call
       stopped */
    now = microseconds();
    for (k = unit->run_next; k < unit->run_count && space > 0; k++) {
        uint8_t index = unit->run[k];
        struct request *request = &unit->requests[index];
        uint32_t lead = request->kind == KIND_WRITE ? WRITE_LEAD_US : READ_LEAD_US;

        if (request->state != REQUEST_WAITING || !on_track(unit, request) || request->sector < from) continue;
        if (request->sector >= unit->end_sector) break;

        /* two requests for one sector go in separate runs */
        if (unit->last_sector != NO_SECTOR && request->sector <= unit->last_sector) continue;
        if ((int32_t)(pulse_time(unit, request->sector) - now) < (int32_t)lead) continue;

        /* a superseded frame needs no write-back, and a write-through tag
           waiting for it counts it as written */
        if (core90_check()) return;
        if (request->kind == KIND_WRITE && write_ready(request) != 0) {
            if (request->tag != NO_TAG) queue_written(request->tag);
            request_free(unit, request);
            continue;
        }

        /* A missed read costs far more than a pass: the cache's EVICT of a
           fill that never stored searches its whole map. So the lead is
           checked again right before the job goes. */
        now = microseconds();
        if ((int32_t)(pulse_time(unit, request->sector) - now) < (int32_t)lead) continue;
        job_post(actuator, index, request);
        request_state(unit, request, REQUEST_POSTED);
        unit->run_end = pulse_time(unit, request->sector) + record.sector_time_us;
        unit->last_sector = request->sector;
        unit->posted++;
        space--;
    }
    unit->run_next = (uint8_t)k;
    if (unit->posted) {
        unit->posted_at = now;
        unit->state = ACTUATOR_RUNNING;
    }
}

/* Set the position and post the requests of this track. When none could
   go, sleep until four sectors before the next one comes round. */
static void run_start(uint32_t actuator, struct actuator *unit)
{
    uint32_t track = record.sectors_per_track;
    uint32_t want = NO_SECTOR;
    int32_t found;
    uint32_t first;

    unit->state = ACTUATOR_IDLE;
    unit->last_sector = NO_SECTOR;
    unit->left = 0;
    if (unit->listed) run_compact(unit);
    else track_enter(unit);
    if (track_base(actuator, unit->cylinder, unit->head) < track) want = track_first(unit, 0);
    found = position_set(actuator, unit, want);
    if (found < 0) return;

    run_post(actuator, unit);
    if (unit->posted) return;

    first = track_first(unit, (uint32_t)found);
    if (first == track) first = track_first(unit, 0);
    unit->not_before = microseconds();
    if (first == track) return;
    unit->not_before = pulse_time(unit, first) - 4 * record.sector_time_us;
    if ((int32_t)(unit->not_before - microseconds()) < 0) unit->not_before += track * record.sector_time_us;
}

static void fail_target(struct actuator *unit)
{
    for (uint32_t k = unit->waiting; k > 0; k--) {
        struct request *request = &unit->requests[unit->list[k - 1]];
        if (request->cylinder != unit->target_cylinder || request->head != unit->target_head)
            continue;
        if (request->kind == KIND_READ) {
            /* no job ran, so the fill is ended here */
            cache_command(CACHE_FILL_DONE, 0, request->frame, request_lba(request), 0);
            queue_fill_done(request->tag, request->frame, request_lba(request), 0, ATA_ERROR_ABRT);
            request_free(unit, request);
        }
    }
}

/* The sequencer forgot its jobs (a core90 reset) and will report none of
   them. The cache has set their fills to error and their write-backs back
   to dirty, so reads fail their tag and write-backs run again. */
static void jobs_lost(struct actuator *unit)
{
    for (uint32_t i = 0; i < REQUESTS; i++) {
        struct request *request = &unit->requests[i];
        if (request->state != REQUEST_POSTED) continue;
        if (request->kind == KIND_READ) {
            queue_fill_done(request->tag, request->frame, request_lba(request), 0, ATA_ERROR_ABRT);
            request_free(unit, request);
        } else {
            request_state(unit, request, REQUEST_WAITING);
        }
    }
    unit->posted = 0;
    unit->cylinder = 0xFFFFu;
    track_enter(unit);
    unit->state = ACTUATOR_IDLE;
}

/* Set the position again in the last sector time of the track, so that the
   next pulse, the index, starts the track's first LBA, and post the
   requests behind the point where the run began. The formatter takes the
   position after the track's last job, because it runs its commands in
   order, and the sequencer sends it ahead of jobs posted after it. When
   the servo does not show the last sector, the requests wait for a later
   run. */
static void chain_post(uint32_t actuator, struct actuator *unit)
{
    uint32_t track = record.sectors_per_track;
    uint32_t due = pulse_time(unit, track - 1);
    uint64_t base;

    if ((int32_t)(due - microseconds()) > (int32_t)CHAIN_WAIT_US) return;
    unit->chain = 0;
    while ((int32_t)(microseconds() - due) < (int32_t)(PULSE_EARLY_US + 2u)) {
    }
    if (core90_check() || serial(actuator, 0, CHANNEL_SERVO_SECTOR, 0) != track - 1) return;

    base = track_base(actuator, unit->cylinder, unit->head);
    reg_write(MEDIA_POSITION_LOW(actuator), (uint32_t)base);
    reg_write(MEDIA_POSITION_HIGH(actuator), (uint32_t)(base >> 32));
    phase_to(unit, due);
    unit->first_sector = 0;
    unit->end_sector = unit->chain_end;
    unit->last_sector = NO_SECTOR;
    unit->run_next = 0;
    run_post(actuator, unit);
}

/* The run has no more work on this track once its last job's sector has
   passed, so the seek for a host read on another track starts while the
   last sectors are still decoded. The choice is made once a run, and
   background work waits for the run's end as before. */
static void run_leave(uint32_t actuator, struct actuator *unit, uint32_t now)
{
    struct request *request;

    if (unit->left || unit->chain || unit->track_waiting != 0 || (int32_t)(now - unit->run_end) < 0) return;
    unit->left = 1;
    request = pick(unit, now);
    if (!request || request->tag == NO_TAG || on_track(unit, request)) return;
    unit->seek_tries = 0;
    seek_start(actuator, unit, request);
}

static void actuator_poll(uint32_t actuator, struct actuator *unit)
{
    uint32_t now = microseconds();
    struct request *request;
    uint32_t status;

    switch (unit->state) {
    case ACTUATOR_IDLE:
        if (unit->waiting == 0 || (int32_t)(now - unit->not_before) < 0) return;
        if (!(reg_read_or(MEDIA_STATUS(actuator), 0) & MEDIA_STATUS_READY)) return;

        request = pick(unit, now);
        if (!request) return;
        if (request->cylinder != unit->cylinder || request->head != unit->head) {
            unit->seek_tries = 0;
            seek_start(actuator, unit, request);
        } else {
            run_start(actuator, unit);
        }
        break;

    case ACTUATOR_SEEKING:
        status = serial(actuator, 0, CHANNEL_SEEK_STATUS, 0);
        if (status != 0xFFFFFFFFu && !(status & SEEK_BUSY) && (status & SEEK_ON_TRACK)) {
            unit->cylinder = unit->target_cylinder;
            unit->head = unit->target_head;
            unit->listed = 0;
            run_start(actuator, unit);
        } else if ((status != 0xFFFFFFFFu && (status & SEEK_ERROR)) ||
                   now - unit->seek_start > 4 * record.full_seek_us) {
            unit->cylinder = 0xFFFFu;
            track_enter(unit);
            unit->state = ACTUATOR_IDLE;
            if (++unit->seek_tries < SEEK_TRIES) {
                struct request target;
                target.cylinder = unit->target_cylinder;
                target.head = unit->target_head;
                seek_start(actuator, unit, &target);
            } else {
                fail_target(unit);
            }
        }
        break;

    case ACTUATOR_RUNNING:
        /* keep the formatter fed with the track's later sectors */
        if (unit->fresh && unit->waiting != 0 && unit->posted < RUN_JOBS) run_post(actuator, unit);
        if (unit->chain) chain_post(actuator, unit);
        else if (unit->waiting != 0 && unit->fresh == 0) run_leave(actuator, unit, now);
        if (unit->state != ACTUATOR_RUNNING) break;
        if ((int32_t)(now - unit->posted_at) >
                (int32_t)(LOST_REVOLUTIONS * record.sectors_per_track * record.sector_time_us) &&
            !(reg_read_or(MEDIA_STATUS(actuator), MEDIA_STATUS_RUNNING) &
              (MEDIA_STATUS_RUNNING | 0xF0u)))
            jobs_lost(unit);
        break;

    default:
        break;
    }
}

void media_poll(void)
{
    for (uint32_t a = 0; a < actuators; a++) actuator_poll(a, &units[a]);
}

/* A missed read has nothing wrong with the sector: its job goes back to
   the queue for the next pass. The sequencer has ended the fill, so the
   frame is in error, and a fresh frame takes its place. */
static int read_again(struct request *request)
{
    uint32_t answer;
    int ok;

    if (cache_command(CACHE_READ_STATE, 0, request->frame, 0, &answer) != 1) return -1;
    if (RESPONSE_STATE(answer) == FRAME_FILL_MEDIA) return 0;
    if (RESPONSE_STATE(answer) != FRAME_ERROR) return -1;

    if (request->tag != NO_TAG) cache_command(CACHE_UNPIN, 0, request->frame, 0, 0);
    if (cache_command(CACHE_EVICT, 0, request->frame, 0, 0) != 1) return -1;
    if (request->tag == NO_TAG) return -1;
    ok = cache_command(CACHE_ALLOC_MEDIA, 1, 0, request_lba(request), &answer);
    if (ok != 1) return -1;
    queue_frame_moved(request->tag, request->slot, request->frame, RESPONSE_FRAME(answer));
    request->frame = (uint16_t)RESPONSE_FRAME(answer);
    return 0;
}

void media_job_done(uint32_t actuator, uint32_t argument)
{
    struct actuator *unit;
    struct request *request;
    uint32_t status = JOB_DONE_STATUS(argument);
    int good;

    if (actuator >= actuators || JOB_DONE_ID(argument) >= REQUESTS) return;
    unit = &units[actuator];
    request = &unit->requests[JOB_DONE_ID(argument)];
    if (request->state != REQUEST_POSTED) return;
    if (unit->posted && --unit->posted == 0 && unit->state == ACTUATOR_RUNNING)
        unit->state = ACTUATOR_IDLE;
    unit->fresh = 1;

    good = status == FORMAT_OK && !JOB_DONE_UNCORRECTABLE(argument) && !JOB_DONE_MISMATCH(argument) &&
           !JOB_DONE_REFUSED(argument);

    if (status == FORMAT_MISSED && !JOB_DONE_REFUSED(argument)) media_missed++;

    if (request->kind == KIND_READ) {
        if (good) {
            if (request->tag != NO_TAG) queue_fill_ready(request->tag, request->slot, request->frame);
            request_free(unit, request);
            return;
        }
        if (status == FORMAT_MISSED && !JOB_DONE_REFUSED(argument) && read_again(request) == 0) {
            request_state(unit, request, REQUEST_WAITING);
            return;
        }

        /* The sequencer has already ended a failed fill with FILL_DONE
           (fail), so the frame is in error and only the tag can be failed.
           A later read of the sector finds the error and reads it again. An
           uncorrectable sector also fails its LBA check, so it is reported
           as UNC ahead of the mismatch. */
        if (status != FORMAT_ABORTED || request->tag != NO_TAG) {
            uint8_t error = ATA_ERROR_UNC;
            if (JOB_DONE_MISMATCH(argument) && !JOB_DONE_UNCORRECTABLE(argument))
                error = ATA_ERROR_IDNF;
            else if (status == FORMAT_MISSED || status == FORMAT_NOT_READY || status == FORMAT_ABORTED ||
                     JOB_DONE_REFUSED(argument))
                error = ATA_ERROR_ABRT;
            queue_fill_done(request->tag, request->frame, request_lba(request), 0, error);
        }
        request_free(unit, request);
        return;
    }

    /* write-back: a failed job leaves the frame dirty, so try again */
    if (good) {
        if (request->tag != NO_TAG) queue_written(request->tag);
        request_free(unit, request);
    } else if (status == FORMAT_MISSED || ++request->tries < WRITE_TRIES || request->tag == NO_TAG) {
        request_state(unit, request, REQUEST_WAITING);
        request->since = (uint16_t)milliseconds();
    } else {
        queue_fill_done(request->tag, request->frame, request_lba(request), 0, ATA_ERROR_ABRT);
        request->tag = NO_TAG;
        request_state(unit, request, REQUEST_WAITING);
    }
}
