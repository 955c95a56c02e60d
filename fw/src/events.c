/* Event queue */

#include "cache.h"
#include "ctl.h"
#include "engine.h"
#include "fw.h"
#include "link.h"
#include "system.h"

#define EVENTS_PER_POLL 16u
#define RECLAIM_FRAMES  512u
#define DRAIN_US        1000u

uint32_t device_fault;
uint32_t event_counts[6];

static void engine_event(uint32_t code, uint32_t argument)
{
    uint32_t tag = ENGINE_EVENT_TAG(argument);

    switch (code) {
    case ENGINE_EVENT_TAG_DONE:
        queue_tag_done(tag);
        break;
    case ENGINE_EVENT_COMMITTED:
        queue_committed(tag, ENGINE_EVENT_FRAME(argument));
        break;
    case ENGINE_EVENT_TAG_FAILED:
        queue_tag_failed(tag, ENGINE_EVENT_REASON(argument));
        break;
    case ENGINE_EVENT_RING_EMPTY:
        queue_ring_empty(tag);
        break;
    case ENGINE_EVENT_REFUSED:
        queue_refused(tag, ENGINE_EVENT_REASON(argument));
        break;
    case ENGINE_EVENT_ABORT_DONE:
        if (!(argument & 1u)) ncq_abort_done();
        break;
    default:
        break;
    }
}

static void recovery_event(uint32_t code, uint32_t argument)
{
    if (code != RECOVERY_ABORT) return;

    /* every tag is gone and the host will see a new signature */
    epoch = (argument >> 4) & 0xFu;
    if (!GOLDEN_BUILD) queue_abort_all(1);
    host_reset();
}

/* FREE_LOW resets with core90 to 256, and firmware keeps its own level in
   it, so any other value means core90 was reset alone. Its units, the
   engine's tags and the event queue are gone, and the firmware state is
   rebuilt from the new epoch. */
int core90_check(void)
{
    uint32_t mark = fault_mark();
    uint32_t level = reg_read(CACHE_FREE_LOW);

    if (faulted_since(mark) || (level & 0x7FFFu) == FREE_LEVEL) return 0;

    reg_write(CACHE_FREE_LOW, FREE_LEVEL);
    if (faulted_since(mark)) return 0;
    epoch = reg_read(SYSTEM_EPOCH) & 0xFu;
    if (!GOLDEN_BUILD) {
        queue_abort_all(0);
        cache_stash_drop();
        media_resync();
    }
    host_reset();
    return 1;
}

void events_poll(void)
{
    for (uint32_t i = 0; i < EVENTS_PER_POLL; i++) {
        uint32_t mark = fault_mark();
        uint32_t event = reg_read(SYSTEM_EVENT_POP);
        uint32_t source = EVENT_SOURCE(event);
        uint32_t code = EVENT_CODE(event);
        uint32_t argument = EVENT_ARGUMENT(event);

        if (faulted_since(mark) || event == EVENT_EMPTY) return;
        if (source < 6) event_counts[source]++;

        switch (source) {
        case SOURCE_ENGINE:
            if (!GOLDEN_BUILD) engine_event(code, argument);
            break;
        case SOURCE_CACHE:
            if (code == CACHE_EVENT_FREE_LOW && !GOLDEN_BUILD) cache_reclaim(RECLAIM_FRAMES);
            if (code == CACHE_EVENT_LOST || code == CACHE_EVENT_MAP_FAULT) device_fault = 1;
            break;
        case SOURCE_MEDIA0:
        case SOURCE_MEDIA1:
            if (code == 0 && !GOLDEN_BUILD) media_job_done(source - SOURCE_MEDIA0, argument);
            break;
        case SOURCE_RECOVERY:
            recovery_event(code, argument);
            break;
        default:
            break;
        }
    }
}

/* Take events until a tag that the host reuses is closed in the firmware's
   view. Its tag-done event went into the queue before the Set Device Bits
   FIS that let the host reuse it, but may wait behind many others. A
   core90 reset meanwhile empties the queue and ends every tag. */
void events_drain(uint8_t tag)
{
    uint32_t start = microseconds();

    while (((queue_open_tags() >> tag) & 1u) && microseconds() - start < DRAIN_US) {
        if (core90_check()) return;
        events_poll();
    }
}
