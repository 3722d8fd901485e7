Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slack is at the slow corner with 5% derates and the 255 ps setup
uncertainty, on ideal clocks before the clock tree and propagated after it.
Hold is at the fast corner. Overflow is the placer's estimate (share of
overflowed tiles) for runs that end at placement, and the global router's
for the others. DRC counts KLayout's markers in the sign-off run. A dash
means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - p01
     - ``sova_partition``, ``MF_TAPS`` 8, 1,840 x 840 um
     - global placement
     - +0.748
     - 0
     - not reported
     - 6.5% of tiles
     - -
     - 834,207 (54%)
     - *p01 and p02: partition placement*
   * - p02
     - ``sova_partition``, ``MF_TAPS`` 6, 1,840 x 768 um
     - global placement
     - +0.716
     - 0
     - -0.303 (no hold repair yet)
     - 7.4% of tiles
     - -
     - 754,820 (54.2%)
     - *p01 and p02: partition placement*
   * - m01
     - both levels, sign-off ``mutants``
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - *m01 and m02: mutants* (top 24/30, partition 22/30)
   * - m02
     - both levels, sign-off ``mutants``, bench with 12 runs
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - *m01 and m02: mutants* (top 24/30, partition 22/30)
   * - c01
     - both levels, sign-off ``coverage``, bench with 12 runs
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - lines 99.5% and branches 99.1% (top), 99.4% and 99.2% (partition)
   * - t01
     - ``weever_demod``, 3,830.40 x 1,927.80 um, partitions by their placed views
     - global placement
     - -0.418
     - -1.034
     - -0.19 (no hold repair yet)
     - not reported
     - -
     - own area 56.4% after placement
     - *t01: top placement*
   * - m03
     - both levels, sign-off ``mutants``, bench with ``blend`` and ``apb_ratio``
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - *m01 and m02: mutants*, section m03 (top 27/30, partition 24/30)
   * - r01
     - ``sova_partition``, hold margin 0.03 ns
     - routed
     - +0.747
     - 0
     - -0.147
     - none
     - -
     - 56%
     - *r01 to r03: partition routing*
   * - r02
     - ``sova_partition``, hold margin 0.15 ns and ECO, sign-off run
     - GDS
     - +0.713 (sign-off)
     - 0
     - +0.055 (sign-off)
     - none
     - 490
     - 56.2%
     - *r01 to r03: partition routing*
   * - r03
     - ``sova_partition``, rows 5 um off the macros' sides, sign-off run
     - GDS
     - +0.667 (sign-off)
     - 0
     - +0.090 (sign-off)
     - none
     - 0
     - 56.2%
     - *r01 to r03*; one antenna net after the ECO
   * - r04
     - ``sova_partition``, ECO with antenna rounds, sign-off runs r04 and r05
     - GDS
     - +0.667 (sign-off)
     - 0
     - +0.090 (sign-off)
     - none
     - 0
     - 56.2%
     - every check passes but mutants; see the README
   * - t02
     - ``weever_demod``, test controls free in the flow
     - global route
     - -0.522 after the tree
     - -
     - -
     - -
     - -
     - -
     - *t02 to t05: top routing*
   * - t03
     - ``weever_demod``, ``test_mode`` held, chain 8 on ``pclk``
     - clock tree
     - -0.448
     - -
     - -
     - -
     - -
     - -
     - *t02 to t05*
   * - t04
     - ``weever_demod``, scan enable timed from the clock edge
     - global route
     - -0.044 after the tree
     - -
     - -
     - cleared
     - -
     - -
     - *t02 to t05*; DPL-0036
   * - t05
     - ``weever_demod`` on partition r03's views, r04's from the ECO on, ECO by sizing
     - GDS
     - -0.630 (flow)
     - -1.315 (flow)
     - +0.112 (flow)
     - none
     - see README
     - own area, see README
     - *t02 to t05*
   * - r06
     - ``sova_partition`` rebuilt, reset bench added
     - sign-off
     - +0.667
     - 0
     - +0.090
     - none
     - 0
     - 322,071 (56.2%)
     - *r06: the partition signed off*; SIGNOFF PASS
   * - t06
     - ``weever_demod`` on r06's views, 1.5 x wire capacitance, two-pass repair
     - sign-off
     - -0.138
     - -0.363
     - +0.076
     - none
     - 0
     - 843,703 (63.5%)
     - *t06*; SIGNOFF FAIL on a stale DRC row
   * - t06e
     - t06's routed database, ECO with port buffers and drive buffers
     - sign-off
     - +0.233
     - 0
     - +0.074
     - none
     - 0
     - 845,082 (63.6%)
     - *t06e*; SIGNOFF OPEN on equiv and rtl
   * - t07
     - ``weever_demod``, lockup latches in the RTL
     - global route
     - -0.357 after the tree
     - -
     - -
     - -
     - -
     - -
     - *t07*; DPL-0036
   * - r06b
     - r06's layout signed off again with the die-area goal and the APB protocol monitor in the bench
     - sign-off
     - +0.667
     - 0
     - +0.090
     - none
     - 0
     - 322,071 (56.2%)
     - *r06b* in ``runs/partition_route.rst``; SIGNOFF PASS, 29 checks
   * - t08
     - ``weever_demod`` from the frozen RTL, fitted wire figures, repair cells moved off macros
     - sign-off, stopped after 21 checks
     - +0.126
     - 0
     - +0.145
     - none
     - 0
     - 61.0% of the own area
     - *t08*; electrical failed on ``test_mode`` slew
   * - t08f
     - t08's routed database, ECO buffering ``test_mode`` halfway to its loads
     - sign-off
     - +0.126
     - 0
     - +0.124
     - none
     - 0
     - 803,340 (61.0% of the own area)
     - *t08f: sign-off*; SIGNOFF PASS, 30 checks
   * - t09
     - t08's routed database, ECO with setup size-up at the top, 7 threads
     - sign-off with the release bars
     - +0.334
     - 0
     - +0.124
     - none
     - 0
     - 803,346 (61.0% of the own area)
     - *t09* in ``runs/top_route.rst``; all checks pass but ``record`` (t08f's setup figure); flat timing passes
   * - r06c
     - r06's layout, repeated from a clean clone, with the release bars
     - sign-off with the release bars
     - +0.667
     - 0
     - +0.090
     - none
     - 0
     - 322,071 (56.2%)
     - *r06c* in ``runs/partition_route.rst``; mutants 24 of 30 against 85%
   * - rel3
     - release run, ``make signoff`` from a clean clone of ``26a1101``; layouts equal to r06 and t09
     - sign-off with the release bars, both levels
     - partition +0.667, top +0.334
     - 0
     - partition +0.090, top +0.124
     - none
     - 0
     - partition 322,071 (56.2%); top 803,346 (61.0% of the own area)
     - *rel3* in ``runs/release.rst``; partition FAIL on mutants (25 of 30 against 85%), top FAIL on levels only
   * - r06d
     - r06's layout, the partition's own bench as its main bench
     - sign-off, whole run
     - +0.667
     - 0
     - +0.090
     - none
     - 0
     - 322,071 (56.2%)
     - *r06d* in ``runs/partition_route.rst``; SIGNOFF PASS, mutants 28 of 30 and 18 of 20
   * - rel4
     - release run, ``make signoff`` from a clean clone of ``7189371``; layouts equal to r06 and t09
     - sign-off with the release bars, both levels
     - partition +0.667, top +0.334
     - 0
     - partition +0.090, top +0.124
     - none
     - 0
     - partition 322,071 (56.2%); top 803,346 (61.0% of the own area)
     - *rel4* in ``runs/release.rst``; partition PASS, top FAIL on the record of its power only
   * - rel5
     - release run, ``make signoff`` from a clean clone of ``258fc44``; layouts equal to r06 and t09
     - sign-off with the release bars, both levels
     - partition +0.667, top +0.334
     - 0
     - partition +0.090, top +0.124
     - none
     - 0
     - partition 322,071 (56.2%); top 803,346 (61.0% of the own area)
     - *rel5* in ``runs/release.rst``; SIGNOFF PASS at both levels, every own check passes
   * - r07
     - ``sova_partition``, spare cells, decap before detailed routing, ``scan_en`` timed in shift
     - sign-off, whole run
     - +0.700
     - 0
     - +0.070
     - none
     - 0
     - 326,264 (56.5%)
     - *r07* in ``runs/partition_route.rst``; SIGNOFF PASS, 29 checks, the kit's extra DRC rules included
   * - t10
     - ``weever_demod`` on r07, spare cells, decap, ``scan_en`` timed in shift, ECO placing ``test_mode``'s buffer in decap space
     - sign-off, whole run
     - +0.223
     - 0
     - +0.100
     - none
     - 0
     - 815,883 (61.7% of the own area)
     - *t10* in ``runs/top_route.rst``; SIGNOFF PASS, 30 checks, the kit's extra DRC rules included; flat timing passes
   * - rel6
     - release run, ``make signoff`` from a clean clone of ``bb87780`` in a folder without the locked limits; partition equal to r07
     - partition sign-off with the release bars; stopped in the top's build
     - partition +0.700
     - 0
     - partition +0.070
     - none
     - 0
     - partition 326,264 (56.5%)
     - *rel6* in ``runs/release.rst``; the lock check found no locked limits (``N/A lock``), so the run was stopped
   * - rel7
     - release run of 1.1, ``make signoff`` from a clean clone of ``bb87780``; layouts equal to r07 and t10
     - sign-off with the release bars, both levels
     - partition +0.700, top +0.223
     - 0
     - partition +0.070, top +0.100
     - none
     - 0
     - partition 326,264 (56.5%); top 815,883 (61.7% of the own area)
     - *rel7* in ``runs/release.rst``; SIGNOFF PASS at both levels, every own check passes
   * - r07 (0.1.4)
     - ``sova_partition``, r07's layout, sign-off on the kit's cell Liberty revision 0.1.4
     - sign-off, whole run
     - +0.686
     - 0
     - +0.060
     - none
     - 0
     - 326,264 (56.5%)
     - *r07 on the kit's cell Liberty* in ``runs/partition_route.rst``; SIGNOFF PASS, 30 checks, and again with ``--record`` (29 checks)
   * - t10 (0.1.4)
     - ``weever_demod``, t10's layout, sign-off on revision 0.1.4
     - sign-off, whole run
     - +0.005
     - 0
     - +0.061
     - none
     - 0
     - 815,878 (61.7% of the own area)
     - *t10 on the kit's cell Liberty* in ``runs/top_route.rst``; every check passes but ``record``, whose setup figure was 0.1.3's
   * - a1 to a7
     - ``weever_demod``, front-end branch attempts on t10's placement
     - clock tree; 2b and t11's tree also global route
     - -0.426 to +0.044 at the tree
     - -1.595 to 0
     - 11 to 709 hold cells
     - 2b and 3: none
     - -
     - -
     - *Front-end clock branch* in ``runs/top_route.rst``; attempt 3 taken
   * - t11
     - ``weever_demod`` on r07, front-end branch (attempt 3), ECO placing every cell within 20 um and sizing drivers over a slew or capacitance limit
     - sign-off, whole run
     - +0.043
     - 0
     - +0.066
     - none
     - 0
     - 800,003 (60.8% of the own area)
     - *t11* in ``runs/top_route.rst``; SIGNOFF PASS, 30 checks, the kit's extra DRC rules included
   * - rel8
     - release run of 1.2, ``make signoff`` from a clean clone of ``ea72a1f`` (brought to ``377fefd`` before its sign-off steps); layouts equal to r07 and t11
     - sign-off with the release bars, both levels
     - partition +0.686, top +0.043
     - 0
     - partition +0.060, top +0.066
     - none
     - 0
     - partition 326,264 (56.5%); top 800,003 (60.8% of the own area)
     - *rel8* in ``runs/release.rst``; SIGNOFF PASS at both levels, every own check passes, 5,264 s
   * - e1
     - ``weever_demod_eco1``, first spare mapping of release 1.3 on t11's final database
     - sign-off without function and decks
     - +0.043
     - 0
     - +0.063
     - none
     - -
     - 800,003 (t11's cells)
     - *Mapping* in ``runs/eco1.rst``; electrical fails on five nets tapped at fanout 8; power and IR drop stopped when the partial run's workload simulation did not find the patched cases (both pass in e2); the other 19 checks pass
   * - e2
     - ``weever_demod_eco1``, release 1.3: 24 spare cells, 68 nets routed on Metal2 to Metal4 in three attempts, Via4 and above held
     - sign-off, whole run
     - +0.043
     - 0
     - +0.063
     - none
     - 0
     - 800,003 (t11's cells)
     - ``runs/eco1.rst``; SIGNOFF PASS, 31 checks, the kit's extra DRC rules included; frozen 12 of 12 with no cell added, removed, resized or moved
   * - rel9
     - release run of 1.3, ``make signoff`` from a clean clone of ``5ce7df5``; layouts equal to r07, t11 and e2
     - sign-off with the release bars, partition, frozen top and changed top
     - partition +0.686, tops +0.043
     - 0
     - partition +0.060, frozen top +0.066, changed top +0.063
     - none
     - 0
     - partition 326,264 (56.5%); tops 800,003 (60.8% of the own area)
     - *rel9* in ``runs/release.rst``; SIGNOFF PASS at all three, every own check passes, 6,975 s
   * - lp1
     - ``sova_partition_lp``: clock gates, release 1.3's pin cells, leaves of 6 flops on ``sg13g2_buf_4``, power recovery
     - clock tree, judged there
     - +0.443 (flow)
     - 0
     - +0.118 (flow)
     - -
     - -
     - -
     - ``runs/power.rst``; arrivals 0.16 to 0.23 ns later than release 1.3's, not routed
   * - lp2
     - ``sova_partition_lp``: tree of ``sg13g2_buf_8`` on a ``sg13g2_buf_16`` root, gates driving their flops alone
     - clock tree, judged there
     - +0.443 (flow)
     - 0
     - +0.118 (flow)
     - -
     - -
     - -
     - ``runs/power.rst``; gated flops at 0.49 ns of slew, not routed
   * - lp3
     - ``sova_partition_lp``: all-``sg13g2_buf_8`` tree with two buffers behind the pin (trial T3), power recovery
     - sign-off
     - +0.646
     - 0
     - +0.080
     - none
     - 0
     - 325,304 (56.5%)
     - ``runs/power.rst``; 31.70 mW; passes but for the record; pins lose up to 0.77 ns
   * - lp4
     - ``sova_partition_lp``: lp3 without power recovery, scan chain ends and output buffers as release 1.3's
     - sign-off timing only
     - +0.754
     - 0
     - -0.022
     - none
     - -
     - -
     - ``runs/power.rst``; RAM output at 67.7 fF; pins lose up to 0.94 ns
   * - lp5
     - ``sova_partition_lp``: lp4 with ``repair_design`` and a 0.12 ns hold margin in the ECO
     - final (flow)
     - +0.156 (flow)
     - 0
     - +0.121 (flow)
     - none
     - -
     - -
     - ``runs/power.rst``; weak fanout buffers in the reset tree, not signed off
   * - lp6
     - ``sova_partition_lp``: whole pin chains held, boundary clock arrival, ECO hold margin 0.12 ns and RAM output buffer
     - sign-off
     - +0.777
     - 0
     - +0.121
     - none
     - 0
     - 327,394 (56.6%)
     - ``runs/power.rst``; SIGNOFF PASS, 31.77 mW; earliest arrival 0.147 ns ahead of release 1.3's
   * - lp7
     - ``sova_partition_lp``: lp6 with the ECO's clock floor
     - sign-off, ``--record``
     - +0.777
     - 0
     - +0.120
     - none
     - 0
     - 327,505 (56.6%)
     - ``runs/power.rst``; SIGNOFF PASS, 30 checks, 31.82 mW; latency within 0.1 ns
   * - b1
     - ``weever_demod_lp``: release 1.3's changed top read over lp7's abstract (``flow/block_lp.tcl``)
     - sign-off, ``--record``
     - +0.043
     - 0
     - +0.063
     - none
     - 0
     - 800,003 (60.8% of the own area)
     - ``runs/power.rst``; SIGNOFF PASS, 31 checks, 185.27 mW; frozen 20 of 20, no cell or net changed
   * - lp8
     - ``sova_partition_lp``: lp7 with the other registers near the ports held at release 1.3's places
     - sign-off timing and power
     - +0.613
     - 0
     - +0.126
     - none
     - -
     - -
     - ``runs/power.rst``; 31.79 mW; 12 pins lose more than 0.1 ns, ``rst_n`` 0.744 ns
   * - lp9
     - ``sova_partition_lp``: lp8 with port budgets on ``rst_n``, ``window_start`` and ``smp_bus_valid`` and the pin chains' nets in release 1.3's global route guides
     - sign-off, ``--record``
     - +0.826
     - 0
     - +0.126
     - none
     - 0
     - 327,260 (56.6%)
     - ``runs/power.rst``; SIGNOFF PASS, 30 checks, 31.79 mW; latency within 0.1 ns; 10 pins lose more than 0.1 ns, up to 0.281 ns
   * - b2
     - ``weever_demod_lp``: release 1.3's changed top read over lp9's abstract (``flow/block_lp.tcl``)
     - sign-off, ``--record``
     - +0.043
     - 0
     - +0.063
     - none
     - 0
     - 800,003 (60.8% of the own area)
     - ``runs/power.rst``; SIGNOFF PASS, 31 checks, 185.15 mW; frozen 20 of 20, no cell or net changed
   * - rel10
     - release run of 1.4, ``make signoff`` from a clean clone of ``1b31365``; layouts equal to r07, t11, e2, lp9 and b2
     - sign-off with the release bars, partition, changed top, low-power partition and block
     - partition +0.686, low-power partition +0.826, tops +0.043
     - 0
     - partition +0.060, low-power partition +0.126, tops +0.063
     - none
     - 0
     - low-power partition 327,260 (56.6%); block 800,003 (60.8% of the own area)
     - *rel10* in ``runs/release.rst``; SIGNOFF PASS at all four; 35 of 36 steps, the boundary comparison fails; 8,494 s
   * - lp10
     - ``sova_partition_lp``: lp9 with release 1.3's routed wires on the pin chains' nets whose pins are release 1.3's (237 of 317 kept as copied) and a delay cell behind the reset's port buffer in the ECO
     - sign-off, ``--record``
     - +0.826
     - 0
     - +0.125
     - none
     - 0
     - 327,242 (56.6%)
     - ``runs/power.rst``; SIGNOFF PASS, 30 checks, 31.79 mW; latency within 0.1 ns; 6 pins lose more than 0.1 ns, up to 0.179 ns, none in hold
   * - b3
     - ``weever_demod_lp``: release 1.3's changed top read over lp10's abstract (``flow/block_lp.tcl``)
     - sign-off, ``--record``
     - +0.043
     - 0
     - +0.063
     - none
     - 0
     - 800,003 (60.8% of the own area)
     - ``runs/power.rst``; SIGNOFF PASS, 31 checks, 185.14 mW; frozen 20 of 20, no cell or net changed
   * - rel11
     - release run of 1.4 on lp10, ``make signoff`` from a clean clone of ``dc1d751``; layouts equal to r07, t11, e2, lp10 and b3
     - sign-off with the release bars, partition, changed top, low-power partition and block
     - partition +0.686, low-power partition +0.826, tops +0.043
     - 0
     - partition +0.060, low-power partition +0.125, tops +0.063
     - none
     - 0
     - low-power partition 327,242 (56.6%); block 800,003 (60.8% of the own area)
     - *rel11* in ``runs/release.rst``; SIGNOFF PASS at all four; 35 of 36 steps, the boundary comparison fails (6 pins); 7,709 s
   * - lp11
     - ``sova_partition_lp``: lp10 with release 1.3's scan successors for the output registers, the ports' diodes fixed at release 1.3's places before legalization, and the tracks beside the copied wires kept empty while the nets around them route; hold repair kept the nets that drive kept cells (its first run stopped at global route on RSZ-3009)
     - sign-off, ``--record``
     - +0.814
     - 0
     - +0.121
     - none
     - 0
     - 326,692
     - ``runs/power.rst``; SIGNOFF PASS, 30 checks, 32.02 mW; 295 of 317 chain nets copied; 3 pins lose more than 0.1 ns in flat timing (b4), up to 0.152 ns
   * - b4
     - ``weever_demod_lp`` over lp11's abstract
     - sign-off, ``--record``
     - +0.043
     - 0
     - +0.063
     - none
     - 0
     - 800,003 (60.8% of the own area)
     - ``runs/power.rst``; SIGNOFF PASS, 31 checks, 186.08 mW; frozen 20 of 20
   * - lp12
     - ``sova_partition_lp``: lp11 with hold repair leaving out the output ports behind kept cells alone, and the tracks beside the copied wires open where release 1.3 had another net's wire
     - sign-off, ``--record``
     - +0.809
     - 0
     - +0.123
     - none
     - 0
     - 326,752
     - ``runs/power.rst``; SIGNOFF PASS, 30 checks, 32.04 mW; 4 pins lose more than 0.1 ns in flat timing (b5), up to 0.197 ns (``scan_in[3]``, a net that the ECO rerouted beside its copied wire)
   * - b5
     - ``weever_demod_lp`` over lp12's abstract
     - sign-off, ``--record``
     - +0.043
     - 0
     - +0.063
     - none
     - 0
     - 800,003 (60.8% of the own area)
     - ``runs/power.rst``; SIGNOFF PASS, 31 checks, 186.14 mW; frozen 20 of 20
   * - lp13
     - ``sova_partition_lp``: lp12 with the keep-outs held through the ECO's routes; placement, tree and global route byte-equal to lp12's
     - sign-off, ``--record``
     - +0.809
     - 0
     - +0.123
     - none
     - 0
     - 326,757 (56.5%)
     - ``runs/power.rst``; SIGNOFF PASS, 30 checks, 32.04 mW; latency within 0.1 ns; skew 0.168 ns
   * - b6
     - ``weever_demod_lp`` over lp13's abstract
     - sign-off, ``--record``
     - +0.043
     - 0
     - +0.063
     - none
     - 0
     - 800,003 (60.8% of the own area)
     - ``runs/power.rst``; SIGNOFF PASS, 31 checks, 186.13 mW; frozen 20 of 20, no cell or net changed; typical and fast partition views lp10's, left in the build folder (as in b4 and b5)
   * - rel12
     - release run of 1.4 on lp13, ``make signoff`` from a clean clone of ``07f2f02``; layouts equal to r07, t11, e2, lp13 and b6
     - sign-off with the release bars, partition, changed top, low-power partition and block
     - partition +0.686, low-power partition +0.809, tops +0.043
     - 0
     - partition +0.060, low-power partition +0.123, tops +0.063
     - none
     - 0
     - low-power partition 326,757 (56.5%); block 800,003 (60.8% of the own area)
     - *rel12* in ``runs/release.rst``; SIGNOFF PASS at all four; 35 of 36 steps, the boundary comparison fails (1 pin, 1 ps over); 9,336 s
   * - t12
     - ``weever_demod``, t11's routed database with a diode beside each of the partitions' 364 signal inputs, their 170 nets routed again, then t11's ECO
     - final database and GDS, flow's report
     - +0.035 (flow)
     - 0
     - +0.065 (flow)
     - -
     - -
     - -
     - *t12* in ``runs/antenna.rst``; the GDS antenna check passes (4 gates stand at 201.3 to 204.7); ``check_antennas`` fails ``u_registers.cfg_rdata_captured[31]`` (202.35 on Metal4)
   * - e3
     - ``weever_demod_eco1`` on t12: release 1.3's change in metal, three attempts
     - sign-off with the release bars
     - +0.035
     - 0
     - +0.061
     - none
     - 0
     - 801,990
     - ``runs/antenna.rst``; SIGNOFF FAIL, 30 passed, antenna (the same net) and record (endpoints under exceptions 13,970 against 13,962) failed; frozen 13 of 13; 200.61 mW; the GDS antenna check passes (4 gates stand)
   * - b7
     - ``weever_demod_lp``, e3 over lp13's abstract
     - sign-off with the release bars
     - +0.035
     - 0
     - +0.061
     - none
     - 0
     - 801,990
     - ``runs/antenna.rst``; SIGNOFF FAIL, 30 passed, antenna and record failed as in e3; frozen 20 of 20; 186.14 mW
   * - t13
     - ``weever_demod``, t12 with the diode stage's antenna rounds (one diode more)
     - final database and GDS, flow's report
     - +0.035 (flow)
     - 0
     - +0.065 (flow)
     - -
     - -
     - -
     - *t13, e4 and b8* in ``runs/antenna.rst``; ``check_antennas`` after the diode stage and the ECO: 0 nets
   * - e4, b8
     - ``weever_demod_eco1`` on t13, and ``weever_demod_lp`` over lp13's abstract
     - whole sign-off with ``--record``, then with the release bars
     - +0.035
     - 0
     - +0.062
     - none
     - 0
     - 801,994
     - ``runs/antenna.rst``; with ``--record`` 31 checks pass at each, the record failing only on its pending row, which left; with the release bars SIGNOFF PASS, 32 checks each; frozen 13 of 13 and 20 of 20; 200.61 and 186.14 mW; the GDS antenna check passes (3 and 2 gates stand, all inside RAMs); flat timing passes, the boundary comparison fails on ``scan_out[0]`` (0.101 ns)
   * - rel13
     - release run, ``make signoff`` from a clean clone of ``8849bf6``; stopped in the top's detailed routing
     - partition to GDS and views, its sign-off with the release bars
     - partition +0.686
     - 0
     - partition +0.060
     - none
     - 0
     - partition 326,264
     - *rel13* in ``runs/release.rst``; partition byte-equal to r07, SIGNOFF PASS, 30 checks; stopped after 2 h 17 min, no figure of the tops
