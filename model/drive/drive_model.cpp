// Drive reference model

#include "drive_model.hpp"

#include <algorithm>
#include <cstdio>
#include <cstring>

namespace drive {

namespace {

constexpr std::uint32_t pattern_magic = 0x53454354;   // "TCES" in memory

std::uint64_t mix(std::uint64_t value)
{
    value ^= value >> 33;
    value *= 0xFF51AFD7ED558CCDull;
    value ^= value >> 33;
    value *= 0xC4CEB9FE1A85EC53ull;
    value ^= value >> 33;
    return value;
}

std::string format(const char* text, std::uint64_t a = 0, std::uint64_t b = 0, std::uint64_t c = 0)
{
    char line[256];
    std::snprintf(line, sizeof line, text, static_cast<unsigned long long>(a),
                  static_cast<unsigned long long>(b), static_cast<unsigned long long>(c));
    return line;
}

}

// The first 16 bytes name the LBA and version, so a mismatch report can say
// whose data arrived.
void fill_pattern(std::uint64_t lba, std::uint32_t version, std::uint8_t* data)
{
    std::uint64_t state = mix(lba * 0x9E3779B97F4A7C15ull ^ (static_cast<std::uint64_t>(version) << 40) ^ 0x5A5A);

    std::memcpy(data, &lba, 8);
    std::memcpy(data + 8, &version, 4);
    std::memcpy(data + 12, &pattern_magic, 4);
    for (int i = 16; i < sector_bytes; i += 8) {
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        std::memcpy(data + i, &state, 8);
    }
}

Bytes sector_pattern(std::uint64_t lba, std::uint32_t version)
{
    Bytes data(sector_bytes);
    fill_pattern(lba, version, data.data());
    return data;
}

DriveModel::DriveModel() = default;

bool DriveModel::check(bool condition, const std::string& what)
{
    if (condition) {
        passed_++;
        return true;
    }
    failed_++;
    failure_log_.push_back(what);
    if (echo_) {
        std::printf("FAIL: %s\n", what.c_str());
        std::fflush(stdout);
    }
    return false;
}

// sector store

void DriveModel::preload(std::uint64_t lba, std::uint32_t version)
{
    store_[lba] = {Version{version, -never, -never, VersionState::complete}};
    next_version_ = std::max(next_version_, version + 1);
}

// A version is certainly overwritten before a time when a write issued after
// it ended has completed before that time. Pending versions never end.
bool DriveModel::superseded(const Version& version, const std::vector<Version>& history, double before) const
{
    double end = version.state == VersionState::pending ? never : version.ended;

    for (const Version& other : history) {
        if (other.state == VersionState::complete && other.issued > end && other.ended < before) return true;
    }
    return false;
}

std::vector<std::uint32_t> DriveModel::allowed(std::uint64_t lba, double read_issued, double now) const
{
    static const std::vector<Version> blank = {Version{}};
    auto found = store_.find(lba);
    const std::vector<Version>& history = found == store_.end() ? blank : found->second;
    std::vector<std::uint32_t> result;

    for (const Version& version : history) {
        if (version.state == VersionState::discarded) continue;
        if (version.issued >= now) continue;
        if (superseded(version, history, read_issued)) continue;
        result.push_back(version.number);
    }
    return result;
}

int DriveModel::match(std::uint64_t lba, const std::uint8_t* data, double read_issued, double now) const
{
    Bytes expected(sector_bytes);

    for (std::uint32_t version : allowed(lba, read_issued, now)) {
        fill_pattern(lba, version, expected.data());
        if (std::memcmp(expected.data(), data, sector_bytes) == 0) return static_cast<int>(version);
    }
    return -1;
}

// the one version a sector must hold once no write is open on it
std::uint32_t DriveModel::settled(std::uint64_t lba) const
{
    std::vector<std::uint32_t> versions = allowed(lba, never, never);
    return versions.size() == 1 ? versions[0] : 0xFFFFFFFFu;
}

// commands

bool DriveModel::issue(int tag, Direction direction, std::uint64_t lba, std::uint32_t count,
                       std::uint32_t version, bool through, double now)
{
    Command& command = commands_[tag];

    if (!check(!command.open, format("tag %llu issued while open", tag))) return false;
    command = Command{};
    command.open = true;
    command.direction = direction;
    command.lba = lba;
    command.count = count;
    command.version = version;
    command.through = through;
    command.issued = now;
    command.sector_done.assign(count, false);

    if (direction == Direction::write) {
        for (std::uint32_t i = 0; i < count; i++) {
            std::vector<Version>& history = store_[lba + i];
            if (history.empty()) history.push_back(Version{});
            history.push_back(Version{version, now, never, VersionState::pending});
        }
    }
    return true;
}

std::uint32_t DriveModel::open_mask() const
{
    std::uint32_t mask = 0;
    for (int tag = 0; tag < queued_tags; tag++) {
        if (commands_[tag].open) mask |= 1u << tag;
    }
    return mask;
}

// Data of a read that later fails is discarded by the host, so a wrong sector
// counts only when its tag completes.
bool DriveModel::read_sector(int tag, std::uint32_t index, const std::uint8_t* data, double now)
{
    Command& command = commands_[tag];
    std::uint64_t lba = command.lba + index;
    std::uint64_t found_lba;
    std::uint32_t found_version;
    std::uint32_t magic;

    if (!check(command.open && command.direction == Direction::read,
               format("read data for tag %llu, which has no open read", tag)))
        return false;
    if (!check(index < command.count && !command.sector_done[index],
               format("tag %llu sector %llu delivered twice or out of range", tag, index)))
        return false;
    command.sector_done[index] = true;
    command.sectors_done++;

    if (match(lba, data, command.issued, now) >= 0) return true;

    std::memcpy(&found_lba, data, 8);
    std::memcpy(&found_version, data + 8, 4);
    std::memcpy(&magic, data + 12, 4);
    std::string what;
    if (magic == pattern_magic) {
        // name whose data it is, and where it departs from that data
        Bytes named = sector_pattern(found_lba, found_version);
        int first = -1;
        int count = 0;
        for (int i = 0; i < sector_bytes; i++) {
            if (named[i] == data[i]) continue;
            if (first < 0) first = i;
            count++;
        }
        std::string detail = count == 0 ? std::string(", which is not allowed here")
                                        : format(", %llu bytes differ from it, the first at byte %llu", count, first);
        what = format("tag %llu LBA %llu holds data of LBA %llu", tag, lba, found_lba) +
               format(" version %llu", found_version) + detail;
    } else {
        what = format("tag %llu LBA %llu holds data of no write (first word %08llx)", tag, lba,
                      found_lba & 0xFFFFFFFFu);
    }
    command.wrong_data.push_back(what);
    if (echo_) std::printf("note: %s, counted if the tag completes\n", what.c_str());
    return false;
}

void DriveModel::write_sector_acknowledged(int tag, std::uint32_t index)
{
    Command& command = commands_[tag];
    if (index < command.count && !command.sector_done[index]) {
        command.sector_done[index] = true;
        command.sectors_done++;
    }
}

// A Data FIS that ended badly commits none of the frames it touched (D3), so
// those sectors keep what they held.
void DriveModel::write_sectors_lost(int tag, std::uint32_t first, std::uint32_t count)
{
    Command& command = commands_[tag];
    for (std::uint32_t i = first; i < first + count && i < command.count; i++) {
        for (Version& version : store_[command.lba + i]) {
            if (version.number == command.version && version.state == VersionState::pending)
                version.state = VersionState::discarded;
        }
    }
}

// completion and aborts

void DriveModel::end_versions(int tag, VersionState state, double now)
{
    Command& command = commands_[tag];
    if (command.direction != Direction::write) return;
    for (std::uint32_t i = 0; i < command.count; i++) {
        for (Version& version : store_[command.lba + i]) {
            if (version.number != command.version || version.state != VersionState::pending) continue;
            version.state = state;
            version.ended = now;
        }
    }
}

bool DriveModel::complete(int tag, double now)
{
    Command& command = commands_[tag];

    if (!check(command.open, format("tag %llu completed but not open", tag))) return false;
    bool whole = command.sectors_done == command.count;
    check(whole, format("tag %llu completed after %llu of %llu sectors", tag, command.sectors_done, command.count));
    for (const std::string& what : command.wrong_data) check(false, what);
    if (command.direction == Direction::read && command.wrong_data.empty()) check(true, "");
    end_versions(tag, whole ? VersionState::complete : VersionState::failed, now);
    command.open = false;
    return whole;
}

bool DriveModel::set_device_bits(std::uint32_t mask, bool error, double now)
{
    bool good = true;

    for (int tag = 0; tag < queued_tags; tag++) {
        if (mask & (1u << tag)) good &= complete(tag, now);
    }
    if (error) {
        for (int tag = 0; tag < queued_tags; tag++) {
            if (commands_[tag].open) fail(tag, now);
        }
    }
    return good;
}

void DriveModel::fail(int tag, double now)
{
    if (!commands_[tag].open) return;
    discarded_ += static_cast<int>(commands_[tag].wrong_data.size());
    end_versions(tag, VersionState::failed, now);
    commands_[tag].open = false;
}

void DriveModel::abort_all(double now)
{
    for (int tag = 0; tag <= queued_tags; tag++) fail(tag, now);
}

// recovery

void DriveModel::reset_detected(double now)
{
    abort_all(now);
    if (signature_expected_ && recovery_.detected >= 0 && recovery_.signature_sof < 0) {
        // a second reset before the first one's signature replaces it
        recovery_log_.push_back(recovery_);
    }
    signature_expected_ = true;
    recovery_ = Recovery{};
    recovery_.detected = now;
}

void DriveModel::phy_ready(double now)
{
    if (recovery_.detected >= 0 && recovery_.signature_sof < 0) recovery_.phy_ready = now;
}

void DriveModel::abort_done(double now)
{
    if (recovery_.detected < 0 || recovery_.abort_done >= 0) return;
    recovery_.abort_done = now;
    check(now - recovery_.detected <= recovery_bound,
          format("abort took %llu ns, bound %llu ns", static_cast<std::uint64_t>((now - recovery_.detected) / 1000),
                 static_cast<std::uint64_t>(recovery_bound / 1000)));
    if (recovery_.signature_sof >= 0) finish_recovery();
}

bool DriveModel::fis_received(bool signature, double now)
{
    if (!signature_expected_) return true;
    if (!check(signature, "a FIS other than the signature came first after a reset")) return false;
    signature_expected_ = false;
    if (recovery_.detected >= 0) {
        recovery_.signature_sof = now;
        double start = std::max(recovery_.detected, recovery_.phy_ready);
        check(now - start <= recovery_bound,
              format("signature %llu ns after the later of detection and PHY ready, bound %llu ns",
                     static_cast<std::uint64_t>((now - start) / 1000),
                     static_cast<std::uint64_t>(recovery_bound / 1000)));
        if (recovery_.abort_done >= 0) finish_recovery();
    }
    return true;
}

void DriveModel::finish_recovery()
{
    recovery_log_.push_back(recovery_);
}

double DriveModel::worst_abort_time() const
{
    double worst = -1;
    for (const Recovery& recovery : recovery_log_) {
        if (recovery.abort_done >= 0) worst = std::max(worst, recovery.abort_done - recovery.detected);
    }
    return worst;
}

double DriveModel::worst_signature_time() const
{
    double worst = -1;
    for (const Recovery& recovery : recovery_log_) {
        if (recovery.signature_sof >= 0)
            worst = std::max(worst, recovery.signature_sof - std::max(recovery.detected, recovery.phy_ready));
    }
    return worst;
}

}
