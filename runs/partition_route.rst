r01 to r03: partition clock tree, routing and first sign-off
============================================================

The partition runs from its placed database (p02) through ``flow/cts.tcl``,
``flow/global_route.tcl``, ``flow/detail_route.tcl``, ``flow/eco.tcl`` and
``flow/finish.tcl`` on 8 threads. Timing in this record is the flow's own,
at the slow corner for setup and the fast one for hold, from the kit's
nominal extraction rules scaled per corner.

r01: hold margin of 0.03 ns
---------------------------

The clock tree put 1,737 registers and the 12 clock gates on one tree from
``clk``, with leaf clusters of at most 8 sinks. The six SRAM clock pins were
held out of the tree and then joined the nearest leaf net with a load to
spare, 81 to 252 um from its buffer. Hold repair at a margin of 0.03 ns added
124 buffers after the tree and 22 after global route. Global route found no
overflow on any layer (Metal2 41%, Metal3 36%), and the detailed router
reached zero markers in its fifth pass, about 3 minutes in. Nine antenna
violations after routing were mended in one round of diodes.

Extracted, the layout missed hold at the window RAMs' data inputs::

    u_window.u_ram_b.u_macro/A_DIN[24] (RM_IHPSG13_2P_512x32_c2_bm_bist)
      0.33    1.03   library hold time
     -0.13   slack (VIOLATED)

The RAM's clock pin hangs on a leaf net about 150 um from its buffer, so with
real wires its clock arrives later than the placement estimate said, and the
RAM's own hold time (0.33 ns at the fast corner) takes the rest.

r02: hold margin of 0.15 ns and an ECO
--------------------------------------

The hold margin of both repair steps went up to 0.15 ns, which added 443
buffers after the tree and 30 after global route, and a scripted ECO was added
on the routed database. It extracts the wires in a session of its own
(extraction changes the router's wires, and an ECO that extracted in its own
session stopped on non-orthogonal wires, DRT-1010), repairs setup and hold,
legalizes only the new and resized cells, and routes again the nets that
they touch. It found -0.023 ns of hold, added 3 buffers and rerouted 12 nets
with no marker.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - clock tree, r01
     - +0.213
     - +0.030
   * - routed, r01
     - +0.747
     - -0.147
   * - clock tree, r02
     - +0.213
     - +0.150
   * - global route, r02
     - +0.333
     - +0.150
   * - before the ECO, r02
     - +0.608
     - -0.023
   * - final, r02
     - +0.650
     - +0.014

The scan chains hold 1,833 flops (seven of 229 and one of 230), and the
shift simulation of the final netlist passes on every chain. The physical
report gives 56.2% utilization, and register clock arrivals of 1.451 to
1.661 ns at the slow corner (0.210 ns of spread).

r02: first whole sign-off run
-----------------------------

``signoff run signoff/sova_partition.toml -j 4`` on r02 passed lock, design,
size, bench, coverage, constrained, exceptions and sdc. Slack, corners,
clocks, electrical, routing, antenna, grid, placement, macros, equiv, rtl,
lvs, ir and power found nothing to fail, so their pending rows had to go.
Two results were not judged: the test cases were being regenerated during
the run, so every gate-level and mutant bench run stopped on a short
lengths file, and the run is repeated.

KLayout's DRC found the faults that the router's checker does not see, all
along the SRAMs' sides, where fill cells abutted the macros:

.. list-table::
   :header-rows: 1

   * - Rule
     - Count
     - Where
   * - M1.b (Metal1 space 0.18 um)
     - 172
     - right edge of both traceback RAMs
   * - NW.f, NW.d, NW.a
     - 257
     - right edge of both traceback RAMs
   * - NBL.d, NBL.b, NBL.c, NW.b1
     - 61
     - between the window RAMs and beside window RAM A

r03: rows stop short of the macros' sides
-----------------------------------------

The rows were cut only above and below each SRAM. They now stop 5 um short
of every macro's sides as well, more than the widest of these rules (NBL.c,
3.2 um), at both levels.

The rerun from the floorplan ended at +0.653 ns of setup and +0.055 ns of
hold in the flow. Its whole sign-off run (``-j 6``, 48 minutes, most of it in
DRC) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - DRC violations
     - 490 (M1.b, NW, NBL)
     - 0
   * - LVS
     - match
     - match
   * - Setup slack, func, slow (ns)
     - +0.713
     - +0.667
   * - Hold slack, func, fast (ns)
     - +0.055
     - +0.090
   * - Hold slack, shift, fast (ns)
     - not recorded
     - +0.090
   * - Clock skew, latency at slow (ns)
     - not recorded
     - 0.158, 1.485
   * - Static IR drop
     - not recorded
     - 0.083% (1.0 mV)
   * - Power, workload (mW)
     - 29.4
     - 29.4
   * - Utilization
     - 56.2%
     - 56.2%
   * - Router markers
     - 0
     - 0

Every check passed in r03 except two. Mutants stay open at 24 of 30 (run m03),
and the antenna check found one net that the hold ECO rerouted::

    fail nets: 1 nets break an antenna rule: bus_data[5] on Metal3 at
    hold5888/A (ratio 294.83, at most 200.00)

The routing stage repairs antennas in rounds, but the ECO only checked them.
It now repeats the same rounds after its own routing.

r04 and r05: antenna rounds in the ECO
--------------------------------------

With the ECO repeating the antenna rounds, the partition's whole run r04
passed every check but mutants, and failed only on the antenna row that
``signoff/pending`` still held. With the row removed, r05 gave
``SIGNOFF OPEN sova_partition (not signed off): 27 passed; open: mutants``,
with the figures of r03 (setup +0.667 ns, hold +0.090 ns, DRC 0, IR drop
0.083%).

r06: the partition signed off
-----------------------------

The partition was rebuilt from its floorplan with the flow of commit
``9665056`` (the top's changes to the estimates, port buffers and clock tree
do nothing at this level, and its tree and repair logs show no split clock
net and no rebuffer cell). Its final netlist and parasitics give the same
figures as r05. With the reset bench of run m04 listed under
``[[extra_bench]]`` and the mutants row taken out of ``signoff/pending``,
``signoff run signoff/sova_partition.toml -j 5 --record`` gave::

    PASS  mutants      2 of 2 items passed, 1062 s
    PASS  drc          3 of 3 items passed, 3407 s
    SIGNOFF PASS sova_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
   * - Setup, func, slow / typ / fast (ns)
     - +0.667 / +2.301 / +2.625
   * - Setup, shift, slow / typ / fast (ns)
     - +16.807 / +17.917 / +18.551
   * - Hold, func and shift, slow / typ / fast (ns)
     - +0.275 / +0.162 / +0.090
   * - Clock latency and skew, slow (ns)
     - 1.485 and 0.158
   * - DRC markers, LVS
     - 0, match
   * - IR drop
     - 0.083% (1.0 mV)
   * - Power, workload (mW)
     - 29.4
   * - Cells, logic and placed
     - 18,726 and 22,082
   * - Die and utilization
     - 1,840 x 768 um, 56.2%
   * - Mutants, all and control
     - 26 of 30 and 17 of 20

The two-pass setup repair of ``flow/repair_setup.tcl`` came in after this
build. The partition's netlist holds no rebuffer cell, so the second pass
never runs there, and the flow of later commits repeats this build.

r06b: the partition signed off again
------------------------------------

The locked limits now bound the partition's die area at 1,420,000 um², and
the bench carries the APB protocol monitor. ``signoff run
signoff/sova_partition.toml -j 4 --record`` on the unchanged r06 layout
gave::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 4129 s
    SIGNOFF PASS sova_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals r06's (setup +0.667 ns, hold +0.090 ns, 29.36 mW, die
area 1,413,120 um²), so ``runs/signoff.csv`` is unchanged.

r06c: the partition under the release bars
------------------------------------------

The partition rebuilt from a clean clone of commit ``9cbaee4`` at 8 threads
gives a final DEF and timing views identical to r06's (equal checksums). Its
global route moves one repair cell (``wire5841``) off a macro's halo, and
legalization returns it to its old site. ``signoff run
signoff/sova_partition.toml --release -j 4`` on that layout gave::

    PASS  drc          3 of 3 items passed, 598 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    FAIL  mutants      1 of 2 items passed, 752 s
            fail all: 80 % (at least 85), 24 of 30 caught (5 others proved equivalent)
    SIGNOFF FAIL sova_partition (not signed off): 29 passed; failed: mutants

At a release the bar for all mutants is 85%, and the partition's own reset
bench (``[[extra_bench]]``) no longer counts, so the top-level bench alone
must catch them. It catches 24 of 30. The survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the top-level bench misses it
   * - ``traceback_memory.sv:64``, ``ram_valid`` never reset
     - a pipeline register that follows its input every cycle; the core reset
       synchronizer holds the partitions in reset for two clock edges, which
       flush it
   * - ``sova_partition.sv:39``, ``cfg_wr_q`` never reset
     - as above
   * - ``partition_config.sv:64``, ``cfg_rdata`` never reset
     - as above
   * - ``window_buffer.sv:107``, ``ram_half`` never reset
     - as above
   * - ``traceback_control.sv:30``, bit 9 of ``left - right`` stuck at 0
     - differs only when two final metrics are exactly 512 apart. From any
       state one branch carries only y0 (at most 128) and the other y0 + y1
       (at most 256), and an enumeration of the extremes over every state
       and parity bounds the difference at 383, so no input reaches it. The
       enumeration was a scratch script on the model, not a committed check;
       the largest difference seen in the cases is 158.
   * - ``reliability_unit.sv:33``, ``candidate[65]`` bit 0 stuck at 0 in
       ``right < left``
     - differs only when that compare sees adjacent levels with the larger
       one odd, and the minimum reaches a soft bit; the ``levels`` case,
       added after this run, reaches it

The partition bench caught the four lost resets at the partition's own pins,
by checking its outputs right after ``rst_n`` falls, before any clock edge,
and by driving its inputs during reset. The top exposes neither.
The item stands in ``signoff/pending``. Every other check passed, with r06's
figures.

r06d: the partition's own bench
-------------------------------

r06's layout again, with ``sova_partition_tb`` as the partition's main bench
in place of the top's bench with the partition in place (m05 in
``runs/mutants.rst``). ``signoff run signoff/sova_partition.toml -j 8
--record`` gave SIGNOFF PASS with 29 checks::

    PASS  bench        14 of 14 items passed, 21 s
    PASS  coverage     3 of 3 items passed, 60 s
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed, 271 s
    PASS  drc          3 of 3 items passed, 3064 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sova_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - rel3 (top's bench)
     - r06d (own bench)
   * - Mutants, all
     - 25 of 30 (83.3%)
     - 28 of 30 (93.3%)
   * - Mutants, control
     - 17 of 20
     - 18 of 20
   * - Coverage, lines and branches
     - 99.4% and 99.2%
     - 100% and 100%
   * - Power on the bench's workload
     - 29.4 mW
     - 35.0 mW
   * - Static IR drop
     - 0.083%
     - 0.090%
   * - Bench cycles (``workload``)
     - 4,271
     - 11,411

Slack, area and wiring are r06's. The power is higher because the
``workload`` run replays the case once for each partition, so the partition
decodes a window in most cycles, where the top's workload left it idle
around its windows. The record was renewed, which drops the top's latency
figures from the partition's rows (its bench prints the window delay, 660
cycles, instead).

r07: spares, decap and a timed scan enable
------------------------------------------

Release 1.1 rebuilds the partition from placement with three changes to
the flow, on the same RTL, floorplan and grid:

- ``flow/spares.tcl`` places spare-cell groups after global placement, on
  an even grid over the rows, 10 um clear of the row ends and of hard
  blockages. Each group holds ``nand2_2``, ``nor2_2``, ``inv_4``,
  ``a21oi_2``, ``mux2_2``, ``buf_8`` and a scan flop ``sdfrbpq_1``, with its
  inputs tied low through two ``tielo`` cells. The gates and ties are
  dont_touch. The flop is left free and clocked by the tree, and stays off
  the chains.
- ``flow/detail_route.tcl`` inserts decap cells ahead of the router, where
  the flow's IR-drop analysis is worst, up to half of the free row space,
  and locks them, so that removing fill and the ECO's legalization leave
  them. The capacitance of each cell is from
  ``scripts/decap_capacitance.sh`` (ngspice on the kit's models, typical
  corner): 35.5 fF for ``sg13g2_decap_8`` and 17.9 fF for ``sg13g2_decap_4``.
- Shift mode leaves ``scan_en`` free (``flow/sdc/sova_partition_shift.sdc``),
  with its 20 ns port budget.

Three faults of the first build were found and fixed before the run that
counts:

- ``filler_placement`` right after ``insert_decap`` filled over the decap
  (81,419 overlaps, DPL-0033), because the placer still held the rows that
  it had read before. A ``check_placement`` in between makes it read the
  database again.
- A dont_touch cell takes no new connection, so ``global_connect`` left the
  spares' supply pins open, and sign-off's grid and IR checks failed on
  them (464 pins). The spares are now joined to the supplies before they
  are set dont_touch.
- The spare flop's ``CLK`` is a clock pin, which the script passed over as
  not a signal, so 29 flops were clocked in no mode (sign-off's
  ``structure`` and ``constrained`` checks). It is now joined to ``clk``.

``make partition-final views`` then gave::

    spare cells: 29 groups, 203 cells and 58 ties for 20274 logic cells, pitch 167.4 um
    decap: 24271 cells, 802.1 pF asked
    eco: 7 cells added or resized
    eco: routing pass 1 leaves markers on 0 nets

and ``signoff run signoff/sova_partition.toml -j 6 --record``::

    PASS  lvs          11 of 11 items passed, 327 s
    PASS  drc          3 of 3 items passed, 1271 s
    figures: ... power_mw=35.158 period_ns=8.51 setup_slack_ns=0.69975 hold_slack_ns=0.069879 ...
    SIGNOFF PASS sova_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run is not a release, so the kit's extra DRC rules ran, and they pass
with the decap in place.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06d
     - r07
   * - Setup, func, slow (ns)
     - +0.667
     - +0.700
   * - Hold, fast (ns)
     - +0.090
     - +0.070
   * - Placed cells (sign-off's count)
     - 22,082
     - 22,311
   * - Spare cells and ties
     - none
     - 203 and 58, in 29 groups
   * - Decap cells
     - none
     - 24,271, 802 pF at the typical corner
   * - Utilization, cells and SRAMs over the core
     - 56.2%
     - 56.5%
   * - Power on the bench's workload (mW)
     - 35.0
     - 35.2
   * - Static IR drop
     - 0.090%
     - 0.152%
   * - ``scan_en`` in shift, worst setup (slow) and hold (fast) (ns)
     - not timed
     - +17.030 and +0.271

The three worst ``scan_en`` paths in shift, from sign-off's timing::

    slow, setup  +17.030  scan_en -> u_config.g_pulse[1].g_tap[2].value[6]/SCE
                 +17.032  scan_en -> u_config.g_pulse[0].g_tap[2].value[3]/SCE
                 +17.032  scan_en -> u_config.g_pulse[0].g_tap[2].value[6]/SCE
    fast, hold   +0.271   scan_en -> bus_data[25]/SCE
                 +0.278   scan_en -> bus_data[19]/SCE
                 +0.283   scan_en -> bus_data[15]/SCE

r07 on the kit's cell Liberty, revision 0.1.4
---------------------------------------------

Sign-off read the flow platform's copy of the standard-cell Liberty,
revision 0.1.3, up to release 1.1, while the flow, the views and the
hand-off read the kit's revision 0.1.4. Both configurations now name the
kit's files under ``[[corner]]`` (``slow_1p08V_125C``, ``typ_1p20V_25C``,
``fast_1p32V_m40C``). Sign-off's own timing scripts
(``build/signoff/sova_partition/timing/*/*/sta.tcl``) then read, at each
corner:

- ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_<corner>.lib``,
  revision 0.1.4;
- the SRAMs' Liberty from ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib``,
  which the platform does not carry for the 512x32 parts;
- the SRAMs' LEF from ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef``.

Sign-off takes the cells' LEF through the layout database and their GDS
through the streamed layout, both of which the flow builds from the kit's
``sg13g2_tech.lef``, ``sg13g2_stdcell.lef`` and ``sg13g2_stdcell.gds``
(``build/kit/kit.tcl``). The platform's copies of the two LEF files differ
from the kit's: its technology LEF has another TopMetal2 pitch (2.28 against
3.28 um), a wire extension and no TopMetal2 spacing table, and its cell LEF
writes bus bits with ``<>``. The flow reads the kit's. The platform's cell GDS
equals the kit's.

A whole run on r07's layout, unchanged
(``signoff run signoff/sova_partition.toml -j 7``)::

    PASS  slack        42 of 42 items passed, 36 s
    figures: ... power_mw=35.651 period_ns=8.51 setup_slack_ns=0.68616 hold_slack_ns=0.059899 ...
    SIGNOFF PASS sova_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 on 0.1.3 (rel7)
     - r07 on 0.1.4
   * - Setup, func, slow (ns)
     - +0.700
     - +0.686
   * - Hold, fast (ns)
     - +0.070
     - +0.060
   * - Shift setup, slow (ns)
     - +16.843
     - +16.778
   * - Power (mW)
     - 35.2
     - 35.7
   * - Static IR drop
     - 0.152%
     - 0.154%
   * - Clock latency and skew (ns)
     - 1.491 and 0.153
     - 1.490 and 0.153

The three worst paths on 0.1.4, from sign-off's timing::

    func, setup, slow   +0.686  u_window.u_ram_b B_DOUT[28] -> u_window.pin_data[60]
                        +0.748  u_window.u_ram_b B_DOUT[31] -> u_window.pin_data[63]
                        +0.802  u_window.u_ram_a B_DOUT[0] -> u_window.pin_data[0]
    func, hold, fast    +0.060  u_acs.word[0] -> u_trace_memory.g_half[1] A_DIN[0]
                        +0.067  bus_data[51] -> u_window.u_ram_b A_DIN[19]
                        +0.072  u_acs.word[13] -> u_trace_memory.g_half[1] A_DIN[13]
    shift, setup, slow  +16.931 scan_en -> u_config.g_pulse[1].g_tap[2].value[6]/SCE
                        +16.933 scan_en -> u_config.g_pulse[0].g_tap[2].value[3]/SCE
                        +16.933 scan_en -> u_config.g_pulse[0].g_tap[2].value[6]/SCE

Shift hold is func's. The partition's layout does not change in release
1.2: its stages rebuilt after the changes to the shared tree and ECO scripts
gave the same tree and ECO databases, so its final layout and views stay
r07's.
