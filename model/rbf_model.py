"""Bit-exact reference model of rbf_slice, cycle-accurate at its pins.

Edges are numbered as the testbench counts rising edges of core_clk. An input
"at edge e" is sampled by the slice at e, and an output "launched at e" is
what the slice shows in the clock after e.
"""

CHANNELS = 6
PERIOD_PS = 8333
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
ONE = 1 << 28

# phase by tap, taps c0 to c3 weigh samples p-1, p, p+1, p+2
COEFFICIENTS = (
    (0, 256, 0, 0),
    (-12, 247, 23, -2),
    (-18, 222, 58, -6),
    (-19, 186, 100, -11),
    (-16, 144, 144, -16),
    (-11, 100, 186, -19),
    (-6, 58, 222, -18),
    (-2, 23, 247, -12),
)

# global page
IDENT = 0x00
CONFIG = 0x01
CONTROL = 0x02
LINE_DELAY = 0x03
LINE_LENGTH = 0x04
STATUS = 0x05
LINE_COUNT = 0x06

COMMIT = 1 << 0
CHAIN_HEAD = 1 << 1

RANGE = 1 << 0
EARLY = 1 << 1
EMPTY = 1 << 2
FULL = 1 << 3

# channel page, offset to (name, mask)
CHANNEL_REGISTERS = {
    0x0: ("POS0_LO", 0xFFFF),
    0x1: ("POS0_MID", 0xFFFF),
    0x2: ("POS0_HI", 0x01FF),
    0x3: ("RATE0_LO", 0xFFFF),
    0x4: ("RATE0_HI", 0x1FFF),
    0x5: ("ACCEL_LO", 0xFFFF),
    0x6: ("ACCEL_HI", 0xFFFF),
    0x7: ("STEER0", 0xFFFF),
    0x8: ("STEER1", 0xFFFF),
    0x9: ("APOD", 0x00FF),
    0xA: ("APERTURE", 0x1FFF),
}
CHANNEL_OFFSET = {name: offset for offset, (name, _) in CHANNEL_REGISTERS.items()}


class ScenarioError(Exception):
    """A stimulus whose outcome the specification leaves open."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def channel_address(channel, name):
    return 0x10 + 16 * channel + CHANNEL_OFFSET[name]


def check_coefficients():
    for phase, row in enumerate(COEFFICIENTS):
        f = phase / 8
        ideal = (128 * (-f**3 + 2 * f**2 - f), 128 * (3 * f**3 - 5 * f**2 + 2),
                 128 * (-3 * f**3 + 4 * f**2 + f), 128 * (f**3 - f**2))
        assert tuple(int(round(x)) for x in ideal) == row, phase
        assert sum(row) == 256


def term(product):
    """Apodized product as it enters the adder tree."""
    return product >> 4


def term_limits():
    """Smallest and largest term of one channel over every sample and phase, at weight 255."""
    filtered = []
    for row in COEFFICIENTS:
        filtered.append(sum(c * (2047 if c > 0 else -2048) for c in row) >> 7)
        filtered.append(sum(c * (-2048 if c > 0 else 2047) for c in row) >> 7)
    return term(min(filtered) * 255), term(max(filtered) * 255)


def check_chain(elements=64):
    """The partial sum of a full aperture at full scale stays within 24 bits."""
    low, high = term_limits()
    assert -(1 << 23) <= elements * low and elements * high < 1 << 23
    return elements * low, elements * high


def sample_value(seed, key, channel, shift):
    """ADC sample that the testbench and the model both derive."""
    x = (seed * 0x9E3779B1 + key * 0x85EBCA77 + channel * 0xC2B2AE3D) & MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 12
    x = (x * 0x297A2D39) & MASK32
    x ^= x >> 15
    return signed(x >> 20, 12) >> shift


def channel_fields(values):
    """Register values of one channel page as the focus unit sees them."""
    pos0 = values["POS0_LO"] | values["POS0_MID"] << 16 | values["POS0_HI"] << 32
    rate0 = values["RATE0_LO"] | values["RATE0_HI"] << 16
    accel = signed(values["ACCEL_LO"] | values["ACCEL_HI"] << 16, 32)
    return {
        "pos0": pos0,
        "rate0": rate0,
        "accel": accel,
        "steer": (signed(values["STEER0"], 16), signed(values["STEER1"], 16)),
        "apod": values["APOD"],
        "aperture": values["APERTURE"],
    }


def channel_words(pos0=0, rate0=0, accel=0, steer=(0, 0), apod=0, aperture=0):
    """Register values of one channel page from its fields."""
    accel &= MASK32
    return {
        "POS0_LO": pos0 & 0xFFFF,
        "POS0_MID": pos0 >> 16 & 0xFFFF,
        "POS0_HI": pos0 >> 32 & 0x1FF,
        "RATE0_LO": rate0 & 0xFFFF,
        "RATE0_HI": rate0 >> 16 & 0x1FFF,
        "ACCEL_LO": accel & 0xFFFF,
        "ACCEL_HI": accel >> 16,
        "STEER0": steer[0] & 0xFFFF,
        "STEER1": steer[1] & 0xFFFF,
        "APOD": apod,
        "APERTURE": aperture,
    }


def pointer(pos, steer):
    """Read pointer and phase of one line at a position."""
    q = ((pos >> 25) + steer) % (1 << 16)
    return q >> 3, q & 7


def minimum_delay(channels):
    """Smallest LINE_DELAY for a set of channel fields."""
    delay = 2
    for fields in channels:
        for steer in fields["steer"]:
            p0, _ = pointer(fields["pos0"], steer)
            delay = max(delay, signed(p0, 13) + 2)
    return delay


def focus_track(fields, count):
    """Pointer and phase of both lines for outputs 0 to count-1."""
    pos = fields["pos0"]
    rate = min(fields["rate0"], ONE)
    track = []
    for _ in range(count):
        track.append(tuple(pointer(pos, steer) for steer in fields["steer"]))
        pos = (pos + rate) % (1 << 41)
        rate = min(max(rate + fields["accel"], 0), ONE)
    return track


class Line:
    def __init__(self, start_edge, start_count, delay, length, channels, generation):
        self.start_edge = start_edge
        self.start_count = start_count
        self.delay = delay
        self.length = length
        self.generation = generation
        self.period = 0
        self.focus = []
        for fields in channels:
            self.focus.append({
                "fields": fields,
                "pos": fields["pos0"],
                "rate": min(fields["rate0"], ONE),
                "windows": [[None, None, None], [None, None, None]],
                "top": [None, None],
            })


class Slice:
    def __init__(self, channels=CHANNELS):
        self.channels = channels
        self.memory = [[[None, None] for _ in range(512)] for _ in range(channels)]
        self.recent = []
        self.generation = 0
        self.changes = 0
        self.outputs = []
        self.reset()

    # reset values

    def reset(self):
        self.control = 0
        self.shadow_delay = 2
        self.shadow_length = 0
        self.active_delay = 2
        self.active_length = 0
        blank = {name: 0 for name, _ in CHANNEL_REGISTERS.values()}
        self.shadow = [dict(blank) for _ in range(self.channels)]
        self.active = [dict(blank) for _ in range(self.channels)]
        self.status = 0
        self.line_count = 0
        self.write_count = 0
        self.line = None
        self.buffer = []
        self.events = {}
        self.generation += 1
        self.changes += 1

    # register port

    def read(self, address):
        if address == IDENT:
            return 0x5242
        if address == CONFIG:
            return 0x0100 | self.channels
        if address == CONTROL:
            return self.control
        if address == LINE_DELAY:
            return self.shadow_delay
        if address == LINE_LENGTH:
            return self.shadow_length
        if address == STATUS:
            return self.status
        if address == LINE_COUNT:
            return self.line_count
        channel, offset = divmod(address - 0x10, 16)
        if 0 <= channel < self.channels and offset in CHANNEL_REGISTERS:
            return self.shadow[channel][CHANNEL_REGISTERS[offset][0]]
        return 0

    def write(self, address, data):
        if address == CONTROL:
            self.control = data & (COMMIT | CHAIN_HEAD)
        elif address == LINE_DELAY:
            self.shadow_delay = max(data & 0x1FFF, 2)
        elif address == LINE_LENGTH:
            self.shadow_length = data & 0x3FFF
        elif address == STATUS:
            self.status &= ~data & 0x3F
        else:
            channel, offset = divmod(address - 0x10, 16)
            if 0 <= channel < self.channels and offset in CHANNEL_REGISTERS:
                name, mask = CHANNEL_REGISTERS[offset]
                self.shadow[channel][name] = data & mask

    # scheduled events

    def schedule(self, edge, kind, *arguments):
        self.events.setdefault(edge, []).append((kind, arguments))

    def run_events(self, edge):
        pending = self.events.pop(edge, [])
        order = {"pop": 0, "clear": 1, "push": 2, "status": 3}
        for kind, arguments in sorted(pending, key=lambda item: order[item[0]]):
            getattr(self, "event_" + kind)(edge, *arguments)

    def event_status(self, edge, bits, generation):
        if generation == self.generation and bits & ~self.status:
            self.status |= bits
            self.changes += 1

    def event_clear(self, edge, generation):
        if generation == self.generation:
            self.buffer = []

    def event_push(self, edge, line_generation, generation, own):
        if generation != self.generation:
            return
        if self.line is None or self.line.generation != line_generation:
            return
        if self.control & CHAIN_HEAD:
            value = (own[0] & MASK24) | (own[1] & MASK24) << 24
            self.outputs.append((edge + 1, value))
            return
        if len(self.buffer) == 2:
            self.schedule(edge + 1, "status", FULL, self.generation)
            return
        self.buffer.append((edge, own))

    def event_pop(self, edge, upstream, generation):
        if generation != self.generation:
            return
        ready = [entry for entry in self.buffer if entry[0] < edge]
        if ready:
            entry = ready[0]
            self.buffer.remove(entry)
            own = entry[1]
            low = (upstream + own[0]) & MASK24
            high = ((upstream >> 24) + own[1]) & MASK24
            value = low | high << 24
        else:
            value = upstream
            self.schedule(edge + 1, "status", EMPTY, self.generation)
        self.outputs.append((edge + 1, value))

    # pins

    def upstream(self, edge, value):
        if not self.control & CHAIN_HEAD:
            self.schedule(edge + 2, "pop", value, self.generation)

    def sample(self, edge, data, start):
        """A sample with adc_valid at edge, data per channel."""
        count = self.write_count
        word = (count >> 1) & 511
        for channel in range(self.channels):
            self.memory[channel][word][count & 1] = data[channel]
        self.recent = self.recent[-2:] + [(edge, count)]
        if start:
            self.start_line(edge, count)
        elif self.line is not None:
            self.line.period += 1
        if self.line is not None:
            self.line_period(edge)
        self.write_count = (count + 1) & 8191

    def start_line(self, edge, count):
        line = self.line
        if line is not None and line.period + 1 < line.delay + line.length + 6:
            self.schedule(edge + 2, "status", EARLY, self.generation)
            for pending_edge in list(self.events):
                if pending_edge <= edge:
                    continue
                for kind, arguments in self.events[pending_edge]:
                    if kind == "status" and arguments[0] == RANGE:
                        raise ScenarioError("RANGE of a line cut by an early start")
        self.line_count = (self.line_count + 1) & 0xFFFF
        self.changes += 1
        if self.control & COMMIT:
            self.active_delay = self.shadow_delay
            self.active_length = self.shadow_length
            self.active = [dict(values) for values in self.shadow]
            self.control &= ~COMMIT
        self.schedule(edge + 1, "clear", self.generation)
        fields = [channel_fields(values) for values in self.active]
        self.line = Line(edge, count, self.active_delay, self.active_length, fields,
                         (self.generation, edge))

    def read_word(self, channel, top):
        return list(self.memory[channel][top % 512])

    def line_period(self, edge):
        line = self.line
        j = line.period
        delay, length = line.delay, line.length
        if j < delay - 1 or j > delay + length - 1:
            return
        n = j - delay
        owns = [0, 0]
        out_of_range = False
        for channel, focus in enumerate(line.focus):
            fields = focus["fields"]
            for side in (0, 1):
                p, phase = pointer(focus["pos"], fields["steer"][side])
                address = (line.start_count + p + 2) % 8192
                top = (address >> 1) % 512
                half = address & 1
                window = focus["windows"][side]
                if j == delay - 1:
                    window[0] = self.read_word(channel, top - 2)
                    if side == 0:
                        window[1] = self.read_word(channel, top - 1)
                elif j == delay:
                    window[2] = self.read_word(channel, top)
                    if side == 1:
                        window[1] = self.read_word(channel, top - 1)
                else:
                    if top != focus["top"][side]:
                        window[0], window[1] = window[1], window[2]
                    window[2] = self.read_word(channel, top)
                focus["top"][side] = top
                if n < 0 or n >= length:
                    continue
                error = (line.start_count + delay + n - address) % 8192
                if error > 1020:
                    out_of_range = True
                samples = window[0] + window[1] + window[2]
                taps = [samples[4 + half - k] for k in range(4)]
                if any(tap is None for tap in taps):
                    raise ScenarioError(
                        "output %d of channel %d reads an unknown sample" % (n, channel))
                c0, c1, c2, c3 = COEFFICIENTS[phase]
                acc = c0 * taps[3] + c1 * taps[2] + c2 * taps[1] + c3 * taps[0]
                y = acc >> 7
                weight = fields["apod"] if n >= fields["aperture"] else 0
                owns[side] += term(y * weight)
            if 0 <= n < length:
                focus["pos"] = (focus["pos"] + focus["rate"]) % (1 << 41)
                focus["rate"] = min(max(focus["rate"] + fields["accel"], 0), ONE)
        if n < 0 or n >= length:
            return
        if out_of_range:
            self.schedule(edge + 7, "status", RANGE, self.generation)
        self.schedule(edge + 21, "push", line.generation, self.generation, tuple(owns))

    def core_reset(self, edge):
        """Core reset asserted between edge and edge + 1, after the outputs of edge."""
        self.outputs = [entry for entry in self.outputs if entry[0] <= edge]
        for sample_edge, count in self.recent:
            if sample_edge >= edge - 2:
                for channel in range(self.channels):
                    self.memory[channel][(count >> 1) & 511][count & 1] = None
        self.recent = []
        self.reset()


# stimulus commands, as the testbench reads them
END = 0x00
STREAM_ON = 0x01
STREAM_OFF = 0x02
START = 0x03
UPSTREAM = 0x04
WRITE = 0x05
READ = 0x06
SYNC = 0x07
CORE_RESET = 0x08
PORT_RESET = 0x09

ACCESS_EDGES = 64


class Stimulus:
    """Commands on the edge count of the testbench, run through the model."""

    def __init__(self, channels=CHANNELS):
        self.commands = []
        self.edge = 40
        self.stream = None
        self.channels = channels
        self.accesses = 0
        self.last_sync = 0

    def add(self, op, edge, argument=0):
        self.commands.append((op, edge, argument))

    def ordered(self):
        return sorted(self.commands, key=lambda command: command[1])

    # sample stream

    def stream_on(self, seed, period=0, shift=0, edge=None):
        edge = self.edge if edge is None else edge
        self.add(STREAM_ON, edge, seed | period << 32 | shift << 44)
        self.stream = edge
        self.edge = edge

    def stream_off(self, edge=None):
        edge = self.edge if edge is None else edge
        self.add(STREAM_OFF, edge)
        self.stream = None

    def next_sample(self, edge=None, parity=None):
        """First sample edge at or after edge, on an even or odd sample count."""
        edge = self.edge if edge is None else edge
        if self.stream is None:
            raise ScenarioError("no sample stream")
        offset = max(0, edge - self.stream)
        index = -(-offset // 4)
        if parity is not None and index % 2 != parity:
            index += 1
        return self.stream + 4 * index

    def start(self, edge):
        if self.stream is None or (edge - self.stream) % 4:
            raise ScenarioError("start at edge %d is not a sample" % edge)
        self.add(START, edge)
        self.edge = edge

    def upstream(self, edge, value):
        if any(op == UPSTREAM and at == edge for op, at, _ in self.commands):
            raise ScenarioError("two upstream sums at edge %d" % edge)
        self.add(UPSTREAM, edge, value)

    # register port

    def write(self, address, data, edge=None):
        edge = self.edge if edge is None else edge
        self.add(WRITE, edge, address << 16 | data)
        self.accesses += 1
        self.edge = edge

    def read(self, address, expected=None, mask=0xFFFF, edge=None):
        edge = self.edge if edge is None else edge
        self.add(READ, edge, address << 32 | mask << 16 | (0 if expected is None else expected))
        self.accesses += 1
        self.edge = edge

    def sync(self):
        """All accesses so far are complete by the returned edge."""
        self.edge = max(self.edge, self.last_sync) + ACCESS_EDGES * self.accesses + 12
        self.last_sync = self.edge
        self.add(SYNC, self.edge)
        self.accesses = 0
        return self.edge

    def configure(self, delay=None, length=None, channels=None, control=None):
        if delay is not None:
            self.write(LINE_DELAY, delay)
        if length is not None:
            self.write(LINE_LENGTH, length)
        for channel, words in (channels or {}).items():
            for name, value in words.items():
                self.write(channel_address(channel, name), value)
        if control is not None:
            self.write(CONTROL, control)
        return self.sync()

    # resets

    def core_reset(self, length_ps=200000, edge=None):
        edge = self.edge if edge is None else edge
        self.add(CORE_RESET, edge, length_ps)
        self.edge = edge

    def port_reset(self, length_ps=200000, edge=None):
        edge = self.edge if edge is None else edge
        self.add(PORT_RESET, edge, length_ps)
        self.edge = edge

    def end(self, edge=None):
        edge = self.edge if edge is None else edge
        self.add(END, edge)

    # encoding

    def command_lines(self):
        lines = ["%02x%08x%014x" % (op, edge, argument) for op, edge, argument in self.ordered()]
        return lines + ["f" * 24]


def release_edge(edge, length_ps):
    """Last edge before the release of a reset that the testbench asserts before edge."""
    offset = PERIOD_PS // 2 + 1000 + length_ps
    if min(offset % PERIOD_PS, PERIOD_PS - offset % PERIOD_PS) < 100:
        raise ScenarioError("reset released within 100 ps of an edge")
    return edge - 1 + offset // PERIOD_PS


def simulate(stimulus, channels=CHANNELS):
    """Run the commands through the model. Returns the slice and the reads."""
    model = Slice(channels)
    by_edge = {}
    for op, edge, argument in stimulus.ordered():
        by_edge.setdefault(edge, []).append((op, argument))
    last = max(by_edge)
    stream = None
    starts = set(edge for op, edge, _ in stimulus.commands if op == START)
    quiet = {}
    reads = []
    open_reads = []
    blocked = -1
    for edge in range(0, last + 1):
        model.run_events(edge)
        commands = by_edge.get(edge, [])
        for op, argument in commands:
            if op == STREAM_ON:
                stream = (edge, argument & MASK32, argument >> 32 & 0xFFF, argument >> 44 & 0xF)
        if stream is not None and (edge - stream[0]) % 4 == 0 and edge >= stream[0]:
            index = (edge - stream[0]) // 4
            key = index % stream[2] if stream[2] else index
            data = [sample_value(stream[1], key, channel, stream[3]) for channel in range(channels)]
            if edge > blocked:
                if edge in starts and quiet:
                    raise ScenarioError("line start at edge %d during a write" % edge)
                model.sample(edge, data, edge in starts)
        elif edge in starts:
            raise ScenarioError("start at edge %d without a sample" % edge)
        for op, argument in commands:
            if op == STREAM_OFF:
                stream = None
            elif op == UPSTREAM:
                if edge > blocked:
                    model.upstream(edge, argument)
            elif op == WRITE:
                address, data = argument >> 16 & 0xFF, argument & 0xFFFF
                model.write(address, data)
                quiet[edge] = (address, model.status, model.control)
            elif op == READ:
                address = argument >> 32 & 0xFF
                entry = [edge, address, model.read(address), argument & 0xFFFF,
                         argument >> 16 & 0xFFFF]
                reads.append(entry)
                if address in (CONTROL, STATUS, LINE_COUNT):
                    open_reads.append((entry, model.changes))
            elif op == SYNC:
                for entry, changes in open_reads:
                    if model.changes != changes:
                        raise ScenarioError("read of 0x%02x at edge %d is not stable" % (entry[1], entry[0]))
                for write_edge, (address, status, control) in quiet.items():
                    if address == STATUS and model.status & ~status:
                        raise ScenarioError("status set during its clear at edge %d" % write_edge)
                open_reads = []
                quiet = {}
            elif op == CORE_RESET:
                model.core_reset(edge - 1)
                open_reads = [(entry, model.changes) for entry, _ in open_reads
                              if entry[1] not in (CONTROL, STATUS, LINE_COUNT)]
                # samples and upstream sums up to the second edge after the release are ignored
                blocked = release_edge(edge, argument) + 2
                quiet = {}
            elif op == PORT_RESET:
                pass
    return model, reads


def expected_lines(outputs):
    """Outputs as (edge difference, value) words, with fillers for long gaps."""
    lines = []
    previous = 0
    for edge, value in sorted(outputs):
        gap = edge - previous
        while gap > 0xFFFE:
            lines.append("ffff%012x" % 0)
            gap -= 0xFFFF
        lines.append("%04x%012x" % (gap, value))
        previous = edge
    return lines + ["f" * 16]


if __name__ == "__main__":
    check_coefficients()
    print("coefficients match the Keys interpolator")
    low, high = check_chain()
    print("terms %d to %d, 64 elements %d to %d, within 24 bits" % (term_limits() + (low, high)))
