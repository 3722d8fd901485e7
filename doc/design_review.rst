Weever-DEMOD design review
==========================

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each row gives the failing case, its severity, the fix now in the
specification (or the reason for none) and the test or run that covers it.
Bench runs are named by their plusargs (``+test=NAME``). Rows R12 to R15
come from a later review of the release 1.2 plan (sign-off on cell Liberty
revision 0.1.4 and a clock tree for the front end's timing loop), made by
reading the plan, the records of t10 and of the shorter-tree trial, the
register block and the flow's tree, ECO and constraints. Rows R16 to R18
come from a review of the release 1.3 plan (two sticky loop-limit bits in
``STATUS`` and an ``ID`` revision, made as a metal-only ECO with the top's
spare cells), made by reading the plan, the register block, the loop
filters, the spare-cell, scan and ECO scripts, the top's sign-off
configuration and the t11 record. Rows R19 to R23 come from a review of the
release 1.4 plan (the partition's power lowered in its implementation and
delivered as a drop-in partition under release 1.3's top), made by reading
the plan, the clock-tree, synthesis and views scripts, the sign-off
configurations and the command's rules for levels, frozen layouts and
power, and the r07, e2 and rel9 records.

The last column gives what the records of the named runs show, and says so
where there is no record. Top run t08 stopped after 21 checks and failed
electrical on the slew of ``test_mode``, but its bench passed all 16 items,
the ``apb_protocol`` run among them. Partition run r06b, which signed off,
runs the top's bench with the four partitions in place and passed all 15
items. Both runs passed 24 of 24 items of the gate-level simulation. From
r06d on, the partition's sign-off runs its own bench at its pins, and the
top's bench runs only at the top. In the release run rel5 the top's bench
passed 16 of 16 items again. The runs are listed in *Runs*.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 21 19 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - R1
     - ``presetn`` rises between two ``pclk`` edges and the slave misses the
       setup phase of a transfer that starts at once, so the bus hangs or the
       write is lost. Samples offered in the two ``clk`` cycles after
       ``rst_n`` rises are dropped, so bit numbering is off by four.
     - high
     - Every port's first accepting edge after each reset is specified.
       ``apb_pready`` is low from reset and the slave answers ``apb_psel``
       with ``apb_penable`` without a seen setup phase. The first accepted
       sample is the first sample of bit -128.
     - ``reset_core``, ``reset_apb`` (a transfer on each port at the release
       edge)
     - Both pass in sign-off runs t08 (bench 16 of 16) and r06b (bench 15 of
       15).
   * - R2
     - ``presetn`` falls alone while a write to a ``clk``-domain register is
       applied. An asynchronous clear of ``clk``-domain handshake flops
       leaves the register half-written.
     - high
     - A reset never clears the other domain's flops. Each side sees the
       other's reset as a synchronized flag that freezes its side and clears
       the pending request in its own clock. The request path has one stage
       more than the flag.
     - ``reset_transfer``; the crossings check with the flags listed as
       synchronizers
     - ``reset_transfer`` passes in sign-off runs t08 (bench 16 of 16) and r06b
       (bench 15 of 15). The top's crossings check passes 9 of 9 items in t08
       and in t06e. Its log lists ``rst_n`` as a crossing taken with a reason
       and not verified.
   * - R3
     - Window 0's acquisition span starts before the first sample and reads
       unwritten window-buffer words, and without a metric reset the unknown
       values never clear.
     - medium
     - The first accepted sample is bit -128, so window 0 starts on it. Path
       metrics are set to zero at every window start.
     - ``reset_core`` (window 0 compared with the model); the four-state
       reset simulation (``tb/reset_x``, no unknown control value)
     - ``reset_core`` passes in sign-off runs t08 (bench 16 of 16) and r06b
       (bench 15 of 15). The four-state reset simulation made 908,463 checks
       over 1,409 cycles and found no unknown control value. Its record names no run.
   * - R4
     - A 3,740 x 1,860 um die less four 1,840 x 800 um partitions gives the
       top 48.4% instead of 52%.
     - medium
     - The top's core is derived again from the first synthesis with the
       same formula (section Floorplan of the specification).
     - the floorplan check script (utilization of each partition and of the
       top's own area)
     - No record of the floorplan check script. The top's own area was 52.2%
       utilized at floorplan in t08, and the partition 53.0% in r06.
   * - R5
     - A signal 100 ppm faster than two bits a cycle fills the repacker's
       buffer and slips the window framing.
     - medium
     - The supported rate is at most two bits a cycle. A faster signal sets
       the sticky ``STATUS.overflow`` bit.
     - ``offsets``, ``lowrate``, ``overflow``
     - All three pass in sign-off runs t08 (bench 16 of 16) and r06b (bench 15
       of 15).
   * - R6
     - 105 north pins do not fit the 40 um channel at two-track spacing, and
       the nets would take most of its tracks.
     - high
     - Scan and test pins move to the west and east ends of the spine. The 85
       APB, clock and reset pins sit one track apart on Metal2 and Metal4
       over the channel, and nothing else is routed down it.
     - the floorplan check script (pin sides and layers); the top's global
       route without overflow in the channel (run t05, none on any layer)
     - No record of the floorplan check script. Run t05 ended global route with
       no overflow on any layer (Metal2 56%, Metal3 54%), and t08 did the same
       (Metal2 56.3%, Metal3 52.8%).
   * - R7
     - A 219.77 um reorder RAM with halos on both sides leaves about 10 um of
       the 250 um spine for its registers and about 35 hold buffers.
     - medium
     - The RAMs back onto ``u_partition_1``'s pinless edge with no halo, keep
       at most 5 um on ``u_partition_3``, and the recorder bus crosses them on
       Metal5.
     - the floorplan check script (keep-outs and orientation); the top's
       global route at the strip (run t05, no overflow)
     - No record of the floorplan check script. Run t05 ended global route with
       no overflow on any layer, which its record says covers the reorder RAM
       strip, and t08 did the same.
   * - R8
     - ``B_DLY`` of the two-port RAMs is left untied. The model ignores it, so
       simulation, equivalence and timing all pass.
     - high
     - Every wrapper ties ``A_DLY`` and ``B_DLY`` high.
     - the netlist check of ``*_DLY`` pins, seen to fail on a netlist with one
       pin tied low
     - No record. No run reports the netlist check of the ``*_DLY`` pins, on
       the design's netlists or on one with a pin tied low.
   * - R9
     - 9 or 10 taps need another adder level and move the filter centre, so
       the latency grows past the specified figure.
     - medium
     - The matched filters' depth and centre are fixed for 10 taps whatever
       ``MF_TAPS`` is.
     - ``workload`` (latency figure) at the chosen ``MF_TAPS``, and the same
       bench built with 6 and 10 taps
     - ``workload`` passes in sign-off runs t08 (bench 16 of 16) and r06b
       (bench 15 of 15). Its latency is 867 cycles at 6 taps in r06b. The
       latency check gives 867 cycles for every soft word at 6, 8 and 10 taps
       on the RTL of commit ``0b18f95``.
   * - R10
     - With the survivor trace ending at step 384 and the reliability unit
       starting at 383, competing paths that branch off at steps 384 to
       383+U are never traced, and the top U soft bits of every window are
       overconfident.
     - medium
     - The survivor trace ends at step 384+U and the reliability unit starts
       at 383+U, its outputs above step 383 dropped. Reads stay at 384 a
       window.
     - the model test comparing windowed soft bits near each window's end
       with a soft-output run over the whole stream
     - No record. The model's self-test makes this comparison (*Weever-DEMOD
       arithmetic*, section Reference model and cases), but no result of it is
       recorded.
   * - R11
     - The window buffer is read from a fixed offset after the window strobe,
       so at half rate, or after a long gap in ``smp_valid``, addresses are
       read before they are written.
     - medium
     - The matched filters and the ACS advance only while the write pointer
       leads the read pointer by the filters' look-ahead. The traceback and
       the reorder start from the end of each window's ACS.
     - ``gaps``, ``lowrate``
     - Both pass in sign-off runs t08 (bench 16 of 16) and r06b (bench 15 of
       15).
   * - R12
     - A branch for the timing loop that holds only the loop filter, the
       NCO, the interpolators and the loop registers leaves the Gardner
       detector, the derotators and the input registers outside it, so the
       derotator-to-detector and input-to-interpolator paths cross the new
       split.
     - high
     - The branch below ``clkfe_root`` holds the whole front-end cone: input
       registers, interpolators, lane repacker, derotators and sine tables,
       both detectors, both loops' filters and NCOs, and the register
       block's gated coefficient and gain registers.
     - For each tree attempt, the skew cost and common path of the 20 worst
       paths inside the branch and of the worst paths across its edge
       (``scripts/tree_probe.tcl`` and ``scripts/tree_paths.py``)
     - Recorded for t10 and attempts 1 to 3 in ``runs/top_route.rst``
       (front-end branch). On t11 at the tree the 20 worst branch paths
       share 10 to 12 of 17 stages (t10: 3 of 18), with a mean skew cost of
       0.159 ns against 0.229. The worst edge path (distributor into the
       Gardner detector) has no common clock path and +0.134 ns.
   * - R13
     - ``timing_step``, ``loop_gains`` and the phase coefficients are
       clocked through their own gates in the register block, so moving the
       registers alone leaves their clock parting from the loop's at the
       root.
     - high
     - The 18 gates move to the centre of their registers and hang from the
       branch, and each gets a chain of buffers that brings its registers to
       the branch's mean arrival, since the tree builder does not balance
       gated nets that it builds as roots of their own.
     - The gated registers' clock arrivals against the loop filter's, in
       each attempt's record
     - t10: gated registers at 2.679 ns mean against the timing loop
       filter's 2.782 at the tree, and their paths into the filter with no
       common clock path (skew cost 0.327 ns on the final database). t11:
       2.663 against 2.673 at the tree, and on the final database those
       paths share 8 clock stages (CRPR 0.119 ns, skew cost 0.233 ns).
   * - R14
     - The ECO's distance rule covered resizes only: its hold repair adds
       delay cells wherever decap leaves room, and the top runs no antenna
       repair after its ECO.
     - medium
     - Every cell that the ECO adds or resizes takes room cleared of decap
       within 20 um of its place. A resize without room is undone, and an
       added cell without room stops the stage. The ``test_mode`` buffer is
       placed before the tree, so the route stage's antenna repair covers
       its wire.
     - The ECO's log of kept, undone and added cells with their distances
     - On t10's routed database: one resize kept 4.7 um from its place, one
       undone. On t11: six resizes kept, 0 to 8.1 um from their places, none
       undone, no cell added (``runs/top_route.rst``, t11). The ``test_mode``
       buffer now goes in before the tree, and the route stage's antenna
       repair (3 nets on t11) runs after it.
   * - R15
     - A tree as short as the fanout limit allows clocks the distributor
       before the partitions' flops, costing hold on the broadcast and
       setup into the reorder, and the area bound leaves room for about 250
       delay cells.
     - medium
     - The main tree keeps repeaters 150 um apart and its registers 1.608 ns
       after the partitions' clock pins, as in t10, by a chain at its root
       where needed. Only the branch's own tree is shorter (300 um), and
       it is balanced to the main tree's mean.
     - Own-area utilization, port-register skew, clock-pin slew and the
       number of hold cells in each attempt's record, and sign-off's clocks
       check
     - t11: the main tree's registers 1.66 ns after the partitions' clock
       pins on the final database (t10: 1.54), 177 hold cells at the tree
       and 9 at global route, own-area utilization 60.8% (t10: 61.7%),
       port-register skew 0.343 ns and clock-pin slew 142 ps at the typical
       corner (limit 150), and sign-off's clocks check passes (16 of 16).
   * - R16
     - The changed top's configuration includes the top's limits. Sign-off's
       lock check wants every configuration to include the locked limits of
       its own name, so it fails on every run, and naming the configuration
       ``weever_demod`` instead makes both tops share one build folder and
       one row of the run table.
     - high
     - The changed top is signed off as ``weever_demod_eco1``, which includes
       the locked ``weever_demod_eco1.limits.toml``, equal to the top's
       limits, with its own build folder and rows in ``runs/signoff.csv``.
     - The lock check and the changed top's whole sign-off run
     - e2: lock 3 of 3 and SIGNOFF PASS (``runs/eco1.rst``).
   * - R17
     - The top's flow has a routed database and, after its timing ECO, a
       final one. A metal-only stage started from the routed one and frozen
       against the final one shows six resized and four added cells and
       brings back an SRAM input at 0.613 ns of slew and three nets at up to
       309.6 fF.
     - medium
     - ``eco/metal_eco.py`` starts from ``build/weever_demod/final.odb``, the
       database that release 1.2's sign-off judged, and the ``[frozen]``
       table names the same file.
     - The frozen check's figures (cells added, removed, resized and moved)
       and the electrical check of the changed top
     - e2: frozen 12 of 12, with cells added, removed, resized and moved all
       0, and electrical 19 of 19.
   * - R18
     - Synthesis folds ``ID_VALUE`` into the read multiplexer, so no tie
       carries its bits, and a plan that rewires constants leaves ``ID`` at
       0x57440001.
     - medium
     - ``ID`` bits 0 and 1 are logic at the next values of ``read_data[0]``
       and ``read_data[1]``, from spare gates beside the register block
       that also serve the ``STATUS`` read.
     - The patched bench's ``ID`` read, equivalence with the resynthesized
       patch, and the ECO's log of spare cells
     - e2: bench 16 of 16 (every ``apb`` run reads ``ID``), equiv 6 of 6,
       and ``build/weever_demod_eco1/spare_map.log`` lists the spares, among
       them the ``ID read`` inverter and the ``read_data[0] next`` NOR.
   * - R19
     - The tree script joins each RAM clock pin to the nearest leaf net with a
       load to spare, walking through clock gates as well as buffers. Once
       synthesis gates wider banks, a RAM can join a leaf under a gate and
       loses its edges while that bank is idle.
     - high
     - A RAM clock pin joins only a leaf that the root reaches through
       buffers alone, and a netlist check shows that every RAM clock pin
       reaches ``clk`` through buffers alone.
     - ``make ram-clocks`` (``scripts/check_ram_clock.py``), which also moves
       one RAM under a gate in memory and must then fail; the partition's
       gate simulation and equivalence
     - lp13 in rel12 (as lp7, lp9 and lp10): 6 of 6 RAM clock pins reach ``clk`` through buffers alone, and
       the moved pin fails ("clock gate ... drives net"); gatesim and equiv
       pass in the sign-off run (``runs/power.rst``).
   * - R20
     - If the block's layout is release 1.3's changed top database or a copy
       of it, the frozen check compares a database with itself and stops,
       and the top's antenna check judges the old abstract's pins.
     - high
     - ``flow/block_lp.tcl`` reads the changed top's DEF over the new
       partition abstract into ``build/weever_demod_lp/final.odb`` and
       streams its GDS with the new partition's GDS; ``frozen.start`` stays
       at release 1.3's changed top.
     - The block's frozen check and goals, and its antenna check
     - b6: frozen 20 of 20 with cells added, removed, resized and moved 0
       and nets rerouted 0, antenna 1 of 1 on lp13's abstract, SIGNOFF PASS
       (``runs/power.rst``; b1 to b5 on the abstracts of lp7 and lp9 to lp12
       gave the same).
   * - R21
     - Down-sizing and buffer removal on the partition's own 5 ns port
       budgets pick the port buffers and pin registers first, which changes
       the pins' capacitance, arcs and antenna figures under a frozen top.
     - medium
     - The pin cells (delay cells, port buffer and the register behind them)
       take release 1.3's masters and places from its final database and are
       held; the pins are compared with release 1.3's views before the block
       is run.
     - ``make lp-pins`` (``scripts/compare_pins.py``), the block's flat
       timing and antenna check
     - lp13: the abstract differs from release 1.3's only in the ``clk``
       pin's antenna figures. Power recovery (lp3) lost up to 0.77 ns on
       paths through the pins and was left out. Holding the registers near
       the ports, port budgets, release 1.3's route guides and then its routed
       wires for the pin chains, a delay cell on the reset, release 1.3's
       scan successors and diode places, and clear tracks beside the copied
       wires took the loss from 0.552 ns on 22 pins (lp7) to 0.281 ns on 10
       pins (lp9), 0.179 ns on 6 pins (lp10) and 0.101 ns on 1 pin (lp13,
       ``scan_out[0]`` in hold at slow), still over 0.1 ns by 1 ps (open,
       ``runs/power.rst``).
   * - R22
     - A 25 ps latency window cannot hold inserted clock gates, and the
       boundary paths have far more slack than that window protects.
     - medium
     - The latency window and the loss allowed on a path through a pin are
       100 ps. Gated branches are balanced by the tree builder, and the
       latency is judged at the tree stage.
     - ``scripts/tree_report.tcl`` at each attempt's tree stage, the latency
       at slow and fast in the sign-off run, the block's flat timing
     - T3: earliest, latest and mean arrival within 70 ps of release 1.3's
       at the tree stage. lp6 missed the earliest arrival at slow by 47 ps on
       the routed wires; lp7's clock floor in the ECO brings all six figures
       within 0.1 ns, and lp9 to lp13 keep them there (lp13: slow 1.452,
       1.532, 1.631 ns; fast 0.579, 0.618, 0.660 ns; ``runs/power.rst``).
   * - R23
     - The aim was fixed before the breakdown, with the RAMs estimated at
       about half of the partition's power.
     - medium
     - The breakdown is recorded first, the aim restated as a share of the
       power outside the RAMs, and each lever predicted before its run.
       Decap is no lever.
     - ``runs/power.rst`` (``scripts/power_breakdown.py`` on r07's sign-off
       table)
     - The RAMs draw 7.36 mW (20.6%), so the aim is 12.6% of the 28.29 mW
       outside them; the predictions sum to 4.8 mW, and lp9 and lp10 reach
       the aim at 31.79 mW and lp13 at 32.04 mW (``runs/power.rst``).
   * - S1
     - The loop's jitter shortens the strobe spacing to 0.999 input samples
       at full rate, so five strobes fall in one cycle (at 0.002, 1.001,
       2.000, 2.999 and 3.998) while only four interpolators exist. The fifth
       sample is lost, the on-time and mid-point samples swap and the framing
       slips with no overflow flagged.
     - high
     - Five interpolators compute up to five strobes a cycle, and the
       repacker accepts five samples a cycle into a 16-entry buffer. The
       spacing is limited to at least 0.8125 input samples, so five is the
       most.
     - ``offsets`` (loop jitter at full rate); the front end's unit bench with
       a forced spacing below 1.0
     - ``offsets`` passes in sign-off runs t08 (bench 16 of 16) and r06b (bench
       15 of 15). No record of the front end's unit bench with a forced
       spacing.
   * - S2
     - ``presetn`` asserts between the second and third request synchronizer
       edges of a write. The ``pclk``-side address and data clear at once,
       and the genuine request, not yet frozen by the flag, writes cleared
       data, possibly to the wrong register.
     - high
     - Request address, data and direction sit in registers without reset,
       loaded only when a request is issued. A write in flight at
       ``presetn`` takes effect whole or not at all.
     - ``reset_transfer`` (``presetn`` in each cycle of a write, then every
       register read back)
     - ``reset_transfer`` passes in sign-off runs t08 (bench 16 of 16) and r06b
       (bench 15 of 15).
   * - S3
     - ``rst_n`` clears the ``clk``-side acknowledge flop while a read is
       pending, which looks like completion to the ``pclk`` side if the
       acknowledge is captured a cycle before the core-reset flag. The read
       ends without ``apb_pslverr`` and returns stale data.
     - high
     - The acknowledge path into ``pclk`` has one stage more than the
       core-reset flag, and the flag overrides completion in the same cycle,
       so the transfer ends with ``apb_pslverr``.
     - ``reset_transfer`` (``rst_n`` in each cycle of a read); the crossings
       check with the stage counts
     - ``reset_transfer`` passes in sign-off runs t08 (bench 16 of 16) and r06b
       (bench 15 of 15). The top's crossings check passes 9 of 9 items in t08,
       but its log gives no stage counts and lists ``rst_n`` as taken with a
       reason and not verified.
