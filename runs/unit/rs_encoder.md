# Encoder unit testbench

`tests/unit/rs_encoder/tb_rs_encoder.cpp` drives `rs_encoder` at its ports from models of the media sequencer and the buffer read client (core90, 90 MHz) and of the formatter (nrz, 80 MHz), with the two clocks asynchronous as in the decoder testbench. The buffer model grants at random, combinationally on the request, and answers each grant with the slot word and `buf_rd_valid` exactly 3 cycles later, with random data on `buf_rd_data` in every other cycle. Bits 63:32 of slot words 512 and 513 are random, so the encoder must take only the LBA tag and the guard from them.

The formatter model reads every page byte, 0 to 4,711 and the source number at 4,712, mostly in order and in one page of five in a random order, and compares each byte 2 nrz cycles after its index with the model's encoder. It releases the page after the last byte and also pulses `page_release` at random while no page is ready. The bench checks the following:

* the reads of each source, words 0 to 513 in order, once each, from its slot,
* no read after `src_done`,
* `src_done` at most 2 cycles after word 513 arrives,
* no source taken while two pages wait for the formatter,
* `page_ready` never high without an encoded page, nor before its slot was read,
* `src_ready` low for 608 cycles after a core90 reset.

The source number is expected to count from zero after each core90 reset, as the formatter page states.

The run used the RTL of commit d2fb812, exported from git into `build/unit/head`, with Verilator 5.046 and g++ 12.

```
make unit-official-rs_encoder UNIT_RTL=build/unit/head/rtl UNIT_BUILD=build/unit/final
```

## Result

All 10 cases passed with seed 1 in 1.4 s of simulation. Seeds 2 to 12 also passed.

| Case | Sectors | Result |
|---|---|---|
| Committed vectors, compared with their stream files | 6 | Pass |
| Random slots back to back, grants at 50, 8, 90 and 100 %, formatter gaps | 40 | Pass, `src_done` at most 6,853 cycles after the source at 8 % |
| Both pages filled while the formatter reads about one byte in seven cycles | 5 | `src_ready` low while both wait |
| Formatter at the media pitch of 4,720 nrz cycles | 10 | A page ready at every pulse |
| core90 reset at a random point, then a new source | 12 | Pages dropped, numbering from zero, next page correct |
| nrz reset while a page fills | 8 | `src_done` as usual, page never handed over, numbering continues |
| nrz reset with two filled pages, one being read | 3 | Both dropped, `src_ready` back |

## Timing

With a grant on every request the page is ready at the nrz side 4,723 core90 cycles after the source was taken (89 % of the 5,310-cycle sector), and 4,724 cycles with a grant in half of the cycles. The unit page gives 4,722. `src_done` comes 4,082 cycles after the source, one cycle after word 513 arrives, where the unit page says "when word 513 arrives". `src_ready` rose 609 cycles after the end of the power-up reset.

```
encoder: page ready time, a grant on every request
  page ready 4723 core90 cycles after the source, 89 % of 5310
```

## Reads in flight across a core90 reset

The first version of the bench delivered a word granted before a core90 reset even when it arrived after the reset. With a two-cycle reset and a grant in the cycle just before it, that word arrives in the first cycle after the reset. The encoder then took its next source and never requested a word, and the case timed out:

```
  FAIL after core90 reset: page not read and released within 12000 cycles, no src_done
```

The buffer shares `rst_core`, and its testbench shows that it drops the reads it has in flight when it resets (20 resets, no word returned after the reset). In the chip the stale word therefore cannot arrive, so the buffer model now drops reads in flight at a core90 reset as the buffer does. The option `--stale-reads` restores the old model.

| Buffer model | Seeds run | Seeds that hang |
|---|---|---|
| Reads in flight delivered after the reset (`--stale-reads`) | 1 to 40 | 23, 28, 31, 33, 39 |
| Reads in flight dropped at the reset | 1 to 40 | None |

A one-cycle core90 reset also left the encoder hung in the first version. A reset bridge always holds a reset for at least two edges, so the bench now uses resets of 2 to 6 cycles. Neither case is stated in the unit pages. The encoder relies on the buffer dropping its reads at a reset, and the buffer page does not promise it.

## Coverage and planted faults

`make unit-coverage-rs_encoder` gives 122 of 134 lines (91.0 %). Eleven of the twelve lines not reached are the constant function that computes the generator at elaboration, which never runs in simulation. The twelfth is a `default` arm. The generator itself is covered by the byte compare of every page.

`make unit-plant-rs_encoder` planted two faults, and the bench failed on both.

| Fault | First failure |
|---|---|
| Source number one too high | `sector0: page byte 4712 is 01, expected 00` |
| `src_done` on word 512 | `sector0: src_done after 513 words` |

## Not checked

* The three-cycle return of a release to core90 with both pages filled. The bench checks only that no source is taken while both pages wait.
* Outputs in the first cycle of a reset, as for the decoder.
* Four-state behaviour, which the designer's Icarus check covers.
