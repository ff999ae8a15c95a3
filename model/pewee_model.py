"""Bit-exact reference model of Pewee-WFR at its ports.

Ring requests are applied in the order the core carries them out and pixel
pairs in stream order, so cycle timing is left to the testbench.
"""

LINES = 80
PAIRS = 40
WIDTH = 80
SUBAPERTURES = 100
MAX_PAIRS = 72
ACTUATORS = 112

MATRIX_END = 0x4000
BACKGROUND = 0x4000
BACKGROUND_WORDS = 1600
STATE = 0x5000
STATE_WORDS = 256
ID_VALUE = 0x50574652

REG_ID = 0x6000
REG_STATUS = 0x6001
REG_THRESHOLD = 0x6002
REG_SHIFT = 0x6003
REG_LEAK = 0x6004
REG_GAIN = 0x6005
REG_CLAMP_HI = 0x6006
REG_CLAMP_LO = 0x6007
REG_TT_LEAK = 0x6008
REG_TT_GAIN = 0x6009
REG_TT_CLAMP_HI = 0x600A
REG_TT_CLAMP_LO = 0x600B
REG_TT_RECIP = 0x600C
REG_COMMIT = 0x600D
REG_VALID = 0x6010

STATE_INTEGRATOR = 128
STATE_TIP = 240
STATE_TILT = 241

STATUS_OVERFLOW = 1
STATUS_CUT = 2
STATUS_OVERRUN = 4
STATUS_CLAMPED = 8

# writable registers: mask and reset value
REGISTERS = {
    REG_THRESHOLD: (0xFFF, 0),
    REG_SHIFT: (0x1F, 0),
    REG_LEAK: (0xFFFF, 0),
    REG_GAIN: (0xFFFF, 0),
    REG_CLAMP_HI: (0xFFFFFF, 0x7FFFFF),
    REG_CLAMP_LO: (0xFFFFFF, 0x800000),
    REG_TT_LEAK: (0xFFFF, 0),
    REG_TT_GAIN: (0xFFFF, 0),
    REG_TT_CLAMP_HI: (0xFFFFFF, 0x7FFFFF),
    REG_TT_CLAMP_LO: (0xFFFFFF, 0x800000),
    REG_TT_RECIP: (0xFFFF, 0),
    REG_VALID: (0xFFFFFFFF, 0),
    REG_VALID + 1: (0xFFFFFFFF, 0),
    REG_VALID + 2: (0xFFFFFFFF, 0),
    REG_VALID + 3: (0xF, 0),
}


class UnknownWord(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def round_shift(value, n):
    return (value + (1 << (n - 1))) >> n


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def clamp(value, low, high):
    if value > high:
        return high
    if value < low:
        return low
    return value


def slope(moment, intensity):
    if intensity == 0:
        return 0
    return trunc_div(128 * moment, intensity)


def integrate(leak, state, gain, error, low, high):
    """New state, and whether the clamp gave a bound rather than the sum."""
    total = round_shift(leak * state, 15) + round_shift(gain * error, 15)
    return clamp(total, low, high), total > high or total < low


def command(state):
    return sat(round_shift(state, 10), 14)


def map_positions(words):
    bits = words[0] | words[1] << 32 | words[2] << 64 | (words[3] & 0xF) << 96
    return [q for q in range(SUBAPERTURES) if bits >> q & 1]


def map_words(positions):
    bits = 0
    for q in positions:
        bits |= 1 << q
    return [(bits >> (32 * n)) & 0xFFFFFFFF for n in range(4)]


class Frame:
    def __init__(self, committed, dropped=()):
        self.valid = set(map_positions(committed[:4]))
        self.recip = committed[4]
        self.dropped = set(dropped)
        self.overrun = False
        self.line = 0
        self.pair = 0
        self.sums = [[0, 0, 0] for _ in range(SUBAPERTURES)]
        self.partial = [0] * ACTUATORS
        self.total_x = 0
        self.total_y = 0
        self.pairs = 0
        self.slopes = []


class Pewee:
    """Core state: registers, status and the three memories.

    Memory words that were never written hold None, and the model raises
    UnknownWord when a frame would use one. The timing of OVERRUN is left
    open, so the rows that the core drops are named beforehand in
    next_dropped and taken by the next frame at its start.
    """

    def __init__(self):
        self.matrix = {}
        self.background = [None] * (WIDTH * LINES)
        self.state = [None] * STATE_WORDS
        self.outputs = []
        self.next_dropped = set()
        self.core_reset()

    def core_reset(self):
        self.registers = {address: reset for address, (mask, reset) in REGISTERS.items()}
        self.committed = [0] * 5
        self.sticky = 0
        self.frames_issued = 0
        self.frame = None
        # states read as 0 until the first whole walk and the first tip-tilt update
        self.fresh_walk = True
        self.fresh_tip_tilt = True

    def register(self, address, bits=None):
        value = self.registers[address]
        return signed(value, bits) if bits else value

    def valid_words(self):
        return [self.registers[REG_VALID + n] for n in range(4)]

    def commit(self):
        self.committed = self.valid_words() + [self.registers[REG_TT_RECIP]]

    # ring access

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address < MATRIX_END:
            actuator = address & 127
            pair = address >> 7
            if actuator < ACTUATORS and pair < MAX_PAIRS:
                self.matrix[(actuator, pair)] = data
        elif BACKGROUND <= address < BACKGROUND + BACKGROUND_WORDS:
            base = 4 * (address - BACKGROUND)
            for i in range(4):
                self.background[base + i] = (data >> (8 * i)) & 0xFF
        elif STATE <= address < STATE + STATE_WORDS:
            self.state[address - STATE] = data
        elif address in REGISTERS:
            self.registers[address] = data & REGISTERS[address][0]
        elif address == REG_COMMIT:
            self.commit()

    def peek(self, address):
        """Read without side effects; None for a word never written."""
        if address < MATRIX_END:
            actuator = address & 127
            pair = address >> 7
            if actuator < ACTUATORS and pair < MAX_PAIRS:
                return self.matrix.get((actuator, pair))
            return 0
        if BACKGROUND <= address < BACKGROUND + BACKGROUND_WORDS:
            base = 4 * (address - BACKGROUND)
            parts = self.background[base:base + 4]
            if None in parts:
                return None
            return sum(part << (8 * i) for i, part in enumerate(parts))
        if STATE <= address < STATE + STATE_WORDS:
            return self.state[address - STATE]
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return self.sticky | (self.frames_issued & 0xFF) << 8
        if address in REGISTERS:
            return self.registers[address]
        return 0

    def read(self, address):
        value = self.peek(address)
        if address == REG_STATUS:
            self.sticky = 0
        return value

    # pixel stream

    def pair(self, sof, sol, data):
        if sof:
            if self.frame is not None:
                self.sticky |= STATUS_CUT
                self.end_frame(cut=True)
            self.frame = Frame(self.committed, self.next_dropped)
            self.next_dropped = set()
        elif self.frame is None:
            return
        elif sol:
            self.frame.line += 1
            self.frame.pair = 0
        else:
            self.frame.pair += 1

        frame = self.frame
        if frame.line >= LINES or frame.pair >= PAIRS:
            return
        for half in range(2):
            x = 2 * frame.pair + half
            self.accumulate(frame, x, frame.line, (data >> (12 * half)) & 0xFFF)

        if frame.pair == PAIRS - 1 and frame.line % 8 == 7:
            self.complete_row(frame, frame.line // 8)
            if frame.line == LINES - 1:
                self.end_frame()

    def accumulate(self, frame, x, y, pixel):
        q = 10 * (y // 8) + x // 8
        if q not in frame.valid:
            return
        background = self.background[WIDTH * y + x]
        if background is None:
            raise UnknownWord("background byte of pixel (%d, %d)" % (x, y))
        weight = max(pixel - background - self.registers[REG_THRESHOLD], 0)
        sums = frame.sums[q]
        sums[0] += weight
        sums[1] += weight * (2 * (x % 8) - 7)
        sums[2] += weight * (2 * (y % 8) - 7)

    def complete_row(self, frame, row):
        if row in frame.dropped:
            self.sticky |= STATUS_OVERRUN
            frame.overrun = True
            return
        for column in range(10):
            q = 10 * row + column
            if q not in frame.valid:
                continue
            k = frame.pairs
            if k >= MAX_PAIRS:
                self.sticky |= STATUS_OVERFLOW
                continue
            intensity, moment_x, moment_y = frame.sums[q]
            assert intensity < 1 << 18 and abs(moment_x) < 1 << 21 and abs(moment_y) < 1 << 21
            reference = self.state[q]
            if reference is None:
                raise UnknownWord("reference slope of position %d" % q)
            slope_x = sat(sat(slope(moment_x, intensity), 12) - signed(reference, 12), 12)
            slope_y = sat(sat(slope(moment_y, intensity), 12) - signed(reference >> 16, 12), 12)
            for actuator in range(ACTUATORS):
                word = self.matrix.get((actuator, k))
                if word is None:
                    raise UnknownWord("matrix word a=%d k=%d" % (actuator, k))
                frame.partial[actuator] += signed(word, 16) * slope_x + signed(word >> 16, 16) * slope_y
            frame.total_x += slope_x
            frame.total_y += slope_y
            frame.pairs += 1
            frame.slopes.append((q, slope_x, slope_y))

    def state_value(self, word, fresh=False):
        if fresh:
            return 0
        value = self.state[word]
        if value is None:
            raise UnknownWord("state word %d" % word)
        return signed(value, 24)

    def store_state(self, word, value):
        self.state[word] = value & 0xFFFFFFFF

    def end_frame(self, cut=False):
        frame = self.frame
        self.frame = None

        tip_tilt = []
        for word, total in ((STATE_TIP, frame.total_x), (STATE_TILT, frame.total_y)):
            mean = sat(round_shift(total * frame.recip, 16), 24)
            leak = self.register(REG_TT_LEAK)
            new, _ = integrate(leak, self.state_value(word, self.fresh_tip_tilt) if leak else 0,
                               self.register(REG_TT_GAIN, 16), mean,
                               self.register(REG_TT_CLAMP_LO, 24), self.register(REG_TT_CLAMP_HI, 24))
            self.store_state(word, new)
            tip_tilt.append(command(new))
        self.fresh_tip_tilt = False

        commands = []
        shift = self.register(REG_SHIFT)
        for actuator in range(ACTUATORS):
            word = STATE_INTEGRATOR + actuator
            error = sat(frame.partial[actuator] >> shift, 24)
            leak = self.register(REG_LEAK)
            new, clamped = integrate(leak, self.state_value(word, self.fresh_walk) if leak else 0,
                                     self.register(REG_GAIN, 16), error,
                                     self.register(REG_CLAMP_LO, 24), self.register(REG_CLAMP_HI, 24))
            if clamped:
                self.sticky |= STATUS_CLAMPED
            self.store_state(word, new)
            commands.append(command(new))
        self.fresh_walk = False

        self.frames_issued += 1
        self.outputs.append({"tip": tip_tilt[0], "tilt": tip_tilt[1], "commands": commands,
                             "pairs": frame.pairs, "slopes": frame.slopes, "cut": cut,
                             "overrun": frame.overrun})
