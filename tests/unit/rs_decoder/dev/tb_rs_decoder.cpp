// Decoder smoke test

#include "Vrs_decoder.h"
#include "Vrs_decoder___024root.h"
#include "verilated.h"

#include "sector_code.hpp"
#include "patterns.hpp"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

using namespace sector_code;

namespace {

constexpr std::uint64_t nrz_half_ps = 6250;
constexpr std::uint64_t core_half_ps = 5556;
constexpr int sector_cycles = 5310;

struct Expected {
    std::string name;
    std::uint64_t lba = 0;
    int slot = 0;
    Bytes payload;
    SectorStatus status;
    bool fault = false;

    // per interleave, from the model: locator degree L, root count, failure code
    std::vector<int> degree;
    std::vector<int> roots;
    std::vector<int> failure;
};

struct Fill {
    std::string name;
    Bytes stream;
    int stop_after = -1;
    bool commit = true;
};

int failures = 0;

void fail(const std::string& text)
{
    std::printf("FAIL %s\n", text.c_str());
    ++failures;
}

class Bench {
public:
    explicit Bench(std::uint64_t seed) : random_(seed)
    {
        context_ = std::make_unique<VerilatedContext>();
        dut_ = std::make_unique<Vrs_decoder>(context_.get());
        dut_->rst_nrz = 1;
        dut_->rst_core = 1;
        dut_->eval();
        run_core(4);
        dut_->rst_nrz = 0;
        dut_->rst_core = 0;
        run_core(8);
    }

    // media side: a fill is written byte by byte, back to back when streaming
    void queue_fill(const Fill& fill) { fills_.push_back(fill); }

    // media sequencer side: the next destination
    void queue_dest(const Expected& expected) { dests_.push_back(expected); }

    void drop_dest()
    {
        if (!dests_.empty()) {
            std::printf("  dropping the destination of %s\n", dests_.front().name.c_str());
            dests_.pop_front();
        }
    }

    bool idle() const { return fills_.empty() && fill_pos_ < 0 && dests_.empty() && flight_.empty(); }

    void run_core(int cycles)
    {
        const std::uint64_t stop = core_cycle_ + cycles;
        while (core_cycle_ < stop)
            step();
    }

    bool run_until_idle(int limit)
    {
        const std::uint64_t stop = core_cycle_ + limit;
        while (!idle() && core_cycle_ < stop)
            step();
        if (!idle())
            fail("time-out with " + std::to_string(flight_.size()) + " sectors in flight");
        return idle();
    }

    void pulse_nrz_reset(int cycles)
    {
        dut_->rst_nrz = 1;
        dut_->eval();
        nrz_reset_left_ = cycles;
        fill_pos_ = -1;
        commit_pending_ = false;
        dut_->page_wr_en = 0;
        dut_->page_commit = 0;
    }

    void pulse_core_reset(int cycles)
    {
        dut_->rst_core = 1;
        dut_->eval();
        core_reset_left_ = cycles;
        flight_.clear();
        completed_at_reset_ = completed_;
    }

    void set_streaming(bool on) { streaming_ = on; }
    void set_grant_rate(int percent) { grant_percent_ = percent; }
    int overruns() const { return overruns_; }
    int completed() const { return completed_; }
    int completed_since_reset() const { return completed_ - completed_at_reset_; }
    int worst_cycles() const { return worst_cycles_; }
    int stage_checks() const { return stage_checks_; }
    int last_cycles() const { return last_cycles_; }
    std::uint64_t core_cycle() const { return core_cycle_; }
    bool in_flight() const { return !flight_.empty(); }
    unsigned state() const { return dut_->rootp->rs_decoder__DOT__state; }

private:
    void step()
    {
        const bool nrz_edge = next_nrz_ <= next_core_;
        const std::uint64_t now = nrz_edge ? next_nrz_ : next_core_;
        context_->time(now);
        if (nrz_edge) {
            nrz_level_ = !nrz_level_;
            next_nrz_ += nrz_half_ps;
            if (nrz_level_)
                nrz_before_edge();
            dut_->clk_nrz = nrz_level_;
            dut_->eval();
            if (nrz_level_)
                nrz_after_edge();
        } else {
            core_level_ = !core_level_;
            next_core_ += core_half_ps;
            if (core_level_)
                core_before_edge();
            dut_->clk_core = core_level_;
            dut_->eval();
            if (core_level_) {
                ++core_cycle_;
                core_after_edge();
            }
        }
        dut_->eval();
    }

    void nrz_before_edge()
    {
        nrz_available_ = dut_->page_available;
    }

    void nrz_after_edge()
    {
        if (nrz_reset_left_ > 0 && --nrz_reset_left_ == 0)
            dut_->rst_nrz = 0;

        dut_->page_wr_en = 0;
        dut_->page_commit = 0;
        if (dut_->rst_nrz)
            return;

        if (commit_pending_) {
            dut_->page_commit = 1;
            commit_pending_ = false;
            gap_ = 8;
            return;
        }
        if (fill_pos_ < 0) {
            if (gap_ > 0) {
                --gap_;
                return;
            }
            if (fills_.empty())
                return;
            if (!nrz_available_) {
                if (streaming_ && !waiting_) {
                    ++overruns_;
                    fail("no free page at the start of " + fills_.front().name);
                }
                waiting_ = true;
                return;
            }
            waiting_ = false;
            current_ = fills_.front();
            fills_.pop_front();
            fill_pos_ = 0;
        }
        dut_->page_wr_en = 1;
        dut_->page_wr_index = fill_pos_;
        dut_->page_wr_data = current_.stream[fill_pos_];
        ++fill_pos_;
        const int stop = current_.stop_after >= 0 ? current_.stop_after : STREAM;
        if (fill_pos_ >= stop) {
            fill_pos_ = -1;
            if (current_.commit)
                commit_pending_ = true;
            else
                gap_ = 8;
        }
    }

    void core_before_edge()
    {
        accept_ = dut_->dest_valid && dut_->dest_ready;
        write_ = dut_->buf_wr_req && dut_->buf_wr_gnt;
        done_ = dut_->done_valid && dut_->done_ready;
        if (write_) {
            write_slot_ = dut_->buf_wr_slot;
            write_addr_ = dut_->buf_wr_addr;
            write_data_ = dut_->buf_wr_data;
        }
        done_status_ = dut_->done_status;
        done_seen_ = dut_->done_valid;

        auto* root = dut_->rootp;
        solver_ = root->rs_decoder__DOT__ribm_take;
        solver_interleave_ = root->rs_decoder__DOT__ribm_interleave;
        solver_degree_ = root->rs_decoder__DOT__ribm_degree;
        solver_fail_ = root->rs_decoder__DOT__ribm_degree_fail;
        verdict_ = root->rs_decoder__DOT__final_valid;
        verdict_interleave_ = root->rs_decoder__DOT__final_interleave;
        verdict_count_ = root->rs_decoder__DOT__final_count;
        verdict_fail_ = root->rs_decoder__DOT__final_fail;
    }

    // compare the solver's degree and the Chien verdict of each interleave
    void check_stages()
    {
        if (flight_.empty() || flight_.front().expected.degree.empty())
            return;
        const Expected& expected = flight_.front().expected;
        if (solver_) {
            const int j = solver_interleave_;
            const int degree = expected.degree[j];
            const bool want_fail = degree > format::t;
            if (solver_fail_ != want_fail || (!want_fail && static_cast<int>(solver_degree_) != degree))
                fail(expected.name + ": interleave " + std::to_string(j) + " degree " + std::to_string(solver_degree_)
                     + (solver_fail_ ? " (over t)" : "") + ", model L = " + std::to_string(degree));
            ++stage_checks_;
        }
        if (verdict_) {
            const int j = verdict_interleave_;
            if (static_cast<int>(verdict_count_) != expected.roots[j] || verdict_fail_ != (expected.failure[j] != 0))
                fail(expected.name + ": interleave " + std::to_string(j) + " found " + std::to_string(verdict_count_)
                     + " roots" + (verdict_fail_ ? " and failed" : "") + ", model " + std::to_string(expected.roots[j])
                     + " roots, failure code " + std::to_string(expected.failure[j]));
            ++stage_checks_;
        }
    }

    void core_after_edge()
    {
        if (core_reset_left_ > 0 && --core_reset_left_ == 0)
            dut_->rst_core = 0;

        if (accept_ && !dests_.empty()) {
            Flight flight;
            flight.expected = dests_.front();
            flight.start = core_cycle_;
            flight.words.assign(514, 0);
            flight.written.assign(514, 0);
            dests_.pop_front();
            flight_.push_back(flight);
        }
        check_stages();
        if (write_)
            record_write();
        if (done_seen_ && !flight_.empty() && flight_.front().done_at == 0)
            flight_.front().done_at = core_cycle_;
        if (done_)
            finish_sector();

        dut_->dest_valid = !dests_.empty() && !dut_->rst_core;
        if (!dests_.empty()) {
            dut_->dest_slot = dests_.front().slot;
            dut_->dest_lba = dests_.front().lba;
        }
        dut_->buf_wr_gnt = dut_->buf_wr_req && (random_() % 100) < static_cast<unsigned>(grant_percent_);
        dut_->done_ready = (random_() % 4) != 0;
    }

    void record_write()
    {
        if (flight_.empty()) {
            fail("buffer write with no sector in flight");
            return;
        }
        Flight& flight = flight_.front();
        if (static_cast<int>(write_slot_) != flight.expected.slot)
            fail(flight.expected.name + ": write to slot " + std::to_string(write_slot_));
        if (write_addr_ >= 514) {
            fail(flight.expected.name + ": write beyond the side record");
            return;
        }
        if (write_addr_ != flight.next_addr)
            fail(flight.expected.name + ": word " + std::to_string(write_addr_) + " out of order");
        flight.next_addr = write_addr_ + 1;
        flight.words[write_addr_] = write_data_;
        ++flight.written[write_addr_];
    }

    void finish_sector()
    {
        if (flight_.empty()) {
            fail("done with no sector in flight");
            return;
        }
        Flight flight = flight_.front();
        flight_.pop_front();
        const Expected& expected = flight.expected;
        const int cycles = static_cast<int>(flight.done_at - flight.start);
        last_cycles_ = cycles;
        if (cycles > worst_cycles_)
            worst_cycles_ = cycles;
        ++completed_;

        const std::uint16_t status = done_status_;
        if (expected.fault) {
            const bool ok = (status & (1u << 9)) && (status & (1u << 12));
            std::printf("  %-34s status %04x after %d cycles, fault expected\n", expected.name.c_str(), status, cycles);
            if (!ok)
                fail(expected.name + ": fault status missing");
            return;
        }

        std::uint16_t want = static_cast<std::uint16_t>(expected.status.corrected);
        if (expected.status.uncorrectable)
            want |= 1u << 9;
        if (expected.status.lba_mismatch)
            want |= 1u << 10;
        std::printf("  %-34s status %04x (corrected %3d, worst %2d%s%s) after %d cycles\n", expected.name.c_str(),
                    status, expected.status.corrected, expected.status.worst,
                    expected.status.uncorrectable ? ", uncorrectable" : "",
                    expected.status.lba_mismatch ? ", LBA mismatch" : "", cycles);
        if (status != want)
            fail(expected.name + ": status " + hex(status) + ", expected " + hex(want));

        int bad_words = 0;
        for (int w = 0; w < 514; ++w) {
            if (flight.written[w] != 1) {
                fail(expected.name + ": word " + std::to_string(w) + " written " + std::to_string(flight.written[w]) + " times");
                return;
            }
        }
        for (int w = 0; w < 512; ++w) {
            std::uint64_t word = 0;
            for (int b = 7; b >= 0; --b)
                word = (word << 8) | expected.payload[8 * w + b];
            if (flight.words[w] != word && bad_words++ < 4)
                fail(expected.name + ": data word " + std::to_string(w) + " " + hex(flight.words[w]) + ", expected " + hex(word));
        }
        std::uint64_t tag = 0;
        std::uint64_t guard = 0;
        for (int b = 3; b >= 0; --b) {
            tag = (tag << 8) | expected.payload[4096 + b];
            guard = (guard << 8) | expected.payload[4100 + b];
        }
        const std::uint64_t side0 = (static_cast<std::uint64_t>(want) << 48) | ((expected.lba >> 32 & 0xFFFF) << 32) | tag;
        const std::uint64_t side1 = (static_cast<std::uint64_t>(expected.status.worst) << 32) | guard;
        if (flight.words[512] != side0)
            fail(expected.name + ": side word 512 " + hex(flight.words[512]) + ", expected " + hex(side0));
        if (flight.words[513] != side1)
            fail(expected.name + ": side word 513 " + hex(flight.words[513]) + ", expected " + hex(side1));
    }

    static std::string hex(std::uint64_t value)
    {
        char text[24];
        std::snprintf(text, sizeof text, "%llx", static_cast<unsigned long long>(value));
        return text;
    }

    struct Flight {
        Expected expected;
        std::uint64_t start = 0;
        std::uint64_t done_at = 0;
        unsigned next_addr = 0;
        std::vector<std::uint64_t> words;
        std::vector<int> written;
    };

    static constexpr int STREAM = format::stream_bytes;

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vrs_decoder> dut_;
    Random random_;
    std::uint64_t next_nrz_ = nrz_half_ps;
    std::uint64_t next_core_ = core_half_ps;
    bool nrz_level_ = false;
    bool core_level_ = false;
    std::uint64_t core_cycle_ = 0;

    std::deque<Fill> fills_;
    Fill current_;
    int fill_pos_ = -1;
    int gap_ = 0;
    bool commit_pending_ = false;
    bool nrz_available_ = false;
    bool waiting_ = false;
    bool streaming_ = false;
    int overruns_ = 0;
    int nrz_reset_left_ = 0;
    int core_reset_left_ = 0;

    std::deque<Expected> dests_;
    std::deque<Flight> flight_;
    bool accept_ = false;
    bool write_ = false;
    bool done_ = false;
    bool done_seen_ = false;
    unsigned write_slot_ = 0;
    unsigned write_addr_ = 0;
    std::uint64_t write_data_ = 0;
    std::uint16_t done_status_ = 0;
    bool solver_ = false;
    unsigned solver_interleave_ = 0;
    unsigned solver_degree_ = 0;
    bool solver_fail_ = false;
    bool verdict_ = false;
    unsigned verdict_interleave_ = 0;
    unsigned verdict_count_ = 0;
    bool verdict_fail_ = false;
    int stage_checks_ = 0;
    int grant_percent_ = 70;
    int completed_ = 0;
    int completed_at_reset_ = 0;
    int worst_cycles_ = 0;
    int last_cycles_ = 0;
};

// one committed vector from tests/cases/code
std::vector<std::uint32_t> read_hex(const std::string& path)
{
    std::ifstream file(path);
    if (!file)
        throw std::runtime_error("cannot open " + path);
    std::vector<std::uint32_t> values;
    std::string line;
    while (std::getline(file, line)) {
        if (line.empty() || line[0] == '/')
            continue;
        values.push_back(static_cast<std::uint32_t>(std::stoul(line, nullptr, 16)));
    }
    return values;
}

void vector_case(const std::string& directory, int index, int slot, Fill& fill, Expected& expected)
{
    const std::string stem = directory + "/sector" + std::to_string(index);
    const auto stream = read_hex(stem + "_stream.hex");
    const auto error = read_hex(stem + "_error.hex");
    const auto payload = read_hex(stem + "_payload.hex");
    const auto status = read_hex(stem + "_status.hex");
    const auto stages = read_hex(stem + "_stages.hex");
    if (stream.size() != 4712 || error.size() != 4712 || payload.size() != 4104 || status.size() != 5
        || stages.size() != 19 * 118)
        throw std::runtime_error("malformed vector " + stem);
    fill.name = "vector sector" + std::to_string(index);
    fill.stream.resize(4712);
    for (int i = 0; i < 4712; ++i)
        fill.stream[i] = static_cast<Byte>(stream[i] ^ error[i]);
    expected.name = fill.name;
    expected.lba = status[0];
    expected.slot = slot;
    expected.payload.assign(payload.begin(), payload.end());
    expected.status.corrected = static_cast<int>(status[1]);
    expected.status.worst = static_cast<int>(status[2]);
    expected.status.uncorrectable = status[3] != 0;
    expected.status.lba_mismatch = status[4] != 0;
    for (int j = 0; j < format::interleaves; ++j) {
        expected.degree.push_back(static_cast<int>(stages[118 * j + 83]));
        expected.roots.push_back(static_cast<int>(stages[118 * j + 84]));
        expected.failure.push_back(static_cast<int>(stages[118 * j + 85]));
    }
}

// a random sector through the model
void model_case(const SectorCode& code, Random& random, const std::string& name, int slot, const Bytes& errors,
                std::uint64_t lba, std::uint32_t tag, Fill& fill, Expected& expected, int replace_interleave = -1)
{
    const Bytes data = random_bytes(random, format::data_bytes);
    const Bytes stream = code.encode(SectorCode::make_payload(data, tag));
    Bytes received = stream;
    for (int i = 0; i < format::stream_bytes; ++i)
        received[i] ^= errors[i];
    if (replace_interleave >= 0)
        for (int m = 0; m < format::n; ++m)
            received[format::interleaves * m + replace_interleave] = errors[format::interleaves * m + replace_interleave];
    const SectorDecode decode = code.decode_stream(received, static_cast<std::uint32_t>(lba));
    fill = Fill{};
    expected = Expected{};
    fill.name = name;
    fill.stream = received;
    expected.name = name;
    expected.lba = lba;
    expected.slot = slot;
    expected.payload = decode.payload;
    expected.status = decode.status;
    for (const InterleaveDecode& interleave : decode.interleaves) {
        expected.degree.push_back(interleave.degree);
        expected.roots.push_back(static_cast<int>(interleave.roots.size()));
        expected.failure.push_back(static_cast<int>(interleave.failure));
    }
}

Bytes no_errors() { return Bytes(format::stream_bytes, 0); }

Bytes interleave_errors(Random& random, const std::vector<int>& counts)
{
    Bytes errors = no_errors();
    for (int j = 0; j < format::interleaves; ++j)
        for (int m : random_positions(random, format::n, counts[j]))
            errors[format::interleaves * m + j] = random_nonzero(random);
    return errors;
}

// random words in one interleave until the model fails one on the degree rule
Bytes degree_errors(const SectorCode& code, Random& random, int interleave, int tries, int& found_after)
{
    found_after = -1;
    for (int attempt = 0; attempt < tries; ++attempt) {
        const Bytes word = random_bytes(random, format::n);
        const InterleaveDecode decode = code.code().decode(word.data());
        if (decode.failure != Failure::degree_exceeds_t)
            continue;
        found_after = attempt + 1;
        Bytes errors = no_errors();
        for (int m = 0; m < format::n; ++m)
            errors[format::interleaves * m + interleave] = word[m];
        return errors;
    }
    return Bytes();
}

Bytes burst_errors(Random& random, int start, int length)
{
    Bytes errors = no_errors();
    for (int i = start; i < start + length && i < format::stream_bytes; ++i)
        errors[i] = random_nonzero(random);
    return errors;
}

}

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    std::string vectors = "tests/cases/code";
    std::uint64_t seed = 1;
    int random_sectors = 24;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        if (arg == "--vectors" && i + 1 < argc)
            vectors = argv[++i];
        else if (arg == "--seed" && i + 1 < argc)
            seed = std::stoull(argv[++i]);
        else if (arg == "--random" && i + 1 < argc)
            random_sectors = std::stoi(argv[++i]);
    }

    SectorCode code;
    Random random(seed);

    // committed vectors
    std::printf("vectors from %s\n", vectors.c_str());
    {
        Bench bench(seed);
        for (int index = 0; index < 6; ++index) {
            Fill fill;
            Expected expected;
            vector_case(vectors, index, index, fill, expected);
            bench.queue_fill(fill);
            bench.queue_dest(expected);
        }
        bench.run_until_idle(6 * 3 * sector_cycles);
        std::printf("  %d stage checks\n", bench.stage_checks());
    }

    // random patterns, streamed at the media rate
    std::printf("random sectors, back to back at the media rate, seed %llu\n", static_cast<unsigned long long>(seed));
    {
        Bench bench(seed + 1);
        bench.set_streaming(true);
        for (int n = 0; n < random_sectors; ++n) {
            Bytes errors;
            std::string name;
            const int kind = n % 6;
            if (kind == 0) {
                std::vector<int> counts(format::interleaves);
                for (int& count : counts)
                    count = static_cast<int>(random() % (format::t + 1));
                errors = interleave_errors(random, counts);
                name = "random up to t per interleave";
            } else if (kind == 1) {
                errors = interleave_errors(random, std::vector<int>(format::interleaves, format::t));
                name = "t in every interleave";
            } else if (kind == 2) {
                errors = burst_errors(random, static_cast<int>(random() % (format::stream_bytes - 304)), 304);
                name = "304-byte burst";
            } else if (kind == 3) {
                std::vector<int> counts(format::interleaves, 2);
                counts[random() % format::interleaves] = format::t + 1;
                errors = interleave_errors(random, counts);
                name = "t+1 in one interleave";
            } else if (kind == 4) {
                errors = burst_errors(random, static_cast<int>(random() % (format::stream_bytes - 305)), 305);
                name = "305-byte burst";
            } else {
                errors = no_errors();
                name = "clean";
            }
            const std::uint64_t lba = (random() & 0xFFFFFFFFFFFFull);
            const std::uint32_t tag = (n % 12 == 11) ? static_cast<std::uint32_t>(lba) ^ 0x100 : static_cast<std::uint32_t>(lba);
            Fill fill;
            Expected expected;
            model_case(code, random, name, n % 32, errors, lba, tag, fill, expected);
            bench.queue_fill(fill);
            bench.queue_dest(expected);
        }
        bench.run_until_idle(random_sectors * 2 * sector_cycles);
        std::printf("  %d sectors, worst %d cycles from destination to done (limit %d), %d overruns, %d stage checks\n",
                    bench.completed(), bench.worst_cycles(), sector_cycles, bench.overruns(), bench.stage_checks());
        if (bench.worst_cycles() >= sector_cycles)
            fail("a sector took longer than the media time");
    }

    // interleaves that fail on the degree rule
    std::printf("degree rule\n");
    {
        Bench bench(seed + 5);
        const int interleaves[2] = {0, 11};
        for (int c = 0; c < 2; ++c) {
            int found_after = -1;
            const Bytes word = degree_errors(code, random, interleaves[c], 20000, found_after);
            if (word.empty()) {
                fail("no degree failure found in 20000 random words");
                continue;
            }
            std::printf("  degree failure in interleave %d after %d random words\n", interleaves[c], found_after);
            Fill fill;
            Expected expected;
            model_case(code, random, "degree over t in interleave " + std::to_string(interleaves[c]), c, word,
                       300 + c, 300 + c, fill, expected, interleaves[c]);
            bench.queue_fill(fill);
            bench.queue_dest(expected);
        }
        bench.run_until_idle(6 * sector_cycles);
        std::printf("  %d stage checks\n", bench.stage_checks());
    }

    // slow buffer grants
    std::printf("clean and full sectors with grants one cycle in four\n");
    {
        Bench bench(seed + 2);
        bench.set_grant_rate(25);
        for (int n = 0; n < 2; ++n) {
            Fill fill;
            Expected expected;
            const Bytes errors = n ? interleave_errors(random, std::vector<int>(format::interleaves, format::t)) : no_errors();
            model_case(code, random, n ? "t everywhere, slow grants" : "clean, slow grants", 7, errors, 0x1234 + n,
                       0x1234 + n, fill, expected);
            bench.queue_fill(fill);
            bench.queue_dest(expected);
        }
        bench.run_until_idle(6 * sector_cycles);
    }

    // cut fills are never decoded
    std::printf("cut fills\n");
    {
        Bench bench(seed + 3);
        Fill fill;
        Expected expected;
        model_case(code, random, "fill cut without a commit", 1, no_errors(), 100, 100, fill, expected);
        fill.stop_after = 2000;
        fill.commit = false;
        bench.queue_fill(fill);
        Fill short_fill;
        Expected unused;
        model_case(code, random, "short fill with a commit", 1, no_errors(), 101, 101, short_fill, unused);
        short_fill.stop_after = 4711;
        bench.queue_fill(short_fill);
        model_case(code, random, "whole fill after two cut ones", 2, no_errors(), 102, 102, fill, expected);
        bench.queue_fill(fill);
        bench.queue_dest(expected);
        bench.run_until_idle(4 * sector_cycles);

        // an nrz reset in the middle of a fill
        model_case(code, random, "fill cut by an nrz reset", 3, no_errors(), 103, 103, fill, expected);
        bench.queue_fill(fill);
        bench.queue_dest(expected);
        bench.run_core(2500);
        std::printf("  nrz reset in the middle of a fill\n");
        bench.pulse_nrz_reset(6);
        bench.drop_dest();
        bench.run_core(50);
        model_case(code, random, "whole fill after the nrz reset", 4, no_errors(), 104, 104, fill, expected);
        bench.queue_fill(fill);
        bench.queue_dest(expected);
        bench.run_until_idle(4 * sector_cycles);
    }

    // resets under a sector being decoded
    std::printf("resets during decoding\n");
    {
        Bench bench(seed + 4);
        Fill fill;
        Expected expected;
        model_case(code, random, "nrz reset while decoding", 5, no_errors(), 200, 200, fill, expected);
        expected.fault = true;
        bench.queue_fill(fill);
        bench.queue_dest(expected);
        while (!bench.in_flight())
            bench.run_core(1);
        bench.run_core(700);
        std::printf("  nrz reset 700 cycles into the decode\n");
        bench.pulse_nrz_reset(4);
        bench.run_until_idle(2 * sector_cycles);

        model_case(code, random, "sector after the nrz reset", 6, interleave_errors(random, std::vector<int>(19, 3)),
                   201, 201, fill, expected);
        bench.queue_fill(fill);
        bench.queue_dest(expected);
        bench.run_until_idle(3 * sector_cycles);

        // the drain of a sector with corrections starts after about 2,800 cycles
        model_case(code, random, "nrz reset while draining", 9, interleave_errors(random, std::vector<int>(19, 8)),
                   204, 204, fill, expected);
        expected.fault = true;
        bench.queue_fill(fill);
        bench.queue_dest(expected);
        while (!bench.in_flight())
            bench.run_core(1);
        bench.run_core(3300);
        std::printf("  nrz reset 3300 cycles into the sector\n");
        bench.pulse_nrz_reset(4);
        bench.run_until_idle(2 * sector_cycles);

        // A short nrz reset while the last words wait for grants. The sector
        // completes, and the page order must survive for the next two.
        model_case(code, random, "nrz reset while finishing", 11, interleave_errors(random, std::vector<int>(19, 2)),
                   206, 206, fill, expected);
        bench.queue_fill(fill);
        bench.queue_dest(expected);
        bench.set_grant_rate(20);
        for (int wait = 0; bench.state() != 4 && wait < 3 * sector_cycles; ++wait)
            bench.run_core(1);
        if (bench.state() != 4)
            fail("the decoder never reached its last write phase");
        std::printf("  nrz reset while the last words wait for the buffer\n");
        bench.pulse_nrz_reset(2);
        bench.run_until_idle(2 * sector_cycles);
        bench.set_grant_rate(70);
        for (int n = 0; n < 2; ++n) {
            model_case(code, random, "sector " + std::to_string(n + 1) + " after that reset", 12 + n,
                       interleave_errors(random, std::vector<int>(19, 4)), 207 + n, 207 + n, fill, expected);
            bench.queue_fill(fill);
            bench.queue_dest(expected);
        }
        bench.run_until_idle(4 * sector_cycles);

        // the fill in progress is cut by the core reset and never decoded
        model_case(code, random, "fill cut by a core reset", 10, no_errors(), 205, 205, fill, expected);
        bench.queue_fill(fill);
        bench.run_core(2000);
        std::printf("  core reset in the middle of a fill\n");
        bench.pulse_core_reset(3);
        bench.run_core(4000);
        if (bench.in_flight() || bench.completed_since_reset())
            fail("a fill cut by a core reset was decoded");

        model_case(code, random, "core reset while decoding", 7, no_errors(), 202, 202, fill, expected);
        bench.queue_fill(fill);
        bench.queue_dest(expected);
        while (!bench.in_flight())
            bench.run_core(1);
        bench.run_core(3000);
        std::printf("  core reset 3000 cycles into the sector, its result is dropped\n");
        bench.pulse_core_reset(3);

        // a destination offered in the first cycle after the reset
        model_case(code, random, "sector after the core reset", 8, interleave_errors(random, std::vector<int>(19, 16)),
                   203, 203, fill, expected);
        bench.queue_dest(expected);

        // the nrz end of the page handshake takes the core reset at its own edges
        bench.run_core(12);
        bench.queue_fill(fill);
        bench.run_until_idle(4 * sector_cycles);
    }

    if (failures) {
        std::printf("rs_decoder smoke test: %d failures\n", failures);
        return 1;
    }
    std::printf("rs_decoder smoke test: pass\n");
    return 0;
}
