import numpy as np

# SOQPSK-TG PULSE
RHO = 0.7
BANDWIDTH = 1.25
TAPER_FLAT = 1.5
TAPER_ROLL = 0.5
PULSE_BITS = 8
FINE = 4096                   # phase pulse points per bit

# The first stream sample is the on-time sample of bit -128. It sits half a bit
# after the centre of that bit's frequency pulse, where the timing detector
# averages to zero, so a signal without offsets needs no timing correction.
LOCK_PHASE = 0.5

AMPLITUDE = 90.0


def frequency_pulse(t):
    u = np.asarray(t, dtype=float) / 2.0
    x = RHO * BANDWIDTH * u
    den = 1.0 - 4.0 * x * x
    near = np.abs(den) < 1e-9
    shaped = np.where(near, np.pi / 4.0, np.cos(np.pi * x) / np.where(near, 1.0, den))
    y = np.pi * BANDWIDTH * u
    small = np.abs(y) < 1e-12
    sinc = np.where(small, 1.0, np.sin(y) / np.where(small, 1.0, y))
    au = np.abs(u)
    roll = 0.5 * (1.0 + np.cos(np.pi / TAPER_ROLL * (au - TAPER_FLAT)))
    window = np.where(au < TAPER_FLAT, 1.0, np.where(au <= TAPER_FLAT + TAPER_ROLL, roll, 0.0))
    return shaped * sinc * window


def _phase_pulse_table():
    half = PULSE_BITS // 2
    t = -half + (np.arange(PULSE_BITS * FINE) + 0.5) / FINE
    g = frequency_pulse(t)
    g *= 0.5 / (g.sum() / FINE)
    q = np.concatenate([[0.0], np.cumsum(g) / FINE])
    return q


PHASE_PULSE = _phase_pulse_table()


def phase_pulse(t):
    """Integral of the frequency pulse centred on 0, from 0 before -4 to 1/2 after 4."""
    half = PULSE_BITS // 2
    x = (np.asarray(t, dtype=float) + half) * FINE
    x = np.clip(x, 0.0, PULSE_BITS * FINE)
    i = np.minimum(np.floor(x).astype(int), PULSE_BITS * FINE - 1)
    f = x - i
    return PHASE_PULSE[i] * (1.0 - f) + PHASE_PULSE[i + 1] * f


# MAPPING
QUADRANT = {(1, 1): 0, (-1, 1): 1, (-1, -1): 2, (1, -1): 3}


def phase_index(bits, first_bit):
    """q for every bit, from the bit and the one before it and the parity of the bit number."""
    a = 2 * np.asarray(bits, dtype=int) - 1
    q = np.zeros(len(a), dtype=int)
    for k in range(len(a)):
        n = first_bit + k
        previous = a[k - 1] if k > 0 else 1
        pair = (a[k], previous) if n % 2 == 0 else (previous, a[k])
        q[k] = QUADRANT[pair]
    return q


def ternary(q):
    alpha = np.zeros(len(q), dtype=int)
    alpha[1:] = (np.diff(q) + 1) % 4 - 1
    return alpha


class Burst:
    """Bits -MARGIN-128 onwards and the complex baseband they give at any time in bits."""

    MARGIN = 16

    def __init__(self, bit_count, seed):
        rng = np.random.default_rng(seed)
        self.first_bit = -128 - self.MARGIN
        self.bits = rng.integers(0, 2, bit_count + 128 + 2 * self.MARGIN)
        self.q = phase_index(self.bits, self.first_bit)
        self.alpha = ternary(self.q)

    def bit(self, n):
        return int(self.bits[n - self.first_bit])

    def phase(self, t):
        """Phase in radians at times t (bits). Bit n's frequency pulse is centred on n."""
        t = np.asarray(t, dtype=float)
        steps = np.concatenate([[0], np.cumsum(self.alpha)])
        last = len(self.alpha) - 1
        settled = np.floor(t).astype(int) - PULSE_BITS // 2 - 1 - self.first_bit
        if settled.min() < 0 or settled.max() + 10 > last:
            raise ValueError("sample times outside the burst")
        theta = np.pi / 2 * (self.q[0] + steps[settled + 1])
        for j in range(1, 11):
            k = settled + j
            theta += np.pi * self.alpha[k] * phase_pulse(t - (k + self.first_bit))
        return theta

    def waveform(self, t):
        return np.exp(1j * self.phase(t))

    def inverted(self, numbers):
        """The same burst with the bits of the given numbers inverted."""
        other = Burst.__new__(Burst)
        other.first_bit = self.first_bit
        other.bits = self.bits.copy()
        for n in numbers:
            other.bits[n - self.first_bit] ^= 1
        other.q = phase_index(other.bits, other.first_bit)
        other.alpha = ternary(other.q)
        return other


def sample_times(count, samples_per_bit=2.0, rate_offset=0.0, timing_phase=0.0):
    """Sample k at bit time -128 + LOCK_PHASE + timing_phase/samples_per_bit + k/(samples_per_bit/(1-rate_offset)).

    rate_offset > 0 makes the bit rate that much slower than samples_per_bit suggests,
    timing_phase is in input samples and moves every sample later.
    """
    k = np.arange(count)
    rate = samples_per_bit / (1.0 - rate_offset)
    return -128.0 + LOCK_PHASE + timing_phase / samples_per_bit + k / rate


# A blend stretch covers its bits and the pulse overlap on either side.
BLEND_MARGIN = 6


def blend(burst, stretches, count, amplitude=AMPLITUDE):
    """count 8-bit complex samples of burst, mixed over each stretch with a second burst.

    A stretch is (first bit, length in bits, weight of burst). The second burst inverts the
    stretch's first bit and every other bit after it, so both bursts stay in different trellis
    states over the whole stretch and differ on one rail only.
    """
    numbers = [first + k for first, length, _ in stretches for k in range(0, length, 2)]
    other = burst.inverted(numbers)
    t = sample_times(count)
    weight = np.ones(count)
    for first, length, share in stretches:
        weight[(t >= first - BLEND_MARGIN) & (t <= first + length + BLEND_MARGIN)] = share
    z = amplitude * (weight * burst.waveform(t) + (1.0 - weight) * other.waveform(t))
    return quantize(z)


def quantize(z):
    i = np.clip(np.round(z.real), -128, 127).astype(int)
    q = np.clip(np.round(z.imag), -128, 127).astype(int)
    return i, q


def transmit(burst, count, samples_per_bit=2.0, rate_offset=0.0, timing_phase=0.0,
             carrier_phase=0.0, carrier_frequency=0.0, ebn0_db=None, amplitude=AMPLITUDE, seed=0):
    """count 8-bit complex samples, carrier offset in radians and cycles a sample."""
    t = sample_times(count, samples_per_bit, rate_offset, timing_phase)
    z = amplitude * burst.waveform(t)
    k = np.arange(count)
    z = z * np.exp(1j * (carrier_phase + 2 * np.pi * carrier_frequency * k))
    if ebn0_db is not None:
        rng = np.random.default_rng(seed + 1000003)
        rate = samples_per_bit / (1.0 - rate_offset)
        sigma = amplitude * np.sqrt(rate / (2.0 * 10 ** (ebn0_db / 10.0)))
        z = z + sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    return quantize(z)
