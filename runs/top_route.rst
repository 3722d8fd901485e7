t02 to t05: top scan, clock tree and routing
============================================

The top runs through the same back-end scripts as the partition, on 8
threads, with the partitions as hard blocks timed by the views of the routed
partition. Timing here is the flow's own, at the slow corner for setup and the
fast one for hold.

Scan stitching
--------------

The first stitched placement, on the placed partition's views, had a lockup
latch at every boundary, the top's ports included. In functional mode the
last latch launches ``scan_out[k]`` on the falling edge, which cannot meet
the port's 4.25 ns budget::

    scan_lockup_24 (negative level-sensitive latch clocked by clk)
    ...
    4.01   data required time
   -4.78   data arrival time
   -0.78   slack (VIOLATED)

Eight such ports gave the whole TNS of -6.16 ns, and no other path failed.
``u_partition_3`` now drives ``scan_out[k]`` directly, and the latches stand
only where a chain enters a partition (32 in all). The same run ended chain 7
on ``u_core_reset.stage[0]``, because the check for a synchronizer's first
stage matched only the handshake's synchronizers. It now matches every
``stage[0]``, the reset synchronizers' included.

t02 and t03: repair held up by test paths
-----------------------------------------

The flow leaves the test controls free, so that repair sees the shift paths.
In t02 the repair after the clock tree spent its passes on the reset bypass,
which only ``test_mode`` opens, timed at the functional period::

    0* | ... |   -3.384 | ... | u_apb_slave.apb_prdata\[7\]$_DFF_PN0_/RESET_B
  final| ... |   -1.298 | ... | u_partition_2/rst_n

and left -0.522 ns at ``scan_in[8]``, which the functional SDC timed against
``clk`` although chain 8 shifts on ``pclk``. For t03 the functional SDC holds
``test_mode`` in the flow too, and times ``scan_in[8]`` and ``scan_out[8]``
against ``pclk``. Repair then stopped on the scan enable's tree instead, whose
4.25 ns input budget and the 8 ns bound between the clocks left nothing for
the 92 ``pclk`` flops (-2.571 ns, then -1.047 ns), and t03 ended the clock
tree stage at -0.448 ns on ``loop_gains`` to the carrier loop filter. The
flow now times the free scan enable from the clock edge. Sign-off's modes are
unchanged: functional mode holds it at 0, and shift mode times it at 40 ns.

t04: global route
-----------------

With the scan enable out of the way, repair after the tree reached -0.044 ns.
Global route found overflow at first and needed about 45 extra iterations to
clear it, then stopped in the legalization after repair::

    [INFO DPL-0034] Detailed placement failed on the following 32 instances:
    [INFO DPL-0035]  wire24431
    [ERROR DPL-0036] Detailed placement failed.

The repair buffers on long wires across a partition had been put over it,
more than the default 100 rows from the nearest free row. Legalization after
repair may now move a cell up to 1 mm, as after placement. On the older
partition views, global route then gave -0.139 ns of setup and +0.099 ns of
hold after repair, with no overflow on any layer.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the tree (ns)
     - After global route (ns)
   * - t02
     - test controls free
     - -0.522
     - -0.981 before repair, then stopped by hand
   * - t03
     - ``test_mode`` held, chain 8 on ``pclk``
     - -0.448
     - stopped by hand
   * - t04
     - scan enable timed from the clock edge
     - -0.044
     - DPL-0036; with the wider legalization -0.139, hold +0.099

t05: the top on the routed partition
------------------------------------

t05 runs from the floorplan with the rows held 5 um off every macro's side
and with the views of partition r03 (r04's, which differ only by one antenna diode, from the ECO on). After the tree it stood at -0.097 ns of
setup with 1,071 hold buffers. Global route cleared its overflow in 16 extra
iterations and ended with none on any layer (Metal2 56%, Metal3 54%), which
covers the north channel and the reorder RAM strip of review rows R6 and R7.
Repair then reached -0.029 ns of setup and +0.149 ns of hold on the global
routes. The detailed router reached zero markers. Three antenna rounds left
one net, ``apb_pwdata[17]``, whose long wire from the north pin to its input
buffer no diode could mend.

Extracted, the routed top was far from the global-route estimate::

    u_front_end.in_data[23]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   0.184 pF   1.007
    _174897_/Y (sg13g2_a221oi_1)                                0.055 pF   1.355
    ...
    _175571_/Y (sg13g2_o21ai_1)                                 0.100 pF   1.190
    u_front_end.g_interpolator[4].u_interpolator.product_i[62]$_DFFE_PN0P_/D
    -0.956   slack (VIOLATED)

Weak gates drive long wires from the input registers at the west pins and
across the front end into interpolator 4's multiplier. The ECO on the routed
database met three faults of the resizer there: a pin swap crashed the
global router's net tracking (GRT addDirtyNet), buffering along global routes
found none (RSZ-0074), and buffer removal crashed. The ECO therefore only
sizes gates up for setup. It resized 87 cells and left 4 endpoints failing.
Its antenna rounds at the top stopped on DRT-0206 (checkConnectivity on
``pclk``), so the top keeps its first reroute and three nets break an antenna
rule (``apb_pwdata[17]``, ``net15429``, and the step of derotator 0).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - clock tree
     - -0.097
     - +0.148
   * - global route, after repair
     - -0.029
     - +0.149
   * - routed, extracted
     - -0.956
     - +0.112
   * - after the ECO's sizing
     - -0.550
     - +0.112
   * - final (flow's extraction)
     - -0.630 (TNS -1.315)
     - +0.112

The final netlist also has four output port buffers with slews of 4.2 to
5.3 ns against 2.51, the ``pclk`` tree's root driving 16 buffers, and one
``clk`` tree buffer driving 9 loads, against the kit's fanout limit of 8.

Next: repair at global route with a setup margin that covers the 0.9 ns
between estimate and extraction, upsized input registers and port buffers
ahead of routing, and a fanout repair of both trees after the clock tree
stage.

t05: whole sign-off run
-----------------------

``signoff run signoff/weever_demod.toml -j 6`` on t05 passed lock, design,
size, bench, coverage, mutants (27 of 30), constrained, exceptions and sdc.
Crossings, grid, placement, parasitics, corners, macros, power, gatesim,
routing and ir found nothing to fail beyond their stale pending rows. It left
open:

.. list-table::
   :header-rows: 1

   * - Check
     - What the run printed
   * - slack
     - setup/func/slow -0.387 ns, ``in_data[3]`` to interpolator 4's
       ``product_i[62]``, 2 of 7,778 endpoints
   * - electrical
     - 6 pins over slew, 11 over capacitance (``output1101/X`` 842 fF),
       ``clkbuf_0_pclk/X`` fanout 16
   * - clocks
     - one pin at 266 ps of slew at the typical corner
   * - antenna
     - 3 nets, ratios 859, 336 and 310
   * - structure
     - ``apb_penable`` unread (by design, now listed, which a run of
       structure alone confirmed), ``scan_out[8]`` with two drivers
   * - equiv, rtl
     - 32 partition ``scan_in`` pins behind the lockup latches. Listing them
       under ``[[inserted]]`` stopped both checks: it takes top-level ports
       only
   * - lvs
     - the partition's GDS is not yet signed off

Hold was +0.129 ns in both modes at the fast corner, and the static IR drop 0.27% on VDD and 0.25% on VSS. The run's
DRC had not finished when the session ended. The project's physical report
gives 60.6% of the own area, ``clk`` register arrivals of 2.258 to 2.826 ns
at the slow corner (0.569 ns of spread) and the partitions' clock pins at
0.75 to 0.94 ns, so the partitions' registers, 1.49 ns further in, sit at the
top's mean arrival. The scan shift simulation passed chains 0 to 7 and failed
chain 8 on the two drivers of ``scan_out[8]``, and the flat timing script
stopped on the same net.

t06: estimates, port buffers, clock fanout and rebuffer chains
--------------------------------------------------------------

t06 starts from the floorplan on the views of partition r06 (r05's figures).
Before it, we compared each net's capacitance at global route with t05's
extraction::

    est 0-5 fF:   33977 nets, ratio 0.64
    est 10-20 fF:  4931 nets, ratio 1.00
    est 20-50 fF:  3736 nets, ratio 1.23
    est 50-100 fF:  963 nets, ratio 1.94
    est 100+ fF:    458 nets, ratio 1.71

Long wires in the spine carry far more than the platform's figures say, so
the top's estimates take 1.5 times the wire capacitance on every layer. The
same run also sizes buffers on port nets longer than 200 um, puts a diode at
the first gate of each top input whose pin is over 200 um away, splits any
clock net of more than 8 loads (the ``pclk`` root, 16), and hangs the SRAM
clock pins on leaf nets only.

With the higher estimates, repair after the tree strung 30 ``rebuffer``
buffers in series on one path (3.3 ns) and stopped at -2.145 ns. Setup repair
now runs twice: every rebuffer cell that only drives another is removed
between the passes (393 cells), and the second pass does not buffer. That
left -1.135 ns on the estimates. At global route, removing buffers crashed
the router::

    rebuffer chains: 136 cells removed
    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin

so the top repairs without buffering there, and global route ended at
-1.434 ns on the estimates, with no overflow. Detailed routing and three
antenna rounds ended with no marker and no antenna violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - placement (ideal clocks, 1.5 x wire capacitance)
     - -1.437
     - -
   * - clock tree, after the two passes
     - -1.135
     - +0.148
   * - global route, after repair
     - -1.434
     - +0.056
   * - routed, extracted
     - -0.418
     - +0.015
   * - final (flow's extraction)
     - -0.387 (TNS -1.272)
     - +0.050

So the higher estimates overstate the short nets of the deep paths, but the
extracted result is 0.54 ns better than t05's at the same stage. The ECO
sized two cells. Sign-off then gave -0.138 ns on 3 of 7,779 endpoints, again
from ``in_data[3]`` into interpolator 4's multiplier, where an
``a221oi_1`` drives a 300 um wire. The ``apb_prdata`` output buffers stayed
at ``buf_1``: placement legalized them 800 um below their north pins after
the sizing step had measured them beside the pins, and they drive up to
1,172 fF against 300.

t06: whole sign-off run
-----------------------

``signoff run signoff/weever_demod.toml -j 8 --record`` on t06 took 66
minutes, 65 of them in DRC::

    FAIL  drc          3 of 4 items passed, 3891 s
            fail pending/*: nothing fails under the pending row weever_demod:drc: remove the row
    SIGNOFF FAIL weever_demod (not signed off): 25 passed; failed: drc; open: equiv, rtl, slack, electrical; not applicable: frozen, rebuilt, faults, record

The DRC itself passed. The run failed only because ``signoff/pending`` still
held the DRC row of t05, whose run had not finished. Its extra rules mark two
``M4.d`` areas of 0.114 um2 at the partition's ``smp_bus_data[4]`` pin; the
tool keeps part of the signed-off partition's metal for spacing checks but
not its vias, and does not count those markers. In the full GDS the merged
Metal4 there is 0.146 um2. LVS matched, with the partition taken from r06.

.. list-table::
   :header-rows: 1

   * - Figure
     - t05
     - t06
   * - Setup, func, slow / typ / fast (ns)
     - -0.387 / - / -
     - -0.138 / +2.377 / +2.948
   * - Setup, shift, slow / typ / fast (ns)
     - +15.41 / - / -
     - +16.282 / +17.716 / +18.551
   * - Hold, func, slow / typ / fast (ns)
     - - / - / +0.129
     - +0.246 / +0.134 / +0.076
   * - Hold, shift, slow / typ / fast (ns)
     - - / - / +0.129
     - +0.246 / +0.134 / +0.076
   * - Failing endpoints
     - 2 of 7,778
     - 3 of 7,779
   * - Slew and capacitance misses, slow
     - 6 and 11
     - 12 and 13 (12 ``apb_prdata`` buffers, one RAM output)
   * - Fanout misses
     - 2
     - 0
   * - Antenna nets
     - 3
     - 0
   * - DRC markers, LVS
     - not finished
     - 0, match
   * - IR drop
     - 0.27% (VDD)
     - 0.28% (3.4 mV)
   * - Power, workload
     - -
     - 174.7 mW (118.2 mW in the partitions and RAMs)
   * - Cells, logic and placed
     - 47,783 and 59,289
     - 47,761 and 64,002
   * - ``clk`` skew and latency, slow (ns)
     - 0.569 and 2.826
     - 0.379 and 2.310

Hold is the same in both modes. The project's own checks on t06: the scan
shift simulation passes all 9 chains of the top (10,984 flops) and all 8 of
the partition; flat timing gives -0.387 ns in func mode at the slow corner
(6 failing endpoints, the flow's extraction), +0.050 ns of hold at the fast
corner and no miss in shift mode; the own area is 63.5% utilized against the
62% that the physical report allows, since repair on the higher estimates
added cells; ``clk`` spreads 0.396 ns over 3,592 registers, and the
partitions' clock pins sit at 0.86 to 1.04 ns.

t06e: the ECO on t06's routed database
--------------------------------------

The ECO now does three things before sizing, at the top only:

- A port buffer that is still ``buf_1`` to ``buf_4`` and lies over 200 um
  from its pin becomes ``buf_8``: 32 ``apb_prdata`` buffers and 3 of
  ``apb_pwdata``.
- A gate of size 1 or 2 that drives a wire of over 100 um, on a path within
  0.3 ns of failing, gets a ``buf_8`` beside it. The first version walked
  the failing paths one per endpoint and missed a second ``a221oi_1`` on a
  parallel branch into interpolator 4 (-0.304 ns left); the third asks each
  candidate driver's own slack and found 20.
- A RAM output with a wire of over 100 um gets one too (8 on reorder bank
  0's read data).

We tried each version on a copy of t06's routed database at four threads,
then ran it through make at eight. Both gave the same figures. 74 cells
changed, 143 nets were routed again, with no router marker and no antenna
violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - t06
     - t06e
   * - Setup, func, slow, flow's extraction (ns)
     - -0.387 (TNS -1.272)
     - -0.029 (TNS -0.029)
   * - Setup, func, slow, sign-off (ns)
     - -0.138, 3 endpoints
     - +0.233
   * - Hold, fast, sign-off (ns)
     - +0.076
     - +0.074
   * - Slew and capacitance misses
     - 12 and 13
     - none

The two extractions differ by about 0.26 ns on the worst path, and the flat
timing script, which reads the flow's, still misses by 29 ps.

t07: the lockup latches in the RTL
----------------------------------

The top's RTL now holds the three latches of each chain between the
partitions, and the stitch runs chain *k* from ``scan_in[k]`` through the
four partitions, a latch of its own and then the top's band to
``scan_out[k]``. t07 built it from synthesis at six threads on the routed
partition's views. Placement stitched 445 top flops into each of chains 0 to
7 and reported 24 latches from the RTL and 8 added. On the placed netlist,
a copy of the sign-off configuration that names ``placed.odb`` gave::

    PASS  equiv        6 of 6 items passed, 19 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  rtl          6 of 6 items passed, 69 s

After the tree and the two-pass repair, t07 stood at -0.357 ns, but global
route then stopped in repair::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire34258
    [ERROR DPL-0036] Detailed placement failed.

A wire buffer that repair put down could not be legalized. No routed top
with these latches exists yet.

Estimates against extraction
----------------------------

We fitted the capacitance per um of each routing layer to sign-off's own
extraction of t06e, with ``scripts/rc_correlation.py`` (the routed DEF for
the length of each net on each layer, the typical SPEF for each net's wire
capacitance, 57,830 signal nets of 5 um or more). The platform's Metal5
figure is less than half of what extraction gives, and the long spine nets
run on Metal5::

    layer       length mm  C fit fF/um   C platform  ratio
    Metal2          597.7       0.1384       0.1691   0.82
    Metal3          897.2       0.1628       0.1828   0.89
    Metal4          452.3       0.1719       0.1665   1.03
    Metal5         1300.0       0.1905       0.0857   2.22
    TopMetal1         5.9       0.1139       0.1109   1.03
    via                     0.054 fF and 20 ohm each (the platform: 2 ohm)

The 1.5 times the platform's capacitance that t06 had taken on every layer
therefore overstated the short nets, which run on Metal2 and Metal3, by a
third, and still understated the long ones. The median of extracted over
estimated capacitance, on the routed lengths of t06e:

.. list-table::
   :header-rows: 1

   * - Net length (um)
     - Nets
     - 1.5 x platform (t06e)
     - Fitted per layer (t08)
   * - 0 to 20
     - 35,284
     - 0.65
     - 1.00
   * - 20 to 50
     - 11,677
     - 0.65
     - 1.03
   * - 50 to 100
     - 4,914
     - 0.66
     - 1.03
   * - 100 to 200
     - 2,953
     - 0.71
     - 1.04
   * - 200 to 500
     - 1,761
     - 0.99
     - 1.05
   * - 500 to 1,000
     - 809
     - 1.34
     - 1.07
   * - 1,000 to 2,000
     - 421
     - 1.24
     - 1.02

The top now takes the fitted figures, times 1.12 at the slow corner and 0.88
at the fast one as sign-off scales its extraction, and 20 ohm a via. Placement,
which knows no layers, takes 0.171 fF/um, the fit's mean over the routed
length. Resistance stays the platform's: the fit of the SPEF's resistor sums
is ill-conditioned (every layer came out near 0.44 ohm/um, TopMetal1
negative), so it was not used. Repair at global route works on global-route
parasitics with these figures.

We did not give the long spine buses a layer range of their own. This
OpenROAD sets routing layers for all signal nets together
(``set_routing_layers``) and has no per-net range, and the estimate of the
layer that they take, Metal5, is now the fitted one.

The 0.26 ns between the flow and sign-off
-----------------------------------------

Flat timing of t06e on sign-off's own netlists and SPEF (the script now reads
them by default) gave the same -0.029 ns on the same path as on the flow's
extraction, so the two extractions agree. The difference is the cell
library. Sign-off times with the platform's copy of the slow Liberty
(revision 0.1.3), and the flow, the flat timing script and the physical
report with the kit's (revision 0.1.4), whose delays are about 3 to 4% longer
on that path::

                                   sign-off (0.1.3)   flat (0.1.4)
    rotated[5] clock arrival            2.534            2.56
    data arrival at error[9]/D         10.064           10.32
    slack                              +0.233           -0.029

We keep the flow and the project's own checks on the kit's library, the
newer and slower of the two, so sign-off sees at least that margin.

Front-end region
----------------

To place the front end in data-flow order, we traced every interpolator
register's fan-in back to the registers that feed it (1,734 registers of the
interpolators, the sample window and the coefficient registers, and 27,815
gates), and gave the group a region at the west end of the spine, sized for
62% density. The cone holds 29,485 cells and 377,718 um², so the region
took 1,706 of the spine's 3,810 um, and global placement refused it::

    [INFO GPL-0015] Region area:                609222.793 um^2
    [INFO GPL-0017] Fixed instances area:       210488.544 um^2
    [ERROR GPL-0301] Utilization 105.558 % exceeds 100%.

All five interpolators read the one sample window and their coefficient
registers, and together they fill half of the spine, which is where the
placer already puts them (t06e: their registers at x = 143 to 2,093 um). A
region cannot bring interpolator 4 nearer the window without pushing another
away, so the flow does not use one. Weak drivers on the long wires now come
from the wire estimates, which repair sees correctly at Metal5's figure.

t08: the top from the frozen RTL
--------------------------------

t08 builds the top from synthesis of the RTL with the 24 lockup latches
(commit ``b33ce90``) on the views of partition r06, at seven threads up to
detailed routing. Its flow has the fitted wire figures above and moves every
standard cell that repair leaves over a macro or its 6 um halo to the
macro's nearest edge inside the core before each legalization. That moved
117 cells after placement (wire buffers of ``repair_design``), 12 clock
buffers after the tree and 25 hold buffers after hold repair, and global
route's repair left one diode to move. DPL-0036 did not recur.

Global route's repair then stopped on a clock net::

    [ERROR GRT-0183] Net clknet_0_u_registers.g_interp\[14\].phase_clk: heap underflow during 3D maze routing.

With the 54 non-default rules of the tree's root nets cleared ahead of
global route at the top, it completed with no overflow on any layer (Metal2
56.3%, Metal3 52.8%, Metal4 21.4%, Metal5 43.1%, TopMetal1 2.4%). Detailed
routing ended with no marker and no antenna violation in its first pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - placement (ideal clocks)
     - -0.108
     - -
   * - clock tree, after repair (554 hold buffers)
     - -0.006
     - +0.146
   * - global route, before repair
     - -0.722
     - -0.006
   * - global route, after repair
     - -0.150
     - +0.116
   * - routed, extracted (flow, kit's Liberty)
     - -0.098 (TNS -0.230)
     - +0.123

Setup after the tree is 1.1 ns better than t06's at the same point
(-1.135 ns), with 554 hold buffers against 1,071 in t05, and the own area
ends at 61.0% of its outline (report_physical on the final database), under
the 62% bound, where t06e ended at 63.6%.

On the routed database, the flow's extraction met every slew and
capacitance limit but those on ``test_mode``. The ECO of t06e (port buffers
to ``buf_8``, a ``buf_8`` beside weak drivers and RAM outputs, size-up
repair) touched 123 cells and 253 nets. Its incremental global route stopped
after 25 minutes of maze routing on GRT-0232, and with ``-allow_congestion``
the detailed router left 15 shorts on 5 north APB nets
(``apb_prdata[0]``, ``[4]`` and ``[27]``, ``apb_pwdata[11]`` and ``[29]``),
whose new routes crossed the partitions' obstructions on Metal3 and Metal5,
through three passes of rerouting the marked nets. Since the routed top
needs none of those changes, the top's ECO now makes none.

Sign-off on that database (run t08, stopped after 21 checks) passed lock,
design, placement, bench (16 of 16, with the APB protocol monitor), size,
antenna, parasitics, slack, corners, structure, grid, crossings, equiv,
coverage, macros, clocks, constrained, exceptions, sdc and gatesim, and
failed electrical::

    fail slew/func/slow_1p08V_125C: 12 pins over; worst u_registers.u_loop_gains_gate.u_cell/SCE 2.705 ns (at most 2.507)

``buffer_ports`` skips an input under case analysis, so ``test_mode``
reached its 48 loads, clock gates' ``SCE`` pins, reset bypass muxes and 24
port diodes, straight from its west pin. The ECO now puts a ``buf_16`` at
the loads' centre, with a diode on the wire from the pin (run t08e).

t08e and t08f: ``test_mode``
----------------------------

In t08e the ECO put the ``buf_16`` at the centre of ``test_mode``'s loads
(x = 1,600 um), and rerouted its two nets with no marker. Sign-off's antenna
check then failed on the wire from the west pin, 1.6 mm long, which reached
the buffer's single input on TopMetal1::

    fail nets: 1 nets break an antenna rule: test_mode on TopMetal1 at eco_test_mode25322/A (ratio 200.84, at most 200.00)

The diode beside the buffer did not count in either the flow's check or
sign-off's. In t08f the buffer stands halfway from the pin to the loads'
centre, which halves the pin's wire.

t08f: sign-off
--------------

``signoff run signoff/weever_demod.toml -j 12 --record`` on t08f. The
ECO placed the ``test_mode`` buffer at (800.2, 876.6) um and rerouted two
nets with no marker and no antenna violation. The flow's final report gives
-0.098 ns of setup (TNS -0.229) and +0.123 ns of hold on the kit's Liberty,
and no slew, capacitance or fanout miss.

The three worst setup paths at the slow corner, from sign-off's timing::

    weever_demod, func
      +0.126  u_timing_loop_filter.spacing[1] -> interpolator 4 tap_ahead[6]
      +0.162  interpolator 4 high_pair_i[1] -> interpolator 4 sample[5]
      +0.213  u_timing_loop_filter.spacing[1] -> interpolator 1 tap_ahead[2]
    weever_demod, shift
      +16.952 rst_n -> u_partition_3/rst_n
      +16.982 rst_n -> u_partition_0/rst_n
      +17.242 g_lockup[1].g_bit[2].scan_lockup/Q -> u_partition_1/scan_in[2]
    sova_partition, func (r06b)
      +0.667  u_window.u_ram_b B_DOUT[28] -> u_window.pin_data[60]
      +0.743  u_window.u_ram_b B_DOUT[31] -> u_window.pin_data[63]
      +0.851  u_window.u_ram_a B_DOUT[0] -> u_window.pin_data[0]
    sova_partition, shift (r06b)
      +18.182 smp_bus_valid -> bus_start
      +18.187 smp_bus_data[6] -> bus_data[6]
      +18.212 smp_bus_data[3] -> bus_data[3]

The project's own checks on t08f:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, ``scripts/scan_shift.py weever_demod``
     - 9 of 9 chains, 10,984 flops, pass
   * - physical report, slow and fast
     - own area 61.0%, pass
   * - withdrawn macro, synthesized, placed and final netlists of both levels
     - pass
   * - DLY pins, final netlists of both levels
     - pass
   * - flat timing on sign-off's netlists and parasitics
     - func slow -0.098 ns (TNS -0.229, 3 endpoints), fail; func fast +2.877
       and hold +0.070 ns; shift +15.684 and hold +0.254 ns at the slow
       corner

Flat timing fails on the same three front-end paths that sign-off passes
with +0.126 to +0.213 ns: the kit's Liberty is the slower one. Over both
levels' registers, flat timing gives ``clk`` arrivals of 2.142 ns (a
partition register) to 2.770 ns (``u_registers.g_interp[11].phase_coef``)
at the slow corner, a spread of 0.628 ns. The worst flat path is launched
at 2.52 ns and captured at 2.28 ns, so the skew between the timing loop
filter and interpolator 4 costs it 0.24 ns. A fix in the tree (useful skew
on that leaf, or balancing the front end's leaves) was not tried in this
run.

t08g: size-up ECO, outside the flow
-----------------------------------

To see whether the top's size-up repair can serve again without the port and
drive buffers, we ran the ECO of t08f with the setup size-up enabled at the
top too, on t08's routed database in a scratch folder, at four threads. It
resized 3 cells, routed 10 nets with no marker and no antenna violation,
and the flow's final report then gave::

    worst slack max 0.053
    worst slack min 0.123
    tns max 0.000

on the kit's Liberty, where t08f stands at -0.098 ns. Its extraction is the
flow's, which agreed with sign-off's on t06e. The flow does not yet do this
step, and t08g has no sign-off run.

The whole run ended::

    PASS  lvs          11 of 11 items passed, 1052 s
    PASS  drc          3 of 3 items passed, 5210 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=172.78 period_ns=8.51 setup_slack_ns=0.12636 hold_slack_ns=0.12428 ...
    SIGNOFF PASS weever_demod: 30 passed; not applicable: frozen, rebuilt, faults, record

t09: size-up ECO in the flow, release bars
------------------------------------------

The flow's ECO now sizes setup misses up at the top as at the partition
(commit ``9cbaee4``). Built with ``make top-final top-views`` at 7 threads
from t08's routed database, the ECO reported::

    worst slack max -0.098
    final |  0 |  3 |  0 |  0 |  0 | +0.0% |  0.046 | -10.6 |  0.0 |  0 | ...tap_ahead[1]...
    [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
    eco: 10 nets to route again
    eco: routing pass 1 leaves markers on 0 nets

and the final report gives setup +0.053 ns and hold +0.123 ns on the kit's
Liberty, equal to t08g. Flat timing of both levels on sign-off's netlists and
parasitics (``TOP=<t09 parasitics run> scripts/flat_timing.sh``) now passes:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - +0.053
     - +0.254
   * - func, fast
     - +2.877
     - +0.070
   * - shift, slow
     - +15.684
     - +0.254
   * - shift, fast
     - +18.455
     - +0.070

The worst flat path is still the timing loop filter into interpolator 4
(``spacing[1]`` to ``tap_ahead[1]``). The ``clk`` arrivals over both levels
are unchanged at 2.142 to 2.770 ns, since the ECO resized data cells only.

``signoff run signoff/weever_demod.toml --release -j 6`` on t09 (with r06's
partition) passed every check but ``record``, whose recorded setup slack was
t08f's::

    PASS  drc          3 of 3 items passed, ...
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1411 s
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.33396, recorded as 0.12636 (within 0.17)
    SIGNOFF FAIL weever_demod (not signed off): 30 passed; failed: record

The release run records the new figures. Sign-off's setup slack went from
+0.126 to +0.334 ns, hold stays +0.124 ns, power 172.8 mW, IR drop 0.24%,
own area 61.0%. The three worst setup paths at the slow corner::

    weever_demod, func
      +0.334  u_timing_loop_filter.spacing[1] -> interpolator 4 tap_ahead[1]
      +0.335  u_handshake.access_addr[3] -> u_registers.read_data[7]
      +0.340  interpolator 4 high_pair_i[1] -> interpolator 4 sample[5]
    weever_demod, shift
      +15.732 rst_n -> interpolator 0 low_pair_i[10]
      +15.754 rst_n -> interpolator 0 product_i[12]
      +15.761 rst_n -> u_registers.g_interp[8].phase_coef[11]

Global route is t08's (no overflow on any layer). The flow's layout stages
are now pinned at 7 threads for the top and 8 for the partition, the counts
of t08 and r06, so that the release run repeats them.

Front-end clock skew: diagnosis and trial
-----------------------------------------

On t09, flat timing on the kit's Liberty gives its worst setup path, from
``u_timing_loop_filter.spacing[1]`` to interpolator 4's ``tap_ahead[1]``,
+0.053 ns at the slow corner, launched at 2.525 ns and captured at
2.291 ns. The 20 worst front-end paths there (flat, slow, kit's Liberty,
capture with CRPR):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
     - Launch (ns)
     - Capture (ns)
     - Skew cost (ns)
   * - ``spacing[1]`` to i4 ``tap_ahead[1]``
     - +0.053
     - 2.525
     - 2.291
     - 0.234
   * - ``timing_nco.pos[3]`` to i3 ``tap_ahead[30]``
     - +0.055
     - 2.525
     - 2.329
     - 0.196
   * - ``ahead_data[19]`` to i4 ``product_i[31]``
     - +0.091
     - 2.528
     - 2.389
     - 0.139
   * - ``spacing[1]`` to i4 ``tap_ahead[20]``
     - +0.096
     - 2.525
     - 2.268
     - 0.257
   * - i4 ``high_pair_i[1]`` to i4 ``sample[5]``
     - +0.096
     - 2.541
     - 2.342
     - 0.199
   * - ``pos[3]`` to i3 ``tap_ahead[24]``, ``[18]``, ``[21]``, ``[17]``,
       ``[23]``, ``[5]``, ``[31]``
     - +0.105 to +0.181
     - 2.525
     - 2.291 to 2.338
     - 0.187 to 0.234
   * - ``spacing[1]`` to i1 ``tap_ahead[0]``, ``[2]``, ``[26]`` and i4
       ``tap_ahead[23]``, ``[24]``, ``[6]``
     - +0.119 to +0.185
     - 2.525
     - 2.253 to 2.342
     - 0.183 to 0.272
   * - ``ahead_data[38]`` and ``[19]`` to i4 ``product_i[15]`` and ``[30]``
     - +0.153 and +0.183
     - 2.516 and 2.528
     - 2.389 and 2.415
     - 0.127 and 0.113

No register-read path is among the 20. The clock paths of the worst one
(t09's database):

- Both pass 17 ``sg13g2_buf_16`` stages and no clock gate. Their leaves
  hold 8 registers each, 96 x 19 um and 79 x 15 um, 0.134 and 0.117 ns a
  stage.
- The two registers stand 358 um apart, yet their paths part at the tree's
  root, ``clkbuf_0_clk_regs`` at (1915, 913) um. The loop filter lies east
  of it (47 registers east, 9 west) and the interpolators west. Each half
  runs out along the spine (the launch side 1,240 um to x = 2800) and back,
  2,528 um of clock wire for the launch and 2,647 um for the capture.
- Nominal skew is only 0.046 ns. The 5% derates on about 1.9 ns of
  unshared clock path, late on the launch and early on the capture, make
  up 0.188 of the 0.234 ns, and CRPR returns only 0.058 ns of the shared
  0.524 ns.

So the cost is not the depth, a gate or the leaves but the split at the
root. Interpolator 4 straddles it (174 registers west, 78 east), and the
NCO (8 and 8) too.

We tried useful skew on the capture side in a scratch folder on t09's
placed database, at 4 threads: one or two buffers on each leaf net of the
``tap_ahead`` registers, which launch with over 0.7 ns to spare, and of the
``phase_coef`` registers, which feed ``tap_ahead`` with 0.18 ns of hold.
At the CTS stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
   * - stock tree
     - none
     - -0.003
     - -0.006
     - +0.149
   * - 1
     - two buffers on ``tap_ahead`` leaves
     - -0.089
     - -0.284
     - +0.149
   * - 3
     - as 1, and two on each ``phase_coef`` gate
     - -0.211
     - -0.236
     - +0.050
   * - 4
     - one buffer on both, at the registers' centre
     - -0.068
     - -0.167
     - +0.150
   * - 6
     - as 4, beside the leaf buffer
     - -0.221
     - -0.356
     - +0.140

The skew on the loop paths fell by 0.10 to 0.19 ns, and at global route the
worst loop path went from -0.134 to +0.106 ns. But the flow's repair, with
its 0.05 ns margin, then no longer sized the loop's gates up, and hold
repair and legalization added wire at ``tap_ahead``'s last gates, so the
worst path of trial 6 at global route (``spacing[0]`` to i2
``tap_ahead[0]``, with its clocks balanced) fell from -0.144 to -0.308 ns,
and TNS from -0.399 to -1.346 ns. The trial was not taken into the flow.
Paths with the same root split that it did not touch follow close behind
(a derotator output to the Gardner detector's error, -0.144 ns at global
route with 0.228 ns of skew). A fix must let the loop and the interpolators
share the tree below the root, which was not built.

t10: spares, decap and a timed scan enable
------------------------------------------

Release 1.1 rebuilds the top from its floorplan, on r07's views, whose
abstract now carries antenna figures. The flow changes are those of r07
(spare groups after global placement, decap before detailed routing), and:

- The flow's SDC times the free ``scan_en`` from the mean clock arrival,
  as the budgets do, instead of from the clock edge. From the edge, hold
  repair had delayed the whole enable tree by the clock's latency (t09: six
  ``dlygate4sd3_1`` cells, 3.6 ns, on the way to the west recorder flops),
  and shift mode, with ``scan_en`` free and timed against both clocks,
  then found its paths into ``clk`` flops at the 20 ns crossing bound
  (-0.579 ns on t09's layout, 15 endpoints).
- Global route repairs hold to the ECO's 0.05 ns margin at the top. With
  0.15 ns it put 190 delay cells into the east end's strip, for output hold
  that met by +0.057 ns, and the incremental reroute then ran for 40
  minutes without an end, and was stopped.
- The ECO places the ``test_mode`` buffer and its diode on the nearest
  stretch of row that holds only decap, and takes that decap out. With the
  decap in place the legalizer had put the buffer 585 um from its place,
  on a TopMetal1 wire that broke the antenna rule (ratio 394.8 against
  200), and two resized cells 226 and 239 um off, one of them at -0.42 ns.
  A resize whose cell legalizes over 20 um away is now undone, with its
  orientation, since a first version that left the orientation flipped
  cut a buffer off the rails (sign-off's grid check). A trial that let the
  neighbours of each changed cell move pushed one of them 593 um away
  (-5.7 ns), and one with a 50 um limit could not place a flop, so neither
  was kept.

The stages, at 7 threads::

    spare cells: 80 groups, 560 cells and 160 ties for 55917 logic cells, pitch 117.0 um
    place     worst slack max -0.290
    cts       worst slack max -0.194, min 0.128
    grt       worst slack max -0.363, min 0.057, no overflow on any layer
    decap: 24136 cells, 739.1 pF asked
    route     0 violations, antenna repair of 4 nets, 0 violations
    eco: eco_test_mode drives the 48 loads of test_mode from 759.84 842.94, 74.1 um from 800.801 876.121, in place of 4 decap cells
    eco: 2 resizes undone, their cells legalized over 20 um away
    eco: routing pass 1 leaves markers on 0 nets
    final     worst slack max 0.005, min 0.060

The worst path after the tree and at global route is the front end's, as
in t09: ``spacing[2]`` to interpolator 1's ``tap_ahead[6]`` at the tree
(-0.19 ns), a derotator output to the Gardner detector's ``error[8]`` at
global route (-0.36 ns). The final +0.005 ns on the kit's Liberty is 0.048
ns below t09's +0.053, with the ECO's two resizes undone.

``signoff run signoff/weever_demod.toml -j 13 --record`` on t10 (with r07's
partition)::

    PASS  antenna      1 of 1 items passed, 65 s
    PASS  slack        39 of 39 items passed, 127 s
    PASS  lvs          11 of 11 items passed, 860 s
    PASS  drc          3 of 3 items passed, 2433 s
    figures: ... power_mw=196.96 period_ns=8.51 setup_slack_ns=0.22313 hold_slack_ns=0.099897 ...
    SIGNOFF PASS weever_demod: 30 passed; not applicable: frozen, rebuilt, faults, record

The run is not a release, so the kit's extra DRC rules ran on t10, decap
and spares included, and pass. The antenna check now covers the
partitions' inputs through r07's abstract, and passes. Static IR drop is
0.250% (3.0 mV), power 197.0 mW.

The three worst paths at each level and mode, from the sign-off runs'
timing (setup at the slow corner, hold at the fast one)::

    weever_demod, func, setup
      +0.223  u_timing_loop_filter.spacing[1] -> interpolator 4 tap_ahead[30]
      +0.248  u_timing_nco.pos[1] -> interpolator 1 tap_ahead[6]
      +0.322  u_front_end.in_data[6] -> interpolator 4 product_i[47]
    weever_demod, shift, setup
      +1.988  scan_en -> u_recorder.west_data[15]/SCE (launched on pclk, 20 ns crossing bound)
      +1.988  scan_en -> u_recorder.west_data[13]/SCE
      +1.988  scan_en -> u_recorder.west_data[8]/SCE
    weever_demod, func and shift, hold
      +0.100  u_reorder.captured_bit[0] -> u_registers.g_interp[13].phase_coef[13]/SCD
      +0.108  interpolator 2 tap_ahead[15] -> u_registers.g_interp[11].phase_coef[13]/SCD
      +0.120  u_registers.read_data[6] -> u_registers.timing_step[5]/SCD
    sova_partition (r07), func, setup
      +0.700  u_window.u_ram_b B_DOUT[28] -> u_window.pin_data[60]
      +0.761  u_window.u_ram_b B_DOUT[31] -> u_window.pin_data[63]
      +0.823  u_window.u_ram_a B_DOUT[0] -> u_window.pin_data[0]
    sova_partition (r07), shift, setup
      +17.030 scan_en -> u_config.g_pulse[1].g_tap[2].value[6]/SCE
      +17.032 scan_en -> u_config.g_pulse[0].g_tap[2].value[3]/SCE
      +17.032 scan_en -> u_config.g_pulse[0].g_tap[2].value[6]/SCE

At the top the enable's worst hold in shift is +0.302 ns (fast, into
interpolator 2's ``high_pair_q[7]``), and flat timing of both levels
(``scripts/flat_timing.sh``) gives:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Worst ``scan_en`` setup and hold (ns)
   * - func, slow
     - +0.005
     - +0.191
     - held at 0
   * - func, fast
     - +2.785
     - +0.060
     - held at 0
   * - shift, slow
     - +1.792
     - +0.191
     - +1.792 (into ``clk`` flops, launched on ``pclk``), +2.830 into
       ``pclk`` flops; hold +0.955
   * - shift, fast
     - +6.680
     - +0.060
     - hold +0.260 into ``clk`` flops, +0.696 into ``pclk`` flops

The worst flat path is launched at 2.52 ns and captured at 2.29 ns, as in
t09, since the tree was not changed: the skew still costs it about 0.23 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - t09
     - t10
   * - Sign-off setup, func, slow (ns)
     - +0.334
     - +0.223
   * - Sign-off hold, fast (ns)
     - +0.124
     - +0.100
   * - ``scan_en`` in shift
     - not timed
     - setup +1.988, hold +0.302 ns
   * - Flat setup on the kit's Liberty (ns)
     - +0.053
     - +0.005
   * - Own-area utilization
     - 61.0%
     - 61.7% (60.9% without spares)
   * - Spare groups
     - none
     - 80 (560 cells, 160 ties)
   * - Decap
     - none
     - 24,132 cells, 739 pF (final DEF)
   * - Global-route overflow
     - none
     - none
   * - Power (mW)
     - 195.4
     - 197.0
   * - Static IR drop
     - 0.236%
     - 0.250%

Front-end clock skew: shorter tree trial
----------------------------------------

After rel7 we tried a tree with fewer stages, since the derates act on
the clock path's delay and that delay is mostly buffer stages (17
``sg13g2_buf_16`` of about 0.13 ns, with short wires between them). On
t10's placed database, in a scratch folder at 4 threads and then 7, the
tree was built with ``-distance_between_buffers 300`` instead of 150 and
the flow's stages were run unchanged. The loop path's clocks, at the tree
(kit's Liberty, placement parasitics, slow corner):

.. list-table::
   :header-rows: 1

   * - Tree
     - ``spacing[1]`` launch (ns)
     - i4 ``tap_ahead`` capture (ns)
     - CRPR (ns)
     - Skew cost (ns)
     - Mean arrival, top registers (ns)
   * - t10, 150 um
     - 2.727
     - 2.395
     - 0.080
     - 0.252
     - 2.703
   * - trial, 300 um
     - 2.583
     - 2.389
     - 0.138
     - 0.056
     - 2.573

The stage figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - t10 setup / TNS (ns)
     - Trial setup / TNS (ns)
   * - clock tree, after repair
     - -0.194 / -0.624 (53 hold buffers)
     - -0.011 / -0.011 (472 hold buffers)
   * - global route, after repair
     - -0.363 / -0.738
     - -0.374 / -0.817

Neither global route overflows. The gain at the tree did not survive global
route. There the front end's worst paths run from the register block
(``u_registers.loop_gains[0]`` and ``timing_step[1]``) into the timing loop
filter, with no common clock path at all (CRPR 0) and 0.20 to 0.26 ns of
skew cost, as in t10. The root still splits those registers, so a shorter
tree only moves the cost between pairs. We stopped the trial in detailed
routing and did not take it. The next step remains a tree whose first
split keeps the loop filter, the NCO, the interpolators and the loop's
registers on one side.
