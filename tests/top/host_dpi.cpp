// DPI functions of the host model

#include "sata_host.hpp"

#include <atomic>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <thread>

namespace {

std::unique_ptr<sata::SataHost> host;

// simulated time of the latest pin call, read by the wall-clock watchdog
std::atomic<double> latest_time{0};
const std::chrono::steady_clock::time_point started = std::chrono::steady_clock::now();

double wall_seconds()
{
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
}

// End the run from the watchdog thread. The counts are read while the
// simulation runs, which is harmless for a summary line.
[[noreturn]] void end_run(const char* what)
{
    int passed = host ? host->model().passed() : 0;
    int failed = host ? host->model().failed() : 0;
    std::printf("FAIL: %s\n%d passed, %d failed\n", what, passed, failed + 1);
    std::fflush(stdout);
    std::_Exit(3);
}

// A stuck simulated time (a zero-delay loop, or a DPI call that never
// returns) stops every process of the simulation, so only a thread can end
// the run.
void watch(int stuck_seconds, int limit_seconds)
{
    double seen = latest_time.load();
    double since = wall_seconds();
    char text[160];

    for (;;) {
        std::this_thread::sleep_for(std::chrono::seconds(1));
        double time = latest_time.load();
        double wall = wall_seconds();
        if (time != seen) {
            seen = time;
            since = wall;
        } else if (wall - since >= stuck_seconds) {
            std::snprintf(text, sizeof text, "simulated time stuck at %.3f us for %.0f s of wall time", time / 1e6,
                          wall - since);
            end_run(text);
        }
        if (limit_seconds > 0 && wall >= limit_seconds) {
            std::snprintf(text, sizeof text, "run ended by its wall-clock limit of %d s, at %.3f us", limit_seconds,
                          time / 1e6);
            end_run(text);
        }
    }
}

sata::SataHost& the_host()
{
    if (!host) host = std::make_unique<sata::SataHost>(1, 0x1000000);
    return *host;
}

}

extern "C" {

void host_create(int seed, long long capacity)
{
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    host = std::make_unique<sata::SataHost>(static_cast<std::uint64_t>(seed), static_cast<std::uint64_t>(capacity));
}

int host_tx_word(double now)
{
    return static_cast<int>(the_host().transmit_word(now));
}

void host_rx_word(double now, int data, int k)
{
    the_host().receive_word(now, static_cast<std::uint16_t>(data), static_cast<std::uint8_t>(k));
}

int host_pins(double now, int send_cominit, int send_comwake, int phy_reset_n)
{
    latest_time.store(now, std::memory_order_relaxed);
    return static_cast<int>(the_host().pins(now, send_cominit != 0, send_comwake != 0, phy_reset_n != 0));
}

void host_watchdog(int stuck_seconds, int limit_seconds)
{
    std::thread(watch, stuck_seconds, limit_seconds).detach();
}

double host_wall_seconds() { return wall_seconds(); }

void host_option(const char* name, int value)
{
    the_host().option(name, value);
}

void host_identify() { the_host().identify(); }
void host_set_features(int feature, int count)
{
    the_host().set_features(static_cast<std::uint8_t>(feature), static_cast<std::uint8_t>(count));
}
void host_flush() { the_host().flush(); }
void host_read_log() { the_host().read_log(); }
void host_other(int opcode) { the_host().other(static_cast<std::uint8_t>(opcode)); }

int host_queue(int write, int tag, long long lba, int count, int fua)
{
    return static_cast<int>(the_host().queue(write != 0, tag, static_cast<std::uint64_t>(lba),
                                             static_cast<std::uint32_t>(count), fua != 0));
}

void host_dma(int write, long long lba, int count)
{
    the_host().dma(write != 0, static_cast<std::uint64_t>(lba), static_cast<std::uint32_t>(count));
}

void host_comreset(double now) { the_host().comreset(now); }
void host_device_reset(double now) { the_host().device_reset(now); }
void host_abort_done(double now) { the_host().abort_done(now); }
void host_drop_ready(double now) { the_host().drop_ready(now); }
void host_arm_comreset(int direction, int position) { the_host().arm_comreset(direction, position); }
void host_corrupt(int tag, int fis_index) { the_host().corrupt(tag, fis_index); }
void host_expect_error(int tag, int error) { the_host().expect_error(tag, error); }
void host_expect_fault(int on) { the_host().expect_fault(on != 0); }
void host_collide(int offset) { the_host().collide(offset); }

int host_idle() { return the_host().idle() ? 1 : 0; }
int host_linked() { return the_host().linked() ? 1 : 0; }
int host_open_tags() { return static_cast<int>(the_host().open_tags()); }
int host_busy_tags() { return static_cast<int>(the_host().busy_tags()); }
int host_comreset_armed() { return the_host().comreset_armed() ? 1 : 0; }
int host_error_pending() { return the_host().error_pending() ? 1 : 0; }
int host_identify_word(int index) { return the_host().identify_word(index & 0xFF); }
int host_collisions() { return the_host().collisions(); }
int host_pmnaks() { return the_host().pmnaks(); }
int host_frames_rejected() { return the_host().frames_rejected(); }
int host_frames_aborted() { return the_host().frames_aborted(); }
int host_activates() { return the_host().activates(); }
long long host_ready_withheld() { return static_cast<long long>(the_host().ready_withheld()); }
int host_log_tag() { return the_host().log_tag(); }
int host_log_error() { return the_host().log_error(); }
long long host_frames() { return static_cast<long long>(the_host().frames()); }
int host_timeouts() { return the_host().timeouts(); }
int host_cominits() { return the_host().cominits(); }
double host_cominit_start(int index) { return the_host().cominit_start(index); }
double host_cominit_end(int index) { return the_host().cominit_end(index); }

void host_check(int condition, const char* what) { the_host().check(condition != 0, what); }
void host_preload(long long lba, int version)
{
    the_host().model().preload(static_cast<std::uint64_t>(lba), static_cast<std::uint32_t>(version));
}
int host_settled(long long lba) { return static_cast<int>(the_host().model().settled(static_cast<std::uint64_t>(lba))); }
int host_new_version() { return static_cast<int>(the_host().model().new_version()); }

double host_worst_abort() { return the_host().model().worst_abort_time(); }
double host_worst_signature() { return the_host().model().worst_signature_time(); }
int host_recoveries() { return static_cast<int>(the_host().model().recoveries().size()); }

void host_mark_rate() { the_host().mark_rate(); }
double host_link_rate() { return the_host().link_rate(); }
double host_mean_latency(int longer) { return the_host().mean_latency(longer != 0); }
double host_worst_latency(int longer) { return the_host().worst_latency(longer != 0); }
int host_completed(int longer) { return the_host().completed(longer != 0); }
double host_fis_rate(int longer) { return the_host().fis_rate(longer != 0); }
double host_fis_share(int longer) { return the_host().fis_share(longer != 0); }
int host_fis_count(int longer) { return the_host().fis_count(longer != 0); }
int host_fis_holds(int longer) { return the_host().fis_holds(longer != 0); }
long long host_sectors_written() { return static_cast<long long>(the_host().sectors_written()); }

int host_passed() { return the_host().model().passed(); }
int host_failed() { return the_host().model().failed(); }
void host_report() { the_host().report(); }

}
