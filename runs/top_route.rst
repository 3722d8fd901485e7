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
