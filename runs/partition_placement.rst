p01 and p02: partition placement
================================

Both runs take ``sova_partition`` from synthesis through scan replacement,
floorplan, grid, timing-driven global placement and ``repair_design`` with
``make place`` on 8 threads. Run p01 used ``MF_TAPS`` 8 and p02 the chosen 6.

p01 placed 29,368 cells (23,547 without ABC's buffers) in a 1,840 x 840 um
outline and met setup with +0.748 ns. The trial synthesis at 6, 8 and 10
taps gave 18,732, 23,547 and 27,599 cells, so ``MF_TAPS`` moved to 6, the
nearest to the 16,000-cell estimate, and the outline was derived again
(section Floorplan of the specification).

p02, from the placement log::

    [INFO GPL-0106] Timing-driven: worst slack 8.70195e-10
    worst slack max 0.716
    tns max 0.000
    Design area 754820 um^2 54% utilization.

The worst setup path is the reset recovery from ``rst_n`` into the window
buffer's pin registers (+1.18 ns with the port budget of 4.0 ns), and the
worst data path is the window RAM read into its pin register (+0.88 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - p01
     - p02
   * - Cells (ABC buffers aside)
     - 23,547
     - 18,732
   * - Outline (um)
     - 1,840 x 840
     - 1,840 x 768
   * - Utilization after placement
     - 54%
     - 54.2%
   * - WNS / TNS (ns)
     - +0.748 / 0
     - +0.716 / 0
   * - Overflowed tiles (placer estimate)
     - 6.5%
     - 7.4%

Not yet checked: hold is -0.303 ns at the fast corner because hold repair
waits for the clock tree, and the placer's congestion estimate of about 7%
overflowed tiles has not been confirmed or cleared by a global route. The
logic sits in the band under the window RAMs with the cells packed towards
the pin corner, which the picture in ``doc/images`` shows.
