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

The new paths at the flow's extraction (``eco/new_paths.tcl``), worst
setup at the slow corner and worst hold at the fast one:

=======================================  =============  ============
Endpoint                                 Setup (ns)     Hold (ns)
=======================================  =============  ============
timing flag, from the loop gains         +0.259         +0.245
carrier flag                             +0.960         +0.401
timing limit bit, from ``write_status``  +6.827         +0.111
carrier limit bit                        +6.796         +0.100
``read_data[0]``                         +1.605         +0.416
``read_data[1]``                         +1.852         +0.398
``read_data[2]``                         +1.237         +0.467
=======================================  =============  ============

The timing flag's setup path runs from the integral shift through the adder
to the clamp terms, the flow's slowest part of the loop filter, and still
leaves +0.259 ns, so the flag takes the clamp condition directly and the bit
keeps the latency that the specification gives.
