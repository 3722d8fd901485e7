Weever-DEMOD interface
======================

This document gives what is seen at the ports and registers of
``weever_demod`` and of its partition ``sova_partition``, with the outcome
wherever two requests can meet on one address or resource. Cycle numbers
follow the convention of *Weever-DEMOD specification*.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``clk``, ``rst_n``
     - in
     -
     - north
     - core clock, core reset (low)
   * - ``pclk``, ``presetn``
     - in
     -
     - north
     - APB clock, APB reset (low)
   * - ``smp_data[63:0]``, ``smp_valid``
     - in
     - ``clk``
     - west
     - four complex 8-bit samples a cycle, lane 0 earliest, I in the low byte
   * - ``rec_in_data[127:0]``, ``rec_in_valid``
     - in
     - ``clk``
     - west
     - recorder bus in
   * - ``soft_data[11:0]``, ``soft_valid``
     - out
     - ``clk``
     - east
     - two soft bits, the earlier in bits 5 to 0
   * - ``rec_out_data[127:0]``, ``rec_out_valid``
     - out
     - ``clk``
     - east
     - recorder bus out, exactly two cycles after it entered
   * - ``apb_*``
     - both
     - ``pclk``
     - north
     - APB3 slave, 12-bit address, 32-bit data
   * - ``scan_en``, ``test_mode``, ``scan_in[8:0]``
     - in
     -
     - west
     - scan; held low in functional mode
   * - ``scan_out[8:0]``
     - out
     -
     - east
     - scan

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
   * - ``clk``, ``rst_n``
     - in
     - core clock; the top's synchronized core reset
   * - ``smp_bus_data[63:0]``, ``smp_bus_valid``
     - in
     - the distributor's broadcast bus word
   * - ``window_start``
     - in
     - high with the first bus word of this partition's next window
   * - ``cfg_wr``, ``cfg_addr[4:0]``, ``cfg_wdata[7:0]``
     - in
     - coefficient write; ``cfg_addr`` is {pulse, tap}
   * - ``cfg_rdata[7:0]``
     - out
     - coefficient at ``cfg_addr``, two cycles later (registered at both edges)
   * - ``soft_bit[5:0]``, ``soft_valid``, ``soft_last``
     - out
     - soft bits of steps 383 down to 128, one a cycle; ``soft_last`` with
       step 128
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - both
     - scan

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
     - 0x57440001
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x3
     - [0] timing loop enable, [1] carrier loop enable
   * - 0x008
     - ``STATUS``
     - RW1C
     - 0x0
     - [0] overflow, set by a repacker overflow, cleared by writing 1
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
     - [15:0] windows delivered, wrapping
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
     - [7:0] tap i (0 to ``MF_TAPS`` - 1) of pulse u (0 or 1); a write goes to
       all four partitions, a read returns partition k's copy

An ``MF_COEF`` address with a tap of ``MF_TAPS`` or above reads 0 and
ignores writes, without an error. A write to a read-only register has no
effect and no error.

APB transfers
-------------

The slave follows APB3. Every transfer takes at least one wait state,
because the registers live in the ``clk`` domain.

- The ``pclk`` side captures address, direction and write data in holding
  registers that have no reset and load only when a request is issued. It
  then toggles a request flag. The ``clk`` side sees the toggle through
  three synchronizer stages, performs the access in one cycle, stores the
  read data and toggles an acknowledge flag. The ``pclk`` side sees the
  acknowledge through three stages and completes the transfer with
  ``apb_pready`` high.
- The slave answers ``apb_psel`` with ``apb_penable`` even when it missed the
  setup phase, so a transfer that starts right after a reset completes.
- Only one request is ever outstanding, so two accesses never meet on one
  register. A register write from APB and a status update in the same
  ``clk`` cycle both take effect: a ``STATUS`` bit set by hardware in the
  cycle that a write of 1 clears it stays set.

Resets
------

Each reset is asserted asynchronously and released at the second rising edge
of its own clock after the pin rises. Both must stay low for at least 80 ns
with both clocks running. A reset of one domain alone does the following.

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
   * - APB access while the core-reset flag is seen
     - Completes at once with ``apb_pslverr`` high and no effect. The flag
       holds from at most three ``pclk`` edges after ``rst_n`` falls until
       at most three ``pclk`` edges after the sixth ``clk`` edge that
       follows its rise. An APB transfer pending when the flag arrives
       completes with ``apb_pslverr`` and no read data.
   * - ``presetn`` low
     - ``apb_pready`` is low, the ``pclk`` side's request and acknowledge
       flags are cleared, and the ``clk`` side sees an APB-reset flag through
       two synchronizer stages, one fewer than the request path, so it never
       takes the cleared request flag for a new request. The holding
       registers keep their contents.
   * - ``presetn`` high
     - ``apb_pready`` stays low until the sixth rising ``pclk`` edge after
       the pin rises. A transfer in progress at that edge is then served.
   * - A write in flight when ``presetn`` falls
     - Takes effect whole or not at all. The register never holds a mix of
       old and new data.
   * - A write in flight when ``rst_n`` falls
     - The register returns to its reset value. The transfer completes with
       ``apb_pslverr``.

Shared resources
----------------

- Window buffer: each partition's two halves hold the current and the next
  window. A half is written while the other is read, and the read pointer
  never passes the write pointer, so a word is never read before it is
  written in its window.
- Traceback halves: window *j* of a partition writes half *j* mod 2 during
  its ACS and reads it during its traceback, which ends at least 128 cycles
  before window *j*+2 writes it. A half is never written and read in the
  same cycle.
- Reorder slots: even windows go to reorder RAM A and odd windows to RAM B,
  window *w* in slot (*w* >> 1) mod 4. A slot is written by one partition at
  a time and read only once its window is complete, so a read never meets a
  write on one word.
