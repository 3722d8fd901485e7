m01 and m02: mutants
====================

Both runs are ``signoff run CONFIG --only mutants`` at each level on 4
cores. The draw is the tool's default, so the same 30 mutants over all
modules and 20 in control logic came up in both.

m01 ran the bench as it first landed (ten runs). m02 ran it after three
changes aimed at the survivors of m01: the bench checks every coefficient
reset value against ``weever_coef_pkg`` and sends unaligned addresses, the
``lowrate`` case moved to 10 dB, and a ``noisy`` case at 6 dB with both loops
held was added, so that a quarter of the soft bits lie below full
reliability. In the first cases almost every soft bit sat at 31.

.. list-table::
   :header-rows: 1

   * - Level
     - m01 all
     - m01 control
     - m02 all
     - m02 control
   * - ``weever_demod``
     - 24 of 30
     - pass
     - 24 of 30
     - pass
   * - ``sova_partition``
     - 22 of 30 (5 proved equivalent)
     - pass
     - 22 of 30 (5 proved equivalent)
     - pass

The changes killed ``register_file``'s alignment survivor in the control
draw, but the all-modules counts did not move. From the m02 report::

    fail all: 73.333 % (at least 85), 22 of 30 caught (5 others proved equivalent)
    note: survivor 24 (all): rtl/partition/reliability_unit.sv:63: u_reliability.tracer_level[14] stuck at 0

The three survivors in the reliability unit sit in tracers 12 to 15, the
paths that left the survivor 13 to 16 steps back. We replayed them by hand
on ``noisy`` at 3 dB and 1 dB (114 and 295 bit errors in 4352) and none was
caught, so a path that far back never set the minimum in these streams.
Four partition survivors are lost resets on registers that the next clock
edge overwrites while the reset is held (``ram_valid``, ``cfg_wr_q``,
``cfg_rdata``, ``ram_half``). Two more change only the best-state choice at
step 511, whose effect dies out in the 112 steps of survivor trace before
the first kept soft bit. The design is left as it is, and both levels stay
listed in ``signoff/pending``. Not yet done: a directed stimulus that forces
long divergent paths, and a reset test with the clock stopped, which the
specification does not allow.
