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

*`weever_demod` routed (run t05), wires above Metal1: the four partitions
around the spine, which holds the front end, the registers and, at its east
end, the two reorder RAMs.*

**Status: not signed off.** Both levels are routed to GDS. The partition's
whole sign-off run passes every check but mutants (run r05). The top's whole
run passed 19 checks and left 8 open, the largest being setup timing, and its
DRC had not finished when the session ended (run t05). The RTL is frozen at commit `d01b9fe`. The figures below come from the
runs named, which `runs/runs.rst` lists, built with the flow of commit
`877d577`, except that t05 was placed before the chain 8 stitch was fixed
and r05's ECO ran before setup repair there was limited to sizing.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | partition OPEN: 27 checks pass, mutants open; top not finished: 19 checks pass, 8 open, DRC still running when the session ended | r05, t05 |
| Core clock, setup | 117.5 MHz (8.51 ns), slow corner | partition +0.667 ns; top -0.387 ns on 2 of 7,778 endpoints | r05, t05 |
| Hold, 50 ps uncertainty | fast corner | partition +0.090 ns (func and shift); top +0.129 ns (func and shift) | r05, t05 |
| APB clock | 50 MHz, asynchronous | timed in both modes; its paths are not among the failing ones | t05 |
| Scan shift | 25 MHz, full scan | shift setup +16.8 ns (partition), +15.4 ns (top); 9 chains at the top (1,361 to 1,365 flops on `clk`, 92 on `pclk`), 8 in each partition (229 and 230) | r05, t05 |
| Scan shift simulation | every chain of the final netlists | partition 8 of 8 pass; top 8 of 9 pass, chain 8 fails (two drivers on `scan_out[8]`) | `scripts/scan_shift.py` on r04, t05 |
| Throughput | 2 soft bits a cycle | 2.000 | bench `workload` |
| Latency | 867 cycles (specification) | 867 cycles for every soft word, at 6, 8 and 10 taps | `scripts/check_latency.py` |
| Four-state reset | no unknown control output after reset | 908,463 checks over 1,409 cycles, none unknown | `tb/reset_x` |
| Partition utilization | 53% at the start | 53.0% at floorplan, 56.2% routed | r05 |
| Top utilization (own area) | 52% at the start | 52.2% at floorplan, 60.6% routed | t05 |
| Outline | 2:1, long side west to east | top die 3,830.40 x 1,927.80 um; partition 1,840 x 768 um | t05 |
| Channels between partitions | at most 40 um | 40 um; global route without overflow | t05 |
| Static IR drop | 3% (1.5% a level) | partition 0.083% (from its pins); top 0.27% (VDD), 0.25% (VSS) from its TopMetal2 straps | r05, t05 |
| DRC and LVS | clean, no waiver | partition 0 DRC violations, LVS match; top DRC not finished (its wells deck ended clean), LVS waits for the partition's sign-off | r05, t05 |
| Clock tree | fanout at most 8 | partition skew 0.158 ns, latency 1.49 ns; top skew 0.57 ns over 3,592 registers, `pclk` root fanout 16 | r05, t05 |
| Cells | partition 16,000, top 17,000 (estimates) | partition 18,726 logic cells (22,082 placed); top 47,783 logic cells (59,289 placed) | r05, t05 |
| SRAM macros | 18, no 2P 1024x32 | 16 in partitions + 2 at the top; the withdrawn-macro check passes on every netlist | `scripts/check_withdrawn.sh` |
| Coverage | 90% lines and branches | top 99.5% and 99.1%, partition 99.4% and 99.2% | r05, c01 |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 18 of 20; partition 24 of 30 and 17 of 20 | m03 |
| Power | workload activity | partition 29.4 mW each | r05 |

`MF_TAPS` is 6: the trial synthesis gave 18,732, 23,547 and 27,599 cells a
partition at 6, 8 and 10 taps. The top's own logic is nearly three times its
estimate, mostly in the forty interpolator and sixteen derotator multipliers
that four (and at times five) samples a cycle need.

## What is open

Every open item stands in `signoff/pending` with its figure and run.

- **Top setup timing** (-0.387 ns, 2 endpoints). Weak gates drive long wires
  from the west input registers into interpolator 4's multiplier. Global
  route estimated -0.029 ns and extraction gave -0.956 ns, and the ECO on the
  routed database can only size gates, because the resizer's other moves
  crash or fail there (runs/top_route.rst).
- **Top electrical and clocks.** Output port buffers over their capacitance
  and slew limits, the `pclk` root with a fanout of 16, one clock pin at
  266 ps of slew at the typical corner.
- **Top antenna.** Three nets over the ratio of 200.
- **Top `scan_out[8]`** has two drivers, which the structure check, the scan
  shift simulation and the flat timing script all show. The stitch is fixed
  in the flow, and a placement with it has one driver there, but the top is
  not routed with it yet.
- **Top equivalence** sees the lockup latches on the partitions' `scan_in`
  pins, which the RTL ties low. The sign-off configuration can list only
  top-level ports as inserted by scan.
- **Top DRC** had not finished when the session ended, and the top's LVS
  waits for the partition to be signed off.
- **Partition mutants.** 24 of 30; the six survivors and why each is out of
  reach are in runs/mutants.rst.
- **Locked cell sizes.** The locked limits (32,000 and 34,000 cells) are
  twice the requirements' estimates; listed as `limits_cells`.

## RTL freeze

The RTL is frozen at commit `d01b9fe`, whose last change made the
interpolator and the timing NCO readable by Icarus for the four-state reset
simulation, with the logic unchanged. Coverage on the frozen RTL is 99.5% of
lines and 99.1% of branches at the top, and 99.4% and 99.2% in the
partition, with no exclusion. A later RTL change needs a reason from a
report, a review or a failing test.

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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `python3 scripts/scan_shift.py LEVEL` | shift simulation of every scan chain of a final netlist |
| `scripts/flat_timing.sh` | both levels' netlists and parasitics timed together at each corner and mode |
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
- `runs/`: the run table and the records of runs that decided something
