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
     - SIGNOFF PASS (30 checks, ``--record``), 31.79 mW, setup +0.826 ns, hold +0.125 ns; latency within 0.1 ns. 6 pins lose more than 0.1 ns, up to 0.179 ns (``soft_bit[1]``), none in hold. Taken as the design.

lp6 and lp7 were routed from the same database (lp6's route); lp7 reran the
ECO and the stages after it. lp9 was built from synthesis on, and lp10 too.
A first run of lp10 copied the wires and routed again in the session that
had routed first: the router then changed 154 of the 250 copied wires, and
the run was stopped after its route. The copy and its route now run in a
session of their own, from the first route's database, where the router
changed 13 (``flow/detail_route.tcl``); a trial on lp9's routed database had
changed 16 of 230 in a fresh session.

Where the pins differ, the wire is not copied: 67 of the 317 chain nets. Most
are port nets whose diode stands where release 1.3 had none and whose own
place in release 1.3 now holds another cell (37), and output registers'
nets, whose scan successor or a logic load stands elsewhere (for example
``soft_bit[1]``'s: its scan successor stands about 160 um from the
register, against 17 um in release 1.3).

Result (lp10)
-------------

.. list-table::
   :header-rows: 1

   * - Sign-off figure (mW)
     - r07
     - lp10
     - Change
   * - Clock network
     - 10.090
     - 6.255
     - -3.835
   * - Registers
     - 11.821
     - 11.547
     - -0.274
   * - Combinational
     - 6.380
     - 6.625
     - +0.245
   * - RAM macros
     - 7.361
     - 7.362
     - +0.001
   * - Total
     - 35.652
     - 31.790
     - -3.862

The partition draws 31.79 mW, 10.8% below release 1.3's and under the aim of
32.1 mW (lp9 drew 31.79 mW and lp7 31.82 mW). By class (mW): clock tree
buffers 10.068 to 6.050, clock gates 0.021 to 0.205 (55 gates), as in lp9.

.. list-table::
   :header-rows: 1

   * - Lever
     - Predicted
     - Measured
     - Cost
   * - Clock tree buffers
     - -4.0 mW
     - -4.02 mW
     - 0.075 ns more skew at slow (0.228 against 0.153 ns, sign-off's figure); clock-pin slew 68 ps (56)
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
0.28 mW against the 0.63 mW predicted for their clock pins, and the gates
and the 2 to 3 buffers under each add about 0.2 mW. Combinational power rose
by 0.25 mW with the gates' enable logic and hold buffering. The cost in area
is 0.3% (327,242 against 326,264 um2 of cells), and 1,135 more placed cells
(23,446).

Setup slack at the slow corner is +0.826 ns (floor +0.30, release 1.3
+0.686), hold +0.125 ns at the fast corner. Skew is 0.228 ns and clock-pin
slew 67.6 ps (sign-off's figures). IR drop is 0.110%. Mutants, coverage,
equivalence and gate simulation pass as in release 1.3.

Clock latency
-------------

Arrivals at the registers' clock pins, from the flow's final parasitics
(``scripts/report_physical.tcl``), in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - r07 (min, mean, max)
     - lp10 (min, mean, max)
     - Window
   * - slow
     - 1.459, 1.583, 1.622
     - 1.388, 1.520, 1.628
     - 0.1 ns
   * - fast
     - 0.625, 0.703, 0.728
     - 0.558, 0.611, 0.655
     - 0.1 ns

Every figure lies within 0.1 ns of release 1.3's, the fast mean by 8 ps.
The skew over the registers is 0.240 ns at slow (0.163 in r07) and 0.097 ns
at fast (0.103). The block's tree is release 1.3's changed top's, unchanged
(frozen): skew 0.636 ns and clock-pin slew 142.28 ps in e2 and b3.

Worst paths
-----------

The three worst paths of each mode, setup at slow and hold at fast, from the
sign-off runs' timing reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``), before (r07, e2) and after (lp10, b3). Shift hold is func's at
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
    lp10, func, setup, slow  +0.826  u_window.u_ram_b -> u_window.pin_data[62]
                             +0.834  u_window.u_ram_b -> u_window.pin_data[61]
                             +0.851  u_window.u_ram_b -> u_window.pin_data[63]
    lp10, func, hold, fast   +0.125  u_branch.branch[75] -> u_acs.metric[47]
                             +0.126  u_acs.word[3] -> u_acs.metric[26]
                             +0.129  u_filter.u_pulse1_q...product_q[2] -> u_config.g_pulse[1].g_tap[1].value[6]
    lp10, shift, setup, slow +16.876  rst_n -> bus_data[62] (and [63], [59])
    e2 and b3, func, setup, slow  +0.043  u_timing_loop_filter.spacing[1] -> interpolator 1 tap_ahead[24]
                                  +0.065  u_timing_loop_filter.spacing[1] -> interpolator 1 tap_ahead[13]
                                  +0.104  u_front_end.ahead_data[33] -> interpolator 4 product_i[15]
    e2 and b3, func, hold, fast   +0.063  spare_75_sdfrbpq_1 -> u_carrier_loop_filter.phase_step[5]
                                  +0.066  u_registers.g_interp[11].phase_coef[15] -> g_interp[14].phase_coef[15]
                                  +0.068  u_registers.g_interp[11].phase_coef[16] -> g_interp[4].phase_coef[23]
    e2 and b3, shift, setup, slow +1.940  scan_en -> u_recorder.west_data[13] (and [15], [6] at +1.940 and +1.941)

The partition's worst setup path stays the RAM read into the window's pin
register, with 0.14 ns more slack; its worst hold paths move from the RAMs'
inputs to the add-compare-select registers, at twice the slack. The block's
paths are the changed top's, to the picosecond.

Pins and abstract
-----------------

``make lp-pins`` (``scripts/compare_pins.py``) compares lp10's views with
release 1.3's. lp10's abstract is byte-equal to lp9's and lp7's. The abstract differs only in the ``clk`` pin's antenna
figures (gate area 2.9016 to 0.7254 um2, diffusion area 4.0308 to
2.0154 um2 on Metal2), because the clock pin now meets two ``sg13g2_buf_8``
where it met ``sg13g2_buf_16``::

    -clk: ANTENNADIFFAREA 4.0308 LAYER Metal2 ;
    +clk: ANTENNADIFFAREA 2.0154 LAYER Metal2 ;
    -clk: ANTENNAGATEAREA 2.9016 LAYER Metal2 ;
    +clk: ANTENNAGATEAREA 0.7254 LAYER Metal2 ;

All 118 pins and 208 arcs a corner are present in both. The pin cells keep
release 1.3's masters and places, but 87 pins' capacitance differs, by up to
+11.5 fF (``smp_bus_data[2]`` at slow, 39.1 against 27.6 fF), from the routed
wire between the pin and its first cell; in lp9 96 pins differed, by up to
+42.8 fF (``smp_bus_data[16]``, 127.3 against 84.5 fF, now 92.9 fF on release
1.3's copied wire). Every arc's values change, by up to +539 ps (``test_mode``
setup at slow).

The block (b3)
--------------

``weever_demod_lp`` is release 1.3's changed top read from its DEF over
lp10's abstract into a database of its own (``flow/block_lp.tcl``), which
writes its netlist, chain lengths and parasitics, and streamed with lp10's
GDS. Its sign-off run b3 (``--record``) gives SIGNOFF PASS with 31 checks
(b1 and b2, over lp7's and lp9's abstracts, gave the same with 185.27 and
185.15 mW):

- frozen 20 of 20 against release 1.3's changed top: ports, pins, pin
  order, outline, placement, base layers, clock tree and every layer from
  Metal1 to TopMetal2 unchanged; cells added, removed, resized and moved 0,
  nets rerouted 0;
- power 185.14 mW, each partition counted at lp10's 31.79 mW (release 1.3:
  200.6 mW), under the aim of 186.3 mW; IR drop 0.285%;
- setup +0.043 ns and hold +0.063 ns, clock-pin slew 142.28 ps and skew
  0.636 ns, all as release 1.3's.

The scan shift simulation passes 9 of 9 chains (10,988 flops; the
partitions' chains are 228 to 231 flops long, release 1.3's 229 and 230).

Boundary (open)
---------------

Flat timing of the block (both netlists, sign-off's parasitics) against
release 1.3's gives the top's worst setup and hold unchanged, +0.043 and
+0.063 ns, and the worst boundary paths at +0.818 ns of setup (slow) and
+0.132 ns of hold (fast), against +0.686 and +0.060 ns. No hold or removal
check through a pin loses more than 0.1 ns. But setup paths through 6 of the
116 partition pins still lose more than 0.1 ns, up to 0.179 ns, so the
requirement is not met. Worst loss of each such pin, with the check, corner
and mode where it falls (``scripts/boundary_compare.py``), and the cells whose
delay grew on the worst path through ``u_partition_0``'s pin:

.. list-table::
   :header-rows: 1

   * - Pin
     - Loss (ns)
     - Where
     - Cause found
   * - ``soft_bit[1]``
     - 0.179
     - setup, slow
     - the output register's clock-to-output 0.43 to 0.57 ns and its port
       buffer 0.36 to 0.42 ns: the register's output net keeps its own wire,
       since its scan successor stands about 160 um away (17 um in release
       1.3) and a logic load 2.4 um from release 1.3's place
   * - ``cfg_rdata[7]``
     - 0.174
     - setup, slow
     - the output register 0.34 to 0.46 ns and its port buffer 0.43 to
       0.49 ns; the register's output net has another scan successor
   * - ``cfg_wdata[3]``
     - 0.162
     - setup, slow (0.108 at fast)
     - the port buffer 0.30 to 0.38 ns; the port net's diode stands where
       release 1.3's did not, and release 1.3's place holds another cell, so
       the net keeps its own wire
   * - ``cfg_wdata[2]``
     - 0.150
     - setup, slow
     - the port buffer 0.33 to 0.40 ns; its port net's diode as for
       ``cfg_wdata[3]``
   * - ``smp_bus_data[25]``
     - 0.146
     - setup, slow
     - the delay cell behind the port buffer 1.37 to 1.41 ns and the buffer
       after the register 1.04 to 1.10 ns; the port net's diode as for
       ``cfg_wdata[3]``
   * - ``smp_bus_data[19]``
     - 0.138
     - setup, slow
     - the port buffer 0.64 to 0.70 ns: both of its chain's nets carry
       release 1.3's wires, shape for shape, but the buffer's output net reads
       55 fF against 41 fF, from the other nets' wires beside it; and the
       register's clock arrives 0.05 ns earlier

Paths traced with ``report_checks -through`` in flat sessions of release
1.3's changed top and the block over each partition's sign-off netlist and
parasitics.

Five attempts worked on the boundary: lp4 (0.94 ns), lp6 (22 pins,
0.552 ns, as in lp7), lp8 (12 pins, 0.744 ns on ``rst_n``), lp9 (10 pins,
0.281 ns) and lp10 (6 pins, 0.179 ns). lp10 closed five of lp9's pins:
``smp_bus_data[16]``, ``[18]`` and ``[6]``, whose chain nets took release
1.3's wires (``smp_bus_data[16]``'s pin net at 92.9 fF against 84.5 fF),
``soft_last``, and the reset, whose recovery and removal now stay within
0.1 ns at both corners. Two pins moved the other way: ``cfg_wdata[3]`` loses
0.162 ns (under 0.1 ns in lp9) and ``cfg_rdata[7]`` 0.174 ns (0.114 ns in
lp9). What is left lies in nets whose
pins are not release 1.3's: output registers' nets with another scan
successor, port nets whose diode could not take release 1.3's place, and,
on a copied wire, the neighbours' coupling. The miss stands in
``signoff/pending``.

From ``scripts/boundary_compare.py`` on ``build/flat_timing_eco1`` (release
1.3) and ``build/flat_timing_lp`` (lp10 and the block)::

    FAIL func slow setup: 456 pins, worst slack 0.686 -> 0.819 ns, largest loss 0.179 ns, 24 over 0.100
         u_partition_3/soft_bit[1]: 6.807 -> 6.628 ns (-0.179)
    PASS func slow hold: 456 pins, worst slack 0.208 -> 0.383 ns, largest loss 0.051 ns, 0 over 0.100
         u_partition_0/soft_bit[4]: 1.835 -> 1.784 ns (-0.051)
    FAIL func fast setup: 456 pins, worst slack 2.646 -> 2.590 ns, largest loss 0.108 ns, 9 over 0.100
         u_partition_0/cfg_wdata[3]: 7.006 -> 6.898 ns (-0.108)
    PASS func fast hold: 456 pins, worst slack 0.060 -> 0.125 ns, largest loss 0.077 ns, 0 over 0.100
         u_partition_0/soft_bit[4]: 0.620 -> 0.543 ns (-0.077)

Flat timing itself passes in all four sessions::

    mode   corner     setup  setup TNS      hold  failing ends boundary setup/hold
    func   slow      0.043      0.000     0.185       0     0     0.818     0.575  PASS
    func   fast      2.590      0.000     0.063       0     0     2.590     0.132  PASS
    shift  slow      1.940      0.000     0.185       0     0     4.442     0.575  PASS
    shift  fast      6.730      0.000     0.063       0     0     7.720     0.132  PASS

Release run
-----------

The release run rel11 (``runs/release.rst``) rebuilt lp10 and b3 from a clean
clone of ``dc1d751``, with final DEF, netlist, abstract and GDS equal to
theirs, and gave SIGNOFF PASS with the release bars at both (31 and 32
checks). The hand-off of lp10 and b3 read back in 20 sessions with every
slack within 2 ps of sign-off's (``runs/rel11_handoff_manifest.txt``), and
its abstract is byte-equal to lp7's and lp9's. The scan shift simulation
passes 8 of 8 chains of lp10 (1,833 flops) and 9 of 9 of the block (10,988
flops). Its boundary step failed, as above. The earlier run rel10 did the
same for lp9 and b2, whose boundary step failed on 10 pins.
