# Frame-level simulation of the whole block over a case's event schedule

import heapq
import math

from . import arithmetic as ar

REGISTER_DEFAULTS = {0: 0x0010_0000, 1: 2, 2: 1, 3: (8 << 16) | 0x0100}
DELAY_LINE_CYCLES = 10240
RESET_GATE_CYCLES = 3
REPLY_COPY_CYCLES = 8


class Stimulus:
    def __init__(self, samples, words, resets=(), ready_percent=100, gap_percent=100, lanes=10, stalls=(),
                 stepping='A'):
        self.samples = samples
        self.words = words
        self.resets = list(resets)
        self.ready_percent = ready_percent
        self.gap_percent = gap_percent
        self.lanes = lanes
        self.stalls = sorted(stalls)
        self.stepping = stepping


def publication_cycles(lanes):
    """Cycles from an accepted frame mark to the tracker's publication."""
    # The window is full at sample 511. The correlator then runs groups of lanes + 254 steps, reads
    # the lanes of the last group out every other cycle, and the tracker walks its slots.
    groups = math.ceil(ar.LAGS / lanes)
    last_group = ar.LAGS - (groups - 1) * lanes
    return 10 * (ar.WINDOW_SAMPLES - 1) + (groups - 1) * (lanes + 254) + 254 + 2 * last_group + 26


class Timing:
    """Durations the model assumes for the block's internal events."""

    def __init__(self, name, stimulus, publication_offset, solve, response_margin, reply_margin, gap_factor,
                 reset_ready, slow_response, stall_lead):
        self.name = name
        self.stalls = stimulus.stalls
        self.stall_lead = stall_lead
        self.publication = publication_cycles(stimulus.lanes) + publication_offset
        self.solve_start = 4
        self.solve = solve
        stall = 100.0 / stimulus.ready_percent
        self.response = int(30240 * (stall if slow_response else 1.0)) + response_margin
        self.reply = int(8 * (stall if slow_response else 1.0)) + reply_margin
        self.gap = int(round(gap_factor * (100.0 / stimulus.gap_percent - 1)))
        self.reset_ready = reset_ready

    def finish(self, start, cycles):
        """Cycle at which work of the given length, begun at start, ends when ready stalls hold it."""
        # The output buffer takes the first words of a stall, so the generator stops only after
        # stall_lead cycles of it.
        end = start + cycles
        for first, length in self.stalls:
            blocked = first + min(self.stall_lead, length)
            if blocked < end and first + length > start:
                end += first + length - max(blocked, start)
        return end


def timing_profiles(stimulus):
    """Nominal event times, and an early and a late bracket around them."""
    return [
        Timing('nominal', stimulus, 0, 5300, 60, 2, 1.0, 1, False, 32),
        Timing('early', stimulus, -600, 4300, 0, 0, 0.0, 0, False, 64),
        Timing('late', stimulus, 600, 6100, 400, 40, 3.0, 2, True, 0),
    ]


# Event priorities for events that share a cycle
RESET_RELEASE, RESET_ASSERT, SAMPLE, PUBLICATION, SOLVE_END, RESPONSE_END, REPLY_END, \
    SOLVE_START, STREAM_END, WORD, SNAPSHOT, EXIT = range(12)


class Frame:
    def __init__(self, number, start, epoch):
        self.number = number
        self.start = start
        self.epoch = epoch
        self.count = 0
        self.closed = False
        self.aborted = False
        self.window = []
        self.body_start = None


class ResponseEntry:
    def __init__(self, kind, start, words, masks, label):
        self.kind = kind
        self.start = start
        self.words = words
        self.masks = masks
        self.label = label


class Result:
    def __init__(self):
        self.body = []
        self.responses = []
        self.events = []
        self.word_accepts = []
        self.end = 0

    def log(self, kind, time, **info):
        self.events.append(dict(kind=kind, time=time, **info))


class ModelError(Exception):
    pass


class BlockModel:
    def __init__(self, stimulus, timing, table=None):
        self.stimulus = stimulus
        self.timing = timing
        self.queue = []
        self.sequence = 0
        self.result = Result()
        self.epoch = 0
        self.in_reset = False
        self.ready_time = RESET_GATE_CYCLES + timing.reset_ready
        self.table = [None] * ar.TABLE_WORDS if table is None else list(table)
        self.frames = []
        self.next_word = 0
        self.word_waiting = False
        self.solves = 0
        self.clear_state()

    # State cleared by reset (the phasor table keeps its contents)

    def clear_state(self):
        self.active = dict(REGISTER_DEFAULTS)
        self.shadow = dict(REGISTER_DEFAULTS)
        self.counters = dict(frames_published=0, cadence=0, framing=0, pilot_frame=0, packet=0,
                             solves=0, excluded=0)
        self.tracker = ar.Tracker(self.stimulus.stepping)
        self.late_pilot = False
        self.gain_table = [((0, 0), (0, 0)) for _ in range(ar.SLOTS)]
        self.latched = ([False] * ar.SLOTS, [0] * ar.SLOTS, [(0, 0)] * ar.SLOTS)
        self.frame = None
        self.waiting_mark = True
        self.discarding = True
        self.packet_open = False
        self.packet_tag = 0
        self.packet_bad = False
        self.header = None
        self.data_count = 0
        self.staged = {}
        self.pilots = []
        self.table_write_busy = False
        self.banks = [None, None]
        self.bank_state = ['free', 'free']
        self.fill_bank = 0
        self.ready_banks = []
        self.solver_busy = False
        self.solve_pending = False
        self.response_busy = False
        self.response_waiting = None
        self.reply_pending = None
        self.reply_active = False
        self.copy_end = None
        self.last_publish_delay = 0

    def schedule(self, time, priority, handler, *arguments):
        heapq.heappush(self.queue, (time, priority, self.sequence, handler, arguments))
        self.sequence += 1

    def run(self):
        for time, mark, data in self.stimulus.samples:
            self.schedule(time, SAMPLE, self.on_sample, mark, data)
        if self.stimulus.samples:
            self.schedule(self.stimulus.samples[-1][0] + 10, STREAM_END, self.on_stream_end)
        for cycle, length in self.stimulus.resets:
            self.schedule(cycle + RESET_GATE_CYCLES, RESET_ASSERT, self.on_reset_assert, cycle, length)
            self.schedule(cycle + length + RESET_GATE_CYCLES, RESET_RELEASE, self.on_reset_release)
        if self.stimulus.words:
            self.schedule_word(self.stimulus.words[0][0])
        while self.queue:
            time, _, _, handler, arguments = heapq.heappop(self.queue)
            handler(time, *arguments)
        if self.next_word < len(self.stimulus.words):
            raise ModelError('pilot word %d never accepted' % self.next_word)
        return self.result

    # Reset

    def on_reset_assert(self, time, cycle, length):
        if self.response_busy or self.reply_active or self.reply_pending:
            raise ModelError('reset at %d cuts a response or status reply' % cycle)
        self.result.log('reset', cycle, length=length)
        self.epoch += 1
        self.in_reset = True
        self.clear_state()

    def on_reset_release(self, time):
        self.in_reset = False
        self.ready_time = time + self.timing.reset_ready

    # Sample input

    def on_sample(self, time, mark, data):
        if self.in_reset:
            return
        if mark:
            frame = self.frame
            open_frame = frame is not None and not self.waiting_mark and not frame.closed
            if open_frame and frame.count != ar.FRAME_SAMPLES:
                self.count('framing')
            if frame is not None:
                frame.aborted = True
            self.frame = Frame(len(self.frames), time, self.epoch)
            self.frames.append(self.frame)
            self.waiting_mark = False
            self.on_frame_start(time)
        else:
            if self.waiting_mark or self.frame is None or self.frame.closed:
                return
            if self.frame.count == ar.FRAME_SAMPLES:
                self.count('framing')
                self.waiting_mark = True
                return
        self.accept_sample(time, data)

    def accept_sample(self, time, data):
        frame = self.frame
        index = frame.count
        frame.count += 1
        sample = ar.unpack_pair(data, 12)
        if index < ar.WINDOW_SAMPLES:
            frame.window.append(sample)
            if index == ar.WINDOW_SAMPLES - 1:
                self.schedule(frame.start + self.timing.publication, PUBLICATION, self.on_publication, frame)
        if index >= ar.HEADER_SAMPLES:
            b = index - ar.HEADER_SAMPLES
            if b == 0:
                frame.body_start = time
            self.schedule(time + DELAY_LINE_CYCLES, EXIT, self.on_exit, self.epoch, b, sample, frame.number)

    def on_stream_end(self, time):
        frame = self.frame
        open_frame = frame is not None and not self.waiting_mark and not frame.closed
        if open_frame and frame.count < ar.FRAME_SAMPLES and not self.in_reset:
            self.count('cadence')
            frame.closed = True
            self.result.log('cadence_error', time)

    def on_frame_start(self, time):
        changed = sorted(a for a in self.shadow if self.shadow[a] != self.active[a])
        self.active = dict(self.shadow)
        self.result.log('frame_start', time, changed=changed)

    def on_exit(self, time, epoch, b, sample, frame_number):
        if epoch != self.epoch or self.in_reset:
            return
        if b < ar.CANCEL_SAMPLES:
            valid, delays, gains = self.latched
            sample = ar.cancel_sample(sample, b, valid, delays, gains)
        self.result.body.append((time, b, ar.pack_pair(sample[0], sample[1], 12), frame_number))

    # Tracker publication and the canceller's latch

    def on_publication(self, time, frame):
        if frame.epoch != self.epoch or frame.aborted:
            return
        power = ar.correlate(frame.window)
        publication = self.tracker.update(power, self.active[0], self.active[1] & 7, self.active[2] & 7)
        self.counters['frames_published'] += 1
        for i in range(ar.SLOTS):
            if publication.new[i]:
                self.gain_table[i] = ((0, 0), (0, 0))
        self.latched = (list(publication.valid), list(publication.delay),
                        [self.gain_table[i][1] for i in range(ar.SLOTS)])
        if frame.body_start is not None:
            self.last_publish_delay = time - frame.body_start
        self.result.log('publication', time, frame=frame.number, changed=publication.changed,
                        valid=list(publication.valid), delay=list(publication.delay),
                        new=list(publication.new))

    # Pilot interface

    def schedule_word(self, time):
        self.schedule(time, WORD, self.on_word)

    def wake(self, time):
        if self.word_waiting:
            self.word_waiting = False
            self.schedule_word(time + 1)

    def on_word(self, time):
        words = self.stimulus.words
        if self.next_word >= len(words):
            return
        earliest, tag, last, data = words[self.next_word]
        time = max(time, earliest)
        if self.in_reset or time < self.ready_time:
            self.schedule_word(max(time + 1, self.ready_time))
            return
        if self.word_held(tag, data):
            self.word_waiting = True
            return
        self.next_word += 1
        self.result.word_accepts.append(time)
        self.accept_word(time, tag, last, data)
        if self.next_word < len(words):
            self.schedule_word(max(time + 1 + self.timing.gap, words[self.next_word][0]))

    def word_held(self, tag, data):
        if self.discarding:
            return False
        if self.packet_open:
            table_data = self.packet_tag == 1 and self.header[0] == 2
            return table_data and (self.solver_busy or self.response_busy)
        if tag == 0:
            return self.bank_state[self.fill_bank] != 'free'
        return (data >> 28) == 3 and self.reply_pending is not None

    def accept_word(self, time, tag, last, data):
        if self.discarding:
            if last:
                self.discarding = False
            return
        if not self.packet_open:
            self.packet_open = True
            self.packet_tag = tag
            self.packet_bad = False
            if tag == 1:
                self.header = (data >> 28, (data >> 16) & 0xFFF, data & 0xFFFF)
                self.data_count = 0
                self.staged = {}
                if self.header[0] == 2:
                    self.table_write_busy = True
            else:
                self.pilots = [ar.unpack_pair(data, 16)]
                self.result.log('pilot_start', time)
                if self.stimulus.stepping == 'B' and self.late_start():
                    self.late_pilot = True
        else:
            if tag != self.packet_tag:
                self.packet_bad = True
            if self.packet_tag == 0:
                self.pilots.append(ar.unpack_pair(data, 16))
            else:
                self.config_data(time, tag, data)
        if last:
            self.close_packet(time)

    def config_data(self, time, tag, data):
        opcode, count, address = self.header
        index = self.data_count
        self.data_count += 1
        if opcode == 1:
            self.staged[(address + index) & 0xFFFF] = data
        elif opcode == 2:
            if self.packet_bad or index >= count:
                raise ModelError('table word %d of a packet with a bad tag or length' % index)
            if self.solver_busy or self.response_busy:
                raise ModelError('table word accepted while the table is held')
            self.table[(address + index) % ar.TABLE_WORDS] = data & 0xFFFFFF
            self.result.log('table_write', time, address=(address + index) % ar.TABLE_WORDS)

    def close_packet(self, time):
        self.packet_open = False
        if self.packet_tag == 0:
            if not self.packet_bad and len(self.pilots) == ar.PILOTS:
                bank = self.fill_bank
                self.banks[bank] = list(self.pilots)
                self.bank_state[bank] = 'ready'
                self.ready_banks.append(bank)
                self.fill_bank ^= 1
                self.result.log('pilot_frame', time, bank=bank)
                self.try_solve(time)
            else:
                self.count('pilot_frame')
                self.result.log('pilot_frame_error', time)
            return
        opcode, count, address = self.header
        good = (not self.packet_bad and opcode in (1, 2, 3) and self.data_count == count
                and (opcode != 3 or count == 0))
        if opcode == 2:
            self.table_write_busy = False
        if not good:
            self.count('packet')
            self.result.log('packet_error', time)
        elif opcode == 1:
            for register, value in self.staged.items():
                if register in self.shadow:
                    self.shadow[register] = value
            self.result.log('register_commit', time, registers=sorted(self.staged))
        elif opcode == 3:
            self.on_status_read(time)
        if opcode == 2:
            self.try_solve(time)

    def late_start(self):
        # The bank of the frame before stays held from its last word until its solve ends, also
        # while that solve still waits to start
        return self.bank_state[self.fill_bank ^ 1] != 'free'

    def count(self, name):
        limit = 0xFF if name in ('cadence', 'framing', 'pilot_frame', 'packet') else 0xFFFF
        self.counters[name] = min(limit, self.counters[name] + 1)

    # Solver

    def try_solve(self, time):
        if self.solver_busy or self.solve_pending or self.response_busy or self.table_write_busy \
                or not self.ready_banks:
            return
        self.solve_pending = True
        self.schedule(time + self.timing.solve_start, SOLVE_START, self.on_solve_start, self.epoch)

    def on_solve_start(self, time, epoch):
        if epoch != self.epoch:
            return
        self.solve_pending = False
        if self.solver_busy or self.response_busy or self.table_write_busy or not self.ready_banks:
            return
        bank = self.ready_banks.pop(0)
        self.bank_state[bank] = 'solving'
        self.solver_busy = True
        snapshot = (list(self.tracker.valid), list(self.tracker.delay), self.active[3])
        self.result.log('solve_start', time, valid=snapshot[0], delay=snapshot[1])
        self.schedule(time + self.timing.solve, SOLVE_END, self.on_solve_end, self.epoch, bank, snapshot,
                      time)

    def on_solve_end(self, time, epoch, bank, snapshot, start):
        if epoch != self.epoch:
            return
        valid, delays, gain_scale = snapshot
        if any(word is None for word in self.table[:ar.QUARTER]):
            raise ModelError('solve at %d reads a phasor entry never written' % time)
        solution = ar.solve(valid, delays, self.banks[bank], self.table)
        mantissa = gain_scale & 0xFFFF
        shift = (gain_scale >> 16) & 0x1F
        for i in range(ar.SLOTS):
            if solution.active[i] and self.tracker.valid[i] and self.tracker.delay[i] == delays[i]:
                self.gain_table[i] = (solution.gains[i], ar.cancel_gain(solution.gains[i], mantissa, shift))
        self.count('solves')
        self.counters['excluded'] = min(0xFFFF, self.counters['excluded'] + solution.excluded)
        self.solver_busy = False
        self.bank_state[bank] = 'free'
        self.banks[bank] = None
        self.result.log('solve_end', time, start=start, excluded=solution.excluded,
                        active=sum(solution.active))
        self.solves += 1
        self.response_busy = True
        response = (list(solution.gains), list(delays), self.solves - 1)
        if self.reply_active:
            self.response_waiting = response
        else:
            self.start_response(time, response)
        self.wake(time)

    # Response generator and status replies

    def start_response(self, time, response):
        gains, delays, number = response
        words = ar.response_words(gains, delays, self.table)
        data = [(int(k == len(words) - 1) << 33) | word for k, word in enumerate(words)]
        masks = [0x3_FFFF_FFFF] * len(words)
        self.result.responses.append(ResponseEntry('response', time, data, masks, 'solve %d' % number))
        self.schedule(self.timing.finish(time, self.timing.response), RESPONSE_END, self.on_response_end, self.epoch)

    def on_response_end(self, time, epoch):
        if epoch != self.epoch:
            return
        self.response_busy = False
        self.result.log('response_end', time)
        self.result.end = max(self.result.end, time)
        if self.reply_pending is not None:
            words, read_time = self.reply_pending
            self.reply_pending = None
            self.start_reply(time + 1, words, read_time)
        self.try_solve(time)
        self.wake(time)

    def status_words(self):
        counters = self.counters
        valid = self.tracker.valid
        delay = self.tracker.delay
        words = [
            (0x5C << 24) | counters['frames_published'],
            sum(1 << i for i in range(ar.SLOTS) if valid[i]) | (int(self.late_pilot) << 31),
            delay[0] | (delay[1] << 8) | (delay[2] << 16) | (delay[3] << 24),
            delay[4] | (delay[5] << 8) | (delay[6] << 16) | (delay[7] << 24),
            (counters['cadence'] << 24) | (counters['framing'] << 16) | (counters['pilot_frame'] << 8)
            | counters['packet'],
            (counters['solves'] << 16) | counters['excluded'],
            min(self.last_publish_delay, 0xFFFF),
            (self.active[1] & 7) | ((self.active[2] & 7) << 4) | (((self.active[3] >> 16) & 0x1F) << 8)
            | ((self.active[3] & 0xFFFF) << 16),
        ]
        return words

    def on_status_read(self, time):
        self.result.log('status_read', time)
        if self.copy_end is not None and time < self.copy_end:
            self.schedule(self.copy_end, SNAPSHOT, self.on_snapshot, self.epoch, time)
        else:
            self.on_snapshot(time, self.epoch, time)

    def on_snapshot(self, time, epoch, read_time):
        # The snapshot takes the late pilot flag at the edge that clears it. It waits for a reply
        # that is still being copied, so it can come after the read.
        if epoch != self.epoch:
            return
        words = self.status_words()
        self.late_pilot = False
        self.result.log('snapshot', time, read=read_time)
        if self.response_busy:
            self.reply_pending = (words, read_time)
        else:
            self.start_reply(time + 2, words, read_time)

    def start_reply(self, time, words, read_time):
        self.reply_active = True
        self.copy_end = time + REPLY_COPY_CYCLES
        data = [((int(k == 7) << 33) | (1 << 32) | word) for k, word in enumerate(words)]
        # Word 6 counts cycles between internal strobes, so only its tag and last bits are compared
        masks = [0x3_FFFF_FFFF] * 8
        masks[6] = 0x3_0000_0000
        label = 'status read at %d' % read_time
        self.result.responses.append(ResponseEntry('status', time, data, masks, label))
        end = self.timing.finish(time, self.timing.reply)
        self.result.log('reply', time, read=read_time, end=end)
        self.schedule(end, REPLY_END, self.on_reply_end, self.epoch)
        self.wake(time)

    def on_reply_end(self, time, epoch):
        if epoch != self.epoch:
            return
        self.reply_active = False
        self.result.end = max(self.result.end, time)
        if self.response_waiting is not None:
            response = self.response_waiting
            self.response_waiting = None
            self.start_response(time + 1, response)


def simulate(stimulus, timing, table=None):
    return BlockModel(stimulus, timing, table).run()
