// Media stand-in sector store

#include "drive_model.hpp"
#include "sector_code.hpp"
#include "svdpi.h"

#include <algorithm>
#include <cstdio>
#include <cstring>
#include <map>
#include <random>

namespace {

using sector_code::Bytes;

struct Injection {
    int kind = 0;
    int count = 0;
};

struct Surface {
    std::map<std::uint64_t, Bytes> streams;
    std::map<std::uint64_t, Injection> injections;
    int writes = 0;
    int bad_writes = 0;
};

const sector_code::SectorCode code;
Surface surfaces[2];
std::mt19937_64 random_bytes(7);

// a sector never written holds the media pattern of its LBA
Bytes stream_of(int channel, std::uint64_t lba)
{
    auto found = surfaces[channel].streams.find(lba);
    if (found != surfaces[channel].streams.end()) return found->second;
    Bytes data = drive::sector_pattern(lba, 0);
    return code.encode(sector_code::SectorCode::make_payload(data, static_cast<std::uint32_t>(lba)));
}

std::uint8_t nonzero()
{
    return static_cast<std::uint8_t>(1 + random_bytes() % 255);
}

void inject(Bytes& image, const Injection& injection)
{
    const int sync = sector_code::format::sync_bytes;
    switch (injection.kind) {
    case 0:
        // symbol errors in every interleave
        for (int interleave = 0; interleave < sector_code::format::interleaves; interleave++) {
            std::vector<int> symbols(sector_code::format::n);
            for (int m = 0; m < sector_code::format::n; m++) symbols[m] = m;
            std::shuffle(symbols.begin(), symbols.end(), random_bytes);
            for (int e = 0; e < injection.count; e++)
                image[sync + symbols[e] * sector_code::format::interleaves + interleave] ^= nonzero();
        }
        break;
    case 1: {
        int start = static_cast<int>(random_bytes() % (sector_code::format::stream_bytes - injection.count));
        for (int i = 0; i < injection.count; i++) image[sync + start + i] ^= nonzero();
        break;
    }
    case 2:
        image[0] ^= 0xFF;
        image[2] ^= 0x0F;
        break;
    default:
        break;
    }
}

}

extern "C" {

int media_fetch(int channel, long long lba, const svOpenArrayHandle image)
{
    Surface& surface = surfaces[channel & 1];
    Bytes media = sector_code::SectorCode::media_image(stream_of(channel & 1, static_cast<std::uint64_t>(lba)));
    auto planned = surface.injections.find(static_cast<std::uint64_t>(lba));
    if (planned != surface.injections.end()) {
        inject(media, planned->second);
        surface.injections.erase(planned);
    }
    auto* out = static_cast<std::uint8_t*>(svGetArrayPtr(image));
    for (std::size_t i = 0; i < media.size(); i++) out[i] = media[i];
    return static_cast<int>(media.size());
}

// The captured bytes start at the first byte time with the write gate high:
// 16 preamble bytes, the sync mark, the stream and the pad.
int media_store(int channel, long long lba, const svOpenArrayHandle captured, int length)
{
    Surface& surface = surfaces[channel & 1];
    const auto* bytes = static_cast<const std::uint8_t*>(svGetArrayPtr(captured));
    const int start = 16;
    const int media = sector_code::format::media_bytes;

    surface.writes++;
    if (length < start + media) {
        std::printf("FAIL: media %d: write of LBA %lld only %d bytes long\n", channel, lba, length);
        surface.bad_writes++;
        return 1;
    }
    Bytes image(bytes + start, bytes + start + media);
    sector_code::SectorDecode decoded;
    bool found = code.decode_media(image, static_cast<std::uint32_t>(lba), decoded);
    bool clean = found && sector_code::SectorCode::find_sync(image) == 0 && !decoded.status.uncorrectable &&
                 !decoded.status.lba_mismatch && decoded.status.corrected == 0;
    for (int i = 0; i < start; i++) clean = clean && bytes[i] == 0;
    if (!clean) {
        std::uint32_t tag = found ? sector_code::SectorCode::payload_lba(decoded.payload) : 0;
        std::printf("FAIL: media %d: sector written at LBA %lld is not a clean codeword of that LBA "
                    "(sync at %ld, uncorrectable %d, LBA tag %u, %d symbols corrected)\n",
                    channel, lba, sector_code::SectorCode::find_sync(image), decoded.status.uncorrectable,
                    tag, decoded.status.corrected);
        surface.bad_writes++;
        return 1;
    }
    surface.streams[static_cast<std::uint64_t>(lba)] = Bytes(image.begin() + 4, image.end() - 4);
    return 0;
}

void media_inject(int channel, long long lba, int kind, int count)
{
    surfaces[channel & 1].injections[static_cast<std::uint64_t>(lba)] = Injection{kind, count};
}

// version of the decoded sector, -1 when it does not decode to its LBA
int media_readback(int channel, long long lba)
{
    Bytes stream = stream_of(channel & 1, static_cast<std::uint64_t>(lba));
    sector_code::SectorDecode decoded = code.decode_stream(stream, static_cast<std::uint32_t>(lba));
    if (decoded.status.uncorrectable || decoded.status.lba_mismatch) return -1;
    std::uint64_t found_lba = 0;
    std::uint32_t version = 0;
    std::memcpy(&found_lba, decoded.payload.data(), 8);
    std::memcpy(&version, decoded.payload.data() + 8, 4);
    return found_lba == static_cast<std::uint64_t>(lba) ? static_cast<int>(version) : -1;
}

int media_writes(int channel) { return surfaces[channel & 1].writes; }
int media_bad_writes(int channel) { return surfaces[channel & 1].bad_writes; }

}
