# ----------------------------------------------------------------------
# euanthe_model.py
# Reference model of the converter-sample crossbar
# ----------------------------------------------------------------------

import math
import random
from dataclasses import dataclass, field

# ----------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------
PORTS = 4
SLOTS = 8
PHASES = 32
WORD_SAMPLES = 4
BANK_WORDS = 128
POINTER_MODULUS = 256
SAMPLE_MODULUS = 2048
FRAME_MODULUS = SAMPLE_MODULUS // WORD_SAMPLES
STAGING_LIMIT = 11
IN_PERIOD_PS = 666
OUT_PERIOD_PS = 640
READ_LATENCY = 4
START_LIMIT = 896

# Register map
ADDRESS_IN_MAP = 0x000
ADDRESS_OUT_MAP = 0x080
ADDRESS_IN_PORT = 0x100
ADDRESS_OUT_PORT = 0x104
ADDRESS_CONV = 0x108
ADDRESS_STATUS = 0x110

TYPE_WRITE = 0
TYPE_READ = 1
TYPE_RESPONSE = 2
TYPE_RESERVED = 3

# Flush states
REQ = "REQ"
DROP = "DROP"
ARM = "ARM"
RUN = "RUN"


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------
# Map rows and formats
# ----------------------------------------------------------------------
def encode_row(row):
    word = 0
    for slot, converter in enumerate(row):
        if converter is not None:
            word |= (8 | converter) << (4 * slot)
    return word


def decode_row(word):
    row = []
    for slot in range(SLOTS):
        nibble = (word >> (4 * slot)) & 0xF
        row.append(nibble & 7 if nibble & 8 else None)
    return row


def format_rows(converters, samples, order="converter"):
    """Phase rows of a link frame of len(converters) * samples samples.

    Converter-major order sends every sample of one converter before the
    next; sample-major order interleaves them.  The table repeats after
    lcm(frame, 8) / 8 cycles.
    """
    frame = len(converters) * samples
    cycles = math.lcm(frame, SLOTS) // SLOTS
    if cycles > PHASES:
        raise ModelError(f"{cycles} phases needed, the map holds {PHASES}")
    rows = []
    for phase in range(cycles):
        row = []
        for slot in range(SLOTS):
            position = (phase * SLOTS + slot) % frame
            if order == "converter":
                row.append(converters[position // samples])
            else:
                row.append(converters[position % len(converters)])
        rows.append(row)
    return rows


# ----------------------------------------------------------------------
# Register settings
# ----------------------------------------------------------------------
def empty_map():
    return [[[None] * SLOTS for _ in range(PHASES)] for _ in range(PORTS)]


@dataclass
class Config:
    converters: int = 8
    in_map: list = field(default_factory=empty_map)
    in_length: list = field(default_factory=lambda: [1] * PORTS)
    in_enable: list = field(default_factory=lambda: [False] * PORTS)
    out_map: list = field(default_factory=empty_map)
    out_length: list = field(default_factory=lambda: [1] * PORTS)
    out_enable: list = field(default_factory=lambda: [False] * PORTS)
    release: list = field(default_factory=lambda: [0] * PORTS)
    conv_enable: list = field(default_factory=lambda: [False] * 8)
    conv_in: list = field(default_factory=lambda: [0] * 8)
    conv_out: list = field(default_factory=lambda: [0] * 8)

    def active(self, converter):
        if converter is None or converter >= self.converters:
            return False
        return (self.conv_enable[converter]
                and self.in_enable[self.conv_in[converter]]
                and self.out_enable[self.conv_out[converter]])

    def group(self, port):
        return [c for c in range(self.converters)
                if self.active(c) and self.conv_out[c] == port]

    def set_in_rows(self, port, rows):
        for phase, row in enumerate(rows):
            self.in_map[port][phase] = list(row)
        self.in_length[port] = len(rows)

    def set_out_rows(self, port, rows):
        for phase, row in enumerate(rows):
            self.out_map[port][phase] = list(row)
        self.out_length[port] = len(rows)

    def registers(self):
        """Register writes, in the order software makes them."""
        writes = []
        for port in range(PORTS):
            for phase in range(PHASES):
                writes.append((ADDRESS_IN_MAP + 32 * port + phase,
                               encode_row(self.in_map[port][phase])))
        for port in range(PORTS):
            for phase in range(PHASES):
                writes.append((ADDRESS_OUT_MAP + 32 * port + phase,
                               encode_row(self.out_map[port][phase])))
        for converter in range(self.converters):
            value = (int(self.conv_enable[converter])
                     | self.conv_in[converter] << 4
                     | self.conv_out[converter] << 8)
            writes.append((ADDRESS_CONV + converter, value))
        for port in range(PORTS):
            value = (int(self.out_enable[port])
                     | (self.out_length[port] - 1) << 8
                     | self.release[port] << 16)
            writes.append((ADDRESS_OUT_PORT + port, value))
        for port in range(PORTS):
            value = int(self.in_enable[port]) | (self.in_length[port] - 1) << 8
            writes.append((ADDRESS_IN_PORT + port, value))
        return writes

    @classmethod
    def from_registers(cls, registers, converters=8):
        config = cls(converters=converters)
        for port in range(PORTS):
            for phase in range(PHASES):
                config.in_map[port][phase] = decode_row(
                    registers.get(ADDRESS_IN_MAP + 32 * port + phase, 0))
                config.out_map[port][phase] = decode_row(
                    registers.get(ADDRESS_OUT_MAP + 32 * port + phase, 0))
            in_port = registers.get(ADDRESS_IN_PORT + port, 0)
            config.in_enable[port] = bool(in_port & 1)
            config.in_length[port] = ((in_port >> 8) & 0x1F) + 1
            out_port = registers.get(ADDRESS_OUT_PORT + port, 0)
            config.out_enable[port] = bool(out_port & 1)
            config.out_length[port] = ((out_port >> 8) & 0x1F) + 1
            config.release[port] = (out_port >> 16) & 0x3FF
        for converter in range(converters):
            value = registers.get(ADDRESS_CONV + converter, 0)
            config.conv_enable[converter] = bool(value & 1)
            config.conv_in[converter] = (value >> 4) & 3
            config.conv_out[converter] = (value >> 8) & 3
        return config


# ----------------------------------------------------------------------
# Egress map legality
# ----------------------------------------------------------------------
def frame_samples(config, port):
    counts = {}
    for phase in range(config.out_length[port]):
        for converter in config.out_map[port][phase]:
            if converter is not None:
                counts[converter] = counts.get(converter, 0) + 1
    return counts


def three_frames(start, count):
    """True when count samples from residue start span three frames."""
    return start + count > 2 * WORD_SAMPLES


def egress_map_legal(config, port):
    """Return (legal, reason) for the map of one egress port.

    The carry registers let every map that the slots can hold be read, so
    only a valid entry naming a converter outside the port's group is
    illegal.
    """
    for phase in range(config.out_length[port]):
        for converter in config.out_map[port][phase]:
            if converter is None:
                continue
            if not config.active(converter):
                return False, f"phase {phase} names inactive converter {converter}"
            if config.conv_out[converter] != port:
                return False, f"converter {converter} belongs to port {config.conv_out[converter]}"
    return True, ""


# ----------------------------------------------------------------------
# Steady-state egress stream
# ----------------------------------------------------------------------
def egress_stream(config, port, frames, start=None):
    """Slot contents of consecutive frames of one port, idle cycles left out.

    Each cycle is (frame_start, slots) with a slot given as
    (converter, sample index) or None.
    """
    read_index = dict(start or {})
    cycles = []
    for _ in range(frames):
        for phase in range(config.out_length[port]):
            row = config.out_map[port][phase]
            rank = {}
            slots = []
            for converter in row:
                if converter is None:
                    slots.append(None)
                    continue
                index = read_index.get(converter, 0) + rank.get(converter, 0)
                rank[converter] = rank.get(converter, 0) + 1
                slots.append((converter, index))
            for converter, taken in rank.items():
                read_index[converter] = read_index.get(converter, 0) + taken
            cycles.append((phase == 0, slots))
    return cycles


def converter_samples(config, cycles, start_at_marker=True):
    """Per-converter sample order of an ingress stream.

    cycles is a list of per-port tuples (valid, frame_start, emb_start, data).
    A converter's stream begins at the first marker of its ingress port.
    """
    phase = [0] * PORTS
    started = [not start_at_marker] * PORTS
    streams = {c: [] for c in range(config.converters) if config.active(c)}
    for inputs in cycles:
        for port in range(PORTS):
            valid, frame_start, emb_start, data = inputs[port]
            if not valid:
                continue
            phase[port] = 0 if frame_start else (phase[port] + 1) % config.in_length[port]
            if emb_start:
                started[port] = True
            if not started[port]:
                continue
            row = config.in_map[port][phase[port]]
            for slot, converter in enumerate(row):
                if converter in streams and config.conv_in[converter] == port:
                    streams[converter].append(data[slot])
    return streams


# ----------------------------------------------------------------------
# Ingress staging
# ----------------------------------------------------------------------
class Staging:
    """Gathers one converter's samples into whole frames."""

    def __init__(self):
        self.held = []
        self.frames = 0
        self.peak = 0

    def append(self, samples):
        self.held.extend(samples)
        self.peak = max(self.peak, len(self.held))
        if len(self.held) > STAGING_LIMIT:
            raise ModelError(f"staging holds {len(self.held)} samples")
        words = []
        while len(self.held) >= WORD_SAMPLES:
            words.append((self.frames, tuple(self.held[:WORD_SAMPLES])))
            self.held = self.held[WORD_SAMPLES:]
            self.frames += 1
        if len(words) > 2:
            raise ModelError("more than two words in one cycle")
        return words

    def clear(self):
        self.held = []
        self.frames = 0


def gather(config, port, phase, data):
    """Samples of each converter in one ingress cycle, in slot order."""
    taken = {}
    for slot, converter in enumerate(config.in_map[port][phase]):
        if converter is None or converter >= config.converters:
            continue
        if config.conv_in[converter] != port:
            continue
        taken.setdefault(converter, []).append(data[slot])
    return taken


def bank_address(frame):
    return frame % 2, (frame // 2) % BANK_WORDS


# ----------------------------------------------------------------------
# Gray code and clock crossings
# ----------------------------------------------------------------------
def to_gray(value):
    return value ^ (value >> 1)


def from_gray(value):
    result = 0
    while value:
        result ^= value
        value >>= 1
    return result


class Crossing:
    """A register read by another clock domain through two flops per bit.

    A bit that changed within window_ps before the capturing edge resolves
    to either value, which models metastability and skew between bits.
    """

    def __init__(self, value, width, rng, window_ps=120):
        self.value = value
        self.previous = value
        self.changed_at = -10 ** 9
        self.width = width
        self.rng = rng
        self.window_ps = window_ps
        self.stage = [value, value]

    def set(self, value, time):
        if value != self.value:
            self.previous = self.value
            self.value = value
            self.changed_at = time

    def capture(self, time):
        sampled = self.value
        if time - self.changed_at < self.window_ps:
            sampled = 0
            for bit in range(self.width):
                source = self.previous if self.rng.random() < 0.5 else self.value
                sampled |= source & (1 << bit)
        self.stage = [sampled, self.stage[0]]

    @property
    def seen(self):
        return self.stage[1]


class ResetSync:
    """Asynchronous assert, release after two edges of the own clock."""

    def __init__(self):
        self.stage = [0, 0]

    def edge(self, pin):
        if not pin:
            self.stage = [0, 0]
            return True
        asserted = self.stage[1] == 0
        self.stage = [1, self.stage[0]]
        return asserted


# ----------------------------------------------------------------------
# Two-clock model with the flush handshake
# ----------------------------------------------------------------------
class System:
    """Cycle model of both fast domains of the design.

    The ingress and egress pipelines are collapsed to one cycle each and
    the map walk is not modelled, so latencies differ from the RTL, while the order of samples, the frame
    starts, the FIFO pointers and the flush handshake follow the
    specification.  The read planning keeps the lane and carry registers of
    each converter, and a lane of a bank that is not read holds nothing, so
    a sample taken from a lane that does not hold its frame is caught.
    Each slot records the cycle in which its word was read.  Faulty
    variants are kept to show that the checks catch them: flush_rule
    "pointer" drops a request on a zero pointer alone, overflow_scope
    "converter" flushes only the converter that overflowed, start_rule
    "own_marker" starts each armed converter at a marker of its own
    ingress port once every member is in ARM or RUN, start_limit
    above 1,024 lets a large release depth overflow the FIFO, and
    reset_clears_pointer makes a domain reset clear its own pointer
    register.  Of the read variants, reads "hold" keeps the carried lanes
    in the read-data registers instead of taking the carry, "no_ahead"
    reads every word in the cycle that uses it, and "no_extra" leaves out
    the read-ahead where the preceding phase has no sample of the
    converter.
    """

    def __init__(self, config, stream, seed=1, flush_rule="handshake",
                 overflow_scope="group", reset_clears_pointer=False, reads="carry",
                 start_rule="group", start_limit=START_LIMIT):
        self.config = config
        self.stream = stream
        self.rng = random.Random(seed)
        self.flush_rule = flush_rule
        self.overflow_scope = overflow_scope
        self.start_rule = start_rule
        self.start_limit = start_limit
        self.group_ready = [False] * PORTS
        self.reset_clears_pointer = reset_clears_pointer
        self.reads = reads
        converters = config.converters

        # Clocks
        self.time = 0
        self.next_in = self.rng.randrange(IN_PERIOD_PS)
        self.next_out = self.rng.randrange(OUT_PERIOD_PS)
        self.in_rst_pin = 1
        self.out_rst_pin = 1
        self.in_reset = ResetSync()
        self.out_reset = ResetSync()
        self.in_cycle = 0
        self.out_cycle = 0

        # Enables as each fast domain sees them
        self.enables = config
        self.in_enables = [None, None]
        self.out_enables = [None, None]

        # Ingress state
        self.phase = [0] * PORTS
        self.state = [REQ] * converters
        self.staging = [Staging() for _ in range(converters)]
        self.epoch = [0] * converters
        self.overflows = [0] * converters
        self.starts = [dict() for _ in range(converters)]
        self.request = [Crossing(1, 1, self.rng) for _ in range(converters)]
        self.write_pointer = [Crossing(0, 8, self.rng) for _ in range(converters)]
        self.memory = [dict() for _ in range(converters)]

        # Egress state
        self.need = [Crossing(1, 1, self.rng) for _ in range(converters)]
        self.ack = [Crossing(0, 1, self.rng) for _ in range(converters)]
        self.read_pointer = [Crossing(0, 8, self.rng) for _ in range(converters)]
        self.latched = [True] * converters
        self.read_index = [0] * converters
        self.lanes = [[None] * (2 * WORD_SAMPLES) for _ in range(converters)]
        self.carry = [[None, None] for _ in range(converters)]
        self.consumed = [0] * converters
        self.running = [False] * PORTS
        self.out_phase = [0] * PORTS
        self.frame_first = [dict() for _ in range(PORTS)]
        self.output = []
        self.handshakes = [0] * converters
        self.port_plan = {}

    # ------------------------------------------------------------------
    def step(self):
        if self.next_in <= self.next_out:
            self.time = self.next_in
            self.next_in += IN_PERIOD_PS
            self._in_edge()
        else:
            self.time = self.next_out
            self.next_out += OUT_PERIOD_PS
            self._out_edge()

    def run_until(self, time):
        while min(self.next_in, self.next_out) <= time:
            self.step()

    def flushing(self, converter):
        return bool(self.request[converter].seen or self.ack[converter].value
                    or self.need[converter].value)

    # ------------------------------------------------------------------
    # Ingress edge
    # ------------------------------------------------------------------
    def _in_edge(self):
        config = self.config
        enables = self.in_enables[1] or config
        self.in_enables = [self.enables, self.in_enables[0]]
        in_reset = self.in_reset.edge(self.in_rst_pin)
        cycle = self.in_cycle
        self.in_cycle += 1

        need_seen = [x.seen for x in self.need]
        ack_seen = [x.seen for x in self.ack]
        read_seen = [from_gray(x.seen) for x in self.read_pointer]
        for crossing in self.need + self.ack + self.read_pointer:
            crossing.capture(self.time)

        if in_reset:
            for converter in range(config.converters):
                self.state[converter] = REQ
                self.staging[converter].held = []
                self.request[converter].set(1, self.time)
                if self.reset_clears_pointer:
                    self._clear_write(converter)
            return

        # Ports and gather
        inputs = self.stream(cycle)
        taken = {}
        marker = [False] * PORTS
        for port in range(PORTS):
            valid, frame_start, emb_start, data = inputs[port]
            if not valid:
                continue
            self.phase[port] = 0 if frame_start else (self.phase[port] + 1) % config.in_length[port]
            marker[port] = bool(emb_start)
            taken.update(gather(config, port, self.phase[port], data))

        # Full check
        overflow_groups = set()
        overflowed = set()
        for converter in range(config.converters):
            if self.state[converter] != RUN:
                continue
            held = len(self.staging[converter].held) + len(taken.get(converter, []))
            frames = self.staging[converter].frames
            for frame in range(frames, frames + held // WORD_SAMPLES):
                if (frame // 2 - read_seen[converter]) % POINTER_MODULUS >= BANK_WORDS:
                    overflow_groups.add(config.conv_out[converter])
                    overflowed.add(converter)
                    self.overflows[converter] += 1
                    break

        # Flush state machines. A group starts on one decision: every active
        # member in ARM with no flush need, and a marker on every member's
        # ingress port in the same cycle.
        groups = self._groups(enables)
        ready = self.group_ready
        self.group_ready = [all(self.state[c] in (ARM, RUN) for c in groups[port])
                            for port in range(PORTS)]
        start = []
        for port in range(PORTS):
            members = groups[port]
            start.append(bool(members)
                         and all(self.state[c] == ARM and not need_seen[c] for c in members)
                         and all(marker[config.conv_in[c]] for c in members)
                         and not (self.overflow_scope == "group" and port in overflow_groups))
        for converter in range(config.converters):
            active = self._active(enables, converter)
            group = config.conv_out[converter]
            cause = not active or need_seen[converter]
            state = self.state[converter]
            if self.overflow_scope == "group":
                overflow = active and group in overflow_groups
            else:
                overflow = converter in overflowed
            if state == RUN:
                if cause or overflow:
                    state = REQ
                else:
                    self._write(converter, taken.get(converter, []))
            elif state == REQ:
                if self.flush_rule == "pointer":
                    answered = True
                else:
                    answered = ack_seen[converter]
                if not cause and answered and read_seen[converter] == 0:
                    self._clear_write(converter)
                    state = DROP
            elif state == DROP:
                if cause:
                    state = REQ
                elif not ack_seen[converter] or self.flush_rule == "pointer":
                    state = ARM
            elif state == ARM:
                if cause:
                    state = REQ
                elif start[group] if self.start_rule == "group" else \
                        (marker[config.conv_in[converter]] and ready[group]):
                    state = RUN
                    self.starts[converter][self.epoch[converter]] = cycle
                    self.staging[converter].clear()
                    self._write(converter, taken.get(converter, []))
            self.state[converter] = state
            self.request[converter].set(int(state == REQ), self.time)

    def _groups(self, enables):
        key = (id(enables), "groups")
        if key not in self.port_plan:
            self.port_plan[key] = ([enables.group(port) for port in range(PORTS)],
                                   [enables.active(c) for c in range(enables.converters)])
        return self.port_plan[key][0]

    def _active(self, enables, converter):
        self._groups(enables)
        return self.port_plan[(id(enables), "groups")][1][converter]

    def _write(self, converter, samples):
        for frame, word in self.staging[converter].append(samples):
            bank, address = bank_address(frame)
            self.memory[converter][(bank, address)] = (
                self.epoch[converter], frame % FRAME_MODULUS, word)
        pairs = self.staging[converter].frames // 2
        self.write_pointer[converter].set(to_gray(pairs % POINTER_MODULUS), self.time)

    def _clear_write(self, converter):
        pointer = from_gray(self.write_pointer[converter].value)
        if pointer != 0 and not self.flushing(converter):
            raise ModelError(f"write pointer of converter {converter} cleared "
                             f"from {pointer} while the egress reads it")
        self.staging[converter].clear()
        self.epoch[converter] += 1
        self.handshakes[converter] += 1
        self.write_pointer[converter].set(0, self.time)

    # ------------------------------------------------------------------
    # Egress edge
    # ------------------------------------------------------------------
    def _out_edge(self):
        config = self.config
        enables = self.out_enables[1] or config
        self.out_enables = [self.enables, self.out_enables[0]]
        out_reset = self.out_reset.edge(self.out_rst_pin)
        cycle = self.out_cycle
        self.out_cycle += 1

        request_seen = [x.seen for x in self.request]
        write_seen = [from_gray(x.seen) for x in self.write_pointer]
        for crossing in self.request + self.write_pointer:
            crossing.capture(self.time)

        if out_reset:
            for converter in range(config.converters):
                self.need[converter].set(1, self.time)
                self.ack[converter].set(0, self.time)
                self.latched[converter] = True
                if self.reset_clears_pointer:
                    self._clear_read(converter)
            self.running = [False] * PORTS
            return

        flushing = [bool(request_seen[c] or self.ack[c].value or self.need[c].value)
                    for c in range(config.converters)]
        available = [0 if flushing[c] else
                     ((write_seen[c] << 3) - self.read_index[c]) % SAMPLE_MODULUS
                     for c in range(config.converters)]

        for port in range(PORTS):
            self.schedule(enables, port, cycle, flushing, available)

        # Flush answers
        for converter in range(config.converters):
            if request_seen[converter]:
                if not self.ack[converter].value:
                    self._clear_read(converter)
                self.ack[converter].set(1, self.time)
                self.latched[converter] = False
            else:
                self.ack[converter].set(0, self.time)
            need = (not self._active(enables, converter)) or self.latched[converter]
            self.need[converter].set(int(need), self.time)

    def _clear_read(self, converter):
        if self.read_index[converter] != 0 and self.state[converter] == RUN:
            raise ModelError(f"read pointer of converter {converter} cleared "
                             "while the ingress writes")
        self.read_index[converter] = 0
        self.consumed[converter] = 0
        self.read_pointer[converter].set(0, self.time)

    def schedule(self, enables, port, cycle, flushing, available):
        """One egress cycle of one port, from the frame start to the slots."""
        config = self.config
        key = (id(enables), port)
        if key not in self.port_plan:
            legal = egress_map_legal(enables, port)[0]
            self.port_plan[key] = (enables.group(port), legal, frame_samples(config, port))
        group, legal, counts = self.port_plan[key]
        if not enables.out_enable[port] or not legal:
            self.running[port] = False
            return

        # Frame start
        if any(flushing[c] for c in group):
            self.running[port] = False
            self._wait_at_start(port, group, cycle, flushing)
            return
        if not self.running[port]:
            ready = all(available[c] >= min(config.release[port] + counts.get(c, 0), self.start_limit)
                        for c in group)
            if not ready:
                self._wait_at_start(port, group, cycle, flushing)
                return
            self.running[port] = True
            self.out_phase[port] = 0
            frames = {self.consumed[c] // counts[c] for c in group if counts.get(c)}
            if len(frames) > 1 or any(self.consumed[c] % counts[c] for c in group if counts.get(c)):
                raise ModelError(f"egress port {port} group out of step: "
                                 f"{[self.consumed[c] for c in group]}")

        # Read planning
        phase = self.out_phase[port]
        row = config.out_map[port][phase]
        taken = {c: row.count(c) for c in row if c is not None}
        reads = {}
        carried = {}
        for converter, count in taken.items():
            index = self.read_index[converter]
            start = index % WORD_SAMPLES
            first = index // WORD_SAMPLES
            last = (index + count - 1) // WORD_SAMPLES
            if self.reads != "no_ahead" and three_frames(start, count):
                carried[(converter, first % 2)] = start
                first += 1
            for frame in range(first, last + 1):
                self._claim(reads, converter, frame)

        # Read-ahead for the following phase
        following = config.out_map[port][(phase + 1) % config.out_length[port]]
        for converter in group:
            if self.reads == "no_ahead" or (self.reads == "no_extra" and converter not in taken):
                continue
            index = self.read_index[converter] + taken.get(converter, 0)
            if three_frames(index % WORD_SAMPLES, following.count(converter)):
                self._claim(reads, converter, index // WORD_SAMPLES)
        self._load_lanes(group, reads, carried, cycle)

        # Slots
        slots = []
        rank = {}
        for converter in row:
            if converter is None:
                slots.append(None)
                continue
            position = self.consumed[converter] + rank.get(converter, 0)
            index = (self.read_index[converter] + rank.get(converter, 0)) % SAMPLE_MODULUS
            rank[converter] = rank.get(converter, 0) + 1
            frame = index // WORD_SAMPLES
            lane = index % (2 * WORD_SAMPLES)
            content = self.lanes[converter][lane]
            expected = (self.epoch[converter], frame % FRAME_MODULUS)
            if content is None or content[:2] != expected:
                raise ModelError(f"converter {converter} lane {lane} holds "
                                 f"{content[:2] if content else None}, expected {expected}")
            slots.append((converter, position, content[2], self.epoch[converter], content[3]))
        for converter, count in taken.items():
            self.read_index[converter] = (self.read_index[converter] + count) % SAMPLE_MODULUS
            self.consumed[converter] += count
            pairs = self.read_index[converter] // (2 * WORD_SAMPLES)
            self.read_pointer[converter].set(to_gray(pairs), self.time)
        self.output.append((cycle, port, phase == 0, slots))
        self.out_phase[port] = phase + 1
        if self.out_phase[port] == config.out_length[port]:
            self.running[port] = False

    def _wait_at_start(self, port, group, cycle, flushing):
        # A port waiting at phase 0 reads ahead in every cycle, as it
        # cannot know which cycle will start the frame
        row = self.config.out_map[port][0]
        reads = {}
        for converter in group:
            if self.reads == "no_ahead" or flushing[converter]:
                continue
            index = self.read_index[converter]
            if three_frames(index % WORD_SAMPLES, row.count(converter)):
                self._claim(reads, converter, index // WORD_SAMPLES)
        self._load_lanes(group, reads, {}, cycle)

    @staticmethod
    def _claim(reads, converter, frame):
        frame %= FRAME_MODULUS
        bank = frame % 2
        if reads.setdefault((converter, bank), frame) != frame:
            raise ModelError(f"converter {converter} bank {bank} read twice in one cycle")

    def _load_lanes(self, group, reads, carried, cycle):
        """One cycle of the read-data and carry registers of a group."""
        for converter in group:
            lanes = self.lanes[converter]
            for bank in (0, 1):
                word = None
                if (converter, bank) in reads:
                    frame = reads[(converter, bank)]
                    stored = self.memory[converter].get((bank, (frame // 2) % BANK_WORDS))
                    if stored is not None:
                        word = (stored[0], stored[1], stored[2], cycle)
                first = carried.get((converter, bank), WORD_SAMPLES)
                carry = self.carry[converter][bank]
                for lane in range(WORD_SAMPLES):
                    register = WORD_SAMPLES * bank + lane
                    if lane >= first and self.reads == "hold":
                        continue
                    source = carry if lane >= first else word
                    if source is None or source[2][lane] is None:
                        lanes[register] = None
                    else:
                        lanes[register] = (source[0], source[1], source[2][lane], source[3])

                # Lanes 1 to 3 of the last word read
                if (converter, bank) in reads:
                    self.carry[converter][bank] = None if word is None else (
                        word[0], word[1], (None,) + tuple(word[2][1:]), word[3])


# ----------------------------------------------------------------------
# Ingress streams
# ----------------------------------------------------------------------
def sample_value(cycle, port, slot):
    return (cycle * PORTS + port) * SLOTS + slot


def full_rate_stream(config, multiblock=32):
    """Every port valid every cycle, frame starts by map length."""
    def stream(cycle):
        inputs = []
        for port in range(PORTS):
            length = config.in_length[port]
            frame_start = cycle % length == 0
            emb_start = cycle % (length * multiblock) == 0
            first = sample_value(cycle, port, 0)
            data = range(first, first + SLOTS)
            inputs.append((True, frame_start, emb_start, data))
        return inputs
    return stream


# ----------------------------------------------------------------------
# Register ring node
# ----------------------------------------------------------------------
def header(kind, hop, address):
    return (kind << 30) | (hop << 24) | (address & 0xFFF)


class RingNode:
    """One node of the register ring, one call per ring_clk cycle."""

    def __init__(self, converters=8):
        self.converters = converters
        self.maps = {}
        self.control = {}
        self.overflow = 0
        self.map_illegal = 0
        self.pending = None
        self.out = (0, 0)
        self.reset()

    def reset(self):
        self.control = {}
        self.overflow = 0
        self.pending = None
        self.out = (0, 0)

    def _mask(self, address):
        if ADDRESS_IN_MAP <= address < ADDRESS_IN_PORT:
            return 0xFFFFFFFF
        if ADDRESS_IN_PORT <= address < ADDRESS_OUT_PORT:
            return 0x1F01
        if ADDRESS_OUT_PORT <= address < ADDRESS_CONV:
            return 0x03FF1F01
        if ADDRESS_CONV <= address < ADDRESS_CONV + self.converters:
            return 0x331
        return 0

    def read(self, address):
        if address == ADDRESS_STATUS:
            return self.overflow | (self.map_illegal << 16)
        if address < ADDRESS_IN_PORT:
            return self.maps.get(address, 0) & self._mask(address)
        return self.control.get(address, 0) & self._mask(address)

    def write(self, address, value):
        if address == ADDRESS_STATUS:
            self.overflow &= ~value & ((1 << self.converters) - 1)
        elif address < ADDRESS_IN_PORT:
            self.maps[address] = value
        elif self._mask(address):
            self.control[address] = value & self._mask(address)

    def set_overflow(self, converter):
        self.overflow |= 1 << converter

    def cycle(self, valid, data, reset=False):
        """Return this cycle's output flit and take one input flit."""
        out = self.out
        if reset:
            self.reset()
            return out
        self.out = (0, 0)
        if not valid:
            return out
        if self.pending is None:
            kind = data >> 30
            hop = (data >> 24) & 0x3F
            address = data & 0xFFF
            request = kind in (TYPE_WRITE, TYPE_READ)
            if request and hop:
                self.out = (1, (data & ~(0x3F << 24)) | ((hop - 1) << 24))
                self.pending = ("forward", address)
            elif request:
                self.out = (1, header(TYPE_RESPONSE, 0, address))
                self.pending = ("write" if kind == TYPE_WRITE else "read", address)
            else:
                self.out = (1, data)
                self.pending = ("forward", address)
            return out

        # Data flit
        action, address = self.pending
        self.pending = None
        if action == "read":
            self.out = (1, self.read(address))
        else:
            self.out = (1, data)
            if action == "write":
                self.write(address, data)
        return out

    def config(self):
        registers = dict(self.maps)
        registers.update(self.control)
        return Config.from_registers(registers, self.converters)
