import functools

import numpy as np

import transmitter as tx

MF_SPAN = 10
MF_FIRST = -4                 # span offset of tap 0 from a step's on-time sample
MF_SCALE = 64.0               # tap value for a pulse sample of 1.0

# LOOP_GAINS fields, as right shifts
TIMING_PROPORTIONAL = 7
TIMING_INTEGRAL = 10
CARRIER_PROPORTIONAL = 7
CARRIER_INTEGRAL = 11


def loop_gains_word(tp=None, ti=None, cp=None, ci=None):
    tp = TIMING_PROPORTIONAL if tp is None else tp
    ti = TIMING_INTEGRAL if ti is None else ti
    cp = CARRIER_PROPORTIONAL if cp is None else cp
    ci = CARRIER_INTEGRAL if ci is None else ci
    return tp | (ti << 4) | (cp << 8) | (ci << 12)


def round_half_away(x):
    x = np.asarray(x, dtype=float)
    return (np.sign(x) * np.floor(np.abs(x) + 0.5)).astype(int)


# INTERPOLATOR
def interpolator_table():
    """Cubic Lagrange through x[m-1] to x[m+2] at mu = phase/16, taps summing to exactly 64."""
    table = []
    for phase in range(16):
        mu = phase / 16.0
        ideal = np.array([
            -mu * (mu - 1) * (mu - 2) / 6.0,
            (mu + 1) * (mu - 1) * (mu - 2) / 2.0,
            -(mu + 1) * mu * (mu - 2) / 2.0,
            (mu + 1) * mu * (mu - 1) / 6.0,
        ]) * 64.0
        taps = round_half_away(ideal)
        error = 64 - taps.sum()
        if error:
            residue = ideal - taps
            order = np.argsort(-residue * np.sign(error))
            for k in order[:abs(error)]:
                taps[k] += int(np.sign(error))
        table.append([int(v) for v in taps])
    return table


# CARRIER TABLES
def cosine_table():
    i = np.arange(256)
    return [int(v) for v in round_half_away(128 * np.cos(2 * np.pi * i / 256))]


def sine_table():
    i = np.arange(256)
    return [int(v) for v in round_half_away(128 * np.sin(2 * np.pi * i / 256))]


# MATCHED FILTERS
@functools.lru_cache(maxsize=None)
def pam_pulses(bit_count=6000, seed=12345, first=-8, last=9):
    """Least-squares fit of the two main PAM pulses to the CPM waveform at two samples a bit.

    Sample offset d counts from the on-time sample of the pulse's own bit, so
    the signal is the sum over n of a0[n] c0[d] + alpha[n] j^q(n-1) c1[d] at
    sample 2n + d. Complex pulses are allowed, and the rms residual is returned.
    """
    burst = tx.Burst(bit_count, seed)
    count = 2 * (bit_count - 64)
    t = tx.sample_times(count)
    s = burst.waveform(t)
    offsets = np.arange(first, last + 1)
    bit_of = np.arange(-128, -128 + count // 2)
    q = burst.q[bit_of - burst.first_bit]
    q_before = burst.q[bit_of - 1 - burst.first_bit]
    alpha = burst.alpha[bit_of - burst.first_bit]
    a0 = 1j ** q
    a1 = alpha * 1j ** q_before
    rows = np.arange(40, count - 40)
    columns = []
    for symbols in (a0, a1):
        for d in offsets:
            column = np.zeros(len(rows), dtype=complex)
            even = (rows - d) % 2 == 0
            column[even] = symbols[(rows[even] - d) // 2]
            columns.append(column)
    m = np.array(columns).T
    solution, *_ = np.linalg.lstsq(m, s[rows], rcond=None)
    residual = s[rows] - m @ solution
    c0 = solution[:len(offsets)]
    c1 = solution[len(offsets):]
    return offsets, c0, c1, float(np.sqrt(np.mean(np.abs(residual) ** 2)))


def mf_taps(tap_count, scale=MF_SCALE):
    """Taps of both pulses for MF_TAPS = tap_count, placed as the arithmetic document says."""
    offsets, c0, c1, _ = pam_pulses()
    # The fit uses alpha j^q(n-1) for pulse 1, and that pulse comes out imaginary.
    # The partition's symbol j alpha j^q(n-1) makes it real, so take the imaginary part.
    pulses = (c0.real, c1.imag)
    start = (MF_SPAN - tap_count) // 2
    taps = []
    for pulse in pulses:
        row = []
        for i in range(tap_count):
            d = MF_FIRST + start + i
            value = pulse[list(offsets).index(d)] if d in offsets else 0.0
            row.append(int(np.clip(round_half_away(scale * value), -128, 127)))
        taps.append(row)
    return taps
