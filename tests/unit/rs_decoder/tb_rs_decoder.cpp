// Decoder unit testbench

#include "Vrs_decoder.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include "patterns.hpp"
#include "sector_code.hpp"

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <functional>
#include <memory>
#include <string>
#include <vector>

using namespace sector_code;

namespace {

constexpr int stream_bytes = format::stream_bytes;
constexpr int slot_words = 514;
constexpr int sector_cycles = 5310;
constexpr int media_pitch = 4720;
constexpr std::uint16_t fault_status = 0x1200;

struct Job {
    std::string name;
    Bytes stream;
    std::uint64_t lba = 0;
    int slot = 0;

    // expected result
    Bytes payload;
    SectorStatus status;

    // fill
    bool has_fill = true;
    int write_count = stream_bytes;
    int restart_at = -1;
    bool commit = true;
    int commit_delay = 0;
    std::uint64_t start_not_before = 0;
    bool keep_media_rate = false;

    // destination
    bool has_dest = true;
    int dest_delay = 0;
    int withdraw_after = -1;

    // an nrz reset may cut the sector in hand, unless it had read its whole page
    bool accept_fault = false;
    bool must_complete = false;

    // progress
    bool fill_started = false;
    bool fill_ended = false;
    bool fill_cut = false;
    bool saw_unavailable = false;
    bool presented = false;
    std::uint64_t present_cycle = 0;
    bool withdrawn = false;
    bool transferred = false;
    std::uint64_t transfer_cycle = 0;
    bool done_seen = false;
    std::uint64_t done_cycle = 0;
    bool done = false;
    bool dropped = false;
    std::uint16_t status_seen = 0;
    std::array<std::uint64_t, slot_words> words{};
    std::array<int, slot_words> writes{};
    int write_total = 0;

    std::uint16_t expected_status() const
    {
        return static_cast<std::uint16_t>(status.corrected | (status.uncorrectable << 9) |
                                          (status.lba_mismatch << 10));
    }

    bool resolved() const
    {
        if (dropped || done)
            return true;
        if (!has_dest)
            return fill_ended;
        return withdrawn && (!has_fill || fill_ended);
    }
};

struct GrantPolicy {
    double probability = 1.0;
    int every = 0;
};

class Bench {
public:
    Bench(std::uint64_t seed, const std::string& vectors)
        : random_(seed), vectors_(vectors), dut_(std::make_unique<Vrs_decoder>())
    {
        nrz_half_ = 6250 + static_cast<int>(random_() % 21) - 10;
        core_half_ = 5556;
        nrz_next_ = 1000 + random_() % 6000;
        core_next_ = 1000 + random_() % 6000;
        dut_->clk_nrz = 0;
        dut_->clk_core = 0;
        dut_->rst_nrz = 1;
        dut_->rst_core = 1;
        dut_->eval();
    }

    ~Bench() { dut_->final(); }

    int run_all();

private:
    Random random_;
    std::string vectors_;
    std::unique_ptr<Vrs_decoder> dut_;
    SectorCode code_;

    // time in ps, edges of each clock
    std::uint64_t now_ = 0;
    int nrz_half_;
    int core_half_;
    std::uint64_t nrz_next_;
    std::uint64_t core_next_;
    bool nrz_level_ = false;
    bool core_level_ = false;
    std::uint64_t nrz_cycle_ = 0;
    std::uint64_t core_cycle_ = 0;

    // resets requested by a test, in cycles of their own clock
    int nrz_reset_left_ = 0;
    int core_reset_left_ = 0;
    int nrz_reset_cycles_ = 0;
    int core_reset_cycles_ = 0;
    std::uint64_t nrz_reset_core_cycle_ = 0;
    bool nrz_reset_seen_ = false;

    // formatter model
    std::deque<Job*> fills_;
    Job* filling_ = nullptr;
    int fill_index_ = 0;
    int fill_written_ = 0;
    bool fill_restarted_ = false;
    int commit_wait_ = -1;
    int accepted_waiting_ = 0;

    // media sequencer and buffer models
    std::deque<Job*> dests_;
    Job* in_hand_ = nullptr;
    GrantPolicy grant_;
    double done_ready_probability_ = 0.5;
    bool last_req_ = false;
    bool last_gnt_ = false;
    std::uint64_t last_slot_ = 0;
    std::uint64_t last_addr_ = 0;
    std::uint64_t last_data_ = 0;
    bool done_held_ = false;
    std::uint16_t done_status_held_ = 0;

    std::vector<std::unique_ptr<Job>> jobs_;
    int case_failures_ = 0;
    int passed_ = 0;
    int failed_ = 0;
    std::vector<std::string> timing_lines_;

    void fail(const std::string& text)
    {
        if (case_failures_ < 8)
            std::printf("  FAIL %s (core cycle %llu)\n", text.c_str(),
                        static_cast<unsigned long long>(core_cycle_));
        ++case_failures_;
    }

    bool chance(double probability)
    {
        return std::uniform_real_distribution<double>(0.0, 1.0)(random_) < probability;
    }

    int uniform(int low, int high)
    {
        return low + static_cast<int>(random_() % static_cast<std::uint64_t>(high - low + 1));
    }

    // simulation
    void advance();
    void nrz_edge();
    void core_edge();
    void core_sample();
    void core_drive();
    void drive_grant();
    bool run_until(const std::function<bool()>& condition, std::uint64_t core_cycles);
    void idle(std::uint64_t core_cycles) { run_until([] { return false; }, core_cycles); }

    // sector handling
    Job* make_job(const std::string& name, const Bytes& stream, std::uint64_t lba);
    Job* random_job(const std::string& name, const std::function<void(Bytes&)>& errors,
                    bool mismatch = false);
    int free_slot();
    void finish_done(Job* job);
    bool submit(const std::vector<Job*>& jobs, std::uint64_t timeout);
    void begin_case(const std::string& name);
    void end_case(const std::string& detail = "");
    void reset_both();

    // tests
    void test_vectors();
    void test_random();
    void test_full_weight();
    void test_bursts();
    void test_uncorrectable();
    void test_mismatch();
    void test_media_rate();
    void test_both_pages();
    void test_cut_fills();
    void test_timing();
    void test_reset_nrz_fill();
    void test_reset_nrz_decode();
    void test_reset_nrz_waiting();
    void test_reset_nrz_late();
    void test_reset_core_decode();
    void test_reset_core_fill();
};

void Bench::advance()
{
    if (nrz_next_ <= core_next_) {
        now_ = nrz_next_;
        nrz_next_ += nrz_half_;
        nrz_level_ = !nrz_level_;
        if (nrz_level_) {
            nrz_edge();
        } else {
            dut_->clk_nrz = 0;
            dut_->eval();
        }
    } else {
        now_ = core_next_;
        core_next_ += core_half_;
        core_level_ = !core_level_;
        if (core_level_) {
            core_edge();
        } else {
            dut_->clk_core = 0;
            dut_->eval();
        }
    }
}

// Formatter model: write the page one byte per cycle and commit it
void Bench::nrz_edge()
{
    bool available = dut_->page_available;
    nrz_reset_cycles_ = dut_->rst_nrz ? nrz_reset_cycles_ + 1 : 0;
    if (nrz_reset_cycles_ > 1 && available)
        fail("page_available high during the nrz reset");

    dut_->clk_nrz = 1;
    dut_->eval();
    ++nrz_cycle_;
    dut_->page_wr_en = 0;
    dut_->page_commit = 0;

    // drive the nrz reset, which cuts the fill and drops waiting pages
    if (nrz_reset_left_ > 0) {
        if (!dut_->rst_nrz) {
            nrz_reset_seen_ = true;
            accepted_waiting_ = 0;
            if (filling_)
                filling_->fill_cut = true;
            for (Job* job : dests_)
                if (job->has_fill && job->fill_started && !job->transferred)
                    job->fill_cut = true;
            if (in_hand_)
                in_hand_->accept_fault = true;
        }
        dut_->rst_nrz = 1;
        --nrz_reset_left_;
        dut_->eval();
        return;
    }
    dut_->rst_nrz = 0;

    // start the next fill at its sector pulse
    if (!filling_ && !fills_.empty()) {
        Job* job = fills_.front();
        if (nrz_cycle_ >= job->start_not_before) {
            if (job->keep_media_rate && !available && nrz_cycle_ == job->start_not_before)
                fail(job->name + ": no free page at the sector pulse, the decoder fell behind");
            if (available) {
                fills_.pop_front();
                filling_ = job;
                job->fill_started = true;
                fill_index_ = 0;
                fill_written_ = 0;
                fill_restarted_ = false;
                commit_wait_ = -1;
            }
        }
    }
    if (!filling_) {
        dut_->eval();
        return;
    }

    // write one byte, pausing while the page is not available
    if (commit_wait_ > 0) {
        --commit_wait_;
    } else if (commit_wait_ < 0) {
        if (!available) {
            if (filling_->keep_media_rate && !filling_->fill_cut)
                fail(filling_->name + ": page_available fell during the fill");
            filling_->fill_cut = true;
            filling_->saw_unavailable = true;
        } else {
            dut_->page_wr_en = 1;
            dut_->page_wr_index = fill_index_;
            dut_->page_wr_data = filling_->stream[fill_index_];
            ++fill_index_;
            ++fill_written_;
            if (!fill_restarted_ && fill_written_ == filling_->restart_at) {
                fill_restarted_ = true;
                fill_index_ = 0;
                fill_written_ = 0;
            } else if (fill_written_ == filling_->write_count) {
                commit_wait_ = filling_->commit_delay;
            }
        }
    }

    // commit in the cycle of the last write or later
    if (commit_wait_ == 0) {
        if (filling_->commit) {
            dut_->page_commit = 1;
            if (!available)
                filling_->fill_cut = true;
            if (!filling_->fill_cut && filling_->write_count == stream_bytes)
                ++accepted_waiting_;
        }
        filling_->fill_ended = true;
        filling_ = nullptr;
        commit_wait_ = -1;
    }
    dut_->eval();
}

// Sample the core90 outputs of the cycle that ends at this edge
void Bench::core_sample()
{
    bool in_reset = dut_->rst_core;
    bool req = dut_->buf_wr_req;
    bool gnt = dut_->buf_wr_gnt;
    std::uint64_t slot = dut_->buf_wr_slot;
    std::uint64_t addr = dut_->buf_wr_addr;
    std::uint64_t data = dut_->buf_wr_data;

    // outputs of flops with a synchronous reset clear at the second reset edge
    core_reset_cycles_ = in_reset ? core_reset_cycles_ + 1 : 0;
    if (core_reset_cycles_ > 1 && (req || dut_->dest_ready || dut_->done_valid))
        fail("core90 output high during the core90 reset");

    // write request held until granted
    if (!in_reset && last_req_ && !last_gnt_) {
        if (!req)
            fail("buf_wr_req dropped before its grant");
        else if (slot != last_slot_ || addr != last_addr_ || data != last_data_)
            fail("buffer write request changed before its grant");
    }
    last_req_ = req && !in_reset;
    last_gnt_ = gnt;
    last_slot_ = slot;
    last_addr_ = addr;
    last_data_ = data;

    // buffer write
    if (req && gnt && !in_reset) {
        if (!in_hand_) {
            fail("buffer write with no sector in hand");
        } else {
            Job* job = in_hand_;
            if (static_cast<int>(slot) != job->slot) {
                fail(job->name + ": write to slot " + std::to_string(slot) + ", expected " +
                     std::to_string(job->slot));
            } else if (addr >= slot_words) {
                fail(job->name + ": write to word " + std::to_string(addr));
            } else {
                if (job->writes[addr]++ == 1)
                    fail(job->name + ": word " + std::to_string(addr) + " written twice");
                job->words[addr] = data;
                ++job->write_total;
            }
            if (job->done_seen)
                fail(job->name + ": write after done_valid");
        }
    }

    if (dut_->dest_ready && !in_reset && accepted_waiting_ == 0 && !nrz_reset_seen_)
        fail("dest_ready high with no committed page waiting");
    if (dut_->dest_ready && !in_reset && in_hand_)
        fail("dest_ready high while " + in_hand_->name + " is in hand");

    // dest transfer
    if (dut_->dest_valid && dut_->dest_ready && !in_reset) {
        if (dests_.empty() || !dests_.front()->presented) {
            fail("dest_ready taken with nothing presented");
        } else {
            Job* job = dests_.front();
            dests_.pop_front();
            job->transferred = true;
            job->transfer_cycle = core_cycle_;
            if (in_hand_)
                fail(job->name + ": destination taken while " + in_hand_->name + " is in hand");
            if (!job->has_fill || job->withdraw_after >= 0)
                fail(job->name + ": destination taken with no committed page for it");
            if (nrz_reset_seen_)
                job->accept_fault = true;
            if (accepted_waiting_ > 0)
                --accepted_waiting_;
            in_hand_ = job;
        }
    }

    // done handshake
    if (dut_->done_valid && !in_reset) {
        std::uint16_t status = dut_->done_status;
        if (!in_hand_) {
            fail("done_valid with no sector in hand");
        } else if (!in_hand_->done_seen) {
            in_hand_->done_seen = true;
            in_hand_->done_cycle = core_cycle_;
        }
        if (done_held_ && status != done_status_held_)
            fail("done_status changed while done_valid was held");
        done_held_ = true;
        done_status_held_ = status;
        if (dut_->done_ready) {
            done_held_ = false;
            if (in_hand_) {
                in_hand_->status_seen = status;
                finish_done(in_hand_);
                in_hand_ = nullptr;
            }
        }
    } else {
        if (done_held_ && !in_reset)
            fail("done_valid dropped before done_ready");
        done_held_ = false;
    }
}

void Bench::finish_done(Job* job)
{
    job->done = true;
    std::uint16_t expected = job->expected_status();
    if (job->accept_fault && !job->must_complete && job->status_seen == fault_status)
        return;
    if (job->status_seen != expected) {
        char text[160];
        std::snprintf(text, sizeof text, "%s: status %04X, expected %04X", job->name.c_str(),
                      job->status_seen, expected);
        fail(text);
        return;
    }
    if (job->write_total != slot_words)
        fail(job->name + ": " + std::to_string(job->write_total) + " words written, expected 514");

    const Bytes& p = job->payload;
    int mismatches = 0;
    for (int w = 0; w < slot_words; ++w) {
        std::uint64_t want = 0;
        if (w < 512) {
            for (int b = 7; b >= 0; --b)
                want = (want << 8) | p[8 * w + b];
        } else if (w == 512) {
            std::uint64_t tag = p[4096] | (p[4097] << 8) | (p[4098] << 16) | (std::uint64_t(p[4099]) << 24);
            want = (std::uint64_t(expected) << 48) | (((job->lba >> 32) & 0xFFFF) << 32) | tag;
        } else {
            std::uint64_t guard = p[4100] | (p[4101] << 8) | (p[4102] << 16) | (std::uint64_t(p[4103]) << 24);
            want = (std::uint64_t(job->status.worst) << 32) | guard;
        }
        if (job->writes[w] == 1 && job->words[w] != want) {
            if (mismatches < 3) {
                char text[200];
                std::snprintf(text, sizeof text, "%s: slot word %d is %016llX, expected %016llX",
                              job->name.c_str(), w, static_cast<unsigned long long>(job->words[w]),
                              static_cast<unsigned long long>(want));
                fail(text);
            }
            ++mismatches;
        } else if (job->writes[w] == 0) {
            if (mismatches < 3)
                fail(job->name + ": slot word " + std::to_string(w) + " never written");
            ++mismatches;
        }
    }
    if (mismatches > 3)
        fail(job->name + ": " + std::to_string(mismatches) + " slot words differ in all");
}

// Media sequencer and buffer models on core90
void Bench::core_drive()
{
    dut_->done_ready = 0;
    dut_->buf_wr_gnt = 0;

    // drive the core90 reset, which also restarts the media sequencer
    if (core_reset_left_ > 0) {
        if (!dut_->rst_core) {
            accepted_waiting_ = 0;
            if (in_hand_) {
                in_hand_->dropped = true;
                in_hand_ = nullptr;
            }
            for (Job* job : dests_)
                job->dropped = true;
            dests_.clear();
            for (Job* job : fills_)
                job->dropped = true;
            fills_.clear();
            if (filling_)
                filling_->fill_cut = true;
            done_held_ = false;
        }
        dut_->rst_core = 1;
        dut_->dest_valid = 0;
        --core_reset_left_;
        return;
    }
    dut_->rst_core = 0;

    // end the grace window of an nrz reset
    if (dut_->rst_nrz || nrz_reset_left_ > 0)
        nrz_reset_core_cycle_ = core_cycle_;
    else if (nrz_reset_seen_ && core_cycle_ > nrz_reset_core_cycle_ + 40)
        nrz_reset_seen_ = false;

    // present the next destination
    dut_->dest_valid = 0;
    while (!dests_.empty()) {
        Job* job = dests_.front();
        bool cut = job->has_fill && job->fill_ended && (job->fill_cut || !job->commit);
        bool timed_out = job->presented && job->withdraw_after >= 0 &&
                         core_cycle_ >= job->present_cycle + job->withdraw_after;
        if (cut || timed_out) {
            job->withdrawn = true;
            dests_.pop_front();
            continue;
        }
        if (job->has_fill && !job->fill_started)
            break;
        if (!job->presented) {
            if (job->dest_delay > 0) {
                --job->dest_delay;
                break;
            }
            job->presented = true;
            job->present_cycle = core_cycle_;
        }
        dut_->dest_valid = 1;
        dut_->dest_slot = job->slot;
        dut_->dest_lba = job->lba;
        break;
    }

    if (dut_->done_valid || chance(0.3))
        dut_->done_ready = chance(done_ready_probability_);
}

void Bench::drive_grant()
{
    if (dut_->rst_core || !dut_->buf_wr_req)
        return;
    bool grant = grant_.every > 0 ? core_cycle_ % grant_.every == 0 : chance(grant_.probability);
    if (!grant)
        return;
    dut_->buf_wr_gnt = 1;
    dut_->eval();
    if (!dut_->buf_wr_req)
        fail("buf_wr_req fell in the cycle of its grant");
}

void Bench::core_edge()
{
    core_sample();
    dut_->clk_core = 1;
    dut_->eval();
    ++core_cycle_;
    core_drive();
    dut_->eval();
    drive_grant();
}

bool Bench::run_until(const std::function<bool()>& condition, std::uint64_t core_cycles)
{
    std::uint64_t end = core_cycle_ + core_cycles;
    while (core_cycle_ < end) {
        if (condition())
            return true;
        advance();
    }
    return condition();
}

Job* Bench::make_job(const std::string& name, const Bytes& stream, std::uint64_t lba)
{
    jobs_.push_back(std::make_unique<Job>());
    Job* job = jobs_.back().get();
    job->name = name;
    job->stream = stream;
    job->lba = lba;
    SectorDecode decode = code_.decode_stream(stream, static_cast<std::uint32_t>(lba));
    job->payload = decode.payload;
    job->status = decode.status;
    job->slot = free_slot();
    return job;
}

Job* Bench::random_job(const std::string& name, const std::function<void(Bytes&)>& errors, bool mismatch)
{
    std::uint64_t lba = random_() & 0xFFFFFFFFFFFFULL;
    Bytes data = random_bytes(random_, format::data_bytes);
    Bytes payload = SectorCode::make_payload(data, static_cast<std::uint32_t>(lba));
    if (chance(0.3))
        for (int i = format::guard_offset; i < format::payload_bytes; ++i)
            payload[i] = static_cast<Byte>(random_());
    Bytes stream = code_.encode(payload);
    if (errors)
        errors(stream);
    if (mismatch)
        lba ^= std::uint64_t(1) << uniform(0, 31);
    return make_job(name, stream, lba);
}

int Bench::free_slot()
{
    for (;;) {
        int slot = uniform(0, 31);
        bool used = false;
        for (auto& job : jobs_)
            if (job->slot == slot && !job->resolved() && job->has_dest)
                used = true;
        if (!used)
            return slot;
    }
}

bool Bench::submit(const std::vector<Job*>& jobs, std::uint64_t timeout)
{
    for (Job* job : jobs) {
        if (job->has_fill)
            fills_.push_back(job);
        if (job->has_dest)
            dests_.push_back(job);
    }
    bool finished = run_until(
        [&] {
            for (Job* job : jobs)
                if (!job->resolved())
                    return false;
            return true;
        },
        timeout);
    if (!finished) {
        for (Job* job : jobs)
            if (!job->resolved())
                fail(job->name + ": not finished within " + std::to_string(timeout) + " cycles");
        fills_.clear();
        dests_.clear();
        filling_ = nullptr;
        commit_wait_ = -1;
    }
    return finished;
}

void Bench::begin_case(const std::string& name)
{
    case_failures_ = 0;
    std::printf("decoder: %s\n", name.c_str());
    std::fflush(stdout);
}

void Bench::end_case(const std::string& detail)
{
    if (case_failures_ == 0) {
        ++passed_;
        std::printf("  pass%s%s\n", detail.empty() ? "" : ", ", detail.c_str());
    } else {
        ++failed_;
        std::printf("  failed with %d errors\n", case_failures_);
    }
    std::fflush(stdout);
}

// Reset both domains and leave the models empty
void Bench::reset_both()
{
    nrz_reset_left_ = 4;
    core_reset_left_ = 4;
    idle(12);
    fills_.clear();
    dests_.clear();
    filling_ = nullptr;
    commit_wait_ = -1;
    in_hand_ = nullptr;
    accepted_waiting_ = 0;
    run_until([&] { return dut_->page_available && !dut_->rst_core; }, 200);
    nrz_reset_seen_ = false;
    if (!dut_->page_available)
        fail("page_available low 200 cycles after reset");
}

Bytes read_hex(const std::string& path)
{
    std::ifstream file(path);
    Bytes values;
    std::string line;
    while (std::getline(file, line)) {
        if (line.empty() || line.rfind("//", 0) == 0)
            continue;
        values.push_back(static_cast<Byte>(std::stoul(line, nullptr, 16)));
    }
    return values;
}

std::vector<std::uint32_t> read_hex32(const std::string& path)
{
    std::ifstream file(path);
    std::vector<std::uint32_t> values;
    std::string line;
    while (std::getline(file, line)) {
        if (line.empty() || line.rfind("//", 0) == 0)
            continue;
        values.push_back(static_cast<std::uint32_t>(std::stoul(line, nullptr, 16)));
    }
    return values;
}

void Bench::test_vectors()
{
    grant_ = {0.7, 0};
    for (int n = 0; n < 6; ++n) {
        std::string base = vectors_ + "/sector" + std::to_string(n);
        begin_case("vector sector" + std::to_string(n));
        Bytes stream = read_hex(base + "_stream.hex");
        Bytes error = read_hex(base + "_error.hex");
        Bytes payload = read_hex(base + "_payload.hex");
        std::vector<std::uint32_t> status = read_hex32(base + "_status.hex");
        if (stream.size() != stream_bytes || error.size() != stream_bytes ||
            payload.size() != format::payload_bytes || status.size() != 5) {
            fail("vector files of " + base + " missing or short");
            end_case();
            continue;
        }
        for (int i = 0; i < stream_bytes; ++i)
            stream[i] ^= error[i];
        std::uint64_t lba = (std::uint64_t(uniform(0, 0xFFFF)) << 32) | status[0];
        Job* job = make_job("sector" + std::to_string(n), stream, lba);

        // take the expected result from the vector files, not from the model
        job->payload = payload;
        job->status.corrected = static_cast<int>(status[1]);
        job->status.worst = static_cast<int>(status[2]);
        job->status.uncorrectable = status[3] != 0;
        job->status.lba_mismatch = status[4] != 0;
        submit({job}, 30000);
        char detail[80];
        std::snprintf(detail, sizeof detail, "status %04X, %d cycles", job->status_seen,
                      static_cast<int>(job->done_cycle - job->transfer_cycle));
        end_case(detail);
    }
}

void Bench::test_random()
{
    begin_case("random errors, up to 16 per interleave, random grants and done stalls");
    std::vector<Job*> jobs;
    int corrected = 0;
    for (double probability : {0.6, 0.35, 1.0, 0.8})
    for (int n = 0; n < 10; ++n) {
        grant_ = {probability, 0};
        jobs.push_back(random_job("random" + std::to_string(n) + " grant " + std::to_string(probability),
                                  [&](Bytes& stream) {
            for (int j = 0; j < format::interleaves; ++j)
                add_interleave_errors(random_, stream, j, uniform(0, 16));
        }));
        jobs.back()->commit_delay = uniform(0, 3);
        jobs.back()->dest_delay = uniform(0, 300);
        if (n % 5 == 4) {
            submit(jobs, jobs.size() * 14000);
            for (Job* job : jobs)
                corrected += job->status.corrected;
            jobs.clear();
        }
    }
    end_case("40 sectors, " + std::to_string(corrected) + " symbols corrected");
}

void Bench::test_full_weight()
{
    begin_case("16 errors in every interleave");
    grant_ = {0.8, 0};
    std::vector<Job*> jobs;
    for (int n = 0; n < 4; ++n)
        jobs.push_back(random_job("full" + std::to_string(n), [&](Bytes& stream) {
            for (int j = 0; j < format::interleaves; ++j)
                add_interleave_errors(random_, stream, j, 16);
        }));
    submit(jobs, 4 * 12000);
    for (Job* job : jobs)
        if (job->status.corrected != 304)
            fail(job->name + ": model corrected " + std::to_string(job->status.corrected));
    end_case();
}

void Bench::test_bursts()
{
    begin_case("304-byte bursts anywhere in the stream");
    grant_ = {0.7, 0};
    std::vector<Job*> jobs;
    std::vector<int> starts = {0, stream_bytes - 304, 4104 - 304, 4096 - 150, 4104 - 1};
    while (starts.size() < 8)
        starts.push_back(uniform(0, stream_bytes - 304));
    for (int start : starts)
        jobs.push_back(random_job("burst@" + std::to_string(start),
                                  [&, start](Bytes& stream) { add_burst(random_, stream, start, 304); }));
    submit(jobs, jobs.size() * 12000);
    for (Job* job : jobs)
        if (job->status.uncorrectable || job->status.corrected != 304)
            fail(job->name + ": model result differs from a corrected burst");
    end_case(std::to_string(jobs.size()) + " bursts");
}

void Bench::test_uncorrectable()
{
    begin_case("17 errors in one interleave, delivered uncorrected");
    grant_ = {0.7, 0};
    std::vector<Job*> jobs;
    for (int n = 0; n < 6; ++n) {
        int bad = uniform(0, 18);
        int others = n < 3 ? uniform(0, 16) : 0;
        jobs.push_back(random_job("t+1 in " + std::to_string(bad), [&, bad, others](Bytes& stream) {
            for (int j = 0; j < format::interleaves; ++j)
                add_interleave_errors(random_, stream, j, j == bad ? 17 : others);
        }));
    }
    jobs.push_back(random_job("305-byte burst", [&](Bytes& stream) {
        add_burst(random_, stream, uniform(0, stream_bytes - 305), 305);
    }));
    submit(jobs, jobs.size() * 12000);
    for (Job* job : jobs)
        if (!job->status.uncorrectable)
            fail(job->name + ": the model corrected it");
    end_case();
}

void Bench::test_mismatch()
{
    begin_case("LBA mismatch");
    grant_ = {0.7, 0};
    std::vector<Job*> jobs;
    jobs.push_back(random_job("mismatch clean", nullptr, true));
    jobs.push_back(random_job("mismatch with errors", [&](Bytes& stream) {
        for (int j = 0; j < format::interleaves; ++j)
            add_interleave_errors(random_, stream, j, uniform(0, 8));
    }, true));
    jobs.push_back(random_job("tag error corrected", [&](Bytes& stream) {
        for (int i = 4096; i < 4100; ++i)
            stream[i] ^= random_nonzero(random_);
    }));
    jobs.push_back(random_job("mismatch uncorrectable", [&](Bytes& stream) {
        add_interleave_errors(random_, stream, 4, 17);
    }, true));
    jobs.push_back(random_job("high LBA bits only", nullptr));
    jobs.back()->lba ^= std::uint64_t(0xA5A5) << 32;
    submit(jobs, jobs.size() * 12000);
    if (!jobs[0]->status.lba_mismatch || !jobs[1]->status.lba_mismatch || jobs[2]->status.lba_mismatch ||
        !jobs[3]->status.lba_mismatch || jobs[4]->status.lba_mismatch)
        fail("model flags differ from the case set-up");
    end_case();
}

// Sectors at the media pitch, each filled while the one before it decodes
void Bench::test_media_rate()
{
    begin_case("back-to-back sectors at the media rate, both pages in use");
    grant_ = {0, 3};
    std::vector<Job*> jobs;
    std::uint64_t start = nrz_cycle_ + 10;
    for (int n = 0; n < 10; ++n) {
        jobs.push_back(random_job("stream" + std::to_string(n), [&](Bytes& stream) {
            for (int j = 0; j < format::interleaves; ++j)
                add_interleave_errors(random_, stream, j, n % 2 ? 16 : uniform(0, 16));
        }));
        jobs.back()->start_not_before = start + n * media_pitch;
        jobs.back()->keep_media_rate = true;
        jobs.back()->dest_delay = uniform(0, 40);
    }
    done_ready_probability_ = 0.9;
    submit(jobs, 12 * sector_cycles + 8000);
    done_ready_probability_ = 0.5;
    int worst = 0;
    for (Job* job : jobs)
        worst = std::max<int>(worst, static_cast<int>(job->done_cycle - job->transfer_cycle));
    end_case("10 sectors, a grant every third cycle, slowest " + std::to_string(worst) + " cycles");
}

// Both pages committed before any destination, then a third fill
void Bench::test_both_pages()
{
    begin_case("both pages committed, a third fill dropped");
    grant_ = {0.7, 0};
    Job* first = random_job("page A", nullptr);
    Job* second = random_job("page B", [&](Bytes& stream) { add_interleave_errors(random_, stream, 3, 9); });
    first->dest_delay = second->dest_delay = 1000000;
    fills_.push_back(first);
    fills_.push_back(second);
    run_until([&] { return second->fill_ended; }, 20000);
    idle(50);
    if (dut_->page_available)
        fail("page_available high with both pages committed");
    if (accepted_waiting_ != 2)
        fail("the formatter model did not commit both pages");

    // the third fill waits for page_available, so force its writes
    Bytes junk = random_bytes(random_, stream_bytes);
    int index = 0;
    while (index <= stream_bytes) {
        std::uint64_t before = nrz_cycle_;
        advance();
        if (nrz_cycle_ == before)
            continue;
        if (index < stream_bytes) {
            dut_->page_wr_en = 1;
            dut_->page_wr_index = index;
            dut_->page_wr_data = junk[index];
        }
        dut_->page_commit = index == stream_bytes - 1;
        ++index;
        dut_->eval();
    }
    if (dut_->page_available)
        fail("page_available rose without a destination");

    // now give both destinations
    first->dest_delay = second->dest_delay = 0;
    dests_.push_back(first);
    dests_.push_back(second);
    run_until([&] { return first->done && second->done; }, 30000);
    if (!first->done || !second->done)
        fail("pages A and B not both decoded");
    run_until([&] { return dut_->page_available; }, 500);
    if (!dut_->page_available)
        fail("page_available low after both pages were drained");
    idle(200);
    if (dut_->dest_ready)
        fail("dest_ready high after the dropped third fill");
    end_case();
}

void Bench::test_cut_fills()
{
    begin_case("cut fills and a restarted fill are never paired");
    grant_ = {0.7, 0};

    // a fill that stops short, committed anyway
    Job* cut = random_job("cut at 3000", nullptr);
    cut->has_dest = false;
    cut->write_count = 3000;
    Job* probe = random_job("probe", nullptr);
    probe->has_fill = false;
    probe->withdraw_after = 3000;
    submit({cut, probe}, 20000);

    // one write short of a sector
    Job* short_fill = random_job("4711 writes", nullptr);
    short_fill->has_dest = false;
    short_fill->write_count = stream_bytes - 1;
    Job* probe2 = random_job("probe 2", nullptr);
    probe2->has_fill = false;
    probe2->withdraw_after = 3000;
    submit({short_fill, probe2}, 20000);

    // restart at index 0 after 2000 bytes, which must commit the second pass
    Job* restarted = random_job("restarted", [&](Bytes& stream) {
        add_interleave_errors(random_, stream, 11, 5);
    });
    restarted->restart_at = 2000;
    restarted->write_count = stream_bytes;
    Job* after = random_job("after the cut", nullptr);
    after->commit_delay = 7;
    submit({restarted, after}, 30000);
    end_case();
}

void Bench::test_timing()
{
    struct Setting {
        std::string label;
        GrantPolicy grant;
        bool limit;
    };
    std::vector<Setting> settings = {
        {"a grant every cycle", {1.0, 0}, true},
        {"a grant every third cycle", {0, 3}, true},
        {"a grant every fourth cycle", {0, 4}, false},
    };
    struct Load {
        std::string label;
        std::function<void(Bytes&)> errors;
    };
    std::vector<Load> loads = {
        {"clean", nullptr},
        {"137 corrections", [&](Bytes& stream) {
             for (int j = 0; j < format::interleaves; ++j)
                 add_interleave_errors(random_, stream, j, j % 17);
         }},
        {"304 corrections, 16 per interleave", [&](Bytes& stream) {
             for (int j = 0; j < format::interleaves; ++j)
                 add_interleave_errors(random_, stream, j, 16);
         }},
        {"304 corrections, one burst", [&](Bytes& stream) {
             add_burst(random_, stream, uniform(0, stream_bytes - 304), 304);
         }},
        {"uncorrectable", [&](Bytes& stream) { add_interleave_errors(random_, stream, 0, 17); }},
    };
    done_ready_probability_ = 1.0;
    for (const Setting& setting : settings) {
        begin_case("decode time, " + setting.label);
        grant_ = setting.grant;
        std::string summary;
        for (const Load& load : loads) {
            int worst = 0;
            for (int n = 0; n < 2; ++n) {
                Job* job = random_job(load.label, load.errors);
                submit({job}, 12000);
                int cycles = static_cast<int>(job->done_cycle - job->transfer_cycle);
                worst = std::max(worst, cycles);
            }
            char line[200];
            std::snprintf(line, sizeof line, "| %s | %s | %d | %.0f %% |", setting.label.c_str(),
                          load.label.c_str(), worst, 100.0 * worst / sector_cycles);
            timing_lines_.push_back(line);
            std::printf("  %s: %d cycles, %.0f %% of %d\n", load.label.c_str(), worst,
                        100.0 * worst / sector_cycles, sector_cycles);
            if (setting.limit && worst >= sector_cycles)
                fail(load.label + " takes " + std::to_string(worst) + " cycles, over the sector time");
        }
        end_case(setting.limit ? "" : "reported only");
    }
    done_ready_probability_ = 0.5;
}

// nrz reset in the middle of a fill, the formatter resuming after it
void Bench::test_reset_nrz_fill()
{
    begin_case("nrz reset alone in the middle of a fill");
    grant_ = {0.7, 0};
    for (int n = 0; n < 3; ++n) {
        Job* cut = random_job("fill cut by nrz reset", nullptr);
        Job* next = random_job("fill after nrz reset", [&](Bytes& stream) {
            add_interleave_errors(random_, stream, 2, 16);
        });
        fills_.push_back(cut);
        dests_.push_back(cut);
        int at = uniform(1, stream_bytes - 2);
        run_until([&] { return filling_ == cut && fill_written_ >= at; }, 20000);
        nrz_reset_left_ = uniform(2, 6);
        submit({next}, 30000);
        if (!cut->withdrawn || cut->transferred)
            fail("the cut fill was paired with its destination");
        idle(100);
    }
    end_case();
}

// nrz reset while a sector is in hand, at any point of its decode
void Bench::test_reset_nrz_decode()
{
    begin_case("nrz reset alone during decodes");
    grant_ = {0.7, 0};
    int faults = 0;
    int completed = 0;
    for (int n = 0; n < 12; ++n) {
        Job* job = random_job("decode hit by nrz reset", [&](Bytes& stream) {
            for (int j = 0; j < format::interleaves; ++j)
                add_interleave_errors(random_, stream, j, n >= 8 ? 16 : uniform(0, 16));
        });
        fills_.push_back(job);
        dests_.push_back(job);
        run_until([&] { return job->transferred; }, 20000);

        // the last four aim at the corrections, after the last Chien search
        int delay = n < 4 ? uniform(0, 2400) : n < 8 ? uniform(2400, 4200) : uniform(2560, 2800);
        idle(delay);
        if (job->done)
            continue;
        nrz_reset_left_ = uniform(2, 6);
        job->accept_fault = true;
        run_until([&] { return job->done; }, 12000);
        if (!job->done)
            fail("sector in hand never finished after the nrz reset");
        else if (job->status_seen == fault_status)
            ++faults;
        else
            ++completed;
        Job* next = random_job("after nrz reset", nullptr);
        submit({next}, 30000);
    }
    end_case(std::to_string(faults) + " reported 0x1200, " + std::to_string(completed) +
             " completed with their own status");
}

// nrz reset after the sector read its whole page, which must complete
void Bench::test_reset_nrz_late()
{
    begin_case("nrz reset alone after the page was read");
    for (int n = 0; n < 4; ++n) {
        Job* job = random_job("nrz reset late", [&](Bytes& stream) {
            for (int j = 0; j < format::interleaves; ++j)
                add_interleave_errors(random_, stream, j, uniform(0, 16));
        });
        job->must_complete = true;
        fills_.push_back(job);
        dests_.push_back(job);
        if (n < 2) {
            // done held until after the reset
            grant_ = {0.7, 0};
            done_ready_probability_ = 0.0;
            run_until([&] { return job->done_seen; }, 20000);
        } else {
            // the 16-word FIFO holds the rest of the sector
            grant_ = {0, 16};
            run_until([&] { return job->write_total >= slot_words - 8; }, 40000);
        }
        nrz_reset_left_ = uniform(2, 6);
        idle(100);
        done_ready_probability_ = 0.5;
        run_until([&] { return job->done; }, 20000);
        if (!job->done)
            fail("sector never finished after the late nrz reset");
        Job* next = random_job("after late nrz reset", nullptr);
        grant_ = {0.7, 0};
        submit({next}, 30000);
    }
    end_case();
}

// nrz reset while a committed page waits for its destination
void Bench::test_reset_nrz_waiting()
{
    begin_case("nrz reset alone with a committed page waiting");
    grant_ = {0.7, 0};
    Job* job = random_job("waiting page", nullptr);
    job->dest_delay = 1000000;
    fills_.push_back(job);
    dests_.push_back(job);
    run_until([&] { return job->fill_ended; }, 20000);
    idle(30);
    nrz_reset_left_ = 3;
    idle(60);
    if (!job->withdrawn)
        fail("destination of the dropped page not withdrawn");
    Job* probe = random_job("probe", nullptr);
    probe->has_fill = false;
    probe->withdraw_after = 2000;
    Job* next = random_job("after the dropped page", nullptr);
    submit({probe, next}, 30000);
    end_case();
}

// core90 reset during a decode, no status may follow
void Bench::test_reset_core_decode()
{
    begin_case("core90 reset alone during decodes");
    grant_ = {0.7, 0};
    for (int n = 0; n < 6; ++n) {
        Job* job = random_job("decode hit by core90 reset", [&](Bytes& stream) {
            for (int j = 0; j < format::interleaves; ++j)
                add_interleave_errors(random_, stream, j, uniform(0, 16));
        });
        fills_.push_back(job);
        dests_.push_back(job);
        run_until([&] { return job->transferred; }, 20000);
        idle(uniform(1, 4000));
        if (job->done)
            continue;
        core_reset_left_ = uniform(2, 6);
        run_until([&] { return dut_->page_available && !dut_->rst_core; }, 1000);
        idle(700);
        if (job->done)
            fail("status reported for the sector cut by the core90 reset");
        Job* next = random_job("after core90 reset", [&](Bytes& stream) {
            add_interleave_errors(random_, stream, 9, 16);
        });
        submit({next}, 30000);
    }
    end_case();
}

// core90 reset while the formatter fills, which must not be committed
void Bench::test_reset_core_fill()
{
    begin_case("core90 reset alone in the middle of a fill");
    grant_ = {0.7, 0};
    for (int n = 0; n < 3; ++n) {
        Job* cut = random_job("fill cut by core90 reset", nullptr);
        cut->has_dest = false;
        fills_.push_back(cut);
        int at = uniform(1, stream_bytes - 40);
        run_until([&] { return filling_ == cut && fill_written_ >= at; }, 20000);
        core_reset_left_ = uniform(2, 6);
        run_until([&] { return cut->fill_ended; }, 20000);
        if (!cut->saw_unavailable)
            fail("page_available stayed high through the core90 reset");
        Job* probe = random_job("probe", nullptr);
        probe->has_fill = false;
        probe->withdraw_after = 2000;
        Job* next = random_job("fill after core90 reset", nullptr);
        submit({probe, next}, 30000);
    }
    end_case();
}

int Bench::run_all()
{
    reset_both();
    begin_case("reset state");
    if (!dut_->page_available || dut_->dest_ready || dut_->done_valid || dut_->buf_wr_req)
        fail("outputs after reset differ from idle");
    end_case();

    test_vectors();
    test_random();
    test_full_weight();
    test_bursts();
    test_uncorrectable();
    test_mismatch();
    test_cut_fills();
    test_both_pages();
    test_media_rate();
    test_timing();
    test_reset_nrz_fill();
    test_reset_nrz_decode();
    test_reset_nrz_waiting();
    test_reset_nrz_late();
    test_reset_core_decode();
    test_reset_core_fill();

    std::printf("decoder: decode time in core90 cycles, sector time %d\n", sector_cycles);
    for (const std::string& line : timing_lines_)
        std::printf("  %s\n", line.c_str());
    std::printf("decoder: %d passed, %d failed\n", passed_, failed_);
    return failed_ == 0 ? 0 : 1;
}

}

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    std::uint64_t seed = 1;
    std::string coverage = "coverage.dat";
    std::string vectors = "tests/cases/code";
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--seed" && i + 1 < argc)
            seed = std::strtoull(argv[++i], nullptr, 0);
        else if (arg == "--coverage" && i + 1 < argc)
            coverage = argv[++i];
        else if (arg == "--vectors" && i + 1 < argc)
            vectors = argv[++i];
    }
    std::printf("decoder: seed %llu\n", static_cast<unsigned long long>(seed));
    // write the coverage while the model that holds its counters still exists
    Bench bench(seed, vectors);
    int result = bench.run_all();
#if VM_COVERAGE
    Verilated::threadContextp()->coveragep()->write(coverage.c_str());
#endif
    return result;
}
