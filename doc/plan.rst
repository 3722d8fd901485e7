Weever-DEMOD specification
==========================

Weever-DEMOD demodulates SOQPSK-TG from four complex 8-bit samples a cycle
and delivers two 6-bit soft bits a cycle (235 Mb/s at 117.5 MHz) on IHP
SG13G2. It is one top level, ``weever_demod``, and one hardened partition,
``sova_partition``, placed four times as ``u_partition_0`` to
``u_partition_3``. The top recovers symbol timing and carrier phase and
broadcasts the corrected samples to the partitions. Each partition decodes
every fourth window of 512 trellis steps with a two-step soft-output Viterbi
algorithm. The top reverses and merges the soft bits into stream order.

This document fixes every number that verification needs. The fixed-point
arithmetic of each unit is given in *Weever-DEMOD arithmetic*, and the
behaviour at the ports and registers in *Weever-DEMOD interface*. Both are
part of the specification.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Levels
     - ``weever_demod`` (top), ``sova_partition``
   * - Instances
     - ``u_partition_0`` to ``u_partition_3``
   * - Clocks
     - ``clk`` (core, 8.51 ns), ``pclk`` (APB, 20 ns, asynchronous to ``clk``)
   * - Modes
     - ``func``; ``shift`` (scan shift, both clocks at 40 ns, ``scan_en`` = 1,
       ``test_mode`` = 1)
   * - Resets
     - ``rst_n`` (core), ``presetn`` (APB); asserted low, asynchronously
   * - Sizing parameter
     - ``MF_TAPS`` in ``weever_pkg``, 6 to 10
   * - Bench figures
     - ``FIGURE soft_bits_per_cycle``, ``FIGURE latency_cycles``

Cycle convention
----------------

Cycle *t* is the period that starts at rising edge *t* of ``clk``. A value
that a port carries in cycle *t* is sampled at edge *t* + 1, so a register
that captures it holds it in cycle *t* + 1. Every latency below counts
register stages in this way.

Stream and windows
------------------

The samples arrive at two a bit, so the four lanes carry two bits a cycle.
Sample lane *k* of ``smp_data`` is bits 16k+15 to 16k, with I in the low
byte, and lane 0 is the earliest. Bits are numbered from the first accepted
sample after ``rst_n`` is released, which is the first sample of bit -128.

- A window is 512 trellis steps: 128 of acquisition, 256 decoded, 128 of
  depth. Window *w* covers bits 256w-128 to 256w+383, decodes bits 256w to
  256w+255, and goes to partition *w* mod 4.
- Its 1024 samples are 256 bus words. Every sample belongs to two windows,
  so two partitions capture each bus word, and each partition starts a new
  window every 512 cycles at full rate.
- Window 0 starts on the first accepted sample, so no window reads a word
  that was never written. Bits below 0 are never delivered.
- The supported bit rate is at most two bits a cycle (at least two input
  samples a bit). The decoders have no headroom above it. A faster signal
  overflows the lane repacker and sets the sticky ``STATUS.overflow`` bit.
- Input and output rates match, so at full rate every bit sees the same
  sample-to-soft-bit latency. Gaps in ``smp_valid``, or a bit rate below two
  bits a cycle, leave gaps in ``soft_valid`` and add latency, but never
  change a soft bit.

Top pipeline
------------

Each stage below is registered. The count is the number of cycles from the
stage's input to its output, at full rate and with the elastic buffer of the
repacker empty.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Contents
   * - Input registers
     - 1
     - ``smp_data``, ``smp_valid``, recorder stage 1
   * - Interpolators
     - 4
     - five 4-tap polyphase interpolators (16 phases), one cycle of look-ahead
       for the next cycle's samples, multiply, sum, round
   * - Lane repacker
     - 1
     - 0 to 5 samples in, words of exactly four samples out, 16-entry elastic
       buffer
   * - Derotators
     - 2
     - four complex multiplies by the carrier NCO's phase
   * - Distributor
     - 1
     - one 65-bit bus broadcast to all partitions, with a window-start strobe
       for each
   * - Partition input register
     - 1
     - inside ``sova_partition``

``FRONT_LATENCY`` is therefore 10 cycles from ``smp_data`` to the partition
input register.

The timing loop runs from the derotator outputs through a decision-directed
Gardner detector, the proportional-integral loop filter and the NCO that
places the strobes, 10 steps in all. A Gardner detector on the interpolator
outputs would see a constant envelope and give almost no error signal. Up to five strobes can fall in one cycle while the loop's jitter
shortens their spacing below one input sample, so five interpolators are
built and the repacker accepts five samples a cycle. The repacker emits a
word when it holds four samples, and its buffer covers the loop's peak
jitter with room to spare. A sample that would not fit sets
``STATUS.overflow``.

The carrier loop runs from the derotator outputs through a decision-directed
phase detector, a loop filter, the NCO with its four-sample phase sum
(lane *k* gets the base phase plus *k* times the frequency word), the sine
and cosine tables and the complex multiply back to the derotator outputs.
It has 7 registered stages: phase detector 1, loop filter 1, NCO and phase
sum 2, tables 1, complex multiply 2. The requirement allows 8.

Partition pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Contents
   * - Window buffer write
     - 1
     - word 2n to RAM A and 2n+1 to RAM B at address {half, n}
   * - Window buffer read
     - 2
     - RAM read, then the register at the RAM pins
   * - Matched filters
     - fixed for 10 taps
     - two pulses, complex samples, real taps
   * - Branch metrics and ACS
     - 1 step a cycle
     - 4 states, 2 branches each, modulo metrics
   * - Traceback read
     - 2
     - RAM read, then the register at the RAM pins
   * - Reliability unit
     - 3
     - 16 competing-path tracers and the minimum over them

``ACS_LOOKAHEAD`` is 14 cycles: ACS step *n* of a window takes place 14 + n
cycles after the cycle in which the window's first bus word is in the
partition input register, when no stall occurs. The window buffer reads
bus word k of a window in the cycle after that word is in the partition
input register, or two cycles after it read word k-1 if that is later. At
full rate that is cycle c + 1 + 2k, with c as in the latency table below.
From the read of word 255 the rest of the pipeline keeps its full-rate
timing, so the window's first soft word is on ``soft_data`` 410 cycles
after that read, or in the cycle after the previous window's last soft
word if that is later. The traceback starts from the end of each window's
ACS, not from a fixed cycle.

The matched filters' pipeline depth and centre are fixed for 10 taps. With
fewer taps the unused positions are dropped symmetrically, so the latency
does not depend on ``MF_TAPS``.

Trellis and traceback
---------------------

Bits *b* take the values 0 and 1, and *a* = 2b-1. The state after step *n*
is (b\ :sub:`n`, b\ :sub:`n-1`), and each of the 4 states has 2 incoming
branches. The in-phase and quadrature signs of step *n* are
(a\ :sub:`n`, a\ :sub:`n-1`) for even *n* and (a\ :sub:`n-1`, a\ :sub:`n`) for
odd *n*, and they give the phase index q\ :sub:`n` as 0 for (+,+), 1 for
(-,+), 2 for (-,-) and 3 for (+,-). Step *n* of window *w* is bit
256w-128+n, so its parity is that of *n*. The ternary symbol is
α\ :sub:`n` = q\ :sub:`n` - q\ :sub:`n-1` (mod 4, in -1 to 1), and the
pseudo-symbols of the two main PAM pulses are
a0\ :sub:`n` = j\ :sup:`q(n)` and a1\ :sub:`n` = j α\ :sub:`n` j\ :sup:`q(n-1)`, which equals a0\ :sub:`n` on a transition and 0 elsewhere.

- The branch metric of a branch is Re{conj(a0) y0 + conj(a1) y1}, where y0
  and y1 are the matched-filter outputs of that step. It needs only
  additions and subtractions.
- Path metrics are modulo ``METRIC_BITS`` (14), compared by the sign of
  their wrapped difference, and set to zero at every window start.
- Each step writes one 32-bit word: bit *s* is the decision of state *s*
  (which of its two predecessors survived), and bits 4+7s+6 to 4+7s hold the
  difference of its two candidate metrics, saturated to 7 bits.
- Traceback of a window starts from the state with the largest metric after
  step 511 (the lowest index on a tie) and reads one word a step, from step
  511 down to step 128: 384 reads.
- The first part follows the survivor from step 511 down to step
  384+U, where U = ``UPDATE_DEPTH`` = 16. The second part runs the
  reliability unit from step 383+U = 399 down to step 128. At each step *k*
  of the second part a competing path starts from the predecessor that lost
  at the survivor's state, with the metric difference Δ\ :sub:`k` of that
  state, and is followed for U steps.
- The reliability of bit *m* is the least Δ\ :sub:`k` over the competing
  paths started at steps *m*+1 to *m*+U whose bit at step *m* differs from
  the survivor's, and 127 where none differs.
- A soft bit is 6-bit two's complement: the reliability divided by 4 and
  limited to 31, positive for bit 1 and negative for bit 0 (-31 to +31).
  Soft bits of steps 383 down to 128 leave the partition last first, one a
  cycle. Those of steps 399 to 384 only prime the unit and are dropped.

Memories and the rebank
-----------------------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Wrapper
   * - Window buffer
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 2 a partition
     - ``sram_2p_512x32``
   * - Traceback, one per half
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 2 a partition
     - ``sram_1p_512x32``
   * - Soft-bit reorder
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 2 at the top
     - ``sram_2p_512x16``

The release withdraws RM_IHPSG13_2P_1024x32_c2_bm_bist. The build removes it
from the kit's macro list that it gives the tools, so a level that
instantiates it fails to link.

The traceback memory was planned as one 1024x32 addressed by
{window parity, step}. It is now two single-port 512x32, with the window
parity choosing the macro and the step giving the address. Window *j* of a
partition is written to half *j* mod 2 during its ACS and read back during
its traceback. The traceback of window *j* ends 128 cycles before window
*j*+2 starts to write the same half, so each half is only written or only
read in any cycle and one port is enough. Each half's read data is captured
by its own register bank at the RAM pins, and the half-select multiplexer is
the first gate of the reliability unit's first stage, so the rebank adds no
cycle to the latency.

Every wrapper ties each ``*_DLY`` pin high, as the datasheets require, the
BIST inputs low and the bit masks high. The kit's model ignores the DLY
pins, so a netlist check holds them high.

Latency
-------

Let t\ :sub:`0` be the cycle in which ``smp_data`` carries the first sample
of bit 256w-128, the first sample of window *w*. With
c = t\ :sub:`0` + ``FRONT_LATENCY``, the cycles of a window at full rate are:

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - First bus word in the partition input register
     - c
   * - ACS step *n*
     - c + 14 + n
   * - Word of step 511 written
     - edge c + 14 + 512
   * - Word of step *m* in the traceback pin register
     - c + 14 + 515 + (511 - m)
   * - Soft bit of step *m* in the partition output register
     - c + 14 + 515 + (511 - m) + 3
   * - Soft bit of step 128 in the top's capture register
     - c + 14 + 515 + 383 + 3 + 1
   * - Last reorder word written
     - edge c + 14 + 515 + 383 + 3 + 3
   * - Soft bits 256w+2i and 256w+2i+1 on ``soft_data``
     - c + 14 + 515 + 383 + 3 + 6 + i

The first sample of bit 256w+2i is carried in cycle t\ :sub:`0` + 64 + i, so
the latency is 10 + 14 + 515 + 383 + 3 + 6 - 64 = **867 cycles**
(``SPEC_LATENCY``). It was derived with the traceback memory as one
1024x32 with a one-cycle read and a register at its pins, and the rebanked
design must measure exactly this figure. The bench measures it from the
cycle that carries a bit's first sample on ``smp_data`` to the cycle that
carries its soft bit on ``soft_data``, with the timing and carrier loops at
zero offset.

The reorder buffer reads a complete window forward at one word a cycle, so
window *w*+1 follows window *w* without a gap and the output rate is two
soft bits a cycle.

Clocks, resets and test
-----------------------

- ``clk`` enters on the north edge, runs down the channel between the
  northern partitions and is rooted at the centre of the spine. ``pclk``
  clocks only the APB slave and its side of the register handshake.
- The whole front-end cone hangs from one branch of the top's ``clk`` tree,
  ``clkfe_root``: the input registers, the interpolators, the lane
  repacker, the derotators and sine tables, both detectors, both loops'
  filters and NCOs, and the register block's gated coefficient and gain
  registers with their gates, each gate at the centre of its registers.
  The branch's tree has repeaters 300 um apart and the main tree 150 um.
  Chains of buffers clock the main tree's registers at least 1.608 ns
  after the partitions' clock pins, as in t10, the branch at the main
  tree's mean and each gate's registers at the branch's mean.
- Each reset is synchronized into its own domain with asynchronous
  assertion and release at the second rising edge of that domain's clock.
  A reset never clears flops of the other domain. Each side learns of the
  other side's reset through a synchronized flag, as *Weever-DEMOD
  interface* describes.
- ``rst_n`` and ``presetn`` must each stay low for the minimum that
  *Weever-DEMOD interface* gives under "Resets", while both clocks run. It
  covers the reset synchronizer of each domain, the flag that tells the
  other domain, and the request and acknowledge synchronizers, which must
  refill before the handshake is used again.
- Full scan with muxed-D flops. Clock gates (``clock_gate``, around
  sg13g2_slgcp_1) are transparent while ``test_mode`` is high. Each
  partition has 8 ``clk`` chains. At the top, chain *k* (0 to 7) runs
  through chain *k* of each partition in turn and then through the top's own
  ``clk`` segment, with a lockup latch where it leaves each partition. Chain
  8 holds the ``pclk`` flops. No chain ends on a synchronizer's first stage.

Floorplan
---------

The partition is drawn in its own frame, with the pin edge at the bottom and
the inner end, which faces the centre of the top, at the right.
``u_partition_0`` is placed as drawn and the other copies are mirrored, so
every pin edge faces the spine.

- Traceback RAM 0 and window RAMs A and B stand in a row along the top edge
  from the left, in R0, with their pins facing down. Traceback RAM 1 stands on
  the bottom edge under traceback RAM 0, in MX, with its pins facing up. Every
  SRAM backs onto the core edge and sits on the manufacturing grid.
- The logic fills the band between the two rows. It is 377 um tall at the
  left, between the traceback RAMs, and 540 um tall under the window RAMs.
- The two slots between the top-row SRAMs are 22 um wide and lead nowhere.
  They are soft blockages, so only repair buffers and tie cells go there.
- Rows stop 10 um short of each SRAM's pin edge, which keeps the pin escapes
  free of cells, and 5 um short of its sides. A cell's well that abuts an
  SRAM breaks the kit's Metal1, NWell and buried-layer spacing rules, the
  widest of which (NBL.c) is 3.2 um.
- The 116 signal pins lie on the bottom edge between x = 1,520 um and
  1,820 um, on Metal2 and Metal4, four tracks apart. From left to right they
  are scan, soft bits, configuration, sample bus, reset and clock, so the
  clock pin is nearest the corner.
- Signals are routed on Metal2 to Metal5. Metal1 carries the rails and the
  cells' own pins, and TopMetal1 carries only the grid.

Outline
~~~~~~~

Utilization is the area of the standard cells and the macros over the core
area, as in the first estimate. The cell count is the synthesized netlist's,
without the buffers that ABC adds, because the flow removes them at the
floorplan, and with every flop already a scan flop (14.5 um² more each). The
matched-filter length moves the size most, so the partition was synthesized
at three values of ``MF_TAPS``.

.. list-table::
   :header-rows: 1

   * - ``MF_TAPS``
     - Cells
     - Flops
     - Cell area with scan (um²)
     - Outline at 53% (um)
   * - 6
     - 18,732
     - 1,833
     - 276,260
     - 1,840 x 768
   * - 8
     - 23,547
     - 2,297
     - 352,774
     - 1,840 x 847
   * - 10
     - 27,599
     - 2,489
     - 404,088
     - 1,840 x 900

The cell counts include the tie cells and the four SRAMs. ``MF_TAPS`` = 6 is
the nearest to the 16,000 cells of the first estimate, and every value stays
within the 32,000 of the partition's limits. The package uses 6, and the
outline is drawn for it. Another value changes only the height.

- The SRAMs take 2 x 150,650 + 2 x 79,720 = 460,740 um².
- At 53%, the core needs (276,260 + 460,740) / 0.53 = 1,390,566 um².
- The top row sets the core width. Its SRAMs are 416.64 + 2 x 685.49 =
  1,787.62 um wide, and two slots of 22.27 um make 1,832.16 um.
- The core height is then 759.0 um, which rounds up to 201 rows of 3.78 um
  (759.78 um).
- A margin of 3.84 um at each side, 3.78 um at the bottom and 4.44 um at the
  top gives a die of 1,840 x 768 um at 52.9% utilization.

Power grid
~~~~~~~~~~

- Metal1 rails run along every row.
- TopMetal1 straps, 2.2 um wide at a 75.6 um pitch, meet the rails through
  stacked vias. They are the partition's supply pins, which the top reaches
  from TopMetal2.
- Over each SRAM, Metal5 straps 2.2 um wide at a 15.12 um pitch cross the
  macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and rise to
  the TopMetal1 straps. ``VDDARRAY!`` is joined to ``VDD``.

Scan chains
~~~~~~~~~~~

Every flop becomes a muxed-D scan flop at the floorplan, before the grid is
built. After a first global placement the scan flops are split into eight
strips of equal count from left to right. Each chain climbs the left half of
its strip in bands of 20 um and comes back down the right half, so both of
its ends lie near the pin edge. The chains differ in length by one flop at
most. The partition holds no synchronizer, so no chain can end on one.

At the top, the same first placement splits the 3,560 ``clk`` scan flops into
eight bands of equal count from south to north. Chain *k* enters at
``scan_in[k]`` on the west edge and goes straight to ``scan_in[k]`` of
``u_partition_0``, whose scan pins sit near the die centre, and then through
the partitions in turn. The RTL places a lockup latch (``sg13g2_dllrq_1``, open
while ``clk`` is low, reset tied high) between each partition and the next,
so a partition clocked later than the one before it still takes the right
bit. A latch adds no shift cycle.

The flow takes ``scan_out[k]`` off ``u_partition_3`` and puts a fourth latch
and the top's own segment between them. The segment starts at the centre, runs
out along the south side of its band's west half and back along the north
side, then through the east half to the east end, where its last flop drives
``scan_out[k]`` through a buffer. The port is thus launched on the rising
edge, as its functional budget of 4.25 ns needs; a latch there would launch
on the falling edge. Chain 8 runs through the 92 ``pclk`` flops from west to
east. A synchronizer's first stage is never the last flop of a segment. The
flow writes each chain's flop count beside the final netlist, and a shift
simulation of that netlist checks every chain against it.

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition port is registered on both sides, so each path across the
edge runs from a register of the top to a register of the partition or back.
The top's side is long: its distributor and configuration registers sit at
the centre of the spine, and the broadcast bus drives the pins of four
partitions. The partition's side is a port buffer and a short wire to its edge
register. The top therefore takes 5.0 ns of the period and leaves the
partition 3.25 ns after the setup uncertainty. The reset is the exception,
because its tree inside the partition reaches every flop. It gets 4.0 ns
outside, which leaves the partition's own tree about 4 ns.

In shift mode the top's lockup latch at each chain boundary passes data on
the falling edge, so half of the 40 ns period is outside for every port.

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

The minimum input delay is the clock-to-output time of the top's fastest
register at the fast corner. At both levels every data input is driven by
``sg13g2_buf_4``, every clock input by ``sg13g2_buf_8``, and every output
drives 10 fF. The delays count from the mean clock arrival at the registers.

Top level
~~~~~~~~~

The four partitions sit two north and two south of a horizontal spine that
holds the top's own logic. Each partition is mirrored so that its pin edge
faces the spine and its inner end faces the centre, which puts the four pin
groups around the north channel.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
   * - ``u_partition_0``
     - north-west
     - R0
   * - ``u_partition_1``
     - north-east
     - MY
   * - ``u_partition_2``
     - south-west
     - MX
   * - ``u_partition_3``
     - south-east
     - R180

The outline follows from the top's synthesized netlist with the formula of
the first estimate. The top synthesizes to 47,783 cells without ABC's
buffers, far above the 17,000 of the first estimate. Most of the difference
is the forty multipliers of the interpolators and the sixteen of the
derotators.

The planned sizes follow from that. The specification's planned size for
the top's own logic is corrected to 48,000 cells, which counts the forty
interpolator and sixteen derotator multipliers. The partition's stays at
16,000 cells. The size ceiling of each level is twice its planned size.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned size (cells)
     - Ceiling (cells)
   * - ``sova_partition``
     - 16,000
     - 32,000
   * - ``weever_demod``, own logic
     - 48,000
     - 96,000

- The top's cells take 607,250 um² without ABC's buffers. Its 3,652 flops
  become scan flops, which adds 53,009 um² and gives 660,259 um².
- The two reorder RAMs take 2 x 88,482 = 176,963 um².
- At 52%, the top's own area is (660,259 + 176,963) / 0.52 = 1,610,043 um².
- The four partitions take 4 x 1,840 x 768 = 5,652,480 um², so the core
  needs 7,262,523 um². At 2:1 this is 3,811.2 x 1,905.6 um.
- The height is rounded down to 504 rows of 3.78 um (1,905.12 um) and the
  width set to twice that (3,810.24 um, 7,938 sites). The own area is then
  1,606,484 um² and its utilization 52.1%.
- A margin of 10.08 um at the sides and 11.34 um at the top and bottom gives
  a die of 3,830.40 x 1,927.80 um. The margin is where a supply ring would
  go, but the grid has none (see below).

Two partitions and a 40 um channel take 3,720 um of the width, which leaves
an end strip of 45.12 um at the west and east ends of each row. The spine is
1,905.12 - 2 x 768 = 369.12 um tall. This is more than the reorder RAMs plus
30 um (249.77 um), so the RAMs stay against ``u_partition_1`` and the logic
uses the 149 um below them as well.

Top placement
~~~~~~~~~~~~~

- The spine holds, from west to east, the input registers and recorder
  stage 1, timing and carrier recovery, the distributor and the APB block
  under the north channel, and the reorder RAMs with recorder stage 2 at the
  east end.
- The reorder RAMs stand side by side in R0, pins south, with their east
  edge on that of ``u_partition_1``. They back onto that partition's
  pinless stretch with no halo. Rows stop 10 um short of their pin edge.
- Rows stop 5 um short of every partition edge that faces the spine, and
  of the sides of every macro, as in the partition.
- The 85 APB, clock and reset pins lie on the north edge over the channel
  between the northern partitions, one track apart on Metal2 and Metal4. A
  placement blockage fills the channel, so only those pins' nets run down
  it. Their port buffers stand in the spine below.
- Samples, recorder in and scan inputs (205 pins) lie on the west edge and
  soft bits, recorder out and scan outputs (151 pins) on the east edge. They
  are spread evenly over the spine's height, less 10 um at each end, on
  Metal3 and Metal5 in turn.
- The input registers and recorder stage 1 (194 flops) are placed in the
  rows behind their west pins, within 60 um of the core edge, and recorder
  stage 2 (129 flops) in the east end strip beside the RAMs and the rows
  below it. Global placement leaves them where they are. Between the stages
  the recorder has one cycle for 3.7 mm, which the placer could otherwise
  split either way.
- The end strips beside the partitions and the south channel are placement
  blockages. They count in the own area, but they lie up to 768 um from the
  spine, and logic that the placer spread into them put long wires on the
  front end's multiplier paths. The spine then holds the cells and RAMs at
  (661,554 + 176,963) / (3,810.24 x 369.12) = 59.6% before repair.
- Top signals are routed on Metal2 to TopMetal1 outside the partitions. The
  partition's abstract obstructs Metal1 to TopMetal1 over its whole outline,
  and TopMetal2 carries only the grid.

.. image:: images/weever_demod_placed.png
   :width: 100%
   :alt: placed top level, with the four partitions, the spine and the reorder RAMs at its east end

Top power grid
~~~~~~~~~~~~~~

- Metal1 rails run along every row and meet TopMetal1 straps, 2.2 um wide at
  a 75.6 um pitch, through stacked vias.
- TopMetal2 straps, 4 um wide at a 60 um pitch, cross the whole die and are
  the top's supply pins.
- Each partition's TopMetal1 straps are its supply pins. A macro grid with
  only a TopMetal1 to TopMetal2 connection places the vias where the top's
  TopMetal2 straps cross them.
- Over the reorder RAMs, Metal5 straps 2.2 um wide at a 15.12 um pitch cross
  the RAMs' Metal4 supply pins and rise to the TopMetal1 straps.
- A TopMetal1 and TopMetal2 ring in the die margin left the rails of the end
  strips and channels unconnected in the grid check (PSM-0069), so the top
  has no ring.

Partition views
~~~~~~~~~~~~~~~

The top reads the partition as an abstract LEF and one Liberty model for
each corner, written from the placed partition. Each model is written in a
session with that corner alone, from constraints without a driving cell on
the clock. The models use placement parasitics and ideal clocks, so their
figures are estimates until the partition is routed and its tree is built.

Metal-only change of release 1.3
--------------------------------

Release 1.3 adds the loop-limit bits of ``STATUS`` and the ``ID`` revision
(see *Weever-DEMOD interface*, loop-limit bits) without a new layout. The
frozen design keeps its RTL, bench, model, cases and scripts, and make still
builds release 1.2's top from them. The change is made as follows:

- ``eco/release13.patch`` holds the RTL, bench, model and case changes.
  ``eco/apply.sh`` applies it to a copy under ``build/weever_demod_eco1/src``,
  whose design file names the copy's sources. The new case files in the
  patch are written by the patched ``model/gen_cases.py``.
- The copy is synthesized with the frozen script. ``eco/spare_map.py`` finds,
  by random simulation of release 1.2's final netlist, the nets that carry
  each input of the new logic (the clamp conditions of both loop filters,
  the step with the loop enabled, the register decode and the old next
  values of ``read_data[2:0]``), and maps the new logic onto the nearest
  spare groups. Nets on Metal5 or above, and nets at the fanout limit, are
  not used. It checks the patched netlist's next-state functions against
  the resynthesized patch on random patterns before any layout step.
- ``eco/metal_eco.py`` rewires the spares on release 1.2's final database
  and routes only the nets whose pins changed, on Metal2 to Metal4. Every
  other wire is held as fixed metal while the router runs and is compared
  with its start afterwards. Where the router cannot clear a held wire next
  to a new pin, that net is rerouted too, if it has no shape above Metal4.
  Via4 to TopMetal2 do not change.
- Each new flop joins the nearest existing scan chain by metal, between two
  ``clk`` flops, and the finish stage counts the new chain lengths.
- The changed top is signed off as ``weever_demod_eco1``, with a ``[frozen]``
  table against release 1.2's final database and goals of no cell added,
  removed, moved or resized.

Low-power partition of release 1.4
----------------------------------

Release 1.4 lowers the partition's power in its implementation alone and
delivers it as a drop-in replacement under release 1.3's top. The RTL, bench,
model and cases do not change, and make still builds release 1.3's partition
from the same scripts. The new partition is signed off as
``sova_partition_lp``, with its own design file
(``designs/sova_partition_lp.json``), whose flow configuration
``flow/sova_partition_lp.tcl`` holds the settings that differ, by stage:

- Synthesis inserts a clock gate (``sg13g2_slgcp_1``) on each bank of 8 flops
  or more that shares an enable, with the gate's test enable on
  ``test_mode``, so that every flop shifts in scan. At placement each gate's
  flops are split by place into clusters of 8, each behind its own copy of
  the gate.
- The cells that face the pins take release 1.3's masters and places from
  release 1.3's final database (``scripts/pin_cells.tcl``): the delay cells
  and port buffer of each signal port, and the register behind them. They are
  fixed and kept out of repair, and each scan chain starts and ends on
  release 1.3's flops. The other registers within three cells of a port
  keep release 1.3's places too, and each output register is followed in
  its chain by the flop that followed it in release 1.3.
- Three inputs whose paths reach logic that repair may change (``rst_n``,
  ``window_start`` and ``smp_bus_valid``) get a port budget once the tree is
  built: their input arrival moves later by release 1.3's setup slack
  through the port less 0.05 ns, so that repair takes any greater loss as a
  miss.
- The nets of each pin chain, from the pin through its delay cells and port
  buffer, are routed within release 1.3's global route guides where those
  guides reach every pin of the net. The ports' diodes are fixed at release
  1.3's places before the global route's legalization. After the first
  detailed route, each such net whose pins are release 1.3's takes release
  1.3's routed wire; the nets within spacing of a copied wire are routed
  again around it, in a session of its own (``flow/pin_wires.tcl``). While
  they are, and while the ECO routes the nets that it changed, the tracks
  beside the copied wires' long runs on Metal3 to Metal5 are blocked where
  release 1.3 had no other wire on them; the blockages go before the ECO
  writes its database.
- Hold repair leaves out the output ports that a register reaches through
  held cells alone, by a false path for hold that holds only while repair
  runs: repair could change nothing there but the register's output net,
  which carries its other loads as well.
- The reset's port budget bounds its loss but not its gain: in the ECO a
  delay cell behind the reset's port buffer takes back the reset tree's gain
  at the slow corner, so that recovery and removal through ``rst_n`` both
  stay near release 1.3's.
- The clock tree is built of ``sg13g2_buf_8`` with repeaters 300 um apart,
  and two more ``sg13g2_buf_8`` behind the clock pin bring the flops' clock
  back to release 1.3's latency. The tree builder keeps its buffers under
  each clock gate, since the gate alone cannot drive 8 flops within the slew
  limit.
- A RAM's clock pin joins only a leaf of the tree that the clock pin reaches
  through buffers alone (``scripts/check_ram_clock.py`` checks the final
  netlist).

The cell keeps the name ``sova_partition``, and its outline, pins, pin order,
macro places and supply grid are release 1.3's. The block that uses it,
``weever_demod_lp``, is release 1.3's changed top read again from its DEF over
the new abstract (``flow/block_lp.tcl``) and streamed with the new
partition's GDS. Its ``[frozen]`` table holds every layer, the placement and
the clock tree against release 1.3's changed top, with no cell added,
removed, moved or resized and no net rerouted.
