Weever-DEMOD release notes
==========================

Weever-DEMOD is a parallel SOQPSK-TG trellis demodulator for IHP SG13G2 at
117.5 MHz. The top level ``weever_demod`` holds the front end, the APB3
registers and the soft-bit reorder, and places the hardened partition
``sova_partition`` four times. The block uses 18 SRAM macros and none of the
withdrawn two-port 1024x32.

Release 1.4 records the release run rel12 (below), with one requirement
open. Release 1.3 records the release run rel9, which rebuilt the partition, the
frozen top of release 1.2 and the changed top of release 1.3 from a clean
clone of commit ``5ce7df5`` and gave SIGNOFF PASS at all three with the
release bars and nothing pending. Release 1.2 is commit ``77c18bd``
(release run rel8), release 1.1 is commit ``330c669`` (rel7) and release
1.0 is commit ``2483156`` (rel5). No tag marks any of them.


Antennas across the partitions' edge
------------------------------------

After release 1.4, the kit's antenna deck, made stricter so that a
diffusion counts only from the layer that joins it
(``scripts/check_antenna_gds.py``, ``make antenna-eco1``, ``make
antenna-block``), found release 1.2's top as t11 over the rule on
``smp_bus_data[0]`` of ``u_partition_0`` and ``u_partition_3``, at ratios of
232.8 and 340.9 from Metal3 up against 200, on a rebuild of t11; the changed
top and the block are built on it. Sign-off's antenna check reads the
partitions through their abstracts and passed them. The top's flow now puts
a diode beside each partition input after detailed routing
(``flow/partition_pin_diodes.tcl``), which changes release 1.2's top (t12),
the changed top (e3) and the block (b7) at this commit. On t12 the two nets are
mended, but sign-off's antenna check fails the changed top and the block on
``u_registers.cfg_rdata_captured[31]`` (202.35 against 200), which the
stage's routing moved, and on the record (endpoints under exceptions), so
neither was signed off (SIGNOFF FAIL, 30 checks passed at each; setup
+0.035 ns, hold +0.061 ns). The diode stage now repeats the routing stage's
antenna rounds, which put a diode on that net. On the layouts that it gives
(t13, e4, b8), whole sign-off runs with ``--record`` passed 31 checks at
the changed top and at the block, the record failing only on its pending
row, which has left; setup is +0.035 ns (release 1.3 as rel9 signed it off:
+0.043 ns), hold +0.062 ns, power 200.61 and 186.14 mW. The GDS check finds
no failing marker on either, with RAM gates inside the partitions standing
at 201.3 to 208.3. With the record renewed, ``signoff run --release`` gave
SIGNOFF PASS at both, 32 checks each, and flat timing passes; the boundary
comparison gives lp13's result again (``scan_out[0]``, 0.101 ns). These
layouts were built from a copy of the build folder; a release run from a
clean clone (rel13) rebuilt the partition byte-equal to r07, with SIGNOFF
PASS, and was stopped in the top's detailed routing.
The layouts of the release runs rel8 to rel12 keep the fault.

Release 1.4
-----------

Release 1.4 lowers the partition's power in its implementation alone and
delivers it as a drop-in partition under release 1.3's changed top. The
RTL, bench, model, cases, ports, registers, latency and throughput do not
change, and make still builds release 1.3's partition, top and changed top.

- ``sova_partition_lp`` is the partition built with the settings of
  ``flow/sova_partition_lp.tcl``: 8 clock gates from synthesis (43 with
  their copies, one for each cluster of 8 flops), a clock tree of
  ``sg13g2_buf_8`` behind two more buffers at the pin, release 1.3's pin
  cells and the registers near the ports held in place, the output
  registers' scan successors and the ports' diodes as in release 1.3, port
  budgets on three inputs, the pin chains' nets in release 1.3's route
  guides and, where their pins are release 1.3's, on its routed wires, with
  the tracks beside them kept empty where release 1.3 had no other wire, and
  a delay cell behind the reset's port buffer. It keeps the cell name
  ``sova_partition``, its outline, pins and pin order, and its abstract
  differs from release 1.3's only in the ``clk`` pin's antenna figures.
- ``weever_demod_lp`` is release 1.3's changed top read again over the new
  abstract; its layout, cells and wires are release 1.3's.
- The partition draws 32.04 mW on its workload, 10.1% below release 1.3's
  35.65 mW and under the aim of 32.1 mW (sign-off run lp13,
  ``runs/power.rst``).
- The block draws 186.13 mW, against 200.6 mW in release 1.3 and under the
  aim of 186.3 mW, with the same setup (+0.043 ns) and hold (+0.063 ns)
  (b6).

Run rel12 is ``make signoff`` in a clean clone of ``07f2f02`` with an empty
build folder, left unchanged while it ran. It took 9,336 s and passed 35 of
its 36 steps. Its layouts equal those of r07, t11, e2, lp13 and b6 (GDS by
``strmcmp``), and ``runs/rel12_handoff_manifest.txt`` lists the hand-off
views of the low-power partition and the block. ``make handoff-1.3``
builds release 1.3's. The earlier runs of release 1.4, rel10 on lp9 (commit
``1b31365``) and rel11 on lp10 (``dc1d751``), are recorded beside it in
``runs/release.rst``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with the release bars (rel12)
     - Without them
   * - ``sova_partition``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks (r07)
   * - ``weever_demod_eco1``, release 1.3's top
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 31 checks (e2)
   * - ``sova_partition_lp``
     - SIGNOFF PASS, 31 checks, frozen and record compared
     - SIGNOFF PASS, 30 checks (lp13)
   * - ``weever_demod_lp``, the block
     - SIGNOFF PASS, 32 checks, frozen, goals and record compared
     - SIGNOFF PASS, 31 checks (b6)

One requirement is open, by 1 ps. Hold through one of the 116 partition
pins, ``scan_out[0]``, loses 0.101 ns against release 1.3 at the slow corner
in ``u_partition_0`` and ``u_partition_1``, where 0.1 ns is allowed, so the
run's boundary step fails and the item stands in ``signoff/pending``. The
pin's register takes its clock 0.076 ns earlier than in release 1.3. Every
other path through a pin loses at most 0.098 ns. The top's worst setup and
hold do not move, and every boundary path keeps at least +0.823 ns of setup
and +0.152 ns of hold. Release 1.3 stays the release with nothing open.

Release 1.3
-----------

Release 1.3 changes the function for the first time since the RTL freeze,
as a metal-only ECO on release 1.2's final top:

- ``STATUS`` gains two sticky bits, [1] timing limit and [2] carrier limit,
  set by a loop step whose integrator update the saturation unit clamps
  (see *Weever-DEMOD interface*, loop-limit bits). Each reads 1 exactly two
  ``clk`` edges after the clamped step's cycle begins, is cleared by
  writing 1, and a set wins over a clear in the same cycle.
- ``ID`` reads 0x57440002.
- Ports, latency (867 cycles), throughput, the other registers and the
  partition do not change.

What release 1.2 reads instead: ``ID`` 0x57440001 and 0 in ``STATUS[2:1]``.
Software tells the two apart by ``ID``.

The frozen design (RTL, bench, model, cases and scripts) is release 1.2's,
and make still builds release 1.2's top from it. The change is
``eco/release13.patch``, which make applies to a copy under ``build/``, and
the changed top ``weever_demod_eco1`` is made from release 1.2's final
database by ``eco/spare_map.py`` and ``eco/metal_eco.py`` (see *Weever-DEMOD
specification*, metal-only change of release 1.3, and ``runs/eco1.rst``):

- 24 spare cells in 9 groups beside the loop filters and the register
  block, four of them flops. No cell is added, removed, moved or resized,
  and decap and fill stay.
- 68 nets routed: 24 new, 41 whose pins changed and 3 neighbours released
  for the router, on Metal2 to Metal4 (8,682 um).
- Changed layers: Metal1 (via landings only), Via1, Metal2, Via2, Metal3,
  Via3 and Metal4. Unchanged: Via4, Metal5, TopVia1, TopMetal1, TopVia2,
  TopMetal2 and the base layers.
- The four new flops join scan chains 6 and 7 by metal, which grow from
  1,361 to 1,362 and from 1,365 to 1,368 flops.

The release run
~~~~~~~~~~~~~~~

Run rel9 is ``make signoff`` in a clean clone of ``5ce7df5`` with an empty
build folder, left unchanged while it ran. It took 6,975 s of wall time and
passed all 26 steps. It builds the partition, release 1.2's top and the
changed top, whose layouts equal those of r07, t11 and e2 (the changed
top's GDS by ``strmcmp``). ``runs/release.rst`` records each step, and
``runs/rel9_handoff_manifest.txt`` lists the hand-off views, which are the
partition's and the changed top's. ``make handoff-1.2`` builds release
1.2's.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with the release bars (rel9)
     - Without them
   * - ``sova_partition``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks (r07 on 0.1.4)
   * - ``weever_demod``, release 1.2's top
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 30 checks (t11)
   * - ``weever_demod_eco1``, release 1.3's top
     - SIGNOFF PASS, 32 checks, frozen and record compared
     - SIGNOFF PASS, 31 checks (e2)

Against release 1.2 the changed top keeps setup (+0.043 ns), power
(200.6 mW), IR drop (0.285%), coverage and mutants. Hold falls from +0.066
to +0.063 ns on a new scan link, and flat timing is unchanged but for up
to 5 ps in shift mode. The bench gains the tests of the new bits, in the
patched copy only: the frozen bench stays at release 1.1's content.

Open items
~~~~~~~~~~

Nothing is pending. Release 1.2's open items stand, and the changed top
adds these notes:

- The top's worst hold path is now the carrier flag's scan link into
  ``u_carrier_loop_filter.phase_step[5]``, +0.063 ns at the fast corner
  (release 1.2: +0.066 ns), since a metal-only change cannot add delay.
- The clock-pin slew reads 142.28 ps against 142.22 ps in release 1.2. The
  tree's cells and wires are unchanged, and the new wires beside it add
  coupling.
- The bench checks the new bits' edge timing at the pins within the bounds
  that an APB transfer allows. A design that loaded a ``STATUS`` write one
  edge before a read and let the clear win would look the same there.

Release 1.2
-----------

Release 1.2 keeps the RTL, the bench and the cases of release 1.1, and
changes three things:

- Sign-off reads the kit's standard-cell Liberty, revision 0.1.4, at the
  slow, typical and fast corners at both levels, the revision that the
  flow, the views and the hand-off read. Until 1.1 it read the flow
  platform's copy, revision 0.1.3, whose delays are 3 to 4% shorter on the
  top's worst path. On 0.1.4 the 1.1 layouts sign off with setup +0.686 ns
  (partition) and +0.005 ns (top).
- The top's ``clk`` tree hangs the whole front-end cone from one branch,
  ``clkfe_root``, with its own tree of repeaters 300 um apart, and chains of
  buffers balance the main tree, the branch and the register block's 18
  gates. The loop paths now share 10 to 13 of 17 clock stages instead of 3
  of 18, and the top's setup slack rose from +0.005 to +0.043 ns.
- The top's ECO places every cell that it adds or resizes on room cleared
  of decap within 20 um of its place, and sizes up any driver left over a
  slew or capacitance limit. The ``test_mode`` buffer goes in before the
  tree.

The partition's layout is r07's. The top's is that of run t11.

The release run
~~~~~~~~~~~~~~~

Run rel8 is ``make signoff`` in a clean clone with an empty build folder.
It took 5,264 s of wall time and passed all 16 steps. The clone was brought
forward to ``377fefd`` before its sign-off steps, a commit that changes no
file a build stage reads and adds the top's renewed figures to
``runs/signoff.csv``. The layouts equal r07's and t11's, and the GDS of both
levels equal theirs by ``strmcmp``. ``runs/release.rst`` records each step,
and ``runs/rel8_handoff_manifest.txt`` lists the hand-off views.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with the release bars (rel8)
     - Without them
   * - ``sova_partition``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks, the kit's extra DRC rules included (r07 on
       0.1.4)
   * - ``weever_demod``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 30 checks, the kit's extra DRC rules included (t11)

What changed against 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Every other target of 1.1 is met as before, with the figures in the
README. Timing is on revision 0.1.4.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (rel7, on 0.1.3)
     - 1.1's layout on 0.1.4
     - 1.2 (rel8)
   * - Partition setup and hold (ns)
     - +0.700 and +0.070
     - +0.686 and +0.060
     - +0.686 and +0.060
   * - Top setup and hold (ns)
     - +0.223 and +0.100
     - +0.005 and +0.061
     - +0.043 and +0.066
   * - Top ``scan_en`` in shift, setup (ns)
     - +1.988
     - +1.792
     - +1.940
   * - Flat setup, slow (ns)
     - +0.005 (kit's Liberty)
     - +0.005
     - +0.043
   * - Loop path: launch, capture, CRPR, skew cost (ns)
     - not measured on 0.1.3
     - 2.519, 2.291, 0.060, 0.168
     - 2.516, 2.220, 0.147, 0.149
   * - Top clock latency, skew, port-register skew (ns)
     - 2.434, 0.375, 0.224
     - 2.433, 0.374, 0.223
     - 2.303, 0.636, 0.343
   * - Top clock-pin slew, typical (ps)
     - 85
     - 86
     - 142
   * - Top own-area utilization
     - 61.7%
     - 61.7%
     - 60.8%
   * - Top power (mW) and static IR drop
     - 197.0 and 0.250%
     - 199.8 and 0.253%
     - 200.6 and 0.285%
   * - Top decap
     - 24,132 cells, 739 pF
     - as 1.1
     - 24,852 cells, 761 pF

Open items
~~~~~~~~~~

Nothing is pending. Notes:

- The top's setup slack at the slow corner is +0.043 ns, short of the
  +0.15 ns aimed at. Three tree attempts are recorded in
  ``runs/top_route.rst`` (front-end clock branch). The loop filter feeds
  registers of all five interpolators up to 1.7 mm away, so each side of
  the loop path keeps 7 clock stages of its own, and the leaves' spread
  gives the rest of its 0.149 ns of skew cost. Sizing in the ECO reached
  +0.066 ns at the flow's timing in a trial and was not taken.
- The top's clock skew over its own registers rose to 0.636 ns and its
  clock-pin slew to 142 ps (limit 150). Both pass sign-off's clocks check.
- Four partition mutants survive, argued equivalent (``runs/mutants.rst``,
  m05). The bound behind one of them is a model test.
- The partition's power comes from its own bench's workload.

Release 1.1
-----------

The section below is release 1.1 as released, on sign-off's Liberty revision
0.1.3.

Release 1.1 rebuilds both levels on the frozen RTL, with the bench
unchanged, to fix six faults that a chip team would not accept in a
hand-off:

- Shift mode leaves ``scan_en`` free at both levels, with its port budget
  against each clock, so shift, capture and the enable's own change are
  timed. ``test_mode`` stays held as a static test control.
- Decap cells go in before detailed routing, half of the free row space at
  each level, with fill in the rest.
- Spare-cell groups stand on an even grid at both levels, about 1% of the
  logic cells, listed by region in ``doc/integration.rst``.
- Both abstracts carry antenna figures on every pin, from
  ``scripts/lef_antenna.py``.
- The hand-off parasitics are the sign-off runs' own extraction, and the
  read-back compares its slacks with sign-off's on sign-off's Liberty.
- The front-end clock skew was measured and its cause found (the root
  split and the derates, ``runs/top_route.rst``). The trial fix was not
  taken, so the skew still stands (see open items).

The release run
~~~~~~~~~~~~~~~

Run rel7 is ``make signoff`` in a clean clone with an empty build folder. It
took 5,785 s of wall time and passed all 16 steps. The layouts equal the
signed-off ones: the partition's final DEF, netlist and views are those of
run r07, the top's placed and final DEF, netlist and views those of run
t10, and the GDS of both levels equal theirs by ``strmcmp``. The record of
each step is in ``runs/release.rst``, and ``runs/rel7_handoff_manifest.txt``
lists the hand-off views.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with the release bars (rel7)
     - Without them
   * - ``sova_partition``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks, the kit's extra DRC rules included (r07)
   * - ``weever_demod``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 30 checks, the kit's extra DRC rules included (t10)

Targets
~~~~~~~

Every figure is from rel7 unless the row names another run. Setup is at the
slow corner (1.08 V, 125 C) with 5% derates and 255 ps of uncertainty, hold
at every corner with 50 ps.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
   * - Core clock, setup
     - 8.51 ns (117.5 MHz)
     - partition +0.700 ns, top +0.223 ns; typical +2.297 and +2.174 ns,
       fast +2.619 and +2.849 ns
   * - Hold
     - every corner, both modes
     - partition +0.070 ns, top +0.100 ns (fast corner, the worst)
   * - APB clock
     - 50 MHz, asynchronous
     - timed in both modes; crossings pass at both levels
   * - Scan shift
     - 25 MHz, full scan
     - shift setup +17.030 ns (partition) and +1.988 ns (top, ``scan_en``
       into ``clk`` flops at the 20 ns crossing bound); ``scan_en`` hold
       +0.271 ns (r07) and +0.302 ns (t10); 9 chains at the top with
       10,984 flops and 32 lockup latches; every chain shifts in simulation
       of the final netlists
   * - Flat timing
     - both levels' netlists and sign-off's parasitics together
     - func setup +0.005 ns (slow) and +2.785 ns (fast), hold +0.060 ns;
       shift setup +1.792 ns; ``clk`` late arrival over both levels'
       registers 2.342 to 2.733 ns (slow)
   * - Throughput
     - 2 soft bits a cycle
     - 2.000 (bench, RTL and final netlist)
   * - Latency
     - 867 cycles
     - 867 cycles on the RTL, on the top's final netlist (gate-level runs of
       the sign-off command) and at 6, 8 and 10 taps. The partition's share,
       660 cycles from its first bus word to its first soft bit, holds in
       every timed window on its RTL and final netlist.
   * - Utilization
     - 53% in the partition and 52% in the top's own area at the start, the
       top's own area at most 62% routed
     - partition 53.0% at floorplan (r06), 56.5% routed (56.1% without
       spares); top 52.2% at floorplan (t08), 61.7% routed (60.9% without
       spares)
   * - Outline
     - 2:1, long side west to east; die area at most 1,420,000 and
       7,420,000 um²
     - partition 1,840 x 768 um (1,413,120 um²); top 3,830.40 x 1,927.80 um
       (7,384,245 um²)
   * - Channels between partitions
     - at most 40 um
     - 40 um, no global-route overflow (t10)
   * - Layers
     - partition signals Metal1 to Metal5, top signals to TopMetal1,
       TopMetal2 for power only
     - routing checks pass at both levels
   * - Static IR drop
     - 3% in all, 1.5% a level
     - partition 0.152% (1.8 mV), top 0.250% (3.0 mV)
   * - DRC and LVS
     - clean, no waiver
     - 0 markers and LVS match at both levels. The release leaves out the
       kit's extra rules above 10,000 cells. They passed on r07 and t10,
       whose GDS equal the released ones.
   * - SRAM macros
     - 18, none withdrawn
     - 16 in the partitions and 2 at the top; the withdrawn-macro check
       passes on the synthesized, placed, final and hand-off netlists of
       both levels
   * - Cells
     - partition 16,000 and top's own logic 48,000 planned, ceilings twice
       that
     - partition 18,726 logic cells (22,311 placed), top 47,762 (60,269
       placed), decap and fill not counted
   * - Coverage
     - 90% of lines and branches
     - partition 100% and 100%, top 99.5% and 99.1%
   * - Mutants
     - 26 of 30 and 14 of 20 in control logic; 85% at a release
     - top 27 of 30 and 18 of 20; partition 28 of 30 and 18 of 20
   * - Power
     - workload activity
     - partition 35.2 mW each on its own bench's workload, top 197.0 mW in
       all with the partitions at that figure

The additions of 1.1, from r07 and t10:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sova_partition``
     - ``weever_demod``
   * - Spare groups
     - 29 (203 cells, 58 ties)
     - 80 (560 cells, 160 ties)
   * - Decap, typical corner
     - 24,271 cells, 802 pF
     - 24,132 cells, 739 pF
   * - Antenna figures in the abstract
     - 92 inputs, 24 outputs
     - 255 inputs, 185 outputs (``apb_penable`` meets no cell)

Own checks
~~~~~~~~~~

All of the project's own checks passed in rel7: scan shift through every
chain of both final netlists (8 of 8 and 9 of 9), the withdrawn-macro check
on eight netlists, the DLY pins, the four-state reset simulation (908,463
checks, no unknown control value), the latency check at 6, 8 and 10 taps,
the physical report at both levels and corners, flat timing, and the
read-back of every hand-off view in 28 fresh sessions, whose comparison
pass matched sign-off within 2 ps on all 32 compared slacks.

Open items
~~~~~~~~~~

Nothing is pending. Notes:

- The front end's timing loop loses about 0.23 ns to clock skew. The
  tree's root splits the loop filter from the interpolators, and the 5%
  derates act on about 1.9 ns of unshared clock path. Flat setup on the
  kit's Liberty is +0.005 ns, short of the +0.15 ns aimed at; sign-off's
  Liberty gives +0.223 ns. A useful-skew trial and a tree with repeaters
  300 um apart were tried and not taken (``runs/top_route.rst``). A fix
  needs a tree in which the loop, its registers and the interpolators
  share more than the root.
- The top's ECO undid its two setup resizes, because the decap left them
  no room nearby.
- Four partition mutants survive. By reading of the RTL none changes an
  output (``runs/mutants.rst``, m05). The bound on the best-state metric
  difference, which one of them needs at 512, is a model test (381).
- The partition's power comes from its own bench, where it decodes in most
  cycles, and the top's figure counts each partition at that value.

Release 1.0
-----------

Release 1.0 is commit ``2483156``, on the layouts of runs r06 and t09. Its
figures are kept here as history.

The release run
~~~~~~~~~~~~~~~

Run rel5 is ``make signoff`` in a clean clone with an empty build folder. It
took 6,424 s of wall time. It rebuilt both levels to GDS and hand-off
views, ran ``signoff run --release`` at the partition and then at the top,
and ran the project's own checks. The layouts equal the signed-off ones:
the partition's final DEF and timing views equal those of run r06, and the
top's placed and final DEF those of runs t08 and t09. The record of each
step is in ``runs/release.rst``, and ``runs/rel5_handoff_manifest.txt``
lists the hand-off views.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with the release bars
     - Without them
   * - ``sova_partition``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks (r06d)
   * - ``weever_demod``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 30 checks (t08f)

Two changes since rel3 brought the release through. The partition's main
bench now is its own (``sova_partition_tb``), which replays the model's
cases at the partition's pins, so at a release it catches 28 of 30 partition
mutants where the top's bench caught 25. Its workload raised the partition's
power figure to 35.0 mW, and the top, which counts each partition at its
own run's figure, to 195.4 mW. Run rel4 failed only the record check on
that figure, which was then renewed.

Targets
~~~~~~~

Every figure is from rel5 unless the row names another run. Setup is at the
slow corner (1.08 V, 125 C) with 5% derates and 255 ps of uncertainty, hold
at every corner with 50 ps.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
   * - Core clock, setup
     - 8.51 ns (117.5 MHz)
     - partition +0.667 ns, top +0.334 ns; typical +2.301 and +2.404 ns,
       fast +2.625 and +2.977 ns
   * - Hold
     - every corner, both modes
     - partition +0.090 ns, top +0.124 ns (fast corner, the worst)
   * - APB clock
     - 50 MHz, asynchronous
     - timed in both modes; crossings pass at both levels
   * - Scan shift
     - 25 MHz, full scan
     - shift setup +16.807 ns (partition) and +15.732 ns (top); 9 chains at
       the top with 10,984 flops and 32 lockup latches; every chain shifts
       in simulation of the final netlists
   * - Flat timing
     - both levels' netlists and sign-off's parasitics together
     - func setup +0.053 ns (slow) and +2.877 ns (fast), hold +0.070 ns;
       shift setup +15.684 ns; ``clk`` over both levels' registers 2.142 to
       2.770 ns
   * - Throughput
     - 2 soft bits a cycle
     - 2.000 (bench, RTL and final netlist)
   * - Latency
     - 867 cycles
     - 867 cycles on the RTL, on the top's final netlist (gate-level runs of
       the sign-off command) and at 6, 8 and 10 taps. The partition's share,
       660 cycles from its first bus word to its first soft bit, holds in
       every timed window on its RTL and final netlist.
   * - Utilization
     - 53% in the partition and 52% in the top's own area at the start, the
       top's own area at most 62% routed
     - partition 53.0% at floorplan (r06), 56.2% routed; top 52.2% at
       floorplan (t08), 61.0% routed
   * - Outline
     - 2:1, long side west to east; die area at most 1,420,000 and
       7,420,000 um²
     - partition 1,840 x 768 um (1,413,120 um²); top 3,830.40 x 1,927.80 um
       (7,384,245 um²)
   * - Channels between partitions
     - at most 40 um
     - 40 um, no global-route overflow (t08)
   * - Layers
     - partition signals Metal1 to Metal5, top signals to TopMetal1,
       TopMetal2 for power only
     - routing checks pass at both levels
   * - Static IR drop
     - 3% in all, 1.5% a level
     - partition 0.090% (1.1 mV), top 0.236% (2.8 mV)
   * - DRC and LVS
     - clean, no waiver
     - 0 markers and LVS match at both levels. A release above 10,000 cells
       leaves out the kit's extra rules. They passed on the partition's
       released layout in r06d, but at the top only on t08f, which the
       released t09 changes by its ECO, so they never ran on 1.0's top.
   * - SRAM macros
     - 18, none withdrawn
     - 16 in the partitions and 2 at the top; the withdrawn-macro check
       passes on the synthesized, placed, final and hand-off netlists of
       both levels
   * - Cells
     - partition 16,000 and top's own logic 48,000 planned, ceilings twice
       that
     - partition 18,726 logic cells (22,082 placed), top 47,762 (59,562
       placed)
   * - Coverage
     - 90% of lines and branches
     - partition 100% and 100%, top 99.5% and 99.1%
   * - Mutants
     - 26 of 30 and 14 of 20 in control logic; 85% at a release
     - top 27 of 30 and 18 of 20; partition 28 of 30 and 18 of 20
   * - Power
     - workload activity
     - partition 35.0 mW each on its own bench's workload, top 195.4 mW in
       all with the partitions at that figure

Own checks
~~~~~~~~~~

All of the project's own checks passed in rel5: scan shift through every
chain of both final netlists, the withdrawn-macro check on eight netlists,
the DLY pins, the four-state reset simulation (908,463 checks, no unknown
control value), the latency check at 6, 8 and 10 taps, the physical report
at both levels and corners, flat timing, and the read-back of every hand-off
view in 20 fresh sessions.

Open items
~~~~~~~~~~

Nothing is pending. Notes:

- The release leaves out the kit's extra DRC rules. They passed on the
  partition's layout in r06d, but never ran on the released top (t09).
- Four partition mutants survive. By reading of the RTL none changes an
  output (``runs/mutants.rst``, m05). The bound on the best-state metric
  difference, which one of them needs at 512, is now a model test (381).
- The partition's power comes from its own bench, where it decodes in most
  cycles, and the top's figure counts each partition at that value.
