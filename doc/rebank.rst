Weever-DEMOD traceback rebank
=============================

Each ``sova_partition`` keeps the survivor words of two windows in a
traceback ping-pong. The *Weever-DEMOD specification* planned it as one
two-port RM_IHPSG13_2P_1024x32_c2_bm_bist. The memory release withdrew that
macro, so each partition now holds two single-port
RM_IHPSG13_1P_512x32_c2_bm_bist, one for each half of the ping-pong. Section
*Memories and the rebank* of the specification states the change.

These notes show how the planned memory maps onto the two macros, where the
eight macros stand in the partitions and on the die, and how the latency
compares with the specification's 867 cycles.

``scripts/rebank_map.py`` writes every table below. It reads the RTL, asks
OpenROAD for the macros' places in the routed databases, reads the sign-off
reports and runs ``scripts/check_latency.py``. Each table names the run that
its figures come from.

Address map
-----------

The planned memory took a 10-bit address made of the window parity and the
step. The parity now picks the macro, and the step is the macro's address.

.. include:: rebank_tables.rst
   :start-after: .. address start
   :end-before: .. address end

Half select
-----------

The write and the read each carry their own half, so the two macros are
driven separately. Each macro's read data goes to its own register bank at
the RAM pins. The half of the read travels beside it and picks one of the two
words after those registers.

.. include:: rebank_tables.rst
   :start-after: .. select start
   :end-before: .. select end

The multiplexer at the pin registers is the stage that the rebank adds to the
read path. It is a continuous assignment ahead of the registers of the
reliability unit's first stage. It adds a level of logic to that stage and no
cycle to the pipeline.

Ping-pong schedule
------------------

Window *j* of a partition is written to half *j* mod 2 during its ACS. Its
traceback reads it back while the ACS of window *j* + 1 writes the other
half. The table counts cycles at full rate from the cycle *c* in which the
first bus word of window *j* is in the partition input register, as section
*Latency* of the specification does.

.. include:: rebank_tables.rst
   :start-after: .. schedule start
   :end-before: .. schedule end

- No half is written and read in the same cycle, so one port is enough.
- The traceback of window *j* - 1 ends 128 cycles before window *j* + 1
  starts to write the same half.
- With gaps in the input or at a lower rate, an ACS only takes longer. A
  traceback still starts at the end of its own window's ACS, and the next
  write to its half waits for the whole ACS of the window between, at least
  512 cycles. The traceback reads its last step 385 cycles after the last
  ACS step of its window.

Macro placement
---------------

The routed partition gives each macro's place in the partition's own frame.
The top's database gives each partition's place and orientation on the die.
The macro's box is turned by the partition's orientation and moved with the
partition, and the two orientations compose. A place is the lower-left
corner of the placed box, as in DEF.

.. include:: rebank_tables.rst
   :start-after: .. placement start
   :end-before: .. placement end

In the partition's own frame, half 0 stands at the top edge in R0 and half 1
under it at the bottom edge in MX. These are traceback RAMs 0 and 1 of the
floorplan in the specification. The mirrored copies carry the pair with
them, so it stays at the outer end of every partition.

Latency
-------

The specification derives 867 cycles with the planned memory, which reads in
one cycle into a register at its pins. The single-port macro reads the same
way, and the half select adds no register, so the derivation holds as it
stands. Three measurements are compared with it.

- The top's sign-off bench on the RTL, from its report.
- The sign-off gate-level simulation of the top's final netlist. Its report
  gives a pass or a fail for each simulation and no latency figure, so the
  table says so.
- ``scripts/check_latency.py`` at ``MF_TAPS`` 6, 8 and 10, on the sources of
  the named commit.

The partition's own bench cannot see a sample's way through the front end,
so it measures the partition's share instead: from *c*, the cycle with a
window's first bus word in the partition input register, to the window's
first soft bit (step 383) in the partition output register. The
specification's latency table gives c + 14 + 515 + (511 - 383) + 3 = 660
cycles. The bench fails a run in which any window whose 256 words come in
consecutive cycles misses that cycle, and prints the delay of the first
such window.

.. include:: rebank_tables.rst
   :start-after: .. latency start
   :end-before: .. latency end

Since the report leaves the gate-level latency out, the script also reads the
workload logs of those simulations. It reads the top's with
``scripts/check_latency.py --log`` and the partition's window delay from its
own bench's lines. It takes only logs that the run wrote between its start
and its report. The top's run simulates the top's final netlist around the
partitions' RTL, and the partition's run simulates the partition's final
netlist at its own pins.

.. include:: rebank_tables.rst
   :start-after: .. gates start
   :end-before: .. gates end

Withdrawn macro
---------------

``scripts/check_withdrawn.sh`` looks for RM_IHPSG13_2P_1024x32_c2_bm_bist in
a Verilog netlist or among the components of a DEF. It fails on a file that
is missing, cut short or of another format. It also fails on a file with no
SRAM at all, where its patterns would have found nothing to count.

``make withdrawn`` runs it over the synthesized, placed, final and hand-off
netlists of both levels as they stand, without rebuilding any stage. The
top's netlists hold the partitions as black boxes, so the traceback macros
are checked in the partition's netlists.

The table ties a netlist to a run where the sign-off recorded it. A
synthesized netlist is tied by the hash in the report, and a final or
hand-off netlist by the copy that the sign-off took. The sign-off never
records a placed DEF.

.. include:: rebank_tables.rst
   :start-after: .. withdrawn start
   :end-before: .. withdrawn end

Regenerating the tables
-----------------------

The tables are generated again after a new sign-off of either level::

   python3 scripts/rebank_map.py --partition-run rel4 --top-run rel4

The script needs OpenROAD, Verilator, git and both sign-off reports. It
writes nothing when a report, log, netlist or tool is missing, when no
database of a level can be read, or when it cannot read a line of a tool's
output. When a level's final database is
missing, does not load or is not the one its report signed, the script reads
the copy that the sign-off took. Failing that, it reads the final database as
it stands or, for the top, the placed database and then the floorplan, and
the table names the database it read. When a measurement misses the
specification, it writes the tables and exits with an error.
