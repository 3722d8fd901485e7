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

![Routed top level](doc/images/weever_demod_routed.png)

*`weever_demod` routed (run t08f), wires above Metal1: the four partitions
around the spine, which holds the front end, the registers and, at its east
end, the two reorder RAMs.*

**Status: both levels give SIGNOFF PASS; flat timing is open.** The
partition's whole sign-off run on the r06 layout gives SIGNOFF PASS with the
current locked limits (run r06b, 29 checks). The top, rebuilt from the
frozen RTL with the 24 lockup latches, gives SIGNOFF PASS in its whole run
t08f (30 checks), on the same partition GDS and RTL. The project's flat
timing misses by 98 ps at the slow corner, because it reads the kit's
Liberty, about 3% slower than the copy that sign-off reads. The release run
has not been made. The figures below come from the runs named, which
`runs/runs.rst` lists: r06 was built with the flow of commit `9665056`, t08f
with the flow of commit `1c37c8f` and the RTL of commit `b33ce90`.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks | r06b, t08f |
| Core clock, setup | 117.5 MHz (8.51 ns), slow corner | partition +0.667 ns; top +0.126 ns | r06b, t08f |
| Setup at the other corners, func | typical and fast | partition +2.301 and +2.625 ns; top +2.404 and +2.977 ns | r06b, t08f |
| Hold, 50 ps uncertainty | every corner, both modes | partition +0.275, +0.162 and +0.090 ns (slow, typical, fast); top worst +0.124 ns (sign-off's figure); both levels the same in func and shift | r06b, t08f |
| APB clock | 50 MHz, asynchronous | timed in both modes; crossings pass | t06e |
| Scan shift | 25 MHz, full scan | shift setup +16.8 ns (partition), +16.95 ns (top) at the slow corner; 9 chains at the top (1,361 to 1,365 flops on `clk`, 92 on `pclk`), 8 in each partition (229 and 230), with 32 lockup latches | r06b, t08f |
| Scan shift simulation | every chain of the final netlists | partition 8 of 8 pass (1,833 flops); top 9 of 9 pass (10,984 flops) | `scripts/scan_shift.py` on r06, t08f |
| Flat timing | both levels' netlists and sign-off's parasitics together | func slow -0.098 ns on 3 endpoints (kit's Liberty, about 3% slower than sign-off's copy); hold +0.070 ns at the fast corner; shift passes; `clk` arrivals over both levels' registers 2.142 to 2.770 ns | `scripts/flat_timing.sh` on t08f |
| Throughput | 2 soft bits a cycle | 2.000 | bench `workload` |
| Latency | 867 cycles (specification) | 867 cycles for every soft word, at 6, 8 and 10 taps | `scripts/check_latency.py` |
| Four-state reset | no unknown control output after reset | 908,463 checks over 1,409 cycles, none unknown | `tb/reset_x` |
| Partition utilization | 53% at the start | 53.0% at floorplan, 56.2% routed | r06 |
| Top utilization (own area) | 52% at the start, at most 62% routed | 52.2% at floorplan, 61.0% routed | t08f |
| Outline | 2:1, long side west to east | top die 3,830.40 x 1,927.80 um; partition 1,840 x 768 um | t08, r06 |
| Die area | partition at most 1,420,000 um², top at most 7,420,000 um² | partition 1,413,120 um² (goal passes in sign-off); top 7,384,245 um² | r06b, t08 |
| Channels between partitions | at most 40 um | 40 um; global route without overflow | t06 |
| Static IR drop | 3% (1.5% a level) | partition 0.083% (from its pins); top passes from its TopMetal2 straps | r06, t08f |
| DRC and LVS | clean, no waiver | partition 0 markers, LVS match; top DRC and LVS pass with the partition taken from r06b | r06b, t08f |
| Clock tree | fanout at most 8 | partition skew 0.158 ns, latency 1.49 ns; top `clk` skew 0.397 ns over 3,592 registers (2.28 to 2.68 ns), `pclk` skew 0.017 ns; no fanout miss | r06, t06e |
| Cells | planned partition 16,000 and top's own logic 48,000, ceilings twice that | partition 18,726 logic cells (22,082 placed); top 47,770 logic cells after synthesis | r06, t08 |
| SRAM macros | 18, no 2P 1024x32 | 16 in partitions + 2 at the top; the withdrawn-macro check passes on every netlist | `scripts/check_withdrawn.sh` |
| Coverage | 90% lines and branches | top and partition pass | r06b, t08f |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 18 of 20; partition 26 of 30 and 17 of 20 | m03, m04, r06b |
| Power | workload activity | partition 29.4 mW each; top 172.8 mW | r06b, t08f |

`MF_TAPS` is 6: the trial synthesis gave 18,732, 23,547 and 27,599 cells a
partition at 6, 8 and 10 taps. The top's own logic is nearly three times its
estimate, mostly in the forty interpolator and sixteen derotator multipliers
that four (and at times five) samples a cycle need.

## What is open

Every open item stands in `signoff/pending` with its figure and run.

- **Flat timing.** Flat timing reads the kit's Liberty (revision 0.1.4),
  whose delays are about 3% longer than those of the platform copy that
  sign-off reads (revision 0.1.3). On t06e that was 0.26 ns on the worst
  path, and t08's routed top stands at -0.098 ns on the kit's Liberty. The
  ECO's setup sizing at the top was withdrawn, because its reroute of the
  north APB nets left shorts on the partitions' obstructions.
- **Release.** The release run from a clean clone has not been made.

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
| `make signoff` | every level rebuilt to GDS, the hand-off views, the sign-off command at each level (partition first, figures to `runs/signoff.csv`) and the project's own checks; hours long |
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
- `runs/`: the run table and the records of runs that decided something
