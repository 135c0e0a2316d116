# Bit-exact arithmetic of the estimator units

import numpy as np

SLOTS = 8
FRAME_SAMPLES = 4200
HEADER_SAMPLES = 420
BODY_SAMPLES = 3780
CANCEL_SAMPLES = 256
LAGS = 256
PN_LENGTH = 255
PREFIX_LENGTH = 82
PILOTS = 128
PILOT_SPACING = 29
CARRIERS = 3780
QUARTER = 945
TABLE_WORDS = 1024
TABLE_AMPLITUDE = 2047
WINDOW_SAMPLES = 512

PN_TAPS = (0, 2, 3, 4)
PN_SEED = 0x01


def saturate(value, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit, min(limit, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conjugate(a):
    return (a[0], -a[1])


# Header sequence

def lfsr_step(state, taps=PN_TAPS):
    feedback = 0
    for tap in taps:
        feedback ^= (state >> tap) & 1
    return (state >> 1) | (feedback << 7)


def lfsr_period(taps=PN_TAPS, seed=PN_SEED):
    state = lfsr_step(seed, taps)
    steps = 1
    while state != seed and steps < 1024:
        state = lfsr_step(state, taps)
        steps += 1
    return steps


def pn_bits(taps=PN_TAPS, seed=PN_SEED):
    state = seed
    bits = []
    for _ in range(PN_LENGTH):
        bits.append(state & 1)
        state = lfsr_step(state, taps)
    return bits


def header_bits():
    pn = pn_bits()
    return [pn[(n - PREFIX_LENGTH) % PN_LENGTH] for n in range(HEADER_SAMPLES)]


# Bit 1 is chip -1
HEADER_BITS = header_bits()
HEADER_CHIPS = [1 - 2 * bit for bit in HEADER_BITS]


# Phasor table

def pack_table_entry(cosine, sine):
    return ((cosine & 0xFFF) << 12) | (sine & 0xFFF)


def unpack_table_entry(word):
    return to_signed(word >> 12, 12), to_signed(word, 12)


def standard_phasor_table(amplitude=TABLE_AMPLITUDE):
    table = []
    for r in range(QUARTER):
        angle = 2 * np.pi * r / CARRIERS
        table.append(pack_table_entry(round(amplitude * np.cos(angle)), round(amplitude * np.sin(angle))))
    return table


def phasor(table, m):
    quadrant, r = divmod(m % CARRIERS, QUARTER)
    cosine, sine = unpack_table_entry(table[r])
    if quadrant == 0:
        return (cosine, -sine)
    if quadrant == 1:
        return (-sine, -cosine)
    if quadrant == 2:
        return (-cosine, sine)
    return (sine, cosine)


def phasor_arrays(table):
    values = [phasor(table, m) for m in range(CARRIERS)]
    real = np.array([v[0] for v in values], dtype=np.int64)
    imaginary = np.array([v[1] for v in values], dtype=np.int64)
    return real, imaginary


# Correlator

ALIAS_FACTOR = 10603
ALIAS_SHIFT = 14
CORRELATION_BITS = 20


def alias_corrected(last, first):
    return saturate(last - ((first * ALIAS_FACTOR) >> ALIAS_SHIFT), CORRELATION_BITS)


def correlate(window):
    """Lag powers P(0..255) of a 512-sample header window of (I, Q) pairs."""
    chips = np.array(HEADER_CHIPS[:PN_LENGTH], dtype=np.int64)
    real = np.array([s[0] for s in window], dtype=np.int64)
    imaginary = np.array([s[1] for s in window], dtype=np.int64)
    real_rows = np.lib.stride_tricks.sliding_window_view(real, PN_LENGTH)[:LAGS]
    imaginary_rows = np.lib.stride_tricks.sliding_window_view(imaginary, PN_LENGTH)[:LAGS]
    sum_real = real_rows @ chips
    sum_imaginary = imaginary_rows @ chips

    # Lag 255 sees 165 of lag 0's chips again, because the header repeats with period 255
    sum_real[LAGS - 1] = alias_corrected(int(sum_real[LAGS - 1]), int(sum_real[0]))
    sum_imaginary[LAGS - 1] = alias_corrected(int(sum_imaginary[LAGS - 1]), int(sum_imaginary[0]))
    power = (sum_real * sum_real + sum_imaginary * sum_imaginary) >> 8
    return [int(p) for p in power]


# Tracker

class Publication:
    def __init__(self, valid, delay, new, drop, changed):
        self.valid = valid
        self.delay = delay
        self.new = new
        self.drop = drop
        self.changed = changed


class Tracker:
    def __init__(self, stepping='A'):
        self.stepping = stepping
        self.reset()

    def reset(self):
        self.primed = False
        self.profile = [0] * LAGS
        self.valid = [False] * SLOTS
        self.delay = [0] * SLOTS
        self.level = [0] * SLOTS
        self.miss = [False] * SLOTS

    def update(self, power, threshold, average_shift, margin_shift):
        # Profile average, first pass after reset written without a read
        if not self.primed:
            self.profile = list(power)
            self.primed = True
        else:
            self.profile = [a + ((p - a) >> average_shift) for a, p in zip(self.profile, power)]
        profile = self.profile

        before = (list(self.valid), list(self.delay))
        below = [False] * SLOTS
        for i in range(SLOTS):
            if self.valid[i]:
                self.level[i] = profile[self.delay[i]]
                below[i] = self.level[i] < threshold

        # Candidates are local peaks above threshold outside the table
        occupied = {self.delay[i] for i in range(SLOTS) if self.valid[i]}
        candidates = []
        for lag in range(LAGS):
            level = profile[lag]
            left = profile[lag - 1] if lag > 0 else 0
            right = profile[lag + 1] if lag < LAGS - 1 else 0
            if level >= threshold and level > left and level >= right and lag not in occupied:
                candidates.append((level, lag))
        candidates.sort(key=lambda c: (-c[0], c[1]))
        candidates = candidates[:SLOTS]

        # Drop, fill free slots, then at most one replacement. The B stepping drops a slot only at
        # its second publication in a row below the threshold: the miss gates the drop term
        # before it reaches the selection.
        drop_term = [self.valid[i] and below[i] for i in range(SLOTS)]
        drop = list(drop_term)
        if self.stepping == 'B':
            drop = [drop_term[i] and self.miss[i] for i in range(SLOTS)]
        for i in range(SLOTS):
            if drop[i]:
                self.valid[i] = False
        new = [False] * SLOTS
        free = [i for i in range(SLOTS) if not self.valid[i]]
        if free:
            for slot, (level, lag) in zip(free, candidates):
                self.valid[slot], self.delay[slot], self.level[slot] = True, lag, level
                new[slot] = True
        elif candidates:
            weakest = min(range(SLOTS), key=lambda i: (self.level[i], -i))
            level, lag = candidates[0]
            limit = self.level[weakest] + (self.level[weakest] >> margin_shift)
            if level > limit:
                self.delay[weakest], self.level[weakest] = lag, level
                new[weakest] = True

        # A load clears the miss, so a new path never inherits the miss of the one it replaces
        if self.stepping == 'B':
            self.miss = [drop_term[i] and not new[i] for i in range(SLOTS)]

        after = (list(self.valid), list(self.delay))
        changed = any(before[0][i] != after[0][i] or (after[0][i] and before[1][i] != after[1][i])
                      for i in range(SLOTS))
        return Publication(list(self.valid), list(self.delay), new, drop, changed)


# Gain solver

def _shift_saturate(value, shift, bits):
    return (saturate(value[0] >> shift, bits), saturate(value[1] >> shift, bits))


class Solution:
    def __init__(self, gains, active, excluded, matrix, rhs, pivots):
        self.gains = gains
        self.active = active
        self.excluded = excluded
        self.matrix = matrix
        self.rhs = rhs
        self.pivots = pivots


def normal_equations(valid, delays, pilots, table):
    real, imaginary = phasor_arrays(table)
    carriers = np.arange(PILOTS, dtype=np.int64) * PILOT_SPACING
    columns = []
    for i in range(SLOTS):
        index = (carriers * delays[i]) % CARRIERS
        columns.append((real[index], imaginary[index]))
    pilot_real = np.array([p[0] for p in pilots], dtype=np.int64)
    pilot_imaginary = np.array([p[1] for p in pilots], dtype=np.int64)

    # conj(P_i) * P_j and conj(P_i) * y, summed over the pilots
    def conjugate_dot(a_real, a_imaginary, b_real, b_imaginary):
        return (int(np.sum(a_real * b_real + a_imaginary * b_imaginary)),
                int(np.sum(a_real * b_imaginary - a_imaginary * b_real)))

    matrix = [[(0, 0)] * SLOTS for _ in range(SLOTS)]
    rhs = [(0, 0)] * SLOTS
    for i in range(SLOTS):
        matrix[i][i] = (65536, 0)
        if valid[i]:
            b = conjugate_dot(*columns[i], pilot_real, pilot_imaginary)
            rhs[i] = _shift_saturate(b, 14, 24)
        for j in range(i + 1, SLOTS):
            if valid[i] and valid[j]:
                a = conjugate_dot(*columns[i], *columns[j])
                matrix[i][j] = _shift_saturate(a, 13, 18)
                matrix[j][i] = conjugate(matrix[i][j])
    return matrix, rhs


def ldl_solve(valid, matrix, rhs):
    active = list(valid)
    rhs = list(rhs)
    pivot = [65536] * SLOTS
    inverse = [4096] * SLOTS
    lower = [[(0, 0)] * SLOTS for _ in range(SLOTS)]
    scaled = [[(0, 0)] * SLOTS for _ in range(SLOTS)]
    excluded = 0

    for j in range(SLOTS):
        if not active[j]:
            continue
        total = 65536 << 14
        for k in range(j):
            product = complex_multiply(scaled[j][k], conjugate(lower[j][k]))
            total -= product[0]
        value = total >> 14
        if value < 4096:
            # Left out of this solve, so the divider never sees a small pivot
            active[j] = False
            excluded += 1
            rhs[j] = (0, 0)
            for k in range(j):
                lower[j][k] = (0, 0)
            continue
        pivot[j] = value
        inverse[j] = (1 << 28) // value
        for i in range(j + 1, SLOTS):
            if not active[i]:
                continue
            re = matrix[i][j][0] << 14
            im = matrix[i][j][1] << 14
            for k in range(j):
                product = complex_multiply(scaled[i][k], conjugate(lower[j][k]))
                re -= product[0]
                im -= product[1]
            scaled[i][j] = _shift_saturate((re, im), 14, 18)
            product = (scaled[i][j][0] * inverse[j], scaled[i][j][1] * inverse[j])
            lower[i][j] = _shift_saturate(product, 14, 18)

    # Forward, scale, back
    forward = [(0, 0)] * SLOTS
    for i in range(SLOTS):
        re = rhs[i][0] << 14
        im = rhs[i][1] << 14
        for k in range(i):
            product = complex_multiply(lower[i][k], forward[k])
            re -= product[0]
            im -= product[1]
        forward[i] = _shift_saturate((re, im), 14, 24)
    middle = [_shift_saturate((forward[i][0] * inverse[i], forward[i][1] * inverse[i]), 12, 24)
              for i in range(SLOTS)]
    solution = [(0, 0)] * SLOTS
    for i in reversed(range(SLOTS)):
        re = middle[i][0] << 14
        im = middle[i][1] << 14
        for k in range(i + 1, SLOTS):
            product = complex_multiply(conjugate(lower[k][i]), solution[k])
            re -= product[0]
            im -= product[1]
        solution[i] = _shift_saturate((re, im), 14, 24)

    gains = [solution[i] if active[i] else (0, 0) for i in range(SLOTS)]
    return gains, active, excluded, pivot


def solve(valid, delays, pilots, table):
    matrix, rhs = normal_equations(valid, delays, pilots, table)
    gains, active, excluded, pivots = ldl_solve(valid, matrix, rhs)
    return Solution(gains, active, excluded, matrix, rhs, pivots)


def cancel_gain(gain, mantissa, shift):
    return (saturate((gain[0] * mantissa) >> shift, 16), saturate((gain[1] * mantissa) >> shift, 16))


# Canceller

def cancel_sample(sample, b, valid, delays, gains):
    correction_real = 0
    correction_imaginary = 0
    for i in range(SLOTS):
        if valid[i] and delays[i] > b:
            chip = HEADER_CHIPS[HEADER_SAMPLES + b - delays[i]]
            correction_real += chip * gains[i][0]
            correction_imaginary += chip * gains[i][1]
    return (saturate(sample[0] - correction_real, 12), saturate(sample[1] - correction_imaginary, 12))


# Response generator

def response_words(gains, delays, table):
    real, imaginary = phasor_arrays(table)
    carriers = np.arange(CARRIERS, dtype=np.int64)
    total_real = np.zeros(CARRIERS, dtype=np.int64)
    total_imaginary = np.zeros(CARRIERS, dtype=np.int64)
    for gain, delay in zip(gains, delays):
        index = (carriers * delay) % CARRIERS
        total_real += gain[0] * real[index] - gain[1] * imaginary[index]
        total_imaginary += gain[0] * imaginary[index] + gain[1] * real[index]
    words = []
    for re, im in zip(total_real >> 15, total_imaginary >> 15):
        words.append(pack_pair(saturate(int(re), 16), saturate(int(im), 16), 16))
    return words


# Port words

def pack_pair(real, imaginary, bits):
    mask = (1 << bits) - 1
    return ((real & mask) << bits) | (imaginary & mask)


def unpack_pair(word, bits):
    return to_signed(word >> bits, bits), to_signed(word, bits)
