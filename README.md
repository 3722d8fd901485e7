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

*`weever_demod` routed (run t10, release 1.1), wires above Metal1: the four
partitions around the spine, which holds the front end, the registers and,
at its east end, the two reorder RAMs.*

## Status

**Release 1.1 is signed off.** Its release run rel7 (`make signoff` in a
clean clone of commit `bb87780`, 5,785 s) gave SIGNOFF PASS at both levels
with the release bars and nothing pending, and every own check and flat
timing passed. Its layouts equal those of runs r07 (partition) and t10
(top). The release commit records that run and differs from `bb87780` only
in records and documents. Release 1.0 is commit `2483156` (release run
rel5). No tag marks either. The release notes are in `doc/release.rst`.

Release 1.1 times `scan_en` in shift mode at both levels, inserts decap
before detailed routing, places spare-cell groups, writes antenna figures
into both abstracts and hands off the sign-off runs' own parasitics.

## Targets and results

Figures are release 1.1's, from the release run rel7 (`make signoff` in a
clean clone of commit `bb87780`), unless a row names another run.
`runs/runs.rst` lists every run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off, release bars | SIGNOFF PASS at both levels, nothing pending | partition SIGNOFF PASS, 30 checks; top SIGNOFF PASS, 31 checks; `signoff/pending` empty | rel7 |
| Sign-off, every other run | SIGNOFF PASS at both levels | partition SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks; the kit's extra DRC rules included at both | r07, t10 |
| Core clock, setup | 117.5 MHz (8.51 ns), slow corner | partition +0.700 ns; top +0.223 ns | rel7 |
| Setup at the other corners, func | typical and fast | partition +2.297 and +2.619 ns; top +2.174 and +2.849 ns | rel7 |
| Hold, 50 ps uncertainty | every corner, both modes | partition +0.224, +0.127 and +0.070 ns (slow, typical, fast); top +0.222, +0.157 and +0.100 ns | rel7 |
| APB clock | 50 MHz, asynchronous | timed in both modes; crossings pass | rel7 |
| Scan shift | 25 MHz, full scan, `scan_en` timed | shift setup +17.030 ns (partition) and +1.988 ns (top, `scan_en` into `clk` flops at the 20 ns crossing bound) at the slow corner; 9 chains at the top (1,361 to 1,365 flops on `clk`, 92 on `pclk`), 8 in each partition (229 and 230), with 32 lockup latches | rel7 |
| Scan shift simulation | every chain of the final netlists | partition 8 of 8 pass (1,833 flops); top 9 of 9 pass (10,984 flops) | `scripts/scan_shift.py`, rel7 |
| Flat timing | both levels' netlists and sign-off's parasitics together | func setup +0.005 ns (slow) and +2.785 ns (fast), hold +0.060 ns; shift setup +1.792 ns; passes | `scripts/flat_timing.sh`, rel7 |
| Throughput | 2 soft bits a cycle | 2.000 | top bench `workload`, rel7 |
| Latency | 867 cycles (specification) | 867 cycles for every soft word, on the RTL and the top's final netlist (sign-off's bench and gate-level runs) and at 6, 8 and 10 taps; the partition's share, 660 cycles, in every timed window on its RTL and final netlist | rel7, `scripts/check_latency.py` |
| Four-state reset | no unknown control output after reset | 908,463 checks over 1,409 cycles, none unknown | `tb/reset_x`, rel7 |
| Partition utilization | 53% at the start | 53.0% at floorplan, 56.5% routed (56.1% without spares) | r06, rel7 |
| Top utilization (own area) | 52% at the start, at most 62% routed | 52.2% at floorplan, 61.7% routed (60.9% without spares) | t08, rel7 |
| Outline | 2:1, long side west to east | top die 3,830.40 x 1,927.80 um; partition 1,840 x 768 um | rel7 |
| Die area | partition at most 1,420,000 um², top at most 7,420,000 um² | partition 1,413,120 um²; top 7,384,245 um² (goals pass) | rel7 |
| Channels between partitions | at most 40 um | 40 um; global route without overflow | t10 |
| Static IR drop | 3% (1.5% a level) | partition 0.152% (1.8 mV, from its pins); top 0.250% (3.0 mV) from its TopMetal2 straps | rel7 |
| DRC and LVS | clean, no waiver | both levels: 0 markers, LVS match (the release leaves out the kit's extra rules above 10,000 cells; they passed in r07 and t10, whose GDS equal rel7's) | rel7 |
| Clock tree | fanout at most 8 | partition latency 1.49 ns, skew 0.153 ns; top `clk` latency 2.43 ns, skew 0.375 ns; `pclk` port skew 0.010 ns; no fanout miss | rel7 |
| Cells | planned partition 16,000 and top's own logic 48,000, ceilings twice that | partition 18,726 logic cells (22,311 placed); top 47,762 logic cells (60,269 placed), 122,666 over both levels | rel7 |
| SRAM macros | 18, no 2P 1024x32 | 16 in partitions + 2 at the top; the withdrawn-macro check passes on the synthesized, placed, final and hand-off netlists of both levels | `make withdrawn`, rel7 |
| Coverage | 90% lines and branches | top 99.5% and 99.1%; partition 100% and 100% | rel7 |
| Mutants | 26 of 30 and 14 of 20 in control; 85% at a release | top 27 of 30 (90%) and 18 of 20; partition 28 of 30 (93.3%) and 18 of 20, with its own bench | rel7 |
| Power | workload activity | partition 35.2 mW each (its own bench's workload); top 197.0 mW, the partitions counted at that figure | rel7 |
| Spare cells and decap | about 1% of the logic cells; decap before detailed routing | partition 29 groups, 24,271 decap cells (802 pF); top 80 groups, 24,132 decap cells (739 pF) | r07, t10 |

`MF_TAPS` is 6: the trial synthesis gave 18,732, 23,547 and 27,599 cells a
partition at 6, 8 and 10 taps. The top's own logic is nearly three times its
estimate, mostly in the forty interpolator and sixteen derotator multipliers
that four (and at times five) samples a cycle need.

## What is open

Nothing stands in `signoff/pending`. Open after release 1.1:

- The front end's timing loop still loses about 0.23 ns to clock skew, since
  the tree's root splits the loop filter from the interpolators and the 5%
  derates act on about 1.9 ns of unshared clock path. A useful-skew trial
  made the loop's repair worse, and a tree with repeaters 300 um apart
  cut the loop's skew cost at the tree but not at global route, where the
  register block's paths into the loop filter still part at the root.
  Neither was taken (`runs/top_route.rst`).
  Flat setup on the kit's Liberty is +0.005 ns (rel7), short of the
  +0.15 ns aimed at. A fix needs a tree in which the loop and the
  interpolators share more than the root.
- The ECO's two setup resizes at the top were undone, because the decap
  left them no room nearby. The partition's ECO keeps r07's behaviour.
- Four partition mutants survive, and reading the RTL shows that none
  changes an output (`runs/mutants.rst`, m05). The bound behind one of
  them is a model test (381, below the 512 it needs).
- The partition's power (35.2 mW) is taken from its own bench, which
  keeps it decoding in most cycles, and the top counts each partition at
  that value.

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
