Antennas across the partitions' edge: t12 to b8
===============================================

Sign-off's antenna check runs ``check_antennas`` on each level's database.
At the top it sees a partition, and inside a partition an SRAM, only
through the abstract: each pin's gate and diffusion areas, but none of the
wire inside from the pin to its gates. The kit's antenna deck, run on the
final GDS, counts that wire, but it treats a net as protected once any
diffusion is on it, however high the layer that joins the diffusion.

The check
---------

``scripts/check_antenna_gds.py`` runs a stricter copy of the kit's deck on a
final GDS, with the macros' own metal and gates. The copy is written at run
time from the kit's deck, with the three edits that the sign-off tool's
notes on the kit give ("closing", ihp-sg13g2): no net counts as protected as
a whole, a layer's piece of a net counts its metal unless a diffusion of
over 0.16 um² is joined to it on that layer or below, and the cumulative
ratio on a layer is the sum of those pieces. Every marker fails, except an
Ant.b marker of ratio 220 or less, which the same notes allow to stand
against the rule's 200, and which the check lists. A deck that does not
reach its last rule, an unread report or a missing GDS fails.

``make antenna-cases`` runs it on three small layouts that
``scripts/antenna_cases.py`` writes, each a gate with 1,000 um of Metal2:

=========  ==========================================  ==============
Case       Diode                                       Result
=========  ==========================================  ==============
bare       none                                        fails (6 markers, ratio 3,078)
high       joined only through Metal3                  fails (6 markers, ratio 3,078)
diode      joined on Metal1                            passes
=========  ==========================================  ==============

The kit's own deck passes ``high`` (0 markers) and fails ``bare`` (6),
which is the difference that the edits make. ``make antenna-top``,
``antenna-eco1`` and ``antenna-block`` run the check on the final GDS of
release 1.2's top, the changed top and the block; the release run runs the
last two.

The fault
---------

The flow's ECO stage as it stood at ``bf1837d`` was run again on this
rebuild's routed top database (its partition gave r07's sign-off figures to
the last digit, and the finished top the flow's t11 figures, +0.043 ns of
setup and +0.061 ns of hold), and finished and streamed. The check on that
GDS, at 4 threads in about 40 minutes::

    FAIL: Ant.b_Metal3 weever_demod at (1708.05, 1157.03): ratio 232.8
    FAIL: Ant.b_Metal3 weever_demod at (2122.36, 770.76): ratio 340.9
    stands: Ant.b_Metal2 sova_partition at (271.36, 189.55): ratio 204.7, at most 220
    stands: Ant.b_Metal4 sova_partition at (1508.55, 555.62): ratio 202.7, at most 220
    stands: Ant.b_Metal4 sova_partition at (1511.11, 555.62): ratio 201.3, at most 220
    antenna on .../final.gds: 20 markers fail, 28 stand

The two failing places are the gate of the first cell of ``smp_bus_data[0]``
(``hold5648``, a ``dlygate4sd3_1``) in ``u_partition_0`` and
``u_partition_3``, each flagged on both gate fingers from Metal3 to
TopMetal2. Inside the partition the net runs from the pin on Metal2 and
Metal3 for about 85 um to the delay cell. Its diode, ``port_diode_26``,
stands 11 um from the delay cell, and the router joined it through a Metal4
jumper (``final.def``: ``Metal4 ( 1661280 9240 ) ( * 19740 )``). Up to
Metal3 the delay cell's gate, 0.1092 um², so carried the partition's wire
and the top's wire on the pin with no diffusion joined, neither the diode
nor the top's driver. The partition's abstract gives that input the diode's
diffusion area on Metal2, so ``check_antennas`` passed the net at the top.

The standing markers lie inside RAM macros of the partition
(``u_trace_memory.g_half[1]`` at x = 271 um, ``u_window.u_ram_b`` at
x = 1,509 to 1,511 um, in the partition's frame), whose inputs meet no diode
of their own, and they stand in every copy of the partition. They were not
traced to their pins.

The fix
-------

``flow/partition_pin_diodes.tcl`` is a stage of the top's flow between
detailed routing and the ECO. It gives each signal input of each partition
an ``sg13g2_antennanp`` of its own at the top, on the nearest stretch of row
within 100 um of the pin that holds nothing but decap (the ECO's own
placement, now in ``flow/eco_common.tcl``), and routes the nets that gained
a diode again. The extraction and the ECO then start from that database
(``ECO_START``). The clock input is left out: its net is a leaf of the
tree, and inside the partition it meets two diodes.

Two earlier versions put the diodes in the ECO stage itself, after its
repair. Within 40 um of the pin, the spine beside ``u_partition_1``'s pins
had no room for the diode of ``cfg_addr[0]``, and the stage stopped. Within
100 um it placed them all and routed 185 nets again without a marker, but
the new wires added coupling along a front-end path,
``u_timing_loop_filter.spacing[1]`` to interpolator 1's ``offset_ahead[2]``:
the ``xor2_1`` on it went from 66 to 77 fF and from 0.87 to 1.01 ns of slew,
and the path from +0.178 to -0.050 ns (TNS -0.080 ns) in the flow's final
report. With the diodes in a stage of their own, the ECO's repair sees their
wires.

t12: release 1.2's top with the diodes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-final top-views`` at 7 threads, from t11's routed database
(equal to it, since every stage before the new one is t11's)::

    diodes: 364 diodes beside the partitions' inputs
    diodes: 170 nets to route again
    eco: routing pass 1 leaves markers on 0 nets
    eco: 6 cells added or resized
    eco: routing pass 1 leaves markers on 0 nets
    final     worst slack max 0.035, min 0.065

The diodes stand 7.3 to 66.5 um from their pins (median 21.5 um), 91 a
partition, and took out 159 decap cells. On the extracted wires with the
diodes, the ECO started at -0.101 ns (port budgets applied) and sized three
cells up and three drivers over a slew or capacitance limit; the path
above ends at +0.035 ns in the flow's final report, 8 ps below t11's
+0.043 ns.

The check on t12's GDS (``make antenna-top``, 4 threads, about 45 minutes
beside the sign-off runs)::

    stands: Ant.b_Metal3 weever_demod at (2073.41, 1061.11): ratio 202.9, at most 220
    stands: Ant.b_Metal2 sova_partition at (271.36, 189.55): ratio 204.7, at most 220
    stands: Ant.b_Metal4 sova_partition at (1508.55, 555.62): ratio 202.7, at most 220
    stands: Ant.b_Metal4 sova_partition at (1511.11, 555.62): ratio 201.3, at most 220
    antenna on build/weever_demod/final.gds: 0 markers fail, 36 stand

So ``smp_bus_data[0]`` of both partitions is mended, and the partitions'
RAM inputs stand as before. One gate of the top's own logic now stands at
202.9, at (2073.41, 1060.3 um): the net that sign-off's check fails below.

e3 and b7
~~~~~~~~~

``make eco1-final eco1-views`` mapped release 1.3's change onto t12's spare
cells and routed it in metal in three attempts, as for e2, with no held
net's wire changed and no changed net left unrouted; the flow's final report
gives +0.035 ns of setup and +0.059 ns of hold. ``make block block-views``
read it over lp13's abstract (b7).

``signoff run signoff/weever_demod_eco1.toml -j 6 --release`` on e3 and
``signoff run signoff/weever_demod_lp.toml -j 6 --release`` on b7, side by
side (about 50 minutes each, beside the GDS checks)::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: u_registers.cfg_rdata_captured[31] on Metal4 at _184890_/A2 (ratio 202.35, at most 200.00)
    FAIL  record       17 of 18 items passed
            fail excepted_endpoints: 13970, recorded as 13962 (within 0.02)
    figures: ... power_mw=200.61 ... setup_slack_ns=0.034836 hold_slack_ns=0.061312 timed_endpoints=25892 ...
    SIGNOFF FAIL weever_demod_eco1 (not signed off): 30 passed; failed: antenna, record; not applicable: rebuilt, faults

    SIGNOFF FAIL weever_demod_lp (not signed off): 30 passed; failed: antenna, record; not applicable: rebuilt, faults

b7 gave the same figures but power, 186.14 mW (b6: 186.13). Both pass
slack, frozen (13 of 13 at e3, 20 of 20 at b7, with no cell added, removed,
resized or moved in either), drc, lvs, ir, power, gatesim (24 of 24),
mutants, levels and goals. Setup is +0.035 ns (e2: +0.043) and hold +0.061
ns (e2: +0.063).

The antenna net is one that the diode stage's routing moved: t12's own
``check_antennas`` reports after the diode stage and the ECO list it, and
the stage ran no antenna repair after its routing, as the routing stage
does. The record fails on the count of endpoints under exceptions, 8 more
than e2's; the record was not renewed, since the layouts are to change
again with the antenna repair.

The GDS check on e3 (3 threads, 50 minutes) gives what it gave on t12: no
failing marker, and the same four gates standing at 201.3 to 204.7. On b7
(3 threads, about 60 minutes) it finds no failing marker either, and three
gates stand: the top's at 202.9, as in e3, and two inside the low-power
partition's RAM ``u_trace_memory.g_half[1]``'s outline (x = 85.52 and
175.44 um in the partition's frame) at 208.3 and 205.6; lp13's layout
differs from r07's inside.

t13, e4 and b8: the diode stage with antenna rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The diode stage now repeats the routing stage's antenna rounds
(``repair_routed_antennas`` and a detailed route, up to three). Rebuilt in a
clone of ``e7e0f7d`` from a copy of this build folder, so that only the
diode stage and what follows it ran again (7 threads)::

    diodes: 364 diodes beside the partitions' inputs
    diodes: 170 nets to route again
    eco: routing pass 1 leaves markers on 0 nets
    [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO ANT-0002] Found 0 net violations.
    final     worst slack max 0.035, min 0.065 (t13; e4: 0.035, 0.059)

The ECO's antenna report after it is empty. ``signoff run
signoff/weever_demod_eco1.toml --only antenna,slack,frozen,goals`` on e4 and
``signoff run signoff/weever_demod_lp.toml --only antenna,slack`` on b8::

    PASS  antenna      1 of 1 items passed
    PASS  frozen       13 of 13 items passed
    PASS  slack        39 of 39 items passed
    figures: period_ns=8.51 setup_slack_ns=0.034821 hold_slack_ns=0.061908

b8 passed antenna and slack with the same figures. The partial run's goals
judged 4 of 7 (no cell added, removed, resized or moved) and could not
judge the other three, whose figures come from checks that it left out.

Whole sign-off runs on e4 and b8, ``signoff run
signoff/weever_demod_eco1.toml -j 6 --record`` and ``signoff run
signoff/weever_demod_lp.toml -j 6 --record``, side by side with the GDS
checks below (1 h 46 min and 1 h 44 min, most of it the DRC deck)::

    PASS  antenna      1 of 1 items passed
    PASS  slack        39 of 39 items passed
    PASS  frozen       13 of 13 items passed
    PASS  drc          3 of 3 items passed, 6453 s
    PASS  goals        8 of 8 items passed
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row weever_demod_eco1:record: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=200.61 period_ns=8.51 setup_slack_ns=0.034821 hold_slack_ns=0.061908 timed_endpoints=25892 exceptions=15 excepted_endpoints=13970 ...
    SIGNOFF FAIL weever_demod_eco1 (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

b8 gave the same, with frozen 20 of 20, goals 9 of 9 and 186.14 mW. Every
check but the record passed at both, and the record failed only because
its pending row had nothing left to excuse. The runs wrote e4's and b8's
figures to ``runs/signoff.csv`` and the record rows left
``signoff/pending``. The release run rel13 (``runs/release.rst``) judges
both with the release bars.

The GDS check on e4 and b8 (``make antenna-eco1`` and ``make
antenna-block``, 2 threads each, about 50 minutes)::

    antenna on build/weever_demod_eco1/final.gds: 0 markers fail, 28 stand
    antenna on build/weever_demod_lp/final.gds: 0 markers fail, 24 stand

On e4 the standing markers are the three RAM gates of the partition that
t11 and t12 gave (201.3, 202.7 and 204.7, from Metal2 or Metal4 up to
TopMetal2); the top's gate that stood at 202.9 in t12 and e3 no longer
stands, since the diode stage's antenna round put a diode on its net. On b8
they are the two gates inside the low-power partition's RAM
``u_trace_memory.g_half[1]`` that b7 gave (205.6 and 208.3).

Release bars, flat timing and the boundary on e4 and b8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the record renewed, ``signoff run signoff/weever_demod_eco1.toml -j 7
--release`` and ``signoff run signoff/weever_demod_lp.toml -j 7 --release``
on the same layouts, side by side (about 45 minutes each)::

    PASS  antenna      1 of 1 items passed, 224 s
    PASS  slack        39 of 39 items passed, 373 s
    PASS  frozen       13 of 13 items passed, 874 s
    PASS  drc          3 of 3 items passed, 2735 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS weever_demod_eco1: 32 passed; not applicable: rebuilt, faults

    SIGNOFF PASS weever_demod_lp: 32 passed; not applicable: rebuilt, faults

The block passed frozen 20 of 20 and goals 9 of 9, with 186.14 mW. The
pending list then held the boundary row and the two ``tool:`` rows, none of
which names a check of either configuration. These layouts were built in a
clone of ``e7e0f7d`` from a copy of the build folder, not in a release run
(rel13 was stopped, ``runs/release.rst``).

Flat timing on the two runs' parasitics (``scripts/flat_timing.sh``)::

    weever_demod_eco1 (e4)
    mode   corner     setup  setup TNS      hold  failing ends boundary setup/hold
    func   slow      0.035      0.000     0.208       0     0     0.582     0.588  PASS
    func   fast      2.565      0.000     0.060       0     0     2.565     0.197  PASS
    shift  slow      1.954      0.000     0.208       0     0     4.328     0.588  PASS
    shift  fast      6.735      0.000     0.060       0     0     7.676     0.197  PASS

    weever_demod_lp (b8)
    func   slow      0.035      0.000     0.222       0     0     0.574     0.586  PASS
    func   fast      2.520      0.000     0.062       0     0     2.520     0.144  PASS
    shift  slow      1.954      0.000     0.222       0     0     4.359     0.586  PASS
    shift  fast      6.735      0.000     0.062       0     0     7.668     0.144  PASS

The worst setup through a partition pin is now ``u_partition_1/scan_in[2]``
in func mode at slow, +0.582 ns at e4 and +0.574 ns at b8; in rel12 every
such path kept +0.686 ns (e2) and +0.809 ns (b6) or more. Its input now
carries a diode and its wire. The boundary comparison
(``scripts/boundary_compare.py --before build/flat_timing_eco1 --after
build/flat_timing_lp``) gives what lp13 against b6 gave::

    PASS func slow setup: 456 pins, worst slack 0.582 -> 0.574 ns, largest loss 0.100 ns, 0 over 0.100
    FAIL func slow hold: 456 pins, worst slack 0.208 -> 0.379 ns, largest loss 0.101 ns, 2 over 0.100
         u_partition_0/scan_out[0]: 1.550 -> 1.449 ns (-0.101)
         u_partition_1/scan_out[0]: 1.282 -> 1.180 ns (-0.101)
         u_partition_3/scan_out[0]: 0.902 -> 0.804 ns (-0.099)
    PASS func fast setup: 456 pins, worst slack 2.565 -> 2.520 ns, largest loss 0.089 ns, 0 over 0.100
    PASS func fast hold: 456 pins, worst slack 0.060 -> 0.123 ns, largest loss 0.094 ns, 0 over 0.100
    boundary_compare: 2 failed

The largest setup loss, on ``smp_bus_data[16]`` of ``u_partition_0``, is
0.100 ns (0.098 ns on lp13 against b6), at the limit and not over it. The
boundary row in ``signoff/pending`` carries these figures.

``scripts/scan_shift.py`` on the two final netlists passes 9 of 9 chains at
each, 10,988 flops.

Sign-off's antenna check on t11
-------------------------------

The antenna check of sign-off 1.6d was run again on the rebuilt t11, whose
GDS the check above fails: ``signoff run signoff/weever_demod.toml --only
antenna`` in a clone whose build folder held that database::

    PASS  antenna      1 of 1 items passed, 104 s
            pass nets: 0 nets break an antenna rule

Its log shows ``check_antennas`` on that database with 0 net and 0 pin
violations. So the GDS check stays the stand-in for what sign-off does not
see, and its two rows in ``signoff/pending`` stay ``tool:`` rows.

What is not covered
-------------------

- The partitions' RAM inputs have no diode of their own. Gates inside the
  RAMs stand at up to 208.3 (b8), under the 220 that may stand and over the
  rule's 200.
- The top's gates that the partitions drive have no diode of their own. The
  GDS check fails none of them on e4 or b8, and none stands.
- The partition's abstract gives each input the area of its diode on the
  pin's layer, however high the diode is joined inside, so
  ``check_antennas`` at the top counts diffusion that the GDS check does
  not.
