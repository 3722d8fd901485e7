e1 and e2: the metal-only change of release 1.3
===============================================

Release 1.3 adds the ``STATUS`` loop-limit bits and ``ID`` 0x57440002 to
release 1.2's top without a new layout. The ECO starts from
``build/weever_demod/final.odb`` of t11, the database that release 1.2's
sign-off judged, and uses only the spare groups that t11 placed. Sign-off of
the changed top is ``signoff/weever_demod_eco1.toml``.

Mapping
-------

``eco/spare_map.py`` simulates t11's final netlist on 2,048 random register
values and keeps each net whose function is one of the new logic's inputs.
The clamp condition of each loop filter has no net of its own: synthesis
split it into a negative and a positive clamp, each ANDed with the step and
the loop enable, so each flag is one AOI of those two nets' inverted copies
and of the inverted step-and-enable net. The read path takes the decode of a
local read, ``access_addr[4]`` and ``access_addr[3:2] = 2``, and the inverted
decode of an ``ID`` read, all found the same way. Nets with shapes on Metal5
or above, and nets already at the fanout limit of 8, are passed over, and of
the rest the nearest to the spare group is taken.

=====================  ====================================================
New logic              Spare cells (group)
=====================  ====================================================
timing flag            ``a21oi_2`` and flop (74), beside the timing loop
carrier flag           ``a21oi_2`` and flop (75), beside the carrier loop
timing limit bit       ``nand2_2``, ``a21oi_2``, ``inv_4`` and flop (72)
carrier limit bit      ``nand2_2``, ``a21oi_2``, ``inv_4`` and flop (73)
read decode            ``nor2_2`` (72), ``nand2_2`` and ``inv_4`` (47),
                       ``inv_4`` (48)
``read_data[0]``       ``nor2_2`` (73), ``inv_4`` (71)
``read_data[1]``       ``a21oi_2`` (47), ``nand2_2`` (48), ``inv_4`` (46)
``read_data[2]``       ``a21oi_2`` (48), ``nand2_2`` (71), ``inv_4`` (49)
=====================  ====================================================

That is 24 of the 560 spare cells, in 9 of the 80 groups. Each cell's
distance to the frozen cells that its nets reach is in
``build/weever_demod_eco1/spare_map.log`` (from 3.8 um, the flops' own scan
neighbours, to 268 um, the ``STATUS`` decode's address tap). Before any
layout step the script compares the patched netlist's next-state functions
of the four new flops, ``read_data[7:0]``, ``status_overflow`` and
``access_done`` with the resynthesized patch on random patterns. All
fourteen agree.

A first mapping (e1) tapped five nets that already had eight loads.
Sign-off's electrical check of e1 failed on them::

    fail fanout/func/slow_1p08V_125C: 5 pins over; worst place15908/X 9 (at most 8), place15965/X 9 (at most 8)
    fail fanout/shift/slow_1p08V_125C: 6 pins over; ...

The script now passes over a net at the limit. It took the other copies of
the carrier loop's clamp terms, other reset nets and another scan link, and
e2 passes electrical 19 of 19. A mapping before e1 used ``mux2_2`` cells.
Every ``mux2_2`` of the top is a spare, so no routed cell lends its output
an access point, and the router stopped on their nets (DRT-0218, a guide not
connected to the design). e1 and e2 use no multiplexer.

Routing
-------

``eco/metal_eco.py`` connects the plan's 85 pins, 24 new nets among them,
and removes the wires of every net whose pins changed. Every other net with
a wire becomes a special net whose wire is copied into special wiring, and
its own wire is detached for the length of the route. The router thus sees
fixed metal and routes only the changed nets, on Metal2 to Metal4, from the
access points that the flow's router chose. The spares' outputs, never
routed, take the access point of the same pin of another cell with that
master and access pattern. Afterwards the special wiring goes, the wires are
attached again and compared shape by shape with the start.

Two findings shaped the stage:

- The router's own pin access, run with the held nets special, crashed when
  it wrote the access points back (``drt::io::Writer::updateDbAccessPoints``,
  signal 11), so the router runs with ``-no_pin_access``.
- A run without detaching showed 58,844 held nets with a changed wire and
  the kept layers changed: the router rewrites the wires of special nets.
  Detached, none changes.

Where the router cannot clear a held wire next to a new pin, the attempt
lists that net and ends, and the next attempt starts again from the start
database with the net rerouted as well, provided it has no shape above
Metal4. e2 took three attempts:

=======  ==========  ===========================================
Attempt  Violations  Nets released for the next
=======  ==========  ===========================================
1        2           ``_089544_``, ``_090180_`` (Metal2 spacing)
2        1           ``net19587``
3        0           none
=======  ==========  ===========================================

In all, 68 nets were routed: the 24 new ones, 41 whose pins changed (the
tapped nets, the old next values of ``read_data[2:0]``, the scan links, the
resets and the spares' tie nets) and the 3 released neighbours. Their wires
are 8,682 um long (Metal2 2,247 um, Metal3 5,338 um, Metal4 1,095 um) with 923
vias. Before the change, 39 of the 44 existing ones lay on Metal2 and Metal3
alone and 5 reached Metal4. The stage took 8 minutes over its three attempts on 7
threads.

==========================  ========================================
Layers                      State
==========================  ========================================
Metal1 to Metal4, Via1 to   changed: the routed nets' wires, vias
Via3                        and via landings
Via4, Metal5, TopVia1,      unchanged, by the stage's own comparison
TopMetal1, TopVia2,         and sign-off's ``[frozen]`` layers
TopMetal2
base layers                 unchanged (``[frozen]`` base_layers)
==========================  ========================================

Scan
----

Each new flop joins the nearest chain between two ``clk`` flops, so that
full scan holds without a new lockup latch. The finish stage counts chain 6
at 1,362 flops (1,361 in t11) and chain 7 at 1,368 (1,365), the other chains
unchanged.

=========================  ====================================================
New flop                   Between
=========================  ====================================================
timing flag (74)           ``u_distributor.word_count[0]`` and
                           ``u_apb_active_sync.stage[1]``
carrier flag (75)          ``u_carrier_nco.base[5]`` and
                           ``u_carrier_loop_filter.phase_step[5]``
timing limit bit (72)      ``u_registers.read_data[11]`` and
                           ``u_handshake.access_wdata[0]``
carrier limit bit (73)     ``u_reorder.window_count[12]`` and
                           ``u_registers.cfg_rdata_captured[15]``
=========================  ====================================================

Timing
------

``eco/new_paths.sh`` times the new paths on e2's sign-off netlist and
parasitics, with the constraints that sign-off wrote for each mode and
corner (``eco/new_paths.tcl``). Setup and hold slack in ns, worst path into
each endpoint:

.. list-table::
   :header-rows: 1

   * - Endpoint (func)
     - Slow setup / hold
     - Typical setup / hold
     - Fast setup / hold
   * - timing flag, from the integral shift through the adder
     - +0.259 / +0.744
     - +3.278 / +0.432
     - +4.993 / +0.247
   * - carrier flag
     - +0.960 / +1.225
     - +3.738 / +0.713
     - +5.279 / +0.414
   * - timing limit bit, from ``write_status`` and the flag
     - +6.827 / +0.573
     - +7.365 / +0.277
     - +7.678 / +0.113
   * - carrier limit bit
     - +6.796 / +0.547
     - +7.360 / +0.261
     - +7.680 / +0.102
   * - ``read_data[0]``
     - +1.605 / +1.433
     - +4.362 / +0.821
     - +5.909 / +0.440
   * - ``read_data[1]``
     - +1.852 / +1.210
     - +4.534 / +0.695
     - +6.014 / +0.417
   * - ``read_data[2]``
     - +1.237 / +1.472
     - +4.145 / +0.833
     - +5.767 / +0.496

In shift mode the new scan links have 38.5 ns or more of setup and at least
+0.063 ns of hold at every corner. The tightest is the carrier flag's link
into ``u_carrier_loop_filter.phase_step[5]``, 5 um from it on the same
leaf, which is now the top's worst hold path (+0.063 ns at the fast corner,
in both modes, against +0.066 ns in t11). The timing flag's setup path runs
from the integral shift through the adder to the clamp terms and leaves
+0.259 ns at the slow corner, so the flag takes the clamp condition directly
and the bit keeps the latency that the specification gives.

The three worst paths of each mode in sign-off's own reports, t11 against
e2 (slack in ns):

.. list-table::
   :header-rows: 1

   * - Mode and check
     - t11 (release 1.2)
     - e2 (release 1.3)
   * - func setup, slow
     - +0.043, +0.066, +0.104 (interpolators 1, 1 and 4)
     - +0.043, +0.065, +0.104 (the same endpoints)
   * - func hold, fast
     - +0.066, +0.068, +0.068 (``phase_coef`` registers)
     - +0.063 (``phase_step[5]``), +0.066, +0.068
   * - shift setup, slow
     - +1.940, +1.940, +1.941 (``u_recorder.west_data``)
     - +1.940, +1.940, +1.941 (the same)
   * - shift hold, fast
     - +0.066, +0.068, +0.068 (``phase_coef`` registers)
     - +0.063 (``phase_step[5]``), +0.066, +0.068

Sign-off
--------

e2 is ``signoff run signoff/weever_demod_eco1.toml -j 8 --record`` on the
changed top: SIGNOFF PASS with 31 checks (rebuilt, faults and record not
applicable), 41 minutes of wall time, the kit's extra DRC rules included.

- frozen 12 of 12: ports, pins, pin order, outline, placement, base layers
  and clock tree unchanged, and Metal5, TopVia1, TopMetal1, TopVia2 and
  TopMetal2 unchanged. Figures: cells added, removed, resized and moved 0,
  nets rerouted 68. Via4 was added to the kept layers after e2. A probe
  with every routing layer listed passes Via4 and fails Metal1 to Metal4
  and Via1 to Via3, with 55, 68, 67 and 26 changed nets on Metal1, Metal2,
  Metal3 and Metal4.
- equiv 6 of 6 against the resynthesized patch, and rtl 6 of 6 against the
  patched RTL.
- bench 16 of 16, gatesim 24 of 24 (the new tests on the final netlist
  too), coverage 99.55% of lines and 99.15% of branches, mutants 27 of 30
  and 18 of 20. No mutant of the default draw lies in the new logic, and
  the five survivors are elsewhere.
- electrical 19 of 19, clocks 16 of 16, slack 39 of 39 (setup +0.043 ns,
  hold +0.063 ns), power 200.6 mW (t11: 200.6 mW), IR and the rest as t11.
- The own checks on e2 pass: scan shift 9 of 9 chains (10,988 flops),
  four-state reset on the patched copy (908,463 checks, ``ID`` read
  0x57440002), DLY pins, physical report at both corners (own area 60.8%),
  and flat timing (func setup +0.043 ns at slow, hold +0.060 ns at fast,
  shift setup +1.940 ns). The hand-off's read-back passes, 48 slacks within
  2 ps in 20 sessions.

Sign-off's mutant draw cannot be aimed at a module, so two more draws
probed the patched RTL (``signoff run signoff/weever_demod_eco1.toml --only
mutants --seed N``). Seed 2 passes (28 of 30 and 20 of 20) with no mutant in
the new logic. Seed 3 passes (27 of 30 and 14 of 20) and draws one there,
``integral_clamped`` of the carrier loop filter inverted, which the
``reset_apb`` run catches. None of the eleven survivors of the two draws is
in the new logic. Before sign-off, hand-made faults in scratch copies of the
patched RTL showed that the bench fails when a clear wins over a set, when
the timing bit is cleared by ``wdata[2]``, and when either flag ignores its
loop enable.

Not done: the new bits' edge timing is checked at the pins only within the
bounds that the APB transfer allows (the bench's ``limit_edges`` test), and
a design that loaded a ``STATUS`` write one edge before a read and let the
clear win would look the same there.

STATUS exact-edge check
-----------------------

Release 1.3's bench judged the loop-limit bits' edge timing by comparing the
distance at which reads start to miss a set with the distance at which
writes of 1 start to clear it (``limit_edges``). A later check of that test
found that it already failed each of the two faults that it was thought to
pass, made as edits of the patched ``register_file.sv``:

- a write that loads one ``clk`` edge early: ``BENCH FAIL at 83245.217 ns:
  a write of 1 clears a set made up to 4 clk edges after its pclk edge, a
  read sees 5``;
- a clear that wins over a set at the same edge: ``... made up to 6 clk
  edges after its pclk edge, a read sees 5``.

The check now finds the edge at which a read captures ``STATUS`` (6 ``clk``
edges after the ``pclk`` edge that takes the transfer) and judges the writes
of 1 next to it: with the set at the write's edge the bit must stay set, and
with the set one edge before it the bit must be clear. Each fault fails it
with one error (``a write of 1 loading one clk edge after the set left
STATUS[1] set`` and ``a write of 1 loading at the edge of the set, which
must win, cleared STATUS[1]``), and the other 11 runs pass. A design with
both faults behaves as the specified one at the pins, and passes both the
old and the new check. The change is in the bench part of
``eco/release13.patch`` alone, with no new run or case. On the corrected
patch the bench passes 16 of 16 and gate simulation 24 of 24 on the
changed top, coverage stays at 99.55% and 99.15% and mutants at 27 of 30 and
18 of 20; the block's sign-off run b1, on the same patched copy, passes
bench 16 of 16 and gate simulation 24 of 24.
