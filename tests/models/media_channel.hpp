// Media channel model, disk surface and scenario controls
#pragma once

#include "sector_code.hpp"

#include <cstdint>
#include <functional>
#include <map>
#include <random>
#include <string>

namespace media_model {

using sector_code::Byte;
using sector_code::Bytes;

constexpr int channels = 2;
constexpr int preamble_bytes = 16;
constexpr int write_bytes = preamble_bytes + sector_code::format::media_bytes;

struct Geometry {
    int sectors_per_track = 256;
    int heads = 4;
    int cylinders = 65536;
    std::uint64_t lba_base = 0;
};

struct ReadBack {
    bool written = false;
    bool damaged = false;
    Bytes data;
    sector_code::SectorStatus status;
};

struct Counters {
    int sector_writes = 0;
    int sector_reads = 0;
    int cut_writes = 0;
    int cut_reads = 0;
    int seeks = 0;
    int serial_transfers = 0;
    int errors = 0;
};

class Channel {
public:
    explicit Channel(int number);

    // disk layout and timing
    void set_geometry(const Geometry& geometry);
    const Geometry& geometry() const { return geometry_; }
    void set_gap(int bytes) { gap_bytes_ = bytes; }
    int slot_bytes() const { return preamble_bytes + sector_code::format::media_bytes + gap_bytes_; }
    void set_seek_time(double settle_ns, double per_cylinder_ns);
    double seek_time_ps(int distance) const;
    void set_seed(std::uint64_t seed) { random_.seed(seed); }
    void set_blank_pattern(std::function<Bytes(std::uint64_t)> pattern) { blank_ = std::move(pattern); }
    static Bytes default_blank(std::uint64_t lba);

    bool lba_on_surface(std::uint64_t lba) const;
    std::uint64_t position_of(std::uint64_t lba) const { return lba - geometry_.lba_base; }

    // sector contents
    void preload(std::uint64_t lba, const Bytes& data);
    void preload_tagged(std::uint64_t lba, const Bytes& data, std::uint32_t tag);
    ReadBack read_back(std::uint64_t lba) const;
    Bytes stored_stream(std::uint64_t lba) const;
    int writes_of(std::uint64_t lba) const;

    // errors seen by the next read of a sector, or kept on the media
    void inject_symbols(std::uint64_t lba, int per_interleave, bool persistent = false);
    void inject_burst(std::uint64_t lba, int start, int length, bool persistent = false);
    void inject_sync_bits(std::uint64_t lba, int bits);
    void inject_preamble(std::uint64_t lba, int extra_bytes);

    // channel conditions
    void fault_now() { fault_request_ = 1; }
    void fault_at(int byte) { fault_byte_ = byte; }
    void clear_fault() { fault_request_ = 2; }
    void fail_seeks(int count) { seek_failures_ += count; }
    void stop_clock() { running_ = false; }
    void start_clock() { running_ = true; }
    void set_clock_period(double period_ps) { half_period_ps_ = static_cast<std::int64_t>(period_ps / 2); }

    const Counters& counters() const { return counters_; }
    int errors() const { return counters_.errors; }

    // calls from the SV side
    int tick(std::int64_t& half_period_ps);
    bool take_seek_failure();
    void read_start(std::int64_t position);
    Byte read_byte(int index);
    void read_end(int bytes);
    void write_start(std::int64_t position);
    void write_byte(Byte value);
    void write_end();
    void serial_done() { counters_.serial_transfers++; }
    void seek_started() { counters_.seeks++; }
    void protocol_error(const std::string& message);

private:
    struct Sector {
        Bytes stream;
        bool damaged = false;
    };

    struct Planned {
        int symbols = 0;
        int burst_start = 0;
        int burst_length = 0;
        int sync_bits = 0;
        int extra_preamble = 0;
    };

    Bytes stream_at(std::uint64_t position) const;
    void apply(Bytes& stream, int symbols, int burst_start, int burst_length);
    void gate_byte(int index);

    int number_;
    Geometry geometry_;
    int gap_bytes_ = 64;
    double settle_ps_ = 50.0e6;
    double per_cylinder_ps_ = 1.0e3;
    std::function<Bytes(std::uint64_t)> blank_ = default_blank;
    std::map<std::uint64_t, Sector> sectors_;
    std::map<std::uint64_t, Planned> planned_;
    std::map<std::uint64_t, int> writes_;
    std::mt19937_64 random_;
    Counters counters_;

    bool running_ = true;
    std::int64_t half_period_ps_ = 6250;
    int fault_request_ = 0;
    int fault_byte_ = -1;
    int seek_failures_ = 0;

    Bytes image_;
    std::int64_t image_position_ = -1;
    int image_stream_end_ = 0;
    Bytes captured_;
    std::int64_t write_position_ = -1;
};

Channel& channel(int number);

const sector_code::SectorCode& code();

}
