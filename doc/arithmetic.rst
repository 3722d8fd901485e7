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
   * - Look-ahead register (word *c*, its strobes with their
       ``INTERP_COEF`` taps, x[4c-1])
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
word, each with the taps of its phase as ``INTERP_COEF`` holds them in step
*c*, and the interpolators start in step *c* + 1, when the input register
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
pulse-1 part of the signal is in quadrature with a1 and a least-squares fit
gives zero pulse-1 taps. In the model that raises the bit error rate at 9 dB
E\ :sub:`b`/N\ :sub:`0` from about 2·10\ :sup:`-4` to about
10\ :sup:`-2`. The branch metric is therefore:

- Re{conj(a0) (y0 + y1)} on a transition (α\ :sub:`n` = ±1)
- Re{conj(a0) y0} otherwise

where Re{conj(j\ :sup:`q`) y} is yI, yQ, -yI or -yQ for q = 0 to 3. The
metric is a 10-bit value, since -(-128 - 128) is 256.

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

Coefficients and loop gains
---------------------------

The reset values below are generated into ``weever_coef_pkg`` by
``model/gen_coef.py``, together with ``COS_TABLE`` and ``SIN_TABLE``.

Interpolators
~~~~~~~~~~~~~

Phase ph is cubic Lagrange interpolation through x[m-1] to x[m+2] at
μ = ph/16, scaled by 64 and rounded to the nearest integer, halves away
from zero. Where the rounded taps do not sum to 64,
the taps with the largest rounding residue take the difference, so every
phase passes a constant unchanged. Phase 0 is (0, 64, 0, 0). Because ph
truncates μ, a strobe is interpolated up to 1/16 sample early, and the
timing loop absorbs the mean.

Matched filters
~~~~~~~~~~~~~~~

The two main PAM pulses are fitted to the CPM waveform by least squares. The fit
takes 6000 random bits at two samples a bit, sampled at the timing loop's
lock point (the on-time sample half a bit after the centre of its bit's
frequency pulse), and models the signal as the sum of a0 c\ :sub:`0` and
a1 c\ :sub:`1` over sample offsets -8 to 9 from each bit's on-time sample.
The residual is 4% rms of the amplitude.

- c\ :sub:`0` is centred half a sample after the on-time sample, with
  0.265, 0.675, 0.708 and 0.346 at offsets -1 to 2.
- c\ :sub:`1` is centred on the mid-point sample before it, with 0.259,
  0.439 and 0.259 at offsets -2 to 0.

Tap i of pulse p is round(64 c\ :sub:`p`\ [-4 + o + i]), so the taps keep
the span offsets of the matched-filter section for every ``MF_TAPS`` from 6
to 10. The factor 64 puts the pulse-0 output near ±96 for an input amplitude
of 90, the level of the bench cases. For 10 taps:

.. list-table::
   :header-rows: 1

   * - Pulse
     - Taps 0 to 9
   * - 0
     - 2, 1, 1, 17, 43, 45, 22, 3, -3, -3
   * - 1
     - -5, -1, 17, 28, 17, -1, -5, -2, 0, 0

Loop gains
~~~~~~~~~~

``LOOP_GAINS`` resets to 0xB7A7: Kt\ :sub:`p` = 7, Kt\ :sub:`i` = 10,
Kc\ :sub:`p` = 7 and Kc\ :sub:`i` = 11. The detector slopes were measured in
the model at an input amplitude of 90. Both are proportional to the
amplitude, because the front end has no gain control.

- Et rises by 87 a word for each input sample of timing error (two errors a
  word at full rate).
- Ec rises by about 360 a word for each radian of phase error, which is
  0.0345 a phase unit.

A word moves four strobes, so per word the timing loop corrects a fraction
4 × 87 × 2\ :sup:`8-Ktp` / 2\ :sup:`14` = 0.042 of its error through the
proportional path, and its integrator adds
4 × 87 × 2\ :sup:`4-Kti` / 2\ :sup:`14` = 3.3·10\ :sup:`-4` of the error to
the spacing correction in every word. The carrier loop's figures are
0.0345 × 2\ :sup:`8-Kcp` = 0.069 and 4 × 0.0345 × 2\ :sup:`4-Kci` =
1.1·10\ :sup:`-3`. Both loops are damped near 1.1, and each proportional
fraction times the loop's delay (10 and 7 steps) stays below 0.5.

With these gains the ``offsets`` case locks as follows.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Target
     - Settled
   * - ``TIMING_FREQ``
     - 49 (bit rate 0.3% slow)
     - within 10 from step 217
   * - ``CARRIER_FREQ``, mean of 64 steps
     - 6.6 (10\ :sup:`-4` cycles a sample)
     - within 3 from step 149
   * - Decoded bits
     - none wrong
     - no error from bit 0

At zero offset and 12 dB the workload keeps ``TIMING_FREQ`` within -6 to 10
and ``CARRIER_FREQ`` within ±7.

Both detectors are decision-directed, so the loops acquire together only
from moderate offsets. A timing error beyond about half a sample, or a
carrier error beyond about 20°, before the carrier loop settles can leave the
loops locked a sample or a quarter turn off, and then most bits are wrong.
Nothing flags this. The table gives the bursts out of 16 that decoded with a
bit error rate below 10\ :sup:`-3` after two windows, for a bit rate 0.3%
slow, a carrier frequency of 10\ :sup:`-4` cycles a sample and 15 dB.
Without the rate and frequency offsets, 8 of 8 bursts locked from every
timing phase up to ±0.25 sample and every carrier phase up to ±0.4 rad.

.. list-table::
   :header-rows: 1

   * - Timing phase (samples)
     - -0.4 rad
     - -0.2 rad
     - 0
     - 0.2 rad
     - 0.4 rad
   * - -0.5
     - 4
     - 14
     - 15
     - 8
     - 0
   * - -0.25
     - 14
     - 16
     - 16
     - 15
     - 10
   * - 0.25
     - 15
     - 15
     - 16
     - 16
     - 16
   * - 0.5
     - 15
     - 16
     - 16
     - 16
     - 16

The loops hold lock down to about 9 dB E\ :sub:`b`/N\ :sub:`0`. At 8 dB
they slip often enough that the model's bit error rate rises to several
percent.

Reference model and cases
-------------------------

The model in ``model/`` is Python 3 with numpy. ``weever_model.py`` steps
the front end as the sections above define it and decodes each window by
the specification's trellis and traceback rules. ``transmitter.py``
generates SOQPSK-TG as CPM with the IRIG frequency pulse (ρ = 0.7,
B = 1.25, T1 = 1.5, T2 = 0.5, L = 8), maps the bits to the phase index of the
specification, and adds rate, timing, carrier and noise offsets before
rounding to 8 bits. Bit -128's on-time sample is the first sample.

.. code-block:: sh

   python3 model/gen_coef.py            # rtl/common/weever_coef_pkg.sv
   python3 model/gen_cases.py           # tests/cases/
   python3 model/test_model.py          # self-test, a few seconds

The self-test checks the coefficient tables, zero bit errors on the
``workload``, ``lowrate`` and both tap-count cases, lock in ``offsets``
(at most one error in 1000 bits after two windows, and both frequency
registers at their targets), equal soft words with and without gaps,
windows 0 to 4 of ``overflow``, the latency, and that every windowed soft
bit equals that of one traceback over the whole stream.

The model also gives the cycle of every soft word at full rate. It counts
the front end's stages as above and the partition and reorder stages as the
specification's latency table does. For ``workload``, ``workload_mf6`` and
``workload_mf10`` it gives 867 cycles for bit 0 and one soft word a cycle
from then on.

Cases
~~~~~

Every case uses seeded random bits, so ``gen_cases.py`` rewrites the same
files. The input amplitude is 90, with the stated E\ :sub:`b`/N\ :sub:`0`.

.. list-table::
   :header-rows: 1

   * - Case
     - Lines
     - Soft words
     - Stimulus
   * - ``workload``
     - 2400
     - 2176
     - zero offsets, 12 dB, valid every cycle, the package's ``MF_TAPS``
   * - ``gaps``
     - 2485
     - 2176
     - the ``workload`` words with 15 gaps of 1, 3 and 16 cycles carrying
       junk data, the first before the first word. The soft words equal
       those of ``workload``.
   * - ``offsets``
     - 4000
     - 3840
     - bit rate 0.3% below two a cycle, timing phase +0.3 sample, carrier
       phase 0.35 rad and 10\ :sup:`-4` cycles a sample, 15 dB
   * - ``lowrate``
     - 3000
     - 1280
     - one bit a cycle, ``TIMING_STEP`` 0x8000, 10 dB, so that a quarter of
       the soft bits lie below full reliability (2 bit errors in 2560)
   * - ``noisy``
     - 2400
     - 2176
     - zero offsets, 6 dB, both loops held (``CONTROL`` 0), so that about a
       quarter of the soft bits lie below full reliability (23 bit errors in
       4352)
   * - ``blend``
     - 1300
     - 1152
     - no noise, both loops held. Over six stretches the sent bits are
       mixed with a copy that inverts every other bit, so that two paths
       compete without sharing a trellis state and deep tracers and the
       best-state choice set soft bits. The stretches and weights were chosen
       on the model for this draw of coefficients and ``MF_TAPS`` 6.
   * - ``levels``
     - 800
     - 640
     - no noise, timing phase +0.5 sample, carrier drift of 3 x 10\ :sup:`-4`
       cycles a sample, both loops held. Not a decodable stream (821 bit
       errors in 1280), but its reliability compares meet adjacent levels,
       which noise alone almost never gives.
   * - ``overflow``
     - 2400
     - 2176
     - bit rate 0.5% above two a cycle, 15 dB. The first sample is dropped
       in step 801, so ``STATUS.overflow`` sets, and windows 0 to 4 decode
       without error.
   * - ``workload_mf6``, ``workload_mf8``, ``workload_mf10``
     - 2400
     - 2176
     - the ``workload`` stimulus, expected soft words for ``MF_TAPS`` 6, 8 and
       10 with the reset coefficients of that count

Each case has three files for ``$readmemh``, each with a first line that
names its generator:

- ``NAME.smp`` has one line a cycle, 17 hex digits
  {3'b000, ``smp_valid``, ``smp_data[63:0]``}, from the first cycle the
  bench drives after reset.
- ``NAME.soft`` has one line for each expected ``soft_data`` word in order,
  3 hex digits.
- ``NAME.len`` holds four hex lines: the number of ``.smp`` lines, the
  number of ``.soft`` lines, the ``TIMING_STEP`` value and the ``CONTROL``
  value.

The bench must write ``TIMING_STEP`` and ``CONTROL`` before it drives the
first line and
hold ``smp_valid`` low after the last. The last few words then stay in the
front end, so ``.soft`` holds exactly the windows whose 256 bus words reach
the partitions.

Partition cases
~~~~~~~~~~~~~~~

The partition's own bench replays the bus that a case gives the partitions,
once for each partition, and compares the soft bits of every window that
partition decodes. ``gen_cases.py`` writes these cases from the model's
bus words and windows, for every case above but the tap-count ones, and for
two that only the partition bench runs:

.. list-table::
   :header-rows: 1

   * - Case
     - Bus lines
     - Windows
     - Stimulus
   * - ``coefs``
     - 2393
     - 17
     - the ``workload`` bus, decoded with taps at 2.5 times the scale of the
       reset taps, which the bench writes over the coefficient port first
       (7 bit errors in 4352)
   * - ``depth``
     - 2393
     - 17
     - no noise, both loops held. Over bits 256w+240 to 256w+400 of every
       window *w* the sent bits are mixed in equal parts with a copy that
       inverts every other bit, so two survivors stay apart through each
       window's depth. The generator checks that in each of the 17 windows
       another start state of the traceback gives other soft bits.

Each partition case has three files:

- ``NAME.plen``: the number of ``.bus`` lines, the number of decoded
  windows, ``MF_TAPS``, and then the 2 x ``MF_TAPS`` coefficients (pulse 0
  first) that the bench writes where they differ from the reset values,
  one hex value a line.
- ``NAME.bus``: one line a cycle from the first bus word on, 17 hex digits.
  The first digit holds ``smp_bus_valid`` (bit 0), a window start (bit 1)
  and the partition of that window (bits 3 and 2); the rest is the bus word,
  0 where no word is valid, and the bench drives other data there.
- ``NAME.psoft``: the soft bits of every decoded window in window order,
  each window's in the order the partition sends them (steps 383 down to
  128), one 6-bit value a line.

A window start whose window does not get all 256 words before the case ends
is still driven, and the bench then expects no soft bit from it.

Traces
~~~~~~

``python3 model/gen_cases.py NAME --trace`` also writes the case's internal
streams to ``build/model/trace_NAME/``, one record a line, values in hex and
samples as {Q, I}.

.. list-table::
   :header-rows: 1

   * - File
     - Line
   * - ``strobes.txt``
     - step, strobe count, ``pos``, T
   * - ``interpolator.txt``
     - step, sample count, interpolator outputs held in that step
   * - ``repacker.txt``
     - step, repacker output word
   * - ``derotator.txt``
     - step, derotator output word
   * - ``bus.txt``
     - cycle on the bus (cycle 0 carries the first ``.smp`` line), bus word,
       partition given ``window_start`` or ``-``
   * - ``mf_pK.txt``
     - window, ACS step, y0 as {Q, I}, y1 as {Q, I}, for partition K
   * - ``acs_pK.txt``
     - window, ACS step, decision word
   * - ``soft_pK.txt``
     - window, step (383 down to 128), soft bit, in partition order
