// Correction and miscorrection rates
#include "decoder_error.hpp"
#include "patterns.hpp"
#include "sector_code.hpp"

#include <algorithm>
#include <array>
#include <atomic>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <string>
#include <thread>
#include <vector>

using namespace sector_code;

namespace {

struct Settings {
    bool quick = false;
    std::uint64_t seed = 1;
    int threads = 4;
};

struct Tally {
    long long trials = 0;
    long long corrected = 0;
    long long failed = 0;
    long long miscorrected = 0;
    long long wrong = 0;
    long long literal_escapes = 0;
    std::array<long long, 4> reasons{};

    void add(const Tally& other)
    {
        trials += other.trials;
        corrected += other.corrected;
        failed += other.failed;
        miscorrected += other.miscorrected;
        wrong += other.wrong;
        literal_escapes += other.literal_escapes;
        for (std::size_t i = 0; i < reasons.size(); ++i)
            reasons[i] += other.reasons[i];
    }
};

using Trial = std::function<void(Random&, long long, Tally&)>;

// Split the trials into fixed chunks, each with its own seed, so the counts do not depend on the thread count
Tally run(const Settings& settings, std::uint64_t experiment, long long trials, long long chunk, const Trial& trial)
{
    const long long chunks = (trials + chunk - 1) / chunk;
    std::atomic<long long> next{0};
    std::vector<Tally> partial(settings.threads);
    std::vector<std::thread> pool;
    for (int worker = 0; worker < settings.threads; ++worker) {
        pool.emplace_back([&, worker] {
            for (long long c = next++; c < chunks; c = next++) {
                Random random(mix_seed(settings.seed, experiment, c));
                const long long last = std::min(trials, (c + 1) * chunk);
                for (long long index = c * chunk; index < last; ++index) {
                    trial(random, index, partial[worker]);
                    ++partial[worker].trials;
                }
            }
        });
    }
    for (std::thread& thread : pool)
        thread.join();

    Tally total;
    for (const Tally& part : partial)
        total.add(part);
    return total;
}

bool is_codeword(const RsCode& code, const Bytes& word)
{
    for (Byte syndrome : code.syndromes(word.data()))
        if (syndrome != 0)
            return false;
    return true;
}

// Count the failures that checks against the top non-zero lambda would have let through
void count_literal_escape(const InterleaveDecode& result, int t, Tally& tally)
{
    if (result.failed() && result.polynomial_degree <= t
        && static_cast<int>(result.roots.size()) == result.polynomial_degree)
        ++tally.literal_escapes;
}

// Decode one word and sort the outcome against the word that was sent
void classify(const RsCode& code, const Bytes& sent, Bytes received, Tally& tally, int expected_count)
{
    const InterleaveDecode result = code.correct(received.data());
    if (result.failed()) {
        ++tally.failed;
        ++tally.reasons[static_cast<int>(result.failure)];
        count_literal_escape(result, code.t(), tally);
        return;
    }
    if (received == sent) {
        ++tally.corrected;
        if (expected_count >= 0 && result.corrected() != expected_count)
            ++tally.wrong;
        return;
    }
    ++tally.miscorrected;
    if (!is_codeword(code, received))
        ++tally.wrong;
}

std::string reasons_text(const Tally& tally)
{
    char text[160];
    std::snprintf(text, sizeof text, "degree>t %lld, roots %lld, Forney %lld",
        tally.reasons[1], tally.reasons[2], tally.reasons[3]);
    return text;
}

std::string upper_bound_text(long long events, long long trials)
{
    char text[64];
    const Interval interval = wilson_interval(events, trials, 1.96);
    std::snprintf(text, sizeof text, "%.2e", interval.high);
    return text;
}

double seconds_since(std::chrono::steady_clock::time_point start)
{
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

bool parse(int argc, char** argv, Settings& settings)
{
    for (int i = 1; i < argc; ++i) {
        const std::string argument = argv[i];
        if (argument == "--quick") {
            settings.quick = true;
        } else if (argument == "--seed" && i + 1 < argc) {
            settings.seed = std::strtoull(argv[++i], nullptr, 0);
        } else if (argument == "--threads" && i + 1 < argc) {
            settings.threads = std::atoi(argv[++i]);
            if (settings.threads < 1 || settings.threads > 4) {
                std::fprintf(stderr, "code_rates: --threads must be 1 to 4\n");
                return false;
            }
        } else {
            std::fprintf(stderr, "usage: code_rates [--quick] [--seed N] [--threads 1-4]\n");
            return false;
        }
    }
    return true;
}

}

int main(int argc, char** argv)
{
    Settings settings;
    if (!parse(argc, argv, settings))
        return 2;
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    const auto start = std::chrono::steady_clock::now();
    int problems = 0;
    auto expect = [&problems](bool good, const char* what) {
        if (!good) {
            ++problems;
            std::printf("FAIL: %s\n", what);
        }
    };

    const bool quick = settings.quick;
    const long long weight_trials = quick ? 200 : 200000;
    const long long full_sector_trials = quick ? 8 : 20000;
    const long long burst_rounds = quick ? 1 : 200;
    const long long beyond_trials = quick ? 500 : 500000;
    const long long reduced_trials = quick ? 5000 : 2000000;

    std::printf("code_rates: seed %llu, %d threads, %s settings\n",
        static_cast<unsigned long long>(settings.seed), settings.threads, quick ? "quick" : "full");
    std::printf("code: %d interleaves of RS(%d,%d), t = %d, GF(2^8) p(x) = 0x%X, fcr = 0\n\n",
        format::interleaves, format::n, format::k, format::t, gf::polynomial);

    const SectorCode sector;
    const RsCode& code = sector.code();

    // Correct every weight up to t in one interleave
    std::printf("Correction, one interleave, random positions and non-zero values\n");
    std::printf("  weight  trials      corrected   failed  miscorrected\n");
    for (int weight = 1; weight <= format::t; ++weight) {
        const Tally tally = run(settings, 100 + weight, weight_trials, 1000,
            [&](Random& random, long long, Tally& out) {
                const Bytes sent = code.encode(random_bytes(random, code.k()));
                Bytes received = sent;
                add_word_errors(random, received.data(), code.n(), weight);
                classify(code, sent, received, out, weight);
            });
        std::printf("  %6d  %-10lld  %-10lld  %-7lld  %lld\n",
            weight, tally.trials, tally.corrected, tally.failed, tally.miscorrected);
        expect(tally.corrected == tally.trials && tally.wrong == 0, "correction within t");
    }
    std::printf("  (%.1f s)\n\n", seconds_since(start));

    // Correct t errors in every interleave of a sector
    auto sector_trial = [&](Random& random, const Bytes& error, Tally& out, int expected_count, int expected_worst) {
        const std::uint32_t lba = static_cast<std::uint32_t>(random());
        const Bytes payload = SectorCode::make_payload(random_bytes(random, format::data_bytes), lba);
        const Bytes stream = sector.encode(payload);
        Bytes received(stream);
        for (int i = 0; i < format::stream_bytes; ++i)
            received[i] ^= error[i];
        const SectorDecode result = sector.decode_stream(received, lba);
        if (result.status.uncorrectable) {
            ++out.failed;
            const Bytes raw(received.begin(), received.begin() + format::payload_bytes);
            if (result.payload != raw || result.status.corrected != 0)
                ++out.wrong;
        } else if (result.payload == payload) {
            ++out.corrected;
            if (result.status.corrected != expected_count || result.status.worst != expected_worst
                || result.status.lba_mismatch)
                ++out.wrong;
        } else {
            ++out.miscorrected;
        }
    };

    std::printf("Correction, t = %d errors in each of the %d interleaves at once\n", format::t, format::interleaves);
    {
        const Tally tally = run(settings, 200, full_sector_trials, 20, [&](Random& random, long long, Tally& out) {
            Bytes error(format::stream_bytes, 0);
            for (int j = 0; j < format::interleaves; ++j)
                add_interleave_errors(random, error, j, format::t);
            sector_trial(random, error, out, format::t * format::interleaves, format::t);
        });
        std::printf("  sectors %lld, corrected %lld, uncorrectable %lld, miscorrected %lld, status errors %lld\n",
            tally.trials, tally.corrected, tally.failed, tally.miscorrected, tally.wrong);
        expect(tally.corrected == tally.trials && tally.wrong == 0, "t errors in every interleave");
    }
    std::printf("  (%.1f s)\n\n", seconds_since(start));

    // Correct bursts up to 19 t bytes and flag longer ones
    const int longest = format::interleaves * format::t;
    std::printf("Bursts, every byte of the burst in error, start uniform over the %d-byte stream\n", format::stream_bytes);
    {
        const Tally tally = run(settings, 300, burst_rounds * longest, 20, [&](Random& random, long long index, Tally& out) {
            const int length = 1 + static_cast<int>(index % longest);
            const int start = static_cast<int>(random() % (format::stream_bytes - length + 1));
            Bytes error(format::stream_bytes, 0);
            add_burst(random, error, start, length);
            const int worst = (length + format::interleaves - 1) / format::interleaves;
            sector_trial(random, error, out, length, worst);
        });
        std::printf("  lengths 1..%d: sectors %lld, corrected %lld, uncorrectable %lld, miscorrected %lld, status errors %lld\n",
            longest, tally.trials, tally.corrected, tally.failed, tally.miscorrected, tally.wrong);
        expect(tally.corrected == tally.trials && tally.wrong == 0, "bursts up to 304 bytes");
    }
    {
        const int extra = 400 - longest;
        const Tally tally = run(settings, 301, burst_rounds * extra, 20, [&](Random& random, long long index, Tally& out) {
            const int length = longest + 1 + static_cast<int>(index % extra);
            const int start = static_cast<int>(random() % (format::stream_bytes - length + 1));
            Bytes error(format::stream_bytes, 0);
            add_burst(random, error, start, length);
            sector_trial(random, error, out, -1, -1);
        });
        std::printf("  lengths %d..400: sectors %lld, uncorrectable %lld, miscorrected %lld, corrected %lld, status errors %lld\n",
            longest + 1, tally.trials, tally.failed, tally.miscorrected, tally.corrected, tally.wrong);
        std::printf("  expected: uncorrectable, because at least one interleave holds t+1 errors and a miscorrection\n"
                    "  needs every such interleave to miscorrect (95%% upper bound on the miscorrection rate %s)\n",
            upper_bound_text(tally.miscorrected, tally.trials).c_str());
        expect(tally.failed == tally.trials && tally.wrong == 0, "bursts beyond 304 bytes detected");
    }
    std::printf("  (%.1f s)\n\n", seconds_since(start));

    // Count detections beyond t on the product code
    std::printf("Detection beyond t, one interleave of RS(%d,%d)\n", format::n, format::k);
    std::printf("  weight  trials      failed      miscorrected  95%% upper   exact P_E     failure reasons (short-lambda passes)\n");
    for (int weight = format::t + 1; weight <= format::t + 4; ++weight) {
        const Tally tally = run(settings, 400 + weight, beyond_trials, 1000, [&](Random& random, long long, Tally& out) {
            const Bytes sent = code.encode(random_bytes(random, code.k()));
            Bytes received = sent;
            add_word_errors(random, received.data(), code.n(), weight);
            classify(code, sent, received, out, -1);
        });
        std::printf("  %6d  %-10lld  %-10lld  %-12lld  %-10s  %.3Le     %s (%lld)\n", weight, tally.trials, tally.failed,
            tally.miscorrected, upper_bound_text(tally.miscorrected, tally.trials).c_str(),
            decoder_error_probability(format::n, format::t, weight), reasons_text(tally).c_str(),
            tally.literal_escapes);
        expect(tally.failed + tally.miscorrected == tally.trials && tally.wrong == 0, "beyond t outcome");
    }
    std::printf("  (%.1f s)\n\n", seconds_since(start));

    // Measure miscorrection on reduced codes of the same construction
    struct Reduced {
        int n;
        int t;
    };
    const std::vector<Reduced> reduced = {{248, 3}, {248, 4}, {32, 2}, {32, 3}};
    const double z_limit = 3.5;
    std::printf("Miscorrection on reduced codes, same field, fcr and decoder\n");
    std::printf("  P_E(u) is exact for a bounded-distance decoder of an MDS code, from its weight distribution.\n");
    std::printf("  Q = sum C(n,i)(q-1)^i / q^(n-k), i <= t, is exact for a uniform random word.\n");
    std::printf("  A short-lambda pass is a failure that the degree and root checks would have passed had they used\n"
                "  the top non-zero lambda instead of the register length L.\n");
    std::printf("  code        input     trials     events   measured    95%% interval            expected    z            short-lambda passes\n");
    int case_index = 0;
    int above_bound = 0;
    for (const Reduced& shape : reduced) {
        const RsCode small(shape.n, shape.t);
        for (int weight = shape.t + 1; weight <= shape.t + 5; ++weight, ++case_index) {
            const bool random_word = weight == shape.t + 5;
            const Tally tally = run(settings, 500 + case_index, reduced_trials, 2000, [&](Random& random, long long, Tally& out) {
                if (random_word) {
                    const Bytes received = random_bytes(random, small.n());
                    Bytes corrected = received;
                    const InterleaveDecode result = small.correct(corrected.data());
                    count_literal_escape(result, small.t(), out);
                    if (result.failed())
                        ++out.failed;
                    else if (is_codeword(small, corrected))
                        ++out.miscorrected;
                    else
                        ++out.wrong;
                    return;
                }
                const Bytes sent = small.encode(random_bytes(random, small.k()));
                Bytes received = sent;
                add_word_errors(random, received.data(), small.n(), weight);
                classify(small, sent, received, out, -1);
            });

            const long double expected = random_word
                ? random_word_probability(shape.n, shape.t)
                : decoder_error_probability(shape.n, shape.t, weight);
            const double measured = static_cast<double>(tally.miscorrected) / tally.trials;
            const Interval interval = wilson_interval(tally.miscorrected, tally.trials, 1.96);
            const double sigma = std::sqrt(static_cast<double>(expected * (1 - expected) / tally.trials));
            const double z = (measured - static_cast<double>(expected)) / sigma;
            char code_name[32];
            std::snprintf(code_name, sizeof code_name, "RS(%d,%d)", shape.n, shape.n - 2 * shape.t);
            char input[32];
            if (random_word)
                std::snprintf(input, sizeof input, "random");
            else
                std::snprintf(input, sizeof input, "u = %d", weight);
            std::printf("  %-11s %-9s %-10lld %-8lld %.4e  [%.4e, %.4e]  %.4Le  %+5.2f  %-9s  %lld\n", code_name, input,
                tally.trials, tally.miscorrected, measured, interval.low, interval.high, expected, z,
                std::fabs(z) <= z_limit ? "agrees" : "DISAGREES", tally.literal_escapes);
            if (interval.low > static_cast<double>(mceliece_swanson_bound(shape.t)))
                ++above_bound;
            expect(tally.wrong == 0 && tally.corrected == 0, "reduced code outcome");
            expect(std::fabs(z) <= z_limit, "measured miscorrection rate against the exact value");
        }
    }
    std::printf("  agreement means |z| <= %.1f\n", z_limit);
    std::printf("  rows whose whole 95%% interval lies above the McEliece-Swanson bound 1/t!: %d\n", above_bound);
    expect(above_bound == 0, "McEliece-Swanson bound");
    std::printf("  (%.1f s)\n\n", seconds_since(start));

    // Evaluate the same formulas for the product code
    const long double per_interleave = random_word_probability(format::n, format::t);
    long double worst = 0.0L;
    int worst_weight = 0;
    for (int u = format::t + 1; u <= format::n; ++u) {
        const long double p = decoder_error_probability(format::n, format::t, u);
        if (p > worst) {
            worst = p;
            worst_weight = u;
        }
    }
    std::printf("Miscorrection of RS(%d,%d), t = %d, from the formulas checked above\n", format::n, format::k, format::t);
    std::printf("  per interleave, random word (Q)                      %.3Le\n", per_interleave);
    for (int u = format::t + 1; u <= format::t + 4; ++u)
        std::printf("  per interleave, weight %d (P_E)                      %.3Le\n", u,
            decoder_error_probability(format::n, format::t, u));
    std::printf("  per interleave, largest P_E over weights %d..%d      %.3Le (weight %d)\n", format::t + 1,
        format::n, worst, worst_weight);
    std::printf("  per interleave, McEliece-Swanson bound 1/t!           %.3Le\n", mceliece_swanson_bound(format::t));
    std::printf("  per sector, one interleave beyond t (at most)         %.3Le\n", worst);
    std::printf("  per sector, all %d interleaves random words (Q^19)    %.3Le\n", format::interleaves,
        std::pow(per_interleave, static_cast<long double>(format::interleaves)));

    std::printf("\ncode_rates: %s, %d problem(s), %.1f s\n", problems ? "FAIL" : "PASS", problems, seconds_since(start));
    return problems ? 1 : 0;
}
