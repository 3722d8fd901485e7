t01: top placement
==================

The top runs from synthesis through floorplan, grid and timing-driven
global placement with ``make top-place`` on 8 threads, reading each
partition as its abstract LEF and the Liberty views written from run p02.

Three placements led to t01. The first met -0.155 ns but left the recorder
stages far from the edges. Holding the input registers and both recorder
stages at their pins gave -2.17 ns and then -7.6 ns, and the picture showed
logic spread into the south channel and the end strips beside the
partitions, with long wires on the interpolator and derotator multiplier
paths. Blocking those areas and raising the placement density to 0.7 gave
t01. That run changed two things at once, so the cause is the one seen in
the picture, not one measured alone.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ns)
   * - free edge registers
     - -0.155
   * - edge registers held, strips open
     - -2.17, then -7.6
   * - strips and south channel blocked, density 0.7 (t01)
     - -0.418

The worst path of t01 starts at
``u_front_end.u_timing_loop_filter.spacing[1]``, runs through about 4.4 ns
of adder and exclusive-or logic and a six-buffer fanout tree (1.6 ns), and
ends on ``g_interpolator[3].u_interpolator.tap_ahead[28]`` after a 0.18 pF
wire. The spacing feeds five interpolators' tap selection, so the next step
is to register its fanout copies near each interpolator, which the timing
loop's delay budget allows only if the specification's loop delay is kept.

Not yet checked: hold (-0.19 ns at the fast corner on the reorder RAM write
address, before hold repair), the top's scan chains (not stitched), pin
access to the partition abstract, and global routing.
