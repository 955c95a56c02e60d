// SATA link layer model
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <random>
#include <string>
#include <vector>

namespace sata {

// primitives with their K character in byte 0
constexpr std::uint32_t ALIGN = 0x7B4A4ABC;
constexpr std::uint32_t CONT = 0x9999AA7C;
constexpr std::uint32_t DMAT = 0x3636B57C;
constexpr std::uint32_t EOF_ = 0xD5D5B57C;
constexpr std::uint32_t HOLD = 0xD5D5AA7C;
constexpr std::uint32_t HOLDA = 0x9595AA7C;
constexpr std::uint32_t PMACK = 0x9595957C;
constexpr std::uint32_t PMNAK = 0xF5F5957C;
constexpr std::uint32_t PMREQ_P = 0x1717B57C;
constexpr std::uint32_t PMREQ_S = 0x7575957C;
constexpr std::uint32_t R_ERR = 0x5656B57C;
constexpr std::uint32_t R_IP = 0x5555B57C;
constexpr std::uint32_t R_OK = 0x3535B57C;
constexpr std::uint32_t R_RDY = 0x4A4A957C;
constexpr std::uint32_t SOF = 0x3737B57C;
constexpr std::uint32_t SYNC = 0xB5B5957C;
constexpr std::uint32_t WTRM = 0x5858B57C;
constexpr std::uint32_t X_RDY = 0x5757B57C;

// line state after a data dword, so a stale HOLD is not taken as current
constexpr std::uint32_t LINE_DATA = 0;

const char* primitive_name(std::uint32_t value);
bool known_primitive(std::uint32_t value);

struct Dword {
    std::uint32_t value = 0;
    bool primitive = false;
};

std::uint32_t crc_step(std::uint32_t crc, std::uint32_t data);
std::uint32_t frame_crc(const std::uint32_t* dwords, std::size_t count);

class Scrambler {
public:
    void reset() { state_ = 0xFFFF; }
    std::uint32_t next();

private:
    std::uint16_t state_ = 0xFFFF;
};

// 16-bit words with K flags, low half of a dword first. A lane offset of one
// delays the byte stream by one byte, which puts every K character in the
// high lane.
struct Word {
    std::uint16_t data = 0;
    std::uint8_t k = 0;
};

class WordTransmitter {
public:
    void set_lane_offset(int offset);
    bool needs_dword() const { return bytes_.size() < 2; }
    void push(Dword dword);
    Word next();

private:
    std::deque<std::pair<std::uint8_t, bool>> bytes_;
};

class WordReceiver {
public:
    // returns true when a dword is complete
    bool push(Word word, Dword& out);
    int realignments() const { return realignments_; }
    void reset() { count_ = 0; aligned_ = false; }

private:
    bool push_byte(std::uint8_t byte, bool k, Dword& out);

    std::uint8_t bytes_[4] = {};
    int count_ = 0;
    bool aligned_ = false;
    bool first_k_ = false;
    int realignments_ = 0;
};

enum class Role { host, device };

enum class Result { ok, r_err, sync, escaped, aborted };

const char* result_name(Result result);

struct OutgoingFis {
    std::vector<std::uint32_t> dwords;
    std::uint64_t id = 0;
    bool bad_crc = false;
    int escape_after = -1;
};

class LinkLayer {
public:
    enum class State {
        no_comm, idle, send_ready, send_data, send_crc, send_eof, wait, sync_escape,
        receive_ready, receive_data, good_end, bad_end, power_request, receive_abort,
    };

    LinkLayer(Role role, std::uint64_t seed);

    // line side, one dword per call
    Dword transmit();
    void receive(Dword dword);
    void set_ready(bool ready);
    void reset();

    // transport side
    void send(OutgoingFis fis);
    bool transmitting() const;
    bool idle() const { return state_ == State::idle && queue_.empty(); }
    State state() const { return state_; }
    std::uint32_t line() const { return line_; }
    std::size_t queued() const { return queue_.size(); }

    // a good CRC is answered R_OK only when the receiver takes the FIS
    std::function<bool(const std::vector<std::uint32_t>&, bool crc_good)> received;
    std::function<void()> frame_started;
    std::function<void(std::uint64_t id, Result result)> sent;
    std::function<void(const std::string&)> violation;

    // progress of the FIS on the line, for triggers
    int transmit_position() const { return state_ == State::send_data ? send_index_ : -1; }
    std::uint32_t transmit_type() const;
    int receive_position() const { return receiving_ ? static_cast<int>(frame_.size()) : -1; }
    std::uint32_t receive_type() const { return receiving_ && !frame_.empty() ? frame_[0] & 0xFF : 0; }

    // options
    int receive_hold_permille = 0;
    int transmit_hold_permille = 0;
    int hold_length_max = 24;
    bool use_cont = true;
    int align_interval = 254;
    int hold_response_limit = 20;

    // link-level refusals for the device to answer: power management
    // requests, good FISes other than Data answered R_ERR, and FISes other
    // than Data aborted with SYNC after their first dword
    int power_requests = 0;
    int reject_frames = 0;
    int abort_frames = 0;

    // device FISes taken before X_RDY is left unanswered, -1 for every one
    int accept_frames = -1;

    // counters
    std::uint64_t collisions = 0;
    std::uint64_t holds_sent = 0;
    std::uint64_t holds_received = 0;
    std::uint64_t conts_received = 0;
    std::uint64_t frames_sent = 0;
    std::uint64_t frames_received = 0;
    std::uint64_t bad_frames_received = 0;
    int worst_hold_response = 0;
    std::uint64_t pmnaks_received = 0;
    std::uint64_t frames_rejected = 0;
    std::uint64_t frames_aborted = 0;
    int worst_align_gap = 0;
    std::uint64_t ready_withheld = 0;

private:
    Dword link_dword();
    Dword primitive(std::uint32_t value) { return Dword{value, true}; }
    void finish_send(Result result);
    void report(const std::string& text);

    Role role_;
    std::mt19937_64 random_;
    State state_ = State::no_comm;
    bool ready_ = false;

    // transmit
    std::deque<OutgoingFis> queue_;
    OutgoingFis current_;
    int send_index_ = 0;
    std::uint32_t send_crc_ = 0;
    Scrambler scrambler_;
    Scrambler junk_;
    int align_left_ = 0;
    int since_align_ = 0;
    std::uint32_t last_primitive_ = 0;
    int repeats_ = 0;
    bool in_frame_ = false;
    int pause_left_ = 0;

    // receive
    std::uint32_t line_ = SYNC;
    bool cont_ = false;
    bool receiving_ = false;
    bool frame_done_ = false;
    bool frame_good_ = false;
    bool frame_aborted_ = false;
    std::vector<std::uint32_t> frame_;
    Scrambler descrambler_;
    bool aligns_seen_ = false;
    int align_run_ = 0;
    int gap_ = 0;
    bool check_gap_ = false;
    bool holding_ = false;
    int hold_length_ = 0;
    int data_during_hold_ = 0;
    int power_dwords_ = 0;
    bool discarding_ = false;
};

}
