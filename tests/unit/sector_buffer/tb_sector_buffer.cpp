// Sector buffer unit testbench

#include "Vsector_buffer.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

namespace {

constexpr int slots = 32;
constexpr int slot_words = 514;
constexpr int writers = 4;
constexpr int readers = 4;
constexpr int allocators = 3;
constexpr int read_latency = 3;
constexpr std::array<int, allocators> quota = {24, 4, 4};

// Each bus chooses a cycle ahead, round-robin over four clients, so a new
// request is granted within three cycles, and a forced access port cycle can
// add one. The pool also chooses a cycle ahead, so an eligible allocator with
// two others ahead of it is granted in the third cycle.
constexpr int wait_bound = 4;
constexpr int allocator_wait_bound = 3;
constexpr int reg_answer_bound = 14;
constexpr int reg_register_answer = 2;

constexpr std::uint16_t reg_slots_free = 0x00;
constexpr std::uint16_t reg_slots_held = 0x04;
constexpr std::uint16_t reg_access_address = 0x08;
constexpr std::uint16_t reg_access_low = 0x0C;
constexpr std::uint16_t reg_access_high = 0x10;
constexpr std::uint16_t reg_ownership = 0x14;

enum class Mode { off, random, saturate, follow, rate };

struct Client {
    Mode mode = Mode::off;
    double probability = 0.0;
    std::vector<int> slots;
    bool pending = false;
    int slot = 0;
    int addr = 0;
    std::uint64_t start = 0;
    int backlog = 0;
    std::uint64_t offered = 0;
    int follow_next = 0;
    std::uint64_t grants = 0;
};

struct Writer : Client {
    std::uint64_t data = 0;
};

struct Reader : Client {
    std::uint64_t last_value = 0;
    bool value_ready = false;
};

struct Return {
    std::uint64_t cycle;
    int client;
    int slot;
    int addr;
    std::uint64_t value;
    bool defined;
};

struct Access {
    bool write;
    std::uint16_t addr;
    std::uint32_t data;
};

struct Answer {
    std::uint32_t data = 0;
    bool error = false;
    int cycles = 0;
};

// The pool's choice for the next cycle, from the requests and the pool as
// the bench sees them in the deciding cycle. After a reset the round-robin
// start is not specified, so any eligible allocator is accepted once.
struct Decision {
    bool made = false;
    bool any_order = false;
    std::uint64_t cycle = 0;
    int slot = -1;
    std::array<bool, allocators> eligible{};
    std::array<bool, allocators> chosen{};
};

class Bench {
public:
    Bench(std::uint64_t seed, int print_limit, std::uint64_t trace_first, std::uint64_t trace_last)
        : random_(seed), dut_(std::make_unique<Vsector_buffer>()), print_limit_(print_limit),
          trace_first_(trace_first), trace_last_(trace_last)
    {
        dut_->clk = 0;
        dut_->rst = 1;
        dut_->eval();
        for (auto& slot : memory_)
            slot.fill(0);
        written_.fill({});
        holder_.fill(-1);
        slot_writer_.fill(-1);
        slot_reader_.fill(-1);
    }

    ~Bench() { dut_->final(); }

    int run_all();

private:
    std::mt19937_64 random_;
    std::unique_ptr<Vsector_buffer> dut_;
    int print_limit_;
    std::uint64_t trace_first_;
    std::uint64_t trace_last_;
    std::uint64_t cycle_ = 0;

    // model state
    std::array<std::array<std::uint64_t, slot_words>, slots> memory_;
    std::array<std::array<bool, slot_words>, slots> written_;
    std::array<int, slots> holder_;
    std::array<int, allocators> held_{};
    std::array<int, slots> slot_writer_;
    std::array<int, slots> slot_reader_;

    // client models
    std::array<Writer, writers> writer_;
    std::array<Reader, readers> reader_;
    std::array<bool, allocators> alloc_want_{};
    std::array<bool, allocators> alloc_hold_{};
    std::array<int, allocators> last_alloc_{};
    std::array<std::uint64_t, allocators> last_alloc_cycle_{};
    std::array<bool, allocators> alloc_waiting_{};
    std::array<std::uint64_t, allocators> eligible_since_{};
    Decision decision_;
    int pool_last_ = -1;
    unsigned previous_wr_req_ = 0;
    unsigned previous_rd_req_ = 0;
    std::array<int, allocators> release_now_{};
    bool auto_release_ = false;
    bool auto_alloc_ = false;
    std::array<int, allocators> alloc_target_{};
    std::deque<Return> returns_;
    bool in_reset_ = false;
    int reset_left_ = 0;
    std::uint64_t reset_start_ = 0;
    std::uint64_t reset_end_ = 0;
    int stale_returns_ = 0;
    int reset_returns_ = 0;

    // register port
    bool reg_busy_ = false;
    bool reg_strobe_ = false;
    Access reg_access_{};
    std::uint64_t reg_start_ = 0;
    std::uint32_t access_address_ = 0;
    Answer reg_answer_{};
    bool reg_answered_ = false;
    int reg_worst_ = 0;

    // statistics
    std::uint64_t window_start_ = 0;
    std::uint64_t write_grants_ = 0;
    std::uint64_t read_grants_ = 0;
    int worst_write_wait_ = 0;
    int worst_read_wait_ = 0;
    int worst_alloc_wait_ = 0;
    std::uint64_t undefined_reads_ = 0;
    std::uint64_t checked_reads_ = 0;
    std::uint64_t forwarded_reads_ = 0;
    std::uint64_t last_write_cycle_ = 0;
    int last_write_slot_ = -1;
    int last_write_addr_ = -1;

    int case_failures_ = 0;
    int passed_ = 0;
    int failed_ = 0;
    std::vector<std::string> report_;
    std::map<std::string, int> failure_kinds_;

    void fail(const std::string& text) { fail("other", text); }

    // Count failures by kind, so that a case with many shows them all in its
    // summary and not only the first few.
    void fail(const std::string& kind, const std::string& text)
    {
        if (case_failures_ < print_limit_)
            std::printf("  FAIL %s (cycle %llu)\n", text.c_str(), static_cast<unsigned long long>(cycle_));
        ++case_failures_;
        ++failure_kinds_[kind];
    }

    bool chance(double probability)
    {
        return std::uniform_real_distribution<double>(0.0, 1.0)(random_) < probability;
    }

    int uniform(int low, int high)
    {
        return low + static_cast<int>(random_() % static_cast<std::uint64_t>(high - low + 1));
    }

    void cycle();
    void sample();
    void check_allocation(int granted, unsigned alloc_req);
    void decide_allocation(unsigned alloc_req, bool in_reset);
    void track_allocation_wait(int granted, unsigned alloc_req);
    void drive();
    bool next_request(Client& client);
    void cycles(int count)
    {
        for (int n = 0; n < count; ++n)
            cycle();
    }
    void begin_case(const std::string& name);
    void end_case(const std::string& detail = "");
    void start_window();
    double write_use() const;
    double read_use() const;

    // helpers that run the clock
    Answer reg(bool write, std::uint16_t addr, std::uint32_t data = 0);
    std::uint32_t reg_read(std::uint16_t addr);
    void reg_expect(std::uint16_t addr, std::uint32_t value, std::uint32_t mask, const std::string& what);
    int allocate(int allocator);
    void expect_allocation(int allocator, int slot, std::uint64_t cycle, const std::string& what);
    void release(int allocator, int slot);
    void write_word(int client, int slot, int addr, std::uint64_t data);
    std::uint64_t read_word(int client, int slot, int addr);
    void quiesce();
    void stop_traffic();
    void apply_reset(int length);
    void check_pool_registers();
    void empty_pool();
    std::uint32_t free_mask() const;

    void test_reset_state();
    void test_pool();
    void test_pool_collisions();
    void test_random_traffic();
    void test_follow();
    void test_saturation();
    void test_rates();
    void test_access_port();
    void test_ownership();
    void test_high_words();
    void test_reset();
};

// Drive the clients, record the cycle's outcome, then clock
void Bench::cycle()
{
    drive();
    sample();
    dut_->clk = 1;
    dut_->eval();
    ++cycle_;
    dut_->clk = 0;
    dut_->eval();
}

std::uint32_t Bench::free_mask() const
{
    std::uint32_t mask = 0;
    for (int s = 0; s < slots; ++s)
        if (holder_[s] < 0)
            mask |= 1u << s;
    return mask;
}

// Check and record what happened in this cycle
void Bench::sample()
{
    bool in_reset = dut_->rst;
    unsigned wr_gnt = dut_->wr_gnt;
    unsigned rd_gnt = dut_->rd_gnt;
    unsigned rd_valid = dut_->rd_valid;
    unsigned alloc_gnt = dut_->alloc_gnt;
    std::uint64_t rd_data = dut_->rd_data;

    // grants only to requesters, one per bus
    unsigned wr_req = dut_->wr_req;
    unsigned rd_req = dut_->rd_req;
    unsigned alloc_req = dut_->alloc_req;

    // pool ports for a trace
    if (cycle_ >= trace_first_ && cycle_ <= trace_last_)
        std::printf("  trace cycle %llu: rst %d alloc_req %u alloc_gnt %u alloc_slot %d release_req %u "
                    "release_slot %d,%d,%d free %08X held %d,%d,%d\n",
                    static_cast<unsigned long long>(cycle_), in_reset ? 1 : 0, alloc_req, alloc_gnt,
                    static_cast<int>(dut_->alloc_slot), static_cast<unsigned>(dut_->release_req),
                    static_cast<int>(dut_->release_slot & 31), static_cast<int>((dut_->release_slot >> 5) & 31),
                    static_cast<int>((dut_->release_slot >> 10) & 31), free_mask(), held_[0], held_[1], held_[2]);
    if (wr_gnt & (wr_gnt - 1))
        fail("two write grants in one cycle");
    if (rd_gnt & (rd_gnt - 1))
        fail("two read grants in one cycle");
    if (alloc_gnt & (alloc_gnt - 1))
        fail("two allocation grants in one cycle");
    if (wr_gnt & ~wr_req)
        fail("write grant without a request");
    if (rd_gnt & ~rd_req)
        fail("read grant without a request");
    if (alloc_gnt & ~alloc_req)
        fail("allocation grant without a request");
    if (in_reset && (wr_gnt || rd_gnt || alloc_gnt || dut_->reg_ack))
        fail("grant or answer while rst is high");

    // a bus grant is chosen in the cycle before, from a request shown then
    if (wr_gnt & ~previous_wr_req_)
        fail("bus", "write grant " + std::to_string(wr_gnt) + " with no request in the cycle before");
    if (rd_gnt & ~previous_rd_req_)
        fail("bus", "read grant " + std::to_string(rd_gnt) + " with no request in the cycle before");
    previous_wr_req_ = wr_req;
    previous_rd_req_ = rd_req;

    // read data exactly three cycles after the grant
    while (!returns_.empty() && returns_.front().cycle < cycle_)
        returns_.pop_front();
    if (!returns_.empty() && returns_.front().cycle == cycle_) {
        Return expected = returns_.front();
        returns_.pop_front();
        if (rd_valid != (1u << expected.client)) {
            fail("rd_valid " + std::to_string(rd_valid) + " for a read of client " +
                 std::to_string(expected.client) + " granted three cycles earlier");
        } else if (expected.defined && rd_data != expected.value) {
            char text[200];
            std::snprintf(text, sizeof text, "client %d read slot %d word %d: %016llX, expected %016llX",
                          expected.client, expected.slot, expected.addr,
                          static_cast<unsigned long long>(rd_data),
                          static_cast<unsigned long long>(expected.value));
            fail(text);
        }
        if (expected.defined)
            ++checked_reads_;
        else
            ++undefined_reads_;
        Reader& reader = reader_[expected.client];
        reader.last_value = rd_data;
        reader.value_ready = true;
    } else if (rd_valid) {
        // a read granted just before a reset may or may not return
        if (cycle_ >= reset_end_ && cycle_ < reset_end_ + read_latency)
            ++stale_returns_;
        else if (cycle_ >= reset_start_ && cycle_ < reset_end_)
            ++reset_returns_;
        else
            fail("rd_valid " + std::to_string(rd_valid) + " with no read granted three cycles earlier");
    }

    // read grants see the memory before this cycle's write
    int write_client = -1;
    for (int c = 0; c < writers; ++c)
        if (wr_gnt & (1u << c))
            write_client = c;
    for (int c = 0; c < readers; ++c) {
        if (!(rd_gnt & (1u << c)))
            continue;
        Reader& reader = reader_[c];
        int wait = static_cast<int>(cycle_ - reader.start);
        worst_read_wait_ = std::max(worst_read_wait_, wait);
        if (wait > wait_bound)
            fail("reader " + std::to_string(c) + " waited " + std::to_string(wait) + " cycles for its grant");
        Return entry{cycle_ + read_latency, c, reader.slot, reader.addr, 0, true};
        if (reader.addr < slot_words) {
            entry.value = memory_[reader.slot][reader.addr];
            entry.defined = written_[reader.slot][reader.addr];
        }
        if (write_client >= 0 && writer_[write_client].slot == reader.slot &&
            writer_[write_client].addr == reader.addr)
            entry.defined = false;
        else if (entry.defined && last_write_cycle_ + 1 == cycle_ && last_write_slot_ == reader.slot &&
                 last_write_addr_ == reader.addr)
            ++forwarded_reads_;
        returns_.push_back(entry);
        reader.pending = false;
        ++reader.grants;
        ++read_grants_;
        if (reader.backlog > 0)
            --reader.backlog;
    }

    // write takes effect at the end of its grant cycle
    if (write_client >= 0) {
        Writer& writer = writer_[write_client];
        int wait = static_cast<int>(cycle_ - writer.start);
        worst_write_wait_ = std::max(worst_write_wait_, wait);
        if (wait > wait_bound)
            fail("writer " + std::to_string(write_client) + " waited " + std::to_string(wait) +
                 " cycles for its grant");
        if (writer.addr < slot_words) {
            memory_[writer.slot][writer.addr] = writer.data;
            written_[writer.slot][writer.addr] = true;
        }
        last_write_cycle_ = cycle_;
        last_write_slot_ = writer.slot;
        last_write_addr_ = writer.addr;
        writer.pending = false;
        ++writer.grants;
        ++write_grants_;
        if (writer.backlog > 0)
            --writer.backlog;
    }

    // allocation against the decision of the cycle before
    int granted = -1;
    for (int a = 0; a < allocators; ++a)
        if (alloc_gnt & (1u << a))
            granted = a;
    if (!in_reset)
        check_allocation(granted, alloc_req);
    track_allocation_wait(granted, alloc_req);
    if (granted >= 0) {
        int slot = dut_->alloc_slot;
        if (holder_[slot] >= 0)
            fail("pool", "slot " + std::to_string(slot) + " allocated twice");
        holder_[slot] = granted;
        ++held_[granted];
        last_alloc_[granted] = slot;
        last_alloc_cycle_[granted] = cycle_;
        alloc_want_[granted] = alloc_hold_[granted];
    }

    // next decision, with this cycle's grant taken and its releases not yet
    decide_allocation(alloc_req, in_reset);

    // releases take effect at the end of their cycle
    unsigned release_req = dut_->release_req;
    for (int a = 0; a < allocators; ++a) {
        if (!(release_req & (1u << a)) || in_reset)
            continue;
        int slot = (dut_->release_slot >> (5 * a)) & 31;
        if (holder_[slot] == a) {
            holder_[slot] = -1;
            --held_[a];
            slot_writer_[slot] = -1;
            slot_reader_[slot] = -1;
        }
    }

    // register answer
    if (dut_->reg_ack) {
        if (!reg_busy_ || reg_answered_) {
            fail("reg_ack with no access outstanding");
        } else {
            reg_answered_ = true;
            reg_answer_.data = dut_->reg_rdata;
            reg_answer_.error = dut_->reg_error;
            reg_answer_.cycles = static_cast<int>(cycle_ - reg_start_);
            reg_worst_ = std::max(reg_worst_, reg_answer_.cycles);

            // only a fetch or store of a slot word waits for a bus
            bool fetch = !reg_access_.write && reg_access_.addr == reg_access_low;
            bool store = reg_access_.write && reg_access_.addr == reg_access_high;
            bool slot_word = (fetch || store) && (access_address_ & 1023) < slot_words;
            if (slot_word && reg_answer_.cycles > reg_answer_bound)
                fail("register", "slot word answer after " + std::to_string(reg_answer_.cycles) + " cycles");
            if (!slot_word && reg_answer_.cycles != reg_register_answer)
                fail("register", "register answer after " + std::to_string(reg_answer_.cycles) + " cycles, not " +
                                     std::to_string(reg_register_answer));
        }
    }
    if (reg_busy_ && !reg_answered_ && cycle_ > reg_start_ + 16) {
        fail("no register answer within 16 cycles");
        reg_answered_ = true;
        reg_answer_.error = true;
    }
}

// Check this cycle's allocation grant against the choice made a cycle before
void Bench::check_allocation(int granted, unsigned alloc_req)
{
    const Decision& decision = decision_;
    std::string when = " in cycle " + std::to_string(decision.cycle);
    int chosen = -1;
    bool chosen_held = false;
    for (int a = 0; a < allocators; ++a) {
        if (!decision.chosen[a])
            continue;
        chosen = a;
        chosen_held |= (alloc_req & (1u << a)) != 0;
    }
    if (granted >= 0) {
        std::string who = "allocator " + std::to_string(granted);
        int slot = dut_->alloc_slot;
        if (!decision.made || !decision.eligible[granted])
            fail("pool", who + " granted, not eligible at the decision" + when + " (request, quota or free slot)");
        else if (!decision.chosen[granted])
            fail("pool", who + " granted, round robin chose allocator " + std::to_string(chosen) + when);
        else if (slot != decision.slot)
            fail("pool", who + " got slot " + std::to_string(slot) + ", lowest free at the decision" + when + " was " +
                             std::to_string(decision.slot));
        pool_last_ = granted;
        return;
    }
    if (chosen_held) {
        fail("pool", "allocator " + std::to_string(chosen) + " chosen" + when + " and still requesting, not granted");
        return;
    }

    // a choice whose request was dropped still moves the round robin on
    if (chosen >= 0 && !decision.any_order)
        pool_last_ = chosen;
}

// Choose the allocator and slot for the next cycle by the pool's rule: one
// requester under its quota, round-robin from the one after the last chosen,
// and the lowest free slot. This cycle's grant counts as taken, and its
// releases are not yet counted. In reset the choice is made from the reset
// state.
void Bench::decide_allocation(unsigned alloc_req, bool in_reset)
{
    Decision decision;
    decision.made = true;
    decision.cycle = cycle_;
    std::uint32_t free = in_reset ? 0xFFFFFFFFu : free_mask();
    if (free)
        decision.slot = __builtin_ctz(free);
    if (in_reset)
        pool_last_ = -1;
    for (int a = 0; a < allocators; ++a) {
        bool under_quota = in_reset || held_[a] < quota[a];
        decision.eligible[a] = (alloc_req & (1u << a)) && free && under_quota;
    }

    // pick round-robin, or accept any eligible allocator after a reset
    decision.any_order = pool_last_ < 0;
    if (decision.any_order) {
        decision.chosen = decision.eligible;
    } else {
        for (int step = 1; step <= allocators; ++step) {
            int a = (pool_last_ + step) % allocators;
            if (decision.eligible[a]) {
                decision.chosen[a] = true;
                break;
            }
        }
    }
    decision_ = decision;

    // start the wait of each newly eligible allocator
    for (int a = 0; a < allocators; ++a) {
        if (in_reset || !decision.eligible[a])
            alloc_waiting_[a] = false;
        if (decision.eligible[a] && !alloc_waiting_[a]) {
            alloc_waiting_[a] = true;
            eligible_since_[a] = cycle_;
        }
    }
}

// Measure each wait from the first decision at which the allocator was eligible
void Bench::track_allocation_wait(int granted, unsigned alloc_req)
{
    for (int a = 0; a < allocators; ++a) {
        if (!alloc_waiting_[a])
            continue;
        int wait = static_cast<int>(cycle_ - eligible_since_[a]);
        if (granted == a) {
            worst_alloc_wait_ = std::max(worst_alloc_wait_, wait);
            alloc_waiting_[a] = false;
        } else if (!(alloc_req & (1u << a))) {
            alloc_waiting_[a] = false;
        } else if (wait >= allocator_wait_bound) {
            worst_alloc_wait_ = std::max(worst_alloc_wait_, wait + 1);
            fail("pool", "allocator " + std::to_string(a) + " eligible since cycle " +
                             std::to_string(eligible_since_[a]) + ", not granted by cycle " + std::to_string(cycle_));
            alloc_waiting_[a] = false;
        }
    }
}

// Pick the next random word of a client that is not following a writer
bool Bench::next_request(Client& client)
{
    bool start = false;
    switch (client.mode) {
    case Mode::random:
        start = chance(client.probability);
        break;
    case Mode::saturate:
        start = true;
        break;
    case Mode::rate:
        if (chance(client.probability)) {
            ++client.backlog;
            ++client.offered;
        }
        start = client.backlog > 0;
        break;
    default:
        break;
    }
    if (!start || client.slots.empty())
        return false;
    client.slot = client.slots[random_() % client.slots.size()];
    client.addr = uniform(0, slot_words - 1);
    return true;
}

// Drive the client models for this cycle
void Bench::drive()
{
    // reset
    if (reset_left_ > 0) {
        if (!in_reset_) {
            in_reset_ = true;
            reset_start_ = cycle_;
            returns_.clear();
            for (int s = 0; s < slots; ++s) {
                holder_[s] = -1;
                slot_writer_[s] = -1;
                slot_reader_[s] = -1;
            }
            held_.fill(0);
            access_address_ = 0;
        }
        --reset_left_;
        dut_->rst = 1;
        reset_end_ = cycle_ + 1;
    } else {
        dut_->rst = 0;
        in_reset_ = false;
    }

    // writers
    unsigned wr_req = 0;
    for (int c = 0; c < writers; ++c) {
        Writer& writer = writer_[c];
        if (!writer.pending) {
            bool start = false;
            if (writer.mode == Mode::follow) {
                start = writer.follow_next < slot_words && chance(writer.probability);
                if (start) {
                    writer.slot = writer.slots.front();
                    writer.addr = writer.follow_next++;
                }
            } else {
                start = next_request(writer);
            }
            if (start) {
                writer.pending = true;
                writer.data = random_();
                writer.start = cycle_;
            }
        } else if (writer.mode == Mode::rate && chance(writer.probability)) {
            ++writer.backlog;
            ++writer.offered;
        }
        if (writer.pending) {
            if (in_reset_)
                writer.start = cycle_ + 1;
            wr_req |= 1u << c;
            dut_->wr_slot = (dut_->wr_slot & ~(31u << (5 * c))) | (static_cast<unsigned>(writer.slot) << (5 * c));
            dut_->wr_addr = (dut_->wr_addr & ~(std::uint64_t(1023) << (10 * c))) |
                            (std::uint64_t(writer.addr) << (10 * c));
            dut_->wr_data[2 * c] = static_cast<std::uint32_t>(writer.data);
            dut_->wr_data[2 * c + 1] = static_cast<std::uint32_t>(writer.data >> 32);
        }
    }
    dut_->wr_req = wr_req;

    // readers, a follower only after the write of its word was granted
    unsigned rd_req = 0;
    for (int c = 0; c < readers; ++c) {
        Reader& reader = reader_[c];
        if (!reader.pending) {
            bool start = false;
            if (reader.mode == Mode::follow) {
                int slot = reader.slots.front();
                int word = reader.follow_next;
                bool written = false;
                for (const Writer& writer : writer_)
                    if (writer.mode == Mode::follow && writer.slots.front() == slot)
                        written = word < writer.follow_next && !(writer.pending && writer.addr == word);
                start = word < slot_words && written;
                if (start) {
                    reader.slot = slot;
                    reader.addr = reader.follow_next++;
                }
            } else {
                start = next_request(reader);
            }
            if (start) {
                reader.pending = true;
                reader.start = cycle_;
            }
        } else if (reader.mode == Mode::rate && chance(reader.probability)) {
            ++reader.backlog;
            ++reader.offered;
        }
        if (reader.pending) {
            if (in_reset_)
                reader.start = cycle_ + 1;
            rd_req |= 1u << c;
            dut_->rd_slot = (dut_->rd_slot & ~(31u << (5 * c))) | (static_cast<unsigned>(reader.slot) << (5 * c));
            dut_->rd_addr = (dut_->rd_addr & ~(std::uint64_t(1023) << (10 * c))) |
                            (std::uint64_t(reader.addr) << (10 * c));
        }
    }
    dut_->rd_req = rd_req;

    // allocators and releases
    unsigned alloc_req = 0;
    unsigned release_req = 0;
    unsigned release_slot = 0;
    for (int a = 0; a < allocators; ++a) {
        if (auto_alloc_ && !alloc_want_[a] && held_[a] < alloc_target_[a] && chance(0.2))
            alloc_want_[a] = true;
        if (alloc_want_[a])
            alloc_req |= 1u << a;
        if (release_now_[a] >= 0 && !in_reset_) {
            release_req |= 1u << a;
            release_slot |= static_cast<unsigned>(release_now_[a]) << (5 * a);
            release_now_[a] = -1;
        }
    }
    if (auto_release_) {
        for (int a = 0; a < allocators; ++a) {
            if (release_req & (1u << a) || !chance(0.01))
                continue;
            std::vector<int> mine;
            for (int s = 0; s < slots; ++s) {
                if (holder_[s] != a)
                    continue;
                bool busy = false;
                for (const Writer& writer : writer_)
                    busy |= writer.pending && writer.slot == s;
                for (const Reader& reader : reader_)
                    busy |= reader.pending && reader.slot == s;
                if (!busy)
                    mine.push_back(s);
            }
            if (mine.empty())
                continue;
            int slot = mine[random_() % mine.size()];
            release_req |= 1u << a;
            release_slot |= static_cast<unsigned>(slot) << (5 * a);
            for (Writer& writer : writer_)
                writer.slots.erase(std::remove(writer.slots.begin(), writer.slots.end(), slot), writer.slots.end());
            for (Reader& reader : reader_)
                reader.slots.erase(std::remove(reader.slots.begin(), reader.slots.end(), slot), reader.slots.end());
        }
    }
    dut_->alloc_req = alloc_req;
    dut_->release_req = release_req;
    dut_->release_slot = release_slot;

    // register strobe
    dut_->reg_valid = 0;
    if (reg_strobe_ && !in_reset_) {
        dut_->reg_valid = 1;
        dut_->reg_write = reg_access_.write;
        dut_->reg_addr = reg_access_.addr;
        dut_->reg_wdata = reg_access_.data;
        reg_start_ = cycle_;
        reg_strobe_ = false;
    }
    dut_->eval();
}

Answer Bench::reg(bool write, std::uint16_t addr, std::uint32_t data)
{
    reg_access_ = {write, addr, data};
    reg_start_ = cycle_;
    reg_busy_ = true;
    reg_answered_ = false;
    reg_strobe_ = true;
    reg_answer_ = {};
    while (!reg_answered_)
        cycle();
    reg_busy_ = false;
    if (write && addr == reg_access_address && !reg_answer_.error)
        access_address_ = data & 0x7FFF;
    return reg_answer_;
}

std::uint32_t Bench::reg_read(std::uint16_t addr)
{
    Answer answer = reg(false, addr);
    if (answer.error)
        fail("error response to a read of register " + std::to_string(addr));
    return answer.data;
}

void Bench::reg_expect(std::uint16_t addr, std::uint32_t value, std::uint32_t mask, const std::string& what)
{
    std::uint32_t data = reg_read(addr);
    if ((data & mask) != (value & mask)) {
        char text[200];
        std::snprintf(text, sizeof text, "%s: register %02X reads %08X, expected %08X", what.c_str(), addr,
                      data & mask, value & mask);
        fail(text);
    }
}

// Leave a cycle after this allocator's last grant, so that only the cases
// about the pool request again in the cycle after a grant.
int Bench::allocate(int allocator)
{
    if (last_alloc_cycle_[allocator] + 1 == cycle_)
        cycle();
    alloc_want_[allocator] = true;
    for (int n = 0; n < 40 && alloc_want_[allocator]; ++n)
        cycle();
    if (alloc_want_[allocator]) {
        fail("allocator " + std::to_string(allocator) + " never granted");
        alloc_want_[allocator] = false;
        cycle();
        return -1;
    }
    return last_alloc_[allocator];
}

void Bench::expect_allocation(int allocator, int slot, std::uint64_t cycle, const std::string& what)
{
    if (last_alloc_[allocator] != slot || last_alloc_cycle_[allocator] != cycle)
        fail("pool", what + ": allocator " + std::to_string(allocator) + " got slot " +
                         std::to_string(last_alloc_[allocator]) + " in cycle " +
                         std::to_string(last_alloc_cycle_[allocator]) + ", expected slot " + std::to_string(slot) +
                         " in cycle " + std::to_string(cycle));
}

void Bench::release(int allocator, int slot)
{
    release_now_[allocator] = slot;
    cycle();
}

void Bench::write_word(int client, int slot, int addr, std::uint64_t data)
{
    Writer& writer = writer_[client];
    writer.mode = Mode::off;
    writer.pending = true;
    writer.slot = slot;
    writer.addr = addr;
    writer.data = data;
    writer.start = cycle_;
    for (int n = 0; n < 20 && writer.pending; ++n)
        cycle();
    if (writer.pending) {
        fail("write of client " + std::to_string(client) + " never granted");
        writer.pending = false;
    }
}

std::uint64_t Bench::read_word(int client, int slot, int addr)
{
    Reader& reader = reader_[client];
    reader.mode = Mode::off;
    reader.pending = true;
    reader.slot = slot;
    reader.addr = addr;
    reader.start = cycle_;
    reader.value_ready = false;
    for (int n = 0; n < 20 && !reader.value_ready; ++n)
        cycle();
    if (!reader.value_ready) {
        fail("read of client " + std::to_string(client) + " never answered");
        reader.pending = false;
    }
    return reader.last_value;
}

void Bench::stop_traffic()
{
    for (Writer& writer : writer_)
        writer.mode = Mode::off;
    for (Reader& reader : reader_)
        reader.mode = Mode::off;
    auto_alloc_ = false;
    auto_release_ = false;
}

// Let outstanding requests finish
void Bench::quiesce()
{
    stop_traffic();
    for (int n = 0; n < 40; ++n) {
        bool busy = !returns_.empty();
        for (const Writer& writer : writer_)
            busy |= writer.pending;
        for (const Reader& reader : reader_)
            busy |= reader.pending;
        for (int a = 0; a < allocators; ++a)
            busy |= alloc_want_[a] && held_[a] < quota[a];
        if (!busy)
            break;
        cycle();
    }
    for (int a = 0; a < allocators; ++a)
        alloc_want_[a] = false;
    cycle();
}

void Bench::apply_reset(int length)
{
    reset_left_ = length;
    cycles(length);
    for (Writer& writer : writer_)
        writer.pending = false;
    for (Reader& reader : reader_)
        reader.pending = false;
    alloc_want_.fill(false);
}

void Bench::check_pool_registers()
{
    reg_expect(reg_slots_free, free_mask(), 0xFFFFFFFF, "SLOTS_FREE");
    std::uint32_t held = held_[0] | (held_[1] << 8) | (held_[2] << 12);
    reg_expect(reg_slots_held, held, 0x771F, "SLOTS_HELD");
}

void Bench::empty_pool()
{
    for (int s = 0; s < slots; ++s)
        if (holder_[s] >= 0)
            release(holder_[s], s);
    cycle();
}

void Bench::begin_case(const std::string& name)
{
    case_failures_ = 0;
    failure_kinds_.clear();
    std::printf("buffer: %s\n", name.c_str());
    std::fflush(stdout);
}

void Bench::end_case(const std::string& detail)
{
    if (case_failures_ == 0) {
        ++passed_;
        std::printf("  pass%s%s\n", detail.empty() ? "" : ", ", detail.c_str());
    } else {
        ++failed_;
        for (const auto& [kind, count] : failure_kinds_)
            std::printf("  %d %s errors\n", count, kind.c_str());
        std::printf("  failed with %d errors\n", case_failures_);
    }
    std::fflush(stdout);
}

void Bench::start_window()
{
    window_start_ = cycle_;
    write_grants_ = 0;
    read_grants_ = 0;
    for (Writer& writer : writer_)
        writer.grants = 0;
    for (Reader& reader : reader_)
        reader.grants = 0;
}

double Bench::write_use() const
{
    return 100.0 * write_grants_ / std::max<std::uint64_t>(1, cycle_ - window_start_);
}

double Bench::read_use() const
{
    return 100.0 * read_grants_ / std::max<std::uint64_t>(1, cycle_ - window_start_);
}

void Bench::test_reset_state()
{
    begin_case("reset state");
    for (int s = 0; s < slots; ++s) {
        holder_[s] = -1;
        slot_writer_[s] = -1;
        slot_reader_[s] = -1;
    }
    release_now_.fill(-1);
    apply_reset(4);
    cycle();
    check_pool_registers();
    reg_expect(reg_ownership, 0, 0xFFFFFFFF, "OWNERSHIP after reset");
    reg_expect(reg_access_address, 0, 0xFFFFFFFF, "ACCESS_ADDRESS after reset");
    end_case();
}

// Fill every quota, check lowest-free order and refusals at quota
void Bench::test_pool()
{
    begin_case("slot pool quotas and lowest-free order");
    for (int n = 0; n < 24; ++n) {
        int slot = allocate(0);
        if (slot != n)
            fail("engine allocation " + std::to_string(n) + " got slot " + std::to_string(slot));
    }
    alloc_want_[0] = true;
    cycles(30);
    alloc_want_[0] = false;
    cycle();
    check_pool_registers();
    for (int n = 0; n < 4; ++n)
        allocate(1);
    for (int n = 0; n < 4; ++n)
        allocate(2);
    alloc_want_[1] = alloc_want_[2] = true;
    cycles(20);
    alloc_want_[1] = alloc_want_[2] = false;
    cycle();
    if (held_[0] != 24 || held_[1] != 4 || held_[2] != 4)
        fail("quotas not reached exactly");
    check_pool_registers();
    reg_expect(reg_slots_free, 0, 0xFFFFFFFF, "all slots held");

    // release two and take them back
    release(0, 5);
    release(0, 17);
    check_pool_registers();
    int first = allocate(0);
    int second = allocate(0);
    if (first != 5 || second != 17)
        fail("reallocation got slots " + std::to_string(first) + " and " + std::to_string(second));
    empty_pool();

    // three allocators holding their requests are granted in turn
    std::vector<int> order;
    alloc_hold_.fill(true);
    alloc_want_.fill(true);
    for (int n = 0; n < 12; ++n) {
        std::array<int, allocators> before = held_;
        cycle();
        for (int a = 0; a < allocators; ++a)
            if (held_[a] != before[a])
                order.push_back(a);
    }
    alloc_hold_.fill(false);
    alloc_want_.fill(false);
    cycle();
    for (std::size_t i = 2; i < order.size(); ++i)
        if (order[i] == order[i - 1] || order[i] == order[i - 2])
            fail("allocation grants not round-robin");
    if (order.size() < 11)
        fail("only " + std::to_string(order.size()) + " allocations in 12 cycles with three requesters");
    empty_pool();

    // one allocator holding its request takes a slot in every cycle up to its quota
    std::vector<std::uint64_t> granted;
    alloc_hold_[2] = true;
    alloc_want_[2] = true;
    for (int n = 0; n < 10; ++n) {
        int before = held_[2];
        cycle();
        if (held_[2] != before)
            granted.push_back(cycle_ - 1);
    }
    alloc_hold_[2] = false;
    alloc_want_[2] = false;
    cycle();
    if (granted.size() != 4)
        fail("pool", "media sequencer 1 holding its request got " + std::to_string(granted.size()) + " slots, not 4");
    else if (granted[3] - granted[0] != 3)
        fail("pool", "media sequencer 1 holding its request got its 4 slots in " +
                         std::to_string(granted[3] - granted[0] + 1) + " cycles, not in 4 consecutive ones");
    empty_pool();
    end_case("worst allocation wait " + std::to_string(worst_alloc_wait_) + " cycles");
}

// Releases and allocations that meet in one cycle
void Bench::test_pool_collisions()
{
    begin_case("releases and allocations in one cycle");
    for (int n = 0; n < 24; ++n)
        allocate(0);
    for (int n = 0; n < 4; ++n)
        allocate(1);
    for (int n = 0; n < 4; ++n)
        allocate(2);
    if (holder_[25] != 1 || holder_[29] != 2 || holder_[3] != 0)
        fail("pool not filled in slot order");

    // media 0 at its quota releases and requests in one cycle, and the slot
    // is counted by the next decision
    std::uint64_t released = cycle_;
    release_now_[1] = 25;
    alloc_want_[1] = true;
    for (int n = 0; n < 10 && alloc_want_[1]; ++n)
        cycle();
    alloc_want_[1] = false;
    expect_allocation(1, 25, released + 2, "slot 25 released by its holder at quota");

    // a lower slot released in the decision cycle or in the grant cycle is not granted
    std::uint64_t start = cycle_;
    release_now_[2] = 29;
    cycle();
    release_now_[0] = 3;
    alloc_want_[2] = true;
    cycle();
    release_now_[1] = 24;
    alloc_want_[0] = true;
    cycle();
    alloc_want_[1] = true;
    for (int n = 0; n < 10 && (alloc_want_[0] || alloc_want_[1] || alloc_want_[2]); ++n)
        cycle();
    alloc_want_.fill(false);
    expect_allocation(2, 29, start + 2, "slots 3 and 24 released in the decision and the grant cycle");
    expect_allocation(0, 3, start + 3, "slot 3 two cycles after its release");
    expect_allocation(1, 24, start + 4, "slot 24 two cycles after its release");

    // two and then three releases in one cycle
    start = cycle_;
    release_now_[0] = 0;
    release_now_[1] = 24;
    cycle();
    if (holder_[0] >= 0 || holder_[24] >= 0)
        fail("model missed a release");
    release_now_[0] = 1;
    release_now_[1] = 26;
    release_now_[2] = 28;
    alloc_want_[1] = alloc_want_[2] = true;
    for (int n = 0; n < 10 && (alloc_want_[1] || alloc_want_[2]); ++n)
        cycle();
    alloc_want_.fill(false);
    expect_allocation(1, 0, start + 2, "slot 0 two cycles after a double release");
    expect_allocation(2, 1, start + 3, "slot 1 two cycles after a triple release");
    check_pool_registers();

    // a release of a slot the allocator does not hold is ignored
    reg(true, reg_ownership, 0x1F);
    release(1, 5);
    cycles(3);
    if (holder_[5] != 0)
        fail("model freed a slot on a foreign release");
    check_pool_registers();
    reg_expect(reg_ownership, 0x10 | (5 << 8) | (1 << 16), 0x71F1F, "foreign release flagged");
    reg(true, reg_ownership, 0x1F);
    reg_expect(reg_ownership, 0, 0x1F, "OWNERSHIP cleared");
    empty_pool();
    check_pool_registers();
    end_case();
}

// All clients at random on slots they own, with allocation and release
void Bench::test_random_traffic()
{
    begin_case("random traffic from four writers, four readers and three allocators");

    // fill every slot so that every read can be checked
    for (int s = 0; s < slots; ++s)
        for (int w = 0; w < slot_words; ++w)
            write_word(0, s, w, random_());

    // clear the free-slot flags once the last one has been raised
    cycles(4);
    reg(true, reg_ownership, 0x1F);
    auto_alloc_ = true;
    auto_release_ = true;
    alloc_target_ = {16, 4, 4};
    for (int c = 0; c < 4; ++c) {
        writer_[c] = Writer{};
        writer_[c].mode = Mode::random;
        writer_[c].probability = 0.35;
        reader_[c] = Reader{};
        reader_[c].mode = Mode::random;
        reader_[c].probability = 0.35;
    }
    start_window();
    std::uint64_t end = cycle_ + 200000;
    while (cycle_ < end) {
        cycle();

        // give every new slot one writer and one reader
        for (int s = 0; s < slots; ++s) {
            if (holder_[s] < 0 || slot_writer_[s] >= 0)
                continue;
            slot_writer_[s] = uniform(0, writers - 1);
            slot_reader_[s] = uniform(0, readers - 1);
            writer_[slot_writer_[s]].slots.push_back(s);
            reader_[slot_reader_[s]].slots.push_back(s);
        }
    }
    double write_use_seen = write_use();
    double read_use_seen = read_use();
    quiesce();
    for (Writer& writer : writer_)
        writer.slots.clear();
    for (Reader& reader : reader_)
        reader.slots.clear();
    reg_expect(reg_ownership, 0, 0x1F, "ownership fault in owner-correct traffic");
    empty_pool();
    check_pool_registers();
    char detail[200];
    std::snprintf(detail, sizeof detail,
                  "%llu reads checked, %llu in the cycle after the write of their word, %llu undefined, "
                  "bus use write %.0f %% read %.0f %%",
                  static_cast<unsigned long long>(checked_reads_), static_cast<unsigned long long>(forwarded_reads_),
                  static_cast<unsigned long long>(undefined_reads_), write_use_seen, read_use_seen);
    report_.push_back(std::string("random traffic: ") + detail);
    end_case(detail);
}

// A reader follows its writer word by word through a slot
void Bench::test_follow()
{
    begin_case("reader following its writer through a slot");
    std::uint64_t checked = checked_reads_;
    std::uint64_t forwarded = forwarded_reads_;
    for (int round = 0; round < 4; ++round) {
        int slot = allocate(round % 2 == 0 ? 1 : 0);
        int writer = round % 2 == 0 ? 2 : 0;
        int reader = round % 2 == 0 ? 1 : 0;
        int other = round % 2 == 0 ? 3 : 2;
        int side = allocate(0);
        writer_[writer] = Writer{};
        writer_[writer].mode = Mode::follow;
        writer_[writer].probability = round < 2 ? 1.0 : 0.6;
        writer_[writer].slots = {slot};
        reader_[reader] = Reader{};
        reader_[reader].mode = Mode::follow;
        reader_[reader].slots = {slot};

        // background load on the other clients
        writer_[other].mode = Mode::saturate;
        writer_[other].slots = {side};
        reader_[other].mode = Mode::saturate;
        reader_[other].slots = {side};
        for (int n = 0; n < 3000 && reader_[reader].follow_next < slot_words; ++n)
            cycle();
        if (reader_[reader].follow_next < slot_words)
            fail("follower stopped at word " + std::to_string(reader_[reader].follow_next));
        quiesce();
        writer_[other].slots.clear();
        reader_[other].slots.clear();
        release(holder_[slot], slot);
        release(0, side);
    }
    end_case(std::to_string(checked_reads_ - checked) + " reads checked, " +
             std::to_string(forwarded_reads_ - forwarded) + " in the cycle after the write of their word");
}

// Every client requests in every cycle, with register accesses in between
void Bench::test_saturation()
{
    begin_case("all clients requesting every cycle, starvation bound " + std::to_string(wait_bound) + " cycles");
    std::vector<int> held;
    for (int n = 0; n < 8; ++n)
        held.push_back(allocate(0));
    worst_write_wait_ = worst_read_wait_ = 0;
    reg_worst_ = 0;
    start_window();
    for (int c = 0; c < 4; ++c) {
        writer_[c] = Writer{};
        writer_[c].mode = Mode::saturate;
        writer_[c].slots = {held[c]};
        reader_[c] = Reader{};
        reader_[c].mode = Mode::saturate;
        reader_[c].slots = {held[4 + c]};
    }
    for (int n = 0; n < 200; ++n) {
        int word = uniform(0, 513);
        reg(true, reg_access_address, (held[4] << 10) | word);
        std::uint32_t low = reg_read(reg_access_low);
        if (written_[held[4]][word] && low != static_cast<std::uint32_t>(memory_[held[4]][word]))
            fail("ACCESS_LOW under full load differs from the word");
        cycles(uniform(0, 20));
    }
    cycles(2000);
    double write_use_seen = write_use();
    double read_use_seen = read_use();
    std::string shares;
    for (int c = 0; c < 4; ++c)
        shares += " " + std::to_string(writer_[c].grants) + "/" + std::to_string(reader_[c].grants);
    quiesce();
    for (int slot : held)
        release(0, slot);
    for (int c = 0; c < 4; ++c) {
        double share = static_cast<double>(writer_[c].grants) / std::max<std::uint64_t>(1, write_grants_);
        if (share < 0.22)
            fail("writer " + std::to_string(c) + " got " + std::to_string(share) + " of the write grants");
    }
    char detail[300];
    std::snprintf(detail, sizeof detail,
                  "worst wait write %d read %d cycles, register answer %d cycles, bus use write %.1f %% read %.1f %%, "
                  "grants per client (write/read)%s",
                  worst_write_wait_, worst_read_wait_, reg_worst_, write_use_seen, read_use_seen, shares.c_str());
    report_.push_back(std::string("saturation: ") + detail);
    end_case(detail);
}

// The worst client mixes of the specification, each client at its own rate
void Bench::test_rates()
{
    struct Mix {
        std::string name;
        std::array<double, 4> write;
        std::array<double, 4> read;
        bool in_specification;
    };

    // MB/s per client: engine, cache, code unit 0, code unit 1
    std::vector<Mix> mixes = {
        {"host reads, both actuators writing", {0, 310, 0, 0}, {150, 0, 70, 70}, true},
        {"host writes, both actuators reading", {150, 0, 80, 80}, {0, 310, 0, 0}, true},
        {"every client at its table rate at once", {150, 310, 80, 80}, {150, 310, 70, 70}, false},
    };
    for (const Mix& mix : mixes) {
        begin_case("client rates, " + mix.name);
        std::vector<int> held;
        for (int n = 0; n < 8; ++n)
            held.push_back(allocate(0));
        worst_write_wait_ = worst_read_wait_ = 0;
        start_window();
        for (int c = 0; c < 4; ++c) {
            writer_[c] = Writer{};
            writer_[c].mode = Mode::rate;
            writer_[c].probability = mix.write[c] / 720.0;
            writer_[c].slots = {held[c]};
            reader_[c] = Reader{};
            reader_[c].mode = Mode::rate;
            reader_[c].probability = mix.read[c] / 720.0;
            reader_[c].slots = {held[4 + c]};
        }
        int worst_backlog = 0;
        for (int n = 0; n < 30000; ++n) {
            cycle();
            for (int c = 0; c < 4; ++c)
                worst_backlog = std::max({worst_backlog, writer_[c].backlog, reader_[c].backlog});
            if (n % 300 == 0) {
                reg(true, reg_access_address, (held[7] << 10) | uniform(0, 513));
                reg(false, reg_access_low);
            }
        }
        double write_use_seen = write_use();
        double read_use_seen = read_use();
        double cycles_run = static_cast<double>(cycle_ - window_start_);
        std::string shares;
        for (int c = 0; c < 4; ++c) {
            char text[60];
            std::snprintf(text, sizeof text, " %.0f/%.0f", writer_[c].grants / cycles_run * 720,
                          reader_[c].grants / cycles_run * 720);
            shares += text;
        }
        // within the specification an 8-word client FIFO never fills
        if (mix.in_specification && worst_backlog > 8)
            fail("a client fell " + std::to_string(worst_backlog) + " words behind its rate");
        for (int c = 0; c < 4; ++c)
            if (writer_[c].grants + 64 < writer_[c].offered || reader_[c].grants + 64 < reader_[c].offered)
                fail("client " + std::to_string(c) + " not served at its rate");
        quiesce();
        for (int slot : held)
            release(0, slot);
        char detail[300];
        std::snprintf(detail, sizeof detail,
                      "bus use write %.1f %% read %.1f %%, MB/s granted (write/read)%s, worst backlog %d words, "
                      "worst wait write %d read %d",
                      write_use_seen, read_use_seen, shares.c_str(), worst_backlog, worst_write_wait_,
                      worst_read_wait_);
        report_.push_back(mix.name + ": " + detail);
        end_case(detail);
    }
}

void Bench::test_access_port()
{
    begin_case("register access to slot words");
    int slot = allocate(0);
    int other = allocate(0);
    std::uint64_t word = random_();
    write_word(0, slot, 37, word);
    cycles(2);

    // read a word written by a client
    reg(true, reg_access_address, (slot << 10) | 37);
    reg_expect(reg_access_address, (slot << 10) | 37, 0xFFFFFFFF, "ACCESS_ADDRESS");
    reg_expect(reg_access_low, static_cast<std::uint32_t>(word), 0xFFFFFFFF, "ACCESS_LOW of a client word");
    reg_expect(reg_access_high, static_cast<std::uint32_t>(word >> 32), 0xFFFFFFFF, "ACCESS_HIGH kept");

    // write a word and read it from a client
    std::uint64_t value = random_();
    reg(true, reg_access_address, (other << 10) | 300);
    reg(true, reg_access_low, static_cast<std::uint32_t>(value));
    reg(true, reg_access_high, static_cast<std::uint32_t>(value >> 32));
    memory_[other][300] = value;
    written_[other][300] = true;
    if (read_word(1, other, 300) != value)
        fail("client read of a register-written word differs");

    // side record words through the port
    for (int w : {512, 513}) {
        std::uint64_t side = random_();
        reg(true, reg_access_address, (other << 10) | w);
        reg(true, reg_access_low, static_cast<std::uint32_t>(side));
        reg(true, reg_access_high, static_cast<std::uint32_t>(side >> 32));
        memory_[other][w] = side;
        written_[other][w] = true;
        reg_expect(reg_access_low, static_cast<std::uint32_t>(side), 0xFFFFFFFF, "side word low");
        reg_expect(reg_access_high, static_cast<std::uint32_t>(side >> 32), 0xFFFFFFFF, "side word high");
        if (read_word(1, other, w) != side)
            fail("client read of side word " + std::to_string(w));
    }

    // refused accesses to words above 513 change nothing
    for (int w : {2, 3, 512, 513})
        write_word(0, other, w, random_());
    for (int w : {514, 515, 1023, 1026 - 512}) {
        reg(true, reg_access_address, (other << 10) | w);
        if (!reg(false, reg_access_low).error)
            fail("ACCESS_LOW read of word " + std::to_string(w) + " answered without error");
        if (!reg(true, reg_access_high, 0x12345678).error)
            fail("ACCESS_HIGH write to word " + std::to_string(w) + " answered without error");
    }
    for (int w : {2, 3, 512, 513})
        if (read_word(1, other, w) != memory_[other][w])
            fail("refused write changed word " + std::to_string(w));

    // read-only registers and unmapped offsets
    if (!reg(true, reg_slots_free, 0).error || !reg(true, reg_slots_held, 0).error)
        fail("write to a read-only register answered without error");
    for (std::uint16_t addr : {0x18, 0x1C, 0x100, 0xFFFC})
        if (!reg(false, addr).error || !reg(true, addr, 1).error)
            fail("unmapped offset " + std::to_string(addr) + " answered without error");
    check_pool_registers();
    reg_expect(reg_ownership, 0, 0x1F, "register accesses raise no ownership fault");

    // the port reaches a free slot and bypasses ownership
    int free_slot = __builtin_ctz(free_mask());
    reg(true, reg_access_address, (free_slot << 10) | 9);
    reg(true, reg_access_low, 0xCAFEF00D);
    reg(true, reg_access_high, 0x0BADBEEF);
    memory_[free_slot][9] = 0x0BADBEEFCAFEF00DULL;
    written_[free_slot][9] = true;
    reg_expect(reg_access_low, 0xCAFEF00D, 0xFFFFFFFF, "free slot word low");
    reg_expect(reg_access_high, 0x0BADBEEF, 0xFFFFFFFF, "free slot word high");
    reg_expect(reg_ownership, 0, 0x1F, "register port flagged on a free slot");

    release(0, slot);
    release(0, other);
    end_case("worst answer " + std::to_string(reg_worst_) + " cycles");
}

void Bench::test_ownership()
{
    begin_case("ownership flags");
    reg(true, reg_ownership, 0x1F);
    int slot = allocate(1);
    cycle();

    // second writer
    write_word(2, slot, 1, 11);
    write_word(1, slot, 2, 22);
    cycles(3);
    reg_expect(reg_ownership, 0x1 | (slot << 8) | (1 << 16), 0x71F1F, "second writer");
    write_word(2, slot, 3, 33);
    cycles(3);
    reg_expect(reg_ownership, 0x1, 0x1F, "the slot's own writer raised a flag");
    reg(true, reg_ownership, 0x1);
    reg_expect(reg_ownership, 0, 0x1F, "RW1C of bit 0");

    // second reader
    read_word(1, slot, 1);
    read_word(3, slot, 1);
    cycles(3);
    reg_expect(reg_ownership, 0x2 | (slot << 8) | (1 << 18) | (3 << 16), 0x71F1F, "second reader");
    reg(true, reg_ownership, 0x2);

    // access to a free slot
    int free_slot = __builtin_ctz(free_mask());
    write_word(0, free_slot, 4, 44);
    cycles(3);
    reg_expect(reg_ownership, 0x4 | (free_slot << 8), 0x71F1F, "write to a free slot");
    reg(true, reg_ownership, 0x4);
    read_word(2, free_slot, 4);
    cycles(3);
    reg_expect(reg_ownership, 0x4 | (free_slot << 8) | (1 << 18) | (2 << 16), 0x71F1F, "read of a free slot");
    reg(true, reg_ownership, 0x1F);

    // only the first of two flags keeps its slot and client
    write_word(3, slot, 5, 55);
    read_word(0, slot, 5);
    cycles(3);
    reg_expect(reg_ownership, 0x3 | (slot << 8) | (3 << 16), 0x71F1F, "first of two flags");
    reg(true, reg_ownership, 0x1F);
    reg_expect(reg_ownership, 0, 0x1F, "all flags cleared");

    // a release forgets the owners
    release(1, slot);
    int again = allocate(1);
    write_word(3, again, 6, 66);
    read_word(0, again, 6);
    cycles(3);
    reg_expect(reg_ownership, 0, 0x1F, "new owners after a release flagged");
    release(1, again);
    reg(true, reg_ownership, 0x1F);
    end_case();
}

// Word addresses 514 to 1023 write nothing and read zero
void Bench::test_high_words()
{
    begin_case("word addresses above 513");
    int slot = allocate(0);
    for (int w = 0; w < slot_words; ++w)
        write_word(0, slot, w, random_());
    reg(true, reg_ownership, 0x1F);
    for (int addr : {514, 515, 600, 1022, 1023, 512 + 2, 512 + 200}) {
        write_word(0, slot, addr, random_());
        if (read_word(1, slot, addr) != 0)
            fail("word " + std::to_string(addr) + " reads nonzero");
    }
    cycles(3);
    reg_expect(reg_ownership, 0x8 | (slot << 8), 0x71F1F, "word above 513 flagged");
    reg(true, reg_ownership, 0x1F);

    // nothing below 514 changed
    int changed = 0;
    for (int w = 0; w < slot_words; ++w)
        if (read_word(1, slot, w) != memory_[slot][w])
            ++changed;
    if (changed)
        fail(std::to_string(changed) + " words changed by writes above 513");
    release(0, slot);
    reg(true, reg_ownership, 0x1F);
    end_case();
}

// Reset in the middle of traffic, then the first requests after it
void Bench::test_reset()
{
    begin_case("reset in mid-traffic");
    std::vector<int> held;
    for (int n = 0; n < 8; ++n)
        held.push_back(allocate(n % 3));
    for (int c = 0; c < 4; ++c) {
        writer_[c] = Writer{};
        writer_[c].mode = Mode::saturate;
        writer_[c].slots = {held[c]};
        reader_[c] = Reader{};
        reader_[c].mode = Mode::saturate;
        reader_[c].slots = {held[4 + c]};
    }
    int stale = 0;
    int in_reset_returns = 0;
    for (int round = 0; round < 20; ++round) {
        cycles(uniform(50, 300));

        // a two-edge reset is the shortest a reset bridge gives, with requests held through it
        stale_returns_ = 0;
        reset_returns_ = 0;
        alloc_want_[round % 3] = true;
        int length = uniform(2, 4);
        reset_left_ = length;
        cycles(length - 1);

        // the clients leave reset with the buffer and drop their requests
        stop_traffic();
        cycle();
        for (Writer& writer : writer_)
            writer.pending = false;
        for (Reader& reader : reader_)
            reader.pending = false;
        alloc_want_.fill(false);
        cycles(6);
        stale += stale_returns_;
        in_reset_returns += reset_returns_;
        check_pool_registers();
        reg_expect(reg_ownership, 0, 0x1F, "OWNERSHIP after reset");
        for (int n = 0; n < 8; ++n)
            held[n] = allocate(n % 3);
        for (int c = 0; c < 4; ++c) {
            writer_[c].mode = Mode::saturate;
            writer_[c].slots = {held[c]};
            reader_[c].mode = Mode::saturate;
            reader_[c].slots = {held[4 + c]};
        }
    }
    stop_traffic();
    quiesce();
    for (Writer& writer : writer_)
        writer.slots.clear();
    for (Reader& reader : reader_)
        reader.slots.clear();

    // a lone request in the first cycle after the reset is granted in it
    empty_pool();
    writer_[2].pending = true;
    writer_[2].start = cycle_;
    writer_[2].slot = held[0];
    writer_[2].addr = 100;
    writer_[2].data = 0xAAAA5555;
    reader_[3].pending = true;
    reader_[3].slot = held[1];
    reader_[3].addr = 7;
    reader_[3].start = cycle_;
    alloc_want_[0] = true;
    reset_left_ = 2;
    cycles(2);
    cycle();
    if (writer_[2].pending || reader_[3].pending || alloc_want_[0])
        fail("request held through the reset not granted in the first cycle after it");
    if (last_alloc_[0] != 0)
        fail("first allocation after reset got slot " + std::to_string(last_alloc_[0]));
    cycles(5);
    check_pool_registers();
    reg(true, reg_ownership, 0x1F);

    // contents are kept
    int slot = allocate(0);
    int wrong = 0;
    for (int s : held)
        for (int w = 0; w < slot_words; w += 5)
            if (written_[s][w] && read_word(1, s, w) != memory_[s][w])
                ++wrong;
    if (wrong)
        fail(std::to_string(wrong) + " words lost in the reset");
    release(0, slot);
    empty_pool();
    std::string detail = std::to_string(in_reset_returns) + " reads granted before a reset returned during it and " +
                         std::to_string(stale) + " after it, in 20 resets";
    report_.push_back("reset: " + detail);
    end_case(detail);
}

int Bench::run_all()
{
    dut_->reg_valid = 0;
    dut_->alloc_req = 0;
    dut_->release_req = 0;
    dut_->wr_req = 0;
    dut_->rd_req = 0;
    release_now_.fill(-1);

    test_reset_state();
    test_pool();
    test_pool_collisions();
    test_access_port();
    test_ownership();
    test_high_words();
    test_random_traffic();
    test_follow();
    test_saturation();
    test_rates();
    test_reset();

    std::printf("buffer: summary\n");
    for (const std::string& line : report_)
        std::printf("  %s\n", line.c_str());
    std::printf("  worst grant wait: write %d, read %d, allocation %d cycles, register answer %d cycles\n",
                worst_write_wait_, worst_read_wait_, worst_alloc_wait_, reg_worst_);
    std::printf("buffer: %d passed, %d failed\n", passed_, failed_);
    return failed_ == 0 ? 0 : 1;
}

}

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    std::uint64_t seed = 1;
    std::string coverage = "coverage.dat";
    int print_limit = 8;
    std::uint64_t trace_first = 1;
    std::uint64_t trace_last = 0;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--seed" && i + 1 < argc)
            seed = std::strtoull(argv[++i], nullptr, 0);
        else if (arg == "--coverage" && i + 1 < argc)
            coverage = argv[++i];
        else if (arg == "--failures" && i + 1 < argc)
            print_limit = std::atoi(argv[++i]);
        else if (arg == "--trace" && i + 2 < argc) {
            trace_first = std::strtoull(argv[++i], nullptr, 0);
            trace_last = std::strtoull(argv[++i], nullptr, 0);
        }
    }
    std::printf("buffer: seed %llu\n", static_cast<unsigned long long>(seed));
    // write the coverage while the model that holds its counters still exists
    Bench bench(seed, print_limit, trace_first, trace_last);
    int result = bench.run_all();
#if VM_COVERAGE
    Verilated::threadContextp()->coveragep()->write(coverage.c_str());
#endif
    return result;
}
