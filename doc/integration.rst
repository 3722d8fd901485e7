Weever-DEMOD integration notes
==============================

Weever-DEMOD is delivered as one hardened block, ``weever_demod``, with its
four ``sova_partition`` instances and 18 SRAM macros inside. These notes say
what a chip needs to place it, connect its grid, clock it, reset it and test
it, and what the hand-off holds. The ports and registers are specified in
*Weever-DEMOD interface*, and the floorplan of both levels in *Weever-DEMOD
specification*, section "Floorplan".

The hand-off views of release 1.3 come from the layouts of runs r07 and
e2. Release 1.3 is release 1.2's top, t11, with the ``STATUS`` loop-limit
bits and ``ID`` 0x57440002 wired from its spare cells on Metal1 to Metal4
(run e2). Its outline, pins, placement, clock tree, grid and routing from
Via4 up are t11's, as sign-off's frozen check shows. The figures below that
name t11 were measured on t11 and not again on e2. On e2 the hand-off
read-back matched sign-off's 48 slacks within 2 ps, setup stays +0.043 ns,
and the worst hold path is now +0.063 ns (t11: +0.066) on a new scan link. Release 1.2's views are built by ``make
handoff-1.2``. Release 1.2 keeps the partition of release 1.1 and rebuilds the top
with a front-end branch in its clock tree, and both levels are signed off on
the kit's cell Liberty, revision 0.1.4. Release 1.1 (release run rel7,
layouts r07 and t10) added decap, spare cells, antenna figures in the
abstracts and a timed scan enable to the layouts of release 1.0 (runs r06
and t09, release run rel5). The figures below name their run.

Outline, pins and keep-outs
---------------------------

The block is a rectangle of 3,830.40 x 1,927.80 um with its origin at the
lower left. Its signal pins lie on three edges, and its supply pins are
TopMetal2 straps over the whole core. The figures below are read from the
abstract and final database of t11.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span of pin centres (um)
   * - north
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*``
     - 85
     - Metal2 (75), Metal4 (10)
     - x = 1,897.4 to 1,933.0
   * - west
     - ``smp_*``, ``rec_in_*``, ``scan_en``, ``test_mode``, ``scan_in``
     - 205
     - Metal3 (103), Metal5 (102)
     - y = 790.0 to 1,137.8
   * - east
     - ``soft_*``, ``rec_out_*``, ``scan_out``
     - 151
     - Metal3 (76), Metal5 (75)
     - y = 790.4 to 1,137.4

The north pins sit over the 40 um channel between the two northern
partitions, and the west and east pins face the spine that holds the top's
own logic. The south edge has no pin.

The abstract obstructs every layer from Metal1 to TopMetal2 over the whole
outline, so the chip routes no signal across the block. The supply straps
are the only shapes on TopMetal2 that the chip may touch.

Each port other than ``clk`` meets exactly one cell inside the block,
besides an antenna diode on some. This is a buffer, except on ``smp_*`` and
``rec_in_*``, where it is a delay cell (``sg13g2_dlygate4sd3_1``).
``apb_penable`` is not read. ``clk`` meets three ``sg13g2_buf_16``, the
first buffers of the main tree, of the partitions' tree and of the chain to
the front-end branch, about 1 mm from the pin near the centre of the spine
(section "Clocks"). Every input whose pin lies over 200 um from its first
gate has an antenna diode on its net, except ``clk``, whose wire meets the
antenna rules without one. The ``sg13g2_buf_16`` of ``test_mode`` stands
about 0.9 mm from the pin, halfway to its loads, with a diode beside its
input. These connections are those of t11.

Each signal input of each partition has an antenna diode of its own at the
top (``partition_pin_diode_*``, 364 in all, 91 a partition), on a row within
100 um of the pin, added after detailed routing with its net routed again
(``flow/partition_pin_diodes.tcl``). Inside the partition the input's diode
stands beside its first gate, and the router may join it on a higher layer
than the pin's: on ``smp_bus_data[0]`` it joins through Metal4, so without
the top's diode the gate carried the partition's and the top's wire on
Metal2 and Metal3 unprotected. The partition's abstract still gives that
pin the diode's diffusion area on Metal2. ``clk`` has no diode at the top;
its net is a leaf of the tree, and inside the partition it meets two.

The partition
~~~~~~~~~~~~~

The partition is 1,840 x 768 um. Its 116 signal pins lie on the south edge
of its own frame, all on Metal2, 1.92 um (four tracks) apart between
x = 1,520.6 and 1,741.4 um, with ``clk`` nearest the corner. Its abstract
obstructs Metal1 to TopMetal1 over the whole outline, and its supply pins are
its TopMetal1 straps. The top places it four times, each copy with its pin
edge facing the spine.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
   * - ``u_partition_0``
     - R0
     - (55.2, 1,148.46)
   * - ``u_partition_1``
     - MY
     - (1,935.2, 1,148.46)
   * - ``u_partition_2``
     - MX
     - (55.2, 11.34)
   * - ``u_partition_3``
     - R180
     - (1,935.2, 11.34)

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The
SRAMs' array supply is joined to ``VDD`` inside, as the macros' datasheets
allow for one-supply use.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Direction
     - Width and pitch
     - Count
   * - ``weever_demod``
     - TopMetal2 straps
     - west to east, from x = 10.08 to 3,820.32 um
     - 4 um, 60 um for each net, the nets 30 um apart
     - 31 ``VDD``, 32 ``VSS``
   * - ``sova_partition``
     - TopMetal1 straps
     - south to north in its own frame
     - 2.2 um, 75.6 um
     - 25 ``VDD``, 27 ``VSS``

The chip connects to the top's TopMetal2 straps. They end at the core edge,
10.08 um inside the block's west and east edges and within the obstruction,
so the chip extends each strap on TopMetal2 from its own grid or ring at the
west and east edges to the pin. TopMetal2 is the kit's last metal, so no
layer above can drop vias onto the straps.

Inside the block, the top's TopMetal1 straps (2.2 um at 75.6 um) meet the
Metal1 rails of the spine through stacked vias and rise to the TopMetal2
straps. Over each partition the top's TopMetal2 straps cross the partition's
TopMetal1 straps, and a macro grid places only the vias at the crossings, so
each partition strap meets a strap of its own net every 60 um.
Over the two reorder RAMs, Metal5 straps cross the RAMs' Metal4 supply pins
and rise to TopMetal1. A TopMetal1 and TopMetal2 ring in the die margin left
the rails of the end strips and channels unconnected in the grid check, so
the block has no ring.

IR drop
~~~~~~~

The requirement allows a static drop of 3%, 1.5% at each level. Each figure
counts from that level's own supply pins. The chip's drop up to the top's
TopMetal2 straps comes on top of both.

.. list-table::
   :header-rows: 1

   * - Level
     - Allowed
     - Measured
     - Run
   * - ``sova_partition``, from its TopMetal1 straps
     - 1.5%
     - 0.154% (1.9 mV)
     - r07
   * - ``weever_demod``, from its TopMetal2 straps
     - 1.5%
     - 0.285% (3.4 mV)
     - t11

Both figures come from the sign-off runs of r07 and t11. The workload draws
200.6 mW in the block, with each partition counted at 35.7 mW, the figure
of its own bench's workload, in which it decodes in most cycles. In release
1.0, the top's own workload gave 172.8 mW in all and 29.4 mW a partition
(t09, r06).

Spare cells and decap
---------------------

Both levels hold spare-cell groups, so that a later fix can be made in
metal alone. The flow places them after global placement on an even grid
over the rows, 10 um clear of the row ends and of hard placement blockages,
at about 1% of the level's logic cells. Each group holds the same mix, side
by side:

.. list-table::
   :header-rows: 1

   * - Cell
     - Use
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_inv_4``
     - basic gates
   * - ``sg13g2_a21oi_2``, ``sg13g2_mux2_2``
     - AND-OR and mux
   * - ``sg13g2_buf_8``
     - strong buffer
   * - ``sg13g2_sdfrbpq_1``
     - scan-type flop, clocked by ``clk`` through the tree, off the chains
   * - two ``sg13g2_tielo``
     - tie every input of the group low, eight inputs each

The gates and ties are dont_touch and named ``spare_G_TYPE``. The flop is
left free, because a dont_touch flop stops the tree builder. Its data, scan
and reset inputs are tied low, so it holds 0 and is not reset by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Cells and ties
   * - ``weever_demod``, the spine, in three rows (y = 888, 1,005 and
       1,123 um) from x = 93 to 2,901 um, 117 um apart
     - 72
     - 504 and 144
   * - ``weever_demod``, the east end below the reorder RAMs (y = 888 um,
       x = 3,018 to 3,720 um)
     - 8
     - 56 and 16
   * - ``sova_partition``, over its logic area, 167 um apart, in each of
       the four copies
     - 29
     - 203 and 58

The channels between the partitions hold none. A hard blockage keeps the
north one free, and no grid point fell in the 40 um of the south one. The
placed-cell counts include the spares. ``scripts/report_physical.tcl`` gives
the utilization with and without them.

Decap cells fill half of the free row space at each level. The flow inserts
them before detailed routing, where its own IR-drop analysis is worst, and
fills the other half with ``sg13g2_fill_1`` and ``sg13g2_fill_2``, which is
left to antenna diodes and later fixes. The capacitance of each cell is
measured by ``scripts/decap_capacitance.sh`` (ngspice, the kit's models):

.. list-table::
   :header-rows: 1

   * - Level
     - ``sg13g2_decap_8``
     - ``sg13g2_decap_4``
     - Capacitance, typical corner
   * - ``weever_demod`` (t11)
     - 17,968
     - 6,884
     - 761 pF
   * - ``sova_partition`` (r07), each copy
     - 20,891
     - 3,380
     - 802 pF

A ``decap_8`` gives 35.5 fF at the typical corner, 33.8 fF at the slow and
36.9 fF at the fast one, and a ``decap_4`` 17.9, 17.1 and 18.6 fF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Domain
   * - ``clk``
     - 8.51 ns (117.5 MHz)
     - 40 ns
     - core, every partition, the reorder RAMs
   * - ``pclk``
     - 20 ns (50 MHz)
     - 40 ns
     - the APB slave and its side of the register handshake

The two clocks are asynchronous. Every crossing between them is inside the
block, through the register handshake's toggle synchronizers, and the SDC
bounds it at 8 ns with no hold check. Both clocks are timed with 255 ps of
setup and 50 ps of hold uncertainty and with 5% derates, early and late. Each
clock pin is taken as driven by ``sg13g2_buf_8``.

``clk`` enters at the north edge, runs down the channel between the northern
partitions and is rooted at the centre of the spine. There the pin's net
meets three ``sg13g2_buf_16``, each the start of one part of the tree:

- the main tree, which clocks the top's other registers and the two reorder
  RAMs;
- the partitions' tree, which reaches the four partition ``clk`` pins
  through one buffer for each pair;
- a chain of six buffers that runs about 0.3 mm west along the spine to
  ``clkfe_root``, the root of the front-end branch.

The branch clocks the front-end cone: the input registers, the
interpolators, the lane repacker, the derotators and sine tables, the
detectors, both loops, and the register block's coefficient and gain
registers behind their clock gates. Its repeaters stand 300 um apart. The
chain brings the branch's mean arrival to the main tree's, and chains in
front of the register block's gates bring their registers to the branch's.
The distributor, which feeds the partitions, stays on the main tree. The
arrivals below are late arrivals at the slow corner, counted from the
``clk`` pin.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Arrival (ns)
     - Parasitics
     - Run
   * - the top's own 3,672 registers
     - 2.078 to 2.748, mean 2.444
     - the flow's
     - t11
   * - of those, the main tree's 791
     - 2.078 to 2.748, mean 2.359
     - the flow's
     - t11
   * - of those, the front-end branch's 2,881
     - 2.361 to 2.643, mean 2.467
     - the flow's
     - t11
   * - the partitions' ``clk`` pins
     - 0.678 to 0.718
     - the flow's
     - t11
   * - a partition's 1,862 registers, behind its ``clk`` pin
     - 1.459 to 1.622, mean 1.583
     - sign-off's
     - r07
   * - the registers of both levels
     - 2.076 to 2.748, mean 2.300
     - sign-off's
     - t11, flat

In the flat timing the partitions' registers see their clock at 2.076 to
2.309 ns, at the early end of the main tree's span. Over both levels the
spread is about 0.67 ns, from the spare flop ``spare_18_sdfrbpq_1`` of
``u_partition_3`` to the lockup latch ``g_lockup[1].g_bit[2].scan_lockup``
in the top, which opens on the falling edge. Within the top the spread is
the main tree's, and the branch keeps its registers within 0.28 ns.
``pclk`` reaches its 92 registers 0.699 to 0.722 ns after its pin (t11, the
flow's parasitics).

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers, as
if the chip's registers were clocked at the same time. Inputs are taken as
driven by ``sg13g2_buf_4`` and outputs as loaded with 10 fF. The minimum
input delay and the minimum output delay are both 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max (ns)
     - Output delay, max (ns)
   * - ``smp_*``
     - ``clk``
     - 3.4
     -
   * - ``rec_in_*``, ``scan_in[7:0]``
     - ``clk``
     - 4.25
     -
   * - ``soft_*``
     - ``clk``
     -
     - 3.8
   * - ``rec_out_*``, ``scan_out[7:0]``
     - ``clk``
     -
     - 4.25
   * - ``apb_*``
     - ``pclk``
     - 10.0
     - 10.0
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 4.25
     - 4.25

In mode ``shift`` every port has 10 ns, a quarter of the period, against its
own clock. ``scan_en`` and ``test_mode`` are test controls:

- ``test_mode`` is static for the whole test. It is held low in ``func`` and
  high in ``shift``, so no path from it is timed.
- ``scan_en`` is held low in ``func``. In ``shift`` it is free and has 10 ns
  against each clock, since it reaches the flops of both, so the shift, the
  capture and the enable's own change are all timed at 40 ns. Its paths into
  the other clock's flops keep the 20 ns crossing bound.

``rst_n`` and ``presetn`` have no budget against a clock. They
meet only their synchronizers, so each gets a bound of 8 ns (20 ns in
``shift``) and no hold check.

The reference of the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's SDCs give each budget against the register whose clock
arrival is nearest the mean over all of the clock's registers, taken from
the layout and its parasitics by the sign-off tool's ``at_mean_arrival``.
The hand-off SDCs hold the result as numbers instead: each port delay is the
budget plus that register's clock arrival, late for a maximum and early for
a minimum, and carries ``-network_latency_included``. An output delay takes the
arrival off in the same way. The arrival moves with the corner, so there is
one SDC for each mode and corner, and each file names its register and
arrivals in its first lines.

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Slow, late and early (ns)
     - Typical
     - Fast
   * - ``weever_demod``, ``clk``
     - 2.442, 2.164
     - 1.595, 1.404
     - 1.132, 0.989
   * - ``weever_demod``, ``pclk``
     - 0.708, 0.626
     - 0.454, 0.400
     - 0.310, 0.271
   * - ``sova_partition``, ``clk``
     - 1.583, 1.397
     - 1.022, 0.897
     - 0.715, 0.625

These arrivals come from the parasitics that the sign-off runs of r07 and
t11 extracted, the ones in the hand-off. A chip that times the block with
other parasitics, or with ideal clocks, should know that the numbers
already include the block's clock latency.

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition port is registered on both sides. The top takes 5.0 ns of
each path outside the partition, and 4.0 ns of the reset, so that the
partition's reset tree keeps about 4 ns. In mode ``shift`` half of the
40 ns period is outside, because the top's lockup latch at each chain
boundary passes data on the falling edge. The minimum input delay is 0.1 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
   * - ``smp_bus_*``, ``window_start``, ``cfg_wr``, ``cfg_addr``,
       ``cfg_wdata``, ``scan_en``, ``test_mode``, ``scan_in``
     - ``func``
     - 0.1, 5.0
     -
   * - ``cfg_rdata``, ``soft_*``, ``scan_out``
     - ``func``
     -
     - 0.0, 5.0
   * - ``rst_n``
     - ``func``
     - 0.1, 4.0
     -
   * - every port
     - ``shift``
     - 0.1, 20.0
     - 0.0, 20.0

Resets
------

- ``rst_n`` resets the ``clk`` domain, the partitions included, and
  ``presetn`` the ``pclk`` domain. Both are active low, asserted
  asynchronously and released at the second rising edge of their own clock
  after the pin rises.
- Each must stay low for the minimum that *Weever-DEMOD interface* gives
  under "Resets", with both clocks running. It covers each domain's
  synchronizer, the flag that tells the other domain, and the handshake's
  synchronizers, which must refill before the next register access. Either
  reset may be asserted alone.
- After ``rst_n`` rises, the first sample is accepted at the third ``clk``
  edge. That sample is taken as the first sample of bit -128, so the sample
  source must start its stream there or hold ``smp_valid`` low until it
  does.
- The partitions have no synchronizer of their own. Each takes the top's
  synchronized core reset on its ``rst_n`` pin.

With ``test_mode`` high, each synchronizer is bypassed and the reset goes
straight from the pin to the flops. The tester holds both resets high
through scan shift.

Data flow
---------

- Samples enter on the west edge at up to four a cycle. The supported bit
  rate is at most two bits a cycle. A faster signal sets
  ``STATUS.overflow``, which software should poll.
- Soft bits leave on the east edge at two a cycle with no back-pressure, 867
  cycles after their first sample at full rate.
- The recorder bus passes through in exactly two cycles and is part of the
  block's scan chains.
- The coefficient and gain registers reset to working values, so the block
  decodes without configuration. ``TIMING_STEP`` must be written before the
  stream starts when the bit rate is below two a cycle.

Scan
----

Every flop is a muxed-D scan flop, apart from the spare flops, which stand
off the chains. In functional mode ``scan_en`` and ``test_mode`` are held
low. Scan test runs with ``test_mode`` high and both clocks at 40 ns, with
``scan_en`` high for shift and low for capture:

- ``scan_en`` selects the scan input of every flop.
- ``test_mode`` makes every clock gate (``sg13g2_slgcp_1``) transparent and
  takes both resets from their pins, which stay high.
- Each chain shifts one bit a rising edge of its clock, from ``scan_in[k]``
  on the west edge to ``scan_out[k]`` on the east edge. Chain 8 shifts on
  ``pclk`` and the others on ``clk``.

The chains of t11 are:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Path
   * - 0 to 6
     - ``clk``
     - 1,361
     - 229 in each partition from ``u_partition_0`` to ``u_partition_3``,
       then 445 of the top's flops
   * - 7
     - ``clk``
     - 1,365
     - 230 in each partition, then 445 of the top's flops
   * - 8
     - ``pclk``
     - 92
     - the APB-side flops

The 9 chains hold 10,984 flops. Chain *k* of ``clk`` enters ``u_partition_0``
at its ``scan_in[k]`` and leaves it at its ``scan_out[k]``, passes through
``u_partition_1``, ``u_partition_2`` and ``u_partition_3`` in the same way,
and ends in the top's own flops, the last of which drives ``scan_out[k]``
through its port buffer. Each partition has 8 chains of its own, seven of
229 flops and one of 230, between ``scan_in[k]`` and ``scan_out[k]`` on its
pin edge. The lengths are those that the flow reports in
``build/weever_demod/weever_demod_scan_chains.txt``, and the order was traced
on the final netlist.

A lockup latch (``sg13g2_dllrq_1``, open while ``clk`` is low) follows each
partition's ``scan_out[k]``, 32 in all, so the segment after a partition
still takes the right bit when its clock arrives later. The 24 latches
between the partitions are in the RTL (``g_lockup[1]`` to ``g_lockup[3]``),
and the 8 ahead of the top's flops (``scan_lockup_0`` to ``scan_lockup_7``)
are added when the chains are stitched. A latch adds no shift cycle. Each
``scan_out[k]`` is launched by a flop on the rising edge, and no chain ends
on a synchronizer's first stage.

Hand-off views
--------------

``make handoff`` collects the views of both levels in ``build/handoff``, one
folder for each level, and checks them.

.. list-table::
   :header-rows: 1

   * - View
     - ``sova_partition``
     - ``weever_demod``
   * - Layout
     - ``sova_partition.gds``
     - ``weever_demod.gds``, with the partitions' layout inside
   * - Abstract
     - ``sova_partition.lef``
     - ``weever_demod.lef``
   * - Timing models
     - ``sova_partition_{slow,typ,fast}.lib``
     - ``weever_demod_{slow,typ,fast}.lib``
   * - Netlist
     - ``sova_partition.v``
     - ``weever_demod.v``
   * - Netlist with supplies
     - ``sova_partition_pg.v``
     - ``weever_demod_pg.v``
   * - Parasitics
     - ``sova_partition_{slow,typ,fast}.spef``
     - ``weever_demod_{slow,typ,fast}.spef``
   * - Constraints
     - ``sova_partition_{func,shift}_{slow,typ,fast}.sdc``
     - ``weever_demod_{func,shift}_{slow,typ,fast}.sdc``

Beside the two folders, ``slacks.txt`` gives the worst slacks that each SDC
gives on its own level's netlist and hand-off parasitics, and ``MANIFEST``
lists every file with its sha256 and size in bytes.

- Each abstract gives every signal pin its antenna figures, so a chip router
  can check the antenna rule on the nets that end at the block's pins. An
  input carries ``ANTENNAGATEAREA``, the sum of the gate areas of the cell
  pins that its net meets inside the block. An output carries
  ``ANTENNADIFFAREA``, that of its driver, and so does an input whose net
  has an antenna diode (``sg13g2_antennanp``). The figures are in the kit
  LEF's form, under ``ANTENNAMODEL OXIDE1`` and on the pin's layer, and come
  from the kit's and the SRAM macros' LEF. At the top, a net that meets a
  partition counts the partition's own figures.
- ``apb_penable`` meets nothing inside the block, so it alone has no figure.
  Every other input of both levels has a gate area, and every partition
  input and 56 inputs of the top have a diode's diffusion area as well.

- Each timing model is written in a session of its own corner, with that
  corner's parasitics and propagated clocks, from constraints without a
  driving cell on the clock and without derates, because the chip derates
  the model's arcs again. The models list ``VDD`` and ``VSS`` as plain input
  pins.
- The parasitics are those that the sign-off run of each level extracted
  and timed, from its copy of the final layout, which must equal the flow's.
  Sign-off extracts once, with OpenRCX and the kit's RC rules, which hold a
  single nominal corner, and with its own via resistances. The typical file
  is that extraction as it was written. The slow and fast files are the
  same file with the capacitance unit set to 1.12 and 0.88 pF, so they scale
  capacitance by 1.12 and 0.88 and leave resistance nominal. The sign-off
  tool's help speaks of max and min RC, about 11% from nominal, but its
  files scale only the capacitance.
- The netlists leave out the fill cells. The netlist with supplies connects
  every cell's and macro's supply pins to ``VDD`` and ``VSS``.
- The SDCs are generated and stand alone. Each holds the clocks, case
  analysis, drivers, loads, derates, port delays and exceptions of its
  mode as the flow reads them, with the port delays as numbers. They set the
  clocks propagated, so they fit the parasitics that come with them.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

The check reads every view in a fresh session and stops with a non-zero
exit on any view that is missing, unreadable, or different from its
manifest entry. KLayout opens each layout and checks its one top cell and
extent. OpenROAD reads each abstract and links each netlist with supplies
against the cells' and abstracts' LEF. OpenSTA reads each timing model,
links each netlist, annotates each SPEF (no loaded driver may lack
parasitics) and reads each SDC, all without a warning. It then times each
level at each mode and corner, the top with each partition as its timing
model, and compares the worst slacks with ``slacks.txt``. It also checks
that each SPEF is the sign-off run's file, byte for byte.

The same sessions compare each level's worst slacks with those of its
sign-off run, at both modes and all three corners. The worst setup and hold
slacks are compared with the sign-off report's figures and the worst slacks
at the output ports with its list of endpoints, and the check fails on a
difference over 2 ps. Sign-off keeps no worst slack from the inputs, so those
are not compared. Each session also reads the revision of the cell Liberty
that sign-off's own timing script names, and fails if it is not the kit's.
The log folder's ``slacks.txt`` gives each slack of sign-off and of the
hand-off side by side.

Sign-off, the flow, the views and the hand-off all read the kit's
standard-cell Liberty, revision 0.1.4, from
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/``.

On the hand-off of r07 and t11, all 20 sessions passed, and all 48 slacks
of the comparison were within 2 ps of sign-off's, 47 of them to the ps.

The sessions of mode ``func`` at the slow corner gave these slacks on t11:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, sign-off / read-back (ns)
     - Hold, sign-off / read-back (ns)
     - Output setup, sign-off / read-back (ns)
     - Output hold, sign-off / read-back (ns)
   * - ``sova_partition``
     - +0.686 / +0.686
     - +0.208 / +0.208
     - +1.995 / +1.995
     - +0.435 / +0.435
   * - ``weever_demod``
     - +0.043 / +0.043
     - +0.185 / +0.185
     - +2.797 / +2.797
     - +0.246 / +0.246

The next table gives the top's timing through the partition models, as the
read-back of t11 found it, beside the flat timing of both netlists on the
same sign-off parasitics. The flat timing script covers only the slow and
fast corners.

.. list-table::
   :header-rows: 1

   * - Corner, mode ``func``
     - Setup, through the models (ns)
     - Hold, through the models (ns)
     - Setup, flat (ns)
     - Hold, flat (ns)
   * - slow
     - +0.043
     - +0.185
     - +0.043
     - +0.185
   * - typical
     - +2.089
     - +0.130
     - not given
     - not given
   * - fast
     - +2.727
     - +0.066
     - +2.646
     - +0.060

At the slow corner both give +0.043 ns, which is the slack of the flat worst
path, from ``u_front_end.u_timing_loop_filter.spacing[1]`` into a
``tap_ahead`` register of interpolator 1. At the fast corner the flat worst
setup path runs from the lockup latch ``g_lockup[1].g_bit[2].scan_lockup``
into a scan flop of ``u_partition_1`` (+2.646 ns). The model times the
partition's pins with its own arcs, and through it the same path has a
slack 0.08 ns larger. The worst hold path at the slow corner is the top's
own, from ``u_registers.read_data[6]`` into the scan input of
``u_registers.timing_step[5]``. It has a slack of +0.185 ns both through the
models and flat. At the fast corner the flat worst hold paths lie inside
the partitions, into the trace memory's RAM, which the models do not show.
They equal the partition's own hold slack in ``slacks.txt`` (+0.060 ns).

On the flow's own parasitics (t11 and r07), flat timing gives setup and
hold slacks of +0.043 and +0.185 ns at the slow corner, and of +2.689
and +0.050 ns at the fast corner.

In mode ``shift``, OpenSTA's ``check_setup`` counts the four partition
``rst_n`` pins as unconstrained, because with ``test_mode`` high they are
reached only from the ``rst_n`` port, which has a 20 ns bound and no clock.
The check accepts such an endpoint when a timed path reaches it.

Rebuilding the views
~~~~~~~~~~~~~~~~~~~~

``make handoff`` needs the sign-off runs of both levels, and the final
layouts and views that they read. It builds nothing, because the sign-off
parasitics fit only those layouts, and ``scripts/handoff.sh`` stops where a
level's database or netlists differ from its sign-off run's copy. The
release run therefore makes the hand-off after both sign-off runs. The rule
runs ``scripts/handoff.sh`` and ``scripts/handoff_check.sh``. The first
copies the views and the sign-off parasitics, writes the SDCs with
``scripts/handoff_sdc.tcl`` in one OpenROAD session for each level, mode and
corner, and writes ``slacks.txt`` and ``MANIFEST``. The second reads
everything back. Both run two sessions at a time with one thread each.

The abstracts get their antenna figures when the views are made, from
``scripts/lef_antenna.py``, which reads the abstract that
``write_abstract_lef`` wrote, the level's final DEF and the LEF of the cells
and macros inside. It stops, and writes nothing, where a pin is missing from
the DEF or its net meets no cell with a figure.

Both scripts also run alone on an existing build, which is how a copy is
checked without rebuilding::

    HANDOFF=build/handoff SIGNOFF=build/signoff scripts/handoff.sh
    OUT=build/flat_timing scripts/flat_timing.sh
    HANDOFF=build/handoff SIGNOFF=build/signoff FLAT_TIMING=build/flat_timing scripts/handoff_check.sh

``SIGNOFF`` names the folder of the sign-off runs, ``build/signoff`` by
default. ``FLAT_TIMING`` names a folder of flat timing reports to print
beside the top's own timing. The flat timing script reads the sign-off
runs' netlists and parasitics, the ones in the hand-off, unless
``PARASITICS=flow`` gives it the flow's. ``LOGS`` moves the session logs,
which go beside the hand-off folder by default.
