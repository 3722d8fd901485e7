Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slack is at the slow corner with 5% derates and the 255 ps setup
uncertainty, on ideal clocks before the clock tree. Hold is at the fast
corner. Overflow is the placer's estimate (share of overflowed tiles); no
global route has been run yet. A dash means the stage did not produce the
figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - p01
     - ``sova_partition``, ``MF_TAPS`` 8, 1,840 x 840 um
     - global placement
     - +0.748
     - 0
     - not reported
     - 6.5% of tiles
     - -
     - 834,207 (54%)
     - *p01 and p02: partition placement*
   * - p02
     - ``sova_partition``, ``MF_TAPS`` 6, 1,840 x 768 um
     - global placement
     - +0.716
     - 0
     - -0.303 (no hold repair yet)
     - 7.4% of tiles
     - -
     - 754,820 (54.2%)
     - *p01 and p02: partition placement*
   * - m01
     - both levels, sign-off ``mutants``
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - *m01 and m02: mutants* (top 24/30, partition 22/30)
   * - m02
     - both levels, sign-off ``mutants``, bench with 12 runs
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - *m01 and m02: mutants* (top 24/30, partition 22/30)
   * - c01
     - both levels, sign-off ``coverage``, bench with 12 runs
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - lines 99.5% and branches 99.1% (top), 99.4% and 99.2% (partition)
   * - t01
     - ``weever_demod``, 3,830.40 x 1,927.80 um, partitions by their placed views
     - global placement
     - -0.418
     - -1.034
     - -0.19 (no hold repair yet)
     - not reported
     - -
     - own area 56.4% after placement
     - *t01: top placement*
