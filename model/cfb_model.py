import math
from dataclasses import dataclass, field

# SIZES AND TIMING
BINS = 32
CAVITIES = 4
WORDS_PER_BANK = CAVITIES * BINS
LANE_PERIOD = {2: 195, 3: 135}
SPREAD_LIMIT = 15                       # last cycle after cavity 0 that may carry cavity 3
ZERO_DELAY_DRIVE = 9                    # first drive beat after s + P at D = 0
RELEASE_DRIVE = 19                      # first drive beat after s_g at D >= 2
SERVE_LATENCY = 12                      # clk cycles from the APB request to the core serving it
SUM_WRITE = {2: (62, 108, 154, 200), 3: (47, 78, 109, 140)}   # lane start to the sum of each cavity
DECISION_LEAD = 3                       # revision C: decision cycle to the first drive beat of a release
ERROR_DELAY = 3                         # probe beat to its sticky bit in the core
SPREAD_DELAY = 2                        # receiver's SPREAD cycle (cavity 0 + 16) to its sticky bit

# REVISIONS
BASE = "base"
REVISION_B = "b"
REVISION_C = "c"
REVISIONS = (BASE, REVISION_B, REVISION_C)

# REGISTER MAP
ID_CODE = 0x434642
REG_ID = 0x000
REG_CONFIG = 0x004
REG_APPLY = 0x008
REG_STATUS = 0x00C
REG_CLEAR = 0x010
COEF_BASE = 0x400
COEF_LAST = 0x7FC
CONFIG_MASK = 0x3FF1
INTERLOCK = 1 << 31                     # revision C

# STATUS BITS
ORDER = 1 << 0
SPREAD = 1 << 1
OVERRUN = 1 << 2
TURN = 1 << 3
MISMATCH = 1 << 4
ACTIVE_BANK = 1 << 16
APPLY_PENDING = 1 << 17
CORE_READY = 1 << 18
SATURATION_SHIFT = 8                    # revision B, one bit a cavity


# ARITHMETIC

def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


TWIDDLE = [(round_half_away(16384 * math.cos(2 * math.pi * k / BINS)),
            round_half_away(16384 * math.sin(2 * math.pi * k / BINS)))
           for k in range(BINS)]


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def wrap32(value):
    return ((value + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def split_iq(word):
    return signed16(word >> 16), signed16(word)


def join_iq(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def conj(weight):
    return weight[0], -weight[1]


def cmul(data, weight):
    real = data[0] * weight[0] - data[1] * weight[1]
    imag = data[0] * weight[1] + data[1] * weight[0]
    return saturate((real + 8192) >> 14, 18), saturate((imag + 8192) >> 14, 18)


def update_bin(sample, state, coefficient, leak, n, b):
    twiddle = TWIDDLE[(b * n) % BINS]
    demod = cmul(sample, conj(twiddle))
    new_state = tuple(wrap32(s - (s >> leak) + d) for s, d in zip(state, demod))
    corrected = cmul((new_state[0] >> 14, new_state[1] >> 14), coefficient)
    return new_state, cmul(corrected, twiddle)


def coef_index(cavity, b):
    return BINS * cavity + b


def coef_address(bank, cavity, b):
    return COEF_BASE + 4 * (WORDS_PER_BANK * bank + coef_index(cavity, b))


# STREAM RECORDS

@dataclass
class Beat:
    cycle: int
    cavity: int
    turn: int
    gap: int
    data: int


@dataclass
class Frame:
    index: int                          # taken frames since reset, from 0
    arrival: int                        # frames started since reset, dropped ones too, from 0
    first: int                          # cycle of the cavity 0 beat
    last: int                           # cycle of the cavity 3 beat
    start: int                          # lane start s
    n: int
    turn: int
    gap: int
    samples: list
    cycles: list                        # cycles of the four beats
    bank: int = 0
    leak: int = 0
    delay: int = 0
    sums: list = field(default_factory=list)     # exact sums before the clamp, (I, Q) a cavity
    drive: list = field(default_factory=list)    # drive words a cavity
    saturated: list = field(default_factory=list)    # cavities whose sum was clamped


@dataclass
class DriveBeat:
    cycle: int
    cavity: int
    turn: int
    gap: int
    data: int
    frame: int


@dataclass
class ApbOp:
    cycle: int
    write: bool
    address: int
    data: int = 0


@dataclass
class ApbResult:
    served: int
    pslverr: int
    rdata: int


@dataclass
class Apply:
    served: int
    bank: int
    leak: int
    delay: int
    effect: int = None                  # lane start of the frame that took it


# PROBE RECEIVER

@dataclass
class _Building:
    first: int
    turn: int
    gap: int
    samples: list
    cycles: list


class ProbeReceiver:
    def __init__(self, lanes=2, ready_cycle=0):
        self.period = LANE_PERIOD[lanes]
        self.ready_cycle = ready_cycle
        self.hunting = True
        self.building = None
        self.skipping = False           # cavity 1 to 3 beats after an OVERRUN drop
        self.last_n = BINS - 1
        self.arrivals = 0               # frames started, taken or dropped
        self.frames = []
        self.errors = []                # (cycle, bit)

    def _error(self, cycle, bit):
        self.errors.append((cycle, bit))

    # A dropped frame keeps its place in the count of frames, so the frames
    # after it keep their sample index and alignment slot.
    def _drop(self):
        self.last_n = (self.last_n + 1) % BINS
        self.arrivals += 1

    def _check_spread(self, cycle):
        if self.building is None:
            return
        limit = self.building.first + SPREAD_LIMIT + 1
        if cycle >= limit:
            self._error(limit, SPREAD)
            self.building = None
            self._drop()

    def _buffers_held(self, cycle):
        return sum(1 for frame in self.frames if frame.start + self.period - 1 >= cycle)

    def _take(self, cycle):
        building = self.building
        self.building = None
        n = (self.last_n + 1) % BINS
        if building.turn:
            if n != 0:
                self._error(cycle, TURN)
            n = 0
        self.last_n = n
        start = cycle + 2
        if self.frames:
            start = max(start, self.frames[-1].start + self.period)
        self.frames.append(Frame(len(self.frames), self.arrivals, building.first, cycle, start, n,
                                 building.turn, building.gap, building.samples,
                                 building.cycles))
        self.arrivals += 1

    def beat(self, beat):
        if beat.cycle < self.ready_cycle:
            return
        self._check_spread(beat.cycle)

        # hunt for the first turn-marked frame
        if self.hunting:
            if beat.cavity != 0 or not beat.turn:
                return
            self.hunting = False

        # frame start
        if beat.cavity == 0:
            if self.building is not None:
                self._error(beat.cycle, ORDER)
                self.building = None
                self._drop()
            self.skipping = False
            if self._buffers_held(beat.cycle) >= 2:
                self._error(beat.cycle, OVERRUN)
                self.skipping = True
                self._drop()
                return
            self.building = _Building(beat.cycle, beat.turn, beat.gap, [beat.data], [beat.cycle])
            return

        # cavities 1 to 3
        if self.building is None:
            if not self.skipping:
                self._error(beat.cycle, ORDER)
            return
        if beat.cavity != len(self.building.samples):
            self._error(beat.cycle, ORDER)
            self.building = None
            self._drop()
            return
        if beat.turn != self.building.turn or beat.gap != self.building.gap:
            self._error(beat.cycle, MISMATCH)
        self.building.samples.append(beat.data)
        self.building.cycles.append(beat.cycle)
        if beat.cavity == 3:
            self._take(beat.cycle)

    def finish(self):
        if self.building is not None:
            self._check_spread(self.building.first + SPREAD_LIMIT + 1)


def receive(beats, lanes=2, ready_cycle=0):
    receiver = ProbeReceiver(lanes, ready_cycle)
    for beat in sorted(beats, key=lambda item: item.cycle):
        receiver.beat(beat)
    receiver.finish()
    return receiver.frames, receiver.errors


# BLOCK MODEL

@dataclass
class Run:
    frames: list
    errors: list
    results: list
    drive: list
    applies: list
    clears: list
    saturations: list = field(default_factory=list)  # (cycle of the sum, cavity)
    held: list = field(default_factory=list)         # revision C: (decision cycle, frame) of held releases


# The first cycle in which an error's sticky bit is 1 in the core.
def error_set_from(cycle, bit):
    return cycle + (SPREAD_DELAY if bit == SPREAD else ERROR_DELAY)


class CfbModel:
    def __init__(self, lanes=2, ready_cycle=0, revision=BASE):
        assert revision in REVISIONS, f"unknown revision {revision}"
        self.revision = revision
        self.lanes = lanes
        self.period = LANE_PERIOD[lanes]
        self.ready_cycle = ready_cycle
        self.config = 0
        self.active = (0, 0, 0)         # bank, leak, delay
        self.pending = None
        self.coef = [[0] * WORDS_PER_BANK for bank in range(2)]
        self.state = [[(0, 0)] * BINS for cavity in range(CAVITIES)]
        self.errors = []
        self.last_clear = -1
        self.applies = []
        self.clears = []
        self.saturations = []
        self.interlock_changes = []     # (service cycle, INTERLOCK) of CONFIG writes
        self.held = []

    # frame processing
    def process_frame(self, frame):
        if frame.turn and self.pending is not None:
            self.active = (self.pending.bank, self.pending.leak, self.pending.delay)
            self.pending.effect = frame.start
            self.pending = None
        frame.bank, frame.leak, frame.delay = self.active

        # From revision B on, a frame in the abort gap drives from the updated
        # state but leaves the stored state as it was.
        store = not (self.revision != BASE and frame.gap)

        frame.sums = []
        frame.drive = []
        frame.saturated = []
        for cavity in range(CAVITIES):
            sample = split_iq(frame.samples[cavity])
            total_real = 0
            total_imag = 0
            for b in range(BINS):
                coefficient = split_iq(self.coef[frame.bank][coef_index(cavity, b)])
                new_state, remod = update_bin(sample, self.state[cavity][b], coefficient,
                                              frame.leak, frame.n, b)
                if store:
                    self.state[cavity][b] = new_state
                total_real += remod[0]
                total_imag += remod[1]
            drive = (saturate(total_real, 16), saturate(total_imag, 16))
            frame.sums.append((total_real, total_imag))
            frame.drive.append(join_iq(*drive))
            if drive != (total_real, total_imag):
                frame.saturated.append(cavity)
                self.saturations.append((frame.start + SUM_WRITE[self.lanes][cavity], cavity))

    # register file
    def sticky(self, cycle):
        if self.revision == REVISION_C:
            return self.errors_set(cycle)
        bits = 0
        for error_cycle, bit in self.errors:
            if self.last_clear <= error_cycle < cycle:
                bits |= bit
        return bits

    # A saturation in the cycle of a clear survives it, as an error does.
    def saturation_flags(self, cycle):
        bits = 0
        for saturation_cycle, cavity in self.saturations:
            if self.last_clear <= saturation_cycle < cycle:
                bits |= 1 << (SATURATION_SHIFT + cavity)
        return bits

    def status(self, cycle):
        value = self.sticky(cycle)
        if self.revision != BASE:
            value |= self.saturation_flags(cycle)
        value |= ACTIVE_BANK if self.active[0] else 0
        value |= APPLY_PENDING if self.pending is not None else 0
        value |= CORE_READY if cycle >= self.ready_cycle else 0
        return value

    # drive interlock
    # A CONFIG write acts on the interlock from its service cycle. The real
    # crossing takes a few cycles more, so cases keep decisions clear of it.
    def interlock(self, cycle):
        value = 0
        for change, bit in self.interlock_changes:
            if change <= cycle:
                value = bit
        return value

    # Sticky bits in the core in a cycle. An error bit set from cycle s is cleared
    # by a CLEAR acting in s to cycle - 1, so one formed in the cycle of a CLEAR stays.
    def errors_set(self, cycle):
        bits = 0
        for error_cycle, bit in self.errors:
            start = error_set_from(error_cycle, bit)
            if start <= cycle and not any(start <= clear < cycle for clear in self.clears):
                bits |= bit
        return bits

    def release_held(self, decision):
        return self.revision == REVISION_C and bool(self.interlock(decision)) and self.errors_set(decision)

    def _write(self, address, data, cycle):
        if address == REG_CONFIG:
            if (data >> 8) & 0x3F == 1:
                return 1
            if self.revision == REVISION_C:
                self.config = data & (CONFIG_MASK | INTERLOCK)
                self.interlock_changes.append((cycle, (data >> 31) & 1))
            else:
                self.config = data & CONFIG_MASK
            return 0
        if address == REG_APPLY:
            if not data & 1:
                return 0
            if self.pending is not None:
                return 1
            self.pending = Apply(cycle, self.config & 1, (self.config >> 4) & 0xF,
                                 (self.config >> 8) & 0x3F)
            self.applies.append(self.pending)
            return 0
        if address == REG_CLEAR:
            if data & 1:
                self.last_clear = cycle
                self.clears.append(cycle)
            return 0
        if COEF_BASE <= address <= COEF_LAST:
            bank, index = divmod((address - COEF_BASE) >> 2, WORDS_PER_BANK)
            if bank == self.active[0] or self.pending is not None:
                return 1
            self.coef[bank][index] = data & 0xFFFFFFFF
            return 0
        return 1

    def _read(self, address, cycle):
        if address == REG_ID:
            return 0, (ID_CODE << 8) | (self.lanes << 4)
        if address == REG_CONFIG:
            return 0, self.config
        if address in (REG_APPLY, REG_CLEAR):
            return 0, 0
        if address == REG_STATUS:
            return 0, self.status(cycle)
        if COEF_BASE <= address <= COEF_LAST:
            bank, index = divmod((address - COEF_BASE) >> 2, WORDS_PER_BANK)
            return 0, self.coef[bank][index]
        return 1, 0

    def serve(self, op, cycle):
        address = op.address & 0xFFC
        needs_core = address in (REG_APPLY, REG_CLEAR) or COEF_BASE <= address <= COEF_LAST
        if needs_core and cycle < self.ready_cycle:
            return ApbResult(cycle, 1, 0)
        if op.write:
            return ApbResult(cycle, self._write(address, op.data, cycle), 0)
        pslverr, rdata = self._read(address, cycle)
        return ApbResult(cycle, pslverr, rdata)

    # alignment delay and drive stream
    # D counts frames as they arrive, dropped ones too. The slot of a dropped
    # frame is empty, and a frame whose releasing frame is dropped never leaves.
    # In revision C a release with something to send is judged once, three
    # cycles ahead of its first beat, and a held release sends nothing.
    def drive_beats(self, frames):
        taken = {frame.arrival: frame for frame in frames}
        beats = []
        self.held = []
        for frame in frames:
            if frame.delay == 0:
                source = frame
                first = frame.start + self.period + ZERO_DELAY_DRIVE
            else:
                source = taken.get(frame.arrival - frame.delay)
                if source is None:
                    continue
                first = frame.start + RELEASE_DRIVE
            if self.release_held(first - DECISION_LEAD):
                self.held.append((first - DECISION_LEAD, source.index))
                continue
            for cavity in range(CAVITIES):
                beats.append(DriveBeat(first + cavity, cavity, source.turn, source.gap,
                                       source.drive[cavity], source.index))
        beats.sort(key=lambda beat: beat.cycle)
        for earlier, later in zip(beats, beats[1:]):
            assert later.cycle > earlier.cycle, f"drive beats meet in cycle {later.cycle}"
        return beats

    def run(self, beats, ops):
        frames, self.errors = receive(beats, self.lanes, self.ready_cycle)

        # Frames go first where a frame and a request fall in one cycle, so an
        # apply needs a lane start strictly after its service.
        events = [(frame.start, 0, index) for index, frame in enumerate(frames)]
        events += [(op.cycle + SERVE_LATENCY, 1, index) for index, op in enumerate(ops)]
        events.sort()

        results = [None] * len(ops)
        for cycle, kind, index in events:
            if kind == 0:
                self.process_frame(frames[index])
            else:
                results[index] = self.serve(ops[index], cycle)

        drive = self.drive_beats(frames)
        return Run(frames, self.errors, results, drive, self.applies, self.clears,
                   self.saturations, self.held)


def frame_beats(first, samples, turn=0, gap=0, offsets=(0, 1, 2, 3)):
    return [Beat(first + offset, cavity, turn, gap, samples[cavity])
            for cavity, offset in enumerate(offsets)]
