// Scenario calls on the media channel model

#include "drive_model.hpp"
#include "media_channel.hpp"

#include <cstring>

namespace {

// Blank sectors hold version 0 of their LBA, so the reference model knows them.
bool install()
{
    for (int number = 0; number < media_model::channels; number++) {
        media_model::Channel& channel = media_model::channel(number);
        channel.set_blank_pattern([](std::uint64_t lba) { return drive::sector_pattern(lba, 0); });
        channel.set_seek_time(200000.0, 0.0);
    }
    return true;
}

const bool installed = install();

}

extern "C" {

void media_inject(int channel, long long lba, int kind, int count)
{
    media_model::Channel& surface = media_model::channel(channel);
    std::uint64_t sector = static_cast<std::uint64_t>(lba);
    switch (kind) {
    case 0: surface.inject_symbols(sector, count); break;
    case 1: surface.inject_burst(sector, 1000, count); break;
    case 2: surface.inject_sync_bits(sector, 12); break;
    default: break;
    }
}

// version held on the media, -1 when it does not decode to its own LBA
int media_readback(int channel, long long lba)
{
    media_model::ReadBack back = media_model::channel(channel).read_back(static_cast<std::uint64_t>(lba));
    std::uint64_t found_lba = 0;
    std::uint32_t version = 0;
    if (back.damaged || back.status.uncorrectable || back.status.lba_mismatch || back.data.size() < 16) return -1;
    std::memcpy(&found_lba, back.data.data(), 8);
    std::memcpy(&version, back.data.data() + 8, 4);
    return found_lba == static_cast<std::uint64_t>(lba) && installed ? static_cast<int>(version) : -1;
}

int media_writes(int channel) { return media_model::channel(channel).counters().sector_writes; }
int media_bad_writes(int channel) { return media_model::channel(channel).errors(); }

}
