import os

import coefficients

# SIZES
LANES = 4
WINDOW_STEPS = 512
WINDOW_WORDS = 256
WINDOW_PERIOD = 128           # bus words between window starts
PARTITIONS = 4
METRIC_BITS = 14
DELTA_MAX = 127
UPDATE_DEPTH = 16
REPACKER_DEPTH = 16
MF_SPAN = 10

# PIPELINE (cycles)
FRONT_LATENCY = 10
ACS_LOOKAHEAD = 14
TRACEBACK_START = 515         # ACS step 0 to step 511 in the traceback pin register
RELIABILITY_LATENCY = 3
REORDER_LATENCY = 6           # step 128 in the partition output register to soft_data
SPEC_LATENCY = 867


def sat(v, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, v))


def rnd(v, k):
    return (v + (1 << (k - 1))) >> k


def wrap(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def sgn(v):
    return 1 if v >= 0 else -1


class Config:
    def __init__(self, mf_taps=8, timing_step=0x4000, control=0x3, loop_gains=None,
                 interp=None, mf=None):
        self.mf_taps = mf_taps
        self.timing_step = timing_step
        self.control = control
        self.loop_gains = coefficients.loop_gains_word() if loop_gains is None else loop_gains
        self.interp = coefficients.interpolator_table() if interp is None else interp
        self.mf = coefficients.mf_taps(mf_taps) if mf is None else mf
        self.cos = coefficients.cosine_table()
        self.sin = coefficients.sine_table()

    def gain(self, field):
        return (self.loop_gains >> (4 * field)) & 0xF


# SMP WORDS
def pack_word(samples):
    word = 0
    for k, (i, q) in enumerate(samples):
        word |= ((int(i) & 0xFF) | ((int(q) & 0xFF) << 8)) << (16 * k)
    return word


def unpack_word(word):
    samples = []
    for k in range(LANES):
        lane = (word >> (16 * k)) & 0xFFFF
        samples.append((wrap(lane & 0xFF, 8), wrap(lane >> 8, 8)))
    return samples


class Trace:
    """Per-step text records for debugging the RTL, one file a stream."""

    def __init__(self, folder):
        self.folder = folder
        self.files = {}
        if folder:
            os.makedirs(folder, exist_ok=True)

    def __bool__(self):
        return bool(self.folder)

    def write(self, name, line):
        if name not in self.files:
            self.files[name] = open(os.path.join(self.folder, name + ".txt"), "w")
        self.files[name].write(line + "\n")

    def close(self):
        for f in self.files.values():
            f.close()


# FRONT END
class FrontEnd:
    """Timing and carrier recovery, repacker and distributor, advanced one step at a time."""

    def __init__(self, config, trace=None):
        self.config = config
        self.trace = trace or Trace(None)
        self.step_count = 0

        # Timing NCO and look-ahead register
        self.spacing = config.timing_step
        self.pos = 0
        self.look_ahead = None              # (samples, strobes, x[4c-1])

        # Interpolator pipeline: products, sums, outputs
        self.interp_pipe = [[], [], []]

        # Repacker
        self.held = []
        self.repacked = None                # four samples or None
        self.overflow = False
        self.overflow_step = None

        # Carrier NCO, tables, derotators
        self.base = 0
        self.phase = [0, 0, 0, 0]
        self.table = [(128, 0)] * 4
        self.derotator_products = None
        self.derotated = None

        # Detectors and loop filters
        self.error_timing = 0
        self.error_carrier = 0
        self.history = [(0, 0), (0, 0)]     # lanes 2 and 3 of the last valid derotated word
        self.timing_integrator = 0
        self.timing_output = 0
        self.carrier_integrator = 0
        self.carrier_step = 0

        # Distributor
        self.bus_count = 0

        # TIMING_FREQ and CARRIER_FREQ after each step
        self.timing_freq_log = []
        self.carrier_freq_log = []

    # Datapath
    def strobes(self):
        positions = []
        p = self.pos
        while p < 4 << 14:
            positions.append(p)
            p += self.spacing
        return positions, p - (4 << 14)

    def interpolate(self, samples, strobes, before, after):
        x = [before] + list(samples) + list(after[:2])
        out = []
        for p in strobes:
            m = p >> 14
            phase = (p & 0x3FFF) >> 10
            h = self.config.interp[phase]
            taps = x[m:m + 4]
            i = sat(rnd(sum(h[k] * taps[k][0] for k in range(4)), 6), 8)
            q = sat(rnd(sum(h[k] * taps[k][1] for k in range(4)), 6), 8)
            out.append((i, q))
        return out

    def derotate(self, word, table):
        out = []
        for (i, q), (c, s) in zip(word, table):
            out.append((sat(rnd(i * c + q * s, 7), 8), sat(rnd(q * c - i * s, 7), 8)))
        return out

    @staticmethod
    def rails(y):
        return y[0] - y[1], y[0] + y[1]

    def phase_error(self, y):
        a, b = self.rails(y)
        return sgn(a) * b - sgn(b) * a

    def gardner(self, previous, mid, on_time):
        ap, bp = self.rails(previous)
        am, bm = self.rails(mid)
        ao, bo = self.rails(on_time)
        return am * (sgn(ap) - sgn(ao)) // 2 + bm * (sgn(bp) - sgn(bo)) // 2

    def step(self, samples):
        """One step: the input register holds `samples` (four (I, Q) pairs)."""
        config = self.config
        s = self.step_count
        timing_on = config.control & 1
        carrier_on = (config.control >> 1) & 1

        # NCO
        strobes, pos_next = self.strobes()
        before = self.look_ahead[0][3] if self.look_ahead else (0, 0)
        look_ahead_next = (samples, strobes, before)

        # Interpolators
        products_next = []
        if self.look_ahead:
            held_samples, held_strobes, held_before = self.look_ahead
            products_next = self.interpolate(held_samples, held_strobes, held_before, samples)
        interp_out = self.interp_pipe[2]
        if self.trace:
            lanes = " ".join("%04x" % (((q & 0xFF) << 8) | (i & 0xFF)) for i, q in interp_out)
            self.trace.write("interpolator", "%d %d %s" % (s, len(interp_out), lanes))

        # Repacker
        joined = self.held + interp_out
        if len(joined) >= LANES:
            repacked_next = joined[:LANES]
            held_next = joined[LANES:]
        else:
            repacked_next = None
            held_next = joined
        if len(held_next) > REPACKER_DEPTH:
            held_next = held_next[:REPACKER_DEPTH]
            if not self.overflow:
                self.overflow_step = s
            self.overflow = True
        if self.trace and self.repacked is not None:
            self.trace.write("repacker", "%d %016x" % (s, pack_word(self.repacked)))

        # Carrier NCO, tables, derotator stages
        freq = self.carrier_integrator >> 8
        if carrier_on:
            base_next = (self.base + self.carrier_step + (4 * freq if self.repacked is not None else 0)) & 0xFFFF
        else:
            base_next = 0
        phase_next = [(self.base + k * freq) & 0xFFFF for k in range(LANES)]
        table_next = [(config.cos[p >> 8], config.sin[p >> 8]) for p in self.phase]
        products_rot_next = self.derotate(self.repacked, self.table) if self.repacked is not None else None
        derotated_next = self.derotator_products
        if self.trace and self.derotated is not None:
            self.trace.write("derotator", "%d %016x" % (s, pack_word(self.derotated)))

        # Detectors
        y = self.derotated
        if y is not None:
            error_carrier_next = self.phase_error(y[0]) + self.phase_error(y[2])
            error_timing_next = self.gardner(self.history[0], self.history[1], y[0]) + self.gardner(y[0], y[1], y[2])
            history_next = [y[2], y[3]]
        else:
            error_carrier_next = 0
            error_timing_next = 0
            history_next = self.history

        # Loop filters
        kt_p, kt_i, kc_p, kc_i = (config.gain(k) for k in range(4))
        et = self.error_timing
        ec = self.error_carrier
        if timing_on:
            timing_integrator_next = sat(self.timing_integrator + ((et << 12) >> kt_i), 24)
            timing_output_next = sat(((et << 8) >> kt_p) + (self.timing_integrator >> 8), 16)
        else:
            timing_integrator_next = 0
            timing_output_next = 0
        spacing_next = min(max(config.timing_step + self.timing_output, 0x3400), 0xFFFF)
        if carrier_on:
            carrier_integrator_next = sat(self.carrier_integrator + ((ec << 12) >> kc_i), 24)
            carrier_step_next = sat((ec << 8) >> kc_p, 16)
        else:
            carrier_integrator_next = 0
            carrier_step_next = 0

        # Distributor
        bus = None
        if self.derotated is not None:
            n = self.bus_count
            start = n // WINDOW_PERIOD if n % WINDOW_PERIOD == 0 else None
            bus = (list(self.derotated), start)
            self.bus_count += 1

        # End of step
        if self.trace:
            self.trace.write("strobes", "%d %d %05x %04x" % (s, len(strobes), self.pos, self.spacing))
        self.pos = pos_next
        self.look_ahead = look_ahead_next
        self.interp_pipe = [products_next, self.interp_pipe[0], self.interp_pipe[1]]
        self.held = held_next
        self.repacked = repacked_next
        self.base = base_next
        self.phase = phase_next
        self.table = table_next
        self.derotator_products = products_rot_next
        self.derotated = derotated_next
        self.error_carrier = error_carrier_next
        self.error_timing = error_timing_next
        self.history = history_next
        self.timing_integrator = timing_integrator_next
        self.timing_output = timing_output_next
        self.spacing = spacing_next
        self.carrier_integrator = carrier_integrator_next
        self.carrier_step = carrier_step_next
        self.timing_freq_log.append(self.timing_integrator >> 8)
        self.carrier_freq_log.append(self.carrier_integrator >> 8)
        self.step_count += 1
        return bus


# PARTITION
def matched_filter(r, taps, tap_count, n):
    o = (MF_SPAN - tap_count) // 2
    acc_i = 0
    acc_q = 0
    for i in range(tap_count):
        k = 2 * n - 4 + o + i
        if 0 <= k < len(r):
            acc_i += taps[i] * r[k][0]
            acc_q += taps[i] * r[k][1]
    return sat(rnd(acc_i, 7), 8), sat(rnd(acc_q, 7), 8)


QUADRANT = {(1, 1): 0, (-1, 1): 1, (-1, -1): 2, (1, -1): 3}


def quadrant(n, a_now, a_before):
    return QUADRANT[(a_now, a_before) if n % 2 == 0 else (a_before, a_now)]


def rotate_back(q, y):
    """Re{conj(j^q) y}."""
    return (y[0], y[1], -y[0], -y[1])[q]


def _branch_table():
    table = {}
    for parity in (0, 1):
        for state in range(4):
            for bit in (0, 1):
                b1 = state >> 1
                b2 = state & 1
                q_now = quadrant(parity, 2 * bit - 1, 2 * b1 - 1)
                q_before = quadrant(parity - 1, 2 * b1 - 1, 2 * b2 - 1)
                alpha = (q_now - q_before + 1) % 4 - 1
                table[(parity, state, bit)] = (q_now, abs(alpha))
    return table


BRANCHES = _branch_table()


def metric_of(parity, state_from, bit, y0, y1):
    """Re{conj(a0) y0 + conj(a1) y1} with a1 = j alpha j^q(n-1), which is a0 on a transition and 0 elsewhere."""
    q_now, transition = BRANCHES[(parity, state_from, bit)]
    if transition:
        return rotate_back(q_now, (y0[0] + y1[0], y0[1] + y1[1]))
    return rotate_back(q_now, y0)


def acs_window(r, config, trace=None, label="", window=0):
    """Matched filters, branch metrics and ACS over 512 steps. Returns decision words and final metrics."""
    mask = (1 << METRIC_BITS) - 1
    metric = [0, 0, 0, 0]
    words = []
    for n in range(WINDOW_STEPS):
        y0 = matched_filter(r, config.mf[0], config.mf_taps, n)
        y1 = matched_filter(r, config.mf[1], config.mf_taps, n)
        if trace:
            trace.write("mf" + label, "%s %d %02x%02x %02x%02x" % (window, n, y0[1] & 0xFF, y0[0] & 0xFF,
                                                                    y1[1] & 0xFF, y1[0] & 0xFF))
        before = [0, 0, 0, 0] if n == 0 else metric
        new = [0, 0, 0, 0]
        word = 0
        for state in range(4):
            bit = state >> 1
            b1 = state & 1
            from0 = 2 * b1
            from1 = 2 * b1 + 1
            c0 = (before[from0] + metric_of(n % 2, from0, bit, y0, y1)) & mask
            c1 = (before[from1] + metric_of(n % 2, from1, bit, y0, y1)) & mask
            diff = wrap(c1 - c0, METRIC_BITS)
            decision = 1 if diff > 0 else 0
            new[state] = c1 if decision else c0
            delta = min(abs(diff), DELTA_MAX)
            word |= decision << state
            word |= delta << (4 + 7 * state)
        metric = new
        words.append(word)
        if trace:
            trace.write("acs" + label, "%s %d %08x" % (window, n, word))
    return words, metric


def best_state(metric):
    best = 0
    for state in range(1, 4):
        if wrap(metric[state] - metric[best], METRIC_BITS) > 0:
            best = state
    return best


def soft_output(words, start_state, last, low, high):
    """Survivor from step `last` down, soft bits of steps high down to low (high first)."""
    u = UPDATE_DEPTH
    state_after = {}
    state = start_state
    for k in range(last, low - 1, -1):
        state_after[k] = state
        decision = (words[k] >> state) & 1
        state = ((state & 1) << 1) | decision
    state_after[low - 1] = state

    reliability = {m: DELTA_MAX for m in range(low, high + 1)}
    for k in range(min(high + u, last), low, -1):
        s = state_after[k]
        decision = (words[k] >> s) & 1
        delta = (words[k] >> (4 + 7 * s)) & 0x7F
        # The competitor's state after step k-1 differs from the survivor's in b(k-2).
        competitor = ((s & 1) << 1) | (1 - decision)
        for m in range(k - 1, max(k - u, low) - 1, -1):
            if m <= high and (competitor >> 1) != (state_after[m] >> 1):
                reliability[m] = min(reliability[m], delta)
            if m > low:
                competitor = ((competitor & 1) << 1) | ((words[m] >> competitor) & 1)
    soft = []
    for m in range(high, low - 1, -1):
        bit = state_after[m] >> 1
        magnitude = min(reliability[m] >> 2, 31)
        soft.append(magnitude if bit else -magnitude)
    return soft


def traceback(words, start_state):
    """Two-step traceback of a window: soft bits of steps 383 down to 128."""
    return soft_output(words, start_state, WINDOW_STEPS - 1, 128, 383)


def decode_window(r, config, trace=None, label="", window=0):
    words, metric = acs_window(r, config, trace, label, window)
    soft = traceback(words, best_state(metric))
    if trace:
        for i, v in enumerate(soft):
            trace.write("soft" + label, "%s %d %02x" % (window, 383 - i, v & 0x3F))
    return soft


# TOP
class Result:
    pass


def run(words, valid, config, trace_folder=None):
    """words: 64-bit smp_data per cycle, valid: smp_valid per cycle (cycle 0 is the first driven)."""
    trace = Trace(trace_folder)
    front = FrontEnd(config, trace)
    bus_words = []                  # (samples, window start or None, cycle on the bus)
    smp_cycles = []
    for cycle, (word, v) in enumerate(zip(words, valid)):
        if not v:
            continue
        # The input register holds this word in the next cycle, which is the step.
        step_cycle = cycle + 1
        smp_cycles.append(cycle)
        bus = front.step(unpack_word(word))
        if bus is not None:
            samples, start = bus
            bus_words.append((samples, start, step_cycle + 1))
            if trace:
                trace.write("bus", "%d %016x %s" % (step_cycle + 1, pack_word(samples),
                            "-" if start is None else "%d" % (start % PARTITIONS)))

    windows = []
    w = 0
    while WINDOW_PERIOD * w + WINDOW_WORDS <= len(bus_words):
        first = WINDOW_PERIOD * w
        r = []
        for k in range(WINDOW_WORDS):
            r.extend(bus_words[first + k][0])
        label = "_p%d" % (w % PARTITIONS)
        soft = decode_window(r, config, trace, label, w)
        windows.append(soft)
        w += 1

    # Reorder into stream order, and cycles at full rate.
    soft_words = []
    soft_cycles = []
    previous_end = None
    for w, soft in enumerate(windows):
        stream = soft[::-1]          # steps 128 to 383, bits 256w to 256w+255
        first = WINDOW_PERIOD * w
        bus_cycles = [bus_words[first + k][2] for k in range(WINDOW_WORDS)]
        regular = all(bus_cycles[k] == bus_cycles[0] + k for k in range(WINDOW_WORDS))
        c = bus_cycles[0] + 1
        start = c + ACS_LOOKAHEAD + TRACEBACK_START + 383 + RELIABILITY_LATENCY + REORDER_LATENCY
        if previous_end is not None and start <= previous_end:
            start = previous_end + 1
        for i in range(WINDOW_WORDS // 2):
            soft_words.append(((stream[2 * i + 1] & 0x3F) << 6) | (stream[2 * i] & 0x3F))
            soft_cycles.append(start + i if regular else None)
        previous_end = start + WINDOW_WORDS // 2 - 1 if regular else None
    trace.close()

    result = Result()
    result.soft_words = soft_words
    result.soft_cycles = soft_cycles
    result.windows = windows
    result.bus_words = bus_words
    result.smp_cycles = smp_cycles
    result.overflow = front.overflow
    result.timing_freq = front.timing_freq_log
    result.carrier_freq = front.carrier_freq_log
    result.front = front
    return result


def soft_bits(result):
    """Soft bits in stream order, bit 0 first."""
    out = []
    for w in result.soft_words:
        for half in (w & 0x3F, w >> 6):
            out.append(wrap(half, 6))
    return out


def latency(result):
    """Cycles from the smp_data cycle carrying bit 0's first sample to the cycle carrying its soft bit."""
    # Bit 0's first sample is stream sample 256, lane 0 of the 65th valid input word.
    if len(result.smp_cycles) < 65 or not result.soft_cycles or result.soft_cycles[0] is None:
        return None
    return result.soft_cycles[0] - result.smp_cycles[64]
