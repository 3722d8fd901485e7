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
paths that left the survivor 13 to 16 steps back. Replayed by hand
on ``noisy`` at 3 dB and 1 dB (114 and 295 bit errors in 4352), none was
caught, so a path that far back never set the minimum in these streams.
Four partition survivors are lost resets on registers that the next clock
edge overwrites while the reset is held (``ram_valid``, ``cfg_wr_q``,
``cfg_rdata``, ``ram_half``). Two more change only the best-state choice at
step 511, whose effect dies out in the 112 steps of survivor trace before
the first kept soft bit. The design is left as it is, and both levels stay
listed in ``signoff/pending``. Not yet done: a directed stimulus that forces
long divergent paths, and a reset test with the clock stopped, which the
specification does not allow.

m03: mutants
============

Both levels ran ``signoff run CONFIG --only bench,mutants -j 2`` with the
default draw, so the mutants are those of m01 and m02. The bench still has
twelve runs, and they take under 3 s together.

The bench gained two tests, each added to an existing run:

- ``blend`` runs after ``noisy`` (``+test=noisy,blend``). The case holds
  the loops (``CONTROL`` 0) and has no noise. Over six stretches it mixes
  the sent bits with a second sequence that inverts every other bit, so the
  two paths differ on one rail only and never share a trellis state. The
  weights put paths that left the survivor 13 to 16 steps back at the
  reliability minimum in windows 4, 5, 6 and 8, leave the best states of the
  two halves one apart at the end of window 2 with separate survivors down to
  the kept bits, and keep two paths apart through the acquisition of window 1
  (the first window of ``u_partition_1``), so that its first steps still
  reach kept bits.
- ``apb_ratio`` runs after ``apb`` (``+test=apb,apb_ratio``). With ``pclk``
  at 20 ns, ``clk`` is slowed to 1.5 and then 2.5 times its period, and
  every register is read right after a write to it and after a read of
  ``ID``. At 8.51 ns even an acknowledge sent as the request arrives reaches
  the pclk side after the read data of a coefficient is stored.

Every file in ``tests/cases`` now starts with a comment line naming
``model/gen_cases.py``. ``$readmemh`` skips it, and the bench's own reader
skips comment lines as well. The data lines of the existing cases are
unchanged.

.. list-table::
   :header-rows: 1

   * - Level
     - m02 all
     - m03 all
     - m03 control
   * - ``weever_demod``
     - 24 of 30
     - 27 of 30
     - 18 of 20
   * - ``sova_partition``
     - 22 of 30 (5 proved equivalent)
     - 24 of 30 (5 proved equivalent)
     - 17 of 20

From the m03 reports::

    weever_demod    all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    sova_partition  all: 80 % (at least 85), 24 of 30 caught (5 others proved equivalent)

``blend`` catches the tracer survivor (``tracer_level[14]``), the group
minimum of tracers 4 to 7, the zero-fill at step 0 of ``u_partition_1`` and
the best-state choice of ``u_partition_2``. ``apb_ratio`` catches the
acknowledge condition. The four stream survivors were first replayed on the
mutant benches of m02 with the case in place of ``noisy``. The unmutated
design passes every run.

The top meets its bar, so its row in ``signoff/pending`` has to go. The
partition does not, and cannot with this draw. Of its six survivors, five
change no output that the top's ports can show under the specification:

- The lost resets on ``ram_valid``, ``ram_half`` and ``cfg_wr_q`` load a
  value at every ``clk`` edge from registers that are held in reset. The
  partition's reset is the top's synchronized core reset, which stays low
  for at least two ``clk`` edges, and the registers that follow them are in
  reset too, so the old value is gone before any of them is released.
- ``cfg_rdata`` without a reset holds the coefficient at address 0 during
  core reset. The top reads it only for an ``MF_COEF`` read, and the
  handshake refuses every access until the sixth ``clk`` edge after release,
  by which time the register has been loaded again.
- The best-state subtraction with bit 9 stuck at 0 differs only when the
  best upper-half metric leads the best lower-half metric by exactly 512.
  The lower state that shares the predecessor of the best upper state trails
  it by at most the difference of their two branches at step 511, which is
  254 + 254 = 508 with 8-bit filter outputs, whatever the coefficients.

The sixth survivor inverts bit 0 of tracer 2's level in the comparison with
tracer 3. It shows only when the path that left the survivor 4 steps back
sets the minimum and the path that left 3 steps back is exactly one level
above it, at an odd level. The top's survivor in ``u_partition_3``
(tracer 13 against tracer 12, with bit 1 forced) needs a similar coincidence.
Blends with rung patterns of period 2 to 4, weight ramps and noisy
streams from -1 dB to 8 dB over several thousand windows of the model were
tried, and none met either condition, so both stay open.

The other two survivors of the top are also out of reach. The request
synchronizer without a reset refills from a request flag that the pclk side
clears while the core-reset flag is up, so it holds the same value as the
reset version before the flush ends. The inverted read clock of a window RAM
makes its output change half a cycle early, but the pin register keeps the
early word only in cycles where ``pin_load`` is low, because reads come at
most every other cycle.

Not checked: ``apb_ratio`` runs ``clk`` below its specified frequency only,
and no run slows ``pclk``. The ``blend`` case is absent from the case table
of *Weever-DEMOD arithmetic*, section Cases.

m04: partition reset bench
==========================

``sova_partition`` gained a bench of its own, ``sova_partition_tb``, listed
under ``[[extra_bench]]`` in its sign-off configuration. It drives the
partition's ports directly, so it can do what the top's bench cannot: keep
``cfg_wr`` high with random addresses and data at every edge while ``rst_n``
is low, the last edge before release included, and check the partition's
outputs while the reset is held. Two runs:

- ``reset_inputs`` asserts ``rst_n`` between edges, checks that every output
  is 0 right after the fall and at every edge in reset, reads all 32
  coefficient addresses back against the reset values of *Weever-DEMOD
  arithmetic*, and then decodes one window (256 soft bits, the first 660
  cycles after its first word).
- ``reset_midrun`` writes coefficients, resets in capture, in decoding and
  while soft bits leave, checks that every coefficient is back at its reset
  value, and decodes a reference window again bit for bit.

``signoff run signoff/sova_partition.toml --only mutants -j 3`` took 3 min 5 s::

    all: 86.667 % (at least 85), 26 of 30 caught (5 others proved equivalent)
    control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The new catches are the lost resets on ``cfg_wr_q`` (``read 00, expected
01`` at coefficient 0 after the reset) and on ``u_config.cfg_rdata``
(``cfg_rdata 01`` at a clk edge in reset). Still surviving: the best-state
subtraction, the lost resets on ``ram_valid``, ``ram_half`` and
``read_half``, one bit of the group minimum in the reliability unit, and two
control mutants in the ACS unit and the traceback control.

The extra bench counts for coverage and mutants only. It does not run in
gatesim, and a release does not count it.

m05: the partition's own bench as its main bench
================================================

At a release only the main bench of ``designs/sova_partition.json`` counts,
and the top's bench with the partition in place caught 25 of 30 (rel3).
``sova_partition_tb`` now is the partition's main bench, and the top's bench
no longer runs at the partition's sign-off. It replays the bus that each
model case gives the partitions, once for each partition, and compares every
soft bit, ``soft_last``, the order and, for windows whose words come in
consecutive cycles, the cycle (*c* + 660). The cases come from
``model/gen_cases.py`` (*Weever-DEMOD arithmetic*, section Partition cases).
Its runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``workload``, ``gaps``, ``offsets``, ``lowrate``, ``overflow``,
       ``noisy,blend,levels``
     - the model's cases at all four partitions, each after a reset
   * - ``coefs``
     - writes taps at 2.5 times the reset scale, reads them back and decodes
       the workload bus with them
   * - ``depth``
     - two survivors stay apart through every window's depth, so the
       traceback's start state changes soft bits in all 17 windows
   * - ``reset_inputs``, ``reset_midrun``
     - as in m04, and then the model's windows
   * - ``reset_stopped``
     - resets with ``clk`` stopped, so no edge comes while ``rst_n`` is low,
       in each phase of a window, then decodes the reference window and the
       model's windows

``signoff run signoff/sova_partition.toml --only design,bench,coverage,mutants
-j 8`` (before ``depth`` was added) took 83 s for the mutants::

    all: 93.333 % (at least 85), 28 of 30 caught (5 others proved equivalent)
    control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The whole run that followed, with ``depth``, gave 28 of 30 and 18 of 20.
``reset_stopped`` caught the lost reset on ``ram_valid``, which leaves a
stray soft bit after a reset with no edge in it, and ``depth`` caught
``survivor_load`` stuck at 0. The bench was seen to fail on a changed
reference soft bit, a shortened bus file and an unknown test name, each
tried once on a copy of the cases.

The four survivors change no output, by reading of the RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - ``traceback_control.sv:30``, bit 9 of ``left - right`` stuck at 0
     - needs the best upper-half final metric to lead the best lower-half
       one by exactly 512, and the branch metrics bound that lead to 381
       (``model/test_model.py``, ``test_best_state_lead_stays_below_bit_9``)
   * - ``window_buffer.sv:107``, ``ram_half`` never reset
     - ``pin_half`` is used only with ``pin_load``, which the reset clears,
       and the next edge reloads ``ram_half``
   * - ``acs_unit.sv:75``, ``out_valid`` stuck at 1 in the metric clear
     - the clear is chosen only inside ``if (in_valid)``, where the input is
       1 anyway
   * - ``traceback_control.sv:77``, ``read_half`` never reset
     - ``read_half`` is loaded with ``read_valid`` set, and read only while
       ``read_valid`` is high

The mutated subtraction is the one of the second compare, the best
upper-half final metric less the best lower-half one, which the mutant
report places in the logic of ``best_state``. The ACS unit keeps no
normalization, and its modulo compares stay exact because two steps bound
the spread of the metrics to 1024. The upper state and the lower state with
the same two predecessors differ after step 511 by at most the larger
difference of their branches, whatever the history. The test takes the
largest of these at every corner of the 8-bit filter outputs, where each
linear difference peaks, and finds a lead of at most 381 for the upper half
and 384 for the lower half. Both are reached from equal metrics. The
earlier figure of 383 is the largest lead either way after an even step,
and step 511 is odd. A second test walks every reachable metric vector to
a fixed point at filter outputs of -1 to 0 and -2 to 1 and gets the same
leads as the one-step bound. The four tests of the compare take 0.9 s. With
the filter outputs widened to 9 bits (-256 to 255) the same test reports
765 and 768 and fails with ``768 not less than 512``.
The bound covers only this instance of ``greater()``. The two first-stage
compares (state 1 against 0, and 3 against 2) use the same function on
states that share no predecessors. A scratch enumeration, not committed,
found their differences reaching 764 and 766 over steps 510 and 511 from
equal metrics, so a mutant of bit 9 there could change an output, and the
test says nothing about those instances.
