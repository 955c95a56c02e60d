// Sector code model
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace sector_code {

using Byte = std::uint8_t;
using Bytes = std::vector<Byte>;

// GF(2^8) with p(x) = x^8 + x^4 + x^3 + x^2 + 1 and alpha = 0x02
namespace gf {

constexpr unsigned polynomial = 0x11D;

struct Tables {
    std::array<Byte, 1024> antilog;
    std::array<int, 256> log;
    Tables();
};

extern const Tables tables;

// log[0] points past the repeated antilog into zeros, so mul needs no branch
inline Byte mul(Byte a, Byte b)
{
    return tables.antilog[tables.log[a] + tables.log[b]];
}

Byte power(int exponent);
Byte inverse(Byte a);
Byte divide(Byte a, Byte b);
int log(Byte a);

}

enum class Failure {
    none,
    degree_exceeds_t,
    root_count_mismatch,
    forney_denominator_zero,
};

const char* failure_name(Failure failure);

// RiBM register state after iteration r (delta and theta hold 3t+1 entries)
struct RibmState {
    Bytes delta;
    Bytes theta;
    Byte gamma = 1;
    int k = 0;
};

struct InterleaveDecode {
    Bytes syndromes;
    RibmState final_state;
    Bytes lambda;
    Bytes omega;
    int degree = 0;
    int polynomial_degree = 0;
    std::vector<int> roots;
    Bytes values;
    Failure failure = Failure::none;

    bool failed() const { return failure != Failure::none; }
    int corrected() const { return failed() ? 0 : static_cast<int>(roots.size()); }
};

class RsCode {
public:
    RsCode(int n, int t);

    int n() const { return n_; }
    int k() const { return n_ - 2 * t_; }
    int t() const { return t_; }
    int parity() const { return 2 * t_; }
    int elements() const { return 3 * t_ + 1; }
    const Bytes& generator() const { return generator_; }

    Bytes encode(const Bytes& data) const;
    void encode_into(const Byte* data, Byte* parity) const;

    Bytes syndromes(const Byte* word) const;
    RibmState ribm(const Bytes& syndromes, std::vector<RibmState>* trace = nullptr) const;
    void chien_forney(InterleaveDecode& result) const;
    InterleaveDecode decode(const Byte* word, std::vector<RibmState>* trace = nullptr) const;
    InterleaveDecode correct(Byte* word) const;

private:
    int n_;
    int t_;
    Bytes generator_;
};

struct SectorStatus {
    int corrected = 0;
    int worst = 0;
    bool uncorrectable = false;
    bool lba_mismatch = false;
};

struct SectorDecode {
    Bytes payload;
    SectorStatus status;
    std::vector<InterleaveDecode> interleaves;
};

namespace format {

constexpr int interleaves = 19;
constexpr int n = 248;
constexpr int t = 16;
constexpr int k = n - 2 * t;
constexpr int data_bytes = 4096;
constexpr int lba_offset = 4096;
constexpr int guard_offset = 4100;
constexpr int payload_bytes = interleaves * k;
constexpr int stream_bytes = interleaves * n;
constexpr int sync_bytes = 4;
constexpr int pad_bytes = 4;
constexpr int media_bytes = sync_bytes + stream_bytes + pad_bytes;
constexpr std::array<Byte, 4> sync_mark = {0x1A, 0xCF, 0xFC, 0x1D};
constexpr int sync_tolerance = 3;

static_assert(payload_bytes == 4104, "payload size");
static_assert(stream_bytes == 4712, "stream size");
static_assert(media_bytes == 4720, "media size");

}

class SectorCode {
public:
    SectorCode();

    const RsCode& code() const { return code_; }

    static Bytes make_payload(const Bytes& data, std::uint32_t lba);
    static std::uint32_t payload_lba(const Bytes& payload);
    static Bytes media_image(const Bytes& stream);
    static long find_sync(const Bytes& media, std::size_t start = 0);

    Bytes encode(const Bytes& payload) const;
    Bytes gather(const Bytes& stream, int interleave) const;
    SectorDecode decode_stream(const Bytes& stream, std::uint32_t expected_lba) const;
    bool decode_media(const Bytes& media, std::uint32_t expected_lba, SectorDecode& result) const;

private:
    RsCode code_;
};

}
