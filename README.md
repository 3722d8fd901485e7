# Weever-DEMOD

Weever-DEMOD is a parallel SOQPSK-TG trellis demodulator for IHP SG13G2 at
117.5 MHz. It takes four complex 8-bit samples a cycle, recovers symbol
timing and carrier phase, and delivers two 6-bit soft bits a cycle
(235 Mb/s). The top level `weever_demod` holds the front end, the APB3
registers and the soft-bit reorder, and places the hardened partition
`sova_partition` four times. Each partition decodes every fourth window of
512 trellis steps with a two-step soft-output Viterbi algorithm on a 4-state
trellis. The design uses 18 SRAM macros and none of the withdrawn two-port
1024x32.

![Placed top level](doc/images/weever_demod_placed.png)

*`weever_demod` after global placement (run t01): the four partitions around
the spine, which holds the front end, the registers and, at its east end,
the two reorder RAMs.*

**Status: not signed off.** The RTL, the reference model and the testbench
are complete, and the bench passes all twelve runs on the RTL. Both levels
are placed on their floorplans at the target clock: the partition meets
setup on ideal clocks, and the top is 0.418 ns short (4.9% of the period).
Clock trees, routing, GDS and the full sign-off run have not been done at
either level. The mutant bar is missed at both levels. The figures below
come from commit `85fbbcd` and the runs named in `runs/runs.rst`.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 117.5 MHz (8.51 ns), slow corner | partition +0.716 ns, top -0.418 ns (TNS -1.03 ns) after placement, ideal clocks | p02, t01 |
| APB clock | 50 MHz, asynchronous | constrained; its slack is not yet reported on its own | |
| Scan shift | 25 MHz | constrained in the sign-off modes, not timed by the flow yet | |
| Throughput | 2 soft bits a cycle | 2.000 | bench `workload` |
| Latency | 867 cycles (specification) | 867 cycles, every bit | bench `workload` |
| Partition utilization | 53% | 53.0% at floorplan, 54.2% placed | p02 |
| Top utilization (own area) | 52% | 52.2% at floorplan, 56.4% placed | t01 |
| Outline | 2:1, long side west to east | top die 3,830.40 x 1,927.80 um; partition 1,840 x 768 um | t01 |
| Channels between partitions | at most 40 um | 40 um | t01 |
| Hold | 50 ps uncertainty, fast corner | partition -0.303 ns, top -0.19 ns, before hold repair | p02, t01 |
| Static IR drop | 3% (1.5% a level) | not measured | |
| Cells | partition 16,000, top 17,000 (estimates) | partition 18,732, top 47,783 (synthesis, ABC buffers aside) | p02, t01 |
| SRAM macros | 18, no 2P 1024x32 | 16 in partitions + 2 at the top; the withdrawn-macro check passes | `make ci` |
| Coverage | 90% lines and branches | top 99.5% and 99.1%, partition 99.4% and 99.2% | c01 |
| Mutants | 26 of 30, 14 of 20 in control | top 24 of 30, partition 22 of 30; control passes | m02 |
| Sign-off | SIGNOFF PASS at both levels | lock, design, bench and coverage pass; everything else open (`signoff/pending`) | |

`MF_TAPS` is 6: the trial synthesis gave 18,732, 23,547 and 27,599 cells a
partition at 6, 8 and 10 taps. The top's own logic is nearly three times its
estimate, mostly in the forty interpolator and sixteen derotator multipliers
that four (and at times five) samples a cycle need.

## Tools

The project needs the machine's EDA tools: Yosys (with `read_slang`),
OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, the IHP SG13G2 kit in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
Python 3 with NumPy runs the reference model.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench and mutants at both levels, the model's self-test and the unit benches, both levels through global placement, the project's own checks and `signoff run --early` at both levels |
| `make partition` | the partition from synthesis to placement, with its picture |
| `make views` | the partition's abstract and timing views, one corner a session |
| `make top-place` | the top from synthesis to placement, with the partition as a hard block |
| `make mf-trials` | trial synthesis of the partition at 6, 8 and 10 taps |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |
| `python3 model/test_model.py` | the reference model's self-test |

Every stage writes its database under `build/`, and a stage is redone when
the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and resets, enough to verify from
- `doc/arithmetic.rst`: the fixed-point arithmetic of every unit, and the cases
- `doc/design_review.rst`: the design review and the tests that cover it
- `doc/integration.rst`: integration notes
- `runs/`: the run table and the records of runs that decided something
