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

<img src="doc/images/weever_demod_routed.png" width="640" alt="Routed top level">

*`weever_demod` routed (release run rel3, equal to t09), wires above Metal1:
the four partitions around the spine, which holds the front end, the
registers and, at its east end, the two reorder RAMs.*

## Status

**Not released: both levels give SIGNOFF PASS in their whole runs, and
the release run misses one release bar at the partition.** The release run
rel3 (`make signoff` in a clean clone of commit `26a1101`, 6,643 s) rebuilt
layouts equal to the signed-off ones and passed every own check, flat timing
included. With the release bars, the partition's sign-off passes 29 checks
and fails `mutants`: the top-level bench alone catches 25 of 30 (83.3%)
against 85%. The top passes its 30 checks and fails only `levels`, which
reads the partition's verdict. Without the release bars, the partition gives
SIGNOFF PASS (r06b, 29 checks) and the top gives SIGNOFF PASS (t08f, 30
checks; its layout t09 differs by three resized cells and passed every check
but the record, since renewed). The `v1.0` tag is not set. The release notes
are in `doc/release.rst`.

## Targets and results

Figures are from the release run rel3 (`make signoff` in a clean clone of
commit `26a1101`) unless a row names another run. `runs/runs.rst` lists
every run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off, release bars | SIGNOFF PASS at both levels, nothing pending | partition SIGNOFF FAIL on mutants alone (29 checks pass); top SIGNOFF FAIL on `levels` alone, which reads the partition's verdict (30 checks pass) | rel3 |
| Sign-off, every other run | SIGNOFF PASS at both levels | partition SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks | r06b, t08f |
| Core clock, setup | 117.5 MHz (8.51 ns), slow corner | partition +0.667 ns; top +0.334 ns | rel3 |
| Setup at the other corners, func | typical and fast | partition +2.301 and +2.625 ns; top +2.404 and +2.977 ns | rel3 |
| Hold, 50 ps uncertainty | every corner, both modes | partition +0.275, +0.162 and +0.090 ns (slow, typical, fast); top +0.371, +0.212 and +0.124 ns ns | rel3 |
| APB clock | 50 MHz, asynchronous | timed in both modes; crossings pass | rel3 |
| Scan shift | 25 MHz, full scan | shift setup +16.8 ns (partition), +15.73 ns (top) at the slow corner; 9 chains at the top (1,361 to 1,365 flops on `clk`, 92 on `pclk`), 8 in each partition (229 and 230), with 32 lockup latches | rel3 |
| Scan shift simulation | every chain of the final netlists | partition 8 of 8 pass (1,833 flops); top 9 of 9 pass (10,984 flops) | `scripts/scan_shift.py`, rel3 |
| Flat timing | both levels' netlists and sign-off's parasitics together | func setup +0.053 ns (slow) and +2.877 ns (fast), hold +0.070 ns; shift setup +15.684 ns; passes | `scripts/flat_timing.sh`, rel3 |
| Throughput | 2 soft bits a cycle | 2.000 | bench `workload`, rel3 |
| Latency | 867 cycles (specification) | 867 cycles for every soft word, on the RTL and the final netlists (sign-off's bench and gate-level runs) and at 6, 8 and 10 taps | rel3, `scripts/check_latency.py` |
| Four-state reset | no unknown control output after reset | 908,463 checks over 1,409 cycles, none unknown | `tb/reset_x`, rel3 |
| Partition utilization | 53% at the start | 53.0% at floorplan, 56.2% routed | r06, rel3 |
| Top utilization (own area) | 52% at the start, at most 62% routed | 52.2% at floorplan, 61.0% routed | t08, rel3 |
| Outline | 2:1, long side west to east | top die 3,830.40 x 1,927.80 um; partition 1,840 x 768 um | rel3 |
| Die area | partition at most 1,420,000 um², top at most 7,420,000 um² | partition 1,413,120 um²; top 7,384,245 um² (goals pass) | rel3 |
| Channels between partitions | at most 40 um | 40 um; global route without overflow | t08 |
| Static IR drop | 3% (1.5% a level) | partition 0.083% (1.0 mV, from its pins); top 0.236% (2.8 mV) from its TopMetal2 straps | rel3 |
| DRC and LVS | clean, no waiver | both levels: 0 markers, LVS match (the release leaves out the kit's extra rules above 10,000 cells; they passed in r06b and t08f) | rel3 |
| Clock tree | fanout at most 8 | partition latency 1.49 ns, skew 0.158 ns; top `clk` latency 2.41 ns, skew 0.299 ns; `pclk` skew under 0.1 ns; no fanout miss; over both levels' registers 2.142 to 2.770 ns (flat) | rel3 |
| Cells | planned partition 16,000 and top's own logic 48,000, ceilings twice that | partition 18,726 logic cells (22,082 placed); top 47,762 logic cells (59,562 placed), 122,666 over both levels | rel3 |
| SRAM macros | 18, no 2P 1024x32 | 16 in partitions + 2 at the top; the withdrawn-macro check passes on the synthesized, placed, final and hand-off netlists of both levels | `make withdrawn`, rel3 |
| Coverage | 90% lines and branches | top 99.5% and 99.1%; partition 99.4% and 99.2% | rel3 |
| Mutants | 26 of 30 and 14 of 20 in control; 85% at a release | top 27 of 30 and 18 of 20; partition 25 of 30 (83.3%, fails the release bar) and 17 of 20 | rel3 |
| Power | workload activity | partition 29.4 mW each; top 172.8 mW | rel3 |

`MF_TAPS` is 6: the trial synthesis gave 18,732, 23,547 and 27,599 cells a
partition at 6, 8 and 10 taps. The top's own logic is nearly three times its
estimate, mostly in the forty interpolator and sixteen derotator multipliers
that four (and at times five) samples a cycle need.

## What is open

The first item stands in `signoff/pending` with its figure and runs; the
other two are notes.

- **The partition's mutants at a release.** At a release the partition's
  own reset bench does not count, and the top-level bench catches 25 of 30
  partition mutants against the bar of 85%. Four survivors are lost resets
  on pipeline registers that the core reset synchronizer flushes with its
  two clock edges in reset, so no test at the top's ports reaches them; the
  fifth needs a metric difference of exactly 512, and the branch metrics
  bound it to 383 (`runs/partition_route.rst`, r06c; `runs/release.rst`).
- **Bench weakness.** No case's soft bits change when the traceback does
  not start from the best state (a surviving control mutant on
  `survivor_load`).
- The release leaves out the kit's extra DRC rules above 10,000 cells. They
  passed on the same layouts in r06b and t08f.

## RTL freeze

The RTL is frozen at commit `d01b9fe`, whose last change made the
interpolator and the timing NCO readable by Icarus for the four-state reset
simulation, with the logic unchanged. Coverage on the frozen RTL is 99.5% of
lines and 99.1% of branches at the top, and 99.4% and 99.2% in the
partition, with no exclusion. A later RTL change needs a reason from a
report, a review or a failing test.

One change has come since, for a reason from sign-off: the equivalence and
RTL checks of runs t05 and t06 found the lockup latches of the layout on the
partitions' `scan_in` pins. Commit `b33ce90` puts the 24 latches between the
partitions into the top's RTL, as instances of `sg13g2_dllrq_1`, and the
scan chains now run through the partitions first. Bench, coverage (99.5% and
99.1%) and mutants (27 of 30, 18 of 20) are unchanged on it.

## Tools

The project needs the machine's EDA tools: Yosys (with `read_slang`),
OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog 13, the IHP SG13G2 kit
in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
Python 3 with NumPy runs the reference model.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, mutants and coverage at both levels, the model's self-test, the unit benches, the four-state reset simulation, the latency check at 6, 8 and 10 taps, the partition through placement, the top through placement on the placed partition's views, the floorplan checks and `signoff run --early` at both levels |
| `make signoff` | the release run: every level rebuilt to GDS and hand-off views, `signoff run --release` at the partition and then at the top, and the project's own checks, with each step's log and time in `build/release`; about two hours |
| `make partition-final views` | the partition to GDS, and its abstract and timing views, one corner a session |
| `make top-final` | the top to GDS on the routed partition's views |
| `make handoff` | GDS, LEF, Liberty and SPEF at each corner, netlists with and without supplies, stand-alone SDC for each mode and corner, and a manifest, for both levels in `build/handoff`, then every view read back |
| `make withdrawn` | the withdrawn-macro check on the synthesized, placed, final and hand-off netlists of both levels |
| `python3 scripts/scan_shift.py LEVEL` | shift simulation of every scan chain of a final netlist |
| `scripts/flat_timing.sh` | both levels' netlists and parasitics from their sign-off runs timed together at each corner and mode, with the clock spread over both levels |
| `python3 scripts/rc_correlation.py` | the flow's wire figures against an extraction of the same routed layout, by layer and net length |
| `python3 scripts/rebank_map.py` | regenerates the rebank map's tables from the databases and sign-off reports |
| `make -C tb/reset_x` | four-state Icarus simulation: no unknown control value after reset |
| `python3 scripts/check_latency.py --taps 6 8 10` | the bench's latency against the specification |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |

Every stage writes its database under `build/`, and a stage is redone when
the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and resets, enough to verify from
- `doc/arithmetic.rst`: the fixed-point arithmetic of every unit, and the cases
- `doc/design_review.rst`: the design review and the tests that cover it
- `doc/integration.rst`: integration notes and the hand-off views
- `doc/rebank.rst`: the traceback ping-pong on two 512x32 macros, their places and the measured latency
- `doc/release.rst`: the release notes, each target against the release run
- `runs/`: the run table and the records of runs that decided something
