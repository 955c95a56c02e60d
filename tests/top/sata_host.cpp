// SATA host model

#include "sata_host.hpp"

#include <algorithm>
#include <cstdio>
#include <cstring>

namespace sata {

namespace {

constexpr std::uint8_t FIS_REGISTER_H2D = 0x27;
constexpr std::uint8_t FIS_REGISTER_D2H = 0x34;
constexpr std::uint8_t FIS_DMA_ACTIVATE = 0x39;
constexpr std::uint8_t FIS_DMA_SETUP = 0x41;
constexpr std::uint8_t FIS_DATA = 0x46;
constexpr std::uint8_t FIS_PIO_SETUP = 0x5F;
constexpr std::uint8_t FIS_SET_DEVICE_BITS = 0xA1;

constexpr std::uint8_t STATUS_ERR = 0x01;
constexpr std::uint8_t STATUS_DF = 0x20;
constexpr std::uint8_t ERROR_ABRT = 0x04;

constexpr double microsecond = 1e6;
constexpr std::uint32_t data_fis_bytes = 8192;

std::uint8_t byte_of(std::uint32_t dword, int index)
{
    return static_cast<std::uint8_t>(dword >> (8 * index));
}

std::string hex(std::uint64_t value, int digits = 2)
{
    char text[24];
    std::snprintf(text, sizeof text, "%0*llXh", digits, static_cast<unsigned long long>(value));
    return text;
}

std::vector<std::uint32_t> command_fis(std::uint8_t command, std::uint16_t features, std::uint64_t lba,
                                        std::uint16_t count, std::uint8_t device)
{
    return {
        static_cast<std::uint32_t>(FIS_REGISTER_H2D | 0x80u << 8 | command << 16 | (features & 0xFFu) << 24),
        static_cast<std::uint32_t>((lba & 0xFFFFFFu) | static_cast<std::uint32_t>(device) << 24),
        static_cast<std::uint32_t>(((lba >> 24) & 0xFFFFFFu) | static_cast<std::uint32_t>(features >> 8) << 24),
        static_cast<std::uint32_t>(count),
        0,
    };
}

}

const char* command_name(CommandKind kind)
{
    switch (kind) {
    case CommandKind::identify: return "IDENTIFY DEVICE";
    case CommandKind::set_features: return "SET FEATURES";
    case CommandKind::flush: return "FLUSH CACHE EXT";
    case CommandKind::read_log: return "READ LOG EXT";
    case CommandKind::read_queued: return "READ FPDMA QUEUED";
    case CommandKind::write_queued: return "WRITE FPDMA QUEUED";
    case CommandKind::read_dma: return "READ DMA EXT";
    case CommandKind::write_dma: return "WRITE DMA EXT";
    case CommandKind::other: return "command";
    }
    return "?";
}

SataHost::SataHost(std::uint64_t seed, std::uint64_t capacity)
    : link_(Role::host, seed), random_(seed ^ 0x51A7E), capacity_(capacity)
{
    link_.received = [this](const std::vector<std::uint32_t>& fis, bool good) { return take_fis(fis, good); };
    link_.frame_started = [this]() {
        sof_time_ = now_;
        holds_at_sof_ = link_.holds_received;
    };
    link_.sent = [this](std::uint64_t id, Result result) { fis_sent(id, result); };
    link_.violation = [this](const std::string& text) { check(false, "link: " + text); };
}

void SataHost::say(const std::string& text)
{
    if (verbose_ > 0) std::printf("[%10.3f us] host: %s\n", now_ / microsecond, text.c_str());
}

void SataHost::option(const std::string& name, int value)
{
    if (name == "receive_hold") link_.receive_hold_permille = value;
    else if (name == "transmit_hold") link_.transmit_hold_permille = value;
    else if (name == "cont") link_.use_cont = value != 0;
    else if (name == "lane") transmitter_.set_lane_offset(value);
    else if (name == "auto_log") auto_log_ = value != 0;
    else if (name == "mix") mix_ = value != 0;
    else if (name == "verbose") verbose_ = value;
    else if (name == "timeout_us") command_timeout_ = value * microsecond;
    else if (name == "power_requests") link_.power_requests = value;
    else if (name == "reject_frames") link_.reject_frames = value;
    else if (name == "abort_frames") link_.abort_frames = value;
    else if (name == "ignore_cominit") ignore_cominit_ = value;
    else if (name == "withhold_ready") withhold_ready_ = value;
    else if (name == "ready_hold_ns") ready_hold_ = value * 1e3;
    else if (name == "withhold_r_rdy") link_.accept_frames = value;
    else if (name == "withhold_data") withhold_data_ = value != 0;
    else if (name == "software_reset") software_reset(value != 0);
    else if (name == "unsolicited_data") send_unsolicited_data(value);
    else check(false, "unknown host option " + name);
}

// words

std::uint32_t SataHost::transmit_word(double now)
{
    now_ = now;
    if (host_reset_ || (phy_state_ != PhyState::align && phy_state_ != PhyState::ready)) return 0;

    service();
    if (transmitter_.needs_dword()) {
        Dword sent = link_.transmit();
        transmitter_.push(sent);
        if (verbose_ > 2 && (link_.state() != traced_state_ || link_.line() != traced_line_)) {
            traced_state_ = link_.state();
            traced_line_ = link_.line();
            say("link state " + std::to_string(static_cast<int>(traced_state_)) + ", sends " +
                (sent.primitive ? primitive_name(sent.value) : "data") + ", line " + primitive_name(traced_line_));
        }
        if (collide_countdown_ > 0) collide_countdown_--;
        if (comreset_direction_ == 0 && link_.transmit_type() == FIS_DATA &&
            link_.transmit_position() >= comreset_position_) {
            comreset_direction_ = -1;
            comreset(now);
            return 0;
        }
    }
    Word word = transmitter_.next();
    return static_cast<std::uint32_t>(word.data) | static_cast<std::uint32_t>(word.k) << 16;
}

void SataHost::receive_word(double now, std::uint16_t data, std::uint8_t k)
{
    now_ = now;
    if (phy_state_ != PhyState::align && phy_state_ != PhyState::ready) return;
    Dword dword;
    if (!receiver_.push(Word{data, k}, dword)) return;
    link_.receive(dword);
    if (comreset_direction_ == 1 && link_.receive_type() == FIS_DATA &&
        link_.receive_position() >= comreset_position_) {
        comreset_direction_ = -1;
        comreset(now);
    }
}

// out-of-band handshake and PHY status, as the link unit page describes the PHY

std::uint32_t SataHost::pins(double now, bool send_cominit, bool send_comwake, bool phy_reset_n)
{
    now_ = now;
    bool cominit_rise = send_cominit && !cominit_seen_;
    bool comwake_fall = !send_comwake && comwake_seen_;
    bool cominit_fall = !send_cominit && cominit_seen_;
    cominit_seen_ = send_cominit;
    comwake_seen_ = send_comwake;

    // log every COMINIT request as sampled here
    if (cominit_rise) cominits_.push_back(Request{now, -1});
    if (cominit_fall && !cominits_.empty()) cominits_.back().end = now;

    if (!phy_reset_n) {
        if (phy_state_ == PhyState::ready) link_.set_ready(false);
        phy_state_ = PhyState::reset;
        ready_pin_ = false;
        idle_pin_ = true;
        comwake_pin_ = false;
    } else if (cominit_rise && phy_state_ == PhyState::line_down) {
        say("COMINIT received while the line is down");
    } else if (cominit_rise && phy_state_ == PhyState::wait_cominit && ignore_cominit_ > 0) {
        ignore_cominit_--;
        say("COMINIT received and left unanswered");
    } else if (cominit_rise && phy_state_ != PhyState::comreset) {
        if (phy_state_ != PhyState::wait_cominit && phy_state_ != PhyState::reset &&
            !model_.signature_expected()) {
            say("COMINIT from the device, every open command is aborted");
            device_reset(now);
        }
        say("COMINIT received");
        if (phy_state_ == PhyState::ready) link_.set_ready(false);
        ready_pin_ = false;
        idle_pin_ = true;
        host_reset_ = true;
        phy_state_ = PhyState::answer_cominit;
        phy_until_ = now + 2 * microsecond;
    }

    switch (phy_state_) {
    case PhyState::reset:
        if (phy_reset_n) phy_state_ = PhyState::wait_cominit;
        break;
    case PhyState::comreset:
        if (now >= phy_until_) {
            comreset_pin_ = false;
            phy_state_ = PhyState::wait_cominit;
        }
        break;
    case PhyState::answer_cominit:
        if (now >= phy_until_) {
            comwake_pin_ = true;
            phy_until_ = now + 1.3 * microsecond;
            phy_state_ = PhyState::comwake;
        }
        break;
    case PhyState::comwake:
        if (now >= phy_until_) {
            comwake_pin_ = false;
            phy_state_ = PhyState::wait_comwake;
        }
        break;
    case PhyState::wait_comwake:
        if (comwake_fall) {
            say("COMWAKE received, sending ALIGN");
            idle_pin_ = false;
            host_reset_ = false;
            receiver_.reset();
            phy_until_ = now + 1 * microsecond;
            phy_state_ = PhyState::align;
        }
        break;
    case PhyState::align:
        if (now >= phy_until_ && withhold_ready_ > 0) {
            withhold_ready_--;
            say("ALIGN sent, PHY ready withheld");
            phy_state_ = PhyState::wait_cominit;
        } else if (now >= phy_until_) {
            ready_pin_ = true;
            link_.set_ready(true);
            model_.phy_ready(now);
            phy_state_ = PhyState::ready;
            say("PHY ready");
        }
        break;
    case PhyState::line_down:
        if (now >= phy_until_) {
            say("line back, sending COMWAKE");
            comwake_pin_ = true;
            phy_until_ = now + 1.3 * microsecond;
            phy_state_ = PhyState::comwake;
        }
        break;
    case PhyState::wait_cominit:
    case PhyState::ready:
        break;
    }

    check_timeouts();
    return static_cast<std::uint32_t>(comreset_pin_) | static_cast<std::uint32_t>(comwake_pin_) << 1 |
           static_cast<std::uint32_t>(ready_pin_) << 2 | static_cast<std::uint32_t>(idle_pin_) << 3;
}

// The PHY loses the line: phy_ready falls while the link is up, and the
// device must start again with COMINIT and send a new signature. With
// ready_hold_ns set, the line stays down for that long whatever the device
// requests, and the PHY then starts the handshake again with COMWAKE.
void SataHost::drop_ready(double now)
{
    if (phy_state_ != PhyState::ready) return;
    say("PHY ready lost");
    device_reset(now);
    link_.set_ready(false);
    ready_pin_ = false;
    idle_pin_ = true;
    phy_state_ = PhyState::wait_cominit;
    if (ready_hold_ > 0) {
        host_reset_ = true;
        phy_until_ = now + ready_hold_;
        phy_state_ = PhyState::line_down;
    }
}

// resets

// end every command on the host side
void SataHost::drop_commands()
{
    commands_.clear();
    busy_ = false;
    command_in_link_ = false;
    read_piece_ = Piece{};
    write_piece_ = Piece{};
    pio_expected_ = false;
    log_needed_ = false;
    expectation_ = Expectation{};
    error_state_ = false;
    refusals_.clear();
    for (Transfer& transfer : transfers_) transfer = Transfer{};
}

void SataHost::reset_link_side()
{
    link_.reset();
    drop_commands();
    collide_armed_ = false;
    collide_countdown_ = -1;
    srst_signature_ = false;
    withhold_data_ = false;
}

void SataHost::comreset(double now)
{
    now_ = now;
    say("COMRESET");
    model_.reset_detected(now);
    reset_link_side();
    if (phy_state_ == PhyState::ready) link_.set_ready(false);
    comreset_pin_ = true;
    ready_pin_ = false;
    idle_pin_ = true;
    host_reset_ = true;
    phy_state_ = PhyState::comreset;
    phy_until_ = now + 2.5 * microsecond;
}

// a reset on the device side that the scenario caused: every command ends
void SataHost::device_reset(double now)
{
    now_ = now;
    model_.reset_detected(now);
    reset_link_side();
    if (phy_state_ == PhyState::ready) link_.set_ready(true);
}

// A device control FIS with SRST set ends every command on the host side.
// The device sends the signature once SRST is clear again.
void SataHost::software_reset(bool srst)
{
    std::vector<std::uint32_t> fis = command_fis(0, 0, 0, 0, 0);
    fis[0] &= ~0x8000u;
    fis[3] |= static_cast<std::uint32_t>(srst ? 0x04 : 0x00) << 24;
    say(std::string("device control FIS with SRST ") + (srst ? "set" : "clear"));
    if (srst) {
        model_.abort_all(now_);
        drop_commands();
    } else {
        srst_signature_ = true;
    }
    link_.send(OutgoingFis{fis, next_id_++});
}

// one-dword Data FISes that no DMA Activate asked for
void SataHost::send_unsolicited_data(int count)
{
    for (int i = 0; i < count; i++) link_.send(OutgoingFis{{FIS_DATA, 0}, next_id_++});
}

void SataHost::abort_done(double now)
{
    model_.abort_done(now);
}

void SataHost::arm_comreset(int direction, int position)
{
    comreset_direction_ = direction;
    comreset_position_ = position;
}

void SataHost::corrupt(int tag, int fis_index)
{
    transfer(tag).corrupt.insert(fis_index);
}

void SataHost::expect_error(int tag, int error)
{
    expectation_ = Expectation{true, tag, error};
}

// commands

void SataHost::identify()
{
    HostCommand command;
    command.kind = CommandKind::identify;
    command.opcode = 0xEC;
    commands_.push_back(command);
}

void SataHost::set_features(std::uint8_t feature, std::uint8_t count)
{
    HostCommand command;
    command.kind = CommandKind::set_features;
    command.opcode = 0xEF;
    command.feature = feature;
    command.feature_count = count;
    commands_.push_back(command);
}

void SataHost::flush()
{
    HostCommand command;
    command.kind = CommandKind::flush;
    command.opcode = 0xEA;
    commands_.push_back(command);
}

void SataHost::read_log()
{
    HostCommand command;
    command.kind = CommandKind::read_log;
    command.opcode = 0x2F;
    commands_.push_back(command);
}

std::uint32_t SataHost::queue(bool write, int tag, std::uint64_t lba, std::uint32_t count, bool fua)
{
    HostCommand command;
    command.kind = write ? CommandKind::write_queued : CommandKind::read_queued;
    command.opcode = write ? 0x61 : 0x60;
    command.tag = tag;
    command.lba = lba;
    command.count = count;
    command.fua = fua;
    command.version = write ? model_.new_version() : 0;
    commands_.push_back(command);
    return command.version;
}

void SataHost::dma(bool write, std::uint64_t lba, std::uint32_t count)
{
    HostCommand command;
    command.kind = write ? CommandKind::write_dma : CommandKind::read_dma;
    command.opcode = write ? 0x35 : 0x25;
    command.lba = lba;
    command.count = count;
    command.version = write ? model_.new_version() : 0;
    commands_.push_back(command);
}

void SataHost::other(std::uint8_t opcode)
{
    HostCommand command;
    command.kind = CommandKind::other;
    command.opcode = opcode;
    commands_.push_back(command);
}

bool SataHost::idle() const
{
    return commands_.empty() && !busy_ && !command_in_link_ && model_.open_mask() == 0 && !log_needed_ &&
           !pio_expected_ && link_.idle() && phy_state_ == PhyState::ready && !model_.signature_expected() &&
           !srst_signature_;
}

// tags open in the drive, being sent or still waiting in the host
std::uint32_t SataHost::busy_tags() const
{
    std::uint32_t mask = model_.open_mask();
    for (const HostCommand& command : commands_)
        if (command.tag < drive::queued_tags) mask |= 1u << command.tag;
    if ((busy_ || command_in_link_) && active_.tag < drive::queued_tags) mask |= 1u << active_.tag;
    return mask;
}

// Send the next command when the device is not busy. A queued command may go
// while tags are open, a non-queued one only when none is.
void SataHost::service()
{
    if (busy_ || command_in_link_ || model_.signature_expected() || srst_signature_ || phy_state_ != PhyState::ready)
        return;
    if (!link_.idle()) return;

    if (log_needed_) {
        HostCommand command;
        command.kind = CommandKind::read_log;
        command.opcode = 0x2F;
        log_needed_ = false;
        send_command(command);
        return;
    }
    if (commands_.empty()) return;

    HostCommand& next = commands_.front();
    bool queued = next.kind == CommandKind::read_queued || next.kind == CommandKind::write_queued;
    if (queued && model_.is_open(next.tag)) return;
    if (!queued && !mix_ && model_.open_mask() != 0) return;
    if (collide_armed_) {
        if (collide_countdown_ != 0) return;
        collide_armed_ = false;
        collide_countdown_ = -1;
    }
    HostCommand command = next;
    commands_.pop_front();
    send_command(command);
}

void SataHost::send_command(HostCommand& command)
{
    std::vector<std::uint32_t> fis;
    bool queued = command.kind == CommandKind::read_queued || command.kind == CommandKind::write_queued;

    switch (command.kind) {
    case CommandKind::read_queued:
    case CommandKind::write_queued:
        fis = command_fis(command.opcode, static_cast<std::uint16_t>(command.count), command.lba,
                           static_cast<std::uint16_t>(command.tag << 3), command.fua ? 0xC0 : 0x40);
        break;
    case CommandKind::read_dma:
    case CommandKind::write_dma:
        fis = command_fis(command.opcode, 0, command.lba, static_cast<std::uint16_t>(command.count), 0x40);
        break;
    case CommandKind::set_features:
        fis = command_fis(command.opcode, command.feature, 0, command.feature_count, 0);
        break;
    case CommandKind::read_log:
        fis = command_fis(command.opcode, 0, 0x10, 1, 0);
        break;
    default:
        fis = command_fis(command.opcode, 0, 0, 0, 0);
        break;
    }

    if (command.tries == 0) {
        command.sent_at = now_;
        if (queued || command.kind == CommandKind::read_dma || command.kind == CommandKind::write_dma) {
            int tag = queued ? command.tag : drive::untagged;
            std::uint32_t count = command.count == 0 ? 65536 : command.count;
            model_.issue(tag, command.kind == CommandKind::write_queued || command.kind == CommandKind::write_dma
                                  ? drive::Direction::write : drive::Direction::read,
                         command.lba, count, command.version, command.fua || !write_cache_, now_);
            Transfer& data = transfer(tag);
            std::set<int> corrupt = data.corrupt;
            data = Transfer{};
            data.corrupt = corrupt;
            data.bytes = static_cast<std::uint64_t>(count) * drive::sector_bytes;
            data.deadline = now_ + command_timeout_;
        }
        say(std::string(command_name(command.kind)) + (queued ? " tag " + std::to_string(command.tag) : "") +
            (command.count ? " LBA " + std::to_string(command.lba) + " count " + std::to_string(command.count) : ""));
    }
    command.tries++;
    active_ = command;
    busy_ = true;
    command_in_link_ = true;
    command_id_ = next_id_++;
    link_.send(OutgoingFis{fis, command_id_});
}

void SataHost::command_done(bool good)
{
    busy_ = false;
    if (good) commands_done_++;
}

void SataHost::send_data_fis(int tag)
{
    Piece& piece = write_piece_;
    Transfer& data = transfer(tag);
    const drive::Command& command = model_.command(tag);
    std::uint64_t offset = piece.offset + piece.done;
    std::uint64_t bytes = std::min<std::uint64_t>(data_fis_bytes, piece.count - piece.done);
    std::vector<std::uint32_t> fis(1 + bytes / 4);
    std::vector<std::uint8_t> sector(drive::sector_bytes);

    fis[0] = FIS_DATA;
    for (std::uint64_t position = 0; position < bytes; position += drive::sector_bytes) {
        std::uint64_t index = (offset + position) / drive::sector_bytes;
        drive::fill_pattern(command.lba + index, command.version, sector.data());
        std::uint64_t first = (offset + position) % drive::sector_bytes;
        std::uint64_t length = std::min<std::uint64_t>(bytes - position, drive::sector_bytes - first);
        std::memcpy(reinterpret_cast<std::uint8_t*>(fis.data() + 1) + position, sector.data() + first, length);
    }

    OutgoingFis outgoing{fis, next_id_++};
    outgoing.bad_crc = data.corrupt.count(data.data_fises) != 0;
    if (outgoing.bad_crc) {
        say("Data FIS " + std::to_string(data.data_fises) + " of tag " + std::to_string(tag) + " sent with a bad CRC");
        if (!expectation_.active) expect_error(tag, ERROR_ABRT);
    }
    data.data_fises++;
    data_fis_id_ = outgoing.id;
    data_fis_tag_ = tag;
    data_fis_offset_ = offset;
    data_fis_bytes_ = bytes;
    piece.fis_in_flight = true;
    link_.send(std::move(outgoing));
}

void SataHost::fis_sent(std::uint64_t id, Result result)
{
    if (id == command_id_ && command_in_link_) {
        command_in_link_ = false;
        if (result == Result::ok || result == Result::aborted) return;
        if (active_.tries < 4) {
            say(std::string(command_name(active_.kind)) + " FIS ended " + result_name(result) + ", sent again");
            if (active_.tag < drive::untagged || active_.kind == CommandKind::read_dma ||
                active_.kind == CommandKind::write_dma)
                model_.fail(active_.kind == CommandKind::read_dma || active_.kind == CommandKind::write_dma
                                ? drive::untagged : active_.tag, now_);
            HostCommand again = active_;
            again.tries = 0;
            busy_ = false;
            commands_.push_front(again);
            return;
        }
        check(false, std::string(command_name(active_.kind)) + " FIS refused four times");
        busy_ = false;
        return;
    }

    if (id != data_fis_id_) return;
    int tag = data_fis_tag_;
    write_piece_.fis_in_flight = false;
    std::uint32_t first = static_cast<std::uint32_t>(data_fis_offset_ / drive::sector_bytes);
    std::uint32_t last = static_cast<std::uint32_t>((data_fis_offset_ + data_fis_bytes_ - 1) / drive::sector_bytes);
    if (result == Result::ok) {
        Transfer& data = transfer(tag);
        data.acknowledged += data_fis_bytes_;
        payload_bytes_ += data_fis_bytes_;
        write_piece_.done += data_fis_bytes_;
        for (std::uint64_t i = 0; i < data.acknowledged / drive::sector_bytes; i++) {
            model_.write_sector_acknowledged(tag, static_cast<std::uint32_t>(i));
        }
        sectors_written_ += data_fis_bytes_ / drive::sector_bytes;
        if (write_piece_.done >= write_piece_.count) write_piece_.active = false;
        return;
    }
    say("Data FIS of tag " + std::to_string(tag) + " ended " + result_name(result));
    if (result != Result::aborted) model_.write_sectors_lost(tag, first, last - first + 1);
    write_piece_.active = false;
}

// received FISes

bool SataHost::take_fis(const std::vector<std::uint32_t>& fis, bool crc_good)
{
    if (!crc_good) {
        check(false, "device FIS with a bad CRC or cut short");
        return false;
    }
    if (fis.empty()) {
        check(false, "empty FIS from the device");
        return false;
    }
    std::uint8_t type = byte_of(fis[0], 0);

    if (srst_signature_ && !model_.signature_expected()) {
        bool signature = type == FIS_REGISTER_D2H && fis.size() == 5;
        if (!check(signature, "a FIS other than the signature came first after SRST")) return true;
        srst_signature_ = false;
        signatures_++;
        check(byte_of(fis[0], 2) == 0x50 && byte_of(fis[0], 3) == 0x01 && (fis[3] & 0xFFFF) == 0x0001 &&
                  (fis[1] & 0xFFFFFF) == 0x000001,
              "signature fields after SRST (status 50h, error 01h, count 01h, LBA 01h)");
        say("signature received after SRST");
        auto_activate_ = false;
        offsets_ = false;
        write_cache_ = true;
        return true;
    }

    if (model_.signature_expected()) {
        bool signature = type == FIS_REGISTER_D2H && fis.size() == 5;
        model_.fis_received(signature, sof_time_);
        if (!signature) return true;
        signatures_++;
        check(byte_of(fis[0], 2) == 0x50 && byte_of(fis[0], 3) == 0x01 && (fis[3] & 0xFFFF) == 0x0001 &&
                  (fis[1] & 0xFFFFFF) == 0x000001 && byte_of(fis[1], 3) == 0x00 && !(byte_of(fis[0], 1) & 0x40),
              "signature fields (status 50h, error 01h, count 01h, LBA 01h, device 00h, I clear)");
        say("signature received");
        auto_activate_ = false;
        offsets_ = false;
        write_cache_ = true;
        return true;
    }

    switch (type) {
    case FIS_REGISTER_D2H: return register_fis(fis);
    case FIS_SET_DEVICE_BITS: return set_device_bits(fis);
    case FIS_DMA_SETUP: return dma_setup(fis);
    case FIS_DMA_ACTIVATE: return dma_activate();
    case FIS_DATA: return data_fis(fis);
    case FIS_PIO_SETUP: return pio_setup(fis);
    default:
        check(false, "device sent FIS type " + hex(type));
        return false;
    }
}

bool SataHost::register_fis(const std::vector<std::uint32_t>& fis)
{
    std::uint8_t status = byte_of(fis[0], 2);
    std::uint8_t error = byte_of(fis[0], 3);
    bool interrupt = byte_of(fis[0], 1) & 0x40;
    bool failed = status & STATUS_ERR;

    if (!check(fis.size() == 5, "Register D2H FIS of " + std::to_string(fis.size()) + " dwords")) return false;
    if (!check(busy_ && !command_in_link_, "Register D2H FIS with no command waiting for it")) return true;

    const HostCommand& command = active_;
    std::string name = command_name(command.kind);
    bool queued = command.kind == CommandKind::read_queued || command.kind == CommandKind::write_queued;

    if (fault_expected_ && command.kind != CommandKind::identify) {
        bool fault = failed && (status & STATUS_DF) && error == ERROR_ABRT;
        if (queued && !failed) {
            // a queued command is released first and fails afterwards
            transfer(command.tag).released = true;
            command_done(true);
            return true;
        }
        check(fault, name + " answered status " + hex(status) + " error " + hex(error) +
                         " while a device fault is expected (61h, 04h)");
        if (queued) model_.fail(command.tag, now_);
        command_done(false);
        return true;
    }

    if (queued) {
        if (failed) {
            // Until log 10h is read after an NCQ error, every command is refused
            // with ABRT, and the error Set Device Bits may still be on its way.
            bool expected = expectation_.active && (expectation_.tag < 0 || expectation_.tag == command.tag);
            if (!expected && error == ERROR_ABRT && (status & STATUS_ERR)) {
                if (!error_state_) refusals_.push_back(now_);
            } else {
                check(expected, name + " tag " + std::to_string(command.tag) + " refused with status " +
                                    hex(status) + " error " + hex(error));
                if (expected) expectation_.active = false;
            }
            model_.fail(command.tag, now_);
            command_done(false);
            return true;
        }
        check(status == 0x40 && !interrupt, name + " released with status " + hex(status) +
                                               (interrupt ? " and I set" : "") + ", expected 40h with I clear");
        transfer(command.tag).released = true;
        command_done(true);
        return true;
    }

    if (command.kind == CommandKind::read_dma || command.kind == CommandKind::write_dma) {
        if (check(!failed && status == 0x50 && interrupt,
                  name + " ended with status " + hex(status) + " error " + hex(error) + ", expected 50h")) {
            model_.complete(drive::untagged, now_);
        } else {
            model_.fail(drive::untagged, now_);
        }
        command_done(!failed);
        return true;
    }

    if (failed) {
        // a refusal ends here, a failure that aborts queued tags also goes through log 10h
        bool expected = expectation_.active && (expectation_.tag < 0 || expectation_.tag == drive::untagged);
        check(expected, name + " failed with status " + hex(status) + " error " + hex(error));
        if (expected) {
            check(expectation_.error < 0 || error == expectation_.error,
                  name + " error " + hex(error) + ", expected " + hex(expectation_.error));
            if (expectation_.tag < 0) expectation_.active = false;
        }
        command_done(false);
        return true;
    }
    check(status == 0x50 && interrupt, name + " ended with status " + hex(status) + ", expected 50h with I set");

    if (command.kind == CommandKind::set_features) {
        switch (command.feature) {
        case 0x10:
        case 0x90:
            if (command.feature_count == 0x01) offsets_ = command.feature == 0x10;
            if (command.feature_count == 0x02) auto_activate_ = command.feature == 0x10;
            break;
        case 0x02: write_cache_ = true; break;
        case 0x82: write_cache_ = false; break;
        default: break;
        }
    }
    say(name + " done");
    command_done(true);
    return true;
}

bool SataHost::set_device_bits(const std::vector<std::uint32_t>& fis)
{
    if (!check(fis.size() == 2, "Set Device Bits FIS of " + std::to_string(fis.size()) + " dwords")) return false;
    std::uint8_t status = byte_of(fis[0], 2);
    std::uint8_t error = byte_of(fis[0], 3);
    std::uint32_t mask = fis[1];
    bool failed = status & STATUS_ERR;

    set_device_bits_++;
    check(byte_of(fis[0], 1) & 0x40, "Set Device Bits FIS without the I bit");
    if (!failed) {
        check(status == 0x40, "Set Device Bits status " + hex(status) + ", expected 40h");
        for (int tag = 0; tag < drive::queued_tags; tag++) {
            if (!(mask & (1u << tag))) continue;
            check(transfer(tag).released, "tag " + std::to_string(tag) + " completed before its release");
            if (fault_expected_ && model_.is_open(tag))
                check(model_.command(tag).issued < fault_since_,
                      "tag " + std::to_string(tag) + " completed while a device fault is expected");
            if (model_.is_open(tag) && model_.command(tag).direction == drive::Direction::read) {
                const drive::Command& command = model_.command(tag);
                double latency = now_ - command.issued;
                sectors_read_ += command.count;
                if (command.count <= short_read) {
                    short_total_ += latency;
                    short_worst_ = std::max(short_worst_, latency);
                    short_count_++;
                } else {
                    long_total_ += latency;
                    long_worst_ = std::max(long_worst_, latency);
                    long_count_++;
                }
            }
        }
        model_.set_device_bits(mask, false, now_);
        if (verbose_ > 1) say("Set Device Bits " + hex(mask, 8));
        return true;
    }

    say("NCQ error: Set Device Bits status " + hex(status) + " error " + hex(error) + " completed " + hex(mask, 8));
    if (fault_expected_) {
        if (expectation_.active) expectation_.active = false;
    } else if (check(expectation_.active, "NCQ error nobody expected")) {
        check(expectation_.error < 0 || error == expectation_.error,
              "NCQ error register " + hex(error) + ", expected " + hex(expectation_.error));
    }
    model_.set_device_bits(mask, true, now_);
    refusals_.clear();
    error_state_ = true;
    collide_armed_ = false;
    collide_countdown_ = -1;
    read_piece_ = Piece{};
    write_piece_ = Piece{};
    if (auto_log_) log_needed_ = true;
    return true;
}

bool SataHost::dma_setup(const std::vector<std::uint32_t>& fis)
{
    if (!check(fis.size() == 7, "DMA Setup FIS of " + std::to_string(fis.size()) + " dwords")) return false;
    std::uint8_t flags = byte_of(fis[0], 1);
    bool to_host = flags & 0x20;
    bool auto_activate = flags & 0x80;
    int tag = static_cast<int>(fis[1] & 0x1F);
    std::uint64_t offset = fis[4];
    std::uint64_t count = fis[5];
    Transfer& data = transfer(tag);
    std::string name = "DMA Setup of tag " + std::to_string(tag);

    if (!check(model_.is_open(tag), name + ", which is not open")) return true;
    const drive::Command& command = model_.command(tag);
    bool write = command.direction == drive::Direction::write;
    check(to_host != write, name + " with the wrong direction");
    check(count > 0 && count % 4 == 0 && offset + count <= data.bytes,
          name + " offset " + std::to_string(offset) + " count " + std::to_string(count) + " outside " +
              std::to_string(data.bytes) + " bytes");
    check(!read_piece_.active && !write_piece_.active, name + " inside another piece");

    if (write) {
        check(offset == data.acknowledged, name + " at offset " + std::to_string(offset) + " after " +
                                               std::to_string(data.acknowledged) + " bytes sent");
        check(auto_activate == auto_activate_, name + (auto_activate ? " sets" : " clears") +
                                                  " Auto-Activate while the host has it " +
                                                  (auto_activate_ ? "enabled" : "disabled"));
        write_piece_ = Piece{true, tag, offset, count, 0, false, auto_activate};
        if (auto_activate) {
            setup_auto_++;
            send_data_fis(tag);
        }
    } else {
        check(!auto_activate, name + " of a read with the A bit");
        check(offset == data.moved, name + " at offset " + std::to_string(offset) + " after " +
                                        std::to_string(data.moved) + " bytes received");
        if (!offsets_) check(offset == 0 && count == data.bytes, name + " is a piece while offsets are disabled");
        read_piece_ = Piece{true, tag, offset, count, 0, false, false};
    }
    return true;
}

bool SataHost::dma_activate()
{
    activates_++;
    if (withhold_data_) {
        say("DMA Activate left without its Data FIS");
        return true;
    }
    if (busy_ && active_.kind == CommandKind::write_dma && !write_piece_.active) {
        Transfer& data = transfer(drive::untagged);
        write_piece_ = Piece{true, drive::untagged, data.acknowledged, data.bytes - data.acknowledged, 0, false, false};
    }
    if (!check(write_piece_.active && !write_piece_.fis_in_flight && write_piece_.done < write_piece_.count,
               "DMA Activate with no write data due"))
        return true;
    send_data_fis(write_piece_.tag);
    return true;
}

bool SataHost::data_fis(const std::vector<std::uint32_t>& fis)
{
    std::uint64_t bytes = (fis.size() - 1) * 4;

    if (pio_expected_) {
        pio_expected_ = false;
        if (!check(bytes == 512, "PIO Data FIS of " + std::to_string(bytes) + " bytes")) return true;
        pio_data_.assign(reinterpret_cast<const std::uint8_t*>(fis.data() + 1),
                         reinterpret_cast<const std::uint8_t*>(fis.data() + 1) + 512);
        if (active_.kind == CommandKind::identify) check_identify();
        else if (active_.kind == CommandKind::read_log) check_log();
        say(std::string(command_name(active_.kind)) + " done");
        command_done(true);
        return true;
    }

    if (busy_ && active_.kind == CommandKind::read_dma && !read_piece_.active) {
        Transfer& data = transfer(drive::untagged);
        read_piece_ = Piece{true, drive::untagged, data.moved, data.bytes - data.moved, 0, false, false};
    }
    if (!check(read_piece_.active, "Data FIS with no read piece open")) return true;
    check(bytes <= data_fis_bytes && bytes > 0, "Data FIS of " + std::to_string(bytes) + " bytes");
    if (!check(read_piece_.done + bytes <= read_piece_.count, "Data FIS past the end of its piece")) {
        read_piece_.active = false;
        return true;
    }

    int tag = read_piece_.tag;
    Transfer& data = transfer(tag);
    const std::uint8_t* payload = reinterpret_cast<const std::uint8_t*>(fis.data() + 1);
    for (std::uint64_t i = 0; i < bytes; i++) {
        data.sector.push_back(payload[i]);
        if (data.sector.size() == drive::sector_bytes) {
            std::uint32_t index = static_cast<std::uint32_t>(data.moved / drive::sector_bytes);
            model_.read_sector(tag, index, data.sector.data(), now_);
            data.sector.clear();
        }
        data.moved++;
    }
    read_piece_.done += bytes;
    payload_bytes_ += bytes;

    // time on the line against SOF to EOF at 37.5 M dwords/s with an ALIGN pair every 256 dwords
    if (model_.is_open(tag)) {
        FisTime& times = fis_[model_.command(tag).count > staged_read];
        times.bytes += bytes;
        times.line += now_ - sof_time_;
        times.ideal += (fis.size() + 2) * (256.0 / 254.0) * (1e12 / 37.5e6);
        times.fises++;
        if (link_.holds_received != holds_at_sof_) times.held++;
    }

    if (read_piece_.done == read_piece_.count) {
        read_piece_.active = false;
        if (collide_armed_ && collide_countdown_ < 0) collide_countdown_ = collide_offset_;
    }
    return true;
}

bool SataHost::pio_setup(const std::vector<std::uint32_t>& fis)
{
    if (!check(fis.size() == 5, "PIO Setup FIS of " + std::to_string(fis.size()) + " dwords")) return false;
    std::uint8_t flags = byte_of(fis[0], 1);
    bool expected = busy_ && (active_.kind == CommandKind::identify || active_.kind == CommandKind::read_log);
    if (!check(expected, "PIO Setup FIS with no PIO command open")) return true;
    check((flags & 0x20) && (flags & 0x40), "PIO Setup without the D and I bits");
    check(byte_of(fis[3], 3) == 0x50, "PIO Setup E_Status " + hex(byte_of(fis[3], 3)) + ", expected 50h");
    check((fis[4] & 0xFFFF) == 512, "PIO Setup count " + std::to_string(fis[4] & 0xFFFF) + ", expected 512");
    pio_expected_ = true;
    return true;
}

// IDENTIFY DEVICE words of the specification

void SataHost::check_identify()
{
    for (int i = 0; i < 256; i++) identify_[i] = static_cast<std::uint16_t>(pio_data_[2 * i] | pio_data_[2 * i + 1] << 8);

    std::uint64_t capacity28 = std::min<std::uint64_t>(capacity_, 0x0FFFFFFF);
    struct Expected {
        int word;
        std::uint16_t value;
    };
    std::vector<Expected> words = {
        {0, 0x0040}, {47, 0x8000}, {49, 0x0300}, {53, 0x0006},
        {60, static_cast<std::uint16_t>(capacity28)}, {61, static_cast<std::uint16_t>(capacity28 >> 16)},
        {63, 0x0007}, {64, 0x0003}, {65, 0x0078}, {66, 0x0078}, {67, 0x0078}, {68, 0x0078},
        {75, 0x001F}, {76, 0x0102}, {78, 0x0006},
        {79, static_cast<std::uint16_t>((offsets_ ? 0x0002 : 0) | (auto_activate_ ? 0x0004 : 0))},
        {80, 0x01E0}, {82, 0x0020}, {83, 0x6400}, {84, 0x4020},
        {85, static_cast<std::uint16_t>(write_cache_ ? 0x0020 : 0x0000)}, {86, 0x2400}, {87, 0x4020},
        {100, static_cast<std::uint16_t>(capacity_)}, {101, static_cast<std::uint16_t>(capacity_ >> 16)},
        {102, static_cast<std::uint16_t>(capacity_ >> 32)}, {103, static_cast<std::uint16_t>(capacity_ >> 48)},
        {106, 0x5000}, {117, 0x0800}, {118, 0x0000},
    };
    std::set<int> listed;
    for (const Expected& expected : words) {
        listed.insert(expected.word);
        check(identify_[expected.word] == expected.value, "IDENTIFY word " + std::to_string(expected.word) + " is " +
                                                              hex(identify_[expected.word], 4) + ", expected " +
                                                              hex(expected.value, 4));
    }
    check((identify_[88] & 0x80FF) == 0x007F, "IDENTIFY word 88 is " + hex(identify_[88], 4));
    listed.insert(88);
    for (int word = 10; word <= 46; word++) {
        if (word < 20 || word > 22) listed.insert(word);
    }
    listed.insert(255);
    for (int word = 0; word < 256; word++) {
        if (!listed.count(word)) check(identify_[word] == 0, "IDENTIFY word " + std::to_string(word) + " is " +
                                                                 hex(identify_[word], 4) + ", expected zero");
    }

    std::string model;
    for (int word = 27; word <= 46; word++) {
        model += static_cast<char>(identify_[word] >> 8);
        model += static_cast<char>(identify_[word] & 0xFF);
    }
    check(model.rfind("DESENZANO-HDC", 0) == 0, "IDENTIFY model number \"" + model + "\"");

    std::uint8_t sum = 0;
    for (int i = 0; i < 511; i++) sum = static_cast<std::uint8_t>(sum + pio_data_[i]);
    check(pio_data_[510] == 0xA5 && static_cast<std::uint8_t>(sum + pio_data_[511]) == 0,
          "IDENTIFY checksum word " + hex(identify_[255], 4));
}

void SataHost::check_log()
{
    std::uint8_t sum = 0;
    for (std::uint8_t byte : pio_data_) sum = static_cast<std::uint8_t>(sum + byte);
    check(sum == 0, "log 10h checksum");
    log_tag_ = pio_data_[0] & 0x80 ? drive::untagged : pio_data_[0] & 0x1F;
    error_state_ = false;
    log_error_ = pio_data_[3];
    say("log 10h: tag " + std::to_string(log_tag_) + " status " + hex(pio_data_[2]) + " error " + hex(log_error_));
    if (expectation_.active) {
        if (expectation_.tag >= 0)
            check(log_tag_ == expectation_.tag, "log 10h names tag " + std::to_string(log_tag_) + ", expected " +
                                                    std::to_string(expectation_.tag));
        check(expectation_.error < 0 || log_error_ == expectation_.error,
              "log 10h error " + hex(log_error_) + ", expected " + hex(expectation_.error));
        expectation_.active = false;
    }
}

void SataHost::check_timeouts()
{
    if (now_ < next_timeout_check_) return;
    next_timeout_check_ = now_ + 10 * microsecond;

    for (int tag = 0; tag <= drive::queued_tags; tag++) {
        if (!model_.is_open(tag)) continue;
        Transfer& data = transfer(tag);
        if (now_ > data.deadline && data.deadline > 0) {
            timeouts_++;
            check(false, "tag " + std::to_string(tag) + " open for " +
                             std::to_string(static_cast<long>((now_ - model_.command(tag).issued) / microsecond)) +
                             " us");
            data.deadline = 0;
        }
    }
    // a refusal stands unexplained when no NCQ error follows within a millisecond
    if (!refusals_.empty() && now_ - refusals_.front() > 1000 * microsecond) {
        check(false, "queued command refused with ABRT outside an NCQ error");
        refusals_.clear();
    }
    if (busy_ && now_ - active_.sent_at > command_timeout_ && active_.sent_at > 0) {
        timeouts_++;
        check(false, std::string(command_name(active_.kind)) + " unanswered for " +
                         std::to_string(static_cast<long>((now_ - active_.sent_at) / microsecond)) + " us");
        active_.sent_at = 0;
    }
}

void SataHost::mark_rate()
{
    mark_bytes_ = payload_bytes_;
    mark_time_ = now_;
    short_total_ = short_worst_ = long_total_ = long_worst_ = 0;
    short_count_ = long_count_ = 0;
    fis_[0] = fis_[1] = FisTime{};
}

// payload MB/s of the device's read Data FISes while they were on the line
double SataHost::fis_rate(bool longer) const
{
    const FisTime& times = fis_[longer];
    return times.line > 0 ? times.bytes / (times.line * 1e-12) / 1e6 : 0;
}

// share of the full Gen1 rate those FISes reached
double SataHost::fis_share(bool longer) const
{
    const FisTime& times = fis_[longer];
    return times.line > 0 ? times.ideal / times.line : 0;
}

// payload bytes per second through the link since the mark, in MB/s
double SataHost::link_rate() const
{
    return now_ > mark_time_ ? (payload_bytes_ - mark_bytes_) / ((now_ - mark_time_) * 1e-12) / 1e6 : 0;
}

double SataHost::mean_latency(bool longer) const
{
    int count = longer ? long_count_ : short_count_;
    return count ? (longer ? long_total_ : short_total_) / count : 0;
}

double SataHost::worst_latency(bool longer) const
{
    return longer ? long_worst_ : short_worst_;
}

void SataHost::report()
{
    std::printf("host: %llu commands, %llu sectors read, %llu written, %llu Set Device Bits, %llu signatures\n",
                static_cast<unsigned long long>(commands_done_), static_cast<unsigned long long>(sectors_read_),
                static_cast<unsigned long long>(sectors_written_), static_cast<unsigned long long>(set_device_bits_),
                static_cast<unsigned long long>(signatures_));
    std::printf("host: %llu auto-activated DMA Setups, %llu DMA Activates, %llu X_RDY collisions\n",
                static_cast<unsigned long long>(setup_auto_), static_cast<unsigned long long>(activates_),
                static_cast<unsigned long long>(link_.collisions));
    std::printf("host: %llu HOLDs sent, %llu received, %llu CONTs received, worst HOLD response %d dwords, "
                "widest ALIGN gap %d dwords, %d realignments\n",
                static_cast<unsigned long long>(link_.holds_sent), static_cast<unsigned long long>(link_.holds_received),
                static_cast<unsigned long long>(link_.conts_received), link_.worst_hold_response,
                link_.worst_align_gap, receiver_.realignments());
    for (const drive::Recovery& recovery : model_.recoveries()) {
        std::printf("host: recovery at %.3f us, abort %s, signature %s\n", recovery.detected / microsecond,
                    recovery.abort_done >= 0
                        ? (std::to_string((recovery.abort_done - recovery.detected) / microsecond) + " us").c_str()
                        : "not seen",
                    recovery.signature_sof >= 0
                        ? (std::to_string((recovery.signature_sof - std::max(recovery.detected, recovery.phy_ready)) /
                                          microsecond) + " us after the later of detection and PHY ready").c_str()
                        : "not seen");
    }
    if (model_.discarded())
        std::printf("host: %d wrong sectors arrived for tags that then failed, and were discarded\n",
                    model_.discarded());
    check(!expectation_.active, "an expected error never came");
    for (int tag = 0; tag <= drive::queued_tags; tag++) {
        if (model_.is_open(tag)) check(false, "tag " + std::to_string(tag) + " still open at the end");
    }
}

}
