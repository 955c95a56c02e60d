// Decoder error probabilities
#include "decoder_error.hpp"

#include <algorithm>
#include <cmath>
#include <vector>

namespace sector_code {

namespace {

constexpr long double q = 256.0L;

// Look up q^e, (q-1)^e and (q-2)^e, which the sums below need millions of times
long double power(long double base, int exponent)
{
    static const std::vector<std::vector<long double>> powers = [] {
        std::vector<std::vector<long double>> table(3, std::vector<long double>(512, 1.0L));
        for (int b = 0; b < 3; ++b)
            for (int e = 1; e < 512; ++e)
                table[b][e] = table[b][e - 1] * (q - b);
        return table;
    }();
    const int row = static_cast<int>(q - base);
    if (row >= 0 && row < 3 && base == q - row && exponent >= 0 && exponent < 512)
        return powers[row][exponent];
    return std::pow(base, static_cast<long double>(exponent));
}

// Words of weight u at distance s from a fixed word of weight w
long double intersection(int n, int w, int u, int s)
{
    long double total = 0.0L;
    for (int zeroed = 0; zeroed <= w; ++zeroed) {
        const int outside = u - w + zeroed;
        const int changed = s - zeroed - outside;
        if (outside < 0 || outside > n - w || changed < 0 || zeroed + changed > w)
            continue;
        total += binomial(n - w, outside) * power(q - 1, outside) * binomial(w, zeroed)
            * binomial(w - zeroed, changed) * power(q - 2, changed);
    }
    return total;
}

}

long double binomial(int n, int k)
{
    if (k < 0 || n < 0 || k > n)
        return 0.0L;

    // Fill Pascal's triangle once for n up to 255
    static const std::vector<std::vector<long double>> triangle = [] {
        std::vector<std::vector<long double>> rows(256);
        for (int row = 0; row < 256; ++row) {
            rows[row].assign(row + 1, 1.0L);
            for (int j = 1; j < row; ++j)
                rows[row][j] = rows[row - 1][j - 1] + rows[row - 1][j];
        }
        return rows;
    }();
    if (n < 256)
        return triangle[n][k];

    k = std::min(k, n - k);
    long double result = 1.0L;
    for (int i = 1; i <= k; ++i)
        result = result * (n - k + i) / i;
    return result;
}

long double sphere_volume(int n, int t)
{
    long double volume = 0.0L;
    for (int i = 0; i <= t; ++i)
        volume += binomial(n, i) * power(q - 1, i);
    return volume;
}

long double random_word_probability(int n, int t)
{
    return sphere_volume(n, t) / power(q, 2 * t);
}

long double mds_weight(int n, int t, int w)
{
    const int d = 2 * t + 1;
    if (w == 0)
        return 1.0L;
    if (w < d || w > n)
        return 0.0L;

    // Sum A_w = C(n,w)(q-1) sum_j (-1)^j C(w-1,j) q^(w-d-j)
    long double sum = 0.0L;
    for (int j = w - d; j >= 0; --j) {
        const long double term = binomial(w - 1, j) * power(q, w - d - j);
        sum += (j % 2) ? -term : term;
    }
    return binomial(n, w) * (q - 1) * sum;
}

long double decoder_error_probability(int n, int t, int u)
{
    const int d = 2 * t + 1;
    long double hits = 0.0L;
    for (int w = std::max(d, u - t); w <= std::min(n, u + t); ++w) {
        long double near = 0.0L;
        for (int s = 0; s <= t; ++s)
            near += intersection(n, w, u, s);
        hits += mds_weight(n, t, w) * near;
    }
    return hits / (binomial(n, u) * power(q - 1, u));
}

long double mceliece_swanson_bound(int t)
{
    long double factorial = 1.0L;
    for (int i = 2; i <= t; ++i)
        factorial *= i;
    return 1.0L / factorial;
}

Interval wilson_interval(long long events, long long trials, double z)
{
    if (trials == 0)
        return {0.0, 1.0};
    const double p = static_cast<double>(events) / trials;
    const double n = static_cast<double>(trials);
    const double centre = (p + z * z / (2 * n)) / (1 + z * z / n);
    const double half = z * std::sqrt(p * (1 - p) / n + z * z / (4 * n * n)) / (1 + z * z / n);
    return {std::max(0.0, centre - half), std::min(1.0, centre + half)};
}

}
