# Weever-DEMOD

Weever-DEMOD is a parallel SOQPSK-TG trellis demodulator for IHP SG13G2 at
117.5 MHz. It takes four complex 8-bit samples a cycle, recovers symbol
timing and carrier phase, and delivers two 6-bit soft bits a cycle
(235 Mb/s). The top level `weever_demod` holds the front end, the APB3
registers and the soft-bit reorder, and places the hardened partition
`sova_partition` four times. Each partition decodes every fourth window of
512 trellis steps with a two-step soft-output Viterbi algorithm on a 4-state
trellis. The design uses 18 SRAM macros and none of the withdrawn two-port
1024x32. Release 1.3 adds two sticky loop-limit bits to `STATUS` and reads
`ID` 0x57440002, made as a metal-only change of release 1.2's top with its
spare cells.

<img src="doc/images/weever_demod_routed.png" width="640" alt="Routed top level">

*`weever_demod` routed (run t13: release 1.2's top with a diode beside each
partition input), wires above Metal1: the four
partitions around the spine, which holds the front end, the registers and,
at its east end, the two reorder RAMs.*

<img src="doc/images/weever_demod_clock_tree.png" width="640" alt="Top clock tree">

*The top's `clk` tree (t11): the main tree in blue, the front-end branch
under `clkfe_root` in red, the balancing chains in black.*

<img src="doc/images/weever_demod_eco1_region.png" width="640" alt="Changed region of release 1.3">

*Release 1.3's change (run e2), in the spine between x = 1.8 and 2.4 mm:
the 24 spare cells used (blue) and the 68 nets routed on Metal2 to Metal4
(red), over the rest of the routing on those layers (grey). The register
block lies left of centre, the timing and carrier loop filters at the
right.*

## Status

**Antennas across the partitions' edge: the two faults are mended, and the
changed top and the block that this commit builds (e4 and b8, on release
1.2's top as t13) give SIGNOFF PASS with the release bars, 32 checks each.** The kit's
antenna deck, made stricter (`scripts/check_antenna_gds.py`, since
sign-off's antenna check reads the partitions through their abstracts),
fails a rebuild of t11, release 1.2's top as rel8 to rel12 built it and the
start of the changed top and the block, on `smp_bus_data[0]` of
`u_partition_0` and `u_partition_3` (ratios 232.8 and 340.9 from Metal3 up,
against 200); sign-off 1.6d's antenna check passes that database. The top's
flow now puts a diode beside each of the partitions' 364 signal inputs after
detailed routing and repeats the routing stage's antenna rounds
(`flow/partition_pin_diodes.tcl`).

- e4 and b8 (`signoff run --record`): 31 checks pass at each; the record
  check failed only on its pending row, which nothing failed under and which
  has left `signoff/pending`. Setup +0.035 ns (e2: +0.043), hold +0.062 ns
  (e2: +0.063), 200.61 and 186.14 mW, DRC and LVS clean, frozen 13 of 13
  and 20 of 20 with no cell added, removed, resized or moved.
- The GDS check finds no failing marker on e4 or b8. Three gates inside the
  partitions' RAMs stand on e4 at 201.3 to 204.7, and two inside the
  low-power partition's RAM on b8 at 205.6 and 208.3, under the 220 that
  may stand.
- With the record renewed, `signoff run --release` gave SIGNOFF PASS at e4
  and at b8, 32 checks each (`runs/antenna.rst`). Flat timing passes at
  both. The boundary comparison of b8 against e4 gives what lp13 against b6
  gave: hold through `scan_out[0]` loses 0.101 ns in two partitions, 1 ps
  over the 0.1 ns allowed. The worst setup through a partition pin fell to
  +0.574 ns (`scan_in[2]`, whose input now carries a diode; rel12: +0.809 ns).
- These layouts were built from a copy of the build folder in a clone of
  `e7e0f7d`, whose flow equals this commit's. The release run from a clean
  clone (rel13) was stopped in the top's detailed routing. Its partition was
  byte-equal to r07 and gave SIGNOFF PASS with the release bars, so the tops
  have not been rebuilt from an empty build folder.

The partitions' layouts are unchanged (r07 and lp13, by their sign-off
figures). `runs/antenna.rst` has the record, and the GDS check stands in
`signoff/pending` as tool rows, since sign-off cannot judge it.

**Release 1.3 is signed off.** Its release run rel9 (`make signoff` in a
clean clone of commit `5ce7df5`, 6,975 s) built the partition, release
1.2's top and release 1.3's changed top, and gave SIGNOFF PASS at all three
with the release bars and nothing pending. Every own check, both hand-offs
and flat timing of both tops passed. The layouts equal those of runs r07
(partition), t11 (release 1.2's top) and e2 (the changed top). Release 1.2
is commit `77c18bd` (release run rel8), release 1.1 is commit `330c669`
(rel7) and release 1.0 is commit `2483156` (rel5). No tag marks any of
them. The release notes are in `doc/release.rst`.

Release 1.3 adds `STATUS[1]` (timing limit) and `STATUS[2]` (carrier limit),
sticky bits set by a clamped loop integrator, and reads `ID` 0x57440002;
release 1.2 reads 0x57440001 and 0 in `STATUS[2:1]`. The change is a
metal-only ECO on release 1.2's final top (`eco/`, `runs/eco1.rst`): 24
spare cells, 68 nets routed on Metal2 to Metal4, no cell added, removed,
moved or resized, and Via4 to TopMetal2 and the base layers unchanged. The
frozen design (RTL, bench, model, cases, scripts) is release 1.2's, and the
change is a patch that make applies to a copy under `build/`. The hand-off
views are the changed top's.

Release 1.2 hung the top's front-end cone from its own clock branch, which
took the top's setup slack on 0.1.4 from +0.005 to +0.043 ns, short of the
+0.15 ns aimed at (see below).

**Release 1.4 is built and signed off, with one requirement open by
1 ps.** It lowers the partition's power in its implementation alone and
delivers it as a drop-in partition, `sova_partition_lp`, under release 1.3's
changed top; the block that uses it is `weever_demod_lp`. Its release run rel12 (`make
signoff` in a clean clone of commit `07f2f02`, 9,336 s) rebuilt release
1.3's partition and changed top, the low-power partition and the block, with
layouts equal to r07, e2, lp13 and b6, and gave SIGNOFF PASS with the release
bars at all four.
The partition draws 32.04 mW on its workload against 35.65 mW, 10.1% less
and under the aim of 32.1 mW, and the block 186.13 mW (aim 186.3 mW). Hold
through one partition pin, `scan_out[0]`, loses 0.101 ns against release 1.3
at the slow corner, where 0.1 ns is allowed, so the run's boundary step
fails and the item stands in `signoff/pending`; every other path through a
pin loses at most 0.098 ns. Release 1.3 stays the release with nothing open.

## Targets and results

Figures in this table are the partition's and release 1.2's top, from the
release run rel8 (`make signoff` in a clean clone of commit `ea72a1f`,
brought to `377fefd` before its sign-off steps), whose layouts equal runs
r07 (partition) and t11 (top), unless a row names another run. rel9 rebuilt
both layouts equal to them and gave the same sign-off figures. Timing is on
the kit's cell Liberty, revision 0.1.4. `runs/runs.rst` lists every run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off, release bars | SIGNOFF PASS at both levels, nothing pending | partition SIGNOFF PASS, 30 checks; top SIGNOFF PASS, 31 checks; `signoff/pending` empty | rel8 |
| Sign-off, every other run | SIGNOFF PASS at both levels | partition SIGNOFF PASS, 30 checks; top SIGNOFF PASS, 30 checks; the kit's extra DRC rules included at both | r07 on 0.1.4, t11 |
| Core clock, setup | 117.5 MHz (8.51 ns), slow corner | partition +0.686 ns; top +0.043 ns (aim +0.15 ns, not met) | rel8 |
| Setup at the other corners, func | typical and fast | partition +2.261 and +2.590 ns; top +2.089 and +2.727 ns | rel8 |
| Hold, 50 ps uncertainty | every corner, both modes | partition +0.208, +0.115 and +0.060 ns (slow, typical, fast); top +0.185, +0.130 and +0.066 ns | rel8 |
| APB clock | 50 MHz, asynchronous | timed in both modes; crossings pass | rel8 |
| Scan shift | 25 MHz, full scan, `scan_en` timed | shift setup +16.778 ns (partition) and +1.940 ns (top, `scan_en` into `clk` flops at the 20 ns crossing bound) at the slow corner; 9 chains at the top (1,361 to 1,365 flops on `clk`, 92 on `pclk`), 8 in each partition (229 and 230), with 32 lockup latches | rel8 |
| Scan shift simulation | every chain of the final netlists | partition 8 of 8 pass (1,833 flops); top 9 of 9 pass (10,984 flops) | `scripts/scan_shift.py`, rel8 |
| Flat timing | both levels' netlists and sign-off's parasitics together | func setup +0.043 ns (slow) and +2.646 ns (fast), hold +0.060 ns; shift setup +1.940 ns; passes | `scripts/flat_timing.sh`, rel8 |
| Throughput | 2 soft bits a cycle | 2.000 | top bench `workload`, rel8 |
| Latency | 867 cycles (specification) | 867 cycles for every soft word, on the RTL and the top's final netlist (sign-off's bench and gate-level runs) and at 6, 8 and 10 taps; the partition's share, 660 cycles, in every timed window on its RTL and final netlist | rel8, `scripts/check_latency.py` |
| Four-state reset | no unknown control output after reset | 908,463 checks over 1,409 cycles, none unknown | `tb/reset_x`, rel8 |
| Partition utilization | 53% at the start | 53.0% at floorplan, 56.5% routed (56.1% without spares) | r06, rel8 |
| Top utilization (own area) | 52% at the start, at most 62% routed | 52.2% at floorplan, 60.8% routed (59.9% without spares) | t08, rel8 |
| Outline | 2:1, long side west to east | top die 3,830.40 x 1,927.80 um; partition 1,840 x 768 um | rel8 |
| Die area | partition at most 1,420,000 um², top at most 7,420,000 um² | partition 1,413,120 um²; top 7,384,245 um² (goals pass) | rel8 |
| Channels between partitions | at most 40 um | 40 um; global route without overflow | t11 |
| Static IR drop | 3% (1.5% a level) | partition 0.154% (1.9 mV, from its pins); top 0.285% (3.4 mV) from its TopMetal2 straps | rel8 |
| DRC and LVS | clean, no waiver | both levels: 0 markers, LVS match (the release leaves out the kit's extra rules above 10,000 cells; they passed in r07 and t11, whose GDS equal rel8's by `strmcmp`) | rel8 |
| Clock tree | fanout at most 8; clock-pin slew at most 150 ps (typical) | partition latency 1.49 ns, skew 0.153 ns; top `clk` latency 2.30 ns, skew 0.636 ns, port-register skew 0.343 ns, clock-pin slew 142 ps; no fanout miss | rel8 |
| Cells | planned partition 16,000 and top's own logic 48,000, ceilings twice that | partition 18,726 logic cells (22,311 placed); top 47,762 logic cells (59,309 placed), 122,666 over both levels | rel8 |
| SRAM macros | 18, no 2P 1024x32 | 16 in partitions + 2 at the top; the withdrawn-macro check passes on the synthesized, placed, final and hand-off netlists of both levels | `make withdrawn`, rel8 |
| Coverage | 90% lines and branches | top 99.5% and 99.1%; partition 100% and 100% | rel8 |
| Mutants | 26 of 30 and 14 of 20 in control; 85% at a release | top 27 of 30 (90%) and 18 of 20; partition 28 of 30 (93.3%) and 18 of 20, with its own bench | rel8 |
| Power | workload activity | partition 35.7 mW each (its own bench's workload); top 200.6 mW, the partitions counted at that figure | rel8 |
| Spare cells and decap | about 1% of the logic cells; decap before detailed routing | partition 29 groups, 24,271 decap cells (802 pF); top 80 groups, 24,852 decap cells (761 pF) | r07, t11 |

### Release 1.3: the changed top

The changed top `weever_demod_eco1` is release 1.2's final top with the
loop-limit bits and the `ID` revision wired from spare cells in metal.
Figures are from its sign-off run e2 (`signoff run
signoff/weever_demod_eco1.toml --record`, on the layout that `make
eco1-final` builds) unless a row names another run. The release run rel9
rebuilt the same layout and gave SIGNOFF PASS with the release bars (32
checks, frozen and record compared). Every row of the
table above holds for it as well, with the figures given there, except
where this table differs.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 31 checks, the kit's extra DRC rules included | e2 |
| Metal only | no cell added, removed, moved or resized; Via4 and above unchanged | frozen 12 of 12: cells added, removed, resized and moved 0, 68 nets rerouted; ports, pins, pin order, outline, placement, base layers and clock tree unchanged; Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged, and Via4 by the stage's own comparison | e2 |
| New function | loop-limit bits and `ID` 0x57440002 as specified | bench 16 of 16 with the new tests, gate simulation 24 of 24 on the synthesized and final netlists, equivalence with the resynthesized patch 6 of 6, RTL check 6 of 6 | e2 |
| Core clock, setup and hold | 8.51 ns; every corner, both modes | setup +0.043 ns (slow); hold +0.063 ns (fast, the new scan link into `phase_step[5]`; t11 +0.066 ns) | e2 |
| New paths | every corner | flags +0.259 and +0.960 ns of setup at slow, limit bits +6.8 ns, `read_data[2:0]` +1.237 ns or more; hold +0.102 ns or more at fast | `eco/new_paths.sh`, e2 |
| Scan | full scan, chain lengths in the scan definition | 9 chains, chains 6 and 7 at 1,362 and 1,368 flops; shift simulation 9 of 9 (10,988 flops) | `scripts/scan_shift.py weever_demod_eco1` |
| Flat timing | both levels together | func setup +0.043 ns (slow), hold +0.060 ns (fast); shift setup +1.940 ns | `scripts/flat_timing.sh`, e2 |
| Clock tree | cells, places and wires unchanged; clock-pin slew at most 150 ps | clock_tree unchanged (frozen); clock-pin slew 142.28 ps (t11 142.22 ps, from the new wires' coupling) | e2 |
| Power and IR drop | workload activity; 1.5% | 200.6 mW; 0.285% | e2 |
| Four-state reset | no unknown control output | 908,463 checks over 1,409 cycles on the patched RTL, none unknown | `tb/reset_x` in the patched copy |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20, 85% at a release | 99.55% of lines and 99.15% of branches of the patched RTL; mutants 27 of 30 (90%) and 18 of 20, none of the draw in the new logic | e2 |

### Release 1.4: the low-power partition and the block

`sova_partition_lp` is the partition built from the same RTL, bench and
cases with the settings of `flow/sova_partition_lp.tcl` (clock gates at
synthesis, a clock tree of `sg13g2_buf_8`, release 1.3's pin cells and the
registers near the ports held, the output registers' scan successors and the
ports' diodes as in release 1.3, port budgets on three ports, the pin
chains' nets in release 1.3's route guides and, where their pins are release
1.3's, on its routed wires with the tracks beside them kept clear, a delay
cell behind the reset's port buffer; see *Weever-DEMOD specification*,
low-power partition of release 1.4, and `runs/power.rst`). `weever_demod_lp`
is release 1.3's changed top read again over its abstract. Figures are from
the sign-off runs lp13 (`signoff run signoff/sova_partition_lp.toml --record`)
and b6 (`signoff run signoff/weever_demod_lp.toml --record`) on the layouts
that `make lp-final lp-views block` builds from commit `ee63a85` (lp13 was
built in a scratch copy of that commit's tree). The release run rel12 rebuilt
both layouts equal to them and gave the same figures with the release bars
(`runs/release.rst`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both, release bars in the release run | partition SIGNOFF PASS, 31 checks with the release bars (30 in lp13); block SIGNOFF PASS, 32 checks with the release bars (31 in b6; levels, frozen and goals included) | rel12, lp13, b6 |
| Partition power | at most 32.1 mW on the workload (10% below 35.7) | 32.04 mW (35.65 in release 1.3): clock network 6.52 (10.09), registers 11.52 (11.82), logic 6.63 (6.38), RAMs 7.36 | lp13 |
| Block power | at most 186.3 mW | 186.13 mW (release 1.3: 200.6), the partitions counted at lp13's 32.04 mW; IR drop 0.285% | b6 |
| Partition setup | at least +0.30 ns at slow, func | +0.809 ns (release 1.3 +0.686); hold +0.123 ns at fast | lp13 |
| Drop-in | outline, pins, pin order, ports as release 1.3's; LEF differs at most in antenna figures | frozen 4 of 4 against release 1.3's partition; the abstract differs only in the `clk` pin's antenna figures | lp13, `make lp-pins` |
| Clock latency | earliest, latest and mean within 0.1 ns of release 1.3's, slow and fast | slow 1.452, 1.532, 1.631 ns (1.459, 1.583, 1.622); fast 0.579, 0.618, 0.660 ns (0.625, 0.703, 0.728) | lp13, `scripts/report_physical.tcl` |
| RAM clocks | every RAM clock pin reaches `clk` through buffers alone | 6 of 6; the check fails on a RAM moved under a gate | `make ram-clocks` |
| Block frozen | every layer, placement and clock tree as release 1.3's; no cell added, removed, moved or resized, no net rerouted | frozen 20 of 20 against release 1.3's changed top: cells added, removed, resized and moved 0, nets rerouted 0; setup +0.043 ns, hold +0.063 ns, clock-pin slew 142.28 ps, as release 1.3 | b6 |
| Boundary | no path through a partition pin loses more than 0.1 ns; the top's worst setup and hold do not fall | top +0.043 and +0.063 ns, unchanged; **not met by 1 ps**: hold through `scan_out[0]` loses 0.101 ns at slow in two partitions; every other pin at most 0.098 ns; every boundary path keeps +0.823 ns of setup and +0.152 ns of hold | `scripts/flat_timing.sh`, `scripts/boundary_compare.py` on lp13 and b6 |
| Scan shift | every chain | partition 8 of 8 (1,833 flops); block 9 of 9 (10,988 flops) | `scripts/scan_shift.py` |
| Hand-off | views of the partition and the block, read back | 33 files (`runs/rel12_handoff_manifest.txt`), 20 sessions within 2 ps of sign-off | `make handoff` in rel12 |
| Own checks | four-state reset, DLY pins, withdrawn macro | 908,463 checks, none unknown; DLY pins tied on both netlists; no withdrawn macro | `tb/reset_x` in the patched copy, `scripts/check_dly.py`, `scripts/check_withdrawn.sh` |

`MF_TAPS` is 6: the trial synthesis gave 18,732, 23,547 and 27,599 cells a
partition at 6, 8 and 10 taps. The top's own logic is nearly three times its
estimate, mostly in the forty interpolator and sixteen derotator multipliers
that four (and at times five) samples a cycle need.

## What is open

Open for release 1.4:

- Sign-off's antenna check cannot see the wire inside a partition or a RAM,
  so the kit's deck made stricter stands in on the final GDS (tool rows in
  `signoff/pending`). Gates inside the partitions' RAMs stand at up to
  208.3 there (b8), within the 220 allowed and over the rule's 200; the RAMs'
  inputs have no diode of their own, and nor have the top's gates that the
  partitions drive (none of which fails or stands). The partition's abstract
  gives an input its diode's area on the pin's layer however high the diode
  joins (Metal4 on `smp_bus_data[0]`).

- Hold through one of the partition's 116 pins, `scan_out[0]`, loses 0.101 ns
  against release 1.3 at the slow corner in `u_partition_0` and
  `u_partition_1`, 1 ps over the 0.1 ns allowed (`signoff/pending`; lp13
  against b6, and again e4 against b8). Its
  register takes its clock 0.076 ns earlier than in release 1.3: the tree
  keeps the registers near the ports at release 1.3's arrival against the
  mean, in steps of one buffer, and the partition's mean is 0.05 ns earlier
  than release 1.3's. Every other pin loses at most 0.098 ns (0.100 ns on e4
  against b8), the top's worst setup and hold do not move, and the boundary
  paths keep at least +0.823 ns of setup and +0.152 ns of hold (+0.574 and
  +0.144 ns on b8). Eight attempts at the boundary are recorded
  in `runs/power.rst` (lp4, lp6, lp8 to lp13); they took the worst loss from
  0.94 to 0.101 ns. Not tried: holding the boundary registers at release
  1.3's arrival itself rather than against the mean.
- The partition draws 32.04 mW, 0.06 mW under the aim; lp10 drew 31.79 mW,
  and the tree built on lp11's placement and after has 23 more clock buffers.
- The clock gates save about 0.15 mW, against 0.7 mW predicted, because the
  buffers that the tree builder hangs under each gate run whenever it is
  open.
- The partition's clock skew is 0.168 ns against 0.153 ns in release 1.3
  (sign-off's figure), and its clock-pin slew 84 ps against 56 ps.
- The block's own sign-off runs b4 to b6 read lp10's typical and fast
  partition views, which `make block` had left in their build folders; the
  release run rel12 signed off the block on lp13's own views with the same
  power, setup and hold, and `make block` now rebuilds all three views.

Open after release 1.3:

- The changed top's worst hold path is the carrier flag's new scan link
  into `u_carrier_loop_filter.phase_step[5]`, +0.063 ns at the fast corner
  (release 1.2: +0.066 ns). A metal-only change can add no delay there.
- Its clock-pin slew reads 142.28 ps against 142.22 ps in release 1.2: the
  tree's cells and wires are unchanged, and the new wires beside it add
  coupling.
- The patched bench now checks a `STATUS` write of 1 against a set at the
  exact edge that the specification gives (`limit_edges`): a write loaded
  one edge early, or a clear that wins, each fails it, as each already
  failed the earlier check. A design with both faults behaves as the
  specified one at the pins, and no test at the pins can tell them apart.

Open since release 1.2:

- The top's setup slack at the slow corner is +0.043 ns on the kit's
  Liberty (t11 and rel8, at sign-off and flat), short of the +0.15 ns aimed
  at. Three tree attempts are recorded in `runs/top_route.rst` (front-end
  clock branch). The taken one cut the loop paths' skew cost from 0.168 to
  0.149 ns on the worst path and from 0.201 to 0.158 ns over the 20 worst,
  with four times the common clock path. What is left comes from the loop
  filter feeding registers of all five interpolators up to 1.7 mm away, so
  each side keeps 7 clock stages of its own, and from the leaves' spread.
  Sizing in the ECO reached +0.066 ns at the flow's timing in a trial.
- The top's clock skew over its own registers is 0.636 ns (0.375 in 1.1),
  with the main tree's registers spread over 2.08 to 2.71 ns at the slow
  corner, and its clock-pin slew is 142 ps against the 150 ps limit.
  Both pass sign-off's clocks check.
- Four partition mutants survive, and reading the RTL shows that none
  changes an output (`runs/mutants.rst`, m05). The bound behind one of
  them is a model test (381, below the 512 it needs).
- The partition's power (35.7 mW) is taken from its own bench, which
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
| `make ci` | the test command: sign-off lock, design, bench, mutants and coverage at both levels, lock, design and bench of the changed top on the patched copy, lock and design of release 1.4's partition and block, the model's self-test, the unit benches, the four-state reset simulation, the latency check at 6, 8 and 10 taps, the GDS antenna check on its three small cases (`make antenna-cases`), the partition through placement, the top through placement on the placed partition's views, the floorplan checks and `signoff run --early` at both levels |
| `make signoff` | the release run: release 1.3's partition, top and changed top and release 1.4's partition and block rebuilt to GDS and views, `signoff run --release` at the partition, the changed top, the low-power partition and the block, the project's own checks on each (the GDS antenna check at the changed top and the block among them), the hand-offs, flat timing and the boundary comparison, with each step's log and time in `build/release`; over two hours |
| `make partition-final views` | the partition to GDS, and its abstract and timing views, one corner a session |
| `make top-final` | the top to GDS on the routed partition's views |
| `make eco1-src` | the patched copy of the RTL, bench, model and cases in `build/weever_demod_eco1/src` (`eco/apply.sh`, `eco/release13.patch`) |
| `make eco1-final`, `make eco1-views` | the changed top: the patch synthesized, mapped onto spare cells (`eco/spare_map.py`), wired and routed in metal on release 1.2's final database (`eco/metal_eco.py`), finished to GDS, and its views |
| `make eco1-picture` | the changed region with the spare cells used and the nets routed (`doc/images/weever_demod_eco1_region.png`) |
| `eco/new_paths.sh SIGNOFF_DIR OUT [PLAN]` | the new paths and the worst paths of each mode at every corner, on a sign-off run's netlist and parasitics |
| `make handoff` | GDS, LEF, Liberty and SPEF at each corner, netlists with and without supplies, stand-alone SDC for each mode and corner, and a manifest, for the low-power partition and the block in `build/handoff`, then every view read back; `make handoff-1.3` and `make handoff-1.2` do the same for release 1.3 (partition and changed top) and release 1.2 in folders of their own |
| `make antenna-top`, `make antenna-eco1`, `make antenna-block` | the kit's antenna deck, made stricter, on the final GDS of release 1.2's top, the changed top or the block, with the partitions' and RAMs' own wires and gates (`scripts/check_antenna_gds.py`); about 40 minutes each |
| `make lp-final lp-views` | release 1.4's low-power partition to GDS and views, with the settings that `designs/sova_partition_lp.json` names; its pin cells come from the partition's final database |
| `make block block-views` | release 1.4's block: the changed top read over the low-power abstract (`flow/block_lp.tcl`), streamed, and its views |
| `make lp-pins`, `make ram-clocks`, `make lp-picture` | the low-power partition's pins against release 1.3's views (`scripts/compare_pins.py`), its RAM clock check, and its picture with the clock gates (`doc/images/sova_partition_lp_gates.png`) |
| `make gate-duty` | the clock-gating candidates and their enables' duty on the workload (`scripts/gate_duty.sh`) |
| `python3 scripts/power_breakdown.py` | a sign-off run's power by unit and cell class, from its per-instance table |
| `scripts/tree_report.tcl` | clock arrivals by group and worst slack at the tree stage or global route (`DB`, `CORNER`, `ESTIMATE`) |
| `python3 scripts/boundary_compare.py` | the slack through each partition pin in two flat timing runs, against a loss limit |
| `make clock-picture` | the top's clock tree over its floorplan (`doc/images/weever_demod_clock_tree.png`) |
| `scripts/tree_probe.tcl`, `python3 scripts/tree_paths.py DIR` | clock paths of the top's worst paths, of the paths across the front-end branch's edge and of the gated registers into the loop filters, with clock arrivals by group |
| `make withdrawn` | the withdrawn-macro check on the synthesized, placed, final and hand-off netlists of both levels and of the changed top |
| `python3 scripts/scan_shift.py LEVEL` | shift simulation of every scan chain of a final netlist (`sova_partition`, `weever_demod`, `weever_demod_eco1`, `sova_partition_lp` or `weever_demod_lp`) |
| `scripts/flat_timing.sh` | both levels' netlists and parasitics from their sign-off runs timed together at each corner and mode, with the clock spread over both levels; `TOP_BUILD` and `TOP_SIGNOFF` select the changed top |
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
- `runs/`: the run table and the records of runs that decided something, among them `runs/eco1.rst`, the metal-only change of release 1.3
