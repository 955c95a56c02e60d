// SATA link layer model

#include "link_layer.hpp"

#include <algorithm>

namespace sata {

const char* primitive_name(std::uint32_t value)
{
    switch (value) {
    case ALIGN: return "ALIGN";
    case CONT: return "CONT";
    case DMAT: return "DMAT";
    case EOF_: return "EOF";
    case HOLD: return "HOLD";
    case HOLDA: return "HOLDA";
    case PMACK: return "PMACK";
    case PMNAK: return "PMNAK";
    case PMREQ_P: return "PMREQ_P";
    case PMREQ_S: return "PMREQ_S";
    case R_ERR: return "R_ERR";
    case R_IP: return "R_IP";
    case R_OK: return "R_OK";
    case R_RDY: return "R_RDY";
    case SOF: return "SOF";
    case SYNC: return "SYNC";
    case WTRM: return "WTRM";
    case X_RDY: return "X_RDY";
    case LINE_DATA: return "data";
    default: return "unknown";
    }
}

bool known_primitive(std::uint32_t value)
{
    return value != LINE_DATA && std::string(primitive_name(value)) != "unknown";
}

const char* result_name(Result result)
{
    switch (result) {
    case Result::ok: return "R_OK";
    case Result::r_err: return "R_ERR";
    case Result::sync: return "SYNC";
    case Result::escaped: return "escaped";
    case Result::aborted: return "aborted";
    }
    return "?";
}

// CRC-32 of the standard, over whole dwords, most significant bit first
std::uint32_t crc_step(std::uint32_t crc, std::uint32_t data)
{
    crc ^= data;
    for (int i = 0; i < 32; i++) crc = (crc & 0x80000000u) ? (crc << 1) ^ 0x04C11DB7u : crc << 1;
    return crc;
}

std::uint32_t frame_crc(const std::uint32_t* dwords, std::size_t count)
{
    std::uint32_t crc = 0x52325032u;
    for (std::size_t i = 0; i < count; i++) crc = crc_step(crc, dwords[i]);
    return crc;
}

// x^16 + x^15 + x^13 + x^4 + 1, first output C2D2768Dh after a reset to FFFFh
std::uint32_t Scrambler::next()
{
    std::uint32_t value = 0;
    for (int i = 0; i < 32; i++) {
        std::uint32_t bit = (state_ >> 15) & 1u;
        state_ = static_cast<std::uint16_t>((state_ << 1) ^ (bit ? 0xA011u : 0u));
        value |= bit << i;
    }
    return value;
}

// words

void WordTransmitter::set_lane_offset(int offset)
{
    bytes_.clear();
    if (offset) bytes_.emplace_back(0x00, false);
}

void WordTransmitter::push(Dword dword)
{
    for (int i = 0; i < 4; i++)
        bytes_.emplace_back(static_cast<std::uint8_t>(dword.value >> (8 * i)), dword.primitive && i == 0);
}

Word WordTransmitter::next()
{
    Word word;
    for (int i = 0; i < 2 && !bytes_.empty(); i++) {
        word.data |= static_cast<std::uint16_t>(bytes_.front().first << (8 * i));
        if (bytes_.front().second) word.k |= static_cast<std::uint8_t>(1u << i);
        bytes_.pop_front();
    }
    return word;
}

bool WordReceiver::push_byte(std::uint8_t byte, bool k, Dword& out)
{
    if (k) {
        if (aligned_ && count_ != 0) realignments_++;
        count_ = 0;
        aligned_ = true;
    }
    if (!aligned_) return false;
    if (count_ == 0) first_k_ = k;
    bytes_[count_++] = byte;
    if (count_ < 4) return false;
    out.value = static_cast<std::uint32_t>(bytes_[0]) | (static_cast<std::uint32_t>(bytes_[1]) << 8) |
                (static_cast<std::uint32_t>(bytes_[2]) << 16) | (static_cast<std::uint32_t>(bytes_[3]) << 24);
    out.primitive = first_k_;
    count_ = 0;
    return true;
}

bool WordReceiver::push(Word word, Dword& out)
{
    bool done = push_byte(static_cast<std::uint8_t>(word.data), word.k & 1u, out);
    Dword second;
    if (push_byte(static_cast<std::uint8_t>(word.data >> 8), (word.k >> 1) & 1u, second)) {
        out = second;
        done = true;
    }
    return done;
}

// link layer

LinkLayer::LinkLayer(Role role, std::uint64_t seed) : role_(role), random_(seed) {}

void LinkLayer::report(const std::string& text)
{
    if (violation) violation(text);
}

void LinkLayer::send(OutgoingFis fis)
{
    queue_.push_back(std::move(fis));
}

bool LinkLayer::transmitting() const
{
    switch (state_) {
    case State::send_ready:
    case State::send_data:
    case State::send_crc:
    case State::send_eof:
    case State::wait:
    case State::sync_escape:
        return true;
    default:
        return !queue_.empty();
    }
}

std::uint32_t LinkLayer::transmit_type() const
{
    if (state_ != State::send_data || current_.dwords.empty()) return 0;
    return current_.dwords[0] & 0xFF;
}

void LinkLayer::set_ready(bool ready)
{
    if (ready_ && !ready) reset();
    ready_ = ready;
}

void LinkLayer::reset()
{
    bool was_sending = state_ == State::send_data || state_ == State::send_crc || state_ == State::send_eof ||
                       state_ == State::wait || state_ == State::sync_escape;
    if (was_sending) finish_send(Result::aborted);
    while (!queue_.empty()) {
        std::uint64_t id = queue_.front().id;
        queue_.pop_front();
        if (sent) sent(id, Result::aborted);
    }
    state_ = State::no_comm;
    receiving_ = false;
    frame_done_ = false;
    frame_aborted_ = false;
    cont_ = false;
    line_ = SYNC;
    aligns_seen_ = false;
    align_run_ = 0;
    check_gap_ = false;
    gap_ = 0;
    holding_ = false;
    discarding_ = false;
    pause_left_ = 0;
    in_frame_ = false;
    align_left_ = 0;
    since_align_ = 0;
    last_primitive_ = 0;
    repeats_ = 0;
    accept_frames = -1;
}

void LinkLayer::finish_send(Result result)
{
    in_frame_ = false;
    pause_left_ = 0;
    if (sent) sent(current_.id, result);
}

Dword LinkLayer::transmit()
{
    // no communication yet
    if (state_ == State::no_comm) {
        if (ready_ && (role_ == Role::device || aligns_seen_)) state_ = State::idle;
        else return primitive(ALIGN);
    }

    // ALIGN pairs
    if (align_left_ > 0) {
        align_left_--;
        return primitive(ALIGN);
    }
    if (since_align_ >= align_interval) {
        since_align_ = 0;
        align_left_ = 1;
        return primitive(ALIGN);
    }
    since_align_++;

    // repeated primitives become CONT and scrambled filler outside a frame
    Dword dword = link_dword();
    if (!dword.primitive) {
        last_primitive_ = 0;
        repeats_ = 0;
        return dword;
    }
    if (use_cont && !in_frame_ && dword.value == last_primitive_) {
        repeats_++;
        if (repeats_ == 2) return primitive(CONT);
        if (repeats_ > 2) return Dword{junk_.next(), false};
        return dword;
    }
    last_primitive_ = dword.value;
    repeats_ = 0;
    return dword;
}

Dword LinkLayer::link_dword()
{
    std::uniform_int_distribution<int> permille(0, 999);

    switch (state_) {
    case State::idle:
        // a transmit request wins in L_IDLE, and a host then backs off at X_RDY
        if (!queue_.empty()) {
            state_ = State::send_ready;
            return primitive(X_RDY);
        }
        if (line_ == X_RDY) {
            if (accept_frames == 0) {
                ready_withheld++;
                return primitive(SYNC);
            }
            if (accept_frames > 0) accept_frames--;
            state_ = State::receive_ready;
            return primitive(R_RDY);
        }
        if (power_requests > 0 && role_ == Role::host) {
            power_dwords_ = 0;
            state_ = State::power_request;
            return primitive(PMREQ_P);
        }
        return primitive(SYNC);

    // SYNC until the sender of the aborted FIS answers with SYNC
    case State::receive_abort:
        if (line_ == SYNC) state_ = State::idle;
        return primitive(SYNC);

    // A device without power management answers PMNAK. X_RDY from it ends
    // the request, which is made again once the line is idle.
    case State::power_request:
        if (line_ == PMNAK) {
            pmnaks_received++;
            power_requests--;
            state_ = State::idle;
            return primitive(SYNC);
        }
        if (line_ == X_RDY) {
            state_ = State::receive_ready;
            return primitive(R_RDY);
        }
        if (++power_dwords_ == 1000) {
            report("no PMNAK within 1,000 dwords of PMREQ_P");
            power_requests = 0;
            state_ = State::idle;
            return primitive(SYNC);
        }
        return primitive(PMREQ_P);

    case State::send_ready:
        if (line_ == R_RDY) {
            current_ = std::move(queue_.front());
            queue_.pop_front();
            send_index_ = 0;
            send_crc_ = 0x52325032u;
            scrambler_.reset();
            in_frame_ = true;
            frames_sent++;
            state_ = State::send_data;
            return primitive(SOF);
        }
        if (line_ == X_RDY && role_ == Role::host) {
            collisions++;
            state_ = State::receive_ready;
            return primitive(R_RDY);
        }
        return primitive(X_RDY);

    case State::send_data:
        if (line_ == SYNC) {
            finish_send(Result::sync);
            state_ = State::idle;
            return primitive(SYNC);
        }
        if (line_ == DMAT) {
            state_ = State::send_crc;
            return link_dword();
        }
        if (line_ == HOLD) return primitive(HOLDA);
        if (pause_left_ > 0) {
            pause_left_--;
            holds_sent++;
            return primitive(HOLD);
        }
        if (transmit_hold_permille > 0 && send_index_ > 0 && permille(random_) < transmit_hold_permille) {
            pause_left_ = std::uniform_int_distribution<int>(0, hold_length_max)(random_);
            holds_sent++;
            return primitive(HOLD);
        }
        if (current_.escape_after >= 0 && send_index_ >= current_.escape_after) {
            in_frame_ = false;
            state_ = State::sync_escape;
            return primitive(SYNC);
        }
        {
            std::uint32_t value = current_.dwords[send_index_++];
            send_crc_ = crc_step(send_crc_, value);
            if (send_index_ == static_cast<int>(current_.dwords.size())) state_ = State::send_crc;
            return Dword{value ^ scrambler_.next(), false};
        }

    case State::send_crc: {
        std::uint32_t crc = send_crc_ ^ (current_.bad_crc ? 0x00010000u : 0u);
        state_ = State::send_eof;
        return Dword{crc ^ scrambler_.next(), false};
    }

    case State::send_eof:
        in_frame_ = false;
        state_ = State::wait;
        return primitive(EOF_);

    case State::wait:
        if (line_ == R_OK || line_ == R_ERR || line_ == SYNC) {
            finish_send(line_ == R_OK ? Result::ok : line_ == R_ERR ? Result::r_err : Result::sync);
            state_ = State::idle;
            return primitive(SYNC);
        }
        return primitive(WTRM);

    case State::sync_escape:
        if (line_ == SYNC) {
            finish_send(Result::escaped);
            state_ = State::idle;
        }
        return primitive(SYNC);

    case State::receive_ready:
        if (receiving_ || frame_done_ || frame_aborted_) {
            state_ = State::receive_data;
            return link_dword();
        }
        if (line_ == SYNC) {
            state_ = State::idle;
            return primitive(SYNC);
        }
        return primitive(R_RDY);

    case State::receive_data:
        if (frame_done_) {
            frame_done_ = false;
            holding_ = false;
            state_ = frame_good_ ? State::good_end : State::bad_end;
            return primitive(frame_good_ ? R_OK : R_ERR);
        }
        if (frame_aborted_) {
            frame_aborted_ = false;
            holding_ = false;
            state_ = State::idle;
            return primitive(SYNC);
        }
        if (abort_frames > 0 && receiving_ && !frame_.empty() && (frame_[0] & 0xFF) != 0x46) {
            abort_frames--;
            frames_aborted++;
            receiving_ = false;
            discarding_ = true;
            frame_.clear();
            holding_ = false;
            state_ = State::receive_abort;
            return primitive(SYNC);
        }
        if (line_ == HOLD) return primitive(HOLDA);
        if (holding_) {
            if (--hold_length_ > 0) {
                holds_sent++;
                return primitive(HOLD);
            }
            holding_ = false;
        } else if (receive_hold_permille > 0 && !frame_.empty() && permille(random_) < receive_hold_permille) {
            holding_ = true;
            hold_length_ = 1 + std::uniform_int_distribution<int>(0, hold_length_max)(random_);
            data_during_hold_ = 0;
            holds_sent++;
            return primitive(HOLD);
        }
        return primitive(R_IP);

    case State::good_end:
    case State::bad_end:
        // the sender may follow its SYNC with X_RDY before this end sees it
        if (line_ == SYNC || line_ == X_RDY) {
            state_ = State::idle;
            return primitive(SYNC);
        }
        return primitive(state_ == State::good_end ? R_OK : R_ERR);

    case State::no_comm:
        break;
    }
    return primitive(ALIGN);
}

void LinkLayer::receive(Dword dword)
{
    // ALIGN pairs and their spacing, a run of two or more ending a gap
    if (dword.primitive && dword.value == ALIGN) {
        aligns_seen_ = true;
        align_run_++;
        return;
    }
    if (align_run_ >= 2) {
        worst_align_gap = std::max(worst_align_gap, check_gap_ ? gap_ : 0);
        gap_ = 0;
        check_gap_ = ready_ && state_ != State::no_comm;
    } else {
        gap_ += align_run_;
    }
    align_run_ = 0;
    gap_++;
    if (check_gap_ && gap_ == align_interval + 1)
        report("more than " + std::to_string(align_interval) + " dwords without an ALIGN pair");

    if (dword.primitive) {
        if (dword.value == CONT) {
            cont_ = true;
            conts_received++;
            return;
        }
        cont_ = false;
        if (!known_primitive(dword.value)) {
            report("unknown primitive " + std::to_string(dword.value));
            return;
        }
        line_ = dword.value;
        if (dword.value != HOLD && dword.value != HOLDA) discarding_ = false;

        if (dword.value == SOF) {
            if (state_ != State::receive_ready && state_ != State::receive_data)
                report("SOF received without R_RDY");
            if (receiving_) bad_frames_received++;
            receiving_ = true;
            frame_done_ = false;
            frame_aborted_ = false;
            frame_.clear();
            descrambler_.reset();
            if (frame_started) frame_started();
        } else if (dword.value == EOF_ && receiving_) {
            receiving_ = false;
            frames_received++;
            bool crc_good = frame_.size() >= 2 && frame_crc(frame_.data(), frame_.size() - 1) == frame_.back();
            if (!frame_.empty()) frame_.pop_back();
            bool refuse = reject_frames > 0 && crc_good && !frame_.empty() && (frame_[0] & 0xFF) != 0x46;
            if (refuse) {
                reject_frames--;
                frames_rejected++;
            }
            bool good = refuse ? false : received ? received(frame_, crc_good) : crc_good;
            if (!good) bad_frames_received++;
            frame_good_ = good;
            frame_done_ = true;
        } else if ((dword.value == SYNC || dword.value == WTRM) && receiving_) {
            receiving_ = false;
            bad_frames_received++;
            if (received) received(frame_, false);
            if (dword.value == SYNC) {
                frame_aborted_ = true;
            } else {
                frame_good_ = false;
                frame_done_ = true;
            }
        } else if (dword.value == HOLD && receiving_) {
            holds_received++;
        }
        return;
    }

    // data, or filler after CONT
    if (cont_) return;
    line_ = LINE_DATA;
    if (!receiving_) {
        if (ready_ && state_ != State::no_comm && !discarding_) report("data dword outside a frame");
        return;
    }
    if (holding_) {
        data_during_hold_++;
        worst_hold_response = std::max(worst_hold_response, data_during_hold_);
        if (data_during_hold_ == hold_response_limit + 1)
            report("more than " + std::to_string(hold_response_limit) + " data dwords after HOLD");
    }
    if (frame_.size() > 2051) {
        report("frame longer than 2,049 dwords and its CRC");
        return;
    }
    frame_.push_back(dword.value ^ descrambler_.next());
}

}
