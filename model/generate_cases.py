"""Writes the testbench cases under tests/cases/ from the reference model."""

import argparse
import os
import sys
import textwrap

import numpy as np

from . import arithmetic as ar
from . import block
from . import channel as ch

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEPARATION = 1500
FLAG_MARGIN = 100
LANES = 10

# Frame cycle of the publication, which most pilot frames and status reads follow
PUBLICATION = block.publication_cycles(LANES)

HEADER_AMPLITUDE = 600
PILOT_SCALE = 1 << 13
THRESHOLD = 1 << 22
SAMPLE_NOISE = 2.0
PILOT_NOISE = 20.0


class Case:
    def __init__(self, name, about, seed, pilot_scale=PILOT_SCALE, stepping='A'):
        self.name = name
        self.about = about
        self.seed = seed
        self.pilot_scale = pilot_scale
        self.stepping = stepping
        self.transmitter = ch.Transmitter(seed, HEADER_AMPLITUDE)
        self.words = []
        self.resets = []
        self.samples = []
        self.ready = ('always',)
        self.stalls = []
        self.gaps = None
        self.channel_of_frame = None
        self.first_index = 0
        self.expected_slots = {}
        self.a0_slots = None
        self.residual_limits = {}
        self.waiting_solves = 0
        self.excluded_counts = None
        self.notes = []

    # Stimulus pieces

    def add(self, words):
        self.words.extend(words)

    def sync(self, cycle=0):
        # The decoder drops words up to the first last after every reset, the initial one too
        self.add(ch.flush(cycle))

    def configure(self, start, gain_scale=None, table=None, **registers):
        table = ar.standard_phasor_table() if table is None else table
        self.add(ch.table_packet(start, table))
        gain_scale = gain_scale or ch.gain_scale_for(HEADER_AMPLITUDE, self.pilot_scale)
        self.add(ch.register_packet(start + len(table) + 1, gain_scale=gain_scale, **registers))

    def pilots(self, start, paths, seed, spacing=1):
        values = ch.pilot_values(paths, self.pilot_scale, PILOT_NOISE, seed)
        self.add(ch.pilot_frame(start, values, spacing))

    def sample_stream(self, first_cycle, first_index, count, channel_of_frame):
        self.channel_of_frame = channel_of_frame
        self.first_index = first_index
        self.first_cycle = first_cycle
        received = ch.receive(self.transmitter, first_index, count, channel_of_frame, SAMPLE_NOISE,
                              self.seed)
        self.samples = []
        for k, (real, imaginary) in enumerate(received):
            index = first_index + k
            self.samples.append((first_cycle + 10 * k, int(index % ar.FRAME_SAMPLES == 0),
                                 ar.pack_pair(real, imaginary, 12)))

    def frame_cycle(self, frame, offset=0):
        return self.first_cycle + 10 * (frame * ar.FRAME_SAMPLES - self.first_index) + offset

    def stimulus(self, stepping=None):
        earliest = [w[0] for w in self.words]
        assert earliest == sorted(earliest), 'pilot words out of order in %s' % self.name
        ready = 100 if self.ready[0] == 'always' else self.ready[1]
        gaps = 100 if self.gaps is None else self.gaps[1]
        return block.Stimulus(self.samples, self.words, self.resets, ready, gaps, LANES, self.stalls,
                              stepping or self.stepping)


# Channels

WORKLOAD_PATHS = ch.channel((12, 0.9 * np.exp(0.3j)), (57, 0.45 * np.exp(-1.9j)),
                            (143, 0.32 * np.exp(2.5j)))
ECHO_A = (40, 0.8 * np.exp(0.7j))
ECHO_B = (170, 0.5 * np.exp(-2.2j))
ECHO_SEVEN = [ECHO_A, ECHO_B, (5, 0.38 * np.exp(1.1j)), (88, 0.42 * np.exp(-0.4j)),
              (121, 0.35 * np.exp(2.9j)), (215, 0.4 * np.exp(-1.3j)), (249, 0.36 * np.exp(0.2j))]
ECHO_EIGHTH = (140, 0.37 * np.exp(1.7j))
TABLE_EIGHT = [(3, 0.7 * np.exp(0.2j)), (31, 0.45 * np.exp(-1.2j)), (66, 0.42 * np.exp(2.1j)),
               (97, 0.4 * np.exp(-2.6j)), (118, 0.38 * np.exp(0.9j)), (150, 0.36 * np.exp(-0.3j)),
               (181, 0.26 * np.exp(1.5j)), (236, 0.35 * np.exp(-1.9j))]
TABLE_NINTH = (200, 0.85 * np.exp(-0.8j))


def static(paths):
    return lambda frame: paths


# Cases

def workload():
    about = 'sustained run of 5 frames through 3 echoes, with the response always ready and no errors'
    case = Case('workload', about, 101)
    case.sync()
    case.configure(4, threshold=THRESHOLD, average_shift=2, margin_shift=1)
    case.sample_stream(2600, 0, 5 * ar.FRAME_SAMPLES, static(WORKLOAD_PATHS))
    for frame in range(4):
        case.pilots(case.frame_cycle(frame + 1, 11500), WORKLOAD_PATHS, 1000 + frame)
    case.add(ch.status_read(case.frame_cycle(4, 49000)))
    case.expected_slots = {f: {12, 57, 143} for f in range(5)}
    case.residual_limits = {2: 20.0, 3: 20.0, 4: 20.0}
    case.notes.append('pilots of frame f follow the exit of its body by about 1,270 cycles, '
                      'and frame 4 sends none')
    return case


def echoes():
    about = 'solves with 0, 1, 2 (130 lags apart), 7 and 8 valid slots, with no profile averaging'
    case = Case('echoes', about, 202)
    frames = [[ECHO_A], [ECHO_A, ECHO_B], ECHO_SEVEN, ECHO_SEVEN + [ECHO_EIGHTH]]
    paths = [ch.channel(*f) for f in frames]
    case.sync()
    case.configure(4, threshold=THRESHOLD, average_shift=0, margin_shift=1)
    case.pilots(1000, [], 2000)
    case.sample_stream(2600, 0, 4 * ar.FRAME_SAMPLES, lambda f: paths[min(max(f, 0), 3)])
    for frame in range(4):
        case.pilots(case.frame_cycle(frame, PUBLICATION + 1500), paths[frame], 2001 + frame)
    case.expected_slots = {f: {p.delay for p in paths[f]} for f in range(4)}
    case.notes.append('the first pilot frame is solved before any publication (no valid slot)')
    case.notes.append('pilots of frame f follow its publication, '
                      'and each solve waits for the previous response')
    return case


def full_table():
    case = Case('full_table', 'eight steady paths, then a ninth 10 dB above the weakest replaces it', 303)
    eight = ch.channel(*TABLE_EIGHT)
    nine = ch.channel(*(TABLE_EIGHT + [TABLE_NINTH]))
    case.sync()
    case.configure(4, threshold=THRESHOLD, average_shift=1, margin_shift=1)
    case.sample_stream(2600, 0, 2 * ar.FRAME_SAMPLES + 720, lambda f: eight if f < 1 else nine)
    case.pilots(case.frame_cycle(0, PUBLICATION + 1500), eight, 3000)
    case.pilots(case.frame_cycle(1, PUBLICATION + 1500), nine, 3001)
    case.add(ch.status_read(case.frame_cycle(2, PUBLICATION + 2000)))
    delays = {d for d, _ in TABLE_EIGHT}
    case.expected_slots = {0: delays, 1: (delays - {181}) | {200}, 2: (delays - {181}) | {200}}
    case.residual_limits = {2: 10.0}
    case.notes.append('the last frame stops after body sample 299, so it ends with a cadence error')
    return case


def gain_scale():
    scale = 1 << 11
    case = Case('gain_scale', 'an FFT output scale of K = 2^11 with the matching gain scale', 404, scale)
    paths = ch.channel((9, 0.85 * np.exp(-0.6j)), (74, 0.5 * np.exp(1.4j)), (190, 0.4 * np.exp(-2.7j)))
    case.sync()
    case.configure(4, threshold=THRESHOLD, average_shift=2, margin_shift=1)
    case.sample_stream(2600, 0, ar.FRAME_SAMPLES + 720, static(paths))
    case.pilots(case.frame_cycle(0, PUBLICATION + 1500), paths, 4000)
    case.add(ch.status_read(case.frame_cycle(1, PUBLICATION + 2000)))
    case.expected_slots = {0: {9, 74, 190}, 1: {9, 74, 190}}
    case.residual_limits = {1: 20.0}
    case.notes.append('the last frame stops after body sample 299, so it ends with a cadence error')
    return case


def late_solve():
    about = ('solves that end while body samples 0 to 255 leave, with the gains rotating 10 degrees a '
             'frame')
    case = Case('late_solve', about, 505)
    base = ch.channel((15, 0.85 * np.exp(0.4j)), (120, 0.5 * np.exp(-1.0j)), (235, 0.38 * np.exp(2.0j)))
    step = np.radians(10.0)
    case.sync()
    case.configure(4, threshold=THRESHOLD, average_shift=2, margin_shift=1)
    case.sample_stream(2600, 0, 2 * ar.FRAME_SAMPLES, lambda f: ch.rotated(base, step * f))
    case.pilots(case.frame_cycle(0, PUBLICATION + 1500), ch.rotated(base, -step), 5000)
    case.pilots(case.frame_cycle(0, 52231), ch.rotated(base, 0.0), 5001)
    case.expected_slots = {0: {15, 120, 235}, 1: {15, 120, 235}}
    case.notes.append('the second pilot frame starts the cycle after the last body word of frame 0 leaves')
    return case


def backpressure():
    about = ('back-pressure with response_out_ready and the pilot words each offered in 50% of cycles, '
             'and a status read during a response')
    case = Case('backpressure', about, 606)
    case.ready = ('random', 50, 6061)
    case.gaps = ('random', 50, 6062)
    case.sync()
    case.configure(4, threshold=THRESHOLD, average_shift=2, margin_shift=1)
    case.sample_stream(6000, 0, ar.FRAME_SAMPLES, static(WORKLOAD_PATHS))
    case.pilots(case.frame_cycle(0, PUBLICATION + 1500), WORKLOAD_PATHS, 6000)
    case.add(ch.status_read(case.frame_cycle(0, PUBLICATION + 20000)))
    case.expected_slots = {0: {12, 57, 143}}
    return case


def config():
    about = ('register writes in mid-frame, bad packets, a status read during a response and a table '
             'write held back by it')
    case = Case('config', about, 707)
    paths = ch.channel((40, 0.85 * np.exp(1.2j)), (170, 0.5 * np.exp(-0.5j)), (95, 0.36 * np.exp(2.3j)))
    case.sync()
    case.configure(4, threshold=THRESHOLD, average_shift=1, margin_shift=1)

    # Packets that must be discarded and counted
    t = 1000
    bad = [
        ch.packet(t, ch.OPCODE_REGISTERS, 0, [0x7FFF_FFFF, 5], count=3),
        ch.packet(t + 20, ch.OPCODE_REGISTERS, 1, [6, 7], count=1),
        ch.packet(t + 40, 5, 0, [1, 2]),
        ch.packet(t + 60, 0, 0, []),
        ch.packet(t + 80, ch.OPCODE_REGISTERS, 0, [0x10, 3], tags=[1, 0, 1]),
        ch.packet(t + 100, ch.OPCODE_STATUS, 0, [0], count=1),
        ch.packet(t + 120, ch.OPCODE_REGISTERS, 6, [1, 2]),
    ]
    for words in bad:
        case.add(words)
    values = ch.pilot_values(paths, case.pilot_scale, PILOT_NOISE, 7000)
    case.add(ch.pilot_frame(t + 200, values[:100]))
    mixed = ch.pilot_frame(t + 400, values)
    mixed[40] = (mixed[40][0], 1, 0, mixed[40][3])
    case.add(mixed)
    case.add(ch.pilot_frame(t + 600, values + values[:2]))
    case.add(ch.status_read(2500))

    first = 4500
    case.sample_stream(first, 0, 2 * ar.FRAME_SAMPLES, static(paths))
    case.add(ch.register_packet(case.frame_cycle(0, 5000), threshold=1 << 24, average_shift=3,
                                margin_shift=2, gain_scale=(38000, 23)))
    case.pilots(case.frame_cycle(0, PUBLICATION + 1500), paths, 7001)
    case.add(ch.status_read(case.frame_cycle(0, PUBLICATION + 3000)))
    case.add(ch.status_read(case.frame_cycle(1, 2000)))
    case.add(ch.table_packet(case.frame_cycle(1, 2500), overdriven_table()))
    case.pilots(case.frame_cycle(1, PUBLICATION + 1500), paths, 7002)
    case.add(ch.status_read(case.frame_cycle(1, PUBLICATION + 39000)))
    case.expected_slots = {0: {40, 170, 95}, 1: {40, 170}}
    case.notes.append('the rewritten table is overdriven, so the 130-lag pair gives a negative pivot '
                      'and slot 1 is excluded')
    return case


def overdriven_table():
    # Entries at 1.414 times full scale, clipped to 12 bits, make the normalised matrix indefinite
    table = []
    for r in range(ar.QUARTER):
        angle = 2 * np.pi * r / ar.CARRIERS
        cosine = min(2047, round(2895 * np.cos(angle)))
        sine = min(2047, round(2895 * np.sin(angle)))
        table.append(ar.pack_table_entry(cosine, sine))
    return table


def reset_mid():
    about = ('resets inside a table packet, at pilot 60 and during a solve, each followed by traffic in '
             'its first cycle')
    case = Case('reset_mid', about, 808)
    paths = ch.channel((25, 0.9 * np.exp(-0.9j)), (110, 0.55 * np.exp(1.6j)))
    case.sync()
    case.configure(4, threshold=THRESHOLD, average_shift=2, margin_shift=1)

    # Table rewrite at one word per 8 cycles, reset after packet word 300
    reset_one, length_one = 3408, 8
    release_one = reset_one + length_one + 3
    rewrite = ch.table_packet(1000, ar.standard_phasor_table(2040), spacing=8)
    rewrite = rewrite[:301] + [(release_one + k, tag, last, data)
                               for k, (_, tag, last, data) in enumerate(rewrite[301:])]
    case.add(rewrite)
    case.resets.append((reset_one, length_one))

    # Frame 0 starts with the first cycle after the first reset
    case.sample_stream(release_one - 3410, -341, 341 + 3 * ar.FRAME_SAMPLES, static(paths))
    case.add(ch.status_read(5000))
    registers = dict(threshold=THRESHOLD, average_shift=2, margin_shift=1,
                     gain_scale=ch.gain_scale_for(HEADER_AMPLITUDE, case.pilot_scale))
    case.add(ch.register_packet(5100, **registers))

    # Pilot frame at one word per 8 cycles, reset after pilot 60, while body samples leave
    start = case.frame_cycle(0, 14000)
    reset_two, length_two = case.frame_cycle(0, 14489), 8
    release_two = reset_two + length_two + 3
    values = ch.pilot_values(paths, case.pilot_scale, PILOT_NOISE, 8000)
    interrupted = ch.pilot_frame(start, values, spacing=8)
    interrupted = interrupted[:61] + [(release_two + k, tag, last, data)
                                      for k, (_, tag, last, data) in enumerate(interrupted[61:])]
    case.add(interrupted)
    case.resets.append((reset_two, length_two))
    case.add(ch.status_read(case.frame_cycle(0, 14700)))
    case.add(ch.register_packet(case.frame_cycle(0, 14800), **registers))

    case.pilots(case.frame_cycle(1, PUBLICATION + 1500), paths, 8001)

    # Third reset in the middle of that solve, which must leave no response behind
    reset_three, length_three = case.frame_cycle(1, PUBLICATION + 4500), 8
    release_three = reset_three + length_three + 3
    case.resets.append((reset_three, length_three))
    case.sync(release_three)
    case.add(ch.register_packet(release_three + 100, **registers))
    case.add(ch.status_read(reset_three + 5500))

    case.pilots(case.frame_cycle(2, PUBLICATION + 1500), paths, 8002)
    case.add(ch.status_read(case.frame_cycle(2, PUBLICATION + 39000)))
    case.expected_slots = {1: {25, 110}, 2: {25, 110}}
    case.notes.append('frame 0 uses the register defaults, because the first reset clears the registers')
    case.notes.append('a third reset cuts the solve of frame 1, and frame 2 is solved after it')
    return case


BURST_BEFORE = ch.channel((30, 0.85 * np.exp(-0.4j)), (140, 0.5 * np.exp(2.0j)), (220, 0.45 * np.exp(-1.7j)))
BURST_AFTER = ch.channel((70, 0.8 * np.exp(1.1j)), (180, 0.5 * np.exp(-2.6j)))

# The result of lag LANES g + k reaches the tracker in frame cycle 5,375 + (LANES + 254) g + 2 k,
# as measured at 10 lanes. The reset's first cycle falls one cycle after the result of lag 184,
# while that lag's profile read is on the port.
BURST_GROUP = 18
BURST_RESULT = 4


def reset_burst():
    about = ('a reset in a burst of correlation results while the profile holds the averages of earlier '
             'frames, with the paths changed after it')
    case = Case('reset_burst', about, 1616)
    frames = [BURST_BEFORE, BURST_BEFORE, BURST_AFTER, BURST_AFTER]
    case.sync()
    case.configure(4, threshold=THRESHOLD, average_shift=2, margin_shift=1)
    case.sample_stream(2600, 0, 3 * ar.FRAME_SAMPLES + 720, lambda f: frames[min(max(f, 0), 3)])
    case.pilots(case.frame_cycle(0, PUBLICATION + 1500), BURST_BEFORE, 16000)
    case.add(ch.status_read(case.frame_cycle(1, 8200)))

    first_reset_cycle = 5375 + (LANES + 254) * BURST_GROUP + 2 * BURST_RESULT + 1
    reset, length = case.frame_cycle(1, first_reset_cycle - 3), 4
    release = reset + length + 3
    case.resets.append((reset, length))
    case.sync(release)
    case.add(ch.register_packet(release + 100, threshold=THRESHOLD, average_shift=2, margin_shift=1,
                                gain_scale=ch.gain_scale_for(HEADER_AMPLITUDE, case.pilot_scale)))
    case.add(ch.status_read(release + 2000))

    case.pilots(case.frame_cycle(2, PUBLICATION + 1500), BURST_AFTER, 16001)
    case.add(ch.status_read(case.frame_cycle(3, PUBLICATION + 2000)))
    case.expected_slots = {0: {p.delay for p in BURST_BEFORE}, 2: {p.delay for p in BURST_AFTER},
                           3: {p.delay for p in BURST_AFTER}}
    case.residual_limits = {3: 20.0}
    case.notes.append('the reset clears the primed flag, so frame 2 writes its powers without averaging and '
                      'publishes only its own paths, while the old ones are still far above the threshold in '
                      'the profile. The reset also cuts the last body samples of frame 0 and all of frame 1, '
                      'and the status read after it shows no publication, no valid slot and the register '
                      'defaults. The first cycle after the reset brings a sample of frame 1, which must be '
                      'ignored, and the flush word. The last frame stops after body sample 299')
    return case


SWAP_EIGHT = [(10, 0.6 * np.exp(0.5j)), (45, 0.5 * np.exp(-1.4j)), (80, 0.45 * np.exp(2.2j)),
              (120, 0.42 * np.exp(-2.8j)), (160, 0.4 * np.exp(1.0j)), (190, 0.38 * np.exp(-0.2j)),
              (220, 0.36 * np.exp(2.7j)), (250, 0.34 * np.exp(-1.7j))]
SWAP_INTO_TWO = (100, 0.7 * np.exp(-0.9j))
SWAP_INTO_SIX = (30, 0.7 * np.exp(1.9j))


def replacement():
    about = ('replacements into slots 2 and 6, a solve that runs across a publication, and pilot frames '
             'that arrive during a solve')
    case = Case('replacement', about, 909)
    weak = 0.27
    steady = ch.channel(*SWAP_EIGHT)
    second = ch.channel(*[(d, weak * g / abs(g)) if d == 80 else (d, g) for d, g in SWAP_EIGHT],
                        SWAP_INTO_TWO)
    third = ch.channel(*[(d, weak * g / abs(g)) if d == 190 else (d, g) for d, g in SWAP_EIGHT if d != 80],
                       SWAP_INTO_TWO, SWAP_INTO_SIX)
    frames = [steady, steady, second, third]
    case.sync()
    case.configure(4, threshold=THRESHOLD, average_shift=0, margin_shift=1)
    case.sample_stream(2600, 0, 3 * ar.FRAME_SAMPLES + 720, lambda f: frames[min(max(f, 0), 3)])

    # The second solve waits for the first response and so ends after the publication of
    # frame 1, which keeps the solver clocked while slot_new still marks the whole table. The
    # third pilot frame finds both banks held and waits for the end of the first solve.
    case.pilots(case.frame_cycle(0, PUBLICATION + 3100), steady, 9000)
    case.pilots(case.frame_cycle(0, PUBLICATION + 4500), steady, 9001)
    case.pilots(case.frame_cycle(0, PUBLICATION + 5000), steady, 9002)
    case.add(ch.status_read(case.frame_cycle(0, PUBLICATION + 14000)))
    case.add(ch.packet(case.frame_cycle(0, PUBLICATION + 16000), 5, 0, [1, 2]))
    case.add(ch.status_read(case.frame_cycle(3, PUBLICATION + 2000)))

    delays = {d for d, _ in SWAP_EIGHT}
    case.expected_slots = {0: delays, 1: delays, 2: (delays - {80}) | {100},
                           3: (delays - {80, 190}) | {100, 30}}
    case.residual_limits = {1: 20.0}
    case.notes.append('the second pilot frame arrives while the first is solved, and its solve ends '
                      'about 2,000 cycles after the publication of frame 1')
    case.notes.append('the third pilot frame waits for a free bank')
    case.notes.append('a status read waits behind the first response while a bad packet is counted, '
                      'and the last frame stops after body sample 299')
    return case


EXCLUSION_SIX = [(40, 0.85 * np.exp(1.2j)), (170, 0.5 * np.exp(-0.5j)), (75, 0.45 * np.exp(0.4j)),
                 (110, 0.42 * np.exp(-2.0j)), (210, 0.4 * np.exp(2.2j)), (240, 0.38 * np.exp(-1.1j))]


def exclusion():
    about = ('a slot excluded for its pivot keeps the gain of the solve before, and the canceller '
             'takes it at the next publication')
    case = Case('exclusion', about, 1010)
    paths = ch.channel((40, 0.85 * np.exp(1.2j)), (170, 0.5 * np.exp(-0.5j)))
    case.sync()
    case.configure(4, threshold=THRESHOLD, average_shift=1, margin_shift=1)
    case.sample_stream(4500, 0, 2 * ar.FRAME_SAMPLES + 720, static(paths))
    case.pilots(case.frame_cycle(0, PUBLICATION + 1500), paths, 10000)
    case.add(ch.table_packet(case.frame_cycle(1, PUBLICATION - 3000), overdriven_table()))
    case.pilots(case.frame_cycle(1, PUBLICATION + 1500), paths, 10001)
    case.add(ch.status_read(case.frame_cycle(2, PUBLICATION + 2000)))
    case.expected_slots = {0: {40, 170}, 1: {40, 170}, 2: {40, 170}}
    case.notes.append('the second solve runs on the overdriven table, which excludes slot 1, and the '
                      'last frame stops after body sample 299')
    return case


def exclusion_more():
    about = ('two slots excluded for their pivots in one solve, slot 1 with active slots after it and '
             'slot 5 as the last')
    case = Case('exclusion_more', about, 1011)
    paths = ch.channel(*EXCLUSION_SIX)
    case.sync()
    case.configure(4, threshold=THRESHOLD, average_shift=1, margin_shift=1)
    case.sample_stream(4500, 0, 2 * ar.FRAME_SAMPLES + 720, static(paths))
    case.pilots(case.frame_cycle(0, PUBLICATION + 1500), paths, 10000)
    case.add(ch.table_packet(case.frame_cycle(1, PUBLICATION - 3000), overdriven_table()))
    case.pilots(case.frame_cycle(1, PUBLICATION + 1500), paths, 10001)
    case.add(ch.status_read(case.frame_cycle(2, PUBLICATION + 2000)))
    delays = {d for d, _ in EXCLUSION_SIX}
    case.expected_slots = {0: delays, 1: delays, 2: delays}
    case.excluded_counts = [0, 2]
    case.notes.append('six paths hold slots 0 to 5, and the second solve runs on the overdriven table. The '
                      'last frame stops after body sample 299')
    return case


# The direct path at 46 degrees splits its alias about evenly between I and Q, so a
# correction missing from either one still leaves the alias above the path at 231.
DIRECT_EIGHT = [(0, 0.9 * np.exp(0.8j)), (19, 0.5 * np.exp(-1.6j)), (52, 0.46 * np.exp(2.4j)),
                (87, 0.42 * np.exp(-0.7j)), (126, 0.4 * np.exp(1.3j)), (163, 0.38 * np.exp(-2.5j)),
                (198, 0.36 * np.exp(0.8j)), (231, 0.33 * np.exp(-2.0j))]


def direct_path():
    about = ('a direct path at delay 0 and seven weaker echoes hold the eight slots, and lag 255, where '
             'the header repeats 165 chips of lag 0, holds none')
    case = Case('direct_path', about, 1111)
    paths = ch.channel(*DIRECT_EIGHT)
    case.sync()
    case.configure(4, threshold=THRESHOLD, average_shift=1, margin_shift=1)
    case.sample_stream(2600, 0, ar.FRAME_SAMPLES + 720, static(paths))
    case.pilots(case.frame_cycle(0, PUBLICATION + 1500), paths, 11000)
    case.add(ch.status_read(case.frame_cycle(1, PUBLICATION + 2000)))
    delays = {d for d, _ in DIRECT_EIGHT}
    case.expected_slots = {0: delays, 1: delays}
    case.residual_limits = {1: 20.0}
    case.notes.append('without the correction of lag 255, its alias of the direct path would take a slot '
                      'and shut out the path at 231. The direct path has a phase of 46 degrees, so the alias '
                      'still takes that slot when only one of I and Q is corrected. The last frame stops '
                      'after body sample 299')
    return case


STALL_PATHS = ch.channel((8, 0.85 * np.exp(0.5j)), (63, 0.5 * np.exp(-1.1j)), (131, 0.4 * np.exp(2.4j)),
                         (207, 0.33 * np.exp(-2.9j)))


def long_stall():
    about = ('back-pressure with response_out_ready low for 10,000 cycles in four stretches during one '
             'response and 8,000 during the next, so each runs past the next frame\'s last pilot')
    case = Case('long_stall', about, 1212)
    case.sync()
    case.configure(4, threshold=THRESHOLD, average_shift=2, margin_shift=1)
    case.sample_stream(2600, 0, ar.FRAME_SAMPLES, static(STALL_PATHS))
    for frame in range(4):
        case.pilots(case.frame_cycle(frame, PUBLICATION + 1500), STALL_PATHS, 12000 + frame)

    # The first response starts about 5,431 cycles after its pilot frame begins, and the second
    # after the first response with its stalls and then its own solve.
    first_response = case.frame_cycle(0, PUBLICATION + 1500) + 5431
    case.stalls += [(first_response + 3000 + 6000 * k, 2500) for k in range(4)]
    second_response = first_response + 30300 + 10000 + 5304
    case.stalls += [(second_response + 4000 + 5000 * k, 2000) for k in range(4)]

    case.add(ch.status_read(case.frame_cycle(3, PUBLICATION + 1500 + 38000)))
    case.expected_slots = {0: {8, 63, 131, 207}}
    case.waiting_solves = 2
    case.notes.append('the solves of the second and third pilot frames wait for the last phasor read of '
                      'the response before, and the fourth pilot frame finds the response path idle again')
    return case


# Cases of the B stepping

MISS_STEADY = [(12, 0.8 * np.exp(0.6j)), (150, 0.5 * np.exp(-1.5j))]
MISS_ONCE = (60, 0.45 * np.exp(-0.7j))
MISS_TWICE = (200, 0.42 * np.exp(2.3j))


def drop_two_misses():
    about = ('B stepping: a path below the threshold for one frame keeps its slot, and one below it for '
             'two frames is dropped at the second publication')
    case = Case('drop_two_misses', about, 1313, stepping='B')
    frames = [ch.channel(*(MISS_STEADY + [MISS_ONCE, MISS_TWICE])), ch.channel(*MISS_STEADY),
              ch.channel(*(MISS_STEADY + [MISS_ONCE])), ch.channel(*MISS_STEADY)]
    case.sync()
    case.configure(4, threshold=THRESHOLD, average_shift=0, margin_shift=1)
    case.sample_stream(2600, 0, 3 * ar.FRAME_SAMPLES + 720, lambda f: frames[min(max(f, 0), 3)])
    for frame in range(3):
        case.pilots(case.frame_cycle(frame, PUBLICATION + 1500), frames[frame], 13000 + frame)
        case.add(ch.status_read(case.frame_cycle(frame, PUBLICATION + 39000)))
    case.add(ch.status_read(case.frame_cycle(3, PUBLICATION + 2000)))
    steady = {d for d, _ in MISS_STEADY}
    both = steady | {MISS_ONCE[0], MISS_TWICE[0]}
    case.expected_slots = {0: both, 1: both, 2: steady | {60}, 3: steady | {60}}
    case.a0_slots = {0: both, 1: steady, 2: steady | {60}, 3: steady}
    case.notes.append('the path at 60 is missing in frames 1 and 3 and keeps its slot, because it returns '
                      'in frame 2. The path at 200 is missing from frame 1 on and is dropped in frame 2. '
                      'A0 would drop both in frame 1 and the one at 60 again in frame 3')
    return case


FIRST_MISS_EIGHT = [(7, 0.75 * np.exp(-0.3j)), (36, 0.5 * np.exp(1.8j)), (70, 0.46 * np.exp(-2.4j)),
                    (104, 0.44 * np.exp(0.7j)), (139, 0.42 * np.exp(2.9j)), (175, 0.4 * np.exp(-1.0j)),
                    (212, 0.38 * np.exp(1.3j)), (244, 0.33 * np.exp(-2.7j))]
FIRST_MISS_NEW = (90, 0.7 * np.exp(2.0j))


def replacement_first_miss():
    about = ('B stepping: the weakest of eight paths misses the threshold in the frame in which a new path '
             'replaces it, and the new path keeps its slot through its own first miss')
    case = Case('replacement_first_miss', about, 1414, stepping='B')
    seven = FIRST_MISS_EIGHT[:-1]
    frames = [ch.channel(*FIRST_MISS_EIGHT), ch.channel(*(seven + [FIRST_MISS_NEW])), ch.channel(*seven),
              ch.channel(*seven)]
    case.sync()
    case.configure(4, threshold=THRESHOLD, average_shift=0, margin_shift=1)
    case.sample_stream(2600, 0, 3 * ar.FRAME_SAMPLES + 720, lambda f: frames[min(max(f, 0), 3)])
    for frame in range(3):
        case.pilots(case.frame_cycle(frame, PUBLICATION + 1500), frames[frame], 14000 + frame)
        if frame > 0:
            case.add(ch.status_read(case.frame_cycle(frame, PUBLICATION + 39000)))
    case.add(ch.status_read(case.frame_cycle(3, PUBLICATION + 2000)))
    eight = {d for d, _ in FIRST_MISS_EIGHT}
    seven = {d for d, _ in seven}
    case.expected_slots = {0: eight, 1: seven | {90}, 2: seven | {90}, 3: seven}
    case.a0_slots = {0: eight, 1: seven | {90}, 2: seven, 3: seven}
    case.notes.append('the path at 244 leaves in frame 1, and the one at 90 takes slot 7 by replacement '
                      'there. The path at 90 is missing from frame 2 on, so it is kept in frame 2 and '
                      'dropped in frame 3. A0 would drop it in frame 2')
    return case


def late_pilot_flag():
    about = ('B stepping: a pilot frame that starts before the solve of the frame before ends sets the late '
             'pilot flag, which the next status snapshot reports and clears')
    case = Case('late_pilot_flag', about, 1515, stepping='B')
    case.sync()
    case.configure(4, threshold=THRESHOLD, average_shift=2, margin_shift=1)
    case.sample_stream(2600, 0, ar.FRAME_SAMPLES, static(WORKLOAD_PATHS))
    case.pilots(case.frame_cycle(0, PUBLICATION + 1500), WORKLOAD_PATHS, 15000)
    case.add(ch.status_read(case.frame_cycle(0, PUBLICATION + 2800)))
    case.pilots(case.frame_cycle(0, PUBLICATION + 4000), WORKLOAD_PATHS, 15001)
    case.add(ch.status_read(case.frame_cycle(0, PUBLICATION + 10500)))
    case.pilots(case.frame_cycle(0, PUBLICATION + 52000), WORKLOAD_PATHS, 15002)
    case.add(ch.status_read(case.frame_cycle(0, PUBLICATION + 56000)))

    # Starts behind a queued solve, reported by a delayed snapshot and by a plain one
    case.pilots(case.frame_cycle(0, PUBLICATION + 60000), WORKLOAD_PATHS, 15003)
    case.add(ch.status_read(case.frame_cycle(0, PUBLICATION + 64000)))
    case.pilots(case.frame_cycle(0, PUBLICATION + 90000), WORKLOAD_PATHS, 15004)
    case.add(ch.status_read(case.frame_cycle(0, PUBLICATION + 95000)))

    case.expected_slots = {0: {12, 57, 143}}
    case.notes.append('the first pilot frame starts with the solver idle and the third during a response '
                      'after the second solve has ended, and neither sets the flag. The second starts during '
                      'the first solve, so the second reply reads 1 and the third 0. The fourth starts while '
                      'the solve of the third waits for a response, and sets the flag with no solve running. '
                      'The fourth read waits in the decoder behind the third reply, so its snapshot follows '
                      'the copy of that reply and must still read 1. The fifth pilot frame starts while the '
                      'solve of the fourth waits, and the fifth reply, taken at its read, reads 1')
    return case


CASES = [workload, echoes, full_table, gain_scale, late_solve, backpressure, config, reset_mid, reset_burst,
         replacement, exclusion, exclusion_more, direct_path, long_stall, drop_two_misses,
         replacement_first_miss, late_pilot_flag]


# Checks on the model's view of a case

class CaseError(Exception):
    pass


def outputs(result):
    body = [word for _, _, word, _ in result.body]
    responses = [(entry.kind, tuple(w & m for w, m in zip(entry.words, entry.masks)), tuple(entry.masks))
                 for entry in result.responses]
    return body, responses


def check_profiles(case, results):
    reference = outputs(results[0][1])
    for timing, result in results[1:]:
        body, responses = outputs(result)
        if body != reference[0]:
            raise CaseError('%s: body output differs under the %s timing' % (case.name, timing.name))
        if [r[0] for r in responses] != [r[0] for r in reference[1]]:
            raise CaseError('%s: response order differs under the %s timing' % (case.name, timing.name))
        if responses != reference[1]:
            raise CaseError('%s: response words differ under the %s timing' % (case.name, timing.name))


def check_against_a0(case, result):
    """A case of the B stepping must expect an output that the A0 rules would not give."""
    if case.stepping == 'A':
        return
    timing = block.timing_profiles(case.stimulus('A'))[0]
    try:
        a0 = block.simulate(case.stimulus('A'), timing)
    except block.ModelError as error:
        raise CaseError('%s under the A0 rules: %s' % (case.name, error))
    if outputs(a0) == outputs(result):
        raise CaseError('%s: the A0 rules give the same expected output' % case.name)


def check_separation(case, result):
    events = result.events

    def times(kind, test=lambda e: True):
        return [e['time'] for e in events if e['kind'] == kind and test(e)]

    def apart(first, second, what, separation=SEPARATION):
        for a in first:
            for b in second:
                if abs(a - b) < separation:
                    raise CaseError('%s: %s at %d and %d are closer than %d cycles' % (case.name, what, a, b,
                                                                                      separation))

    publications = times('publication')
    changing = times('publication', lambda e: e['changed'])
    solve_ends = times('solve_end')
    solve_starts = times('solve_start')
    apart(publications, solve_ends, 'publication and solve end')
    apart(changing, solve_starts, 'slot-changing publication and solve start')

    # Status contents must not depend on when the reply samples them
    replies = [e for e in events if e['kind'] == 'reply']
    visible = publications + solve_ends + times('cadence_error')
    visible += times('frame_start', lambda e: e['changed'])
    for reply in replies:
        for t in visible:
            if reply['read'] - SEPARATION < t < reply['end'] + SEPARATION:
                raise CaseError('%s: status read at %d meets an event at %d' % (case.name, reply['read'], t))

    marks = times('frame_start')
    apart(times('register_commit'), marks, 'register commit and frame mark')
    scale_marks = times('frame_start', lambda e: 3 in e['changed'])
    for start, end in ((e['start'], e['time']) for e in events if e['kind'] == 'solve_end' and e['active']):
        for t in scale_marks:
            if start - SEPARATION < t < end + SEPARATION:
                raise CaseError('%s: gain scale changes at %d during a solve' % (case.name, t))

    # Resets stay clear of estimated events, and no word is accepted as reset begins
    response_ends = times('response_end')
    busy = list(zip(solve_ends, response_ends)) + [(e['read'], e['end']) for e in replies]
    for cycle, length in case.resets:
        low, high = cycle, cycle + length + 3
        for t in publications + solve_starts + solve_ends:
            if low - SEPARATION < t < high + SEPARATION:
                raise CaseError('%s: reset at %d meets an event at %d' % (case.name, cycle, t))
        # A reply or response that starts after the reset was requested after it
        for first, last in busy:
            if first < high and last + SEPARATION > low:
                raise CaseError('%s: reset at %d during a response or reply' % (case.name, cycle))
        for t in marks:
            if low - 100 < t < high + 100 and t != high:
                raise CaseError('%s: frame mark at %d too near the reset at %d' % (case.name, t, cycle))
        for t in result.word_accepts:
            if cycle - 6 <= t < low + 3:
                raise CaseError('%s: word accepted at %d as the reset at %d begins' % (case.name, t, cycle))

    # The model sees a pilot frame start and a status read at the word's acceptance, while the RTL
    # strobes them a cycle or more later. The late pilot flag is therefore judged only where no
    # solve end, status read or snapshot falls within FLAG_MARGIN cycles of a pilot frame start.
    if case.stepping == 'B':
        reads = [e['read'] for e in replies]
        snapshots = times('snapshot')
        apart(times('pilot_start'), solve_ends + reads + snapshots, 'pilot frame start and solve end or read',
              FLAG_MARGIN)


def check_waits(case, timing, result):
    """Solves whose bank filled while the previous response still held the phasor table."""
    fills = [e['time'] for e in result.events if e['kind'] == 'pilot_frame']
    starts = [e['time'] for e in result.events if e['kind'] == 'solve_start']
    ends = {e['time'] for e in result.events if e['kind'] == 'response_end'}
    waits = sum(1 for fill, start in zip(fills, starts)
                if start - timing.solve_start in ends and fill < start - timing.solve_start)
    if waits < case.waiting_solves:
        raise CaseError('%s: %d solves wait for a response under the %s timing, %d wanted' % (
            case.name, waits, timing.name, case.waiting_solves))


def check_slots(case, result):
    published = {}
    for event in result.events:
        if event['kind'] == 'publication':
            published[event['frame']] = {d for v, d in zip(event['valid'], event['delay']) if v}
    slots = case.expected_slots
    if case.stepping == 'A' and case.a0_slots is not None:
        slots = case.a0_slots
    for frame, expected in slots.items():
        if published.get(frame) != expected:
            raise CaseError('%s: frame %d publishes %s, expected %s' % (case.name, frame,
                                                                       sorted(published.get(frame, [])),
                                                                       sorted(expected)))


def check_exclusions(case, result):
    if case.excluded_counts is None:
        return
    counts = [e['excluded'] for e in result.events if e['kind'] == 'solve_end']
    if counts != case.excluded_counts:
        raise CaseError('%s: solves exclude %s slots, expected %s' % (case.name, counts,
                                                                      case.excluded_counts))


def residual_db(case, result, frame):
    """Header tail power in body samples 0..199 over what the canceller leaves of it."""
    first = frame * ar.FRAME_SAMPLES + ar.HEADER_SAMPLES
    tail = ch.receive(case.transmitter, first, 200, case.channel_of_frame, 0.0, case.seed, header_only=True)
    offset = case.first_index
    received = [ar.unpack_pair(case.samples[first + b - offset][2], 12) for b in range(200)]
    output = {}
    for _, b, word, number in result.body:
        output[(number, b)] = ar.unpack_pair(word, 12)
    before = after = 0.0
    for b in range(200):
        x = complex(*received[b])
        y = complex(*output[(frame, b)])
        before += abs(tail[b]) ** 2
        after += abs(y - (x - tail[b])) ** 2
    return 10 * np.log10(before / max(after, 1e-9))


def evaluate(case):
    stimulus = case.stimulus()
    results = []
    for timing in block.timing_profiles(stimulus):
        try:
            results.append((timing, block.simulate(stimulus, timing)))
        except block.ModelError as error:
            raise CaseError('%s (%s timing): %s' % (case.name, timing.name, error))
    nominal = results[0][1]
    check_profiles(case, results)
    check_against_a0(case, nominal)
    for timing, result in results:
        check_waits(case, timing, result)
    check_separation(case, nominal)
    check_slots(case, nominal)
    check_exclusions(case, nominal)
    case.residuals = {}
    for frame, limit in case.residual_limits.items():
        value = residual_db(case, nominal, frame)
        case.residuals[frame] = value
        if value < limit:
            raise CaseError('%s: frame %d cancels only %.1f dB of the header tail' % (case.name, frame,
                                                                                      value))
    last = max(max(r.end for _, r in results), max((b[0] for b in nominal.body), default=0))
    case.end_cycle = int(np.ceil((last + 1000) / 1000.0) * 1000)
    return results


# Files

def write_case(case, results, root):
    nominal = results[0][1]
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)

    def write(name, lines):
        with open(os.path.join(folder, name), 'w') as handle:
            handle.write(''.join(line + '\n' for line in lines))

    write('samples.hex', ['%07x' % ((mark << 24) | data) for _, mark, data in case.samples])
    write('pilots.hex', ['%016x' % ((earliest << 40) | (tag << 33) | (last << 32) | data)
                         for earliest, tag, last, data in case.words])
    write('body.hex', ['%06x' % word for _, _, word, _ in nominal.body])
    words = [w for entry in nominal.responses for w in entry.words]
    masks = [m for entry in nominal.responses for m in entry.masks]
    write('response.hex', ['%09x' % w for w in words])
    write('response_mask.hex', ['%09x' % m for m in masks])

    response_words = sum(len(e.words) for e in nominal.responses if e.kind == 'response')
    status_words = sum(len(e.words) for e in nominal.responses if e.kind == 'status')
    lines = ['# Generated by model/generate_cases.py from the reference model; do not edit by hand.',
             'sample_start %d' % case.samples[0][0],
             'sample_count %d' % len(case.samples),
             'pilot_word_count %d' % len(case.words),
             'body_count %d' % len(nominal.body),
             'response_word_count %d' % response_words,
             'status_word_count %d' % status_words,
             'frames %d' % sum(mark for _, mark, _ in case.samples),
             'lanes %d' % LANES]
    if case.stepping != 'A':
        lines.append('stepping %s' % case.stepping)
    for cycle, length in case.resets:
        lines.append('reset %d %d' % (cycle, length))
    if case.ready[0] == 'always':
        lines.append('response_ready always')
    else:
        lines.append('response_ready random %d %d' % (case.ready[1], case.ready[2]))
    for cycle, length in case.stalls:
        lines.append('response_stall %d %d' % (cycle, length))
    if case.gaps is not None:
        lines.append('pilot_gaps random %d %d' % (case.gaps[1], case.gaps[2]))
    lines.append('end_cycle %d' % case.end_cycle)
    lines.append('about %s' % case.about)
    write('case.txt', lines)


def schedule_summary(case, results):
    nominal = results[0][1]
    lines = ['%s: end_cycle %d, %d body words, %d response entries' % (
        case.name, case.end_cycle, len(nominal.body), len(nominal.responses))]
    for event in nominal.events:
        if event['kind'] in ('reset', 'frame_start', 'publication', 'solve_start', 'solve_end', 'status_read',
                             'reply', 'response_end', 'cadence_error', 'pilot_frame_error', 'packet_error'):
            extra = ''
            if event['kind'] == 'publication':
                slots = [d for v, d in zip(event['valid'], event['delay']) if v]
                extra = ' frame %d slots %s new %s' % (event['frame'], slots,
                                                       [i for i, n in enumerate(event['new']) if n])
            elif event['kind'] == 'solve_start':
                extra = ' slots %s' % [d for v, d in zip(event['valid'], event['delay']) if v]
            elif event['kind'] == 'solve_end':
                extra = ' excluded %d' % event['excluded']
            lines.append('  %8d %s%s' % (event['time'], event['kind'], extra))
    for frame, value in sorted(getattr(case, 'residuals', {}).items()):
        lines.append('  frame %d header tail cancelled by %.1f dB' % (frame, value))
    return lines


README = """Testbench cases
===============

Every file in this folder, this one included, is generated by ``model/generate_cases.py`` from the
reference model and must not be edited by hand. Run ``python3 -m model.generate_cases`` from the
repository root to rebuild them.

Each case folder holds the stimulus and the expected outputs of one testbench run. The testbench
drives ``samples.hex`` and ``pilots.hex``, follows the keys in ``case.txt``, and compares every body
and response transfer with ``body.hex`` and ``response.hex`` under ``response_mask.hex``.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - case
     - cycles
     - what it covers
{rows}

The cases run {total:,} cycles in all.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - one line per entry
   * - ``case.txt``
     - a key and its decimal value (``reset C N``, ``response_ready``, ``response_stall C N`` for
       ``response_out_ready`` low in cycles C to C + N - 1, ``pilot_gaps``, ``stepping B`` for a
       case of the B stepping, ``end_cycle``, ``about``)
   * - ``samples.hex``
     - 7 hex digits, bit 24 the frame mark and bits 23:0 the sample, sample k driven in cycle
       ``sample_start`` + 10 k
   * - ``pilots.hex``
     - 16 hex digits, bits 63:40 the earliest cycle, bit 33 the tag, bit 32 last, bits 31:0 the data
   * - ``body.hex``
     - 6 hex digits, each ``body_out_data`` transfer in order
   * - ``response.hex``
     - 9 hex digits, bit 33 last, bit 32 the tag, bits 31:0 the data, response frames and status
       replies in the order they must leave
   * - ``response_mask.hex``
     - 9 hex digits, the bits of the same line of ``response.hex`` that are compared

Timing
------

Case cycle 0 is the first cycle with ``rst_n`` high after the initial reset. Body output is exact,
since a body sample leaves 10,240 cycles after it enters. For the block's internal events the model
takes the publication {publication:,} cycles after the frame mark ({lanes} correlator lanes), the end
of a solve 5,300 cycles after its pilot bank fills, and 30,300 cycles for a response frame. The
generator keeps publications, solve ends, status reads and resets at least 1,500 cycles apart (a
solve start too, unless the publication leaves every slot as it was). It also reruns each case with
those events 600 to 1,000 cycles earlier and later, and with responses stalled for every cycle in
which ``response_out_ready`` is low, and it writes a case only if the expected output stays the
same.

Every case opens with the flush word (tag 1, last 1, data ``1000_0000``), because the decoder
discards words up to the first ``last`` after every reset, the initial one included. Status word 6
counts cycles between internal strobes, so only its tag and last bits are compared.

B stepping
----------

The cases whose description begins with "B stepping" expect the rules of the A1 respin (the
specification, section Respin). A valid slot is dropped only at its second publication in a row
below the threshold, and a pilot frame that starts before the solve of the frame before has ended
sets the late pilot flag in bit 31 of status word 1. The generator also builds each of these cases
under the A0 rules and rejects it if the expected output comes out the same, so each of them fails
on A0 and can pass only on the patched RTL. With ``--stepping A`` and its own ``--output`` folder the generator writes the A0 version of a
case for comparison.

The other cases expect A0 behaviour, and all but two of them give the same expected output under the
B rules. In ``config`` the B rules keep the path at 95 for one more frame after the threshold is
raised, and in ``replacement`` the second pilot frame starts during the first solve and sets the
flag. These two therefore fail on the patched RTL.

The model takes a pilot frame's start and a status read in the cycle in which the word is
accepted, while the RTL strobes them a cycle or more later. A read that comes while a reply is
still being copied takes its snapshot when the copy ends, up to eight cycles later. In a case of
the B stepping the generator therefore keeps every pilot frame start at least {flag_margin} cycles
from a solve end, a status read and a snapshot.
"""


def write_readme(root, cases):
    rows = []
    for case in cases:
        text = case.about[0].upper() + case.about[1:] + '.'
        for note in case.notes:
            text += ' ' + note[0].upper() + note[1:] + '.'
        text = textwrap.fill(text, 100, initial_indent='     - ', subsequent_indent='       ')
        rows.append('   * - %s\n     - %s\n%s' % (case.name, '{:,}'.format(case.end_cycle), text))
    total = sum(case.end_cycle for case in cases)
    with open(os.path.join(root, 'README.rst'), 'w') as handle:
        handle.write(README.format(rows='\n'.join(rows), total=total, publication=PUBLICATION,
                                    lanes=LANES, flag_margin=FLAG_MARGIN))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('cases', nargs='*', help='case names (default: all)')
    parser.add_argument('--output', default=os.path.join(REPOSITORY, 'tests', 'cases'))
    parser.add_argument('--summary', default=os.path.join(REPOSITORY, 'build', 'model', 'schedule.txt'))
    parser.add_argument('--check', action='store_true', help='check the cases without writing them')
    parser.add_argument('--stepping', choices=('A', 'B'), help='build every case with this stepping')
    arguments = parser.parse_args(argv)

    builders = {builder.__name__: builder for builder in CASES}
    names = arguments.cases or list(builders)
    summary = []
    total = 0
    written = []
    for name in names:
        if name not in builders:
            parser.error('unknown case %s' % name)
        case = builders[name]()
        if arguments.stepping:
            case.stepping = arguments.stepping
        try:
            results = evaluate(case)
        except CaseError as error:
            print('FAIL %s' % error)
            return 1
        if not arguments.check:
            write_case(case, results, arguments.output)
        summary.extend(schedule_summary(case, results))
        total += case.end_cycle
        written.append(case)
        print('%-23s %8d cycles  %s' % (case.name, case.end_cycle, case.about))
    print('%-23s %8d cycles' % ('total', total))
    if not arguments.check and not arguments.stepping and names == list(builders):
        write_readme(arguments.output, written)
    if arguments.summary:
        os.makedirs(os.path.dirname(arguments.summary), exist_ok=True)
        with open(arguments.summary, 'w') as handle:
            handle.write('\n'.join(summary) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
