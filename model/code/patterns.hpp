// Random data and error patterns
#pragma once

#include "sector_code.hpp"

#include <cstdint>
#include <initializer_list>
#include <random>
#include <utility>
#include <vector>

namespace sector_code {

using Random = std::mt19937_64;

inline void fill_random(Random& random, Byte* data, std::size_t size)
{
    for (std::size_t i = 0; i < size; i += 8) {
        std::uint64_t bits = random();
        for (std::size_t b = i; b < i + 8 && b < size; ++b, bits >>= 8)
            data[b] = static_cast<Byte>(bits);
    }
}

inline Bytes random_bytes(Random& random, std::size_t size)
{
    Bytes data(size);
    fill_random(random, data.data(), size);
    return data;
}

inline Byte random_nonzero(Random& random)
{
    return static_cast<Byte>(1 + random() % 255);
}

// Draw count distinct positions out of 0..size-1 by a partial shuffle
inline std::vector<int> random_positions(Random& random, int size, int count)
{
    std::vector<int> order(size);
    for (int i = 0; i < size; ++i)
        order[i] = i;
    for (int i = 0; i < count; ++i)
        std::swap(order[i], order[i + random() % (size - i)]);
    order.resize(count);
    return order;
}

// Add count errors with non-zero values at distinct symbols of one word
inline void add_word_errors(Random& random, Byte* word, int n, int count)
{
    for (int position : random_positions(random, n, count))
        word[position] ^= random_nonzero(random);
}

// Add count errors to one interleave of a sector stream
inline void add_interleave_errors(Random& random, Bytes& stream, int interleave, int count)
{
    for (int m : random_positions(random, format::n, count))
        stream[format::interleaves * m + interleave] ^= random_nonzero(random);
}

// Corrupt every byte of a burst with a non-zero value
inline void add_burst(Random& random, Bytes& stream, int start, int length)
{
    for (int i = start; i < start + length; ++i)
        stream[i] ^= random_nonzero(random);
}

inline std::uint64_t mix_seed(std::uint64_t seed, std::uint64_t experiment, std::uint64_t chunk)
{
    // SplitMix64 finalizer over the three keys
    std::uint64_t x = seed;
    for (std::uint64_t key : {experiment, chunk}) {
        x += 0x9E3779B97F4A7C15ULL + key;
        x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ULL;
        x = (x ^ (x >> 27)) * 0x94D049BB133111EBULL;
        x ^= x >> 31;
    }
    return x;
}

}
