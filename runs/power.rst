Partition power: release 1.3's breakdown and the levers of release 1.4
======================================================================

Release 1.3's partition draws 35.65 mW on the workload in its sign-off run
r07 (typical corner, ``+test=workload``, 8.51 ns, the bench's own activity).
The breakdown below was taken from that run before anything changed, the aim
was restated from it, and each lever was predicted before the first run that
used it.
The tables come from ``scripts/power_breakdown.py`` on sign-off's
per-instance table (``power/instances.tsv``), r07's final netlist and DEF, and
its ``report.json``. Every instance lands in exactly one row, and the rows sum
to sign-off's figure.

Breakdown of release 1.3 (r07)
------------------------------

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - mW
     - Share
   * - Clock network
     - 10.090
     - 28.3%
   * - Registers
     - 11.821
     - 33.2%
   * - Combinational
     - 6.380
     - 17.9%
   * - RAM macros
     - 7.361
     - 20.6%
   * - Leakage (in the above)
     - 0.023
     - 0.1%
   * - Internal
     - 27.025
     - 75.8%
   * - Switching
     - 8.603
     - 24.1%
   * - Total
     - 35.652
     - 100%

By unit and cell class (mW):

.. list-table::
   :header-rows: 1

   * - Row
     - Cells
     - Internal
     - Switching
     - Total
   * - Window buffer (``u_window``)
     - 269
     - 0.937
     - 0.136
     - 1.073
   * - Matched filters (``u_filter``)
     - 14,149
     - 8.272
     - 3.343
     - 11.617
   * - Branch metrics and ACS (``u_branch``, ``u_acs``)
     - 2,726
     - 1.829
     - 0.828
     - 2.658
   * - Traceback (``u_trace_control``, ``u_trace_memory``)
     - 510
     - 0.418
     - 0.019
     - 0.437
   * - Reliability unit (``u_reliability``)
     - 782
     - 0.829
     - 0.063
     - 0.892
   * - Configuration (``u_config``, ``cfg_*`` registers)
     - 277
     - 0.142
     - 0.001
     - 0.143
   * - Clock tree buffers
     - 466
     - 6.684
     - 3.384
     - 10.068
   * - Clock gates
     - 12
     - 0.021
     - 0.000
     - 0.021
   * - Repair buffers (``place``, ``input``, ``output``)
     - 1,554
     - 0.143
     - 0.706
     - 0.849
   * - Hold buffers
     - 443
     - 0.256
     - 0.115
     - 0.371
   * - Decap
     - 24,271
     - 0
     - 0
     - 0.018
   * - Spares
     - 261
     - 0.144
     - 0
     - 0.144
   * - RAM ``u_trace_memory.g_half[0]``
     - 1
     - 2.341
     - 0.001
     - 2.342
   * - RAM ``u_trace_memory.g_half[1]``
     - 1
     - 1.668
     - 0.001
     - 1.668
   * - RAM ``u_window.u_ram_a``
     - 1
     - 1.672
     - 0.003
     - 1.676
   * - RAM ``u_window.u_ram_b``
     - 1
     - 1.671
     - 0.004
     - 1.675
   * - Fill, tap, diodes, ties, shared logic
     - 81,889
     - 0
     - 0
     - 0.000
   * - Total
     - 127,613
     - 27.025
     - 8.603
     - 35.652

Logic cells take the unit that holds most of the registers, RAMs and ports
that their outputs reach. Only one cell (0.3 uW) had no majority. The units'
rows include their registers, which draw most of their power: 1,862 scan flops
draw 11.82 mW, of which the clock pins take about 9.2 mW (each flop about
5.0 uW with a running clock, estimated from the 29 spare flops, whose other
inputs are tied). The matched filters alone hold 1,062 registers and 13,087
logic cells.

The four RAMs draw 7.36 mW, not the 17 mW that the plan estimated from the
datasheet energies, because sign-off's Liberty gives each access less energy
at the typical corner. The clock tree is the largest single class: 403
``sg13g2_buf_16`` buffers, 14 dummy loads and 4 delay buffers, 10.07 mW.

Aim restated
------------

The aim is 32.1 mW, 3.57 mW below 35.65 mW. Outside the RAMs the partition
draws 28.29 mW, so the aim is 12.6% of that power.

Clock-gating candidates
-----------------------

Only 8 banks of 8 flops or more share an enable. ``scripts/gate_duty.sh``
inserts the gates as synthesis does, simulates the generic netlist on the
workload, and counts the cycles in which each gate is open; each count equals
that of the bank's RTL condition in the RTL bench. The duty is over the run's
11,477 ``clk`` edges.

.. list-table::
   :header-rows: 1

   * - Bank (enable)
     - Unit
     - Flops
     - Duty
   * - ``final_metric[55:0]`` (window end)
     - ``u_acs``
     - 56
     - 0.15%
   * - ``line[159:32]``
     - ``u_filter``
     - 128
     - 80.92%
   * - ``line[191:160]`` (pin load)
     - ``u_filter``
     - 32
     - 40.45%
   * - ``metric[55:0]``, ``step[8:0]``
     - ``u_acs``
     - 65
     - 80.78%
   * - ``write_count[8:0]``
     - ``u_window``
     - 9
     - 40.59%
   * - ``read_word[7:0]``
     - ``u_window``
     - 8
     - 40.46%
   * - ``read_addr[8:0]``
     - ``u_trace_control``
     - 9
     - 57.03%
   * - ``step_count``, ``step_half``
     - ``u_filter``
     - 10
     - 80.85%

A gate at 4 flops would add ``u_reliability.soft_bit[5:0]`` (37.92%). The
8 gates cover 317 flops at a width-weighted duty of 59.7%, and remove 127.8
flop clock edges a cycle, 7.0% of all. 1,404 flops have no enable at all, so
synthesis cannot gate them.

Levers and their predictions
----------------------------

Each saving below was predicted before the first layout run that used the
lever, from trials on the partition's own placement or from the breakdown.

- **Clock tree buffers.** The tree builder picks the largest buffer that it
  is given, so release 1.3's tree is 403 ``sg13g2_buf_16``, whose internal
  power (6.68 mW) is two thirds of the clock network's. In trials of the tree
  alone on this netlist's placement (``clock_tree_synthesis`` and the
  placement estimate, slow corner, inputs at 0.2 toggles a cycle), a tree of
  ``sg13g2_buf_8`` with repeaters 300 um apart drew 4.99 mW against 8.29 mW
  for release 1.3's settings, 40% less. Predicted: 4.0 mW off the 10.07 mW of
  clock buffers at the typical corner.
- **Clock gates at synthesis** on the 8 banks above. The gated flops lose
  127.8 clock edges a cycle, about 0.63 mW of clock-pin power at 5.0 uW a
  flop, and about 0.15 mW of leaf wire and pin switching. The 43 gates (8 from
  synthesis and 35 copies, one for each cluster of 8 flops) draw about
  0.08 mW. Predicted: 0.7 mW.
- **Cells sized down** (``repair_timing -recover_power`` after the tree, on
  paths with more than 0.45 ns of setup slack). Combinational logic draws
  6.38 mW, nearly all in cells of the smallest drive. Predicted: under 0.1 mW.
- **Repair buffering beyond the limits.** Not applied. ``repair_design``
  runs with no slew or capacitance margin, so each of its buffers answers a
  limit of the kit's Liberty, and all 1,554 repair buffers draw 0.85 mW.
- **Decap** is no lever: 24,271 cells leak 0.018 mW in all.

The predictions add up to 4.8 mW, so 32.1 mW is in reach, with the clock
tree giving most of it.

Attempts
--------

Each attempt was judged at the tree stage, against release 1.3's tree
(``scripts/tree_report.tcl``: arrivals at the flops, slow and fast, with the
clock wires estimated on Metal4 as the tree builder sees them; on release
1.3's tree this gave arrivals within 65 ps of sign-off's), and at global
route, and routed only if it held the floors and the latency window.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - lp1
     - Clock gates, pin cells, leaves of 6 flops on ``sg13g2_buf_4`` and a trunk of ``sg13g2_buf_8``, power recovery
     - Tree stage: arrivals 0.16 to 0.23 ns later than release 1.3's at slow (platform estimate). Not routed.
   * - lp2
     - Tree of ``sg13g2_buf_8`` with a ``sg13g2_buf_16`` root; the buffers under each gate taken out
     - Tree stage: gates alone drove their 8 flops with 0.49 ns of slew at typical, and the gated flops spread from 0.39 ns early to 0.02 ns late. Not routed.
   * - T1-T4
     - Tree trials on lp2's placement, buffers under the gates kept
     - All-``sg13g2_buf_8`` tree with two buffers behind the pin (T3): earliest, latest and mean arrival within 70 ps of release 1.3's at slow and fast.
   * - lp3
     - T3's tree, power recovery
     - Routed and signed off but for the record: 31.70 mW, setup +0.646 ns, hold +0.080 ns. Paths through the pins lost up to 0.77 ns in flat timing.
   * - lp4
     - lp3 without power recovery; scan chains start and end on release 1.3's flops; synthesis buffers at output registers taken out
     - Sign-off timing: hold -0.022 ns at a RAM input and a RAM output at 67.7 fF (limit 64). Paths through the pins lost up to 0.94 ns: hold repair put delay cells on input paths where release 1.3 had none.
   * - lp5
     - lp4 with ``repair_design`` and a 0.12 ns hold margin in the ECO
     - Flow's final setup +0.156 ns: ``repair_design`` on the routed reset tree added weak fanout buffers. Not signed off.
   * - lp6
     - lp4 with release 1.3's whole pin chains recreated and held, boundary registers' clock arrival kept against the mean, ECO hold margin 0.12 ns
     - SIGNOFF PASS (30 checks), 31.77 mW, setup +0.777 ns, hold +0.121 ns, after an ECO buffer for a RAM output at 70.4 fF. Earliest arrival at slow 0.147 ns ahead of release 1.3's (window 0.1 ns); pins lost up to 0.55 ns.
   * - lp7
     - lp6 with a clock floor in the ECO (registers more than 0.14 ns ahead of the mean behind one more buffer: 4 registers)
     - SIGNOFF PASS (30 checks, ``--record``), 31.82 mW, setup +0.777 ns, hold +0.120 ns; latency within 0.1 ns of release 1.3's; pins lost up to 0.55 ns.
   * - lp8
     - lp7 with the 41 other registers within three cells of a port held at release 1.3's places (setting ``boundary_register_places``)
     - Sign-off timing and power only: 31.79 mW, setup +0.613 ns, hold +0.126 ns; latency within 0.1 ns. 12 pins lose more than 0.1 ns, ``rst_n`` 0.744 ns.
   * - lp9
     - lp8 with port budgets on ``rst_n``, ``window_start`` and ``smp_bus_valid`` (release 1.3's setup slack through the port less 0.05 ns), and the pin chains' nets routed within release 1.3's global route guides (257 of 319 nets; the 62 whose other pins those guides do not reach keep their own)
     - SIGNOFF PASS (30 checks, ``--record``), 31.79 mW, setup +0.826 ns, hold +0.126 ns; latency within 0.1 ns. 10 pins lose more than 0.1 ns, up to 0.281 ns (``smp_bus_data[16]``). The design until lp10.
   * - lp10
     - lp9 with release 1.3's routed wires on the pin chains' nets whose pins are release 1.3's (setting ``pin_wires``: 250 of 317 nets, 20 of them after their own diode moved to release 1.3's place; the router kept 237 as copied), and a delay cell behind the reset's port buffer in the ECO (settings ``eco_port_delays``, ``eco_port_delay_keep``: ``sg13g2_dlygate4sd1_1``, which left 0.127 of the 0.315 ns that the ECO read as the reset's gain at slow)
     - SIGNOFF PASS (30 checks, ``--record``), 31.79 mW, setup +0.826 ns, hold +0.125 ns; latency within 0.1 ns. 6 pins lose more than 0.1 ns, up to 0.179 ns (``soft_bit[1]``), none in hold. The design until lp13.
   * - lp11
     - lp10 with each output register's scan successor from release 1.3 (setting ``scan_successors``: 15 of 15 kept, 17 flops moved), the ports' diodes fixed at release 1.3's places before the global route's legalization (``pin_wire_diodes``: 91 of 92), and the tracks beside the copied wires' runs of 10 um or more on Metal3 to Metal5 kept empty while the nets around them route again (``pin_wire_keepout_layers``). Its first run stopped at global route: hold repair failed (RSZ-3009) on ``scan_out[4]``, whose register drives a kept port buffer; the run shown kept the nets that drive kept cells while hold was repaired
     - SIGNOFF PASS (30 checks, ``--record``), 32.02 mW, setup +0.814 ns, hold +0.121 ns. 295 of 317 chain nets copied. In flat timing with sign-off's parasitics (block b4), 3 pins lose more than 0.1 ns: ``scan_out[2]`` and ``scan_out[3]`` 0.152 and 0.123 ns in setup (the output registers' other loads now behind placement buffers 100 um and more away, since hold repair could no longer delay them at the register), ``smp_bus_data[22]`` 0.109 ns in hold (its copied wire without the neighbours that it had in release 1.3: 55 fF against 84 fF)
   * - lp12
     - lp11 with hold repair leaving out the output ports behind kept cells alone, by a false path for hold that holds only while repair runs, and the tracks beside the copied wires left open where release 1.3 had another net's wire (624 shapes, exported by ``scripts/pin_cells.tcl``)
     - SIGNOFF PASS (30 checks, ``--record``), 32.04 mW, setup +0.809 ns, hold +0.123 ns. In flow timing of the block, ``scan_in[3]`` lost 0.197 ns in setup: the ECO had rerouted a net with a new hold buffer, ``bus_data[23]``, beside the pin's copied wire for 177 um after the keep-outs were gone (22 fF of coupling against 4 fF)
   * - lp13
     - lp12 with the keep-outs held through the ECO's routes and taken out before the ECO writes its database; table reads and net drivers folded into shared procedures (placement, tree and global route byte-equal to lp12's)
     - SIGNOFF PASS (30 checks, ``--record``), 32.04 mW, setup +0.809 ns, hold +0.123 ns; latency within 0.1 ns; skew 0.168 ns. See below for the boundary. Taken as the design.

lp6 and lp7 were routed from the same database (lp6's route); lp7 reran the
ECO and the stages after it. lp9 was built from synthesis on, and lp10 too.
A first run of lp10 copied the wires and routed again in the session that
had routed first: the router then changed 154 of the 250 copied wires, and
the run was stopped after its route. The copy and its route now run in a
session of their own, from the first route's database, where the router
changed 13 (``flow/detail_route.tcl``); a trial on lp9's routed database had
changed 16 of 230 in a fresh session.

Where the pins differ, the wire is not copied: 67 of the 317 chain nets in
lp10. Most were port nets whose diode stood where release 1.3 had none and
whose own place in release 1.3 held another cell (37), and output registers'
nets, whose scan successor or a logic load stood elsewhere (for example
``soft_bit[1]``'s: its scan successor stood about 160 um from the register,
against 17 um in release 1.3). From lp11 on, the diodes are fixed at release
1.3's places before legalization and the output registers keep their scan
successors, and 295 of the 317 nets are copied; the other 22 are output
registers' nets with a logic load or a scan successor that is not among the
held cells and stands elsewhere (``soft_bit[1]``'s ``sg13g2_nor2_1`` 2.4 um
from release 1.3's place). The router kept 264 of the 295 wires as copied in
lp13.

lp10 also showed that a copied wire does not keep its neighbours: the nets
routed anew beside it ran along it on the next track (``net742``, behind
``cfg_wdata[3]``'s port buffer, at 56 fF against 37 fF, 14 fF of it from
``u_reliability.soft_bit[5]`` beside it on Metal3). With the tracks beside
the copied runs blocked while the nets around them route (a trial on lp10's
first route), ``net742`` read 36.7 fF, ``cfg_wdata[2]``'s ``net741`` 53.4
against 63.0 fF and ``smp_bus_data[19]``'s ``net768`` 43.0 against 52.0 fF
(release 1.3: 37.5, 47.1 and 38.4 fF). Blocking every such track took away
neighbours that release 1.3 had (lp11), so from lp12 on a track stays open
where release 1.3 had another net's wire, and from lp13 on the blockages hold
through the ECO's routes too. The layout keeps no blockage.

Hold repair stops (RSZ-3009) where the only load that it could delay on a
violating path is a kept cell; lp11's first run stopped so on ``scan_out[4]``
at global route, where the port's slack fell under the 0.15 ns margin.
Keeping the nets that drive kept cells during hold repair (lp11) moved the
hold cells of ``bus_data[15]`` and ``bus_data[19]``'s other loads behind
their placement buffers, and ``scan_out[2]`` and ``scan_out[3]`` lost 0.15
and 0.12 ns. From lp12 on, hold repair leaves out the 24 output ports that a
register reaches through kept cells alone (``repair_hold`` in
``flow/setup.tcl``): a false path for hold to each such port holds only while
``repair_timing -hold`` runs and is taken out after it, so the flow's reports
and sign-off time these ports as before. Repair could change nothing on
those paths but the register's output net, which carries its other loads too.

Result (lp13)
-------------

.. list-table::
   :header-rows: 1

   * - Sign-off figure (mW)
     - r07
     - lp13
     - Change
   * - Clock network
     - 10.090
     - 6.523
     - -3.567
   * - Registers
     - 11.821
     - 11.523
     - -0.298
   * - Combinational
     - 6.380
     - 6.628
     - +0.248
   * - RAM macros
     - 7.361
     - 7.363
     - +0.002
   * - Total
     - 35.652
     - 32.038
     - -3.614

The partition draws 32.04 mW, 10.1% below release 1.3's and under the aim of
32.1 mW (lp10 drew 31.79 mW, lp7 31.82 mW). By class (mW): clock tree
buffers 10.068 to 6.317 (lp10: 6.050), clock gates 0.021 to 0.206 (55
gates). The 0.25 mW over lp10 is the clock tree's: built on the placement
with release 1.3's scan successors and diode places (lp11 on), it has 502
clock buffers against 479 and 8.40 pF of clock nets at the typical corner
against 7.98 pF.

.. list-table::
   :header-rows: 1

   * - Lever
     - Predicted
     - Measured
     - Cost
   * - Clock tree buffers
     - -4.0 mW
     - -3.75 mW
     - 0.015 ns more skew at slow (0.168 against 0.153 ns, sign-off's figure); clock-pin slew 84 ps (56)
   * - Clock gates
     - -0.7 mW
     - about -0.15 mW
     - 43 gates and their enable fan-out; the buffers the tree builder hangs under each gate; the enables' paths near ``window_start`` and ``smp_bus_valid``
   * - Cells sized down
     - < 0.1 mW
     - left out
     - lp3: up to 0.77 ns lost on paths through the pins
   * - Buffering beyond limits
     - not applied
     - -
     - -

The gates save less than predicted: the registers' power fell by only
0.30 mW against the 0.63 mW predicted for their clock pins, and the gates
and the 2 to 3 buffers under each add about 0.2 mW. Combinational power rose
by 0.25 mW with the gates' enable logic and hold buffering. The cost in area
is 0.15% (326,757 against 326,264 um2 of cells), and 1,112 more placed cells
(23,423).

Setup slack at the slow corner is +0.809 ns (floor +0.30, release 1.3
+0.686), hold +0.123 ns at the fast corner. Skew is 0.168 ns and clock-pin
slew 83.6 ps (sign-off's figures; lp10: 0.228 ns and 67.6 ps). IR drop is
0.098%. Mutants, coverage, equivalence and gate simulation pass as in release
1.3.

Clock latency
-------------

Arrivals at the registers' clock pins, from the flow's final parasitics
(``scripts/report_physical.tcl``), in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - r07 (min, mean, max)
     - lp13 (min, mean, max)
     - Window
   * - slow
     - 1.459, 1.583, 1.622
     - 1.452, 1.532, 1.631
     - 0.1 ns
   * - fast
     - 0.625, 0.703, 0.728
     - 0.579, 0.618, 0.660
     - 0.1 ns

Every figure lies within 0.1 ns of release 1.3's, the fast mean by 15 ps
(lp10: 1.388, 1.520, 1.628 and 0.558, 0.611, 0.655 ns). The skew over the
registers is 0.178 ns at slow (0.163 in r07, 0.240 in lp10) and 0.081 ns at
fast (0.103). The block's tree is release 1.3's changed top's, unchanged
(frozen): skew 0.636 ns and clock-pin slew 142.28 ps in e2 and the blocks
over lp10 and lp13.

Picture
-------

.. image:: ../doc/images/sova_partition_lp_gates.png
   :width: 100%
   :alt: sova_partition_lp placed and routed, with its clock gates

lp13 placed and routed (``make lp-picture``, ``scripts/gate_picture.py`` on
the final DEF): the wires in grey, the 55 clock gates in red and the 522
clock buffers in blue; three RAMs lie along the north edge and one in the
south-west corner, and the pins lie along the south edge.

Worst paths
-----------

The three worst paths of each mode, setup at slow and hold at fast, from the
sign-off runs' timing reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``), before (r07, e2) and after (lp13, b6). Shift hold is func's at
both levels. Names are shortened::

    r07, func, setup, slow   +0.686  u_window.u_ram_b -> u_window.pin_data[60]
                             +0.748  u_window.u_ram_b -> u_window.pin_data[63]
                             +0.802  u_window.u_ram_a -> u_window.pin_data[0]
    r07, func, hold, fast    +0.060  u_acs.word[0] -> u_trace_memory.g_half[1].u_ram
                             +0.067  bus_data[51] -> u_window.u_ram_b
                             +0.072  u_acs.word[13] -> u_trace_memory.g_half[1].u_ram
    r07, shift, setup, slow  +16.778  rst_n -> u_config.g_pulse[1].g_tap[2].value[6]
                             +16.780  rst_n -> u_config.g_pulse[0].g_tap[2].value[3]
                             +16.780  rst_n -> u_config.g_pulse[0].g_tap[2].value[6]
    lp13, func, setup, slow  +0.809  u_window.u_ram_b -> u_window.pin_data[63]
                             +0.870  u_window.u_ram_a -> u_window.pin_data[22]
                             +0.870  u_window.u_ram_b -> u_window.pin_data[61]
    lp13, func, hold, fast   +0.123  u_filter.u_pulse1_q.level1[59] -> u_acs.final_metric[0]
                             +0.126  u_branch.branch[5] -> u_acs.metric[19]
                             +0.126  u_branch.branch[72] -> u_acs.metric[44]
    lp13, shift, setup, slow +16.896  rst_n -> u_config.g_pulse[1].g_tap[5].value[1] (and [2], [4])
    e2 and b6, func, setup, slow  +0.043  u_timing_loop_filter.spacing[1] -> interpolator 1 tap_ahead[24]
                                  +0.065  u_timing_loop_filter.spacing[1] -> interpolator 1 tap_ahead[13]
                                  +0.104  u_front_end.ahead_data[33] -> interpolator 4 product_i[15]
    e2 and b6, func, hold, fast   +0.063  spare_75_sdfrbpq_1 -> u_carrier_loop_filter.phase_step[5]
                                  +0.066  u_registers.g_interp[11].phase_coef[15] -> g_interp[14].phase_coef[15]
                                  +0.068  u_registers.g_interp[11].phase_coef[16] -> g_interp[4].phase_coef[23]
    e2 and b6, shift, setup, slow +1.940  scan_en -> u_recorder.west_data[13] (and [15], [6] at +1.940 and +1.941)

The partition's worst setup path stays the RAM read into the window's pin
register, with 0.12 ns more slack; its worst hold paths move from the RAMs'
inputs to the add-compare-select registers, at twice the slack. The block's
paths are the changed top's, to the picosecond.

Pins and abstract
-----------------

``make lp-pins`` (``scripts/compare_pins.py``) compares lp13's views with
release 1.3's. lp13's abstract is byte-equal to lp10's, lp9's and lp7's. The abstract differs only in the ``clk`` pin's antenna
figures (gate area 2.9016 to 0.7254 um2, diffusion area 4.0308 to
2.0154 um2 on Metal2), because the clock pin now meets two ``sg13g2_buf_8``
where it met ``sg13g2_buf_16``::

    -clk: ANTENNADIFFAREA 4.0308 LAYER Metal2 ;
    +clk: ANTENNADIFFAREA 2.0154 LAYER Metal2 ;
    -clk: ANTENNAGATEAREA 2.9016 LAYER Metal2 ;
    +clk: ANTENNAGATEAREA 0.7254 LAYER Metal2 ;

All 118 pins and 208 arcs a corner are present in both. The pin cells keep
release 1.3's masters and places, but 52 pins' capacitance differs (the
release run rel12's ``make lp-pins``), from the routed wire between the pin
and its first cell: by up to +7.5 fF on a signal pin (``smp_bus_data[16]`` at
slow, 92.0 against 84.5 fF), and by -19.1 fF on ``clk``, which meets two
``sg13g2_buf_8``. In lp10 87 pins differed, by up to +11.5 fF
(``smp_bus_data[2]``), and in lp9 96, by up to +42.8 fF (``smp_bus_data[16]``,
127.3 fF). Every arc's values change, by up to +559 ps (``test_mode``
setup at slow).

The block (b6)
--------------

``weever_demod_lp`` is release 1.3's changed top read from its DEF over
lp13's abstract into a database of its own (``flow/block_lp.tcl``), which
writes its netlist, chain lengths and parasitics, and streamed with lp13's
GDS. Its sign-off run b6 (``--record``) gives SIGNOFF PASS with 31 checks
(b1 to b5, over the abstracts of lp7 and lp9 to lp12, gave the same with
185.27, 185.15, 185.14, 186.08 and 186.14 mW):

- frozen 20 of 20 against release 1.3's changed top: ports, pins, pin
  order, outline, placement, base layers, clock tree and every layer from
  Metal1 to TopMetal2 unchanged; cells added, removed, resized and moved 0,
  nets rerouted 0;
- power 186.13 mW, each partition counted at lp13's 32.04 mW (release 1.3:
  200.6 mW), under the aim of 186.3 mW; IR drop 0.285%;
- setup +0.043 ns and hold +0.063 ns, clock-pin slew 142.28 ps and skew
  0.636 ns, all as release 1.3's.

b4 to b6 read the partition's typical and fast timing views of an earlier
build: ``make block`` rebuilt only the abstract and the slow view that the
block's own stage reads, and left the other two, lp10's, in the build
folders. The sign-off figures above come from the top's own paths, the slow
corner and the partitions' power from their own runs, but the block's
typical and fast timing in those runs did not see the new partition's
views. ``make block`` now brings all three views up to date, and the
release run rel12, which builds them with ``make lp-views``, signed off the
block on lp13's own views (below).

The scan shift simulations of the block's and lp13's chains ran in the
release run (below).

Boundary (open, by 1 ps)
------------------------

Flat timing of the block (both netlists, sign-off's parasitics; lp13 and b6)
against release 1.3's gives the top's worst setup and hold unchanged, +0.043
and +0.063 ns, and the worst boundary paths at +0.823 ns of setup (slow) and
+0.152 ns of hold (fast), against +0.686 and +0.060 ns. No setup path
through a pin loses more than 0.1 ns at either corner, the worst being
``smp_bus_data[16]`` at 0.098 ns. One hold check does: through
``scan_out[0]`` at the slow corner, 0.101 ns in ``u_partition_0`` and
``u_partition_1``, 0.100 ns in ``u_partition_3`` and 0.095 ns in
``u_partition_2``. The requirement is therefore not met, by 1 ps.

On the worst path through ``u_partition_0``'s ``scan_out[0]``, into the top's
lockup latch, the register ``u_trace_memory.pin_word1[22]`` takes its clock
at 1.936 ns against 2.012 ns in release 1.3 (-0.076 ns), its port buffer
``output834`` switches in 0.849 ns against 0.893 ns (-0.044 ns), and the
wire to the latch adds 0.026 ns. The clock tree keeps the registers near the
ports at release 1.3's arrival against the partition's mean, in steps of one
buffer (about 90 ps), and lp13's mean is 0.051 ns earlier than release 1.3's
(1.532 against 1.583 ns at slow); through the same pin setup gains 0.124 ns.

The six pins that lp10 left over 0.1 ns, and the largest loss of each in
lp13 (any check, corner and partition, func):

.. list-table::
   :header-rows: 1

   * - Pin
     - lp10 (ns)
     - lp13 (ns)
     - What changed
   * - ``soft_bit[1]``
     - 0.179, setup, slow
     - 0.053, hold, fast
     - the output register drives release 1.3's scan successor, 17 um away
       (160 um in lp10)
   * - ``cfg_rdata[7]``
     - 0.174, setup, slow
     - 0.064, setup, slow
     - the output register's scan successor is release 1.3's; it is not held
       and stands 72 um from its place there, so the net keeps its own wire
   * - ``cfg_wdata[3]``
     - 0.162, setup, slow
     - 0.075, setup, fast
     - the copied wire behind the port buffer keeps its track's neighbours
       clear: ``u_reliability.soft_bit[5]`` had run beside it for most of
       its length (net at 56 fF in lp10, 37 fF in release 1.3)
   * - ``cfg_wdata[2]``
     - 0.150, setup, slow
     - 0.089, setup, slow
     - as ``cfg_wdata[3]``: ``bus_data[32]`` had added 18 fF of coupling
   * - ``smp_bus_data[25]``
     - 0.146, setup, slow
     - 0.062, setup, fast
     - the port's diode stands at release 1.3's place, so the port net takes
       release 1.3's wire
   * - ``smp_bus_data[19]``
     - 0.138, setup, slow
     - 0.065, setup, fast
     - as ``cfg_wdata[3]``: ``bus_data[0]`` had added 11 fF beside the
       copied wire

Eight attempts worked on the boundary: lp4 (0.94 ns), lp6 (22 pins,
0.552 ns, as in lp7), lp8 (12 pins, 0.744 ns on ``rst_n``), lp9 (10 pins,
0.281 ns), lp10 (6 pins, 0.179 ns), lp11 (3 pins, 0.152 ns on
``scan_out[2]``), lp12 (4 pins, 0.197 ns on ``scan_in[3]``) and lp13 (1 pin,
0.101 ns). ``scan_out[0]`` lost 0.076 ns in lp10, in hold at the fast corner;
its register's clock arrival moved with the tree built on lp11's placement.
The item stands in ``signoff/pending``.

From ``scripts/boundary_compare.py`` on ``build/flat_timing_eco1`` (release
1.3) and ``build/flat_timing_lp`` (lp13 and b6)::

    PASS func slow setup: 456 pins, worst slack 0.686 -> 0.809 ns, largest loss 0.098 ns, 0 over 0.100
         u_partition_0/smp_bus_data[16]: 5.204 -> 5.106 ns (-0.098)
    FAIL func slow hold: 456 pins, worst slack 0.208 -> 0.379 ns, largest loss 0.101 ns, 2 over 0.100
         u_partition_1/scan_out[0]: 1.289 -> 1.188 ns (-0.101)
         u_partition_0/scan_out[0]: 1.685 -> 1.585 ns (-0.101)
    PASS func fast setup: 456 pins, worst slack 2.646 -> 2.600 ns, largest loss 0.089 ns, 0 over 0.100
         u_partition_0/cfg_wdata[2]: 6.721 -> 6.632 ns (-0.089)
    PASS func fast hold: 456 pins, worst slack 0.060 -> 0.123 ns, largest loss 0.094 ns, 0 over 0.100
         u_partition_3/scan_out[0]: 0.297 -> 0.203 ns (-0.094)

Shift mode gives the same: setup loses at most 0.098 ns at slow and
0.089 ns at fast, and hold fails on the same two pins by the same 0.101 ns. Flat timing itself passes in all four sessions::

    mode   corner     setup  setup TNS      hold  failing ends boundary setup/hold
    func   slow      0.043      0.000     0.185       0     0     0.823     0.607  PASS
    func   fast      2.600      0.000     0.063       0     0     2.600     0.152  PASS
    shift  slow      1.940      0.000     0.185       0     0     4.387     0.607  PASS
    shift  fast      6.730      0.000     0.063       0     0     7.682     0.152  PASS

Release run
-----------

The release run rel12 (``runs/release.rst``) rebuilt lp13 and b6 from a clean
clone of ``07f2f02``, with final DEF, netlist, abstract and GDS equal to
theirs, and gave SIGNOFF PASS with the release bars at both (31 and 32
checks), the block on lp13's own typical and fast views. The hand-off of
lp13 and b6 read back in 20 sessions with every slack within 2 ps of
sign-off's (``runs/rel12_handoff_manifest.txt``), and its abstract is
byte-equal to rel11's. The scan shift simulation passes 8 of 8 chains of
lp13 (1,833 flops, 227 to 230 a chain) and 9 of 9 of the block (10,988
flops). Its boundary step failed on ``scan_out[0]``, as above. The earlier
runs rel10 and rel11 did the same for lp9 and b2 (10 pins) and for lp10 and
b3 (6 pins).
