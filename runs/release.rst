rel1 to rel3: release runs
==========================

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

since ``scripts/signoff.sh`` passed ``--record`` with ``--release``. We
stopped the run during the top's detailed route, recorded t09's figures with
``signoff run signoff/weever_demod.toml --only slack --record`` (setup
+0.334 ns, hold +0.124 ns), and took ``--record`` out of the script.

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
We stopped rel2 in the top's build.
