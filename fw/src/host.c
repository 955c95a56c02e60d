/* Host commands, FIS replies and the NCQ error path */

#include <string.h>

#include "ctl.h"
#include "engine.h"
#include "fw.h"
#include "link.h"
#include "system.h"

#define FIS_TIMEOUT_US   5000u
#define LOG_NCQ          0x10u
#define FLUSH_STALL_US   1000000u
#define ABORT_WAIT_US    200u

/* features as SET FEATURES left them, bits as identify_build reads them */
#define FEATURE_OFFSETS        0x0002u
#define FEATURE_AUTO_ACTIVATE  0x0004u
#define FEATURE_WRITE_CACHE    0x0008u

enum ncq_state {
    NCQ_NORMAL,
    NCQ_ABORTING,
    NCQ_LOGGED
};

static uint32_t features;
static enum ncq_state ncq_state;
static int flush_pending;
static uint32_t flush_start;

/* the failure that log 10h reports */
static struct {
    uint8_t  tag;
    uint8_t  non_queued;
    uint8_t  error;
    uint64_t lba;
} failure;

/* A data page lives on the stack only while it is built and sent, which
   leaves its 512 bytes of RAM to the read frames. The functions that hold
   one are kept out of host_poll, so that the deep paths below host_poll do
   not carry it. */
union page {
    uint16_t words[256];
    uint8_t  bytes[512];
    uint32_t dwords[128];
};

static uint32_t fis[5];

uint32_t write_cache_enabled(void)
{
    return (features & FEATURE_WRITE_CACHE) != 0;
}

int ncq_error_active(void)
{
    return ncq_state != NCQ_NORMAL;
}

static void engine_config(void)
{
    uint32_t config = 0;

    if (!GOLDEN_BUILD) {
        if (features & FEATURE_AUTO_ACTIVATE) config |= CONFIG_AUTO_ACTIVATE;
        if (features & FEATURE_OFFSETS) config |= CONFIG_OFFSETS;
        if (ncq_state == NCQ_NORMAL) config |= CONFIG_SDB;
        reg_write(ENGINE_CONFIG, config);
    }
}

/* power-up and COMRESET defaults */
void host_reset(void)
{
    features = FEATURE_WRITE_CACHE;
    ncq_state = NCQ_NORMAL;
    flush_pending = 0;
    memset(&failure, 0, sizeof failure);
    engine_config();
}

/* Send a FIS from its first words and an optional payload. The link takes
   the next FIS only when the last one has ended, so the wait comes before
   the FIS, and the firmware goes on while the link sends it. */
static int fis_send(const uint32_t *words, uint32_t count, const uint32_t *payload, uint32_t length)
{
    for (uint32_t tries = 0; tries < 2; tries++) {
        uint32_t mark = fault_mark();
        uint32_t start = microseconds();
        uint32_t status;
        uint32_t sent = 0;

        do {
            status = reg_read(LINK_FIS_STATUS);
            if (faulted_since(mark)) return -1;
            if (microseconds() - start > FIS_TIMEOUT_US) return -1;
        } while (status & FIS_STATUS_SENDING);

        /* A core90 reset between the words empties the link's buffer, and
           the words after it would go out as a FIS of their own, so the
           words stop at the first fault. FIS_SEND is still written: after a
           reset it finds the buffer empty and sends nothing, and after an
           abort it clears the buffer's broken mark. */
        for (; sent < count + length && !faulted_since(mark); sent++)
            reg_write(LINK_FIS_DATA, sent < count ? words[sent] : payload[sent - count]);
        reg_write(LINK_FIS_SEND, 1);
        if (!faulted_since(mark)) return 0;

        /* A buffer that an abort broke before this FIS began, as one cut by
           a restart of the firmware, refuses the first word, and the
           FIS_SEND above has cleared it, so the FIS goes once more. */
        if (sent != 1) return -1;
    }
    return -1;
}

static void register_fis(uint8_t status, uint8_t error, int interrupt, uint64_t lba, uint16_t count)
{
    fis[0] = FIS_REG_D2H | (interrupt ? 1u << 14 : 0u) | ((uint32_t)status << 16) |
             ((uint32_t)error << 24);
    fis[1] = (uint32_t)(lba & 0xFFFFFFu);
    fis[2] = (uint32_t)((lba >> 24) & 0xFFFFFFu);
    fis[3] = count;
    fis[4] = 0;
    fis_send(fis, 5, 0, 0);
}

void reply_register(uint8_t status, uint8_t error, int interrupt)
{
    register_fis(status, error, interrupt, 0, 0);
}

/* releases a queued command: BSY clear, no interrupt */
void reply_queued_release(void)
{
    reply_register(ATA_STATUS_DRDY, 0, 0);
}

void reply_refused(void)
{
    reply_register(ATA_STATUS_DRDY | ATA_STATUS_DSC | ATA_STATUS_ERR, ATA_ERROR_ABRT, 1);
}

static void reply_done(void)
{
    reply_register(ATA_STATUS_DRDY | ATA_STATUS_DSC, 0, 1);
}

/* PIO Setup and one Data FIS of 512 bytes from a page */
static void reply_pio_page(const union page *page)
{
    fis[0] = FIS_PIO_SETUP | (1u << 13) | (1u << 14) | (0x58u << 16);
    fis[1] = 0;
    fis[2] = 0;
    fis[3] = 0x50u << 24;
    fis[4] = 512;
    if (fis_send(fis, 5, 0, 0) != 0) return;

    fis[0] = FIS_DATA;
    fis_send(fis, 1, page->dwords, 128);
}

static void set_device_bits(uint8_t status, uint8_t error, uint32_t active)
{
    fis[0] = FIS_SET_BITS | (1u << 14) | ((uint32_t)((status >> 4) & 7u) << 20) |
             ((uint32_t)(status & 7u) << 16) | ((uint32_t)error << 24);
    fis[1] = active;
    fis_send(fis, 2, 0, 0);
}

static uint8_t fault_status(void)
{
    return device_fault ? ATA_STATUS_DF : 0u;
}

/* first failure wins; later ones while aborting are its consequences */
void ncq_fail(uint8_t tag, uint8_t error, uint64_t lba, int non_queued)
{
    if (ncq_state != NCQ_NORMAL) return;

    failure.tag = tag;
    failure.error = error;
    failure.lba = lba;
    failure.non_queued = (uint8_t)non_queued;
    ncq_state = NCQ_ABORTING;

    if (GOLDEN_BUILD) {
        ncq_abort_done();
        return;
    }
    engine_config();
    if (tag != NO_TAG && (reg_read_or(ENGINE_OPEN, 0) >> tag) & 1u)
        reg_write(ENGINE_MAILBOX, MAILBOX_HEADER(MAILBOX_FAIL_TAG, epoch, tag, 0));
    reg_write(ENGINE_COMMAND, ENGINE_COMMAND_ABORT);
    queue_abort_all(1);

    /* The host goes on sending commands until the error Set Device Bits
       FIS arrives, so it goes out as soon as the engine's abort has ended
       rather than when the abort-done event comes round. */
    for (uint32_t start = microseconds(); microseconds() - start < ABORT_WAIT_US;) {
        if (!(reg_read_or(ENGINE_STATUS, STATUS_ABORT_RUNNING) & STATUS_ABORT_RUNNING)) {
            ncq_abort_done();
            break;
        }
    }
}

/* the engine has failed every open tag */
void ncq_abort_done(void)
{
    uint32_t pending = 0;

    if (ncq_state != NCQ_ABORTING) return;

    if (!GOLDEN_BUILD) pending = reg_read_or(ENGINE_PENDING, 0);
    if (failure.non_queued) {
        /* A non-queued command that met open queued tags aborts them with
           the error Set Device Bits FIS, ahead of its own answer. A failed
           READ or WRITE DMA EXT had no queued tag beside it. */
        if (failure.tag == NO_TAG)
            set_device_bits(ATA_STATUS_DRDY | ATA_STATUS_ERR | fault_status(), failure.error, pending);
        else if (pending)
            set_device_bits(ATA_STATUS_DRDY, 0, pending);
        reply_register(ATA_STATUS_DRDY | ATA_STATUS_DSC | ATA_STATUS_ERR | fault_status(), failure.error, 1);
    } else {
        set_device_bits(ATA_STATUS_DRDY | ATA_STATUS_ERR | fault_status(), failure.error, pending);
    }
    if (!GOLDEN_BUILD && pending) reg_write(ENGINE_PENDING, pending);
    ncq_state = NCQ_LOGGED;
}

__attribute__((noinline)) static void identify(void)
{
    union page page;

    identify_build(page.words, &record, features, GOLDEN_BUILD);
    reply_pio_page(&page);
}

static void set_features(const struct command *command)
{
    uint32_t updated = features;
    uint8_t count = (uint8_t)command->count;

    switch (command->features) {
    case 0x10:
    case 0x90:
        if (GOLDEN_BUILD || (count != 0x01 && count != 0x02)) {
            reply_refused();
            return;
        }
        {
            uint32_t bit = count == 0x01 ? FEATURE_OFFSETS : FEATURE_AUTO_ACTIVATE;
            updated = command->features == 0x10 ? updated | bit : updated & ~bit;
        }
        break;
    case 0x02:
        updated |= FEATURE_WRITE_CACHE;
        break;
    case 0x82:
        updated &= ~FEATURE_WRITE_CACHE;
        break;
    case 0x03:
        updated = (updated & 0xFFu) | ((uint32_t)count << 8);
        break;
    default:
        reply_refused();
        return;
    }
    features = updated;
    engine_config();
    reply_done();
}

__attribute__((noinline)) static void read_log(const struct command *command)
{
    uint8_t log = (uint8_t)command->lba;
    uint32_t page_number = (uint32_t)((command->lba >> 8) & 0xFFu);
    union page page;

    if (log != LOG_NCQ || page_number != 0 || command->count != 1) {
        reply_refused();
        return;
    }

    if (ncq_state == NCQ_LOGGED) {
        log_ncq_build(page.bytes, failure.tag, failure.non_queued,
                      ATA_STATUS_DRDY | ATA_STATUS_ERR | fault_status(), failure.error, failure.lba, 0);
        ncq_state = NCQ_NORMAL;
        engine_config();
    } else {
        log_ncq_build(page.bytes, 0, 0, 0, 0, 0, 0);
    }
    reply_pio_page(&page);
}

/* FLUSH CACHE EXT ends once nothing is dirty or on its way to media. Dirty
   frames that firmware has no record of (left by a firmware restart) cannot
   be written, so after a second without progress the flush fails. */
void flush_poll(void)
{
    uint32_t dirty;

    if (!flush_pending) return;
    if (!GOLDEN_BUILD) {
        dirty = cache_dirty_frames();
        if (media_writes_pending() != 0) flush_start = microseconds();
        if (dirty != 0 || media_writes_pending() != 0) {
            if (microseconds() - flush_start < FLUSH_STALL_US) return;
            flush_pending = 0;
            reply_register(ATA_STATUS_DRDY | ATA_STATUS_DSC | ATA_STATUS_ERR, ATA_ERROR_ABRT, 1);
            return;
        }
    }
    flush_pending = 0;
    reply_done();
}

static void signature(void)
{
    register_fis(0x50, 0x01, 0, 1, 1);
}

static void dispatch(const struct command *command)
{
    int queued = command->code == ATA_READ_FPDMA || command->code == ATA_WRITE_FPDMA;
    int log_read = command->code == ATA_READ_LOG_EXT && (uint8_t)command->lba == LOG_NCQ;

    /* A queued command that arrives while the abort of an NCQ error is
       still running was sent before the host saw the error. It is released
       and ends with the other open tags, because a refusal now would come
       ahead of the error Set Device Bits FIS that explains it. */
    if (ncq_state == NCQ_ABORTING && queued) {
        reply_queued_release();
        return;
    }

    /* after an NCQ error only log 10h may be read */
    if (ncq_state != NCQ_NORMAL && !log_read) {
        if (device_fault) reply_register(ATA_STATUS_DRDY | ATA_STATUS_DF | ATA_STATUS_ERR, ATA_ERROR_ABRT, 1);
        else reply_refused();
        return;
    }

    /* Once the cache is lost every command but IDENTIFY and log 10h reports
       a device fault. A queued command is released and then fails through
       the NCQ error path, because a Register FIS after the release would
       belong to no command. */
    if (device_fault && command->code != ATA_IDENTIFY && !log_read) {
        if (queued) {
            reply_queued_release();
            ncq_fail((uint8_t)((command->count >> 3) & 0x1Fu), ATA_ERROR_ABRT, command->lba, 0);
        } else {
            reply_register(ATA_STATUS_DRDY | ATA_STATUS_DF | ATA_STATUS_ERR, ATA_ERROR_ABRT, 1);
        }
        return;
    }

    if (queued) {
        if (GOLDEN_BUILD) {
            reply_refused();
            return;
        }
        queue_command(command);
        return;
    }

    /* A non-queued command among open tags is an NCQ error with NQ set. The
       host sends one as soon as the Set Device Bits FIS of its last tag has
       arrived, so the tag-done events still waiting are taken first. */
    if (!GOLDEN_BUILD && queue_open_tags() != 0) {
        for (uint32_t i = 0; i < 8 && queue_open_tags() != 0; i++) events_poll();
        if (queue_open_tags() != 0) {
            ncq_fail(NO_TAG, ATA_ERROR_ABRT, command->lba, 1);
            return;
        }
    }

    switch (command->code) {
    case ATA_IDENTIFY:
        identify();
        break;
    case ATA_SET_FEATURES:
        set_features(command);
        break;
    case ATA_FLUSH_CACHE_EXT:
        flush_pending = 1;
        flush_start = microseconds();
        flush_poll();
        break;
    case ATA_READ_LOG_EXT:
        read_log(command);
        break;
    case ATA_READ_DMA_EXT:
    case ATA_WRITE_DMA_EXT:
        if (GOLDEN_BUILD) reply_refused();
        else queue_direct(command);
        break;
    default:
        reply_refused();
        break;
    }
}

static void device_control(const uint32_t *entry)
{
    static int soft_reset;
    uint8_t control = (uint8_t)(entry[4] >> 24);

    if (control & 0x04u) {
        if (!soft_reset && !GOLDEN_BUILD) {
            reg_write(ENGINE_CONFIG, 0);
            reg_write(ENGINE_COMMAND, ENGINE_COMMAND_ABORT);
            queue_abort_all(1);
        }
        soft_reset = 1;
    } else if (soft_reset) {
        soft_reset = 0;
        host_reset();
        signature();
    }
}

void host_poll(void)
{
    uint32_t entry[COMMAND_ENTRY_WORDS];
    uint32_t mark;
    struct command command;

    mark = fault_mark();
    if (reg_read(LINK_COMMAND_LEVEL) < COMMAND_ENTRY_WORDS || faulted_since(mark)) return;
    for (uint32_t i = 0; i < COMMAND_ENTRY_WORDS; i++) entry[i] = reg_read(LINK_COMMAND);
    if (faulted_since(mark)) return;

    /* An entry of the epoch now current arrived after an abort whose event
       still waits in the queue, so the events go first. An entry from
       before the last abort belongs to a dead command. */
    if (COMMAND_EPOCH(entry[0]) != epoch &&
        COMMAND_EPOCH(entry[0]) == (reg_read_or(SYSTEM_EPOCH, epoch) & 0xFu)) {
        for (uint32_t i = 0; i < 64 && COMMAND_EPOCH(entry[0]) != epoch; i++) events_poll();
    }
    if (COMMAND_EPOCH(entry[0]) != epoch) return;
    if (COMMAND_KIND(entry[0]) != COMMAND_KIND_COMMAND && COMMAND_KIND(entry[0]) != COMMAND_KIND_CONTROL) return;

    if (COMMAND_KIND(entry[0]) == COMMAND_KIND_CONTROL) {
        device_control(entry);
        return;
    }

    command.code = (uint8_t)(entry[1] >> 16);
    command.features = (uint8_t)(entry[1] >> 24);
    command.lba = (entry[2] & 0xFFFFFFu) | ((uint64_t)(entry[3] & 0xFFFFFFu) << 24);
    command.device = (uint8_t)(entry[2] >> 24);
    command.features_ext = (uint16_t)(command.features | ((entry[3] >> 16) & 0xFF00u));
    command.count = (uint16_t)entry[4];
    command.control = (uint8_t)(entry[4] >> 24);
    command.epoch = (uint8_t)epoch;
    dispatch(&command);
}
