Weever-DEMOD interface
======================

``weever_demod`` takes four complex samples a cycle on its west edge and
delivers two soft bits a cycle on its east edge. Its registers are reached
through an APB3 slave on ``pclk``, while the registers themselves live in the
``clk`` domain. Four copies of the hardened partition ``sova_partition``
decode the windows. This note gives what is seen at the ports and registers
of both levels, and the outcome wherever two requests can meet on one
address or resource. Cycle numbers follow *Weever-DEMOD specification*,
section "Cycle convention".

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     -
     - north
     - core clock
   * - ``rst_n``
     - in
     -
     - north
     - core reset, low active, asynchronous assertion
   * - ``pclk``
     - in
     -
     - north
     - APB clock, asynchronous to ``clk``
   * - ``presetn``
     - in
     -
     - north
     - APB reset, low active, asynchronous assertion
   * - ``smp_data[63:0]``
     - in
     - ``clk``
     - west
     - four complex 8-bit samples, lane *k* in bits 16k+15 to 16k, lane 0
       earliest, I in the low byte
   * - ``smp_valid``
     - in
     - ``clk``
     - west
     - ``smp_data`` carries samples in this cycle
   * - ``rec_in_data[127:0]``
     - in
     - ``clk``
     - west
     - recorder bus word
   * - ``rec_in_valid``
     - in
     - ``clk``
     - west
     - recorder bus valid
   * - ``soft_data[11:0]``
     - out
     - ``clk``
     - east
     - two 6-bit soft bits, the earlier in bits 5 to 0
   * - ``soft_valid``
     - out
     - ``clk``
     - east
     - ``soft_data`` carries soft bits in this cycle
   * - ``rec_out_data[127:0]``
     - out
     - ``clk``
     - east
     - recorder bus word, two cycles after it entered
   * - ``rec_out_valid``
     - out
     - ``clk``
     - east
     - recorder bus valid, two cycles after it entered
   * - ``apb_psel``
     - in
     - ``pclk``
     - north
     - transfer requested, high from the setup phase to the end of the
       access phase
   * - ``apb_penable``
     - in
     - ``pclk``
     - north
     - access phase, which the slave does not read (see "APB transfers")
   * - ``apb_pwrite``
     - in
     - ``pclk``
     - north
     - 1 for a write, 0 for a read
   * - ``apb_paddr[11:0]``
     - in
     - ``pclk``
     - north
     - byte address
   * - ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - north
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - ``pclk``
     - north
     - read data while ``apb_pready`` is high, 0 in every other cycle and
       for a write
   * - ``apb_pready``
     - out
     - ``pclk``
     - north
     - transfer complete, high for one cycle, registered
   * - ``apb_pslverr``
     - out
     - ``pclk``
     - north
     - transfer failed, valid while ``apb_pready`` is high, 0 in every
       other cycle
   * - ``scan_en``
     - in
     -
     - west
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     -
     - west
     - opens every clock gate and takes each reset straight from its pin,
       low in functional mode
   * - ``scan_in[8:0]``
     - in
     -
     - west
     - scan chain inputs, chains 0 to 7 on ``clk`` and chain 8 on ``pclk``
   * - ``scan_out[8:0]``
     - out
     -
     - east
     - scan chain outputs

The flow stitches chain 8 through the ``pclk`` flops and the top's own
segment onto chains 0 to 7. In the RTL, ``scan_in[8]`` is therefore left
open and ``scan_out[8]`` is tied low.

Samples and soft bits
---------------------

- A cycle with ``smp_valid`` high delivers four samples. Cycles with
  ``smp_valid`` low carry nothing and may come anywhere.
- ``soft_data`` is meaningful only with ``soft_valid`` high. Soft bits leave
  in stream order, starting with bit 0 of the first window, two a cycle.
  There is no back-pressure.
- A soft bit is 6-bit two's complement, from -31 to +31. Its sign gives the
  bit (positive for 1) and its magnitude the reliability.
- At full rate with no gap, bit *b*'s soft bit is on ``soft_data`` exactly 867
  cycles after the cycle that carries its first sample on ``smp_data``.
- ``rec_out_data`` and ``rec_out_valid`` in cycle *t* + 2 equal
  ``rec_in_data`` and ``rec_in_valid`` in cycle *t*.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - the top's synchronized core reset. It clears every partition
       register asynchronously, so a reset with no ``clk`` edge in it
       leaves the partition as a longer one does, and every output reads 0
       while it is low
   * - ``smp_bus_data[63:0]``
     - in
     - the distributor's broadcast bus word, four samples, lane 0 earliest
   * - ``smp_bus_valid``
     - in
     - bus word valid
   * - ``window_start``
     - in
     - high with the first bus word of this partition's next window
   * - ``cfg_wr``
     - in
     - coefficient write
   * - ``cfg_addr[4:0]``
     - in
     - coefficient address, {pulse, tap}
   * - ``cfg_wdata[7:0]``
     - in
     - coefficient write data
   * - ``cfg_rdata[7:0]``
     - out
     - coefficient at ``cfg_addr``, two cycles later (registered at both
       edges), 0 for a tap of ``MF_TAPS`` or above
   * - ``soft_bit[5:0]``
     - out
     - soft bits of steps 383 down to 128, one a cycle
   * - ``soft_valid``
     - out
     - ``soft_bit`` valid
   * - ``soft_last``
     - out
     - high with the soft bit of step 128, the window's first decoded bit
   * - ``scan_en``, ``test_mode``
     - in
     - scan, as at the top
   * - ``scan_in[7:0]``
     - in
     - eight ``clk`` chains
   * - ``scan_out[7:0]``
     - out
     - eight ``clk`` chains

A partition captures 256 valid bus words from the one that comes with
``window_start``. Its next ``window_start`` comes at least 512 valid words
later. Every partition input and output is registered at the partition
edge.

Registers
---------

Every register lives in the ``clk`` domain. Addresses are byte addresses of
32-bit words. Bits not listed read 0 and ignore writes. An access to an
address not listed, an unaligned one included, completes with
``apb_pslverr`` and no effect. The reset values that the table gives by
reference are those of the generated package ``weever_coef_pkg``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x57440002
     - identification (0x57440001 in release 1.2)
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x3
     - [0] timing loop enable, [1] carrier loop enable
   * - 0x008
     - ``STATUS``
     - RW1C
     - 0x0
     - [0] overflow, set by a repacker overflow; [1] timing limit and
       [2] carrier limit, set by a clamped loop step (see below); each
       cleared by writing 1. Release 1.2 reads 0 in [2:1].
   * - 0x00C
     - ``TIMING_STEP``
     - RW
     - 0x4000
     - [15:0] nominal strobe spacing, unsigned, 14 fraction bits
   * - 0x010
     - ``LOOP_GAINS``
     - RW
     - see *Weever-DEMOD arithmetic*
     - [3:0] timing proportional, [7:4] timing integral, [11:8] carrier
       proportional, [15:12] carrier integral
   * - 0x014
     - ``TIMING_FREQ``
     - RO
     - 0x0
     - [15:0] timing loop integrator
   * - 0x018
     - ``CARRIER_FREQ``
     - RO
     - 0x0
     - [15:0] carrier NCO frequency word
   * - 0x01C
     - ``WINDOW_COUNT``
     - RO
     - 0x0
     - [15:0] windows delivered, each counted at the edge that puts its
       last soft word on ``soft_data``, wrapping
   * - 0x100 + 4p
     - ``INTERP_COEF[p]``
     - RW
     - see *Weever-DEMOD arithmetic*
     - phase p (0 to 15): [7:0] tap 0, [15:8] tap 1, [23:16] tap 2,
       [31:24] tap 3
   * - 0x400 + 0x100k + 0x40u + 4i
     - ``MF_COEF``
     - RW
     - see *Weever-DEMOD arithmetic*
     - [7:0] tap i (0 to ``MF_TAPS`` - 1) of pulse u (0 or 1). A write goes to
       all four partitions, and a read returns partition k's copy.

An ``MF_COEF`` address with a tap of ``MF_TAPS`` or above (i up to 15) reads
0 and ignores writes, without an error. Addresses 0x480 to 0x4FF and their
copies for the other partitions are not listed. A write to a read-only
register has no effect and no error.

Loop-limit bits
~~~~~~~~~~~~~~~

Release 1.3 adds two sticky bits to ``STATUS``, so that software can tell a
clamped loop integrator from a steady offset. A loop step is a ``clk`` cycle
in which the front end's input register holds a valid word. The timing limit
bit is set by a timing-loop step in which ``CONTROL[0]`` is 1 and the
integrator's update (integrator plus integral term, 25 bits) does not fit
24 bits, so that the integrator takes its limit (0x7FFFFF or 0x800000)
instead. The carrier limit bit is set in the same way by the carrier loop and
``CONTROL[1]``. A step with its loop disabled never sets the bit.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect on ``STATUS[1]`` or ``STATUS[2]``
   * - clamped step in cycle n
     - The loop filter registers the condition at the edge that ends cycle
       n, with the integrator's clamped value. The bit is 1 from the edge
       that ends cycle n+1, exactly two ``clk`` edges after the step's
       cycle begins, and stays 1 until cleared.
   * - write of 1 to the bit
     - Clears it at the edge that loads the write, unless a registered
       clamp condition sets it at the same edge. The set wins.
   * - write of 0, or a write of 1 to the other bits
     - No effect on the bit.
   * - ``rst_n`` low
     - Clears both bits and the registered conditions.

A step in cycle n that drops a sample sets ``STATUS.overflow`` from the edge
that ends cycle n+2, one edge after a limit bit.

A write of ``STATUS`` loads at the same ``clk`` edge, counted from the
transfer, as the one at which a read of ``STATUS`` captures its data. A read
shows the bits as they stand before that edge, so it shows a bit set at an
earlier edge, and a write of 1 at the edge that sets the bit leaves it set.
Release 1.2 has neither bit and reads 0 in ``STATUS[2:1]``, and its ``ID``
reads 0x57440001.

APB transfers
-------------

The slave follows APB3 with one exception, which the master never sees. It
does not read ``apb_penable``, and decides on ``apb_psel`` alone when to take
a transfer. Each transfer still completes only in its access phase.

Normal operation
~~~~~~~~~~~~~~~~

- A transfer starts with a setup phase of one cycle (``apb_psel`` high,
  ``apb_penable`` low) and continues with an access phase (both high) that
  lasts until ``apb_pready`` is sampled high.
- The slave takes a transfer at the first rising ``pclk`` edge that finds
  ``apb_psel`` high while it is serving, has no transfer outstanding and is
  not driving ``apb_pready``. In normal operation this is the edge that ends
  the setup phase. Address, direction and write data are captured there.
- The ``pclk`` side then toggles a request flag. The ``clk`` side sees the
  toggle through three synchronizer stages, performs the access, stores
  the read data and toggles an acknowledge flag. The ``pclk`` side sees the
  acknowledge through three stages and registers ``apb_pready``.
- ``apb_pready`` is high for exactly one cycle, in the access phase. It is
  low in every setup phase and in every cycle with ``apb_psel`` low.
  ``apb_prdata`` and ``apb_pslverr`` are valid in that cycle and 0 in all
  others.
- ``apb_psel`` may stay high from one transfer into the next. The cycle
  after the completing access phase is then the setup phase of the next
  transfer, and the slave takes the new address at its end. Idle cycles
  between transfers are allowed in any number.

Wait states
~~~~~~~~~~~

Whatever the clock ratio, a transfer that reaches the registers has at
least four wait states, since its acknowledge alone crosses three ``pclk``
stages before ``apb_pready`` is registered. At the specified clock periods
the counts are these.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Wait states
     - ``apb_pslverr``
   * - read or write of a listed register, write of ``MF_COEF``, read of
       ``MF_COEF`` at ``MF_TAPS`` or above
     - 6
     - 0
   * - read of ``MF_COEF`` below ``MF_TAPS``
     - 8 or 9
     - 0
   * - address not listed
     - 6
     - 1
   * - taken while the core-reset flag is seen
     - 0
     - 1

A slower ``clk`` adds wait states. At other clock periods the counts are
free, but never below four. A transfer without a setup phase has one
more, and one whose setup phase fell in a reset has more again, since it
waits for the slave to start serving.

One transfer, one answer
~~~~~~~~~~~~~~~~~~~~~~~~

- Only one request is ever outstanding, so two transfers never meet on one
  register. The slave takes no transfer while it waits for an acknowledge
  or drives ``apb_pready``.
- Every transfer is served exactly once and gets exactly one
  ``apb_pready``. No answer is left over for the next transfer, so a
  transfer is never completed at its first edge.
- A transfer completes with ``apb_pslverr`` when its address is not listed,
  when the slave takes it while the core-reset flag is seen, and when the
  flag arrives while it is pending. The last two have no effect, and their
  ``apb_prdata`` is 0. The flag is described under "Resets".

Special cases
~~~~~~~~~~~~~

- A transfer whose setup phase falls while ``presetn`` is low or before the
  slave starts serving is taken at the first edge on which it serves, in the
  access phase, and completes normally. This is why ``apb_penable`` is not
  read.
- A transfer that raises ``apb_psel`` and ``apb_penable`` together, with no
  setup phase, is served in the same way.
- The setup phase must last one cycle, as APB3 requires. The slave cannot
  tell a longer setup phase from an access phase. It would answer inside it
  and then take the same transfer again after each answer.

Resets
------

Each reset is asserted asynchronously and released at the second rising edge
of its own clock after the pin rises. Each must stay low for at least 80 ns,
four ``pclk`` periods and five ``clk`` periods, whichever is longest, while
both clocks run. A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low
     - Samples and recorder words are dropped, ``soft_valid`` and
       ``rec_out_valid`` are low, every ``clk``-domain register returns to
       its reset value, and the ``pclk`` side sees a core-reset flag within
       three ``pclk`` edges.
   * - ``rst_n`` high
     - Samples and recorder words are accepted from the third rising ``clk``
       edge after the pin rises (edges 1 and 2 release the synchronizer).
       That edge's sample is the first sample of bit -128.
   * - APB transfer while the core-reset flag is seen
     - Completes in its first access cycle with ``apb_pslverr`` high and no
       effect. The flag holds from at most three ``pclk`` edges after
       ``rst_n`` falls until at most three ``pclk`` edges after the sixth
       ``clk`` edge that follows its rise. The first transfer taken after the
       flag clears is served normally.
   * - APB transfer pending when ``rst_n`` falls
     - A write's register returns to its reset value. The transfer
       completes within four ``pclk`` edges of the fall, with
       ``apb_pslverr`` and ``apb_prdata`` 0, unless its acknowledge was
       already crossing. It then completes without the error, and a read
       returns the value held before the reset.
   * - ``presetn`` low
     - ``apb_pready`` falls at once, the ``pclk`` side's request and
       acknowledge flags are cleared, and the ``clk`` side sees an APB-reset
       flag through two synchronizer stages, one fewer than the request
       path, so it never takes the cleared request flag for a new request.
       The holding registers keep their contents.
   * - ``presetn`` high
     - The slave takes its first transfer at the sixth rising ``pclk`` edge
       after the pin rises, and ``apb_pready`` is low until then. A
       transfer already waiting at that edge, even one set up while
       ``presetn`` was low, is taken there and completes normally.
   * - APB transfer pending when ``presetn`` falls
     - Gets no answer in the reset. A master that abandons it is never
       answered. One that holds it is served once after the release, and a
       write held in this way may reach its register twice with the same
       data.
   * - A write in flight when ``presetn`` falls
     - Takes effect whole or not at all. The register never holds a mix of
       old and new data.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - register handshake
     - a new transfer while one is outstanding
     - The new transfer waits in its access phase. The slave takes it no
       earlier than the cycle after it answers the first.
   * - ``STATUS.overflow``, ``STATUS`` timing and carrier limit bits
     - a hardware set and a write of 1 in the same ``clk`` cycle
     - The bit stays set. The hardware set wins.
   * - ``MF_COEF`` tap (u, i)
     - writes through the addresses of different partitions k
     - Each write reaches all four partitions in the same cycle, so the
       last write wins everywhere. A read returns partition k's copy.
   * - coefficient bus (``cfg_*``)
     - a coefficient read and a write
     - Never both at once, since only one APB request is outstanding. A read
       holds ``cfg_addr`` until its data is captured.
   * - ``CONTROL``, ``TIMING_STEP``, ``LOOP_GAINS``, ``INTERP_COEF``,
       ``MF_COEF``
     - an APB write and the datapath that uses the value
     - The whole word is loaded at one ``clk`` edge. An ``INTERP_COEF``
       write changes the four taps of one phase together, and an
       ``MF_COEF`` write one tap. While a set of such writes is under way,
       the filters use a mix of old and new words, so they are best written
       before the stream starts.
   * - ``TIMING_FREQ``, ``CARRIER_FREQ``, ``WINDOW_COUNT``, ``STATUS``
     - an APB read and a hardware update
     - The read captures the whole value at one ``clk`` edge, before or
       after the update.
   * - holding registers on the ``pclk`` side
     - ``presetn`` and a ``clk``-side access reading them
     - They have no reset and load only when a transfer is taken, so the
       ``clk`` side never sees them change under it.
   * - window buffer
     - the write and read of one partition
     - Each partition's two halves hold the current and the next window. A
       half is written while the other is read, and the read pointer never
       passes the write pointer, so a word is never read before it is
       written in its window.
   * - traceback halves
     - the ACS writes and traceback reads of one partition
     - Window *j* of a partition writes half *j* mod 2 during its ACS and
       reads it during its traceback, which ends at least 128 cycles before
       window *j*\ +2 writes it. A half is never written and read in the
       same cycle.
   * - reorder slots
     - partitions writing and the output reading
     - Even windows go to reorder RAM A and odd windows to RAM B, window *w*
       in slot (*w* >> 1) mod 4. A slot is written by one partition at a
       time and read only once its window is complete, so a read never meets
       a write on one word.
