"""Echo emulator reference model"""

import math

TARGETS = 4

# Register addresses
ID = 0x00
DET_THRESHOLD = 0x01
DET_GAP = 0x02
LOCK_COUNT = 0x03
FRAME_CHIRPS = 0x04
FRAME_LAST = 0x05
FRAME_NEXT = 0x06
PLAY_START_FILL = 0x07
STATUS = 0x10
CAP_DROPS = 0x11
PLAY_DROPS = 0x12
PLAY_UNDERRUNS = 0x13
CHIRPS = 0x14
LAST_RECORD = 0x15
CODES = 0x16
RECORDS = 0x17
LATENCY = 0x18
BEATS = 0x19
STATUS_CLEAR = 0x1F

READ_WRITE = (DET_THRESHOLD, DET_GAP, LOCK_COUNT, FRAME_CHIRPS, FRAME_LAST, FRAME_NEXT, PLAY_START_FILL)
READ_ONLY = (ID, STATUS, CAP_DROPS, PLAY_DROPS, PLAY_UNDERRUNS, CHIRPS, LAST_RECORD, CODES, RECORDS, LATENCY,
             BEATS)
REGISTERS = READ_WRITE + READ_ONLY + (STATUS_CLEAR,)

# Largest start fill that the register stores (design plan, Playback start)
PLAY_START_FILL_MAX = 58

RESET_VALUES = {
    DET_THRESHOLD: 64,
    DET_GAP: 16,
    LOCK_COUNT: 32,
    FRAME_CHIRPS: 0,
    FRAME_LAST: 63,
    FRAME_NEXT: 0,
    PLAY_START_FILL: 8,
}

# Opcodes and status codes
REG_WRITE = 0x01
REG_READ = 0x02
ROW_WRITE = 0x03
ROW_READ = 0x04
HISTORY_READ = 0x05

DATA_WORDS = {REG_WRITE: 1, REG_READ: 0, ROW_WRITE: 8, ROW_READ: 0, HISTORY_READ: 0}

OK = 0x00
BAD_OPCODE = 0x01
BAD_TARGET = 0x02
BAD_ADDRESS = 0x03
READ_ONLY_WRITE = 0x04

WINDOW = 32
PERIODS = 16
HISTORY_WORDS = 512
ROWS = 64
DELAY_WORDS = 512


def sat(value, bits):
    """Clamp to the range of a signed number of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Quarter-wave table
COS_TABLE = [math.floor(2047 * math.cos(2 * math.pi * k / 1024) + 0.5) for k in range(256)]
SIN_TABLE = [math.floor(2047 * math.sin(2 * math.pi * k / 1024) + 0.5) for k in range(256)]


def rotate(x, y, angle, code):
    """Rotate one 14-bit sample by a 12-bit angle and add the chirp code back."""
    angle &= 0xFFF
    quadrant = angle >> 10
    index = (angle >> 2) & 0xFF
    c = COS_TABLE[index]
    s = SIN_TABLE[index]
    re = (x * c - y * s) >> 11
    im = (x * s + y * c) >> 11
    turn = (quadrant + code) & 3
    if turn == 0:
        return re, im
    if turn == 1:
        return -im, re
    if turn == 2:
        return -re, -im
    return im, -re


def remove_code(i, q, code):
    """Multiply by (-j)^code."""
    return ((i, q), (q, -i), (-i, -q), (-q, i))[code & 3]


def scale(value, amplitude):
    return sat((value * amplitude) >> 8, 14)


def channel_sum(products):
    return sat((sum(products) + 8) >> 4, 10)


def code_difference(re, im):
    if abs(re) >= abs(im):
        return 0 if re >= 0 else 2
    return 1 if im >= 0 else 3


def unpack_beat(beat):
    """Return two samples, each a list of four (I, Q) channel pairs."""
    samples = []
    for s in range(2):
        channels = []
        for c in range(4):
            base = 64 * s + 16 * c
            channels.append((signed(beat >> (base + 8), 8), signed(beat >> base, 8)))
        samples.append(channels)
    return samples


def pack_beat(samples):
    """Pack two capture samples of four (I, Q) pairs into a 128-bit beat."""
    beat = 0
    for s in range(2):
        for c in range(4):
            i, q = samples[s][c]
            base = 64 * s + 16 * c
            beat |= ((i & 0xFF) << (base + 8)) | ((q & 0xFF) << base)
    return beat


def pack_output(samples):
    """Pack two output samples of four (I, Q) pairs into a 160-bit playback beat."""
    beat = 0
    for s in range(2):
        for c in range(4):
            i, q = samples[s][c]
            base = 80 * s + 20 * c
            beat |= ((i & 0x3FF) << (base + 10)) | ((q & 0x3FF) << base)
    return beat


def unpack_output(beat):
    samples = []
    for s in range(2):
        channels = []
        for c in range(4):
            base = 80 * s + 20 * c
            channels.append((signed(beat >> (base + 10), 10), signed(beat >> base, 10)))
        samples.append(channels)
    return samples


class Row:
    """Fields of one target table row."""

    def __init__(self, bits=0):
        self.bits = bits
        self.delay = bits & 0x3FF
        self.step = (bits >> 10) & 0xFFFFFFFF
        self.amplitude = (bits >> 42) & 0xFFFF
        self.phases = [(bits >> (58 + 12 * index)) & 0xFFF for index in range(16)]

    def phase(self, transmitter, channel):
        return self.phases[4 * transmitter + channel]


def make_row(delay, step, amplitude, phases, spare=0):
    """Build a 256-bit row from its fields; phases[t][c] in 2^-12 turns."""
    bits = (delay & 0x3FF) | ((step & 0xFFFFFFFF) << 10) | ((amplitude & 0xFFFF) << 42)
    for t in range(4):
        for c in range(4):
            bits |= (phases[t][c] & 0xFFF) << (58 + 12 * (4 * t + c))
    return bits | ((spare & 0x3F) << 250)


def row_words(bits):
    return [(bits >> (32 * index)) & 0xFFFFFFFF for index in range(8)]


def packet_length(header):
    return 1 + DATA_WORDS.get(header >> 24, 0)


def split_packets(words):
    packets = []
    position = 0
    while position < len(words):
        length = packet_length(words[position])
        packets.append(list(words[position:position + length]))
        position += length
    if packets and len(packets[-1]) != packet_length(packets[-1][0]):
        raise ValueError("incomplete host packet at the end of the word list")
    return packets


class Decision:
    """Outcome of one chirp window, applied at its availability sample."""

    def __init__(self, start, available, decided, transmitter, code, interval):
        self.start = start
        self.available = available
        self.decided = decided
        self.transmitter = transmitter
        self.code = code
        self.interval = interval

    def record(self):
        if not self.decided:
            return min(self.interval, 0xFFFF) << 16
        return (min(self.interval, 0xFFFF) << 16) | 0x10 | (self.code << 2) | self.transmitter


def record_matches(first, second):
    decided = (first >> 4) & 1 and (second >> 4) & 1
    return bool(decided) and (first & 3) == (second & 3)


class Stream:
    """State that a capture restart clears."""

    def __init__(self, targets):
        self.sample = 0
        self.beats = 0

        # Detector
        self.gap = 0
        self.window_start = None
        self.power = [0] * 4
        self.reduced = [[] for _ in range(4)]
        self.pending = None
        self.references = [None] * 4
        self.codes = [0] * 4
        self.chirps = 0
        self.last_start = None

        # Tracker
        self.records = []
        self.counts = [0] * (PERIODS + 1)
        self.locked = False
        self.period = 0
        self.prediction = None

        # Tags
        self.tag = None
        self.predicted = None

        # Delay lines and Doppler accumulators
        self.lines = [[] for _ in range(targets)]
        self.phase = [0] * targets

        # Logs for the case generator
        self.start_log = []
        self.decision_log = []
        self.lock_log = []


class EchoModel:
    """Beat-level model of one echo emulator instance."""

    def __init__(self, targets=TARGETS):
        self.targets = targets
        self.rows = [[None] * ROWS for _ in range(targets)]
        self.history = [None] * HISTORY_WORDS
        self.core_reset()

    # Reset and stream start

    def core_reset(self):
        self.registers = dict(RESET_VALUES)
        self.frame = None
        self.request = None
        self.frame_chirps = 0
        self.write_amplitude = [0] * self.targets
        self.read_row = [Row() for _ in range(self.targets)]
        self.switch = [None] * self.targets
        self.beats_written = 0
        self.last_record = 0
        self.frame_log = []
        self.stream = Stream(self.targets)

    def start_stream(self):
        for target in range(self.targets):
            if self.switch[target] is not None:
                self.read_row[target] = self.switch[target][1]
                self.switch[target] = None
        self.last_record = 0
        self.stream = Stream(self.targets)

    # Host packets

    def host(self, words):
        responses = []
        for packet in split_packets(words):
            responses.extend(self.packet(packet))
        return responses

    def packet(self, words):
        header = words[0]
        opcode = header >> 24
        target = (header >> 16) & 0xFF
        address = header & 0xFFFF
        data = words[1:]

        def response(status, *values):
            return [(opcode << 24) | (status << 16) | address] + list(values)

        if opcode not in DATA_WORDS:
            return response(BAD_OPCODE)
        if len(data) != DATA_WORDS[opcode]:
            raise ValueError("packet length does not match its opcode")

        # Row opcodes
        if opcode in (ROW_WRITE, ROW_READ):
            if target >= self.targets:
                return response(BAD_TARGET)
            if address >= ROWS:
                return response(BAD_ADDRESS)
            if opcode == ROW_WRITE:
                bits = 0
                for index, word in enumerate(data):
                    bits |= (word & 0xFFFFFFFF) << (32 * index)
                self.rows[target][address] = bits
                return response(OK)
            bits = self.rows[target][address]
            if bits is None:
                raise ValueError(f"read of row {address} of target {target}, which was never written")
            return response(OK, *row_words(bits))

        # History
        if opcode == HISTORY_READ:
            if address >= HISTORY_WORDS:
                return response(BAD_ADDRESS)
            record = self.history[address]
            if record is None:
                raise ValueError(f"history read of address {address}, which was never written")
            return response(OK, record)

        # Registers
        if address not in REGISTERS:
            return response(BAD_ADDRESS)
        if opcode == REG_READ:
            return response(OK, self.read_register(address))
        if address in READ_ONLY:
            return response(READ_ONLY_WRITE)
        self.write_register(address, data[0])
        return response(OK)

    def write_register(self, address, value):
        if address == DET_THRESHOLD:
            self.registers[address] = value & 0x7FF
        elif address == DET_GAP:
            self.registers[address] = max(value & 0xFF, 16)
        elif address == LOCK_COUNT:
            self.registers[address] = max(value & 0x1FF, 1)
        elif address == FRAME_CHIRPS:
            self.registers[address] = value & 0xFFFF
            self.post_advance()
        elif address == FRAME_LAST:
            self.registers[address] = value & 0x3F
        elif address == FRAME_NEXT:
            self.registers[address] = value & 0x3F
            self.request = value & 0x3F
        elif address == PLAY_START_FILL:
            self.registers[address] = min(max(value & 0x3F, 1), PLAY_START_FILL_MAX)
        elif address == STATUS_CLEAR:
            pass

    def read_register(self, address):
        stream = self.stream
        if address == ID:
            return 0xEC010000 | (self.targets << 8)
        if address in READ_WRITE:
            value = self.registers[address]
            if address == FRAME_NEXT and self.request is not None:
                value |= 0x100
            return value
        if address == STATUS:
            value = 0
            if stream.locked:
                value |= 1 | ((stream.period - 1) << 1)
            if self.frame is not None:
                value |= (1 << 5) | (self.frame << 6)
            if self.request is not None:
                value |= 1 << 12
            return value
        if address == CHIRPS:
            return stream.chirps & 0xFFFF
        if address == LAST_RECORD:
            return self.last_record
        if address == CODES:
            value = 0
            for transmitter in range(4):
                value |= stream.codes[transmitter] << (2 * transmitter)
                if stream.references[transmitter] is not None:
                    value |= 1 << (8 + transmitter)
            return value
        if address == RECORDS:
            count = len(stream.records)
            return min(count, 512) | ((count % HISTORY_WORDS) << 16)
        if address == BEATS:
            return self.beats_written & 0xFFFFFFFF
        return 0

    # Frames

    def next_frame(self):
        if self.frame == self.registers[FRAME_LAST]:
            return 0
        return (self.frame + 1) % ROWS

    def post_advance(self):
        """Request the next frame once the current one has run all but one of its chirps."""
        chirps = self.registers[FRAME_CHIRPS]
        if self.request is None and self.frame is not None and chirps and self.frame_chirps >= chirps - 1:
            self.request = self.next_frame()

    def chirp_boundary(self, start):
        if self.frame is not None:
            self.frame_chirps += 1
        if self.request is not None and all(switch is None for switch in self.switch):
            frame = self.request
            self.request = None
            self.frame = frame
            self.frame_chirps = 0
            self.frame_log.append((start, frame))
            for target in range(self.targets):
                bits = self.rows[target][frame]
                if bits is None:
                    raise ValueError(f"frame {frame} uses row {frame} of target {target}, which was never written")
                row = Row(bits)
                self.write_amplitude[target] = row.amplitude
                self.switch[target] = (start, row)
        self.post_advance()

    # Detector and tracker

    def detect(self, n, channels, total):
        stream = self.stream
        started = False
        if stream.window_start is None:
            active = abs(total[0]) + abs(total[1]) >= self.registers[DET_THRESHOLD]
            if active and stream.gap >= self.registers[DET_GAP]:
                started = True
                stream.window_start = n
                stream.power = [0] * 4
                stream.reduced = [[] for _ in range(4)]
            elif active:
                stream.gap = 0
            else:
                stream.gap = min(stream.gap + 1, 255)

        if stream.window_start is not None:
            for c, (i, q) in enumerate(channels):
                stream.power[c] += i * i + q * q
                stream.reduced[c].append((i >> 4, q >> 4))
            if n == stream.window_start + WINDOW - 1:
                self.decide(stream.window_start)
                stream.window_start = None
                stream.gap = 0
        return started

    def decide(self, start):
        stream = self.stream
        order = sorted(range(4), key=lambda c: stream.power[c], reverse=True)
        strongest = order[0]
        second = max(stream.power[c] for c in range(4) if c != strongest)
        decided = stream.power[strongest] > 4 * second
        code = 0
        if decided:
            current = stream.reduced[strongest]
            reference = stream.references[strongest]
            if reference is not None:
                re = sum(ci * ri + cq * rq for (ci, cq), (ri, rq) in zip(current, reference))
                im = sum(cq * ri - ci * rq for (ci, cq), (ri, rq) in zip(current, reference))
                code = (stream.codes[strongest] + code_difference(re, im)) & 3
            stream.references[strongest] = current
            stream.codes[strongest] = code
        available = 2 * ((start + WINDOW - 1) // 2 + 2)
        interval = 0 if stream.last_start is None else start - stream.last_start
        stream.pending = Decision(start, available, decided, strongest if decided else 0, code, interval)
        stream.last_start = start

    def append_record(self, decision):
        stream = self.stream
        record = decision.record()
        index = len(stream.records)
        stream.records.append(record)
        self.history[index % HISTORY_WORDS] = record
        self.last_record = record
        for period in range(1, PERIODS + 1):
            if index >= period and record_matches(stream.records[index - period], record):
                stream.counts[period] = min(stream.counts[period] + 1, 511)
            else:
                stream.counts[period] = 0

        dropped = False
        if stream.locked and not record_matches(stream.records[index - stream.period], record):
            stream.locked = False
            stream.period = 0
            dropped = True
            stream.lock_log.append((decision.available, "drop", index))
        if not stream.locked and not dropped:
            for period in range(1, PERIODS + 1):
                if stream.counts[period] >= self.registers[LOCK_COUNT]:
                    stream.locked = True
                    stream.period = period
                    stream.lock_log.append((decision.available, "lock", index, period))
                    break
        stream.prediction = None
        if stream.locked:
            stream.prediction = stream.records[index + 1 - stream.period]

    def apply_decision(self, decision):
        stream = self.stream
        predicted = stream.predicted
        self.append_record(decision)
        detected = (decision.transmitter, decision.code) if decision.decided else None
        if predicted is None:
            stream.tag = detected
        elif detected is not None and detected[0] != predicted[0]:
            stream.tag = detected
        stream.decision_log.append(decision)

    def chirp_start(self, n):
        stream = self.stream
        stream.chirps += 1
        stream.start_log.append(n)
        self.chirp_boundary(n)

        # Tag from the prediction
        stream.predicted = None
        stream.tag = None
        if stream.locked:
            record = stream.prediction
            if (record >> 4) & 1:
                stream.predicted = (record & 3, (record >> 2) & 3)
                stream.tag = stream.predicted
            else:
                stream.predicted = (None, None)

    # Stream

    def sample(self, channels):
        stream = self.stream
        n = stream.sample
        total = (sum(i for i, _ in channels), sum(q for _, q in channels))

        # Chirp start and decision
        if self.detect(n, channels, total):
            self.chirp_start(n)
        if stream.pending is not None and n == stream.pending.available:
            self.apply_decision(stream.pending)
            stream.pending = None

        # Write side
        if stream.tag is None:
            code_free = None
        else:
            transmitter, code = stream.tag
            code_free = remove_code(total[0], total[1], code)
        for target in range(self.targets):
            if code_free is None:
                stream.lines[target].append((0, 0, 0, 0))
            else:
                amplitude = self.write_amplitude[target]
                stream.lines[target].append(
                    (scale(code_free[0], amplitude), scale(code_free[1], amplitude), code, transmitter))

        # Read side
        sums = [[0, 0] for _ in range(4)]
        for target in range(self.targets):
            switch = self.switch[target]
            if switch is not None and n >= switch[0] + switch[1].delay:
                self.read_row[target] = switch[1]
                self.switch[target] = None
                switch = None
            row = self.read_row[target]
            source = n - row.delay
            if source < 0 or (switch is not None and source >= switch[0]):
                stored = (0, 0, 0, 0)
            else:
                stored = stream.lines[target][source]
            x, y, code, transmitter = stored
            top = stream.phase[target] >> 20
            for c in range(4):
                re, im = rotate(x, y, top + row.phase(transmitter, c), code)
                sums[c][0] += re
                sums[c][1] += im
            stream.phase[target] = (stream.phase[target] + row.step) & 0xFFFFFFFF

        stream.sample += 1
        return [(sat((i + 8) >> 4, 10), sat((q + 8) >> 4, 10)) for i, q in sums]

    def beat(self, beat):
        samples = [self.sample(channels) for channels in unpack_beat(beat)]
        self.stream.beats += 1
        self.beats_written += 1
        return pack_output(samples)

    def run(self, beats, events=()):
        """Process a stream; events are (beat index, word) pairs sent during it."""
        self.start_stream()
        by_beat = {}
        for index, word in events:
            by_beat.setdefault(index, []).append(word)
        outputs = []
        for index, beat in enumerate(beats):
            if index in by_beat:
                for packet in split_packets(by_beat.pop(index)):
                    self.stream_packet(packet)
            outputs.append(self.beat(beat))
        for index in sorted(by_beat):
            for packet in split_packets(by_beat[index]):
                self.stream_packet(packet)
        return outputs

    def stream_packet(self, packet):
        """Apply a packet sent during the stream; reads of unwritten memory give 0."""
        opcode = packet[0] >> 24
        address = packet[0] & 0xFFFF
        if opcode == HISTORY_READ and address < HISTORY_WORDS and self.history[address] is None:
            return [packet[0] & 0xFF00FFFF, 0]
        return self.packet(packet)
