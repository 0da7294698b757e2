# Reference model self-test

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import pdaf_model as model

failures = 0
checks = 0


def check(name, got, want):
    global failures, checks
    checks += 1
    if got == want:
        print("ok   %s" % name)
    else:
        failures += 1
        print("FAIL %s: got %r, want %r" % (name, got, want))


def check_raises(name, action):
    global failures, checks
    checks += 1
    try:
        action()
    except model.UndeterminedCase as error:
        print("ok   %s (%s)" % (name, error))
        return
    failures += 1
    print("FAIL %s: no UndeterminedCase raised" % name)


print("rounding and saturation")
check("5/2 rounds to 2", model.round_half_even(5, 2), 2)
check("7/2 rounds to 4", model.round_half_even(7, 2), 4)
check("-5/2 rounds to -2", model.round_half_even(-5, 2), -2)
check("-7/2 rounds to -4", model.round_half_even(-7, 2), -4)
check("2/3 rounds to 1", model.round_half_even(2, 3), 1)
check("5/-2 rounds to -2", model.round_half_even(5, -2), -2)
check("2^23 saturates", model.saturate(1 << 23), (0x7FFFFF, True))
check("-2^23 holds", model.saturate(-(1 << 23)), (-(1 << 23), False))
check("-2^23-1 saturates", model.saturate(-(1 << 23) - 1), (-(1 << 23), True))

print("Q14 products and quotients")
check("1.0 * 1.0", model.multiply(16384, 16384), (16384, False))
check("1 lsb * 0.5 ties to 0", model.multiply(1, 8192), (0, False))
check("3 lsb * 0.5 ties to 2", model.multiply(3, 8192), (2, False))
check("-3 lsb * 0.5 ties to -2", model.multiply(-3, 8192), (-2, False))
check("511.99 squared saturates", model.multiply(0x7FFFFF, 0x7FFFFF), (0x7FFFFF, True))
check("1/3 in lsb", model.divide(1, 3), (5461, False))
check("-1/3 in lsb", model.divide(-1, 3), (-5461, False))
check("1 lsb / 2.0 ties to 0", model.divide(1, 32768), (0, False))
check("3 lsb / 2.0 ties to 2", model.divide(3, 32768), (2, False))
check("511.99 / 1 lsb saturates", model.divide(0x7FFFFF, 1), (0x7FFFFF, True))

print("descriptor and result words")
desc = model.Descriptor(subject=3, init=1, x0=203, y0=0xABC, width=64, height=8, sbase=-16, passes=2)
check("descriptor encode", desc.encode(), 0xF839F578CBB)
check("descriptor decode", model.decode_descriptor(0xF839F578CBB), desc)
check("result encode", model.encode_result(27362, 5406, 3, 17, 0x10), 0x108B00151E006AE2)
check("negative defocus", model.encode_result(-1, -2, 0, 0, 0), 0x0000FFFFFEFFFFFF)

print("descriptor checks")
base = dict(subject=0, init=0, x0=8, y0=0, width=64, height=8, sbase=-8, passes=1)
check("x0=8 sbase=-8 accepted", model.is_rejected(model.Descriptor(**base)), False)
check("x0=0 sbase=-8 rejected", model.is_rejected(model.Descriptor(**dict(base, x0=0))), True)
check("sbase=-40 accepted", model.is_rejected(model.Descriptor(**dict(base, x0=40, sbase=-40))), False)
check("sbase=-41 rejected", model.is_rejected(model.Descriptor(**dict(base, x0=41, sbase=-41))), True)
check("last shift +40 accepted", model.is_rejected(model.Descriptor(**dict(base, sbase=33))), False)
check("last shift +41 rejected", model.is_rejected(model.Descriptor(**dict(base, sbase=34))), True)
check("right column 511 accepted", model.is_rejected(model.Descriptor(**dict(base, x0=441, sbase=0))), False)
check("right column 512 rejected", model.is_rejected(model.Descriptor(**dict(base, x0=442, sbase=0))), True)
check("left column 512 rejected", model.is_rejected(model.Descriptor(**dict(base, x0=452, sbase=-8))), True)

print("sums of absolute differences")
left = [0] * 512
left[8:12] = [10, 20, 30, 40]
right = [x & 0xFF for x in range(512)]
window = model.Descriptor(subject=0, init=0, x0=8, y0=0, width=4, height=1, sbase=-2, passes=1)
check("sums turn where right passes left", model.correlate(window, [(left, right)]), [70, 66, 62, 58, 54, 52, 50, 48])
check("two equal rows double", model.correlate(window, [(left, right)] * 2)[0], 140)

print("line fit")
check("d = 1/4 at sbase -4", model.line_fit([9, 5, 3, 4, 8, 10, 12, 14], -4), (-448, False, False))
check("d = -1/4", model.line_fit([20, 10, 30, 40, 50, 60, 70, 80], 0), (256 - 64, False, False))
check("d = 0.5 lsb ties to 0", model.line_fit([400, 300, 44, 299, 400, 500, 600, 700], -1), (256, False, False))
check("d = 1.5 lsb ties to 2", model.line_fit([400, 300, 44, 297, 400, 500, 600, 700], -1), (258, False, False))
check("d = -1.5 lsb ties to -2", model.line_fit([400, 297, 44, 300, 400, 500, 600, 700], -1), (254, False, False))
check("tie at the minimum is flat", model.line_fit([5, 3, 3, 9, 9, 9, 9, 9], 0), (256, False, True))
check("tie away from the minimum", model.line_fit([5, 3, 4, 3, 9, 9, 9, 9], 0), (256 + 64, False, False))
check("minimum at first", model.line_fit([1, 2, 3, 4, 5, 6, 7, 8], 5), (1280, True, False))
check("minimum at last", model.line_fit([8, 7, 6, 5, 4, 3, 2, 1], -3), (1024, True, False))
check("flat curve", model.line_fit([7] * 16, -8), (-2048, True, False))
check("fit across a pass boundary", model.line_fit([30, 20, 19, 18, 17, 16, 15, 14, 10, 12, 20, 30, 40, 50, 60, 70], -16),
      ((-16 + 8) * 256 + 64, False, False))

print("filter")
state = model.SubjectState()
saturated = model.filter_update(state, 32768, model.DEFAULT_PARAMS)
check("first update from reset", (state.d, state.v, state.p00, state.p01, state.p11, saturated),
      (27362, 5406, 13684, 2703, 13937, False))
state = model.SubjectState()
saturated = model.filter_update(state, 32768, model.Params(q_d=0x7FFFFF))
check("q_d at full scale saturates", (state.d, state.v, state.p00, state.p01, state.p11, saturated),
      (32768, 64, 0, 0, 16608, True))
state = model.SubjectState()
saturated = model.filter_update(state, 32768, model.Params(r=0x800000))
check("negative innovation variance", (state.d, state.v, state.p00, state.p01, state.p11, saturated),
      (0, 0, 82944, 16384, 16640, True))
state = model.SubjectState(d=27362, v=5406, p00=13684, p01=2703, p11=13937)
saturated = model.filter_update(state, -16384, model.Params(r=0xC000))
check("second update after r = 3.0", (state.d, state.v, state.p00, state.p01, state.p11, saturated),
      (12653, -4425, 20116, 9830, 10865, False))
state = model.SubjectState(d=5, v=6, p00=7, p01=8, p11=9)
model.filter_init(state, -65536, model.Params(p0_d=0x020000, p0_v=0x001000))
check("init", (state.d, state.v, state.p00, state.p01, state.p11), (-65536, 0, 0x020000, 0, 0x001000))

print("transaction model")


def row_beats(row, left_value, right_value):
    data = 0
    for c in range(4):
        data |= left_value << (16 * c) | right_value << (16 * c + 8)
    return [model.beat_command(row, col, data) for col in range(128)]


def desc_command(**fields):
    return (model.OP_DESC, model.Descriptor(**fields).encode())


window = dict(subject=2, init=1, x0=64, y0=5, width=8, height=1, sbase=-4, passes=1)
commands = row_beats(5, 9, 9)
commands += [desc_command(**window), (model.OP_SYNC, 1)]
commands += row_beats(21, 1, 1)
commands += [(model.OP_SYNC, 1), desc_command(**window), desc_command(**dict(window, x0=2)), (model.OP_END, 0)]
words = model.Model().play(commands)
check("flat band gives edge and init", words[0], model.encode_result(-65536, 0, 2, 0, 0x21))
check("overwritten row is evicted", words[1], model.encode_result(0, 0, 2, 1, 0x08))
check("right column -2 is rejected", words[2], model.encode_result(0, 0, 2, 2, 0x04))

queued = dict(window, init=0, y0=20, height=2)
commands = row_beats(20, 3, 3) + [desc_command(**queued), (model.OP_SYNC, 0)]
commands += row_beats(21, 3, 3) + [desc_command(**queued), (model.OP_SYNC, 1)]
commands += row_beats(37, 3, 3) + [(model.OP_END, 0)]
words = model.Model().play(commands)
check("own row readies a queued window", words[0], model.encode_result(-54724, -10812, 2, 0, 0x01))
queued = dict(window, init=0, y0=22, height=2)
commands = row_beats(22, 3, 3) + [desc_command(**queued), (model.OP_SYNC, 0)]
commands += row_beats(39, 3, 3) + [(model.OP_END, 0)]
check("later tag evicts a queued window", model.Model().play(commands)[0], model.encode_result(0, 0, 2, 0, 0x08))

racing = row_beats(5, 9, 9) + [desc_command(**window)] + row_beats(21, 1, 1) + [(model.OP_SYNC, 1), (model.OP_END, 0)]
check_raises("overwrite in the descriptor's own segment", lambda: model.Model().play(racing))
waiting = [desc_command(**window), (model.OP_SYNC, 1)] + row_beats(5, 9, 9) + [(model.OP_END, 0)]
check_raises("SYNC on a window whose row comes later", lambda: model.Model().play(waiting))
undrained = row_beats(5, 9, 9) + [desc_command(**window), (model.OP_APPLY, 0), (model.OP_END, 0)]
check_raises("APPLY without a draining SYNC", lambda: model.Model().play(undrained))

print("%d checks, %d failed" % (checks, failures))
print("MODEL TEST %s" % ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
