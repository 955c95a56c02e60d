// SATA host model
#pragma once

#include "drive_model.hpp"
#include "link_layer.hpp"

#include <cstdint>
#include <deque>
#include <set>
#include <string>
#include <vector>

namespace sata {

enum class CommandKind {
    identify, set_features, flush, read_log, read_queued, write_queued, read_dma, write_dma, other,
};

const char* command_name(CommandKind kind);

struct HostCommand {
    CommandKind kind = CommandKind::other;
    int tag = drive::untagged;
    std::uint64_t lba = 0;
    std::uint32_t count = 0;
    std::uint32_t version = 0;
    bool fua = false;
    std::uint8_t opcode = 0;
    std::uint8_t feature = 0;
    std::uint8_t feature_count = 0;
    int tries = 0;
    double sent_at = 0;
};

// host side of one tag's data
struct Transfer {
    std::uint64_t bytes = 0;
    std::uint64_t moved = 0;
    std::uint64_t acknowledged = 0;
    int data_fises = 0;
    std::set<int> corrupt;
    std::vector<std::uint8_t> sector;
    bool released = false;
    double deadline = 0;
};

struct Piece {
    bool active = false;
    int tag = 0;
    std::uint64_t offset = 0;
    std::uint64_t count = 0;
    std::uint64_t done = 0;
    bool fis_in_flight = false;
    bool auto_activate = false;
};

struct Expectation {
    bool active = false;
    int tag = -1;
    int error = 0;
};

class SataHost {
public:
    SataHost(std::uint64_t seed, std::uint64_t capacity);

    drive::DriveModel& model() { return model_; }

    // words and pins, once per edge of the matching clock
    std::uint32_t transmit_word(double now);
    void receive_word(double now, std::uint16_t data, std::uint8_t k);
    std::uint32_t pins(double now, bool send_cominit, bool send_comwake, bool phy_reset_n);

    // commands
    void identify();
    void set_features(std::uint8_t feature, std::uint8_t count);
    void flush();
    void read_log();
    std::uint32_t queue(bool write, int tag, std::uint64_t lba, std::uint32_t count, bool fua);
    void dma(bool write, std::uint64_t lba, std::uint32_t count);
    void other(std::uint8_t opcode);

    // events from the scenario
    void comreset(double now);
    void device_reset(double now);
    void abort_done(double now);
    void drop_ready(double now);
    void arm_comreset(int direction, int position);
    void corrupt(int tag, int fis_index);
    void expect_error(int tag, int error);
    void expect_fault(bool on) { fault_expected_ = on; fault_since_ = now_; }
    void collide(int offset) { collide_offset_ = offset; collide_armed_ = true; }
    void option(const std::string& name, int value);
    void software_reset(bool srst);
    void send_unsolicited_data(int count);
    void timeout(double picoseconds) { command_timeout_ = picoseconds; }

    // state for the scenario
    bool idle() const;
    bool linked() const
    {
        return phy_state_ == PhyState::ready && !model_.signature_expected() && !srst_signature_ && link_.idle();
    }
    std::uint32_t open_tags() const { return model_.open_mask(); }
    std::uint32_t busy_tags() const;
    bool error_pending() const { return expectation_.active; }
    bool comreset_armed() const { return comreset_direction_ >= 0; }
    std::uint16_t identify_word(int index) const { return identify_[index]; }
    int collisions() const { return static_cast<int>(link_.collisions); }
    int pmnaks() const { return static_cast<int>(link_.pmnaks_received); }
    int frames_rejected() const { return static_cast<int>(link_.frames_rejected); }
    int frames_aborted() const { return static_cast<int>(link_.frames_aborted); }
    std::uint64_t ready_withheld() const { return link_.ready_withheld; }
    int activates() const { return static_cast<int>(activates_); }
    int log_tag() const { return log_tag_; }
    int log_error() const { return log_error_; }
    std::uint64_t frames() const { return link_.frames_sent + link_.frames_received; }
    int timeouts() const { return timeouts_; }

    // COMINIT requests as the PHY samples them, from rise to fall
    int cominits() const { return static_cast<int>(cominits_.size()); }
    double cominit_start(int index) const { return index >= 0 && index < cominits() ? cominits_[index].start : -1; }
    double cominit_end(int index) const { return index >= 0 && index < cominits() ? cominits_[index].end : -1; }
    bool check(bool condition, const std::string& what) { return model_.check(condition, what); }
    void report();

    // rates and latencies from a marked time on
    void mark_rate();
    double link_rate() const;
    double mean_latency(bool longer) const;
    double worst_latency(bool longer) const;
    int completed(bool longer) const { return longer ? long_count_ : short_count_; }

    // device Data FISes of reads, on the line from SOF to EOF
    double fis_rate(bool longer) const;
    double fis_share(bool longer) const;
    int fis_count(bool longer) const { return fis_[longer].fises; }
    int fis_holds(bool longer) const { return fis_[longer].held; }
    std::uint64_t sectors_written() const { return sectors_written_; }

    // a read of at most this many sectors counts as short
    static constexpr std::uint32_t short_read = 8;

    // A read of at most READ_START sectors (reset value 4) is staged whole
    // before its DMA Setup, so its Data FISes must run at the full rate.
    static constexpr std::uint32_t staged_read = 4;

private:
    enum class PhyState {
        reset, wait_cominit, comreset, answer_cominit, comwake, wait_comwake, align, ready, line_down,
    };

    void say(const std::string& text);
    void service();
    void send_command(HostCommand& command);
    void send_data_fis(int tag);
    void command_done(bool good);
    void reset_link_side();
    void drop_commands();
    bool take_fis(const std::vector<std::uint32_t>& fis, bool crc_good);
    bool register_fis(const std::vector<std::uint32_t>& fis);
    bool set_device_bits(const std::vector<std::uint32_t>& fis);
    bool dma_setup(const std::vector<std::uint32_t>& fis);
    bool dma_activate();
    bool data_fis(const std::vector<std::uint32_t>& fis);
    bool pio_setup(const std::vector<std::uint32_t>& fis);
    void fis_sent(std::uint64_t id, Result result);
    void check_identify();
    void check_log();
    void check_timeouts();
    Transfer& transfer(int tag) { return transfers_[tag]; }

    drive::DriveModel model_;
    LinkLayer link_;
    WordTransmitter transmitter_;
    WordReceiver receiver_;
    std::mt19937_64 random_;
    double now_ = 0;
    std::uint64_t capacity_;

    // PHY and out-of-band
    PhyState phy_state_ = PhyState::reset;
    double phy_until_ = 0;
    bool cominit_seen_ = false;
    bool comwake_seen_ = false;
    bool comreset_pin_ = false;
    bool comwake_pin_ = false;
    bool ready_pin_ = false;
    bool idle_pin_ = true;
    bool host_reset_ = false;
    int ignore_cominit_ = 0;
    int withhold_ready_ = 0;
    double ready_hold_ = 0;
    bool withhold_data_ = false;
    bool srst_signature_ = false;

    struct Request {
        double start = 0;
        double end = -1;
    };
    std::vector<Request> cominits_;

    // commands and transfers
    std::deque<HostCommand> commands_;
    HostCommand active_;
    bool busy_ = false;
    bool command_in_link_ = false;
    std::uint64_t next_id_ = 1;
    std::uint64_t command_id_ = 0;
    Transfer transfers_[drive::queued_tags + 1];
    Piece read_piece_;
    Piece write_piece_;
    std::uint64_t data_fis_id_ = 0;
    int data_fis_tag_ = 0;
    std::uint64_t data_fis_offset_ = 0;
    std::uint64_t data_fis_bytes_ = 0;
    bool pio_expected_ = false;
    std::vector<std::uint8_t> pio_data_;
    std::uint16_t identify_[256] = {};
    double sof_time_ = 0;
    double command_timeout_ = 50e9;
    double next_timeout_check_ = 0;
    int timeouts_ = 0;

    // features the host has set
    bool auto_activate_ = false;
    bool offsets_ = false;
    bool write_cache_ = true;

    // errors and triggers
    Expectation expectation_;
    bool log_needed_ = false;
    bool auto_log_ = true;
    int log_tag_ = -1;
    int log_error_ = -1;
    bool fault_expected_ = false;
    double fault_since_ = 0;
    bool mix_ = false;
    std::vector<double> refusals_;
    bool error_state_ = false;
    int comreset_direction_ = -1;
    int comreset_position_ = 0;
    bool collide_armed_ = false;
    int collide_offset_ = 0;
    int collide_countdown_ = -1;
    int verbose_ = 1;
    LinkLayer::State traced_state_ = LinkLayer::State::no_comm;
    std::uint32_t traced_line_ = 0;

    // figures
    std::uint64_t commands_done_ = 0;
    std::uint64_t sectors_read_ = 0;
    std::uint64_t sectors_written_ = 0;
    std::uint64_t setup_auto_ = 0;
    std::uint64_t activates_ = 0;
    std::uint64_t set_device_bits_ = 0;
    std::uint64_t signatures_ = 0;
    std::uint64_t payload_bytes_ = 0;
    std::uint64_t mark_bytes_ = 0;
    double mark_time_ = 0;
    double short_total_ = 0;
    double short_worst_ = 0;
    int short_count_ = 0;
    double long_total_ = 0;
    double long_worst_ = 0;
    int long_count_ = 0;

    struct FisTime {
        std::uint64_t bytes = 0;
        double line = 0;
        double ideal = 0;
        int fises = 0;
        int held = 0;
    };
    FisTime fis_[2];
    std::uint64_t holds_at_sof_ = 0;
};

}
