// Decoder error probabilities
#pragma once

namespace sector_code {

long double binomial(int n, int k);
long double sphere_volume(int n, int t);
long double random_word_probability(int n, int t);
long double mds_weight(int n, int t, int w);
long double decoder_error_probability(int n, int t, int u);
long double mceliece_swanson_bound(int t);

struct Interval {
    double low;
    double high;
};

Interval wilson_interval(long long events, long long trials, double z);

}
