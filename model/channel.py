# Transmitter, sparse channel and the words of the pilot interface

import numpy as np

from .arithmetic import (CARRIERS, FRAME_SAMPLES, HEADER_CHIPS, HEADER_SAMPLES, PILOTS, PILOT_SPACING,
                         pack_pair, saturate)

OPCODE_REGISTERS = 1
OPCODE_TABLE = 2
OPCODE_STATUS = 3


class Path:
    def __init__(self, delay, gain):
        self.delay = delay
        self.gain = complex(gain)


def channel(*paths):
    return [Path(delay, gain) for delay, gain in paths]


def rotated(paths, radians):
    return [Path(p.delay, p.gain * np.exp(1j * radians)) for p in paths]


class Transmitter:
    """Frame-structured transmit stream, indexed by sample number (frame f starts at 4200 f)."""

    def __init__(self, seed, header_amplitude=600, body_rms=300, body_limit=700):
        self.seed = seed
        self.header_amplitude = header_amplitude
        self.body_rms = body_rms
        self.body_limit = body_limit

    def frame(self, index):
        generator = np.random.default_rng([self.seed, index + 1000])
        body = generator.normal(0.0, self.body_rms / np.sqrt(2), size=(FRAME_SAMPLES - HEADER_SAMPLES, 2))
        body = np.clip(np.round(body), -self.body_limit, self.body_limit)
        samples = np.zeros(FRAME_SAMPLES, dtype=complex)
        samples[:HEADER_SAMPLES] = self.header_amplitude * np.array(HEADER_CHIPS, dtype=float)
        samples[HEADER_SAMPLES:] = body[:, 0] + 1j * body[:, 1]
        return samples

    def stream(self, first, count):
        first_frame = first // FRAME_SAMPLES
        last_frame = (first + count - 1) // FRAME_SAMPLES
        frames = [self.frame(f) for f in range(first_frame, last_frame + 1)]
        joined = np.concatenate(frames)
        offset = first - first_frame * FRAME_SAMPLES
        return joined[offset:offset + count]

    def header_only(self, first, count):
        """The same stream with every body sample zeroed (to measure the header tail)."""
        index = np.arange(first, first + count)
        samples = np.zeros(count, dtype=complex)
        in_header = (index % FRAME_SAMPLES) < HEADER_SAMPLES
        samples[in_header] = self.header_amplitude * np.array(
            [HEADER_CHIPS[i % FRAME_SAMPLES] for i in index[in_header]], dtype=float)
        return samples


def receive(transmitter, first, count, channel_of_frame, noise_rms, seed, header_only=False):
    """Received samples first..first+count-1 as 12-bit (I, Q) pairs, the channel switching per frame."""
    memory = 256
    source = (transmitter.header_only if header_only else transmitter.stream)(first - memory, count + memory)
    output = np.zeros(count, dtype=complex)
    index = np.arange(first, first + count)
    frames = index // FRAME_SAMPLES
    for frame in np.unique(frames):
        select = frames == frame
        for path in channel_of_frame(int(frame)):
            start = memory - path.delay
            delayed = source[start:start + count]
            output[select] += path.gain * delayed[select]
    if noise_rms > 0:
        generator = np.random.default_rng([seed, 7])
        output += generator.normal(0.0, noise_rms, count) + 1j * generator.normal(0.0, noise_rms, count)
    if header_only:
        return output
    return [(saturate(int(round(v.real)), 12), saturate(int(round(v.imag)), 12)) for v in output]


def pilot_values(paths, scale, noise_rms, seed):
    generator = np.random.default_rng([seed, 11])
    carriers = np.arange(PILOTS) * PILOT_SPACING
    values = np.zeros(PILOTS, dtype=complex)
    for path in paths:
        values += scale * path.gain * np.exp(-2j * np.pi * carriers * path.delay / CARRIERS)
    values += generator.normal(0.0, noise_rms, PILOTS) + 1j * generator.normal(0.0, noise_rms, PILOTS)
    return [(saturate(int(round(v.real)), 16), saturate(int(round(v.imag)), 16)) for v in values]


# Pilot-interface words: (earliest cycle, tag, last, data)

def pilot_frame(start, values, spacing=1):
    words = []
    for n, (real, imaginary) in enumerate(values):
        words.append((start + n * spacing, 0, int(n == len(values) - 1), pack_pair(real, imaginary, 16)))
    return words


def packet_header(opcode, count, address):
    return ((opcode & 0xF) << 28) | ((count & 0xFFF) << 16) | (address & 0xFFFF)


def packet(start, opcode, address, data, count=None, spacing=1, tags=None):
    count = len(data) if count is None else count
    contents = [packet_header(opcode, count, address)] + list(data)
    words = []
    for k, value in enumerate(contents):
        tag = 1 if tags is None else tags[k]
        words.append((start + k * spacing, tag, int(k == len(contents) - 1), value & 0xFFFFFFFF))
    return words


def register_packet(start, threshold=None, average_shift=None, margin_shift=None, gain_scale=None, address=0):
    values = [threshold, average_shift, margin_shift,
              None if gain_scale is None else (gain_scale[1] << 16) | gain_scale[0]]
    data = values[address:]
    while data and data[-1] is None:
        data.pop()
    if None in data:
        raise ValueError('register packet with a gap')
    return packet(start, OPCODE_REGISTERS, address, data)


def table_packet(start, table, address=0, spacing=1):
    return packet(start, OPCODE_TABLE, address, table, spacing=spacing)


def status_read(start):
    return packet(start, OPCODE_STATUS, 0, [])


def flush(start):
    # A register write of no registers, dropped while the decoder discards and harmless after
    return packet(start, OPCODE_REGISTERS, 0, [])


def gain_scale_for(header_amplitude, pilot_scale, mantissa_bits=16):
    """Mantissa and shift with mantissa / 2^shift = A_h / (16 K), mantissa as large as fits."""
    ratio = header_amplitude / (16.0 * pilot_scale)
    shift = 0
    while round(ratio * 2 ** (shift + 1)) < (1 << mantissa_bits) and shift < 31:
        shift += 1
    return int(round(ratio * 2 ** shift)), shift
