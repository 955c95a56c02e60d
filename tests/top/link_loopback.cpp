// Link layer loopback test

#include "link_layer.hpp"

#include <cstdio>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <string>

using namespace sata;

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

// one end of the line: its link, word converters and a few words of PHY delay
struct End {
    LinkLayer link;
    WordTransmitter transmitter;
    WordReceiver receiver;
    std::deque<Word> line;
    std::map<std::uint64_t, OutgoingFis> outstanding;
    std::deque<std::vector<std::uint32_t>> expected;
    int received = 0;
    int bad = 0;
    std::string name;

    End(Role role, std::uint64_t seed, const char* label) : link(role, seed), name(label) {}
};

void tick(End& from, End& to)
{
    if (from.transmitter.needs_dword()) from.transmitter.push(from.link.transmit());
    from.line.push_back(from.transmitter.next());
    if (from.line.size() < 6) return;
    Dword dword;
    if (to.receiver.push(from.line.front(), dword)) to.link.receive(dword);
    from.line.pop_front();
}

void connect(End& sender, End& receiver)
{
    sender.link.sent = [&sender](std::uint64_t id, Result result) {
        OutgoingFis& fis = sender.outstanding[id];
        bool expected_result = fis.bad_crc ? result == Result::r_err
                             : fis.escape_after >= 0 ? result == Result::escaped
                             : result == Result::ok;
        expect(expected_result, sender.name + " FIS " + std::to_string(id) + " ended " + result_name(result));
        sender.outstanding.erase(id);
    };
    receiver.link.received = [&receiver](const std::vector<std::uint32_t>& fis, bool good) {
        if (!good) {
            receiver.bad++;
            return false;
        }
        expect(!receiver.expected.empty() && receiver.expected.front() == fis,
               receiver.name + " received a FIS out of order or changed");
        if (!receiver.expected.empty()) receiver.expected.pop_front();
        receiver.received++;
        return true;
    };
    sender.link.violation = [&sender](const std::string& text) { expect(false, sender.name + ": " + text); };
}

struct Run {
    const char* name;
    int fises;
    int hold_permille;
    int lane_offset;
    double device_ppm;
    bool errors;
};

void run(const Run& setup, std::uint64_t seed)
{
    std::mt19937_64 random(seed);
    End host(Role::host, seed * 3 + 1, "host");
    End device(Role::device, seed * 5 + 2, "device");
    std::uint64_t next_id = 1;
    int host_sent = 0;
    int device_sent = 0;
    int host_bad = 0;
    int device_bad = 0;

    std::printf("run %s\n", setup.name);
    connect(host, device);
    connect(device, host);
    host.transmitter.set_lane_offset(setup.lane_offset);
    for (End* end : {&host, &device}) {
        end->link.receive_hold_permille = setup.hold_permille;
        end->link.transmit_hold_permille = setup.hold_permille;
        end->link.set_ready(true);
    }

    // offer a FIS from either end now and then
    auto offer = [&](End& end, End& peer, int& count, int& bad_count) {
        OutgoingFis fis;
        int length = std::uniform_int_distribution<int>(1, 2049)(random);
        if (random() % 4 == 0) length = std::uniform_int_distribution<int>(1, 7)(random);
        fis.dwords.resize(length);
        for (auto& value : fis.dwords) value = static_cast<std::uint32_t>(random());
        fis.id = next_id++;
        if (setup.errors && random() % 5 == 0) {
            fis.bad_crc = true;
            bad_count++;
        } else if (setup.errors && random() % 6 == 0 && length > 2) {
            fis.escape_after = static_cast<int>(random() % length);
            bad_count++;
        } else {
            peer.expected.push_back(fis.dwords);
        }
        end.outstanding[fis.id] = fis;
        end.link.send(fis);
        count++;
    };

    // run both clocks, the device's offset by its ppm and host words at the nominal period
    double host_period = 13333.3;
    double device_period = host_period * (1.0 + setup.device_ppm * 1e-6);
    double host_time = 0;
    double device_time = 0;
    long steps = 0;
    while ((host_sent < setup.fises || device_sent < setup.fises || !host.outstanding.empty() ||
            !device.outstanding.empty()) && steps < 40'000'000) {
        if (host_time <= device_time) {
            tick(host, device);
            host_time += host_period;
        } else {
            tick(device, host);
            device_time += device_period;
        }
        steps++;
        if (steps % 1500 == 0) {
            if (host_sent < setup.fises && random() % 2) offer(host, device, host_sent, host_bad);
            if (device_sent < setup.fises && random() % 2) offer(device, host, device_sent, device_bad);
        }
    }

    expect(host.outstanding.empty() && device.outstanding.empty(), std::string(setup.name) + " finished");
    expect(device.received == host_sent - host_bad, std::string(setup.name) + " device received every good FIS");
    expect(host.received == device_sent - device_bad, std::string(setup.name) + " host received every good FIS");
    expect(device.expected.empty() && host.expected.empty(), std::string(setup.name) + " nothing left over");
    std::printf("  %d and %d FISes, %llu collisions, %llu HOLDs, %llu CONTs seen, worst HOLD response %d dwords, "
                "widest ALIGN gap %d\n",
                host_sent, device_sent, static_cast<unsigned long long>(host.link.collisions),
                static_cast<unsigned long long>(host.link.holds_sent + device.link.holds_sent),
                static_cast<unsigned long long>(host.link.conts_received + device.link.conts_received),
                std::max(host.link.worst_hold_response, device.link.worst_hold_response),
                std::max(host.link.worst_align_gap, device.link.worst_align_gap));
}

}

int main(int argc, char** argv)
{
    std::uint64_t seed = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 1;

    // scrambler and CRC
    Scrambler scrambler;
    std::uint32_t first[3] = {scrambler.next(), scrambler.next(), scrambler.next()};
    expect(first[0] == 0xC2D2768Du && first[1] == 0x1F26B368u && first[2] == 0xA508436Cu,
           "scrambler sequence starts C2D2768D 1F26B368 A508436C");
    std::uint32_t check = 0xFFFFFFFFu;
    for (char c : std::string("123456789")) {
        check ^= static_cast<std::uint32_t>(static_cast<unsigned char>(c)) << 24;
        for (int i = 0; i < 8; i++) check = (check & 0x80000000u) ? (check << 1) ^ 0x04C11DB7u : check << 1;
    }
    expect(check == 0x0376E6E7u, "CRC polynomial gives the CRC-32/MPEG-2 check value");
    expect(crc_step(0x52325032u, 0) == crc_step(0, 0x52325032u), "CRC of a dword is linear in seed and data");

    run({"clean", 30, 0, 0, 0, false}, seed);
    run({"holds and drift", 30, 20, 1, 350, false}, seed + 1);
    run({"errors and escapes", 40, 10, 0, -350, true}, seed + 2);

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
