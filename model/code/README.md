# Sector code model

This directory holds the bit-exact C++ model of the sector format and its interleaved Reed-Solomon code. The encoder and decoder testbenches compare the RTL against it, and its rate report gives the correction and miscorrection figures quoted for the drive. The decoder is written as the same register-transfer recurrences that the RTL implements, so you can compare every stage, not only the corrected sector.

## Sector format

A sector carries 4,096 data bytes. Host byte k is payload byte k, and SATA dword d carries payload bytes 4d to 4d+3 with byte 4d in bits 7:0. The encoder protects a 4,104-byte payload:

| Payload bytes | Content |
|---|---|
| 0 to 4095 | Sector data |
| 4096 to 4099 | LBA tag, LBA[31:0] little-endian |
| 4100 to 4103 | Guard field, zero until the guard CRC release |

The payload is split into 19 interleaves of RS(248,216). Byte i of the 4,712-byte codeword stream belongs to interleave i mod 19 as symbol i div 19. Stream bytes 0 to 4103 are the payload in order, so symbols 0 to 215 of every interleave are data, and stream bytes 4104 to 4711 are parity (symbols 216 to 247). Symbol m is the coefficient of x^(247-m), so the first symbol on the media is the highest degree. A burst of up to 19 x 16 = 304 bytes puts at most 16 errors in each interleave and is always corrected.

On the media, after the channel's own preamble, a sector is written as follows. It takes 4,720 bytes, or 59 us at 80 MB/s.

| Media bytes | Content |
|---|---|
| 0 to 3 | Sync mark 0x1A 0xCF 0xFC 0x1D, first byte first |
| 4 to 4715 | Codeword stream |
| 4716 to 4719 | Pad, 0x00 |

The read side searches for the sync mark at every byte offset and accepts the first offset at which at most 3 of the 32 bits differ.

## Code

The field is GF(2^8) with p(x) = x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02. The model builds its log and antilog tables from p(x) at start-up. The generator is g(x) = (x - alpha^0)(x - alpha^1)...(x - alpha^31), so the first consecutive root is alpha^0, and the syndromes are S_i = r(alpha^i) for i = 0 to 31. The parity is the remainder of x^32 d(x) divided by g(x), highest degree first.

`RsCode(n, t)` builds any code RS(n, n-2t) over the same field with the same first root and the same decoder. The product uses `RsCode(248, 16)`. The rate report uses reduced codes to measure miscorrection.

## Decoder

Each interleave is decoded in four stages.

| Stage | Model function | What the RTL mirrors |
|---|---|---|
| Syndromes | `RsCode::syndromes` | 2t Horner accumulators, two symbols per step: acc = acc x alpha^2i + r_m x alpha^i + r_m+1. An odd n gets a leading zero symbol. |
| Key equation | `RsCode::ribm` | RiBM with 3t+1 processing elements and 2t iterations |
| Chien search | `RsCode::chien_forney` | t+1 locator registers starting at symbol 0 (z = alpha^-(n-1)), two positions per step, lane 1 one position ahead |
| Forney | `RsCode::chien_forney` | Error value at each root from the omega registers |

### Key equation

The key equation follows the RiBM algorithm of "High-speed architectures for Reed-Solomon decoders" (Sarwate and Shanbhag, IEEE Transactions on VLSI Systems, 2001). The registers start as delta_i = theta_i = S_i for i < 2t, zero up to 3t-1, and delta_3t = theta_3t = 1, with gamma = 1 and k = 0. Every iteration computes delta_i = gamma delta_i+1 - delta_0 theta_i for i = 0 to 3t, with delta_3t+1 = 0. When delta_0 is non-zero and k >= 0, theta takes the shifted old delta, gamma takes delta_0 and k becomes -k-1. Otherwise k is incremented. After 2t iterations, lambda_i = delta_t+i for i = 0 to 2t and omega_i = delta_i for i = 0 to t-1.

This omega is the high half of Lambda(x)S(x), not the usual low half. For errors of value Y at locators X, it works out to omega(x) = sum Y X^2t Lambda(x)/(1 - X x). At a root z = X^-1 the other terms vanish, which gives the error value used by the model:

Y = z^2t omega(z) / Lambda_odd(z)

Here Lambda_odd(z) is the sum of the odd-degree terms of Lambda at z, which equals z Lambda'(z) and falls out of the Chien search for free. The common scale factor of Lambda and omega cancels. The self-test checks the result on every weight up to t for six codes, and the rate report on millions more patterns.

### Failure rules

An interleave fails when any of these holds:

1. The locator degree L exceeds t.
2. The number of Chien roots in the n valid positions differs from L. Roots that fall in the shortened positions are not counted, so they fail here.
3. A Forney denominator Lambda_odd(z) is zero at a root.

Note that the locator degree is the register length L = t - k/2, read from the final k, and not the index of the top non-zero lambda. Beyond t, the RiBM can end with a polynomial shorter than L whose roots all lie in valid positions. A root count against that shorter degree passes the word, and the result is not a codeword. On RS(248,242) this happens to about one random word in 560. With L the decoder is an exact bounded-distance decoder, which is what the miscorrection figures assume. In the RTL, rule 1 is the sign of k after the last iteration.

When the degree check fails, the Chien search still runs on lambda_0 to lambda_t and the model records what it finds, but no correction is applied.

### Sector status

A sector is uncorrectable when any interleave fails, and then no interleave is corrected. The status reports what was applied.

| Field | Width | Value |
|---|---|---|
| Corrected | 9 bits | Symbols corrected over all 19 interleaves (0 to 304), zero when uncorrectable |
| Worst | 5 bits | Largest count in one interleave (0 to 16), zero when uncorrectable |
| Uncorrectable | 1 bit | Some interleave failed, and the payload is delivered as received |
| LBA mismatch | 1 bit | The delivered LBA tag differs from the expected LBA[31:0], compared in every case |

## Library

| Call | Use |
|---|---|
| `gf::mul`, `gf::divide`, `gf::inverse`, `gf::power` | Field arithmetic |
| `RsCode::encode`, `encode_into` | Systematic encoder of one interleave |
| `RsCode::decode(word, trace)` | All stages, returning syndromes, final RiBM state, lambda, omega, L, roots, values and failure. The optional trace holds the RiBM state before the first iteration and after each one. |
| `RsCode::correct` | Decode and correct one word in place |
| `SectorCode::make_payload` | Data and LBA to the 4,104-byte payload |
| `SectorCode::encode` | Payload to the 4,712-byte stream |
| `SectorCode::media_image` | Stream to the 4,720-byte media image |
| `SectorCode::find_sync` | Sync search with up to 3 bit errors |
| `SectorCode::decode_stream`, `decode_media` | Stream or media bytes to the delivered payload, status and every interleave's stages |

`decoder_error.hpp` holds the analytical miscorrection formulas used by the rate report.

## Make targets

The fragment `code.mk` is included by the top-level Makefile. Run the targets from the repository root.

| Target | Action | Time |
|---|---|---|
| `code-model` | Builds `code_rates`, `code_selftest` and `code_vectors` in build/code-model | about 20 s |
| `code-selftest` | Runs the self-test against the committed vectors, then `code_rates --quick` | a few seconds |
| `code-rates` | Runs the full rate report on four threads and keeps it in build/code-model/rates.txt | about 3 minutes |
| `code-vectors` | Regenerates the testbench vectors in tests/cases/code | under a second |
| `code-plant` | Plants ten faults in copies of the model and its vectors, and fails unless the self-test catches each | about 2 minutes |

`code_rates` takes `--seed N` (default 1), `--threads N` (1 to 4, default 4) and `--quick`. The counts depend only on the seed, because every chunk of trials draws from its own generator. It exits non-zero if a pattern within the correction radius is not corrected, if a burst beyond 304 bytes is not flagged, if the decoder returns a word that is not a codeword, or if a measured miscorrection rate departs from its exact value by more than 3.5 standard deviations.

## Rate report

The report measures correction of every weight 1 to 16 in one interleave, 16 errors in all 19 interleaves at once, solid bursts of 1 to 400 bytes, and detection of weights 17 to 20. Miscorrection at t = 16 is too rare to observe (about 10^-14), so it is measured on RS(248,242), RS(248,240), RS(32,28) and RS(32,26) and compared with two exact values for a bounded-distance decoder:

- For a uniform random word, the probability of decoding is Q = sum over i <= t of C(n,i)(q-1)^i / q^(n-k), because the decoding spheres are disjoint.
- For an error of weight u, P_E(u) counts the words of weight u within distance t of a non-zero codeword, using the weight distribution of an MDS code ("The Theory of Error-Correcting Codes", MacWilliams and Sloane, chapter 11).

Both are also checked against the bound 1/t! of "On the decoder error probability for Reed-Solomon codes" (McEliece and Swanson, IEEE Transactions on Information Theory, 1986). The same formulas are then evaluated for RS(248,216). A sector is miscorrected only when every interleave past t miscorrects and none fails, so the per-sector figure is at most the largest per-interleave P_E.
