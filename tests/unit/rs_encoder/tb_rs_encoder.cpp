// Encoder unit testbench

#include "Vrs_encoder.h"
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
constexpr int read_latency = 3;
constexpr int page_latency = 2;
constexpr int source_index = stream_bytes;
constexpr int clearing_cycles = 608;
constexpr int sector_cycles = 5310;
constexpr int media_pitch = 4720;

struct Source {
    std::string name;
    int slot = 0;
    std::array<std::uint64_t, slot_words> words{};
    Bytes stream;
    int number = -1;

    // progress
    bool taken = false;
    std::uint64_t taken_cycle = 0;
    std::uint64_t taken_time = 0;
    int next_read = 0;
    int delivered = 0;
    std::uint64_t last_word_cycle = 0;
    bool src_done = false;
    std::uint64_t done_cycle = 0;
    bool ready_seen = false;
    std::uint64_t ready_time = 0;
    bool released = false;
    bool dropped = false;
};

struct ReadReturn {
    std::uint64_t cycle;
    std::uint64_t data;
};

struct PageRead {
    std::uint64_t cycle;
    int index;
};

class Bench {
public:
    Bench(std::uint64_t seed, const std::string& vectors, bool stale_reads)
        : random_(seed), vectors_(vectors), stale_reads_(stale_reads), dut_(std::make_unique<Vrs_encoder>())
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
    bool stale_reads_;
    std::unique_ptr<Vrs_encoder> dut_;
    SectorCode code_;

    std::uint64_t now_ = 0;
    int nrz_half_;
    int core_half_;
    std::uint64_t nrz_next_;
    std::uint64_t core_next_;
    bool nrz_level_ = false;
    bool core_level_ = false;
    std::uint64_t nrz_cycle_ = 0;
    std::uint64_t core_cycle_ = 0;

    int nrz_reset_left_ = 0;
    int core_reset_left_ = 0;
    int nrz_reset_cycles_ = 0;
    int core_reset_cycles_ = 0;
    std::uint64_t core_reset_end_ = 0;

    // media sequencer and buffer read models
    std::deque<Source*> sources_;
    Source* in_hand_ = nullptr;
    int source_count_ = 0;
    int hold_sources_ = 0;
    double grant_probability_ = 1.0;
    std::deque<ReadReturn> returns_;
    bool last_req_ = false;
    bool last_gnt_ = false;
    std::uint64_t last_slot_ = 0;
    std::uint64_t last_addr_ = 0;

    // formatter model
    std::deque<Source*> pages_;
    Source* reading_ = nullptr;
    std::vector<int> read_order_;
    std::size_t read_position_ = 0;
    std::deque<PageRead> page_reads_;
    int read_received_ = 0;
    int release_wait_ = -1;
    double read_gap_probability_ = 0.0;
    bool media_rate_ = false;
    std::uint64_t pulse_cycle_ = 0;
    bool junk_releases_ = false;
    bool last_ready_ = false;
    int release_age_ = 0;

    std::vector<std::unique_ptr<Source>> all_;
    int case_failures_ = 0;
    int passed_ = 0;
    int failed_ = 0;
    std::vector<int> ready_cycles_;
    std::vector<int> done_cycles_;
    std::vector<int> done_offsets_;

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

    void advance();
    void nrz_edge();
    void core_edge();
    bool run_until(const std::function<bool()>& condition, std::uint64_t core_cycles);
    void idle(std::uint64_t core_cycles) { run_until([] { return false; }, core_cycles); }

    Source* make_source(const std::string& name, const Bytes& payload);
    Source* random_source(const std::string& name);
    bool submit(const std::vector<Source*>& list, std::uint64_t timeout);
    bool wait(const std::vector<Source*>& list, std::uint64_t timeout);
    void begin_case(const std::string& name);
    void end_case(const std::string& detail = "");
    void start_page_read(Source* source);
    void drop_pages();

    void test_vectors();
    void test_random();
    void test_slow_formatter();
    void test_media_rate();
    void test_timing();
    void test_reset_core();
    void test_reset_nrz_fill();
    void test_reset_nrz_ready();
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

// Sources that a reset took from the formatter are never handed over
void Bench::drop_pages()
{
    for (Source* source : pages_)
        source->dropped = true;
    pages_.clear();
    reading_ = nullptr;
    page_reads_.clear();
    release_wait_ = -1;
}

void Bench::start_page_read(Source* source)
{
    reading_ = source;
    read_order_.clear();
    if (chance(0.5))
        read_order_.push_back(source_index);
    for (int i = 0; i < stream_bytes; ++i)
        read_order_.push_back(i);
    if (read_order_.front() != source_index)
        read_order_.push_back(source_index);
    if (chance(0.2))
        std::shuffle(read_order_.begin(), read_order_.end(), random_);
    read_position_ = 0;
    read_received_ = 0;
}

// Formatter model: read the oldest filled page and release it
void Bench::nrz_edge()
{
    bool ready = dut_->page_ready;
    std::uint8_t data = dut_->page_rd_data;
    bool in_reset = dut_->rst_nrz;

    nrz_reset_cycles_ = in_reset ? nrz_reset_cycles_ + 1 : 0;
    if (nrz_reset_cycles_ > 1 && ready)
        fail("page_ready high during the nrz reset");
    if (release_age_ > 0 && --release_age_ == 0 && ready && pages_.empty())
        fail("page_ready still high the cycle after the release of the only filled page");

    // the first rise of page_ready for a page
    if (ready && !last_ready_ && !in_reset) {
        if (pages_.empty())
            fail("page_ready rose with no encoded source outstanding");
        else if (!pages_.front()->src_done)
            fail(pages_.front()->name + ": page ready before its slot was read");
        else if (!pages_.front()->ready_seen) {
            pages_.front()->ready_seen = true;
            pages_.front()->ready_time = now_;
        }
    }
    last_ready_ = ready && !in_reset;

    // page byte returned two cycles after its index
    while (!page_reads_.empty() && page_reads_.front().cycle + page_latency <= nrz_cycle_) {
        PageRead read = page_reads_.front();
        page_reads_.pop_front();
        if (read.cycle + page_latency != nrz_cycle_ || !reading_)
            continue;
        Source* source = reading_;
        std::uint8_t want = read.index == source_index ? static_cast<std::uint8_t>(source->number)
                                                       : source->stream[read.index];
        if (data != want) {
            char text[160];
            std::snprintf(text, sizeof text, "%s: page byte %d is %02X, expected %02X", source->name.c_str(),
                          read.index, data, want);
            fail(text);
        }
        ++read_received_;
    }

    dut_->clk_nrz = 1;
    dut_->eval();
    ++nrz_cycle_;
    dut_->page_release = 0;

    // drive the nrz reset
    if (nrz_reset_left_ > 0) {
        if (!dut_->rst_nrz) {
            drop_pages();
            if (in_hand_)
                in_hand_->dropped = true;
        }
        dut_->rst_nrz = 1;
        --nrz_reset_left_;
        dut_->eval();
        return;
    }
    dut_->rst_nrz = 0;

    // abandon a read whose page a core90 reset took away
    if (reading_ && !ready && read_received_ < static_cast<int>(read_order_.size())) {
        reading_ = nullptr;
        page_reads_.clear();
        release_wait_ = -1;
    }

    // sector pulse at the media rate
    if (media_rate_ && nrz_cycle_ == pulse_cycle_) {
        pulse_cycle_ += media_pitch;
        if (!reading_ && !(ready && !pages_.empty()))
            fail("no page ready at the sector pulse, the encoder fell behind");
    }

    // start reading the oldest page
    bool may_start = !media_rate_ || nrz_cycle_ + media_pitch == pulse_cycle_;
    if (!reading_ && ready && !pages_.empty() && may_start && release_wait_ < 0)
        start_page_read(pages_.front());

    // release after the last byte came back
    if (release_wait_ == 0) {
        dut_->page_release = 1;
        release_age_ = 2;
        release_wait_ = -1;
        if (reading_) {
            reading_->released = true;
            pages_.pop_front();
            reading_ = nullptr;
        }
    } else if (release_wait_ > 0) {
        --release_wait_;
    }

    // request the next byte
    if (reading_ && read_position_ < read_order_.size() && !chance(read_gap_probability_)) {
        int index = read_order_[read_position_++];
        dut_->page_rd_index = index;
        page_reads_.push_back({nrz_cycle_, index});
    } else {
        dut_->page_rd_index = static_cast<std::uint16_t>(random_() % 8192);
    }
    if (reading_ && read_received_ == static_cast<int>(read_order_.size()) && release_wait_ < 0)
        release_wait_ = uniform(0, 3);

    // a release while no page is ready must be ignored
    if (junk_releases_ && !reading_ && !dut_->page_ready && chance(0.01))
        dut_->page_release = 1;
    dut_->eval();
}

// Media sequencer and buffer read client models on core90
void Bench::core_edge()
{
    bool in_reset = dut_->rst_core;
    bool req = dut_->buf_rd_req;
    bool gnt = dut_->buf_rd_gnt;
    std::uint64_t slot = dut_->buf_rd_slot;
    std::uint64_t addr = dut_->buf_rd_addr;

    // outputs of flops with a synchronous reset clear at the second reset edge
    core_reset_cycles_ = in_reset ? core_reset_cycles_ + 1 : 0;
    if (core_reset_cycles_ > 1 && (req || dut_->src_ready || dut_->src_done))
        fail(std::string("core90 output high during the core90 reset:") + (req ? " buf_rd_req" : "") +
             (dut_->src_ready ? " src_ready" : "") + (dut_->src_done ? " src_done" : ""));

    // read request held until granted
    if (!in_reset && last_req_ && !last_gnt_) {
        if (!req)
            fail("buf_rd_req dropped before its grant");
        else if (slot != last_slot_ || addr != last_addr_)
            fail("buffer read request changed before its grant");
    }
    last_req_ = req && !in_reset;
    last_gnt_ = gnt;
    last_slot_ = slot;
    last_addr_ = addr;

    // granted read, answered three cycles later
    if (req && gnt && !in_reset) {
        std::uint64_t word = random_();
        if (!in_hand_ || in_hand_->src_done) {
            fail("buffer read with no source in hand");
        } else {
            Source* source = in_hand_;
            if (static_cast<int>(slot) != source->slot)
                fail(source->name + ": read of slot " + std::to_string(slot));
            else if (static_cast<int>(addr) != source->next_read)
                fail(source->name + ": read of word " + std::to_string(addr) + ", expected " +
                     std::to_string(source->next_read));
            else
                word = source->words[addr];
            ++source->next_read;
        }
        returns_.push_back({core_cycle_ + read_latency, word});
    }

    // source transfer
    if (dut_->src_valid && dut_->src_ready && !in_reset) {
        Source* source = sources_.front();
        sources_.pop_front();
        if (in_hand_ && !in_hand_->src_done)
            fail(source->name + ": taken before the previous source was done");
        int outstanding = 0;
        for (Source* page : pages_)
            if (!page->dropped && !page->released)
                ++outstanding;
        if (outstanding >= 2)
            fail(source->name + ": taken with both pages filled");
        source->taken = true;
        source->taken_cycle = core_cycle_;
        source->taken_time = now_;
        source->number = source_count_++ % 256;
        in_hand_ = source;
        pages_.push_back(source);
    }

    // src_done when word 513 has arrived
    if (dut_->src_done && !in_reset) {
        if (!in_hand_ || in_hand_->src_done) {
            fail("src_done with no source in hand");
        } else {
            Source* source = in_hand_;
            source->src_done = true;
            source->done_cycle = core_cycle_;
            if (source->delivered != slot_words)
                fail(source->name + ": src_done after " + std::to_string(source->delivered) + " words");
            else if (core_cycle_ > source->last_word_cycle + 2)
                fail(source->name + ": src_done " + std::to_string(core_cycle_ - source->last_word_cycle) +
                     " cycles after word 513 arrived");
            else
                done_offsets_.push_back(static_cast<int>(core_cycle_ - source->last_word_cycle));
        }
    }
    if (!in_reset && core_cycle_ <= core_reset_end_ + clearing_cycles && dut_->src_ready)
        fail("src_ready high " + std::to_string(core_cycle_ - core_reset_end_) +
             " cycles after the core90 reset, before the ring is cleared");

    dut_->clk_core = 1;
    dut_->eval();
    ++core_cycle_;
    dut_->buf_rd_gnt = 0;
    dut_->buf_rd_valid = 0;
    dut_->buf_rd_data = random_();

    // answer a read granted three cycles ago
    while (!returns_.empty() && returns_.front().cycle < core_cycle_)
        returns_.pop_front();
    if (!returns_.empty() && returns_.front().cycle == core_cycle_) {
        dut_->buf_rd_valid = 1;
        dut_->buf_rd_data = returns_.front().data;
        returns_.pop_front();
        if (in_hand_ && !in_hand_->src_done && in_hand_->delivered < in_hand_->next_read) {
            if (++in_hand_->delivered == slot_words)
                in_hand_->last_word_cycle = core_cycle_;
        }
    }

    // drive the core90 reset, which also restarts the media sequencer
    if (core_reset_left_ > 0) {
        if (!dut_->rst_core) {
            if (in_hand_)
                in_hand_->dropped = true;
            in_hand_ = nullptr;
            for (Source* source : sources_)
                source->dropped = true;
            sources_.clear();
            drop_pages();
            source_count_ = 0;

            // The buffer shares rst_core and drops the reads it has in flight,
            // so no word granted before the reset arrives after it. The
            // option --stale-reads keeps them to show what the encoder does.
            while (!stale_reads_ && !returns_.empty() && returns_.back().cycle > core_cycle_)
                returns_.pop_back();
        }
        dut_->rst_core = 1;
        dut_->src_valid = 0;
        --core_reset_left_;
        core_reset_end_ = core_cycle_;
        dut_->eval();
        return;
    }
    dut_->rst_core = 0;

    // present the next source
    dut_->src_valid = 0;
    if (hold_sources_ > 0) {
        --hold_sources_;
    } else if (!sources_.empty()) {
        dut_->src_valid = 1;
        dut_->src_slot = sources_.front()->slot;
    }
    dut_->eval();

    // grant at random, combinationally on the request
    if (dut_->buf_rd_req && !dut_->rst_core && chance(grant_probability_)) {
        dut_->buf_rd_gnt = 1;
        dut_->eval();
        if (!dut_->buf_rd_req)
            fail("buf_rd_req fell in the cycle of its grant");
    }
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

Source* Bench::make_source(const std::string& name, const Bytes& payload)
{
    all_.push_back(std::make_unique<Source>());
    Source* source = all_.back().get();
    source->name = name;
    source->slot = uniform(0, 31);
    for (int w = 0; w < 512; ++w) {
        std::uint64_t word = 0;
        for (int b = 7; b >= 0; --b)
            word = (word << 8) | payload[8 * w + b];
        source->words[w] = word;
    }

    // the encoder must ignore the status, LBA[47:32] and worst count bits
    std::uint64_t tag = 0;
    std::uint64_t guard = 0;
    for (int b = 3; b >= 0; --b) {
        tag = (tag << 8) | payload[4096 + b];
        guard = (guard << 8) | payload[4100 + b];
    }
    source->words[512] = (random_() & 0xFFFFFFFF00000000ULL) | tag;
    source->words[513] = (random_() & 0xFFFFFFFF00000000ULL) | guard;
    source->stream = code_.encode(payload);
    return source;
}

Source* Bench::random_source(const std::string& name)
{
    Bytes data = random_bytes(random_, format::data_bytes);
    Bytes payload = SectorCode::make_payload(data, static_cast<std::uint32_t>(random_()));
    if (chance(0.4))
        for (int i = format::guard_offset; i < format::payload_bytes; ++i)
            payload[i] = static_cast<Byte>(random_());
    return make_source(name, payload);
}

bool Bench::submit(const std::vector<Source*>& list, std::uint64_t timeout)
{
    for (Source* source : list)
        sources_.push_back(source);
    return wait(list, timeout);
}

bool Bench::wait(const std::vector<Source*>& list, std::uint64_t timeout)
{
    bool finished = run_until(
        [&] {
            for (Source* source : list)
                if (!source->dropped && !(source->released && source->src_done))
                    return false;
            return true;
        },
        timeout);
    if (!finished)
        for (Source* source : list)
            if (!source->dropped && !(source->released && source->src_done))
                fail(source->name + ": page not read and released within " + std::to_string(timeout) +
                     " cycles" + (source->taken ? "" : ", never taken") +
                     (source->src_done ? "" : ", no src_done"));
    for (Source* source : list)
        if (source->released && source->ready_seen) {
            int cycles = static_cast<int>((source->ready_time - source->taken_time) / (2 * core_half_));
            ready_cycles_.push_back(cycles);
            done_cycles_.push_back(static_cast<int>(source->done_cycle - source->taken_cycle));
        }
    return finished;
}

void Bench::begin_case(const std::string& name)
{
    case_failures_ = 0;
    ready_cycles_.clear();
    done_cycles_.clear();
    done_offsets_.clear();
    std::printf("encoder: %s\n", name.c_str());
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

void Bench::test_vectors()
{
    begin_case("committed vectors, random grants");
    grant_probability_ = 0.6;
    std::vector<Source*> list;
    for (int n = 0; n < 6; ++n) {
        Bytes stream = read_hex(vectors_ + "/sector" + std::to_string(n) + "_stream.hex");
        if (stream.size() != stream_bytes) {
            fail("vector sector" + std::to_string(n) + " missing or short");
            continue;
        }
        Bytes payload(stream.begin(), stream.begin() + format::payload_bytes);
        Source* source = make_source("sector" + std::to_string(n), payload);
        if (source->stream != stream)
            fail("model encoder differs from vector sector" + std::to_string(n));

        // compare the page with the committed stream itself
        source->stream = stream;
        list.push_back(source);
    }
    submit(list, 6 * 12000);
    end_case(std::to_string(list.size()) + " sectors");
}

void Bench::test_random()
{
    begin_case("random slots back to back, random grant stalls and formatter gaps");
    read_gap_probability_ = 0.2;
    junk_releases_ = true;
    for (double probability : {0.5, 0.08, 0.9, 1.0}) {
        grant_probability_ = probability;
        std::vector<Source*> list;
        for (int n = 0; n < 10; ++n)
            list.push_back(random_source("random" + std::to_string(n) + " grant " + std::to_string(probability)));
        submit(list, 10 * 25000);
    }
    read_gap_probability_ = 0.0;
    junk_releases_ = false;
    int worst = 0;
    for (int cycles : done_cycles_)
        worst = std::max(worst, cycles);
    end_case("40 sectors, src_done at most " + std::to_string(worst) + " cycles after the source");
}

// Both pages filled while the formatter is slow, src_ready low meanwhile
void Bench::test_slow_formatter()
{
    begin_case("both pages filled, the formatter late");
    grant_probability_ = 0.9;
    read_gap_probability_ = 0.85;
    std::vector<Source*> list;
    for (int n = 0; n < 5; ++n)
        list.push_back(random_source("slow" + std::to_string(n)));
    bool both_full = false;
    for (Source* source : list)
        sources_.push_back(source);
    run_until(
        [&] {
            int outstanding = 0;
            for (Source* page : pages_)
                if (page->src_done && !page->released)
                    ++outstanding;
            if (outstanding == 2 && !dut_->src_ready)
                both_full = true;
            return list.back()->released;
        },
        5 * 40000);
    wait(list, 100);
    read_gap_probability_ = 0.0;
    if (!both_full)
        fail("never saw both pages filled with src_ready low");
    end_case();
}

// The formatter drains at the media pitch while the encoder fills the other page
void Bench::test_media_rate()
{
    begin_case("back-to-back sectors at the media rate");
    grant_probability_ = 0.7;
    std::vector<Source*> list;
    for (int n = 0; n < 10; ++n)
        list.push_back(random_source("stream" + std::to_string(n)));
    for (Source* source : list)
        sources_.push_back(source);
    run_until([&] { return list.front()->ready_seen; }, 12000);
    media_rate_ = true;
    pulse_cycle_ = nrz_cycle_ + 8;
    wait(list, 12 * sector_cycles);
    media_rate_ = false;
    end_case("10 sectors");
}

void Bench::test_timing()
{
    begin_case("page ready time, a grant on every request");
    grant_probability_ = 1.0;
    std::vector<Source*> list;
    for (int n = 0; n < 4; ++n) {
        Source* source = random_source("timed" + std::to_string(n));
        submit({source}, 12000);
        list.push_back(source);
    }
    int worst = 0;
    int done_worst = 0;
    for (int cycles : ready_cycles_)
        worst = std::max(worst, cycles);
    for (int cycles : done_cycles_)
        done_worst = std::max(done_worst, cycles);
    int offset = done_offsets_.empty() ? -1 : *std::max_element(done_offsets_.begin(), done_offsets_.end());
    std::printf("  page ready %d core90 cycles after the source, %.0f %% of %d\n", worst,
                100.0 * worst / sector_cycles, sector_cycles);
    std::printf("  src_done %d cycles after the source, word 513 arrived %d cycles before it\n", done_worst,
                offset);
    if (worst >= sector_cycles)
        fail("page ready after the sector time");
    end_case();

    begin_case("page ready time, a grant in half of the cycles");
    grant_probability_ = 0.5;
    for (int n = 0; n < 3; ++n)
        submit({random_source("half grant" + std::to_string(n))}, 12000);
    worst = 0;
    for (int cycles : ready_cycles_)
        worst = std::max(worst, cycles);
    std::printf("  page ready %d core90 cycles after the source, %.0f %% of %d\n", worst,
                100.0 * worst / sector_cycles, sector_cycles);
    if (worst >= sector_cycles)
        fail("page ready after the sector time");
    end_case();
}

// core90 reset at a random point of an encode, then a clean sector
void Bench::test_reset_core()
{
    begin_case("core90 reset alone during encodes");
    grant_probability_ = 0.7;
    for (int n = 0; n < 12; ++n) {
        Source* first = random_source("before core90 reset");
        Source* second = random_source("second before core90 reset");
        sources_.push_back(first);
        sources_.push_back(second);
        int delay = uniform(1, 9000);
        idle(delay);
        core_reset_left_ = uniform(2, 6);
        run_until([&] { return core_reset_left_ == 0 && !dut_->rst_core; }, 100);
        idle(clearing_cycles + 40);
        if (dut_->page_ready)
            fail("page_ready high after the core90 reset");

        // the page compare checks that numbering restarts at zero
        Source* after = random_source("after core90 reset");
        submit({after}, 12000);
        if (after->number != 0)
            fail("model numbering did not restart");
    }
    end_case();
}

// nrz reset while a page fills: src_done comes, the page never does
void Bench::test_reset_nrz_fill()
{
    begin_case("nrz reset alone while a page fills");
    grant_probability_ = 0.7;
    for (int n = 0; n < 8; ++n) {
        Source* cut = random_source("fill cut by nrz reset");
        sources_.push_back(cut);
        run_until([&] { return cut->taken; }, 12000);
        hold_sources_ = 200;
        idle(uniform(10, 4000));
        nrz_reset_left_ = uniform(2, 6);
        run_until([&] { return cut->src_done; }, 12000);
        if (!cut->src_done)
            fail("no src_done for the source cut by the nrz reset");
        idle(800);
        if (cut->ready_seen)
            fail("the cut page was handed over");
        Source* after = random_source("after nrz reset");
        submit({after}, 12000);
    }
    end_case();
}

// nrz reset while a filled page waits or is being read
void Bench::test_reset_nrz_ready()
{
    begin_case("nrz reset alone with filled pages");
    grant_probability_ = 0.9;
    for (int n = 0; n < 3; ++n) {
        read_gap_probability_ = 0.95;
        Source* first = random_source("ready page");
        Source* second = random_source("second ready page");
        sources_.push_back(first);
        sources_.push_back(second);
        run_until([&] { return second->src_done && first->ready_seen; }, 30000);
        idle(uniform(700, 1500));
        hold_sources_ = 200;
        nrz_reset_left_ = uniform(2, 6);
        idle(60);
        read_gap_probability_ = 0.0;
        if (!dut_->src_ready)
            fail("src_ready low after the nrz reset freed both pages");
        if (!first->dropped || !second->dropped)
            fail("pages not dropped by the model");
        Source* after = random_source("after nrz reset");
        submit({after}, 12000);
    }
    end_case();
}

int Bench::run_all()
{
    dut_->src_valid = 0;
    dut_->page_release = 0;
    dut_->page_rd_index = 0;
    for (int n = 0; n < 8; ++n)
        advance();
    nrz_reset_left_ = 4;
    core_reset_left_ = 4;
    idle(10);

    begin_case("reset state and ring clearing");
    run_until([&] { return dut_->src_ready; }, 2000);
    if (!dut_->src_ready)
        fail("src_ready never rose after reset");
    else
        std::printf("  src_ready %llu cycles after the core90 reset\n",
                    static_cast<unsigned long long>(core_cycle_ - core_reset_end_));
    if (dut_->page_ready || dut_->buf_rd_req || dut_->src_done)
        fail("outputs after reset differ from idle");
    end_case();

    test_vectors();
    test_random();
    test_slow_formatter();
    test_media_rate();
    test_timing();
    test_reset_core();
    test_reset_nrz_fill();
    test_reset_nrz_ready();

    std::printf("encoder: %d passed, %d failed\n", passed_, failed_);
    return failed_ == 0 ? 0 : 1;
}

}

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    std::uint64_t seed = 1;
    std::string coverage = "coverage.dat";
    bool stale_reads = false;
    std::string vectors = "tests/cases/code";
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--seed" && i + 1 < argc)
            seed = std::strtoull(argv[++i], nullptr, 0);
        else if (arg == "--coverage" && i + 1 < argc)
            coverage = argv[++i];
        else if (arg == "--stale-reads")
            stale_reads = true;
        else if (arg == "--vectors" && i + 1 < argc)
            vectors = argv[++i];
    }
    std::printf("encoder: seed %llu\n", static_cast<unsigned long long>(seed));
    // write the coverage while the model that holds its counters still exists
    Bench bench(seed, vectors, stale_reads);
    int result = bench.run_all();
#if VM_COVERAGE
    Verilated::threadContextp()->coveragep()->write(coverage.c_str());
#endif
    return result;
}
