// Sector code model behind DPI

#include <cstring>

#include "sector_code.hpp"
#include "svdpi.h"

namespace {

const sector_code::SectorCode& code()
{
    static const sector_code::SectorCode instance;
    return instance;
}

}

extern "C" void model_encode(const svOpenArrayHandle payload, const svOpenArrayHandle stream)
{
    sector_code::Bytes input(sector_code::format::payload_bytes);
    std::memcpy(input.data(), svGetArrayPtr(payload), input.size());
    const sector_code::Bytes output = code().encode(input);
    std::memcpy(svGetArrayPtr(stream), output.data(), output.size());
}

extern "C" int model_generator(int degree)
{
    return code().code().generator().at(degree);
}

// Decode one stream, return status in the side record layout
extern "C" int model_decode(const svOpenArrayHandle stream, int expected_lba,
                            const svOpenArrayHandle payload)
{
    sector_code::Bytes input(sector_code::format::stream_bytes);
    std::memcpy(input.data(), svGetArrayPtr(stream), input.size());
    const sector_code::SectorDecode result =
        code().decode_stream(input, static_cast<std::uint32_t>(expected_lba));
    std::memcpy(svGetArrayPtr(payload), result.payload.data(), sector_code::format::payload_bytes);
    int status = result.status.corrected & 0x1FF;
    if (result.status.uncorrectable)
        status |= 1 << 9;
    if (result.status.lba_mismatch)
        status |= 1 << 10;
    return status | (result.status.worst << 16);
}
