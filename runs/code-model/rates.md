# Sector code rate report

The full rate report was run with `make code-rates` on the model committed with this record. It runs `build/code-model/code_rates --threads 4` with the default seed 1. The machine is an Intel Xeon at 2.00 GHz with 15 cores and 48 GiB, shared with other jobs (load average about 5). The model was built with g++ 12.4.0 at -O2. The run took 169 s and ended with `code_rates: PASS, 0 problem(s)`. The counts depend only on the seed, and an earlier run gave the same outcome counts.

## Results

| Measurement | Trials | Outcome |
|---|---|---|
| Weights 1 to 16 in one interleave | 200,000 per weight | All corrected |
| 16 errors in each of the 19 interleaves | 20,000 sectors | All corrected, status 304 and 16 |
| Solid bursts of 1 to 304 bytes | 60,800 sectors, 200 per length | All corrected, counts equal the length |
| Solid bursts of 305 to 400 bytes | 19,200 sectors, 200 per length | All uncorrectable, none miscorrected (95% upper bound 2.0e-4) |
| Weights 17 to 20 in one interleave | 500,000 per weight | All detected, none miscorrected (95% upper bound 7.7e-6 per weight) |

Bursts beyond 304 bytes are detected rather than miscorrected, as expected. At least one interleave holds 17 errors, and a sector miscorrection needs every such interleave to miscorrect. About 0.4% of the detections beyond t come from the degree check and the rest from the root count. The Forney rule never fired.

```
      17  500000      500000      0             7.68e-06    5.777e-15     degree>t 1954, roots 498046, Forney 0 (0)
      20  500000      500000      0             7.68e-06    1.615e-14     degree>t 1907, roots 498093, Forney 0 (0)
```

## Miscorrection on reduced codes

Miscorrection at t = 16 cannot be observed, so it was measured on four reduced codes with the same field, first root and decoder. Each row has 2,000,000 trials. The expected value is exact for a bounded-distance decoder: P_E(u) from the MDS weight distribution for u errors, and Q for a uniform random word.

| Code | Input | Measured | 95% interval | Exact | z |
|---|---|---|---|---|---|
| RS(248,242) | u = 4 | 1.4421e-01 | 1.4372e-01 to 1.4470e-01 | 1.4422e-01 | -0.06 |
| RS(248,242) | random | 1.4797e-01 | 1.4748e-01 to 1.4846e-01 | 1.4796e-01 | +0.06 |
| RS(248,240) | u = 5 | 3.3578e-02 | 3.3329e-02 to 3.3829e-02 | 3.3518e-02 | +0.47 |
| RS(248,240) | random | 3.5195e-02 | 3.4941e-02 to 3.5451e-02 | 3.5262e-02 | -0.51 |
| RS(32,28) | u = 3 | 6.2620e-03 | 6.1536e-03 to 6.3723e-03 | 6.2438e-03 | +0.33 |
| RS(32,28) | random | 7.4950e-03 | 7.3764e-03 to 7.6155e-03 | 7.5112e-03 | -0.27 |
| RS(32,26) | u = 4 | 2.0300e-04 | 1.8419e-04 to 2.2373e-04 | 1.9757e-04 | +0.55 |
| RS(32,26) | random | 2.9750e-04 | 2.7454e-04 to 3.2238e-04 | 2.9230e-04 | +0.43 |

The table shows the first weight and the random word of each code. All 20 rows of the report agree within |z| <= 3.5, the largest being -1.99 (RS(248,240), u = 7). No row lies above the McEliece-Swanson bound 1/t!. The measurement therefore agrees with the bounded-distance estimates, including the small drop below Q at u = t+1.

## Figures for RS(248,216)

The same formulas give these figures for the product code.

| Figure | Value |
|---|---|
| Per interleave, uniform random word (Q) | 1.648e-14 |
| Per interleave, 17 errors (P_E) | 5.777e-15 |
| Per interleave, 20 errors (P_E) | 1.615e-14 |
| Per interleave, largest P_E over 17 to 248 errors | 1.648e-14 (29 errors) |
| McEliece-Swanson bound 1/16! | 4.779e-14 |
| Per sector, one interleave beyond t | at most 1.648e-14 |
| Per sector, all 19 interleaves random (Q^19) | 1.329e-262 |

The quoted figure is the per-sector one, at most 1.65e-14 for any sector that is beyond the correction limit. The LBA tag check adds protection on top of it, which is not counted.

## Locator degree

The first quick run failed on the reduced codes. Some words past t were delivered corrected although the result was not a codeword. In each one, the RiBM ended with a lambda polynomial of lower degree than its register length L, and its roots all lay in valid positions, so the root count matched the polynomial degree. The decoder now takes the locator degree as L = t - k/2 from the final k and counts the roots against it. With this rule every accepted word is a codeword within distance t, and the measured rates match the exact values above. The table compares the two rules on the 2,000,000 random words of each reduced code.

| Code | Non-codewords delivered, top lambda index as degree | Non-codewords delivered, L as degree |
|---|---|---|
| RS(248,242) | 3,546 | 0 |
| RS(248,240) | 1,207 | 0 |
| RS(32,28) | 1,020 | 0 |
| RS(32,26) | 61 | 0 |
| RS(248,216), weights 17 to 20 | 0 of 2,000,000 | 0 |

The RTL must use L, which is the sign and value of k after the last iteration. The specification's failure rules name the locator degree without saying which of the two is meant.

## Self-test and planted faults

`make code-selftest` passed in about 3 s, with `code_selftest: PASS, 0 failed check(s)` and the quick rate report. `make code-plant` then planted ten faults, nine in copies of the model and one in a copy of the vectors, and the self-test caught every one.

```
plant_check: generator-root caught (FAIL: generator root alpha^0)
plant_check: locator-degree caught (FAIL: accepted word is decoded to a codeword)
plant_check: forney-exponent caught (FAIL: Forney values equal the error values)
plant_check: vectors-flipped caught (FAIL: vector file sector3_payload.hex differs from the model)
plant_check: 10 caught, 0 missed, 0 not planted
```

The script itself was seen to fail when a plant is missed (an equivalent rewrite of the k increment) and when a pattern cannot be planted.

## Not measured

- Miscorrection of RS(248,216) itself. Its figures come from the formulas checked on the reduced codes.
- The Forney rule. It cannot fire once the root count matches L, because L distinct roots give a non-zero derivative at each of them, so no trial reaches it.
- Error models other than random symbol errors and solid bursts of non-zero bytes. Bursts with error-free bytes inside, channel statistics, sync slips and false sync in the preamble were not run.
- A comparison with an independent Reed-Solomon implementation. The checks are algebraic: codewords vanish at the 32 roots by direct evaluation, every decoder stage matches the injected pattern, and the miscorrection rates match exact values.
- The RTL, which does not exist yet.
