// Sector code self-test
#include "decoder_error.hpp"
#include "patterns.hpp"
#include "sector_code.hpp"
#include "vector_cases.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

using namespace sector_code;

namespace {

int failures = 0;

void check(bool good, const std::string& what)
{
    if (!good) {
        ++failures;
        if (failures <= 20)
            std::printf("  FAIL: %s\n", what.c_str());
    }
}

void section(const char* name)
{
    std::printf("%s\n", name);
    std::fflush(stdout);
}

// Multiply by shift and add, independent of the tables
Byte slow_mul(Byte a, Byte b)
{
    unsigned product = 0;
    unsigned shifted = a;
    for (int bit = 0; bit < 8; ++bit) {
        if (b & (1u << bit))
            product ^= shifted;
        shifted <<= 1;
        if (shifted & 0x100)
            shifted ^= gf::polynomial;
    }
    return static_cast<Byte>(product);
}

Byte slow_power(Byte base, int exponent)
{
    Byte result = 1;
    for (int i = 0; i < exponent; ++i)
        result = slow_mul(result, base);
    return result;
}

// Evaluate a word at x by summing symbol m times x^(n-1-m)
Byte evaluate_word(const Bytes& word, Byte x)
{
    Byte sum = 0;
    const int n = static_cast<int>(word.size());
    for (int m = 0; m < n; ++m)
        sum ^= slow_mul(word[m], slow_power(x, n - 1 - m));
    return sum;
}

// Evaluate a polynomial stored lowest degree first
Byte evaluate_polynomial(const Bytes& coefficients, Byte x)
{
    Byte sum = 0;
    Byte power = 1;
    for (Byte c : coefficients) {
        sum ^= slow_mul(c, power);
        power = slow_mul(power, x);
    }
    return sum;
}

void test_field()
{
    section("field: tables against shift-and-add multiplication");
    int mismatches = 0;
    for (int a = 0; a < 256; ++a)
        for (int b = 0; b < 256; ++b)
            if (gf::mul(static_cast<Byte>(a), static_cast<Byte>(b)) != slow_mul(static_cast<Byte>(a), static_cast<Byte>(b)))
                ++mismatches;
    check(mismatches == 0, "GF(2^8) products");

    // Check that alpha = 2 has order 255
    Byte value = 1;
    int order = 0;
    do {
        value = slow_mul(value, 2);
        ++order;
    } while (value != 1 && order < 300);
    check(order == 255, "alpha is primitive");
    check(gf::power(8) == 0x1D, "alpha^8 reduces by 0x11D");
    for (int a = 1; a < 256; ++a)
        check(slow_mul(static_cast<Byte>(a), gf::inverse(static_cast<Byte>(a))) == 1, "inverse");
}

void test_code(int n, int t, int patterns, Random& random)
{
    const RsCode code(n, t);
    std::printf("RS(%d,%d): generator, encoder, syndromes, RiBM, Chien and Forney\n", n, n - 2 * t);
    std::fflush(stdout);

    // Check the generator roots alpha^0..alpha^(2t-1) and no others nearby
    const Bytes& g = code.generator();
    check(static_cast<int>(g.size()) == 2 * t + 1 && g.back() == 1, "generator is monic of degree 2t");
    for (int i = 0; i < 2 * t; ++i)
        check(evaluate_polynomial(g, slow_power(2, i)) == 0, "generator root alpha^" + std::to_string(i));
    check(evaluate_polynomial(g, slow_power(2, 2 * t)) != 0, "alpha^2t is not a root");
    check(evaluate_polynomial(g, slow_power(2, 254)) != 0, "alpha^-1 is not a root");

    // Encode random data and evaluate each codeword at the roots
    for (int trial = 0; trial < 20; ++trial) {
        const Bytes data = random_bytes(random, code.k());
        const Bytes word = code.encode(data);
        check(std::equal(data.begin(), data.end(), word.begin()), "encoder is systematic");
        for (int i = 0; i < 2 * t; ++i)
            check(evaluate_word(word, slow_power(2, i)) == 0, "codeword vanishes at alpha^" + std::to_string(i));
    }

    // Compare Horner syndromes with direct evaluation
    for (int trial = 0; trial < 20; ++trial) {
        const Bytes word = random_bytes(random, n);
        const Bytes syndromes = code.syndromes(word.data());
        for (int i = 0; i < 2 * t; ++i)
            check(syndromes[i] == evaluate_word(word, slow_power(2, i)), "syndrome S_" + std::to_string(i));
    }

    // Decode every weight up to t and compare each stage with the injected pattern
    for (int weight = 0; weight <= t; ++weight) {
        for (int trial = 0; trial < patterns; ++trial) {
            const Bytes sent = code.encode(random_bytes(random, code.k()));
            std::vector<int> positions = random_positions(random, n, weight);
            std::sort(positions.begin(), positions.end());
            Bytes values(weight);
            Bytes received(sent);
            for (int e = 0; e < weight; ++e) {
                values[e] = random_nonzero(random);
                received[positions[e]] ^= values[e];
            }

            std::vector<RibmState> trace;
            const InterleaveDecode result = code.decode(received.data(), &trace);
            check(static_cast<int>(trace.size()) == 2 * t + 1, "RiBM trace length");
            check(trace.back().delta == result.final_state.delta, "RiBM trace ends in the final state");
            check(!result.failed(), "decode within t");
            check(result.degree == weight && result.polynomial_degree == weight, "locator degree equals weight");
            check(result.lambda[0] != 0, "lambda_0 is non-zero");

            // Check that omega is the high half of Lambda(x) S(x)
            Bytes product(3 * t + 1, 0);
            for (int i = 0; i <= t; ++i)
                for (int j = 0; j < 2 * t; ++j)
                    product[i + j] ^= slow_mul(result.lambda[i], result.syndromes[j]);
            for (int i = 0; i < t; ++i)
                check(result.omega[i] == product[2 * t + i], "omega is the high part of Lambda S");

            check(std::vector<int>(result.roots) == positions, "Chien roots at the error positions");
            check(result.values == values, "Forney values equal the error values");

            Bytes corrected(received);
            code.correct(corrected.data());
            check(corrected == sent, "corrected word equals the codeword");
        }
    }
}

void test_beyond_t(Random& random)
{
    section("beyond t: detection on RS(248,216), bounded distance on RS(248,242)");
    const RsCode code(248, 16);
    for (int trial = 0; trial < 200; ++trial) {
        Bytes received = code.encode(random_bytes(random, code.k()));
        add_word_errors(random, received.data(), code.n(), 17);
        check(code.decode(received.data()).failed(), "weight 17 detected");
    }

    // Check that every accepted word comes out as a codeword within distance t
    const RsCode small(248, 3);
    int accepted = 0;
    for (int trial = 0; trial < 20000; ++trial) {
        const Bytes received = random_bytes(random, small.n());
        Bytes corrected(received);
        const InterleaveDecode result = small.correct(corrected.data());
        if (result.failed())
            continue;
        ++accepted;
        int distance = 0;
        for (int m = 0; m < small.n(); ++m)
            distance += corrected[m] != received[m];
        bool codeword = true;
        for (Byte s : small.syndromes(corrected.data()))
            codeword = codeword && s == 0;
        check(codeword && distance <= small.t() && distance == result.corrected(), "accepted word is decoded to a codeword");
    }
    const double expected = 20000 * static_cast<double>(random_word_probability(248, 3));
    check(std::fabs(accepted - expected) < 5 * std::sqrt(expected), "random words accepted at the sphere rate");
    std::printf("  random words accepted by RS(248,242): %d (expected %.0f)\n", accepted, expected);
}

void test_sector(Random& random)
{
    section("sector: layout, decode status, bursts, media image and sync search");
    const SectorCode sector;
    const Bytes data = random_bytes(random, format::data_bytes);
    const std::uint32_t lba = 0xA1B2C3D4;
    const Bytes payload = SectorCode::make_payload(data, lba);
    check(payload[4096] == 0xD4 && payload[4099] == 0xA1, "LBA tag is little-endian");
    check(payload[4100] == 0 && payload[4103] == 0, "guard field is zero");
    check(SectorCode::payload_lba(payload) == lba, "LBA tag read back");

    // Check the interleave mapping against a directly encoded interleave
    const Bytes stream = sector.encode(payload);
    check(std::equal(payload.begin(), payload.end(), stream.begin()), "stream starts with the payload");
    for (int j : {0, 11, 18}) {
        Bytes word_data(format::k);
        for (int m = 0; m < format::k; ++m)
            word_data[m] = payload[format::interleaves * m + j];
        check(sector.code().encode(word_data) == sector.gather(stream, j), "interleave " + std::to_string(j));
    }

    SectorDecode clean = sector.decode_stream(stream, lba);
    check(clean.payload == payload && clean.status.corrected == 0 && !clean.status.uncorrectable
            && !clean.status.lba_mismatch, "clean sector");
    check(sector.decode_stream(stream, lba ^ 1).status.lba_mismatch, "LBA mismatch flagged");

    // Correct t errors in every interleave
    Bytes received(stream);
    for (int j = 0; j < format::interleaves; ++j)
        add_interleave_errors(random, received, j, format::t);
    SectorDecode heavy = sector.decode_stream(received, lba);
    check(heavy.payload == payload && heavy.status.corrected == 304 && heavy.status.worst == 16
            && !heavy.status.uncorrectable, "t errors in every interleave");

    // Correct 304-byte bursts and reject 305-byte bursts
    for (int trial = 0; trial < 10; ++trial) {
        const int start = static_cast<int>(random() % (format::stream_bytes - 305 + 1));
        Bytes burst(stream);
        add_burst(random, burst, start, 304);
        SectorDecode result = sector.decode_stream(burst, lba);
        check(result.payload == payload && result.status.corrected == 304, "304-byte burst corrected");

        Bytes longer(stream);
        add_burst(random, longer, start, 305);
        result = sector.decode_stream(longer, lba);
        check(result.status.uncorrectable && result.status.corrected == 0 && result.status.worst == 0,
            "305-byte burst uncorrectable");
        check(std::equal(result.payload.begin(), result.payload.end(), longer.begin()), "uncorrectable sector delivered raw");
    }

    // Build the media image and find it behind a preamble with damaged sync marks
    const Bytes media = SectorCode::media_image(stream);
    check(static_cast<int>(media.size()) == 4720, "media image is 4720 bytes");
    check(media[0] == 0x1A && media[1] == 0xCF && media[2] == 0xFC && media[3] == 0x1D, "sync mark order");
    check(media[4] == stream[0] && media[4715] == stream[4711], "stream follows the sync mark");
    check(media[4716] == 0 && media[4719] == 0, "pad bytes");

    Bytes preamble(40, 0x00);
    Bytes line(preamble);
    line.insert(line.end(), media.begin(), media.end());
    line[40] ^= 0x81;
    line[43] ^= 0x10;
    check(SectorCode::find_sync(line) == 40, "sync mark with 3 bit errors found");
    SectorDecode from_media;
    check(sector.decode_media(line, lba, from_media) && from_media.payload == payload, "media image decoded");
    Bytes worse(preamble);
    worse.insert(worse.end(), media.begin(), media.begin() + 4);
    worse[40] ^= 0x81;
    worse[43] ^= 0x11;
    check(SectorCode::find_sync(worse) == -1, "sync mark with 4 bit errors rejected");
}

void test_formulas()
{
    section("formulas: MDS weight distribution and decoder error sums");
    for (int n : {32, 248}) {
        for (int t : {2, 3, 16}) {
            if (2 * t >= n)
                continue;
            const long double codewords = std::pow(256.0L, n - 2 * t);
            long double weights = 0.0L;
            for (int w = 1; w <= n; ++w)
                weights += mds_weight(n, t, w);
            check(std::fabs(weights / (codewords - 1) - 1) < 1e-12L, "weight distribution sums to q^k - 1");

            // Check that every non-zero codeword's sphere is counted once over all weights
            long double spheres = 0.0L;
            for (int u = 0; u <= n; ++u)
                spheres += binomial(n, u) * std::pow(255.0L, u) * decoder_error_probability(n, t, u);
            check(std::fabs(spheres / ((codewords - 1) * sphere_volume(n, t)) - 1) < 1e-12L, "decoder error sum");
            check(decoder_error_probability(n, t, t) == 0.0L, "no decoder error within t");
        }
    }
}

void test_vectors(const std::string& directory)
{
    std::printf("vectors: %s against the model\n", directory.c_str());
    for (const VectorFile& file : vector_files()) {
        std::ifstream in(directory + "/" + file.name, std::ios::binary);
        if (!in) {
            check(false, "missing vector file " + file.name);
            continue;
        }
        std::stringstream text;
        text << in.rdbuf();
        check(text.str() == file.text, "vector file " + file.name + " differs from the model");
    }
}

}

int main(int argc, char** argv)
{
    if (argc != 2) {
        std::fprintf(stderr, "usage: code_selftest VECTOR_DIRECTORY\n");
        return 2;
    }
    Random random(mix_seed(0x5E1F, 0, 0));

    test_field();
    test_code(248, 16, 20, random);
    test_code(248, 1, 200, random);
    test_code(248, 3, 100, random);
    test_code(255, 16, 10, random);
    test_code(31, 2, 200, random);
    test_code(32, 3, 200, random);
    test_beyond_t(random);
    test_sector(random);
    test_formulas();
    test_vectors(argv[1]);

    std::printf("code_selftest: %s, %d failed check(s)\n", failures ? "FAIL" : "PASS", failures);
    return failures ? 1 : 0;
}
