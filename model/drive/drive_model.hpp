// Drive reference model
#pragma once

#include <cstdint>
#include <limits>
#include <map>
#include <string>
#include <unordered_map>
#include <vector>

namespace drive {

using Bytes = std::vector<std::uint8_t>;

constexpr int sector_bytes = 4096;
constexpr int queued_tags = 32;
constexpr int untagged = 32;
constexpr double never = std::numeric_limits<double>::infinity();

// Version 0 of a sector is the pattern the media holds before any write. Every
// write of the testbench carries a version number of its own, so a sector's
// bytes name the write they came from.
void fill_pattern(std::uint64_t lba, std::uint32_t version, std::uint8_t* data);
Bytes sector_pattern(std::uint64_t lba, std::uint32_t version);

enum class Direction { read, write };

enum class VersionState { pending, complete, failed, discarded };

struct Version {
    std::uint32_t number = 0;
    double issued = -never;
    double ended = -never;
    VersionState state = VersionState::complete;
};

struct Command {
    bool open = false;
    Direction direction = Direction::read;
    std::uint64_t lba = 0;
    std::uint32_t count = 0;
    std::uint32_t version = 0;
    bool through = false;
    double issued = 0;
    std::vector<bool> sector_done;
    std::uint32_t sectors_done = 0;
    std::vector<std::string> wrong_data;
};

// Recovery figures of one abort, all in picoseconds of simulation time
struct Recovery {
    double detected = -1;
    double abort_done = -1;
    double phy_ready = -1;
    double signature_sof = -1;
};

class DriveModel {
public:
    DriveModel();

    // bound of the specification, 100 us, in picoseconds
    static constexpr double recovery_bound = 100e6;

    // failures and passes of every check, with the reason of each failure
    int passed() const { return passed_; }
    int failed() const { return failed_; }
    const std::vector<std::string>& failures() const { return failure_log_; }
    int discarded() const { return discarded_; }
    bool check(bool condition, const std::string& what);
    void set_echo(bool echo) { echo_ = echo; }

    // sector store
    void preload(std::uint64_t lba, std::uint32_t version);
    std::uint32_t new_version() { return next_version_++; }
    std::vector<std::uint32_t> allowed(std::uint64_t lba, double read_issued, double now) const;
    int match(std::uint64_t lba, const std::uint8_t* data, double read_issued, double now) const;
    std::uint32_t settled(std::uint64_t lba) const;
    bool known(std::uint64_t lba) const { return store_.count(lba) != 0; }

    // commands, tag 32 is the untagged (non-queued) command
    bool issue(int tag, Direction direction, std::uint64_t lba, std::uint32_t count,
               std::uint32_t version, bool through, double now);
    const Command& command(int tag) const { return commands_[tag]; }
    bool is_open(int tag) const { return commands_[tag].open; }
    std::uint32_t open_mask() const;
    bool read_sector(int tag, std::uint32_t index, const std::uint8_t* data, double now);
    void write_sector_acknowledged(int tag, std::uint32_t index);
    void write_sectors_lost(int tag, std::uint32_t first, std::uint32_t count);

    // completion and aborts
    bool complete(int tag, double now);
    bool set_device_bits(std::uint32_t mask, bool error, double now);
    void fail(int tag, double now);
    void abort_all(double now);

    // recovery
    void reset_detected(double now);
    bool signature_expected() const { return signature_expected_; }
    bool fis_received(bool signature, double now);
    void abort_done(double now);
    void phy_ready(double now);
    const Recovery& last_recovery() const { return recovery_; }
    const std::vector<Recovery>& recoveries() const { return recovery_log_; }
    double worst_abort_time() const;
    double worst_signature_time() const;

private:
    void finish_recovery();
    void end_versions(int tag, VersionState state, double now);
    bool superseded(const Version& version, const std::vector<Version>& history, double before) const;

    std::unordered_map<std::uint64_t, std::vector<Version>> store_;
    Command commands_[queued_tags + 1];
    std::uint32_t next_version_ = 1;

    bool signature_expected_ = true;
    Recovery recovery_;
    std::vector<Recovery> recovery_log_;

    bool echo_ = true;
    int discarded_ = 0;
    int passed_ = 0;
    int failed_ = 0;
    std::vector<std::string> failure_log_;
};

}
