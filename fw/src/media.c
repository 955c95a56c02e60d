/* Media scheduling: seeks, positions, jobs and write-back */

#include <string.h>

#include "cache.h"
#include "channel.h"
#include "ctl.h"
#include "fw.h"
#include "media.h"

#define ACTUATORS_MAX      2u
#define REQUESTS           128u
#define READ_RESERVE       32u
#define RUN_JOBS           12u
#define AGE_LIMIT_US       250000u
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

enum request_state {
    REQUEST_FREE,
    REQUEST_WAITING,
    REQUEST_POSTED
};

enum request_kind {
    KIND_READ,
    KIND_WRITE
};

struct request {
    uint64_t lba;
    uint32_t since;
    uint16_t frame;
    uint16_t cylinder;
    uint16_t sector;
    uint8_t  head;
    uint8_t  tag;
    uint8_t  state;
    uint8_t  kind;
    uint8_t  tries;
};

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
    uint32_t not_before;
    uint32_t posted;
    uint32_t posted_at;
    uint32_t used;
    uint32_t waiting;
    uint32_t writes;
    uint32_t hint;
    uint8_t  fresh;
    uint8_t  list[REQUESTS];
    struct request requests[REQUESTS];
};

static struct actuator units[ACTUATORS_MAX];
static uint64_t actuator_span;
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

/* LBA to actuator, cylinder, head and sector; each actuator serves its own
   contiguous half of the LBA space. Requests mostly follow each other on
   one track, so the last track found is kept and the divisions skipped. */
static uint32_t locate(uint64_t lba, struct request *request)
{
    static uint64_t track_first;
    static uint64_t track_end;
    static uint32_t track_actuator;
    static uint16_t track_cylinder;
    static uint8_t  track_head;
    uint32_t actuator = 0;
    uint32_t sector;
    uint32_t head;
    uint64_t track;

    if (lba >= track_first && lba < track_end) {
        request->sector = (uint16_t)(lba - track_first);
        request->cylinder = track_cylinder;
        request->head = track_head;
        return track_actuator;
    }

    track_first = lba;
    while (actuator + 1 < actuators && lba >= actuator_span) {
        lba -= actuator_span;
        actuator++;
    }
    track = divide(lba, record.sectors_per_track, &sector);
    request->sector = (uint16_t)sector;
    request->cylinder = (uint16_t)divide(track, record.heads, &head);
    request->head = (uint8_t)head;

    /* a track cut by the end of an actuator's share stops there */
    track_first -= sector;
    track_end = track_first + record.sectors_per_track;
    if (actuator + 1 < actuators && track_end > (actuator + 1) * actuator_span)
        track_end = (actuator + 1) * actuator_span;
    track_actuator = actuator;
    track_cylinder = request->cylinder;
    track_head = request->head;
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
        actuators = a + 1;
    }
    if (actuators == 0) return;

    actuator_span = divide(record.capacity + actuators - 1, actuators, &remainder);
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

/* The waiting requests are also kept in a list, so that the scheduler
   looks at those alone. */
static void request_state(struct actuator *unit, struct request *request, uint8_t state)
{
    uint8_t index = (uint8_t)(request - unit->requests);

    if (request->state == REQUEST_WAITING && state != REQUEST_WAITING) {
        for (uint32_t k = 0; k < unit->waiting; k++) {
            if (unit->list[k] != index) continue;
            unit->list[k] = unit->list[--unit->waiting];
            break;
        }
    }
    if (state == REQUEST_WAITING && request->state != REQUEST_WAITING) {
        unit->list[unit->waiting++] = index;
        unit->fresh = 1;
    }
    request->state = state;
}

static struct request *request_new(uint64_t lba, uint32_t frame, uint8_t tag, uint8_t kind)
{
    struct request probe;
    struct actuator *unit;

    if (actuators == 0) return 0;
    unit = &units[locate(lba, &probe)];
    if (kind == KIND_WRITE && unit->writes >= REQUESTS - READ_RESERVE) return 0;
    if (unit->used >= REQUESTS) return 0;

    for (uint32_t n = 0; n < REQUESTS; n++) {
        uint32_t i = (unit->hint + n) % REQUESTS;
        struct request *request = &unit->requests[i];
        if (request->state != REQUEST_FREE) continue;
        unit->hint = i + 1;
        *request = probe;
        request->lba = lba;
        request->frame = (uint16_t)frame;
        request->tag = tag;
        request->kind = kind;
        request->tries = 0;
        request->since = microseconds();
        request->state = REQUEST_FREE;
        request_state(unit, request, REQUEST_WAITING);
        unit->used++;
        if (kind == KIND_WRITE) unit->writes++;
        return request;
    }
    return 0;
}

int media_read(uint64_t lba, uint32_t frame, uint8_t tag)
{
    return request_new(lba, frame, tag, KIND_READ) ? 0 : -1;
}

int media_dirty(uint64_t lba, uint32_t frame, uint8_t tag)
{
    return request_new(lba, frame, tag, KIND_WRITE) ? 0 : -1;
}

/* room for one more read of any LBA */
uint32_t media_room(void)
{
    uint32_t room = REQUESTS;

    for (uint32_t a = 0; a < actuators; a++) {
        if (REQUESTS - units[a].used < room) room = REQUESTS - units[a].used;
    }
    return actuators ? room : 0;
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
int media_adopt(uint32_t frame, uint8_t tag)
{
    struct request *request = fill_request(frame);

    if (!request) return -1;
    if (request->tag == NO_TAG) request->tag = tag;
    return request->tag == tag ? 0 : 1;
}

static void request_free(struct actuator *unit, struct request *request)
{
    if (request->kind == KIND_WRITE) unit->writes--;
    unit->used--;
    request_state(unit, request, REQUEST_FREE);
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

static uint32_t positioning_time(const struct actuator *unit, const struct request *request,
                                 uint32_t now, uint32_t seek)
{
    uint32_t arrive = sector_at(unit, now + seek);
    uint32_t wait = (request->sector + record.sectors_per_track - arrive) % record.sectors_per_track;

    return seek + wait * record.sector_time_us;
}

/* Shortest positioning time first. A request older than the age limit goes
   first whatever its cost, and background write-back and read-ahead carry
   a bias so that the host's own reads are served ahead of them. */
static struct request *pick(struct actuator *unit, uint32_t now)
{
    struct request *best = 0;
    struct request *oldest = 0;
    uint32_t best_cost = 0xFFFFFFFFu;
    uint32_t track = 0xFFFFFFFFu;
    uint32_t seek = 0;

    for (uint32_t k = 0; k < unit->waiting; k++) {
        struct request *request = &unit->requests[unit->list[k]];
        uint32_t cost;

        if (now - request->since > AGE_LIMIT_US && (!oldest || request->since - oldest->since > 0x80000000u))
            oldest = request;

        /* requests come in runs on one track, so keep the last seek */
        if (((uint32_t)request->cylinder << 8 | request->head) != track) {
            track = (uint32_t)request->cylinder << 8 | request->head;
            seek = seek_time(unit, request);
        }
        cost = positioning_time(unit, request, now, seek);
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

    if (cache_command(CACHE_PROBE, 0, 0, request->lba, &answer) != 1) return -1;
    if (RESPONSE_FRAME(answer) != request->frame) return -1;
    if (RESPONSE_STATE(answer) == FRAME_WRITING) return 0;
    if (RESPONSE_STATE(answer) != FRAME_DIRTY) return -1;
    return cache_command(CACHE_WB_START, 0, request->frame, 0, 0) == 1 ? 0 : -1;
}

static void job_post(uint32_t actuator, uint32_t index, const struct request *request)
{
    reg_write(MEDIA_JOB(actuator),
              JOB_HEADER(request->kind == KIND_READ ? JOB_READ : JOB_WRITE, epoch, index));
    reg_write(MEDIA_JOB(actuator), (uint32_t)request->lba);
    reg_write(MEDIA_JOB(actuator), (request->frame & 0x3FFFu) | ((uint32_t)(request->lba >> 32) << 16));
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
   this run. The first track of the drive has no track below it. */
static int32_t position_set(uint32_t actuator, struct actuator *unit, uint32_t want)
{
    uint64_t base = track_base(actuator, unit->cylinder, unit->head);
    uint32_t track = record.sectors_per_track;
    uint32_t last = 0;

    /* the last waiting sector of the track, found before the pulse comes */
    for (uint32_t k = 0; k < unit->waiting; k++) {
        const struct request *request = &unit->requests[unit->list[k]];
        if (request->cylinder == unit->cylinder && request->head == unit->head && request->sector + 1u > last)
            last = request->sector + 1u;
    }

    for (uint32_t tries = 0; tries < POSITION_TRIES + 2; tries++) {
        uint32_t start = microseconds();
        uint32_t first = serial(actuator, 0, CHANNEL_SERVO_SECTOR, 0);
        uint32_t servo;
        uint32_t seen;
        uint32_t next;
        uint64_t position;
        int wrap;

        if (first == 0xFFFFFFFFu) return -1;

        /* wait for the pulse */
        do {
            servo = serial(actuator, 0, CHANNEL_SERVO_SECTOR, 0);
            if (servo == 0xFFFFFFFFu) return -1;
            if (microseconds() - start > 2 * record.sector_time_us) return -1;
        } while (servo == first);
        seen = microseconds();
        next = (servo + 1) % track;
        if (want < track && next != want && (want + track - next) % track <= 2) continue;

        /* write the position of the following pulse */
        wrap = base + next >= track && last != 0 && last <= next;
        position = base + next;
        if (wrap) position -= track;
        reg_write(MEDIA_POSITION_LOW(actuator), (uint32_t)position);
        reg_write(MEDIA_POSITION_HIGH(actuator), (uint32_t)(position >> 32));

        /* check that no pulse passed meanwhile */
        if (serial(actuator, 0, CHANNEL_SERVO_SECTOR, 0) == servo) {
            unit->sector_at = servo;
            unit->time_at = seen - PULSE_EARLY_US;
            unit->first_sector = (uint16_t)(wrap ? 0 : next);
            unit->end_sector = (uint16_t)(wrap ? next : track);
            return (int32_t)next;
        }
    }
    return -1;
}

/* earliest time the next pulse of a sector can come, a full turn for the
   sector just passed */
static uint32_t pulse_time(const struct actuator *unit, uint32_t sector)
{
    uint32_t ahead = (sector + record.sectors_per_track - unit->sector_at) % record.sectors_per_track;

    return unit->time_at + (ahead ? ahead : record.sectors_per_track) * record.sector_time_us;
}

/* Post the waiting requests of this track that the position covers, in
   sector order, while the job queue has room. The formatter runs its jobs
   in order, so a run never goes back behind a job already posted. */
static void run_post(uint32_t actuator, struct actuator *unit)
{
    uint8_t order[REQUESTS];
    uint32_t count = 0;
    uint32_t space;
    uint32_t from = unit->last_sector == NO_SECTOR ? unit->first_sector : unit->last_sector + 1u;

    unit->fresh = 0;
    space = (reg_read_or(MEDIA_JOB_SPACE(actuator), 0) & 0x3Fu) / JOB_WORDS;
    if (space > RUN_JOBS - unit->posted) space = RUN_JOBS - unit->posted;
    if (space == 0) return;

    /* collect the track's requests from the sector on, sorted */
    for (uint32_t k = 0; k < unit->waiting; k++) {
        const struct request *request = &unit->requests[unit->list[k]];
        uint32_t place;

        if (request->sector < from || request->sector >= unit->end_sector || request->cylinder != unit->cylinder ||
            request->head != unit->head)
            continue;
        for (place = count; place > 0 && unit->requests[order[place - 1]].sector > request->sector; place--)
            order[place] = order[place - 1];
        order[place] = unit->list[k];
        count++;
    }

    for (uint32_t k = 0; k < count && space > 0; k++) {
        struct request *request = &unit->requests[order[k]];
        uint32_t lead = request->kind == KIND_WRITE ? WRITE_LEAD_US : READ_LEAD_US;

        /* two requests for one sector go in separate runs */
        if (unit->last_sector != NO_SECTOR && request->sector <= unit->last_sector) continue;
        if ((int32_t)(pulse_time(unit, request->sector) - microseconds()) < (int32_t)lead) continue;

        /* a superseded frame needs no write-back, and a write-through tag
           waiting for it counts it as written */
        if (core90_check()) return;
        if (request->kind == KIND_WRITE && write_ready(request) != 0) {
            if (request->tag != NO_TAG) queue_written(request->tag);
            request_free(unit, request);
            continue;
        }
        job_post(actuator, order[k], request);
        request_state(unit, request, REQUEST_POSTED);
        unit->last_sector = request->sector;
        unit->posted++;
        space--;
    }
    if (unit->posted) {
        unit->posted_at = microseconds();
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
            cache_command(CACHE_FILL_DONE, 0, request->frame, request->lba, 0);
            queue_fill_done(request->tag, request->frame, request->lba, 0, ATA_ERROR_ABRT);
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
            queue_fill_done(request->tag, request->frame, request->lba, 0, ATA_ERROR_ABRT);
            request_free(unit, request);
        } else {
            request_state(unit, request, REQUEST_WAITING);
        }
    }
    unit->posted = 0;
    unit->cylinder = 0xFFFFu;
    unit->state = ACTUATOR_IDLE;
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
            run_start(actuator, unit);
        } else if ((status != 0xFFFFFFFFu && (status & SEEK_ERROR)) ||
                   now - unit->seek_start > 4 * record.full_seek_us) {
            unit->cylinder = 0xFFFFu;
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
    ok = cache_command(CACHE_ALLOC_MEDIA, 1, 0, request->lba, &answer);
    if (ok != 1) return -1;
    queue_frame_moved(request->tag, request->frame, RESPONSE_FRAME(answer));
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
            if (request->tag != NO_TAG) queue_fill_ready(request->tag, request->frame);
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
            queue_fill_done(request->tag, request->frame, request->lba, 0, error);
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
        request->since = microseconds();
    } else {
        queue_fill_done(request->tag, request->frame, request->lba, 0, ATA_ERROR_ABRT);
        request->tag = NO_TAG;
        request_state(unit, request, REQUEST_WAITING);
    }
}
