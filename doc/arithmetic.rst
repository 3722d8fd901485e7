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

Timing error detector, loop filter, repacker, carrier loop
----------------------------------------------------------

These are defined by the reference model's designer, in the same style as
above, and must keep the stage counts of the specification's top pipeline.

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

For a branch with pseudo-symbols a0 in {1, j, -1, -j} and a1 in
{0, ±1, ±j}, Re{conj(a0) y0 + conj(a1) y1} is a sum of at most four terms
of ±y0I, ±y0Q, ±y1I and ±y1Q, an 11-bit value.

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
