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
#define SERIAL_TIMEOUT_US  100u
#define WRITE_TRIES        4u
#define LOST_REVOLUTIONS   4u
#define SEEK_TRIES         3u
#define POSITION_TRIES     3u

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
    uint32_t seek_start;
    uint32_t sector_at;
    uint32_t time_at;
    uint32_t not_before;
    uint32_t posted;
    uint32_t posted_at;
    uint32_t writes;
    struct request requests[REQUESTS];
};

static struct actuator units[ACTUATORS_MAX];
static uint64_t actuator_span;
static uint32_t cylinders;
static uint32_t root_cylinders;
uint32_t actuators;

static uint32_t square_root(uint32_t value)
{
    uint32_t root = 0;

    for (uint32_t bit = 1u << 15; bit != 0; bit >>= 1) {
        uint32_t trial = root | bit;
        if (trial * trial <= value) root = trial;
    }
    return root;
}

/* LBA to actuator, cylinder, head and sector; each actuator serves its own
   contiguous half of the LBA space */
static uint32_t locate(uint64_t lba, struct request *request)
{
    uint32_t actuator = (uint32_t)(lba / actuator_span);
    uint64_t track;

    if (actuator >= actuators) actuator = actuators - 1;
    lba -= actuator * actuator_span;
    track = lba / record.sectors_per_track;
    request->sector = (uint16_t)(lba % record.sectors_per_track);
    request->cylinder = (uint16_t)(track / record.heads);
    request->head = (uint8_t)(track % record.heads);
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

    actuator_span = (record.capacity + actuators - 1) / actuators;
    cylinders = (uint32_t)(actuator_span / ((uint64_t)record.sectors_per_track * record.heads)) + 1;
    root_cylinders = square_root(cylinders);
}

/* a recovery abort: jobs in flight come back as aborted, nothing else */
void media_reset(void)
{
    for (uint32_t a = 0; a < actuators; a++) {
        for (uint32_t i = 0; i < REQUESTS; i++) units[a].requests[i].tag = NO_TAG;
    }
}

static struct request *request_new(uint64_t lba, uint32_t frame, uint8_t tag, uint8_t kind,
                                   uint32_t *actuator_out)
{
    struct request probe;
    uint32_t actuator;
    struct actuator *unit;

    if (actuators == 0) return 0;
    actuator = locate(lba, &probe);
    unit = &units[actuator];
    if (kind == KIND_WRITE && unit->writes >= REQUESTS - READ_RESERVE) return 0;

    for (uint32_t i = 0; i < REQUESTS; i++) {
        struct request *request = &unit->requests[i];
        if (request->state != REQUEST_FREE) continue;
        *request = probe;
        request->lba = lba;
        request->frame = (uint16_t)frame;
        request->tag = tag;
        request->kind = kind;
        request->tries = 0;
        request->since = microseconds();
        request->state = REQUEST_WAITING;
        if (kind == KIND_WRITE) unit->writes++;
        *actuator_out = actuator;
        return request;
    }
    return 0;
}

int media_read(uint64_t lba, uint32_t frame, uint8_t tag)
{
    uint32_t actuator;

    return request_new(lba, frame, tag, KIND_READ, &actuator) ? 0 : -1;
}

int media_dirty(uint64_t lba, uint32_t frame, uint8_t tag)
{
    uint32_t actuator;

    return request_new(lba, frame, tag, KIND_WRITE, &actuator) ? 0 : -1;
}

/* room for one more read of any LBA */
uint32_t media_room(void)
{
    uint32_t room = REQUESTS;

    for (uint32_t a = 0; a < actuators; a++) {
        uint32_t used = 0;
        for (uint32_t i = 0; i < REQUESTS; i++) used += units[a].requests[i].state != REQUEST_FREE;
        if (REQUESTS - used < room) room = REQUESTS - used;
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

int media_has_request(uint32_t frame)
{
    for (uint32_t a = 0; a < actuators; a++) {
        for (uint32_t i = 0; i < REQUESTS; i++) {
            const struct request *request = &units[a].requests[i];
            if (request->state != REQUEST_FREE && request->frame == frame) return 1;
        }
    }
    return 0;
}

static void request_free(struct actuator *unit, struct request *request)
{
    if (request->kind == KIND_WRITE) unit->writes--;
    request->state = REQUEST_FREE;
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
            else request->state = REQUEST_WAITING;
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
                                 uint32_t now)
{
    uint32_t seek = seek_time(unit, request);
    uint32_t arrive = sector_at(unit, now + seek);
    uint32_t wait = (request->sector + record.sectors_per_track - arrive) % record.sectors_per_track;

    return seek + wait * record.sector_time_us;
}

/* Shortest positioning time first. A request older than the age limit goes
   first whatever its cost, and background write-back carries a bias so that
   host reads are served ahead of it. */
static struct request *pick(struct actuator *unit, uint32_t now)
{
    struct request *best = 0;
    struct request *oldest = 0;
    uint32_t best_cost = 0xFFFFFFFFu;

    for (uint32_t i = 0; i < REQUESTS; i++) {
        struct request *request = &unit->requests[i];
        uint32_t cost;

        if (request->state != REQUEST_WAITING) continue;
        if (now - request->since > AGE_LIMIT_US && (!oldest || request->since - oldest->since > 0x80000000u))
            oldest = request;
        cost = positioning_time(unit, request, now);
        if (request->kind == KIND_WRITE && request->tag == NO_TAG) cost += WRITE_BIAS_US;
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

/* Wait for the next sector pulse and give the formatter the LBA under the
   pulse after it. The servo sector is read again once the position is
   written, and a pulse that fell in between starts the wait over, because
   the formatter would then count every job one sector late. Returns the
   sector under the next pulse, or -1 when the servo does not answer. */
static int32_t position_set(uint32_t actuator, struct actuator *unit)
{
    uint64_t base = track_base(actuator, unit->cylinder, unit->head);

    for (uint32_t tries = 0; tries < POSITION_TRIES; tries++) {
        uint32_t start = microseconds();
        uint32_t first = serial(actuator, 0, CHANNEL_SERVO_SECTOR, 0);
        uint32_t servo;
        uint32_t seen;
        uint32_t next;
        uint64_t position;

        if (first == 0xFFFFFFFFu) return -1;

        /* wait for the pulse */
        do {
            servo = serial(actuator, 0, CHANNEL_SERVO_SECTOR, 0);
            if (servo == 0xFFFFFFFFu) return -1;
            if (microseconds() - start > 2 * record.sector_time_us) return -1;
        } while (servo == first);
        seen = microseconds();

        /* write the position of the following pulse */
        next = (servo + 1) % record.sectors_per_track;
        position = base + next;
        reg_write(MEDIA_POSITION_LOW(actuator), (uint32_t)position);
        reg_write(MEDIA_POSITION_HIGH(actuator), (uint32_t)(position >> 32));

        /* check that no pulse passed meanwhile */
        if (serial(actuator, 0, CHANNEL_SERVO_SECTOR, 0) == servo) {
            unit->sector_at = next;
            unit->time_at = seen;
            return (int32_t)next;
        }
    }
    return -1;
}

/* first waiting sector of the present track behind the given sector */
static uint32_t first_behind(const struct actuator *unit, uint32_t next)
{
    uint32_t first = record.sectors_per_track;

    for (uint32_t i = 0; i < REQUESTS; i++) {
        const struct request *request = &unit->requests[i];
        if (request->state == REQUEST_WAITING && request->cylinder == unit->cylinder &&
            request->head == unit->head && request->sector < next && request->sector < first)
            first = request->sector;
    }
    return first;
}

/* Set the position and post the requests of this track that are still
   ahead of the head, in LBA order. The formatter counts LBAs from the
   position, so a run never wraps past the end of the track. */
static void run_start(uint32_t actuator, struct actuator *unit)
{
    int32_t found;
    uint32_t next;
    uint32_t posted = 0;
    uint32_t space;
    uint32_t behind;

    unit->state = ACTUATOR_IDLE;
    space = (reg_read_or(MEDIA_JOB_SPACE(actuator), 0) & 0x3Fu) / JOB_WORDS;
    if (space > RUN_JOBS) space = RUN_JOBS;
    found = position_set(actuator, unit);
    if (found < 0) return;
    next = (uint32_t)found;

    for (uint32_t sector = next; sector < record.sectors_per_track && posted < space; sector++) {
        for (uint32_t i = 0; i < REQUESTS; i++) {
            struct request *request = &unit->requests[i];
            if (request->state != REQUEST_WAITING || request->sector != sector ||
                request->cylinder != unit->cylinder || request->head != unit->head)
                continue;
            /* a superseded frame needs no write-back, and a write-through
               tag waiting for it counts it as written */
            if (request->kind == KIND_WRITE && write_ready(request) != 0) {
                if (request->tag != NO_TAG) queue_written(request->tag);
                request_free(unit, request);
                continue;
            }
            job_post(actuator, i, request);
            request->state = REQUEST_POSTED;
            posted++;
            break;
        }
    }

    unit->posted = posted;
    unit->posted_at = microseconds();
    if (posted) {
        unit->state = ACTUATOR_RUNNING;
        return;
    }

    /* Wake two sectors ahead of the first request behind the head, so that
       a request at the start of the track (sector 0 included) is ahead of
       the position at the next start. */
    behind = first_behind(unit, next);
    if (behind < record.sectors_per_track) {
        uint32_t sectors = (behind + record.sectors_per_track - next) % record.sectors_per_track;
        unit->not_before = unit->time_at + (sectors > 2 ? sectors - 2 : 0) * record.sector_time_us;
    } else {
        unit->not_before = unit->time_at + (record.sectors_per_track - next) * record.sector_time_us;
    }
}

static void fail_target(struct actuator *unit)
{
    for (uint32_t i = 0; i < REQUESTS; i++) {
        struct request *request = &unit->requests[i];
        if (request->state != REQUEST_WAITING || request->cylinder != unit->target_cylinder ||
            request->head != unit->target_head)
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
            request->state = REQUEST_WAITING;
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
        if ((int32_t)(now - unit->not_before) < 0) return;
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
        if (now - unit->posted_at > LOST_REVOLUTIONS * record.sectors_per_track * record.sector_time_us &&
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

    good = status == FORMAT_OK && !JOB_DONE_UNCORRECTABLE(argument) && !JOB_DONE_MISMATCH(argument) &&
           !JOB_DONE_REFUSED(argument);

    /* The sequencer has already ended a failed fill with FILL_DONE (fail),
       so the frame is in error and only the tag can be failed. A later read
       of the sector finds the error and reads it again. */
    if (request->kind == KIND_READ) {
        if (!good && status != FORMAT_ABORTED) {
            /* An uncorrectable sector also fails its LBA check, so it is
               reported as UNC ahead of the mismatch. */
            uint8_t error = ATA_ERROR_UNC;
            if (JOB_DONE_MISMATCH(argument) && !JOB_DONE_UNCORRECTABLE(argument))
                error = ATA_ERROR_IDNF;
            else if (status == FORMAT_MISSED || status == FORMAT_NOT_READY || JOB_DONE_REFUSED(argument))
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
    } else if (++request->tries < WRITE_TRIES || request->tag == NO_TAG) {
        request->state = REQUEST_WAITING;
        request->since = microseconds();
    } else {
        queue_fill_done(request->tag, request->frame, request->lba, 0, ATA_ERROR_ABRT);
        request->tag = NO_TAG;
        request->state = REQUEST_WAITING;
    }
}
