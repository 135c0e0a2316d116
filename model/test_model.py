"""Self-checks of the reference model: python3 -m model.test_model"""

import sys

import numpy as np

from . import arithmetic as ar
from . import block
from . import channel as ch

HEADER_HEX = ('e1a6b6a09d9260748e202c7a1fe429f55c18accbf79bb9528968ce78d845d7b7c34d6d413b24c0e91c4058'
              'f43fc853eab8315997e')

# Solve tolerances, as a fraction of the largest gain
NORMALISED_TOLERANCE = 0.002
LEAST_SQUARES_TOLERANCE = 0.01


def check_pn(taps=ar.PN_TAPS):
    period = ar.lfsr_period(taps)
    assert period == 255, 'LFSR period is %d, not 255' % period
    bits = ar.pn_bits(taps)
    header = [bits[(n - ar.PREFIX_LENGTH) % ar.PN_LENGTH] for n in range(ar.HEADER_SAMPLES)]
    value = sum(bit << n for n, bit in enumerate(header))
    assert value == int(HEADER_HEX, 16), 'header chips differ from the RTL package'
    assert header == ar.HEADER_BITS


def check_phasor_table(table):
    for m in range(ar.CARRIERS):
        re, im = ar.phasor(table, m)
        ideal = ar.TABLE_AMPLITUDE * np.exp(-2j * np.pi * m / ar.CARRIERS)
        error = abs(complex(re, im) - ideal)
        assert error <= 0.5 * np.sqrt(2) + 1e-9, 'phasor %d is off by %.2f LSB' % (m, error)


def pilot_columns(delays, table):
    real, imaginary = ar.phasor_arrays(table)
    carriers = np.arange(ar.PILOTS) * ar.PILOT_SPACING
    return np.array([[complex(real[(k * d) % ar.CARRIERS], imaginary[(k * d) % ar.CARRIERS]) for d in delays]
                     for k in carriers])


def check_one_path():
    # Pilots y = g * ph are exact integers, so the only error left is the final floor
    table = ar.standard_phasor_table()
    for delay, g in [(0, 3 - 2j), (37, -5 + 1j), (130, 7 + 6j), (255, -1 - 9j)]:
        column = pilot_columns([delay], table)[:, 0]
        pilots = [(int((g * p).real), int((g * p).imag)) for p in column]
        valid = [True] + [False] * 7
        delays = [delay] + [0] * 7
        solution = ar.solve(valid, delays, pilots, table)
        energy = float(np.sum(np.abs(column) ** 2))
        expected = g * 2 ** 15 * energy / 2 ** 29
        solved = complex(*solution.gains[0])
        assert abs(solved.real - expected.real) <= 1 and abs(solved.imag - expected.imag) <= 1, \
            'delay %d solved to %s, expected %s' % (delay, solved, expected)
        assert abs(solved / (g * 2 ** 15) - 1) < 0.002, 'gain scale is off at delay %d' % delay
        assert all(x == (0, 0) for x in solution.gains[1:]), 'an invalid slot has a gain'

        # The response reproduces the pilots
        response = ar.response_words(solution.gains, delays, table)
        for n in range(ar.PILOTS):
            re, im = ar.unpack_pair(response[n * ar.PILOT_SPACING], 16)
            assert abs(re - pilots[n][0]) <= 2 + abs(pilots[n][0]) * 0.002, 'response differs at pilot %d' % n
            assert abs(im - pilots[n][1]) <= 2 + abs(pilots[n][1]) * 0.002, 'response differs at pilot %d' % n


def eight_path_problem(seed):
    generator = np.random.default_rng(seed)
    delays = []
    while len(delays) < ar.SLOTS:
        candidate = int(generator.integers(ar.LAGS))
        if all(abs(candidate - d) > 1 for d in delays):
            delays.append(candidate)
    gains = (generator.normal(size=8) + 1j * generator.normal(size=8)) * 0.3 * 2 ** 17
    table = ar.standard_phasor_table()
    columns = pilot_columns(delays, table)
    values = columns @ gains / 2 ** 15
    values += (generator.normal(size=ar.PILOTS) + 1j * generator.normal(size=ar.PILOTS)) * 20
    pilots = [(ar.saturate(int(round(v.real)), 16), ar.saturate(int(round(v.imag)), 16)) for v in values]
    return delays, pilots, table, columns


def check_ldl(seed, matrix_error=0):
    delays, pilots, table, columns = eight_path_problem(seed)
    valid = [True] * ar.SLOTS
    matrix, rhs = ar.normal_equations(valid, delays, pilots, table)
    if matrix_error:
        matrix[3][5] = (matrix[3][5][0] + matrix_error, matrix[3][5][1])
        matrix[5][3] = ar.conjugate(matrix[3][5])
    gains, active, excluded, _ = ar.ldl_solve(valid, matrix, rhs)
    assert excluded == 0, 'a well-conditioned set lost a slot'
    solved = np.array([complex(*g) for g in gains])

    normalised = np.array([[complex(*matrix[i][j]) for j in range(8)] for i in range(8)]) / 65536.0
    reference = np.linalg.solve(normalised, np.array([complex(*c) for c in rhs]))
    error = np.max(np.abs(solved - reference)) / np.max(np.abs(reference))
    assert error <= NORMALISED_TOLERANCE, 'LDL differs from the float solve by %.4f' % error

    y = np.array([complex(*p) for p in pilots])
    least_squares = np.linalg.lstsq(columns, y, rcond=None)[0] * 2 ** 15
    error = np.max(np.abs(solved - least_squares)) / np.max(np.abs(least_squares))
    assert error <= LEAST_SQUARES_TOLERANCE, 'LDL differs from numpy lstsq by %.4f' % error


def check_exclusion():
    # A pair 130 lags apart with an overdriven table gives a negative pivot, which must be excluded
    table = [ar.pack_table_entry(2047, 2047)] * ar.QUARTER
    valid = [True, True] + [False] * 6
    delays = [40, 170] + [0] * 6
    solution = ar.solve(valid, delays, [(1000, 0)] * ar.PILOTS, table)
    assert solution.excluded == 1 and solution.active[:2] == [True, False], 'pivot below 4096 was kept'
    assert solution.gains[1] == (0, 0)


def check_canceller():
    # A body made only of the header tail is cancelled to zero with exact gains
    valid = [True, True, False, True] + [False] * 4
    delays = [0, 77, 200, 255] + [0] * 4
    gains = [(300, -40), (-120, 55), (999, 999), (17, 260)] + [(0, 0)] * 4
    for b in range(ar.CANCEL_SAMPLES):
        tail = [0, 0]
        for i in range(ar.SLOTS):
            if valid[i] and delays[i] > b:
                chip = ar.HEADER_CHIPS[ar.HEADER_SAMPLES + b - delays[i]]
                tail[0] += chip * gains[i][0]
                tail[1] += chip * gains[i][1]
        output = ar.cancel_sample(tuple(tail), b, valid, delays, gains)
        assert output == (0, 0), 'residue at body sample %d' % b


def broken_table():
    table = ar.standard_phasor_table()
    cosine, sine = ar.unpack_table_entry(table[300])
    table[300] = ar.pack_table_entry(cosine, sine + 3)
    return table


def check_miss_rules(stepping='B'):
    # Eight peaks fill the slots in order. Lags 70 and 80 then vanish while 100 appears and takes the
    # weakest slot, and 100 vanishes a frame later. B keeps each path through its first miss only.
    threshold = 1000
    eight = {10 * (k + 1): 9000 - 500 * k for k in range(8)}
    rest = {lag: level for lag, level in eight.items() if lag not in (70, 80)}
    profiles = [eight, {**rest, 100: 9500}, rest, rest]
    first = set(range(10, 70, 10))
    expected = [set(eight), first | {70, 100}, first | {100}, first]
    tracker = ar.Tracker(stepping)
    for frame, (profile, slots) in enumerate(zip(profiles, expected)):
        power = [profile.get(lag, 0) for lag in range(ar.LAGS)]
        publication = tracker.update(power, threshold, 0, 1)
        published = {d for v, d in zip(publication.valid, publication.delay) if v}
        assert published == slots, 'frame %d publishes %s, expected %s' % (frame, sorted(published),
                                                                           sorted(slots))


class SolvingSetModel(block.BlockModel):
    """Late start only while a solve runs, the rule before the respin's fix."""

    def late_start(self):
        return self.solver_busy


class ReadClearModel(block.BlockModel):
    """Flag cleared at the read even when the snapshot comes later, the rule before the fix."""

    def on_status_read(self, time):
        if self.copy_end is not None and time < self.copy_end:
            self.late_pilot = False
        super().on_status_read(time)


def late_flag_replies(model, read_cycles):
    # Frame A is solved and its response runs from about 7,400 to 37,700. Frame B fills the free
    # bank during that response, and frame C starts while B's solve waits for the response to end.
    words = ch.flush(0) + ch.table_packet(10, ar.standard_phasor_table())
    pilots = [(100, -100)] * ar.PILOTS
    for start in (2000, 10000, 14000):
        words += ch.pilot_frame(start, pilots)
    for start in read_cycles:
        words += ch.status_read(start)
    words.sort(key=lambda word: word[0])
    stimulus = block.Stimulus([], words, stepping='B')
    result = model(stimulus, block.timing_profiles(stimulus)[0]).run()
    return [entry.words[1] >> 31 & 1 for entry in result.responses if entry.kind == 'status']


def check_queued_start(model=block.BlockModel):
    # A read during the response, after C has started, reports C
    replies = late_flag_replies(model, [16000])
    assert replies == [1], 'replies show the flag as %s, expected [1]' % replies


def check_delayed_snapshot(model=block.BlockModel):
    # The first read waits for the response. The second waits behind the first reply in the
    # decoder and is read while that reply is copied, so its snapshot comes a few cycles later.
    replies = late_flag_replies(model, [12000, 16000])
    assert replies == [0, 1], 'replies show the flag as %s, expected [0, 1]' % replies


CHECKS = [
    ('PN period 255 and header chips', check_pn, ()),
    ('phasor table against cos and sin', check_phasor_table, (ar.standard_phasor_table(),)),
    ('noiseless one-path solve within 1 LSB', check_one_path, ()),
    ('LDL against numpy, eight paths, seed 1', check_ldl, (1,)),
    ('LDL against numpy, eight paths, seed 2', check_ldl, (2,)),
    ('LDL against numpy, eight paths, seed 3', check_ldl, (3,)),
    ('pivot exclusion', check_exclusion, ()),
    ('canceller removes an exact header tail', check_canceller, ()),
    ('B stepping drops a path at its second miss', check_miss_rules, ()),
    ('late pilot flag set behind a queued solve', check_queued_start, ()),
    ('late pilot flag reported by a delayed snapshot', check_delayed_snapshot, ()),
]

# Inputs that are wrong on purpose, each of which its check must reject
BROKEN = [
    ('phasor table with entry 300 off by 3', check_phasor_table, (broken_table(),)),
    ('LFSR without the x^4 tap', check_pn, ((0, 2, 3),)),
    ('normal matrix with one entry off by 2000', check_ldl, (1, 2000)),
    ('tracker under the A0 rules against the B expectations', check_miss_rules, ('A',)),
    ('late pilot flag set only during a running solve', check_queued_start, (SolvingSetModel,)),
    ('late pilot flag cleared at the read', check_delayed_snapshot, (ReadClearModel,)),
]


def main():
    failures = 0
    for name, check, arguments in CHECKS:
        try:
            check(*arguments)
            print('PASS %s' % name)
        except AssertionError as error:
            failures += 1
            print('FAIL %s: %s' % (name, error))
    for name, check, arguments in BROKEN:
        try:
            check(*arguments)
            failures += 1
            print('FAIL broken input accepted: %s' % name)
        except AssertionError as error:
            print('PASS broken input rejected: %s (%s)' % (name, error))
    if failures:
        print('%d check(s) failed' % failures)
        return 1
    print('all checks passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
