// Drive reference model self-test

#include "drive_model.hpp"

#include <cstdio>
#include <functional>
#include <string>

using namespace drive;

namespace {

int passed = 0;
int failed = 0;

void expect(bool condition, const std::string& what)
{
    if (condition) {
        passed++;
    } else {
        failed++;
        std::printf("FAIL: %s\n", what.c_str());
    }
}

// run a case on a fresh model and compare the failures it counts
void run(const char* name, int expected_failures, const std::function<void(DriveModel&)>& body)
{
    DriveModel model;
    model.set_echo(false);
    std::printf("case %s\n", name);
    body(model);
    expect(model.failed() == expected_failures,
           std::string(name) + ": model counted " + std::to_string(model.failed()) + " failures, expected " +
               std::to_string(expected_failures));
}

bool reads_as(DriveModel& model, int tag, std::uint32_t index, std::uint32_t version, double now)
{
    Bytes data = sector_pattern(model.command(tag).lba + index, version);
    return model.read_sector(tag, index, data.data(), now);
}

}

int main()
{
    const double us = 1e6;

    std::printf("drive model self-test\n");

    run("fresh sector reads as its media pattern", 0, [&](DriveModel& model) {
        model.issue(0, Direction::read, 100, 1, 0, false, 1 * us);
        expect(reads_as(model, 0, 0, 0, 2 * us), "pattern read");
        model.set_device_bits(1u << 0, false, 3 * us);
    });

    run("completed write replaces the old data", 1, [&](DriveModel& model) {
        std::uint32_t version = model.new_version();
        model.issue(1, Direction::write, 200, 2, version, false, 1 * us);
        model.write_sector_acknowledged(1, 0);
        model.write_sector_acknowledged(1, 1);
        model.set_device_bits(1u << 1, false, 2 * us);
        model.issue(2, Direction::read, 200, 2, 0, false, 3 * us);
        expect(reads_as(model, 2, 0, version, 4 * us), "new data read");
        reads_as(model, 2, 1, 0, 4 * us);   // stale data, one failure at completion
        model.set_device_bits(1u << 2, false, 5 * us);
    });

    run("read overlapping a write may return either", 0, [&](DriveModel& model) {
        std::uint32_t version = model.new_version();
        model.issue(3, Direction::write, 300, 1, version, false, 1 * us);
        model.issue(4, Direction::read, 300, 1, 0, false, 2 * us);
        model.issue(5, Direction::read, 300, 1, 0, false, 2 * us);
        model.write_sector_acknowledged(3, 0);
        model.set_device_bits(1u << 3, false, 3 * us);
        expect(reads_as(model, 4, 0, 0, 4 * us), "old data allowed");
        expect(reads_as(model, 5, 0, version, 4 * us), "new data allowed");
    });

    run("two writes in flight leave either", 0, [&](DriveModel& model) {
        std::uint32_t first = model.new_version();
        std::uint32_t second = model.new_version();
        model.issue(6, Direction::write, 400, 1, first, false, 1 * us);
        model.issue(7, Direction::write, 400, 1, second, false, 1.5 * us);
        model.write_sector_acknowledged(6, 0);
        model.write_sector_acknowledged(7, 0);
        model.set_device_bits((1u << 6) | (1u << 7), false, 2 * us);
        expect(model.allowed(400, 3 * us, 3 * us).size() == 2, "both versions allowed");
    });

    run("aborted write leaves old or new, bad CRC leaves old", 1, [&](DriveModel& model) {
        std::uint32_t version = model.new_version();
        model.issue(8, Direction::write, 500, 4, version, false, 1 * us);
        model.write_sector_acknowledged(8, 0);
        model.write_sectors_lost(8, 2, 2);
        model.set_device_bits(0, true, 2 * us);
        model.issue(9, Direction::read, 500, 4, 0, false, 3 * us);
        expect(reads_as(model, 9, 0, version, 4 * us), "committed sector may hold new data");
        expect(reads_as(model, 9, 1, 0, 4 * us), "uncommitted sector may hold old data");
        reads_as(model, 9, 2, version, 4 * us);   // sector of the bad FIS, one failure at completion
        expect(reads_as(model, 9, 3, 0, 4 * us), "sector of the bad FIS keeps old data");
        model.set_device_bits(1u << 9, false, 5 * us);
    });

    run("data of another LBA is caught", 1, [&](DriveModel& model) {
        model.issue(10, Direction::read, 600, 1, 0, false, 1 * us);
        Bytes data = sector_pattern(601, 0);
        model.read_sector(10, 0, data.data(), 2 * us);
        model.set_device_bits(1u << 10, false, 3 * us);
    });

    run("wrong data of a tag that fails is discarded", 0, [&](DriveModel& model) {
        model.issue(17, Direction::read, 650, 1, 0, false, 1 * us);
        Bytes data = sector_pattern(651, 0);
        model.read_sector(17, 0, data.data(), 2 * us);
        model.set_device_bits(0, true, 3 * us);
        expect(model.discarded() == 1, "one wrong sector discarded with its tag");
    });

    run("each tag completes once and only when issued", 3, [&](DriveModel& model) {
        model.issue(11, Direction::read, 700, 1, 0, false, 1 * us);
        reads_as(model, 11, 0, 0, 2 * us);
        model.set_device_bits(1u << 11, false, 3 * us);
        model.set_device_bits(1u << 11, false, 4 * us);   // twice
        model.set_device_bits(1u << 12, false, 4 * us);   // never issued
        model.issue(13, Direction::read, 800, 2, 0, false, 5 * us);
        reads_as(model, 13, 0, 0, 6 * us);
        model.set_device_bits(1u << 13, false, 7 * us);   // before its data
    });

    run("error Set Device Bits aborts the other tags", 0, [&](DriveModel& model) {
        model.issue(14, Direction::read, 900, 1, 0, false, 1 * us);
        model.issue(15, Direction::read, 901, 1, 0, false, 1 * us);
        reads_as(model, 14, 0, 0, 2 * us);
        model.set_device_bits(1u << 14, true, 3 * us);
        expect(model.open_mask() == 0, "no tag left open");
    });

    run("signature first and within the bound", 2, [&](DriveModel& model) {
        model.issue(16, Direction::read, 1000, 1, 0, false, 1 * us);
        model.reset_detected(10 * us);
        expect(!model.is_open(16), "tag aborted by the reset");
        model.phy_ready(30 * us);
        model.abort_done(50 * us);
        model.fis_received(false, 60 * us);   // not the signature, one failure
        model.fis_received(true, 140 * us);   // 110 us after PHY ready, one failure
        expect(!model.signature_expected(), "signature taken");
    });

    run("abort past the bound", 1, [&](DriveModel& model) {
        model.reset_detected(0);
        model.phy_ready(1 * us);
        model.fis_received(true, 5 * us);
        model.abort_done(101 * us);
    });

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
