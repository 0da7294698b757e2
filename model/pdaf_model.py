# PDAF scheduler reference model

import dataclasses
import sys

STATE_BITS = 24
FRACTION_BITS = 14
ONE = 1 << FRACTION_BITS
SHIFT_FRACTION_BITS = 8
SUM_BITS = 20

NUM_SLOTS = 16
ROW_WORDS = 128
ROW_COLUMNS = 512
TAG_BITS = 12
SEQ_BITS = 5
SHIFT_LIMIT = 40
QUEUE_DEPTH = 16
ROB_DEPTH = 32

FLAG_EDGE = 0
FLAG_FLAT = 1
FLAG_REJECTED = 2
FLAG_EVICTED = 3
FLAG_SATURATED = 4
FLAG_INIT = 5

REG_CONTROL = 0x01
REG_STATUS = 0x02
PARAM_REGISTERS = {0x04: "q_d", 0x05: "q_v", 0x06: "r", 0x07: "p0_d", 0x08: "p0_v"}

OP_END = 0x00
OP_BEAT = 0x01
OP_DESC = 0x02
OP_RING_WRITE = 0x03
OP_APPLY = 0x04
OP_EXPECT = 0x05
OP_SYNC = 0x06
OP_MARK = 0x07


class UndeterminedCase(Exception):
    pass


# fixed-point arithmetic

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_half_even(numerator, denominator):
    if denominator == 0:
        raise ZeroDivisionError("round_half_even by zero")
    if denominator < 0:
        numerator = -numerator
        denominator = -denominator
    quotient, remainder = divmod(numerator, denominator)
    twice = 2 * remainder
    if twice > denominator or (twice == denominator and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits=STATE_BITS):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def multiply(a, b):
    return saturate(round_half_even(a * b, ONE))


def divide(a, b):
    return saturate(round_half_even(a * ONE, b))


# parameter set

@dataclasses.dataclass(frozen=True)
class Params:
    q_d: int = 0x000400
    q_v: int = 0x000100
    r: int = 0x004000
    p0_d: int = 0x010000
    p0_v: int = 0x004000

    def signed(self, name):
        return to_signed(getattr(self, name), STATE_BITS)


DEFAULT_PARAMS = Params()


# descriptor

@dataclasses.dataclass(frozen=True)
class Descriptor:
    subject: int
    init: int
    x0: int
    y0: int
    width: int
    height: int
    sbase: int
    passes: int

    @property
    def hypotheses(self):
        return 8 * self.passes

    def rows(self):
        return [(self.y0 + i) % (1 << TAG_BITS) for i in range(self.height)]

    def encode(self):
        assert self.width % 4 == 0 and 4 <= self.width <= 256
        assert 1 <= self.height <= 16 and 1 <= self.passes <= 4
        word = self.subject & 7
        word |= (self.init & 1) << 3
        word |= (self.x0 & 0x1FF) << 4
        word |= (self.y0 & 0xFFF) << 13
        word |= ((self.width // 4 - 1) & 0x3F) << 25
        word |= ((self.height - 1) & 0xF) << 31
        word |= (self.sbase & 0xFF) << 35
        word |= ((self.passes - 1) & 3) << 43
        return word


def decode_descriptor(word):
    return Descriptor(
        subject=word & 7,
        init=(word >> 3) & 1,
        x0=(word >> 4) & 0x1FF,
        y0=(word >> 13) & 0xFFF,
        width=4 * (((word >> 25) & 0x3F) + 1),
        height=((word >> 31) & 0xF) + 1,
        sbase=to_signed((word >> 35) & 0xFF, 8),
        passes=((word >> 43) & 3) + 1,
    )


def is_rejected(desc):
    last_column = desc.x0 + desc.width - 1
    last_shift = desc.sbase + desc.hypotheses - 1
    if last_column > ROW_COLUMNS - 1:
        return True
    if desc.x0 + desc.sbase < 0:
        return True
    if last_column + last_shift > ROW_COLUMNS - 1:
        return True
    if desc.sbase < -SHIFT_LIMIT or last_shift > SHIFT_LIMIT:
        return True
    return False


# correlation and line fit

def correlate(desc, rows):
    # rows: one (left, right) pair of 512 samples for each window row
    sums = []
    for k in range(desc.hypotheses):
        shift = desc.sbase + k
        total = 0
        for left, right in rows:
            for x in range(desc.x0, desc.x0 + desc.width):
                assert 0 <= x + shift < ROW_COLUMNS
                total += abs(left[x] - right[x + shift])
        assert total < (1 << SUM_BITS)
        sums.append(total)
    return sums


def line_fit(curve, sbase):
    """Return (shift in Q8, edge, flat) for one correlation curve."""
    minimum = min(curve)
    m = curve.index(minimum)
    base = (sbase + m) << SHIFT_FRACTION_BITS
    if m == 0 or m == len(curve) - 1:
        return base, True, False
    a = curve[m - 1]
    b = curve[m]
    c = curve[m + 1]
    peak = max(a, c)
    # The lowest index wins a tie, so a > b always. A right neighbour equal to
    # the minimum leaves the curve flat there.
    if min(a, c) == b:
        return base, False, True
    fraction = round_half_even((a - c) << SHIFT_FRACTION_BITS, 2 * (peak - b))
    return base + fraction, False, False


# two-state filter

@dataclasses.dataclass
class SubjectState:
    d: int = 0
    v: int = 0
    p00: int = DEFAULT_PARAMS.p0_d
    p01: int = 0
    p11: int = DEFAULT_PARAMS.p0_v


def measurement_from_shift(shift_q8):
    return to_signed(shift_q8, 16) << (FRACTION_BITS - SHIFT_FRACTION_BITS)


def filter_init(state, z, params):
    state.d = z
    state.v = 0
    state.p00 = params.signed("p0_d")
    state.p01 = 0
    state.p11 = params.signed("p0_v")
    return False


def filter_update(state, z, params):
    """Predict and update one subject in place; return the saturated flag."""
    flags = []

    def sat(value):
        result, hit = saturate(value)
        flags.append(hit)
        return result

    def mul(a, b):
        result, hit = multiply(a, b)
        flags.append(hit)
        return result

    def div(a, b):
        result, hit = divide(a, b)
        flags.append(hit)
        return result

    # predict
    d_pred = sat(state.d + state.v)
    p00_pred = sat(state.p00 + 2 * state.p01 + state.p11 + params.signed("q_d"))
    p01_pred = sat(state.p01 + state.p11)
    p11_pred = sat(state.p11 + params.signed("q_v"))

    # gains
    s = sat(p00_pred + params.signed("r"))
    if s <= 0:
        k0 = 0
        k1 = 0
        flags.append(True)
    else:
        k0 = div(p00_pred, s)
        k1 = div(p01_pred, s)

    # update
    y = sat(z - d_pred)
    state.d = sat(d_pred + mul(k0, y))
    state.v = sat(state.v + mul(k1, y))
    state.p00 = sat(p00_pred - mul(k0, p00_pred))
    state.p01 = sat(p01_pred - mul(k0, p01_pred))
    state.p11 = sat(p11_pred - mul(k1, p01_pred))
    return any(flags)


# result word

def encode_result(defocus, velocity, subject, seq, flags):
    word = defocus & 0xFFFFFF
    word |= (velocity & 0xFFFFFF) << 24
    word |= (subject & 7) << 48
    word |= (seq & 0x1F) << 51
    word |= (flags & 0xFF) << 56
    return word


def decode_result(word):
    return {
        "defocus": to_signed(word, 24),
        "velocity": to_signed(word >> 24, 24),
        "subject": (word >> 48) & 7,
        "seq": (word >> 51) & 0x1F,
        "flags": (word >> 56) & 0xFF,
    }


def flag_names(flags):
    names = ["edge", "flat", "rejected", "evicted", "saturated", "init"]
    return [name for bit, name in enumerate(names) if flags >> bit & 1]


# case file commands

def beat_command(row, col, data):
    return (OP_BEAT, (row & 0xFFF) << 80 | (col & 0x7F) << 64 | (data & (2**64 - 1)))


def pack_beat(left, right, col):
    data = 0
    for c in range(4):
        x = 4 * col + c
        data |= (left[x] & 0xFF) << (16 * c)
        data |= (right[x] & 0xFF) << (16 * c + 8)
    return data


def format_command(opcode, operand):
    return "%02x%024x" % (opcode, operand)


def parse_case(lines):
    commands = []
    for number, raw in enumerate(lines, 1):
        text = raw.strip()
        if not text or text.startswith("//"):
            continue
        if len(text) != 26:
            raise ValueError("line %d: expected 26 hex digits" % number)
        value = int(text, 16)
        commands.append((value >> 96, value & (2**96 - 1)))
    return commands


# transaction model

class Slot:
    def __init__(self):
        self.valid = False
        self.tag = 0
        self.complete = False
        self.left = [0] * ROW_COLUMNS
        self.right = [0] * ROW_COLUMNS
        self.commit_segment = -1


class Window:
    def __init__(self, index, desc, params, segment):
        self.index = index
        self.seq = index % (1 << SEQ_BITS)
        self.desc = desc
        self.params = params
        self.segment = segment
        self.state = "waiting"
        self.curve = None


def newer(tag, than):
    distance = (tag - than) % (1 << TAG_BITS)
    return 1 <= distance <= (1 << (TAG_BITS - 1)) - 1


class Model:
    """Plays a case in file order and gives one result word per descriptor.

    The hardware runs the phase and descriptor streams concurrently, so a
    case is only meaningful when its outcome does not depend on their
    interleaving between two barriers. The model raises UndeterminedCase
    for every construct that would make it depend on it.
    """

    def __init__(self, params=DEFAULT_PARAMS):
        self.shadow = dict(dataclasses.asdict(params))
        self.active = params
        self.subjects = [self._reset_subject(params) for _ in range(8)]
        self.slots = [Slot() for _ in range(NUM_SLOTS)]
        self.current = None
        self.expected_col = 0
        self.windows = []
        self.segment = 0
        self.pin_blocks = []
        self.last_sync_count = 0
        self.descs_since_sync = 0
        self.expects = []
        self.ended = False

    @staticmethod
    def _reset_subject(params):
        return SubjectState(p00=params.signed("p0_d"), p11=params.signed("p0_v"))

    # band writer

    def beat(self, row, col, data):
        slot_index = row % NUM_SLOTS
        if col == 0:
            if self.current is not None:
                raise UndeterminedCase("row %d abandoned before word 127" % self.current[1])
            self._commit(slot_index, row)
            self._write(slot_index, 0, data)
            self.current = (slot_index, row)
            self.expected_col = 1
            return
        if self.current is None or self.current[1] != row or col != self.expected_col:
            raise UndeterminedCase("beat row %d col %d is dropped by the writer" % (row, col))
        self._write(slot_index, col, data)
        self.expected_col += 1
        if col == ROW_WORDS - 1:
            self.slots[slot_index].complete = True
            self.current = None
            self._row_done()

    def _write(self, slot_index, col, data):
        slot = self.slots[slot_index]
        for c in range(4):
            x = 4 * col + c
            slot.left[x] = (data >> (16 * c)) & 0xFF
            slot.right[x] = (data >> (16 * c + 8)) & 0xFF

    def _commit(self, slot_index, row):
        slot = self.slots[slot_index]
        if slot.valid and not newer(row, slot.tag):
            raise UndeterminedCase("row %d does not advance slot %d (tag %d)" % (row, slot_index, slot.tag))
        for window in self.windows:
            needed = [tag for tag in window.desc.rows() if tag % NUM_SLOTS == slot_index]
            if not needed:
                continue
            if window.state == "waiting":
                if newer(row, needed[0]):
                    window.state = "evicted"
            elif window.state == "ready" and window.index >= self.last_sync_count:
                if self.segment <= window.segment:
                    raise UndeterminedCase(
                        "row %d overwrites a row of descriptor %d in the segment it was sent in" % (row, window.index))
                self.pin_blocks.append(window.index)
        slot.valid = True
        slot.tag = row
        slot.complete = False
        slot.commit_segment = self.segment

    def _resident(self, row):
        slot = self.slots[row % NUM_SLOTS]
        return slot.valid and slot.tag == row and slot.complete

    def _row_done(self):
        for window in self.windows:
            if window.state == "waiting" and all(self._resident(row) for row in window.desc.rows()):
                self._make_ready(window)

    def _make_ready(self, window):
        rows = []
        for row in window.desc.rows():
            slot = self.slots[row % NUM_SLOTS]
            rows.append((slot.left, slot.right))
        window.curve = correlate(window.desc, rows)
        window.state = "ready"

    # descriptors

    def descriptor(self, word):
        desc = decode_descriptor(word)
        window = Window(len(self.windows), desc, self.active, self.segment)
        self.windows.append(window)
        self.descs_since_sync += 1
        if is_rejected(desc):
            window.state = "rejected"
            return window
        for row in desc.rows():
            slot = self.slots[row % NUM_SLOTS]
            if slot.valid and newer(slot.tag, row):
                if slot.commit_segment >= self.segment:
                    raise UndeterminedCase(
                        "descriptor %d: row %d is overwritten in the segment the descriptor is sent in"
                        % (window.index, row))
                if self.pin_blocks:
                    raise UndeterminedCase(
                        "descriptor %d: eviction at acceptance while the writer may still wait on a pin"
                        % window.index)
                window.state = "evicted"
                return window
        if all(self._resident(row) for row in desc.rows()):
            self._make_ready(window)
        return window

    # barriers

    def sync(self, count):
        if self.current is not None:
            raise UndeterminedCase("SYNC inside row %d" % self.current[1])
        if count > len(self.windows):
            raise UndeterminedCase("SYNC waits for %d results but only %d descriptors precede it"
                                   % (count, len(self.windows)))
        for window in self.windows[:count]:
            if window.state == "waiting":
                raise UndeterminedCase("SYNC %d: descriptor %d waits for rows that come later" % (count, window.index))
        waiting = [w for w in self.windows if w.state == "waiting"]
        if waiting:
            oldest = waiting[0].index
            if len(self.windows) - oldest > ROB_DEPTH:
                raise UndeterminedCase("SYNC %d: more than %d descriptors outstanding behind descriptor %d"
                                       % (count, ROB_DEPTH, oldest))
            if len(waiting) > QUEUE_DEPTH:
                raise UndeterminedCase("SYNC %d: more than %d windows wait in the queue" % (count, QUEUE_DEPTH))
        self.last_sync_count = max(self.last_sync_count, count)
        self.pin_blocks = [index for index in self.pin_blocks if index >= self.last_sync_count]
        self.segment += 1
        self.descs_since_sync = 0

    def ring_write(self, register, value):
        if register == REG_CONTROL and value & 1:
            raise UndeterminedCase("write CONTROL through APPLY so that the reader waits for it")
        if register in PARAM_REGISTERS:
            self.shadow[PARAM_REGISTERS[register]] = value & 0xFFFFFF

    def apply(self):
        drained = self.descs_since_sync == 0 and self.last_sync_count == len(self.windows)
        if not drained:
            raise UndeterminedCase("APPLY must follow a SYNC that waits for every earlier result")
        self.active = Params(**self.shadow)

    def end(self):
        if self.current is not None:
            raise UndeterminedCase("case ends inside row %d" % self.current[1])
        for window in self.windows:
            if window.state == "waiting":
                raise UndeterminedCase("descriptor %d never becomes ready" % window.index)
        self.ended = True

    # results

    def results(self):
        words = []
        subjects = [dataclasses.replace(state) for state in self.subjects]
        for window in self.windows:
            desc = window.desc
            if window.state == "waiting":
                raise UndeterminedCase("descriptor %d has no outcome yet" % window.index)
            if window.state in ("rejected", "evicted"):
                flag = FLAG_REJECTED if window.state == "rejected" else FLAG_EVICTED
                words.append(encode_result(0, 0, desc.subject, window.seq, 1 << flag))
                continue
            shift, edge, flat = line_fit(window.curve, desc.sbase)
            z = measurement_from_shift(shift)
            state = subjects[desc.subject]
            flags = (edge << FLAG_EDGE) | (flat << FLAG_FLAT)
            if desc.init:
                filter_init(state, z, window.params)
                flags |= 1 << FLAG_INIT
            elif filter_update(state, z, window.params):
                flags |= 1 << FLAG_SATURATED
            words.append(encode_result(state.d, state.v, desc.subject, window.seq, flags))
        return words

    def play(self, commands):
        for opcode, operand in commands:
            if self.ended:
                raise UndeterminedCase("command after END")
            if opcode == OP_BEAT:
                self.beat((operand >> 80) & 0xFFF, (operand >> 64) & 0x7F, operand & (2**64 - 1))
            elif opcode == OP_DESC:
                self.descriptor(operand & (2**64 - 1))
            elif opcode == OP_RING_WRITE:
                self.ring_write((operand >> 32) & 0xFF, operand & 0xFFFFFFFF)
            elif opcode == OP_APPLY:
                self.apply()
            elif opcode == OP_EXPECT:
                self.expects.append(operand & (2**64 - 1))
            elif opcode == OP_SYNC:
                self.sync(operand & 0xFFFF)
            elif opcode == OP_MARK:
                pass
            elif opcode == OP_END:
                self.end()
            else:
                raise ValueError("unknown opcode %02x" % opcode)
        if not self.ended:
            raise UndeterminedCase("case has no END")
        return self.results()


def check_case(path):
    with open(path) as handle:
        commands = parse_case(handle.readlines())
    model = Model()
    words = model.play(commands)
    mismatches = 0
    if len(words) != len(model.expects):
        print("%s: %d descriptors but %d EXPECT lines" % (path, len(words), len(model.expects)))
        mismatches += 1
    for index, (got, want) in enumerate(zip(words, model.expects)):
        if got != want:
            print("%s: result %d model %016x file %016x" % (path, index, got, want))
            mismatches += 1
    return mismatches


if __name__ == "__main__":
    failures = 0
    for case_path in sys.argv[1:]:
        failed = check_case(case_path) != 0
        failures += failed
        print("%s %s" % ("FAIL" if failed else "ok  ", case_path))
    sys.exit(1 if failures else 0)
