rel1 to rel13: release runs
===========================

A release run is ``make signoff`` in a clean clone with an empty build
folder. It rebuilds both levels to GDS and hand-off views, runs ``signoff run
--release`` at the partition (beside the top's build) and then at the top,
and the project's own checks. The layout stages run at 8 threads for the
partition and 7 for the top, the counts of r06 and t08.

rel1: refused
-------------

Commit ``27d199b``. The partition rebuilt in 938 s with a final DEF and
timing views identical to r06's. Its sign-off stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since ``scripts/signoff.sh`` passed ``--record`` with ``--release``. The
run was stopped during the top's detailed route, t09's figures recorded with
``signoff run signoff/weever_demod.toml --only slack --record`` (setup
+0.334 ns, hold +0.124 ns), and ``--record`` taken out of the script.

rel2: design check
------------------

Commit ``c942b7f``. The partition rebuilt in 995 s, again equal to r06, and
its sign-off failed the design check::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/runs: 13 runs (at most 12)

The ``levels`` case had been added as a run of its own. It now runs in one
run with ``noisy`` and ``blend`` (commit ``26a1101``), and both levels pass
``--only lock,design,bench``. The lock check of rel2 found no locked limits
to compare (``N/A lock``), so rel3 runs from a clone where it finds them.
rel2 was stopped in the top's build.

rel3: the release run
---------------------

Commit ``26a1101``, ``make signoff`` in a clean clone with an empty build
folder, 6,643 s of wall time (``14 passed, 2 failed``). Both levels rebuilt
to layouts identical to the signed-off ones: the partition's final DEF and
timing views equal r06's, and the top's placed and final DEF equal those of
t08 and t09.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - partition to GDS and views
     - passed
     - 1,065
   * - top to GDS and views
     - passed
     - 3,968
   * - hand-off views and read-back (20 sessions)
     - passed
     - 216
   * - ``signoff run signoff/sova_partition.toml --release``
     - SIGNOFF FAIL, 29 passed, mutants failed
     - 796
   * - ``signoff run signoff/weever_demod.toml --release``
     - SIGNOFF FAIL, 30 passed, levels failed
     - 1,196
   * - scan shift, partition and top
     - 8 of 8 and 9 of 9 chains pass (1,833 and 10,984 flops)
     - 10 and 477
   * - withdrawn macro, 8 netlists
     - passed
     - 1
   * - DLY pins, both final netlists
     - passed
     - 1
   * - four-state reset
     - 908,463 checks over 1,409 cycles, no unknown control value
     - 7
   * - latency at 6, 8 and 10 taps
     - 867 cycles, all 2,176 soft words on time
     - 168
   * - physical report, both levels, slow and fast
     - passed, top own area 61.0%
     - 16 to 53
   * - flat timing, sign-off's parasitics
     - passed
     - 198

The partition's sign-off failed only on mutants::

    FAIL  mutants      1 of 2 items passed, 793 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent)
    SIGNOFF FAIL sova_partition (not signed off): 29 passed; failed: mutants

The ``levels`` case caught the reliability compare's mutant, and the five
survivors are those that r06c explains: four lost resets that the top's
reset synchronizer flushes, and a compare that needs a metric difference of
512 where the branch metrics bound it to 383. The top passed every check of
its own, and failed ``levels`` because the partition's report says FAIL::

    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    FAIL  levels       0 of 1 items passed, 0 s
            fail sova_partition: build/signoff/sova_partition/report.json says FAIL
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL weever_demod (not signed off): 30 passed; failed: levels

Flat timing of both levels on the sign-off runs' netlists and parasitics::

    mode   corner     setup  setup TNS      hold  failing ends
    func   slow      0.053      0.000     0.254       0
    func   fast      2.877      0.000     0.070       0
    shift  slow     15.684      0.000     0.254       0
    shift  fast     18.455      0.000     0.070       0
    flat_timing: PASS, setup and hold met in all 4 sessions

The hand-off check gave, for each level's own netlist and parasitics
(``slacks.txt``, in ns)::

    sova_partition func slow setup 0.653 hold 0.254
    sova_partition func fast setup 2.603 hold 0.055
    weever_demod   func slow setup 0.053 hold 0.335
    weever_demod   func fast setup 2.995 hold 0.122

``runs/rel3_handoff_manifest.txt`` is the run's manifest of the hand-off
views, with each file's sha256 and size. The tables of the rebank notes were
regenerated from this run's databases and sign-off reports.

The release was not made: the partition's mutants stood under the release
bar.

rel4: the record of the top's power
-----------------------------------

Commit ``7189371``, after the partition's main bench became its own
(``sova_partition_tb``, m05 in ``runs/mutants.rst``, and r06d).
``make signoff`` in a clean clone took 6,449 s (``15 passed, 1 failed``).
The partition's final DEF, timing views and the top's placed and final DEF
equal rel3's. The partition passed with the release bars::

    PASS  mutants      2 of 2 items passed, 534 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sova_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top failed only the record::

    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 195.41, recorded as 172.78 (within 3.46)
    SIGNOFF FAIL weever_demod (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The top counts each partition at the power of the partition's own sign-off
run, which is now 35.0 mW from its own bench (29.4 mW from the top's bench
before), and 4 x 5.65 mW is the whole rise. ``signoff run
signoff/weever_demod.toml --only power --record`` on t09 gave 195.41 mW,
and ``runs/signoff.csv`` was committed as ``258fc44``. The hand-off views
equal rel3's but for the GDS and SPEF files: the SPEF differ only in their
date line, and ``strmcmp`` finds both levels' GDS equal to rel3's.

rel5: the release
-----------------

Commit ``258fc44``, ``make signoff`` in a clean clone with an empty build
folder, 6,424 s of wall time (``16 passed, 0 failed``). The partition's final
DEF and the top's placed and final DEF equal rel4's, so the layouts are
still those of r06 and t09.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - partition to GDS and views
     - passed
     - 1,097
   * - top to GDS and views
     - passed
     - 3,636
   * - hand-off views and read-back (20 sessions)
     - passed
     - 260
   * - partition sign-off with the release bars (beside the top's build)
     - SIGNOFF PASS, 30 checks
     - 502
   * - top sign-off with the release bars
     - SIGNOFF PASS, 31 checks
     - 1,226
   * - scan shift, partition and top
     - passed (8 of 8 and 9 of 9 chains)
     - 14 and 519
   * - withdrawn macro, DLY pins, four-state reset, latency at 6, 8 and 10
       taps, physical report at both corners
     - passed
     - 1 to 174 each
   * - flat timing
     - passed
     - 205

The partition::

    PASS  bench        14 of 14 items passed, 98 s
    PASS  lvs          11 of 11 items passed, 365 s
    PASS  drc          3 of 3 items passed, 451 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 500 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sova_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top::

    PASS  bench        16 of 16 items passed, 39 s
    PASS  mutants      2 of 2 items passed, 1138 s
    PASS  lvs          11 of 11 items passed, 1195 s
    PASS  drc          3 of 3 items passed, 1216 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS weever_demod: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sova_partition``
     - ``weever_demod``
   * - Setup, slow corner (ns)
     - +0.667
     - +0.334
   * - Hold, fast corner (ns)
     - +0.090
     - +0.124
   * - Power (mW)
     - 35.0
     - 195.4
   * - Static IR drop
     - 0.090% (1.1 mV)
     - 0.236% (2.8 mV)
   * - Coverage, lines and branches
     - 100% and 100%
     - 99.5% and 99.1%
   * - Mutants, all and control
     - 28 of 30 and 18 of 20
     - 27 of 30 and 18 of 20
   * - Clock latency and skew (ns)
     - 1.485 and 0.158
     - 2.411 and 0.299
   * - Logic cells (placed)
     - 18,726 (22,082)
     - 47,762 (59,562)

Flat timing of both levels on the sign-off runs' netlists and parasitics
gave rel3's figures::

    mode   corner     setup  setup TNS      hold  failing ends
    func   slow      0.053      0.000     0.254       0
    func   fast      2.877      0.000     0.070       0
    shift  slow     15.684      0.000     0.254       0
    shift  fast     18.455      0.000     0.070       0
    flat_timing: PASS, setup and hold met in all 4 sessions

``runs/rel5_handoff_manifest.txt`` lists the hand-off views with each file's
sha256 and size. The tables of the rebank notes were regenerated from this
run. Release 1.0 is commit ``2483156``, which records this run and differs
from ``258fc44`` only in records and documents. It carries no tag.

The kit's extra DRC rules, which a release above 10,000 cells leaves out,
ran on the partition's released layout in r06d (equal to r06) and passed.
At the top they ran only on t08f, and the released top is t09, which
differs from t08f by its ECO, so they never ran on 1.0's released top.

rel6: lock not compared
-----------------------

Commit ``bb87780``, ``make signoff`` in a clean clone with an empty build
folder, made in a folder where the sign-off command finds no locked limits.
The partition rebuilt in 1,000 s with a final DEF, netlist and timing views
identical to r07's. Its sign-off with the release bars passed every check
that ran, but the lock check found no locked limits to compare
(``N/A lock``)::

    SIGNOFF PASS sova_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

A release must compare the locked limits, so the run was stopped in the
top's build and rel7 made from a clone that finds them, as rel3 was.

rel7: release 1.1
-----------------

Commit ``bb87780``, ``make signoff`` in a clean clone with an empty build
folder, 5,785 s of wall time (``16 passed, 0 failed``). Both levels rebuilt
to the layouts of r07 and t10. The partition's final DEF, netlist, abstract
and timing views are byte for byte those of r07, and the top's placed DEF,
final DEF, netlist, abstract and timing views those of t10. ``strmcmp``
finds both levels' GDS equal to r07's and t10's, and fails when handed a
DEF instead. So the kit's extra DRC rules, which a release above 10,000
cells leaves out, passed on 1.1's released GDS at both levels in r07 and
t10.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - partition to GDS and views
     - passed
     - 996
   * - top to GDS and views
     - passed
     - 3,391
   * - hand-off views and read-back (28 sessions)
     - passed
     - 279
   * - partition sign-off with the release bars (beside the top's build)
     - SIGNOFF PASS, 30 checks
     - 578
   * - top sign-off with the release bars
     - SIGNOFF PASS, 31 checks
     - 944
   * - scan shift, partition and top
     - passed (8 of 8 and 9 of 9 chains)
     - 9 and 351
   * - withdrawn macro, DLY pins, four-state reset, latency at 6, 8 and 10
       taps, physical report at both corners
     - passed
     - 1 to 138 each
   * - flat timing
     - passed
     - 174

The partition::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        14 of 14 items passed, 142 s
    PASS  drc          3 of 3 items passed, 495 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          11 of 11 items passed, 503 s
    PASS  mutants      2 of 2 items passed, 575 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sova_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 55 s
    PASS  lvs          11 of 11 items passed, 820 s
    PASS  drc          3 of 3 items passed, 894 s
    PASS  mutants      2 of 2 items passed, 937 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS weever_demod: 31 passed; not applicable: frozen, rebuilt, faults

Every sign-off figure of rel7 equals that of r07 and t10 except the RTL
simulation's time.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sova_partition``
     - ``weever_demod``
   * - Setup, slow corner (ns)
     - +0.700
     - +0.223
   * - Hold, fast corner (ns)
     - +0.070
     - +0.100
   * - ``scan_en`` in shift, setup (slow) (ns)
     - +17.030
     - +1.988
   * - Power (mW)
     - 35.2
     - 197.0
   * - Static IR drop
     - 0.152% (1.8 mV)
     - 0.250% (3.0 mV)
   * - Coverage, lines and branches
     - 100% and 100%
     - 99.5% and 99.1%
   * - Mutants, all and control
     - 28 of 30 and 18 of 20
     - 27 of 30 and 18 of 20
   * - Clock latency and skew (ns)
     - 1.491 and 0.153
     - 2.434 and 0.375
   * - Logic cells (placed)
     - 18,726 (22,311)
     - 47,762 (60,269)
   * - Utilization, with and without spares
     - 56.5% and 56.1% of the core
     - 61.7% and 60.9% of the own area

Flat timing of both levels on the sign-off runs' netlists and parasitics,
on the kit's Liberty, gave t10's figures::

    mode   corner     setup  setup TNS      hold  failing ends
    func   slow      0.005      0.000     0.191       0
    func   fast      2.785      0.000     0.060       0
    shift  slow      1.792      0.000     0.191       0
    shift  fast      6.680      0.000     0.060       0
    flat_timing: PASS, setup and hold met in all 4 sessions

The hand-off's read-back passed in 28 sessions, and its comparison pass on
sign-off's Liberty matched sign-off within 2 ps on all 32 compared slacks.
Its ``slacks.txt`` equals that of the hand-off written from r07 and t10,
and the hand-off's files equal that hand-off's byte for byte, except that
the SPEF files differ in their date line and the GDS files are equal by
``strmcmp``. ``runs/rel7_handoff_manifest.txt`` lists the views with
each file's sha256 and size. The tables of the rebank notes were
regenerated from this run.

The wall time, 5,785 s, is 639 s below rel5's. The partition's build took
101 s less, the top's 245 s less and the top's sign-off 282 s less, at the
same thread counts. The cause was not looked for. Release 1.1 is the
commit that records this run, and it differs from ``bb87780`` only in
records and documents. It carries no tag.

rel8: release 1.2
-----------------

``make signoff`` in a clean clone of ``ea72a1f`` under ``/work``, with an
empty build folder and HOME, at 8 threads for the partition and 7 for the
top. The clone was brought forward to ``377fefd`` while the top was being
built, before its sign-off step. That commit adds only the top's renewed
figures in ``runs/signoff.csv`` (from t11's ``--record`` run, which ended
after the release run had started), the specification's paragraph on the
front-end branch and the design review's rows R12 to R15. No file that a
build stage reads changed. Every step passed:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - partition to GDS and views
     - passed
     - 938
   * - top to GDS and views
     - passed
     - 3,044
   * - partition sign-off, release bars
     - SIGNOFF PASS, 30 checks (lock compared)
     - 505
   * - top sign-off, release bars
     - SIGNOFF PASS, 31 checks
     - 954
   * - scan shift, partition and top
     - 8 of 8 and 9 of 9 chains
     - 9 and 427
   * - DLY pins, four-state reset, latency at 6, 8 and 10 taps
     - passed
     - 1, 3 and 119
   * - physical report, both levels, slow and fast
     - passed (top own area 60.8%)
     - 9 to 30
   * - hand-off and read-back
     - passed, 20 sessions, 48 slacks within 2 ps of sign-off
     - 190
   * - withdrawn macro
     - passed
     - 0
   * - flat timing
     - passed
     - 138

The wall time was 5,264 s. The layouts equal the signed-off runs: the
partition's final DEF and netlist are r07's, the top's placed and final
DEF, netlist and timing views are t11's, and ``strmcmp`` finds both GDS
equal to those of the builds that r07 and t11 signed off. The sign-off
figures equal those of r07 (on 0.1.4) and t11:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sova_partition``
     - ``weever_demod``
   * - Setup, func, slow (ns)
     - +0.686
     - +0.043
   * - Hold, fast (ns)
     - +0.060
     - +0.066
   * - ``scan_en`` in shift, setup, slow (ns)
     - +16.778
     - +1.940
   * - Power (mW)
     - 35.7
     - 200.6
   * - Static IR drop
     - 0.154%
     - 0.285%
   * - Clock latency, skew, port-register skew (ns)
     - 1.490, 0.153, 0.117
     - 2.303, 0.636, 0.343
   * - Clock-pin slew, typical (ps)
     - 56
     - 142
   * - Mutants, all and control
     - 28 of 30 and 18 of 20
     - 27 of 30 and 18 of 20
   * - Coverage, lines and branches
     - 100% and 100%
     - 99.5% and 99.1%
   * - Utilization, with and without spares
     - 56.5% and 56.1% of the core
     - 60.8% and 59.9% of the own area

Flat timing of both levels gave t11's figures::

    mode   corner     setup  setup TNS      hold  failing ends
    func   slow      0.043      0.000     0.185       0
    func   fast      2.646      0.000     0.060       0
    shift  slow      1.940      0.000     0.185       0
    shift  fast      6.731      0.000     0.060       0
    flat_timing: PASS, setup and hold met in all 4 sessions

``runs/rel8_handoff_manifest.txt`` lists the hand-off views with each
file's sha256 and size. Release 1.2 is the commit that records this run.
It carries no tag.

rel9: release 1.3
-----------------

``make signoff`` in a clean clone of ``5ce7df5`` under ``/work``, with an
empty build folder and HOME, at 8 threads for the partition and 7 for the
top's layout stages and the metal-only stage. The clone was left unchanged
while the run went on. It built the partition, release 1.2's top and the
changed top of release 1.3, and every step passed:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - partition to GDS and views
     - passed
     - 1,074
   * - frozen top to GDS and views
     - passed
     - 2,858
   * - partition sign-off, release bars
     - SIGNOFF PASS, 30 checks (lock and record compared)
     - 509
   * - frozen top sign-off, release bars
     - SIGNOFF PASS, 31 checks
     - 858
   * - scan shift, partition and frozen top
     - 8 of 8 and 9 of 9 chains
     - 7 and 315
   * - DLY pins, four-state reset, latency at 6, 8 and 10 taps
     - passed
     - 1, 3 and 122
   * - physical report, both levels, slow and fast
     - passed (top own area 60.8%)
     - 9 to 29
   * - changed top: patch, synthesis, spare mapping, metal-only stage (3
       attempts), finish, GDS and views
     - passed
     - 650
   * - changed top sign-off, release bars
     - SIGNOFF PASS, 32 checks (frozen and record compared)
     - 878
   * - changed top: scan shift, DLY pins, four-state reset on the patched
       copy, physical report at slow and fast
     - 9 of 9 chains (10,988 flops); passed
     - 272, 1, 3, 26 and 28
   * - hand-off of the partition and the changed top, and read-back
     - passed, 20 sessions, 48 slacks within 2 ps of sign-off
     - 188
   * - release 1.2's hand-off (``make handoff-1.2``) and read-back
     - passed, 20 sessions
     - 194
   * - withdrawn macro, DLY pins of every final and hand-off netlist
     - passed
     - 2 and 1
   * - flat timing, frozen top and changed top
     - passed
     - 137 and 135

The wall time was 6,975 s (``26 passed, 0 failed``). The layouts equal the
signed-off runs: the partition's final DEF and netlist are r07's, the frozen
top's final DEF and netlist are t11's, and the changed top's final DEF and
netlist are e2's, and ``strmcmp`` finds its GDS equal to e2's. Its
metal-only stage took the same three attempts and released the same three
nets as e2. The sign-off figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sova_partition``
     - ``weever_demod`` (1.2)
     - ``weever_demod_eco1`` (1.3)
   * - Setup, func, slow (ns)
     - +0.686
     - +0.043
     - +0.043
   * - Hold, fast (ns)
     - +0.060
     - +0.066
     - +0.063
   * - Power (mW)
     - 35.7
     - 200.6
     - 200.6
   * - Static IR drop
     - 0.154%
     - 0.285%
     - 0.285%
   * - Mutants, all and control
     - 28 of 30 and 18 of 20
     - 27 of 30 and 18 of 20
     - 27 of 30 and 18 of 20
   * - Coverage, lines and branches
     - 100% and 100%
     - 99.54% and 99.14%
     - 99.55% and 99.15%
   * - Frozen
     - -
     - -
     - 12 of 12; no cell added, removed, resized or moved; 68 nets
       rerouted

Flat timing of the changed top gave the frozen top's figures, but for up to 5 ps
in shift mode (setup 6.730 ns at fast against 6.731, boundary setup 4.357
and 7.690 ns against 4.362 and 7.691)::

    mode   corner     setup  setup TNS      hold  failing ends boundary setup/hold
    func   slow      0.043      0.000     0.185       0     0     0.817     0.610  PASS
    func   fast      2.646      0.000     0.060       0     0     2.646     0.204  PASS
    shift  slow      1.940      0.000     0.185       0     0     4.357     0.610  PASS
    shift  fast      6.730      0.000     0.060       0     0     7.690     0.204  PASS
    flat_timing: PASS, setup and hold met in all 4 sessions (reports in build/flat_timing_eco1)

``runs/rel9_handoff_manifest.txt`` lists the hand-off views (the partition
and the changed top) with each file's sha256 and size. Release 1.3 is the
commit that records this run. It carries no tag.

rel10: release 1.4 on lp9
-------------------------

rel11 (below) replaces it as release 1.4's run, on lp10.

``make signoff`` in a clean clone of ``1b31365`` under ``/work``, with an
empty build folder and HOME, left unchanged while it ran. It built release
1.3's partition, release 1.2's top as the changed top's start, the changed
top, then the low-power partition and the block, and signed off the
partition, the changed top, the low-power partition and the block with the
release bars. 35 of 36 steps passed in 8,494 s of wall time. The one that
failed is the project's boundary comparison, which is open (see below).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - partition to GDS and views
     - passed
     - 1,072
   * - release 1.2's top to GDS and views
     - passed
     - 3,499
   * - low-power partition to GDS and views, beside the top
     - passed
     - 2,384
   * - partition sign-off, release bars
     - SIGNOFF PASS, 30 checks
     - 535
   * - low-power partition sign-off, release bars
     - SIGNOFF PASS, 31 checks (lock, frozen and record compared)
     - 571
   * - scan shift, partition and low-power partition; DLY pins; RAM clocks;
       pin views; four-state reset; latency at 6, 8 and 10 taps
     - 8 of 8 chains each; passed
     - 8, 8, 1, 3, 1, 4 and 132
   * - physical report, both partitions, slow and fast
     - passed
     - 10 to 11
   * - changed top: patch, synthesis, spare mapping, metal-only stage,
       finish, GDS and views
     - passed
     - 804
   * - changed top sign-off, release bars
     - SIGNOFF PASS, 32 checks (frozen and record compared)
     - 1,007
   * - changed top: scan shift, DLY pins, four-state reset on the patched
       copy, physical report at slow and fast
     - 9 of 9 chains (10,988 flops); passed
     - 430, 1, 3, 34 and 37
   * - block: read over the low-power abstract, chains, parasitics, GDS and
       views
     - passed
     - 86
   * - block sign-off, release bars
     - SIGNOFF PASS, 32 checks (frozen, goals and record compared)
     - 1,065
   * - block: scan shift, DLY pins, physical report at slow and fast
     - 9 of 9 chains (10,988 flops); passed
     - 545, 1, 34 and 34
   * - hand-off of release 1.4 and read-back; release 1.3's hand-off
     - passed, 20 sessions each
     - 220 and 236
   * - withdrawn macro, DLY pins of every final and hand-off netlist
     - passed
     - 1 and 2
   * - flat timing, changed top and block
     - passed
     - 185 and 204
   * - boundary comparison (``scripts/boundary_compare.py``)
     - failed: 10 pins lose more than 0.1 ns
     - 0

The layouts equal the signed-off runs. The final DEF and netlist of each
level are byte-equal to those of r07, t11, e2, lp9 and b2, the parasitics
differ only in their date line, and ``strmcmp`` finds the GDS of the
partition, the changed top, the low-power partition and the block equal to
theirs. The sign-off figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sova_partition``
     - ``weever_demod_eco1``
     - ``sova_partition_lp``
     - ``weever_demod_lp``
   * - Setup, func, slow (ns)
     - +0.686
     - +0.043
     - +0.826
     - +0.043
   * - Hold, fast (ns)
     - +0.060
     - +0.063
     - +0.126
     - +0.063
   * - Power (mW)
     - 35.65
     - 200.6
     - 31.79
     - 185.15
   * - Frozen
     - -
     - no cell added, removed, resized or moved; 68 nets rerouted
     - ports, pins, pin order and outline as release 1.3's
     - 20 of 20; no cell added, removed, resized or moved, no net rerouted

Flat timing of the block gave the changed top's worst setup and hold,
+0.043 and +0.063 ns::

    mode   corner     setup  setup TNS      hold  failing ends boundary setup/hold
    func   slow      0.043      0.000     0.185       0     0     0.816     0.580  PASS
    func   fast      2.590      0.000     0.063       0     0     2.590     0.133  PASS
    shift  slow      1.940      0.000     0.185       0     0     4.434     0.580  PASS
    shift  fast      6.730      0.000     0.063       0     0     7.718     0.133  PASS

The boundary comparison failed as in b2, with paths through 10 pins losing
more than 0.1 ns against release 1.3::

    FAIL func slow setup: 456 pins, worst slack 0.686 -> 0.817 ns, largest loss 0.281 ns, 31 over 0.100
         u_partition_0/smp_bus_data[16]: 5.204 -> 4.923 ns (-0.281)
    FAIL func slow hold: 456 pins, worst slack 0.208 -> 0.383 ns, largest loss 0.239 ns, 8 over 0.100
         u_partition_0/rst_n: 2.570 -> 2.340 ns (-0.229)
    FAIL func fast setup: 456 pins, worst slack 2.646 -> 2.590 ns, largest loss 0.154 ns, 9 over 0.100
    PASS func fast hold: 456 pins, worst slack 0.060 -> 0.126 ns, largest loss 0.081 ns, 0 over 0.100

The miss is the project's own row in ``signoff/pending``, which the sign-off
command does not read, so the four release verdicts do not include it.
``runs/power.rst`` gives each pin's cause and the four attempts at the boundary.
``runs/rel10_handoff_manifest.txt`` lists the hand-off views (the low-power
partition and the block) with each file's sha256 and size. The commit that
records this run carries no tag.

rel11: release 1.4 on lp10
--------------------------

rel12 (below) replaces it as release 1.4's run, on lp13.

``make signoff`` in a clean clone of ``dc1d751`` under ``/work``, with an
empty build folder and HOME, left unchanged while it ran. It built release
1.3's partition, release 1.2's top as the changed top's start, the changed
top, then the low-power partition with lp10's settings (release 1.3's wires
on the pin chains, the reset's delay cell) and the block, and signed off the
four with the release bars. 35 of 36 steps passed in 7,709 s of wall time.
The one that failed is the boundary comparison, which stays open.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - partition to GDS and views
     - passed
     - 1,061
   * - release 1.2's top to GDS and views
     - passed
     - 3,118
   * - low-power partition to GDS and views, beside the top
     - passed
     - 2,217
   * - partition sign-off, release bars
     - SIGNOFF PASS, 30 checks
     - 540
   * - low-power partition sign-off, release bars
     - SIGNOFF PASS, 31 checks (lock, frozen and record compared)
     - 544
   * - scan shift, partition and low-power partition; DLY pins; RAM clocks;
       pin views; four-state reset; latency at 6, 8 and 10 taps
     - 8 of 8 chains each; RAM clocks 6 of 6, and the copy with a RAM under a
       gate fails as it must; passed
     - 7, 8, 0, 3, 2, 4 and 129
   * - physical report, both partitions, slow and fast
     - passed
     - 8 to 10
   * - changed top: patch, synthesis, spare mapping, metal-only stage,
       finish, GDS and views
     - passed
     - 695
   * - changed top sign-off, release bars
     - SIGNOFF PASS, 32 checks (frozen and record compared)
     - 953
   * - changed top: scan shift, DLY pins, four-state reset on the patched
       copy, physical report at slow and fast
     - 9 of 9 chains (10,988 flops); passed
     - 358, 0, 4, 31 and 30
   * - block: read over the low-power abstract, chains, parasitics, GDS and
       views
     - passed
     - 70
   * - block sign-off, release bars
     - SIGNOFF PASS, 32 checks (frozen, goals and record compared)
     - 972
   * - block: scan shift, DLY pins, physical report at slow and fast
     - 9 of 9 chains (10,988 flops); passed
     - 428, 1, 30 and 28
   * - hand-off of release 1.4 and read-back; release 1.3's hand-off
     - passed, 20 sessions each, 48 slacks within 2 ps
     - 204 and 204
   * - withdrawn macro, DLY pins of every final and hand-off netlist
     - passed
     - 2 and 2
   * - flat timing, changed top and block
     - passed
     - 151 and 158
   * - boundary comparison (``scripts/boundary_compare.py``)
     - failed: 6 pins lose more than 0.1 ns
     - 0

The layouts equal the signed-off runs. The final DEF and netlist of each
level are byte-equal to those of r07, t11, e2, lp10 and b3, the parasitics
differ only in their date line, and ``strmcmp`` finds the GDS of the
partition, the changed top, the low-power partition and the block equal to
theirs. The low-power partition's copy step logged the same figures as
lp10: 20 diodes moved, 250 nets given release 1.3's wires, 237 kept by the
router. The sign-off figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sova_partition``
     - ``weever_demod_eco1``
     - ``sova_partition_lp``
     - ``weever_demod_lp``
   * - Setup, func, slow (ns)
     - +0.686
     - +0.043
     - +0.826
     - +0.043
   * - Hold, fast (ns)
     - +0.060
     - +0.063
     - +0.125
     - +0.063
   * - Power (mW)
     - 35.65
     - 200.6
     - 31.79
     - 185.14
   * - Frozen
     - -
     - no cell added, removed, resized or moved; 68 nets rerouted
     - ports, pins, pin order and outline as release 1.3's
     - 20 of 20; no cell added, removed, resized or moved, no net rerouted

Commit ``1e40eb2``, after the run, folds code that the copy step, the pin
tables and the ECO repeated. It was checked on lp10's own databases: the four
pin tables it writes are byte-equal to rel11's, the copy step on lp10's
first-route database writes an equal DEF, and the ECO on lp10's routed
database writes a byte-equal database. No whole run was made on it.

The hand-off's abstract of the low-power partition is byte-equal to rel10's
(``runs/rel11_handoff_manifest.txt``); its GDS, netlist, Liberty and
parasitics are lp10's.

Flat timing of the block gave the changed top's worst setup and hold,
+0.043 and +0.063 ns::

    mode   corner     setup  setup TNS      hold  failing ends boundary setup/hold
    func   slow      0.043      0.000     0.185       0     0     0.818     0.575  PASS
    func   fast      2.590      0.000     0.063       0     0     2.590     0.132  PASS
    shift  slow      1.940      0.000     0.185       0     0     4.442     0.575  PASS
    shift  fast      6.730      0.000     0.063       0     0     7.720     0.132  PASS

The boundary comparison failed as in b3, with setup paths through 6 pins
losing more than 0.1 ns against release 1.3 and no hold path::

    FAIL func slow setup: 456 pins, worst slack 0.686 -> 0.819 ns, largest loss 0.179 ns, 24 over 0.100
    PASS func slow hold: 456 pins, worst slack 0.208 -> 0.383 ns, largest loss 0.051 ns, 0 over 0.100
    FAIL func fast setup: 456 pins, worst slack 2.646 -> 2.590 ns, largest loss 0.108 ns, 9 over 0.100
    PASS func fast hold: 456 pins, worst slack 0.060 -> 0.125 ns, largest loss 0.077 ns, 0 over 0.100
    FAIL shift slow setup: 460 pins, worst slack 4.357 -> 4.442 ns, largest loss 0.179 ns, 24 over 0.100
    PASS shift slow hold: 456 pins, worst slack 0.208 -> 0.383 ns, largest loss 0.051 ns, 0 over 0.100
    FAIL shift fast setup: 460 pins, worst slack 7.690 -> 7.720 ns, largest loss 0.108 ns, 9 over 0.100
    PASS shift fast hold: 456 pins, worst slack 0.060 -> 0.125 ns, largest loss 0.077 ns, 0 over 0.100

rel12: release 1.4 on lp13
--------------------------

``make signoff`` in a clean clone of ``07f2f02`` under ``/work``, with an
empty build folder and HOME, left unchanged while it ran. It built release
1.3's partition, release 1.2's top as the changed top's start, the changed
top, then the low-power partition with lp13's settings (release 1.3's scan
successors and diode places, its wires on the pin chains with the tracks
beside them kept clear, the reset's delay cell) and the block, and signed
off the four with the release bars. 35 of 36 steps passed in
9,336 s of wall time. The one that failed is the boundary comparison, which stays open.

At ``07f2f02`` the record held lp13's figures for the low-power partition
and b3's for the block; b6's were committed after the run started
(``aeae3e8``), and differ from b3's only in power (186.13 against
185.14 mW, 0.5%, inside the record check's 2%).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - partition to GDS and views
     - passed
     - 1,255
   * - release 1.2's top to GDS and views
     - passed
     - 3,856
   * - low-power partition to GDS and views, beside the top
     - passed
     - 2,745
   * - partition sign-off, release bars
     - SIGNOFF PASS, 30 checks
     - 666
   * - low-power partition sign-off, release bars
     - SIGNOFF PASS, 31 checks (lock, frozen and record compared)
     - 603
   * - scan shift, partition and low-power partition; DLY pins; RAM clocks;
       pin views; four-state reset; latency at 6, 8 and 10 taps
     - 8 of 8 chains each; RAM clocks 6 of 6, and the copy with a RAM under a
       gate fails as it must; passed
     - 11, 12, 0, 3, 2, 5 and 141
   * - physical report, both partitions, slow and fast
     - passed
     - 9 to 10
   * - changed top: patch, synthesis, spare mapping, metal-only stage,
       finish, GDS and views
     - passed
     - 769
   * - changed top sign-off, release bars
     - SIGNOFF PASS, 32 checks (frozen and record compared)
     - 1,069
   * - changed top: scan shift, DLY pins, four-state reset on the patched
       copy, physical report at slow and fast
     - 9 of 9 chains (10,988 flops); passed
     - 430, 0, 4, 31 and 35
   * - block: read over the low-power abstract, chains, parasitics, GDS and
       views
     - passed
     - 92
   * - block sign-off, release bars
     - SIGNOFF PASS, 32 checks (frozen, goals and record compared)
     - 1,233
   * - block: scan shift, DLY pins, physical report at slow and fast
     - 9 of 9 chains (10,988 flops); passed
     - 501, 0, 45 and 40
   * - hand-off of release 1.4 and read-back; release 1.3's hand-off
     - passed, 20 sessions each, 48 slacks within 2 ps
     - 308 and 267
   * - withdrawn macro, DLY pins of every final and hand-off netlist
     - passed
     - 3 and 2
   * - flat timing, changed top and block
     - passed
     - 179 and 182
   * - boundary comparison (``scripts/boundary_compare.py``)
     - failed: 1 pin loses more than 0.1 ns
     - 0

The layouts equal the signed-off runs. The final DEF and netlist of each
level are byte-equal to those of r07, t11, e2, lp13 and b6, the parasitics
differ only in their date line, and ``strmcmp`` finds the GDS of the
partition, release 1.2's top, the changed top, the low-power partition and
the block equal to theirs. The low-power partition's copy step logged the
same figures as lp13: 295 nets given release 1.3's wires, 264 kept by the
router, 6,330 keep-out pieces. The sign-off figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sova_partition``
     - ``weever_demod_eco1``
     - ``sova_partition_lp``
     - ``weever_demod_lp``
   * - Setup, func, slow (ns)
     - +0.686
     - +0.043
     - +0.809
     - +0.043
   * - Hold, fast (ns)
     - +0.060
     - +0.063
     - +0.123
     - +0.063
   * - Power (mW)
     - 35.65
     - 200.6
     - 32.04
     - 186.13
   * - Frozen
     - -
     - no cell added, removed, resized or moved; 68 nets rerouted
     - ports, pins, pin order and outline as release 1.3's
     - 20 of 20; no cell added, removed, resized or moved, no net rerouted

The hand-off's abstract of the low-power partition is byte-equal to rel11's
(``runs/rel12_handoff_manifest.txt``); its GDS, netlist, Liberty and
parasitics are lp13's. ``make lp-pins`` found 52 pins whose capacitance
differs from release 1.3's, by at most +7.5 fF on a signal pin
(``smp_bus_data[16]``), and the abstract equal outside the ``clk`` pin's
antenna figures.

Flat timing of the block gave the changed top's worst setup and hold,
+0.043 and +0.063 ns::

    mode   corner     setup  setup TNS      hold  failing ends boundary setup/hold
    func   slow      0.043      0.000     0.185       0     0     0.823     0.607  PASS
    func   fast      2.600      0.000     0.063       0     0     2.600     0.152  PASS
    shift  slow      1.940      0.000     0.185       0     0     4.387     0.607  PASS
    shift  fast      6.730      0.000     0.063       0     0     7.682     0.152  PASS

The boundary comparison failed as in lp13 and b6, on hold through
``scan_out[0]`` at the slow corner, 1 ps over the 0.1 ns allowed, in two
partitions; no setup path through a pin loses more than 0.1 ns::

    PASS func slow setup: 456 pins, worst slack 0.686 -> 0.809 ns, largest loss 0.098 ns, 0 over 0.100
    FAIL func slow hold: 456 pins, worst slack 0.208 -> 0.379 ns, largest loss 0.101 ns, 2 over 0.100
    PASS func fast setup: 456 pins, worst slack 2.646 -> 2.600 ns, largest loss 0.089 ns, 0 over 0.100
    PASS func fast hold: 456 pins, worst slack 0.060 -> 0.123 ns, largest loss 0.094 ns, 0 over 0.100
    PASS shift slow setup: 460 pins, worst slack 4.357 -> 4.387 ns, largest loss 0.098 ns, 0 over 0.100
    FAIL shift slow hold: 456 pins, worst slack 0.208 -> 0.379 ns, largest loss 0.101 ns, 2 over 0.100
    PASS shift fast setup: 460 pins, worst slack 7.690 -> 7.682 ns, largest loss 0.089 ns, 0 over 0.100
    PASS shift fast hold: 456 pins, worst slack 0.060 -> 0.123 ns, largest loss 0.094 ns, 0 over 0.100


rel13: stopped
--------------

``make signoff`` in a clean clone of ``8849bf6`` under ``/work``, with an
empty build folder and HOME, started beside CI's run of the same commit.
The partition rebuilt in 3,581 s (rel12: 1,061 s; CI's layout runs shared
the cores for its first hour) to a final DEF, netlist, abstract and three
timing views byte-equal to r07's, and its sign-off with the release bars
gave SIGNOFF PASS, 30 checks, in 1,511 s, with r07's figures (setup
+0.686 ns, hold +0.060 ns, 35.65 mW, record 16 of 16). The run was stopped
after 2 h 17 min, during the detailed routing of release 1.2's top and of
the low-power partition, since at that pace its end lay about three hours
off. No figure of the tops comes from it. The changed top and the
block were then judged with the release bars on the layouts already built
(e4 and b8, ``runs/antenna.rst``).
