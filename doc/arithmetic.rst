Weever-DEMOD arithmetic
=======================

This document gives the fixed-point arithmetic of every unit, cycle by
cycle where a loop makes the cycle matter. The reference model in
``model/`` computes exactly this, and the RTL must match it bit for bit.
All values are two's complement unless they are called unsigned.
``round(v, k)`` is (v + 2\ :sup:`k-1`) >> k with an arithmetic shift, and
``sat(v, b)`` limits v to a b-bit signed range.

Samples
-------

A sample is complex with 8-bit I and Q. Every stage from the input register
to the window buffer keeps that format, so a 32-bit window-buffer word holds
two samples (the earlier in bits 15 to 0) and a 64-bit bus word four.

Timing NCO
----------

Input cycle *c* (counted from the first accepted ``smp_valid`` cycle after
reset) holds input samples x[4c] to x[4c+3]. Positions are unsigned with 14
fraction bits, in input samples relative to x[4c].

- The spacing is T = ``TIMING_STEP`` + v, where v is the loop filter output,
  limited to 0x3400 (0.8125) to 0xFFFF. The lower limit keeps the count at
  five strobes a cycle or fewer.
- The strobes of cycle *c* are pos, pos+T, pos+2T, ... while below 4.0, so
  n\ :sub:`c` is 0 to 5. Then pos becomes pos + n\ :sub:`c` T - 4.0.
  pos starts at 0 after reset.
- Only cycles with ``smp_valid`` advance the NCO. An input gap holds every
  timing-loop register.

Interpolators
-------------

A strobe at position m + μ (m = 0 to 3) uses phase
ph = μ >> 10 (16 phases) and the four samples x[4c+m-1] to x[4c+m+2], so
each cycle needs the last sample of the previous cycle and the first two of
the next. For each of I and Q::

    y = sat(round(h[ph][0] x[4c+m-1] + h[ph][1] x[4c+m] + h[ph][2] x[4c+m+1] + h[ph][3] x[4c+m+2], 6), 8)

The coefficients h are 8-bit, with 64 standing for 1.0, held in the
``INTERP_COEF`` registers. Phase 0 is (0, 64, 0, 0), so a strobe on an input
sample returns it unchanged.

Front-end steps
---------------

Every front-end register after the input register loads only in a step, a
cycle in which the input register holds a valid word. Step *c* is the step
in which the input register holds input word *c*, so a gap in ``smp_valid``
freezes the whole front end, its loops included, and a soft bit never
depends on where the gaps fall. The last words offered stay in the pipeline
until later words push them out.

At full rate the steps are consecutive cycles, and input word *c* on
``smp_data`` in cycle *t* reaches each register in the following step.

.. list-table::
   :header-rows: 1

   * - Register
     - Holds word *c* in step
     - Cycle at full rate
   * - Input register
     - *c*
     - *t* + 1
   * - Look-ahead register (word *c*, its strobes, x[4c-1])
     - *c* + 1
     - *t* + 2
   * - Interpolator products
     - *c* + 2
     - *t* + 3
   * - Interpolator sums
     - *c* + 3
     - *t* + 4
   * - Interpolator outputs
     - *c* + 4
     - *t* + 5
   * - Repacker output (buffer empty)
     - *c* + 5
     - *t* + 6
   * - Derotator products
     - *c* + 6
     - *t* + 7
   * - Derotator outputs
     - *c* + 7
     - *t* + 8
   * - Bus word
     - *c* + 8
     - *t* + 9

The timing NCO computes the strobes of word *c* in step *c* from ``pos`` and
the spacing register T. They load into the look-ahead register with the
word, and the interpolators start in step *c* + 1, when the input register
holds word *c* + 1 and so the look-ahead samples x[4c+4] and x[4c+5]. The
look-ahead register is empty in step 0, and x[-1] is 0.

Lane repacker
-------------

The interpolator outputs of a step are n samples (0 to 5) in strobe order.
The repacker holds up to 16 older samples, also in order. In each step:

- The held samples and the new ones are joined, held samples first.
- If the join has four or more samples, its first four form the output word
  (lane 0 first) and the output register is valid in the next step.
  Otherwise the output register is invalid in the next step.
- The rest stay held. If more than 16 would remain, the newest samples beyond
  the sixteenth are dropped and ``STATUS.overflow`` is set.

At most one word leaves per step, so a step with fewer than four strobes
leaves a bubble, and the samples held after it delay every later word by a
step until the buffer drains. A fifth strobe in a step only adds a held
sample. Bus word *k* holds strobes 4k to 4k+3 until the first dropped
sample, so lanes 0 and 2 carry the on-time samples (the first sample of a
bit) and lanes 1 and 3 the mid-point samples.

Carrier NCO and derotators
--------------------------

The carrier NCO keeps a 16-bit unsigned base phase B (2\ :sup:`16` is one
turn) and takes a 16-bit signed frequency word F, in phase units a sample,
from the loop filter. Lane *k* of a word is rotated by φ\ :sub:`k` =
B + k F (mod 2\ :sup:`16`).

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Loaded at the end of every step with
   * - B
     - 16, unsigned
     - B + P\ :sub:`c` + 4F (mod 2\ :sup:`16`), or B + P\ :sub:`c` when the repacker output register is invalid
   * - φ\ :sub:`0` to φ\ :sub:`3`
     - 16, unsigned
     - B + kF (mod 2\ :sup:`16`)
   * - cos\ :sub:`k`, sin\ :sub:`k`
     - 9, signed
     - ``COS_TABLE[i]``, ``SIN_TABLE[i]`` with i = φ\ :sub:`k` >> 8

The two tables have 256 entries each, ``COS_TABLE[i]`` = round(128
cos(2πi/256)) and ``SIN_TABLE[i]`` = round(128 sin(2πi/256)), rounded to
the nearest integer, so the values run from -128 to 128 and entry 0 is
(128, 0). They are symmetric by quarter turns, so a 65-entry quarter table
with sign logic gives the same values.

The repacker output word in step *s* is rotated with the table registers of
step *s*, which come from B in step *s* - 2. B advances by 4F in every step
whose repacker output register is valid, so the phase of a word counts
exactly the valid words two steps before it and a bubble does not shift the
phase of later words.

For lane *k* with input (I, Q) and table values (c, s)::

    stage 1:  Ic, Qs, Qc, Is                  (8 x 9-bit products)
    stage 2:  I' = sat(round(Ic + Qs, 7), 8)
              Q' = sat(round(Qc - Is, 7), 8)

This is (I + jQ) e\ :sup:`-jφ`. At phase 0 the derotator returns its input
unchanged.

Phase and timing detectors
--------------------------

Both detectors take the derotator output word in step *s* and load their
error registers at the end of the step. A timing detector on the raw
interpolator outputs would see a constant-envelope signal, for which the
Gardner error averages to nearly zero at every timing phase, so the timing
loop closes through the derotators and the detectors work on rails rotated
by an eighth of a turn::

    A = I - Q,  B = I + Q                     (9-bit)
    sgn(x) = +1 for x >= 0, -1 for x < 0

The constellation points 1, j, -1 and -j then have rails (+,+), (-,+),
(-,-) and (+,-), which is the sign mapping of the specification's trellis.

The phase detector is decision-directed on the on-time lanes 0 and 2::

    d(y) = sgn(A) B - sgn(B) A                 (10-bit)
    Ec = d(y0) + d(y2)                         (11-bit)

d is 2|y| sin θ for a sample θ ahead of its nearest axis point.

The timing detector is the Gardner detector with the on-time samples
replaced by their rail decisions. For an on-time sample o, the mid-point
sample m before it and the on-time sample p before that::

    g(p, m, o) = A(m) (sgn A(p) - sgn A(o)) / 2 + B(m) (sgn B(p) - sgn B(o)) / 2

- Et = g(h2, h3, y0) + g(y0, y1, y2), 11-bit, where h2 and h3 are lanes 2
  and 3 of the previous valid derotator output word.
- h2 and h3 load with every valid word and are 0 after reset.
- Et is positive when the strobes are early.

When the derotator output register is invalid, Ec and Et are 0 and h2 and
h3 hold.

Loop filters and gains
----------------------

``LOOP_GAINS`` holds four right shifts: Kt\ :sub:`p` [3:0], Kt\ :sub:`i`
[7:4], Kc\ :sub:`p` [11:8] and Kc\ :sub:`i` [15:12]. Both filters are
proportional-integral with a 24-bit integrator, of which the upper 16 bits
are the filter's output. Shifts are arithmetic.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Loaded at the end of every step with
   * - Zt (timing integrator)
     - 24
     - sat(Zt + ((Et << 12) >> Kt\ :sub:`i`), 24)
   * - v (timing filter output)
     - 16
     - sat(((Et << 8) >> Kt\ :sub:`p`) + (Zt >> 8), 16), with Zt before this step's update
   * - T (spacing)
     - 16, unsigned
     - ``TIMING_STEP`` + v, limited to 0x3400 to 0xFFFF
   * - Zc (carrier integrator)
     - 24
     - sat(Zc + ((Ec << 12) >> Kc\ :sub:`i`), 24)
   * - P\ :sub:`c` (carrier phase step)
     - 16
     - sat((Ec << 8) >> Kc\ :sub:`p`, 16)

F is Zc >> 8. ``TIMING_FREQ`` reads Zt >> 8 and ``CARRIER_FREQ`` reads F,
both as 16-bit two's complement. All of these registers are 0 after reset,
except T, which is 0x4000. T also loads in every cycle before the first
step, so a ``TIMING_STEP`` written before the first sample applies to word 0.

A disabled loop is held at zero. While ``CONTROL[0]`` is 0, Zt and v load 0
in every step, so T = ``TIMING_STEP``. While ``CONTROL[1]`` is 0, Zc,
P\ :sub:`c` and B load 0 in every step, so every lane is rotated by phase 0
and the derotators pass their input unchanged. Enabling a loop starts it
from zero.

Loop delays
-----------

The carrier loop has exactly 7 registered stages, counted in steps from the
derotator output register back to it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Step
   * - Derotator output
     - I', Q'
     - *s*
   * - Phase detector
     - Ec
     - *s* + 1
   * - Loop filter
     - Zc, P\ :sub:`c`
     - *s* + 2
   * - NCO
     - B
     - *s* + 3
   * - Phase sum
     - φ\ :sub:`k`
     - *s* + 4
   * - Tables
     - cos\ :sub:`k`, sin\ :sub:`k`
     - *s* + 5
   * - Complex multiply
     - products, then I', Q'
     - *s* + 6, *s* + 7

In the timing loop the derotator output of step *s* gives Et in step
*s* + 1, v in step *s* + 2 and T in step *s* + 3, where the NCO uses it for
the input word of step *s* + 3. At full rate with the repacker buffer empty
the error from input word *c* therefore sets the spacing of input word
*c* + 10.

Distributor
-----------

The distributor counts valid bus words from reset (N, starting at 0). In
every cycle its register loads the derotator output word with valid set
when the cycle is a step and the derotator output is valid, so each word is
on the bus for exactly one cycle. With word N it raises ``window_start`` of
partition (N >> 7) mod 4 when N mod 128 = 0, so bus word 128w starts window
*w*. N counts only valid words, and bus gaps do not move the window
boundaries in the stream.

Matched filters
---------------

Partition step *n* (0 to 511) of a window uses the window's samples r[0] to
r[1023], with r[i] = 0 outside that range. The ``MF_TAPS`` taps sit at span
offsets o to o + ``MF_TAPS`` - 1 of a 10-tap span, with
o = (10 - ``MF_TAPS``) / 2 rounded down. For pulse *p* (0 or 1) and each of
I and Q::

    acc = sum over i of h_p[i] r[2n - 4 + o + i]
    y_p = sat(round(acc, 7), 8)

The coefficients h\ :sub:`p` are 8-bit, held in each partition's
configuration registers.

Branch metrics and ACS
----------------------

A branch has a0 = j\ :sup:`q(n)` and a1 = j α\ :sub:`n` j\ :sup:`q(n-1)`.
Because j\ :sup:`q(n)` = j α\ :sub:`n` j\ :sup:`q(n-1)` whenever
α\ :sub:`n` is not 0, a1 is a0 on a transition and 0 elsewhere. Both PAM
pulses of SOQPSK-TG are real in this form, so without the factor j the
pulse-1 part of the signal is in
quadrature with a1, a least-squares fit gives zero pulse-1 taps, and the
detector is left with an error floor near 10\ :sup:`-2`. The branch metric
is therefore:

- Re{conj(a0) (y0 + y1)} on a transition (α\ :sub:`n` = ±1)
- Re{conj(a0) y0} otherwise

where Re{conj(j\ :sup:`q`) y} is yI, yQ, -yI or -yQ for q = 0 to 3. The
metric is a 9-bit value.

- Path metrics are 14-bit, added modulo 2\ :sup:`14`. At step 0 of a window
  every metric is 0 before the branch metric is added.
- Of the two candidates into a state, the one from predecessor
  (b\ :sub:`n-1`, 1) wins when its candidate minus the other, wrapped to 14
  bits signed, is greater than 0, and the decision bit is then 1. On a tie
  predecessor (b\ :sub:`n-1`, 0) wins.
- Δ is the magnitude of that wrapped difference, limited to 127.
- State *s* = 2 b\ :sub:`n` + b\ :sub:`n-1`.

Soft bits
---------

The soft bit of step *m* is (2b - 1) × min(rel >> 2, 31), where rel is the
reliability of the specification's traceback rule (0 to 127).
