// Sector code model
#include "sector_code.hpp"

#include <stdexcept>

namespace sector_code {

namespace gf {

Tables::Tables()
{
    // Build the tables by stepping alpha through the field
    unsigned value = 1;
    for (int i = 0; i < 255; ++i) {
        antilog[i] = static_cast<Byte>(value);
        log[value] = i;
        value <<= 1;
        if (value & 0x100)
            value ^= polynomial;
    }
    if (value != 1)
        throw std::logic_error("field polynomial is not primitive");

    // Repeat the antilog so that log a + log b needs no reduction
    for (int i = 255; i < 510; ++i)
        antilog[i] = antilog[i - 255];
    for (int i = 510; i < 1024; ++i)
        antilog[i] = 0;
    log[0] = 511;
}

const Tables tables;

Byte power(int exponent)
{
    int reduced = exponent % 255;
    if (reduced < 0)
        reduced += 255;
    return tables.antilog[reduced];
}

int log(Byte a)
{
    if (a == 0)
        throw std::domain_error("log of zero");
    return tables.log[a];
}

Byte inverse(Byte a)
{
    if (a == 0)
        throw std::domain_error("inverse of zero");
    return tables.antilog[255 - tables.log[a]];
}

Byte divide(Byte a, Byte b)
{
    return mul(a, inverse(b));
}

}

const char* failure_name(Failure failure)
{
    switch (failure) {
    case Failure::none:
        return "none";
    case Failure::degree_exceeds_t:
        return "degree exceeds t";
    case Failure::root_count_mismatch:
        return "root count mismatch";
    case Failure::forney_denominator_zero:
        return "Forney denominator zero";
    }
    return "unknown";
}

RsCode::RsCode(int n, int t) : n_(n), t_(t)
{
    if (t < 1 || n > 255 || 2 * t >= n)
        throw std::invalid_argument("code parameters out of range");

    // Multiply out g(x) = (x - alpha^0)(x - alpha^1)...(x - alpha^(2t-1))
    generator_.assign(1, 1);
    for (int i = 0; i < 2 * t; ++i) {
        const Byte root = gf::power(i);
        Bytes next(generator_.size() + 1, 0);
        for (std::size_t j = 0; j < generator_.size(); ++j) {
            next[j + 1] ^= generator_[j];
            next[j] ^= gf::mul(root, generator_[j]);
        }
        generator_ = next;
    }
}

void RsCode::encode_into(const Byte* data, Byte* parity) const
{
    const int width = 2 * t_;
    Bytes remainder(width, 0);

    // Divide x^2t d(x) by g(x), highest degree first
    for (int m = 0; m < k(); ++m) {
        const Byte feedback = data[m] ^ remainder[width - 1];
        for (int j = width - 1; j > 0; --j)
            remainder[j] = remainder[j - 1] ^ gf::mul(feedback, generator_[j]);
        remainder[0] = gf::mul(feedback, generator_[0]);
    }

    // Emit the remainder highest degree first
    for (int j = 0; j < width; ++j)
        parity[j] = remainder[width - 1 - j];
}

Bytes RsCode::encode(const Bytes& data) const
{
    if (static_cast<int>(data.size()) != k())
        throw std::invalid_argument("data length differs from k");
    Bytes word(data);
    word.resize(n_);
    encode_into(data.data(), word.data() + k());
    return word;
}

Bytes RsCode::syndromes(const Byte* word) const
{
    const int count = 2 * t_;
    Bytes root(count);
    Bytes root_squared(count);
    for (int i = 0; i < count; ++i) {
        root[i] = gf::power(i);
        root_squared[i] = gf::power(2 * i);
    }

    // Run every Horner accumulator over the word, two symbols per step
    Bytes accumulator(count, 0);
    const int lead = n_ % 2;
    for (int m = -lead; m < n_; m += 2) {
        // Prepend a zero symbol to an odd length so that every step takes a pair
        const Byte high = m < 0 ? 0 : word[m];
        const Byte low = word[m + 1];
        for (int i = 0; i < count; ++i)
            accumulator[i] = gf::mul(accumulator[i], root_squared[i]) ^ gf::mul(high, root[i]) ^ low;
    }
    return accumulator;
}

RibmState RsCode::ribm(const Bytes& syndromes, std::vector<RibmState>* trace) const
{
    // Load the syndromes and the unit locator at element 3t
    const int size = 3 * t_ + 1;
    RibmState state;
    state.delta.assign(size, 0);
    for (int i = 0; i < 2 * t_; ++i)
        state.delta[i] = syndromes[i];
    state.delta[3 * t_] = 1;
    state.theta = state.delta;
    state.gamma = 1;
    state.k = 0;
    if (trace) {
        trace->clear();
        trace->push_back(state);
    }

    for (int r = 0; r < 2 * t_; ++r) {
        const Byte discrepancy = state.delta[0];

        // Update every element from its right neighbour
        Bytes delta(size);
        for (int i = 0; i < size; ++i) {
            const Byte right = i + 1 < size ? state.delta[i + 1] : 0;
            delta[i] = gf::mul(state.gamma, right) ^ gf::mul(discrepancy, state.theta[i]);
        }

        // Swap in the shifted delta when the discrepancy is used
        if (discrepancy != 0 && state.k >= 0) {
            for (int i = 0; i < size; ++i)
                state.theta[i] = i + 1 < size ? state.delta[i + 1] : 0;
            state.gamma = discrepancy;
            state.k = -state.k - 1;
        } else {
            state.k = state.k + 1;
        }
        state.delta = delta;
        if (trace)
            trace->push_back(state);
    }
    return state;
}

void RsCode::chien_forney(InterleaveDecode& result) const
{
    result.roots.clear();
    result.values.clear();

    // Set up the per-position and per-step multipliers alpha^i and alpha^2i
    Bytes one_step(t_ + 1);
    Bytes two_steps(t_ + 1);
    for (int i = 0; i <= t_; ++i) {
        one_step[i] = gf::power(i);
        two_steps[i] = gf::power(2 * i);
    }
    const Byte scale_one_step = gf::power(2 * t_);
    const Byte scale_two_steps = gf::power(4 * t_);

    // Load the registers for position 0, which is degree n-1, z = alpha^-(n-1)
    const int start = -(n_ - 1);
    Bytes locator(t_ + 1);
    for (int i = 0; i <= t_; ++i)
        locator[i] = gf::mul(result.lambda[i], gf::power(start * i));
    Bytes evaluator(t_);
    for (int i = 0; i < t_; ++i)
        evaluator[i] = gf::mul(result.omega[i], gf::power(start * i));
    Byte scale = gf::power(start * 2 * t_);

    bool denominator_zero = false;
    for (int m = 0; m < n_; m += 2) {
        for (int lane = 0; lane < 2 && m + lane < n_; ++lane) {
            // Evaluate lane 1 one position further on
            Byte even = 0;
            Byte odd = 0;
            for (int i = 0; i <= t_; ++i) {
                const Byte term = lane ? gf::mul(locator[i], one_step[i]) : locator[i];
                if (i % 2)
                    odd ^= term;
                else
                    even ^= term;
            }
            if ((even ^ odd) != 0)
                continue;

            Byte numerator = 0;
            for (int i = 0; i < t_; ++i)
                numerator ^= lane ? gf::mul(evaluator[i], one_step[i]) : evaluator[i];
            const Byte factor = lane ? gf::mul(scale, scale_one_step) : scale;

            // Y = z^2t omega(z) / Lambda_odd(z), where Lambda_odd(z) = z Lambda'(z)
            Byte value = 0;
            if (odd == 0)
                denominator_zero = true;
            else
                value = gf::divide(gf::mul(factor, numerator), odd);
            result.roots.push_back(m + lane);
            result.values.push_back(value);
        }

        // Advance every register by two positions
        for (int i = 0; i <= t_; ++i)
            locator[i] = gf::mul(locator[i], two_steps[i]);
        for (int i = 0; i < t_; ++i)
            evaluator[i] = gf::mul(evaluator[i], two_steps[i]);
        scale = gf::mul(scale, scale_two_steps);
    }

    // Apply the failure rules after the degree check
    if (result.failure != Failure::none)
        return;
    if (static_cast<int>(result.roots.size()) != result.degree)
        result.failure = Failure::root_count_mismatch;
    else if (denominator_zero)
        result.failure = Failure::forney_denominator_zero;
}

InterleaveDecode RsCode::decode(const Byte* word, std::vector<RibmState>* trace) const
{
    InterleaveDecode result;
    result.syndromes = syndromes(word);
    result.final_state = ribm(result.syndromes, trace);

    // Read lambda_0..lambda_2t and omega_0..omega_t-1 out of the delta array
    const Bytes& delta = result.final_state.delta;
    result.lambda.assign(delta.begin() + t_, delta.end());
    result.omega.assign(delta.begin(), delta.begin() + t_);

    // Take the locator degree as the register length L = t - k/2, not the top non-zero lambda.
    // Beyond t the polynomial can come out shorter than L, and a root count against it would pass non-codewords.
    result.degree = t_ - result.final_state.k / 2;
    result.polynomial_degree = 0;
    for (int i = 2 * t_; i > 0; --i) {
        if (result.lambda[i] != 0) {
            result.polynomial_degree = i;
            break;
        }
    }
    if (result.degree > t_)
        result.failure = Failure::degree_exceeds_t;

    chien_forney(result);
    return result;
}

InterleaveDecode RsCode::correct(Byte* word) const
{
    InterleaveDecode result = decode(word);
    if (!result.failed()) {
        for (std::size_t j = 0; j < result.roots.size(); ++j)
            word[result.roots[j]] ^= result.values[j];
    }
    return result;
}

SectorCode::SectorCode() : code_(format::n, format::t) {}

Bytes SectorCode::make_payload(const Bytes& data, std::uint32_t lba)
{
    if (static_cast<int>(data.size()) != format::data_bytes)
        throw std::invalid_argument("sector data must be 4096 bytes");
    Bytes payload(data);
    payload.resize(format::payload_bytes, 0);
    for (int b = 0; b < 4; ++b)
        payload[format::lba_offset + b] = static_cast<Byte>(lba >> (8 * b));
    return payload;
}

std::uint32_t SectorCode::payload_lba(const Bytes& payload)
{
    std::uint32_t lba = 0;
    for (int b = 0; b < 4; ++b)
        lba |= static_cast<std::uint32_t>(payload[format::lba_offset + b]) << (8 * b);
    return lba;
}

Bytes SectorCode::media_image(const Bytes& stream)
{
    if (static_cast<int>(stream.size()) != format::stream_bytes)
        throw std::invalid_argument("stream must be 4712 bytes");
    Bytes media(format::sync_mark.begin(), format::sync_mark.end());
    media.insert(media.end(), stream.begin(), stream.end());
    media.resize(format::media_bytes, 0x00);
    return media;
}

long SectorCode::find_sync(const Bytes& media, std::size_t start)
{
    for (std::size_t offset = start; offset + format::sync_bytes <= media.size(); ++offset) {
        int distance = 0;
        for (int b = 0; b < format::sync_bytes; ++b)
            distance += __builtin_popcount(media[offset + b] ^ format::sync_mark[b]);
        if (distance <= format::sync_tolerance)
            return static_cast<long>(offset);
    }
    return -1;
}

Bytes SectorCode::gather(const Bytes& stream, int interleave) const
{
    Bytes word(format::n);
    for (int m = 0; m < format::n; ++m)
        word[m] = stream[format::interleaves * m + interleave];
    return word;
}

Bytes SectorCode::encode(const Bytes& payload) const
{
    if (static_cast<int>(payload.size()) != format::payload_bytes)
        throw std::invalid_argument("payload must be 4104 bytes");
    Bytes stream(payload);
    stream.resize(format::stream_bytes, 0);

    for (int j = 0; j < format::interleaves; ++j) {
        Bytes word = gather(stream, j);
        code_.encode_into(word.data(), word.data() + format::k);
        for (int m = format::k; m < format::n; ++m)
            stream[format::interleaves * m + j] = word[m];
    }
    return stream;
}

SectorDecode SectorCode::decode_stream(const Bytes& stream, std::uint32_t expected_lba) const
{
    if (static_cast<int>(stream.size()) != format::stream_bytes)
        throw std::invalid_argument("stream must be 4712 bytes");
    SectorDecode result;
    result.interleaves.reserve(format::interleaves);
    for (int j = 0; j < format::interleaves; ++j) {
        const Bytes word = gather(stream, j);
        result.interleaves.push_back(code_.decode(word.data()));
        if (result.interleaves.back().failed())
            result.status.uncorrectable = true;
    }

    // Apply corrections only when every interleave decoded
    Bytes corrected(stream);
    if (!result.status.uncorrectable) {
        for (int j = 0; j < format::interleaves; ++j) {
            const InterleaveDecode& decode = result.interleaves[j];
            for (std::size_t r = 0; r < decode.roots.size(); ++r)
                corrected[format::interleaves * decode.roots[r] + j] ^= decode.values[r];
            result.status.corrected += decode.corrected();
            if (decode.corrected() > result.status.worst)
                result.status.worst = decode.corrected();
        }
    }

    result.payload.assign(corrected.begin(), corrected.begin() + format::payload_bytes);
    result.status.lba_mismatch = payload_lba(result.payload) != expected_lba;
    return result;
}

bool SectorCode::decode_media(const Bytes& media, std::uint32_t expected_lba, SectorDecode& result) const
{
    const long offset = find_sync(media);
    if (offset < 0)
        return false;
    const std::size_t first = static_cast<std::size_t>(offset) + format::sync_bytes;
    if (first + format::stream_bytes > media.size())
        return false;
    const Bytes stream(media.begin() + first, media.begin() + first + format::stream_bytes);
    result = decode_stream(stream, expected_lba);
    return true;
}

}
