// Media channel model, disk surface and scenario controls
#include "media_channel.hpp"

#include "patterns.hpp"

#include <cstdio>
#include <cstring>

#include "svdpi.h"

namespace media_model {

using sector_code::SectorCode;
namespace format = sector_code::format;

const SectorCode& code()
{
    static const SectorCode instance;
    return instance;
}

Channel::Channel(int number) : number_(number), random_(0x6D65646961ULL + number)
{
    geometry_.lba_base = number == 0 ? 0 : 0x0800'0000ULL;
}

void Channel::set_geometry(const Geometry& geometry)
{
    geometry_ = geometry;
}

void Channel::set_seek_time(double settle_ns, double per_cylinder_ns)
{
    settle_ps_ = settle_ns * 1e3;
    per_cylinder_ps_ = per_cylinder_ns * 1e3;
}

double Channel::seek_time_ps(int distance) const
{
    return settle_ps_ + per_cylinder_ps_ * distance;
}

// A sector never written holds data that depends only on its LBA.
Bytes Channel::default_blank(std::uint64_t lba)
{
    Bytes data(format::data_bytes);
    std::uint64_t state = lba * 0x9E3779B97F4A7C15ULL + 0x2545F4914F6CDD1DULL;
    for (int i = 0; i < format::data_bytes; i += 8) {
        state ^= state >> 12;
        state ^= state << 25;
        state ^= state >> 27;
        std::uint64_t bits = state * 0x2545F4914F6CDD1DULL;
        for (int b = 0; b < 8; ++b, bits >>= 8)
            data[i + b] = static_cast<Byte>(bits);
    }
    return data;
}

bool Channel::lba_on_surface(std::uint64_t lba) const
{
    std::uint64_t size = static_cast<std::uint64_t>(geometry_.sectors_per_track) * geometry_.heads *
                         static_cast<std::uint64_t>(geometry_.cylinders);
    return lba >= geometry_.lba_base && lba - geometry_.lba_base < size;
}

Bytes Channel::stream_at(std::uint64_t position) const
{
    auto found = sectors_.find(position);
    if (found != sectors_.end() && !found->second.stream.empty()) return found->second.stream;
    std::uint64_t lba = geometry_.lba_base + position;
    return code().encode(SectorCode::make_payload(blank_(lba), static_cast<std::uint32_t>(lba)));
}

void Channel::preload(std::uint64_t lba, const Bytes& data)
{
    preload_tagged(lba, data, static_cast<std::uint32_t>(lba));
}

void Channel::preload_tagged(std::uint64_t lba, const Bytes& data, std::uint32_t tag)
{
    Sector& sector = sectors_[position_of(lba)];
    sector.stream = code().encode(SectorCode::make_payload(data, tag));
    sector.damaged = false;
}

Bytes Channel::stored_stream(std::uint64_t lba) const
{
    return stream_at(position_of(lba));
}

ReadBack Channel::read_back(std::uint64_t lba) const
{
    ReadBack result;
    auto found = sectors_.find(position_of(lba));
    result.written = found != sectors_.end();
    result.damaged = result.written && found->second.damaged;
    sector_code::SectorDecode decoded = code().decode_stream(stream_at(position_of(lba)),
                                                             static_cast<std::uint32_t>(lba));
    result.data.assign(decoded.payload.begin(), decoded.payload.begin() + format::data_bytes);
    result.status = decoded.status;
    return result;
}

int Channel::writes_of(std::uint64_t lba) const
{
    auto found = writes_.find(lba);
    return found == writes_.end() ? 0 : found->second;
}

void Channel::apply(Bytes& stream, int symbols, int burst_start, int burst_length)
{
    for (int j = 0; j < format::interleaves && symbols > 0; ++j)
        sector_code::add_interleave_errors(random_, stream, j, symbols);
    if (burst_length > 0) sector_code::add_burst(random_, stream, burst_start, burst_length);
}

void Channel::inject_symbols(std::uint64_t lba, int per_interleave, bool persistent)
{
    if (!persistent) {
        planned_[lba].symbols = per_interleave;
        return;
    }
    Bytes stream = stream_at(position_of(lba));
    apply(stream, per_interleave, 0, 0);
    sectors_[position_of(lba)].stream = stream;
}

void Channel::inject_burst(std::uint64_t lba, int start, int length, bool persistent)
{
    if (start < 0 || length < 0 || start + length > format::stream_bytes) {
        protocol_error("burst outside the stream requested by the scenario");
        return;
    }
    if (!persistent) {
        planned_[lba].burst_start = start;
        planned_[lba].burst_length = length;
        return;
    }
    Bytes stream = stream_at(position_of(lba));
    apply(stream, 0, start, length);
    sectors_[position_of(lba)].stream = stream;
}

void Channel::inject_sync_bits(std::uint64_t lba, int bits)
{
    planned_[lba].sync_bits = bits;
}

void Channel::inject_preamble(std::uint64_t lba, int extra_bytes)
{
    planned_[lba].extra_preamble = extra_bytes;
}

void Channel::protocol_error(const std::string& message)
{
    counters_.errors++;
    std::printf("media_channel_model %d: ERROR: %s\n", number_, message.c_str());
    std::fflush(stdout);
}

// One call per half period of the channel clock. Bit 0 keeps the clock
// running, bit 1 raises the fault and bit 2 clears it.
int Channel::tick(std::int64_t& half_period_ps)
{
    int flags = running_ ? 1 : 0;
    if (fault_request_ == 1) flags |= 2;
    if (fault_request_ == 2) flags |= 4;
    fault_request_ = 0;
    half_period_ps = half_period_ps_;
    return flags;
}

bool Channel::take_seek_failure()
{
    if (seek_failures_ == 0) return false;
    seek_failures_--;
    return true;
}

void Channel::gate_byte(int index)
{
    if (fault_byte_ >= 0 && index == fault_byte_) {
        fault_byte_ = -1;
        fault_request_ = 1;
    }
}

// Build what the head reads: the channel preamble, a few random bytes, the
// media image with the planned errors, then random bytes to the gate's end.
void Channel::read_start(std::int64_t position)
{
    std::uniform_int_distribution<int> few(0, 7);
    std::uniform_int_distribution<int> any(0, 255);
    image_position_ = position;
    image_stream_end_ = 0;
    image_.assign(preamble_bytes, 0x00);

    if (position < 0) {
        for (int i = 0; i < slot_bytes(); ++i)
            image_.push_back(static_cast<Byte>(any(random_)));
        return;
    }

    std::uint64_t lba = geometry_.lba_base + static_cast<std::uint64_t>(position);
    Bytes stream = stream_at(static_cast<std::uint64_t>(position));
    bool damaged = false;
    auto stored = sectors_.find(static_cast<std::uint64_t>(position));
    if (stored != sectors_.end()) damaged = stored->second.damaged;

    Planned planned;
    auto found = planned_.find(lba);
    if (found != planned_.end()) {
        planned = found->second;
        planned_.erase(found);
    }
    apply(stream, planned.symbols, planned.burst_start, planned.burst_length);
    Bytes media = SectorCode::media_image(stream);
    for (int bit : sector_code::random_positions(random_, 32, planned.sync_bits))
        media[bit / 8] ^= static_cast<Byte>(1 << (bit % 8));
    if (damaged)
        for (int b = 0; b < format::sync_bytes; ++b) media[b] = 0x00;

    // redraw the random lead-in if it happens to look like a mark
    std::size_t lead = image_.size();
    for (int attempt = 0; attempt < 16; ++attempt) {
        image_.resize(lead);
        int extra = few(random_) + planned.extra_preamble;
        for (int i = 0; i < extra; ++i)
            image_.push_back(static_cast<Byte>(any(random_)));
        Bytes head(image_);
        head.insert(head.end(), format::sync_mark.begin(), format::sync_mark.end());
        if (SectorCode::find_sync(head) == static_cast<long>(image_.size())) break;
    }
    image_stream_end_ = static_cast<int>(image_.size()) + format::sync_bytes + format::stream_bytes;
    image_.insert(image_.end(), media.begin(), media.end());
    while (static_cast<int>(image_.size()) < slot_bytes())
        image_.push_back(static_cast<Byte>(any(random_)));
}

Byte Channel::read_byte(int index)
{
    gate_byte(index);
    if (index < static_cast<int>(image_.size())) return image_[index];
    return static_cast<Byte>(random_());
}

void Channel::read_end(int bytes)
{
    if (image_position_ < 0) return;
    counters_.sector_reads++;
    if (bytes < image_stream_end_) counters_.cut_reads++;
}

void Channel::write_start(std::int64_t position)
{
    write_position_ = position;
    captured_.clear();
}

void Channel::write_byte(Byte value)
{
    gate_byte(static_cast<int>(captured_.size()));
    captured_.push_back(value);
}

// Check a written sector and store it. A write cut short keeps the old
// bytes after the cut, as a real surface would.
void Channel::write_end()
{
    if (write_position_ < 0) return;
    const std::uint64_t position = static_cast<std::uint64_t>(write_position_);
    const std::uint64_t lba = geometry_.lba_base + position;
    const int length = static_cast<int>(captured_.size());
    char text[160];

    counters_.sector_writes++;
    writes_[lba]++;

    if (length > write_bytes) {
        std::snprintf(text, sizeof text, "write gate of LBA %llu held for %d bytes, %d expected",
                      static_cast<unsigned long long>(lba), length, write_bytes);
        protocol_error(text);
    }

    for (int i = 0; i < preamble_bytes && i < length; ++i) {
        if (captured_[i] != 0x00) {
            std::snprintf(text, sizeof text, "preamble byte %d of LBA %llu is %02X", i,
                          static_cast<unsigned long long>(lba), captured_[i]);
            protocol_error(text);
            break;
        }
    }

    const int mark_end = preamble_bytes + format::sync_bytes;
    Bytes old_stream = stream_at(position);
    Sector& sector = sectors_[position];

    if (length < write_bytes) {
        counters_.cut_writes++;
        std::printf("media_channel_model %d: write of LBA %llu cut after %d bytes\n", number_,
                    static_cast<unsigned long long>(lba), length);
        sector.stream = old_stream;
        if (length < mark_end) {
            sector.damaged = true;
            return;
        }
        for (int i = mark_end; i < length && i - mark_end < format::stream_bytes; ++i)
            sector.stream[i - mark_end] = captured_[i];
        sector.damaged = false;
        return;
    }

    bool mark_good = true;
    for (int b = 0; b < format::sync_bytes; ++b)
        mark_good = mark_good && captured_[preamble_bytes + b] == format::sync_mark[b];
    if (!mark_good) {
        std::snprintf(text, sizeof text, "sync mark of LBA %llu written as %02X %02X %02X %02X",
                      static_cast<unsigned long long>(lba), captured_[16], captured_[17], captured_[18],
                      captured_[19]);
        protocol_error(text);
    }
    for (int b = 0; b < format::pad_bytes; ++b) {
        if (captured_[mark_end + format::stream_bytes + b] != 0x00) {
            std::snprintf(text, sizeof text, "pad of LBA %llu is not zero", static_cast<unsigned long long>(lba));
            protocol_error(text);
            break;
        }
    }

    sector.stream.assign(captured_.begin() + mark_end, captured_.begin() + mark_end + format::stream_bytes);
    sector.damaged = !mark_good;

    // the surface takes any bytes, but the formatter must write a clean codeword of this LBA
    sector_code::SectorDecode decoded = code().decode_stream(sector.stream, static_cast<std::uint32_t>(lba));
    if (decoded.status.uncorrectable || decoded.status.corrected != 0) {
        std::snprintf(text, sizeof text, "sector written at LBA %llu is not a codeword (%d symbols off%s)",
                      static_cast<unsigned long long>(lba), decoded.status.corrected,
                      decoded.status.uncorrectable ? ", uncorrectable" : "");
        protocol_error(text);
    } else if (decoded.status.lba_mismatch) {
        std::snprintf(text, sizeof text, "sector with LBA tag %08X written at LBA %llu",
                      SectorCode::payload_lba(decoded.payload), static_cast<unsigned long long>(lba));
        protocol_error(text);
    }
}

Channel& channel(int number)
{
    static Channel instances[channels] = {Channel(0), Channel(1)};
    return instances[number & 1];
}

}

// DPI calls of the SV half and of SV scenario code
extern "C" {

using media_model::channel;

int media_model_tick(int number, long long* half_period_ps)
{
    std::int64_t half = 0;
    int flags = channel(number).tick(half);
    *half_period_ps = half;
    return flags;
}

int media_model_sectors_per_track(int number)
{
    return channel(number).geometry().sectors_per_track;
}

int media_model_heads(int number)
{
    return channel(number).geometry().heads;
}

int media_model_cylinders(int number)
{
    return channel(number).geometry().cylinders;
}

int media_model_slot_bytes(int number)
{
    return channel(number).slot_bytes();
}

long long media_model_seek_time(int number, int distance)
{
    return static_cast<long long>(channel(number).seek_time_ps(distance));
}

int media_model_seek_fails(int number)
{
    channel(number).seek_started();
    return channel(number).take_seek_failure() ? 1 : 0;
}

void media_model_serial_done(int number)
{
    channel(number).serial_done();
}

void media_model_read_start(int number, long long position)
{
    channel(number).read_start(position);
}

int media_model_read_byte(int number, int index)
{
    return channel(number).read_byte(index);
}

void media_model_read_end(int number, int bytes)
{
    channel(number).read_end(bytes);
}

void media_model_write_start(int number, long long position)
{
    channel(number).write_start(position);
}

void media_model_write_byte(int number, int value)
{
    channel(number).write_byte(static_cast<media_model::Byte>(value));
}

void media_model_write_end(int number)
{
    channel(number).write_end();
}

void media_model_error(int number, const char* message)
{
    channel(number).protocol_error(message);
}

// scenario controls

void media_model_preload(int number, long long lba, const svOpenArrayHandle data)
{
    const auto* bytes = static_cast<const std::uint8_t*>(svGetArrayPtr(data));
    channel(number).preload(static_cast<std::uint64_t>(lba),
                            media_model::Bytes(bytes, bytes + sector_code::format::data_bytes));
}

// decoded contents into data; returns the corrected symbol count, or -1
// when uncorrectable and -2 on an LBA mismatch
int media_model_read_back(int number, long long lba, const svOpenArrayHandle data)
{
    media_model::ReadBack result = channel(number).read_back(static_cast<std::uint64_t>(lba));
    auto* bytes = static_cast<std::uint8_t*>(svGetArrayPtr(data));
    std::memcpy(bytes, result.data.data(), result.data.size());
    if (result.status.uncorrectable) return -1;
    if (result.status.lba_mismatch) return -2;
    return result.status.corrected;
}

void media_model_inject_symbols(int number, long long lba, int per_interleave, int persistent)
{
    channel(number).inject_symbols(static_cast<std::uint64_t>(lba), per_interleave, persistent != 0);
}

void media_model_inject_burst(int number, long long lba, int start, int length, int persistent)
{
    channel(number).inject_burst(static_cast<std::uint64_t>(lba), start, length, persistent != 0);
}

void media_model_inject_sync_bits(int number, long long lba, int bits)
{
    channel(number).inject_sync_bits(static_cast<std::uint64_t>(lba), bits);
}

void media_model_inject_preamble(int number, long long lba, int extra_bytes)
{
    channel(number).inject_preamble(static_cast<std::uint64_t>(lba), extra_bytes);
}

void media_model_fault(int number, int at_byte)
{
    if (at_byte < 0) channel(number).fault_now();
    else channel(number).fault_at(at_byte);
}

void media_model_clear_fault(int number)
{
    channel(number).clear_fault();
}

void media_model_fail_seeks(int number, int count)
{
    channel(number).fail_seeks(count);
}

void media_model_clock(int number, int running)
{
    if (running) channel(number).start_clock();
    else channel(number).stop_clock();
}

void media_model_set_geometry(int number, int sectors_per_track, int heads, int cylinders, long long lba_base)
{
    media_model::Geometry geometry;
    geometry.sectors_per_track = sectors_per_track;
    geometry.heads = heads;
    geometry.cylinders = cylinders;
    geometry.lba_base = static_cast<std::uint64_t>(lba_base);
    channel(number).set_geometry(geometry);
}

void media_model_set_seek_time(int number, double settle_ns, double per_cylinder_ns)
{
    channel(number).set_seek_time(settle_ns, per_cylinder_ns);
}

// clean stream of a sector, and the decode of a stream, for scenario code
void media_model_encode(long long lba, const svOpenArrayHandle data, const svOpenArrayHandle stream)
{
    using sector_code::SectorCode;
    const auto* bytes = static_cast<const std::uint8_t*>(svGetArrayPtr(data));
    media_model::Bytes payload = SectorCode::make_payload(
        media_model::Bytes(bytes, bytes + sector_code::format::data_bytes), static_cast<std::uint32_t>(lba));
    media_model::Bytes encoded = media_model::code().encode(payload);
    std::memcpy(svGetArrayPtr(stream), encoded.data(), encoded.size());
}

int media_model_decode(long long lba, const svOpenArrayHandle stream, const svOpenArrayHandle data)
{
    const auto* bytes = static_cast<const std::uint8_t*>(svGetArrayPtr(stream));
    sector_code::SectorDecode decoded = media_model::code().decode_stream(
        media_model::Bytes(bytes, bytes + sector_code::format::stream_bytes), static_cast<std::uint32_t>(lba));
    std::memcpy(svGetArrayPtr(data), decoded.payload.data(), sector_code::format::data_bytes);
    if (decoded.status.uncorrectable) return -1;
    if (decoded.status.lba_mismatch) return -2;
    return decoded.status.corrected;
}

int media_model_writes(int number)
{
    return channel(number).counters().sector_writes;
}

int media_model_writes_of(int number, long long lba)
{
    return channel(number).writes_of(static_cast<std::uint64_t>(lba));
}

int media_model_reads(int number)
{
    return channel(number).counters().sector_reads;
}

int media_model_cut_writes(int number)
{
    return channel(number).counters().cut_writes;
}

int media_model_errors(int number)
{
    return channel(number).errors();
}

}
