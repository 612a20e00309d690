import sys

import cfb_model as m
import gen_cases as gen

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(name)
        print(f"FAIL {name}: got {got}, expected {expected}")


def turn_frames(first, samples_by_n, spacing=208, turn_every=32):
    beats = []
    for index, samples in enumerate(samples_by_n):
        n = index % turn_every
        beats += m.frame_beats(first + spacing * index, samples, int(n == 0))
    return beats


def error_names(errors):
    names = {m.ORDER: "ORDER", m.SPREAD: "SPREAD", m.OVERRUN: "OVERRUN",
             m.TURN: "TURN", m.MISMATCH: "MISMATCH"}
    return [(cycle, names[bit]) for cycle, bit in errors]


ZERO = [0, 0, 0, 0]

# TWIDDLE TABLE
check("T[0]", m.TWIDDLE[0], (16384, 0))
check("T[1]", m.TWIDDLE[1], (16069, 3196))
check("T[4]", m.TWIDDLE[4], (11585, 11585))
check("T[8]", m.TWIDDLE[8], (0, 16384))
check("T[16]", m.TWIDDLE[16], (-16384, 0))
check("T[24]", m.TWIDDLE[24], (0, -16384))
check("T[31]", m.TWIDDLE[31], (16069, -3196))

# CMUL ROUNDING AND SATURATION
check("cmul +0.5 rounds up", m.cmul((1, 0), (8192, 0)), (1, 0))
check("cmul -0.5 rounds up", m.cmul((-1, 0), (8192, 0)), (0, 0))
check("cmul +1.5", m.cmul((3, 0), (8192, 0)), (2, 0))
check("cmul -1.5", m.cmul((-3, 0), (8192, 0)), (-1, 0))
check("cmul j*j", m.cmul((0, 100), (0, 16384)), (-100, 0))
check("cmul clamps low", m.cmul((131071, -131072), (-32768, -32768)), (-131072, 2))
check("cmul clamps high", m.cmul((131071, 0), (32767, 0)), (131071, 0))

# INTEGRATION
state, remod = m.update_bin((1000, -2000), (123456, -654321), (16384, 0), 0, 0, 0)
check("leak 0 keeps only d", state, (1000, -2000))
check("leak 0 output", remod, (0, -1))
state, remod = m.update_bin((1000, -2000), (800, -801), (0, 0), 3, 0, 5)
check("leak 3, shift floors", state, (800 - 100 + 1000, -801 + 101 - 2000))
check("wrap32 high", m.wrap32(2**31 + 5), -2**31 + 5)
check("wrap32 low", m.wrap32(-2**31 - 1), 2**31 - 1)
state, remod = m.update_bin((32767, -32768), (2**31 - 1, -2**31), (0, 0), 15, 0, 0)
check("leak 15 at the state limits", state, (2**31 - 1 - 65535 + 32767, -2**31 + 65536 - 32768))

# ONE BIN AT UNIT GAIN REPRODUCES ITS HARMONIC
# At leak 14 a state of A * 2^14 (centred on the rounding step) is a fixed point,
# so bin h returns the demodulated amplitude A and the drive is the probe sample.
model = m.CfbModel()
model.active = (0, 14, 0)
harmonic = {0: 3, 1: 7, 2: 16, 3: 31}
amplitude = 10000
for cavity, h in harmonic.items():
    model.coef[0][m.coef_index(cavity, h)] = m.join_iq(16384, 0)
    model.state[cavity][h] = (amplitude * 2**14 + 2**13, 2**13)
samples = [[m.join_iq(*m.cmul((amplitude, 0), m.TWIDDLE[(h * n) % 32])) for h in harmonic.values()]
           for n in range(32)]
run = model.run(turn_frames(100, samples), [])
check("harmonic frames", len(run.frames), 32)
check("harmonic drive equals probe", [beat.data for beat in run.drive],
      [word for frame in samples for word in frame])

# EXACT SUM AND 16-BIT CLAMP
# At n = 0 every bin of a cavity sees the same sample. The sample equals the
# leak term, so each state and y stay as preset.
model = m.CfbModel()
samples = []
for cavity, y in enumerate((1000, -1000, 255, -256)):
    state = (y * 2**14, -y * 2**14)
    samples.append(m.join_iq(state[0] >> 15, state[1] >> 15))
    for b in range(32):
        model.coef[0][m.coef_index(cavity, b)] = m.join_iq(32767, 0)
        model.state[cavity][b] = state
model.active = (0, 15, 0)
run = model.run(m.frame_beats(10, samples, 1), [])
check("sum before clamp", run.frames[0].sums,
      [(64000, -64000), (-64000, 64000), (16320, -16320), (-16384, 16384)])
check("sum clamped", [m.split_iq(word) for word in run.frames[0].drive],
      [(32767, -32768), (-32768, 32767), (16320, -16320), (-16384, 16384)])

# PROBE RECEIVER
frames, errors = m.receive(m.frame_beats(10, ZERO, 0) + [m.Beat(30, 2, 0, 0, 0)]
                           + m.frame_beats(300, ZERO, 1))
check("hunt ignores beats before the turn marker", (len(frames), errors), (1, []))

beats = m.frame_beats(100, ZERO, 1)
beats += [m.Beat(300, 2, 0, 0, 0)]                                   # outside a frame
beats += [m.Beat(400, 0, 0, 0, 0), m.Beat(401, 1, 0, 0, 0), m.Beat(402, 3, 0, 0, 0)]
beats += [m.Beat(600, 0, 0, 0, 0), m.Beat(601, 1, 0, 0, 0)]          # restart at 603
beats += m.frame_beats(603, ZERO)
frames, errors = m.receive(beats)
check("ORDER cases", error_names(errors), [(300, "ORDER"), (402, "ORDER"), (603, "ORDER")])
check("dropped frames count, restart takes n = 3", [(f.first, f.n, f.arrival) for f in frames],
      [(100, 0, 0), (603, 3, 3)])

beats = m.frame_beats(100, ZERO, 1)
beats += m.frame_beats(300, ZERO, 0, 0, (0, 5, 10, 15))
beats += m.frame_beats(500, ZERO, 0, 0, (0, 1, 2, 16))
beats += [m.Beat(700, 0, 0, 0, 0), m.Beat(701, 1, 0, 0, 0)]
frames, errors = m.receive(beats)
check("SPREAD at +16 and the late beat", error_names(errors),
      [(516, "SPREAD"), (516, "ORDER"), (716, "SPREAD")])
check("cavity 3 at +15 taken", [(f.first, f.start) for f in frames], [(100, 105), (300, 317)])

beats = m.frame_beats(100, ZERO, 1)
beats += m.frame_beats(140, ZERO)                                    # waits for the lanes
beats += m.frame_beats(180, ZERO)                                    # both buffers held
beats += m.frame_beats(440, ZERO)                                    # 100 ends at 299, 140 at 494
beats += m.frame_beats(600, ZERO)
frames, errors = m.receive(beats)
check("OVERRUN", error_names(errors), [(180, "OVERRUN")])
check("lane starts", [(f.first, f.start, f.n) for f in frames],
      [(100, 105, 0), (140, 300, 1), (440, 495, 3), (600, 690, 4)])

beats = m.frame_beats(100, ZERO, 1)
beats += m.frame_beats(300, ZERO, 1)
beats += [m.Beat(500 + c, c, int(c == 2), 0, 0) for c in range(4)]
beats += [m.Beat(700 + c, c, 0, int(c == 0), 0) for c in range(4)]
frames, errors = m.receive(beats)
check("TURN and MISMATCH", error_names(errors),
      [(303, "TURN"), (502, "MISMATCH"), (701, "MISMATCH"), (702, "MISMATCH"), (703, "MISMATCH")])
check("frames keep cavity 0 bits", [(f.n, f.turn, f.gap) for f in frames],
      [(0, 1, 0), (0, 1, 0), (1, 0, 0), (2, 0, 1)])

# DRIVE TIMING AT D = 0
run = m.CfbModel().run(turn_frames(100, [ZERO] * 3), [])
check("D = 0 drive cycles", [beat.cycle for beat in run.drive],
      [start + 195 + 9 + c for start in (105, 313, 521) for c in range(4)])
latency = [beat.cycle - frame.cycles[beat.cavity]
           for beat in run.drive for frame in run.frames if frame.index == beat.frame]
check("latency of compact frames", set(latency), {209})

# ALIGNMENT DELAY
def delay_run(changes, count):
    # frame k carries sample k, so a drive word names its frame
    samples = [[m.join_iq(k, 0)] * 4 for k in range(count)]
    model = m.CfbModel()
    model.active = (0, 14, 0)
    for b in range(32):
        model.coef[0][m.coef_index(0, b)] = m.join_iq(16384, 0)
    ops = []
    for cycle, delay in changes:
        ops += [m.ApbOp(cycle, True, m.REG_CONFIG, 0xE0 | (delay << 8)),
                m.ApbOp(cycle + 60, True, m.REG_APPLY, 1)]
    return model.run(turn_frames(1000, samples, turn_every=4), ops)


run = delay_run([(0, 2)], 6)
check("D = 2 from reset, empty slots", [beat.frame for beat in run.drive[::4]], [0, 1, 2, 3])
check("D = 2 release cycle", run.drive[0].cycle, run.frames[2].start + 19)
run = delay_run([(0, 2), (1000 + 208 * 5, 3)], 12)
check("D 2 to 3 repeats a frame", [beat.frame for beat in run.drive[::4]],
      [0, 1, 2, 3, 4, 5, 5, 6, 7, 8])
run = delay_run([(0, 3), (1000 + 208 * 5, 2), (1000 + 208 * 9, 0)], 16)
check("D 3 to 2 to 0 skips", [beat.frame for beat in run.drive[::4]],
      [0, 1, 2, 3, 4, 6, 7, 8, 9, 12, 13, 14, 15])

# A dropped frame at D = 32 keeps the index and the delay in step. Its own
# slot is empty, and the frame that it would have released never leaves.
samples = [[m.join_iq(k, 0)] * 4 for k in range(72)]
beats = turn_frames(1000, samples)
dropped = 1000 + 208 * 42
beats = [beat for beat in beats if not (beat.cycle >= dropped and beat.cycle < dropped + 4 and beat.cavity == 2)]
model = m.CfbModel()
model.active = (0, 14, 32)
run = model.run(beats, [])
check("drop at D = 32, ORDER only", error_names(run.errors), [(dropped + 3, "ORDER")])
check("drop at D = 32, indices", [f.n for f in run.frames if f.arrival in (41, 43)], [9, 11])
check("drop at D = 32, released frames", [beat.frame for beat in run.drive[::4]],
      [k for k in range(72 - 32) if k not in (10, 42)])
check("drop at D = 32, release cycles", [beat.cycle for beat in run.drive[::4]],
      [f.start + 19 for f in run.frames if f.arrival >= 32 and f.arrival != 42 + 32][:len(run.drive) // 4])

# APPLY TIMING AND REGISTERS
beats = turn_frames(1000, [ZERO] * 8, turn_every=4)
starts = [1005 + 208 * k for k in range(8)]
ops = [m.ApbOp(0, True, m.REG_CONFIG, 0x1 | (5 << 4) | (7 << 8)),
       m.ApbOp(starts[4] - 100, True, m.REG_APPLY, 1),                # served before frame 4
       m.ApbOp(starts[4] - 40, False, m.REG_STATUS),
       m.ApbOp(starts[4] + 40, False, m.REG_STATUS)]
run = m.CfbModel().run(beats, ops)
check("apply before the turn start", [(f.bank, f.leak, f.delay) for f in run.frames][3:5],
      [(0, 0, 0), (1, 5, 7)])
check("STATUS pending then active", [r.rdata for r in run.results[2:]],
      [m.APPLY_PENDING | m.CORE_READY, m.ACTIVE_BANK | m.CORE_READY | m.TURN])
ops[1] = m.ApbOp(starts[4] - 5, True, m.REG_APPLY, 1)                 # served after frame 4 starts
run = m.CfbModel().run(beats, ops[:2])
check("apply after the turn start", [f.bank for f in run.frames], [0, 0, 0, 0, 0, 0, 0, 0])
check("apply waits for the next marker", run.applies[0].effect, None)

model = m.CfbModel(lanes=3, ready_cycle=500)
ops = [m.ApbOp(0, True, m.REG_APPLY, 1),
       m.ApbOp(60, True, m.coef_address(1, 0, 0), 5),
       m.ApbOp(120, False, m.REG_STATUS),
       m.ApbOp(600, False, m.REG_ID),
       m.ApbOp(660, True, m.REG_CONFIG, 0xFFFFFFFF),
       m.ApbOp(720, False, m.REG_CONFIG),
       m.ApbOp(780, True, m.REG_CONFIG, 0x100),
       m.ApbOp(840, False, m.REG_CONFIG),
       m.ApbOp(900, True, m.REG_ID, 1),
       m.ApbOp(960, True, m.REG_STATUS, 1),
       m.ApbOp(1020, False, 0x014),
       m.ApbOp(1080, True, 0x3FC, 1),
       m.ApbOp(1140, True, m.coef_address(0, 3, 31), 7),
       m.ApbOp(1200, True, m.coef_address(1, 3, 31), 7),
       m.ApbOp(1260, False, m.coef_address(1, 3, 31)),
       m.ApbOp(1320, True, m.REG_APPLY, 1),
       m.ApbOp(1380, True, m.REG_APPLY, 1),
       m.ApbOp(1440, True, m.coef_address(1, 0, 1), 9),
       m.ApbOp(1500, False, m.REG_STATUS),
       m.ApbOp(1560, False, m.REG_APPLY)]
run = model.run([], ops)
check("register responses", [(r.pslverr, r.rdata) for r in run.results],
      [(1, 0), (1, 0), (0, 0),
       (0, 0x43464230), (0, 0), (0, 0x3FF1), (1, 0), (0, 0x3FF1),
       (1, 0), (1, 0), (1, 0), (1, 0),
       (1, 0), (0, 0), (0, 7),
       (0, 0), (1, 0), (1, 0), (0, m.APPLY_PENDING | m.CORE_READY), (0, 0)])

# REVISION B: ABORT-GAP HOLD
def gap_run(revision, gaps):
    # bins 0 to 3 of cavity 0 at unit gain from a large state, leak 2
    model = m.CfbModel(revision=revision)
    model.active = (0, 2, 0)
    for b in range(4):
        model.coef[0][m.coef_index(0, b)] = m.join_iq(16384, 0)
        model.state[0][b] = (5000 * 2**14, -3000 * 2**14)
    beats = []
    for index, gap in enumerate(gaps):
        samples = [m.join_iq(3000 * (index + 1), -2000 * index)] * 4
        if gap == "cavity 0":
            beats += [m.Beat(100 + 208 * index + c, c, int(index == 0), int(c == 0), samples[c]) for c in range(4)]
        elif gap == "cavities 1 to 3":
            beats += [m.Beat(100 + 208 * index + c, c, int(index == 0), int(c != 0), samples[c]) for c in range(4)]
        else:
            beats += m.frame_beats(100 + 208 * index, samples, int(index == 0), int(gap))
    return model, model.run(beats, [])


check("revision defaults to base", m.CfbModel().revision, m.BASE)
base_model, base = gap_run(m.BASE, [0, 1, 0])
held_model, held = gap_run(m.REVISION_B, [0, 1, 0])
check("gap frame drives from its updated state", held.frames[1].drive, base.frames[1].drive)
check("gap frame changes the next drive", held.frames[2].drive != base.frames[2].drive, True)
before_model, before = gap_run(m.REVISION_B, [0])
after_model, after = gap_run(m.REVISION_B, [0, 1])
check("gap frame leaves the state", after_model.state, before_model.state)
check("base stores the gap frame", gap_run(m.BASE, [0, 1])[0].state != before_model.state, True)
check("gap bit of cavity 0 holds the frame", gap_run(m.REVISION_B, [0, "cavity 0"])[0].state,
      before_model.state)
check("gap bits of cavities 1 to 3 alone do not", gap_run(m.REVISION_B, [0, "cavities 1 to 3"])[0].state,
      gap_run(m.REVISION_B, [0, 0])[0].state)
check("gap frames keep their bit in the drive", [beat.gap for beat in held.drive[4:8]], [1, 1, 1, 1])
try:
    m.CfbModel(revision="d")
    check("unknown revision refused", False, True)
except AssertionError:
    pass


# REVISION B: SATURATION FLAGS
# The clamp setup above at two lanes: cavities 0 and 1 clamp, 2 and 3 do not.
def flag_run(revision, ops):
    model = m.CfbModel(revision=revision)
    for cavity, y in enumerate((1000, -1000, 255, -256)):
        state = (y * 2**14, -y * 2**14)
        for b in range(32):
            model.coef[0][m.coef_index(cavity, b)] = m.join_iq(32767, 0)
            model.state[cavity][b] = state
    model.active = (0, 15, 0)
    samples = [m.join_iq(y * 2**14 >> 15, -y * 2**14 >> 15) for y in (1000, -1000, 255, -256)]
    return model.run(m.frame_beats(10, samples, 1), ops)


run = flag_run(m.REVISION_B, [])
start = run.frames[0].start
sums = [start + 62, start + 108]
check("saturated sums", run.saturations, [(sums[0], 0), (sums[1], 1)])
check("saturated cavities", run.frames[0].saturated, [0, 1])
status = lambda cycle: m.ApbOp(cycle - m.SERVE_LATENCY, False, m.REG_STATUS)
clear = lambda cycle: m.ApbOp(cycle - m.SERVE_LATENCY, True, m.REG_CLEAR, 1)
run = flag_run(m.REVISION_B, [status(sums[0]), status(sums[0] + 1), status(sums[1] + 1)])
check("flags rise after their sums", [r.rdata & 0xF00 for r in run.results], [0, 0x100, 0x300])
run = flag_run(m.BASE, [status(sums[1] + 1)])
check("base STATUS[11:8] reads 0", run.results[0].rdata & 0xF00, 0)
run = flag_run(m.REVISION_B, [clear(sums[1]), status(sums[1] + 100)])
check("saturation in the cycle of a clear survives it", run.results[1].rdata & 0xF00, 0x200)
run = flag_run(m.REVISION_B, [clear(sums[1] + 1), status(sums[1] + 100)])
check("clear after the saturation", run.results[1].rdata & 0xF00, 0)


# REVISION C: DRIVE INTERLOCK
# Frames 208 cycles apart with their beats in consecutive cycles find the lanes idle at
# three lanes, so frame k starts in s = 105 + 208k. At D = 0 its release is decided in
# s + P + 6 = 246 + 208k, and at D > 0 the release made at its start in s + 16 = 121 + 208k.
# A cavity 2 beat between frames sets ORDER from three cycles after it.
def release_decision(k, delay=0):
    return 105 + 208 * k + (141 if delay == 0 else 16)


def stray(error_from):
    return m.Beat(error_from - m.ERROR_DELAY, 2, 0, 0, 0)


def interlock_run(extra=(), ops=(), delay=0, count=8, interlock=1, revision=m.REVISION_C, replace=None):
    model = m.CfbModel(3, revision=revision)
    model.active = (0, 14, delay)
    beats = turn_frames(100, [ZERO] * count)
    if replace is not None:
        beats = [beat for beat in beats if not replace[0] <= beat.cycle < replace[0] + 4]
        beats += replace[1]
    setup = [m.ApbOp(-m.SERVE_LATENCY, True, m.REG_CONFIG, interlock << 31)]
    return model.run(beats + list(extra), setup + list(ops))


def sent(run):
    return [beat.frame for beat in run.drive[::4]]


def held(run):
    return [frame for decision, frame in run.held]


clear_in = lambda cycle: m.ApbOp(cycle - m.SERVE_LATENCY, True, m.REG_CLEAR, 1)
config_in = lambda cycle, data: m.ApbOp(cycle - m.SERVE_LATENCY, True, m.REG_CONFIG, data)

check("revision C sticky bit delays", (m.error_set_from(100, m.ORDER), m.error_set_from(100, m.SPREAD)), (103, 102))
run = interlock_run()
check("decision at D = 0", [decision - beat.cycle for decision, beat in
                            zip([release_decision(k) for k in range(8)], run.drive[::4])], [-3] * 8)
check("no error, nothing held", (sent(run), held(run)), (list(range(8)), []))

# decision at D = 0: an error from r - 1 or r holds the release, one from r + 1 does not
run = interlock_run([stray(release_decision(2))])
check("D = 0, error from r", (sent(run), held(run)), ([0, 1], [2, 3, 4, 5, 6, 7]))
check("D = 0, held decisions", [decision for decision, frame in run.held][:2], [release_decision(2), release_decision(3)])
run = interlock_run([stray(release_decision(2) - 1)])
check("D = 0, error from r - 1", held(run)[:1], [2])
run = interlock_run([stray(release_decision(2) + 1)])
check("D = 0, error from r + 1", (sent(run), held(run)), ([0, 1, 2], [3, 4, 5, 6, 7]))
run = interlock_run([stray(release_decision(2) + 4)])
check("D = 0, error in the second beat, frame sent whole", [beat.frame for beat in run.drive][8:12], [2, 2, 2, 2])
run = interlock_run([stray(release_decision(2))], interlock=0)
check("interlock off sends every frame", (sent(run), held(run)), (list(range(8)), []))
base_run = interlock_run([stray(release_decision(2))], interlock=0, revision=m.REVISION_B)
check("interlock off drives as revision B", [(b.cycle, b.data, b.frame) for b in run.drive],
      [(b.cycle, b.data, b.frame) for b in base_run.drive])

# decision at D > 0: frame g releases frame g - D
run = interlock_run([stray(release_decision(4, 2))], delay=2)
check("D = 2, error from r", (sent(run), held(run)), ([0, 1], [2, 3, 4, 5]))
run = interlock_run([stray(release_decision(4, 2) + 1)], delay=2)
check("D = 2, error from r + 1", (sent(run), held(run)), ([0, 1, 2], [3, 4, 5]))
run = interlock_run([stray(release_decision(4, 2) - 1)], delay=2)
check("D = 2, error from r - 1", held(run)[:1], [2])
run = interlock_run([stray(release_decision(3, 2))], delay=2, count=9,
                    replace=(100 + 208 * 6, m.frame_beats(100 + 208 * 6, ZERO, 0, 0, (0, 1, 3, 2))))
check("D = 2, a dropped frame's release is not judged", (sent(run), held(run)), ([0], [1, 2, 3, 5]))

# CLEAR in K = r - 1 lets the release go, in K = r it is still held
error = stray(release_decision(2))
run = interlock_run([error], [clear_in(release_decision(4) - 1)])
check("CLEAR in r - 1", (sent(run), held(run)), ([0, 1, 4, 5, 6, 7], [2, 3]))
run = interlock_run([error], [clear_in(release_decision(4))])
check("CLEAR in r", (sent(run), held(run)), ([0, 1, 5, 6, 7], [2, 3, 4]))
run = interlock_run([error], [clear_in(release_decision(4) + 1)])
check("CLEAR in r + 1", (sent(run), held(run)), ([0, 1, 5, 6, 7], [2, 3, 4]))
run = interlock_run([error, stray(release_decision(4))], [clear_in(release_decision(4) - 1)])
check("error and CLEAR in the same cycle r - 1", (sent(run), held(run)), ([0, 1], [2, 3, 4, 5, 6, 7]))

# the frame whose own beat sets the error is held
def turn_slip(count):
    return [m.Beat(beat.cycle, beat.cavity, 1, 0, 0) if 100 + 208 * 3 <= beat.cycle < 104 + 208 * 3 else beat
            for beat in turn_frames(100, [ZERO] * count)]


beats = turn_frames(100, [ZERO] * 8)
model = m.CfbModel(3, revision=m.REVISION_C)
run = model.run(turn_slip(8), [m.ApbOp(0, True, m.REG_CONFIG, m.INTERLOCK)])
check("own cavity 3 beat sets TURN", error_names(run.errors), [(103 + 208 * 3, "TURN")])
check("own frame held", (sent(run), held(run)), ([0, 1, 2], [3, 4, 5, 6, 7]))

# A CLEAR within D frames of the fault lets the frames in the delay leave, the faulty frame 3 too.
model = m.CfbModel(3, revision=m.REVISION_C)
model.active = (0, 14, 3)
run = model.run(turn_slip(10), [m.ApbOp(0, True, m.REG_CONFIG, m.INTERLOCK), clear_in(release_decision(6, 3) - 1)])
check("CLEAR within D frames", (sent(run), held(run)), ([3, 4, 5, 6], [0, 1, 2]))
mismatch = [m.Beat(beat.cycle, beat.cavity, 0, int(beat.cavity == 1), 0)
            if 100 + 208 * 3 <= beat.cycle < 104 + 208 * 3 else beat for beat in beats]
run = m.CfbModel(3, revision=m.REVISION_C).run(mismatch, [m.ApbOp(0, True, m.REG_CONFIG, m.INTERLOCK)])
check("own cavity 1 beat sets MISMATCH, frame held", held(run)[:1], [3])

# SPREAD from cavity 0 + 18: a frame abandoned after cavity 1 in place of frame 3
def abandoned(first):
    return (100 + 208 * 3, [m.Beat(first, 0, 0, 0, 0), m.Beat(first + 1, 1, 0, 0, 0)])


run = interlock_run(replace=abandoned(release_decision(2) - 18))
check("SPREAD from r", (error_names(run.errors), held(run)[:1]), ([(release_decision(2) - 2, "SPREAD")], [2]))
# Frames are named by their count of taken frames, so the one after the dropped frame is 3.
run = interlock_run(replace=abandoned(release_decision(2) - 17))
check("SPREAD from r + 1", (sent(run)[:3], held(run)[:1]), ([0, 1, 2], [3]))

# INTERLOCK is a control level: on with an error already set, off while it is set
decision = release_decision(4)
run = interlock_run([error], [config_in(decision, m.INTERLOCK), config_in(release_decision(6), 0)], interlock=0)
check("turned on with an error set, and off", (sent(run), held(run)), ([0, 1, 2, 3, 6, 7], [4, 5]))
run = interlock_run([error], [config_in(decision + 1, m.INTERLOCK)], interlock=0)
check("turned on after the decision", sent(run)[:5], [0, 1, 2, 3, 4])
run = interlock_run([error], [config_in(decision - 100, 0x100)])
check("CONFIG with DELAY = 1 leaves INTERLOCK", (sent(run), held(run)), ([0, 1], [2, 3, 4, 5, 6, 7]))
run = interlock_run([error], [config_in(decision - 100, 0xFFFFFFFF)], interlock=0)
check("reserved bits written as ones turn it on", held(run), [4, 5, 6, 7])

# CONFIG read-back and saturation flags
ops = [m.ApbOp(0, True, m.REG_CONFIG, 0xFFFFFFFF), m.ApbOp(60, False, m.REG_CONFIG),
       m.ApbOp(120, True, m.REG_CONFIG, 0x100), m.ApbOp(180, False, m.REG_CONFIG),
       m.ApbOp(240, True, m.REG_CONFIG, 0x0000_0251), m.ApbOp(300, False, m.REG_CONFIG)]
check("revision C CONFIG read-back", [(r.pslverr, r.rdata) for r in m.CfbModel(3, revision=m.REVISION_C).run([], ops).results],
      [(0, 0), (0, 0x8000_3FF1), (1, 0), (0, 0x8000_3FF1), (0, 0), (0, 0x251)])
check("revision B CONFIG read-back", m.CfbModel(3, revision=m.REVISION_B).run([], ops).results[1].rdata, 0x3FF1)
run = flag_run(m.REVISION_C, [m.ApbOp(0, True, m.REG_CONFIG, m.INTERLOCK)])
check("saturation flags take no part", (len(run.saturations), len(run.drive), run.held), (2, 4, []))


# TWO-LANE CASES
# The generator's two-lane cases keep the scenarios of the three-lane ones, seed for seed,
# and only their timing follows the lane period.
def build_case(lanes, builder):
    gen.set_lanes(lanes)
    built = builder()
    return built[0], built[1]


def shape(case, run):
    frames = [(f.arrival, f.n, f.turn, f.gap, f.bank, f.leak, f.delay) for f in run.frames]
    return ([(b.cavity, b.turn, b.gap, b.data) for b in case.beats], [(op.write, op.address, op.data) for op in case.ops],
            [bit for cycle, bit in run.errors], frames, [(b.frame, b.data) for b in run.drive])


check("lane period at two lanes", m.LANE_PERIOD[2], 195)
check("sums at two lanes", m.SUM_WRITE[2], (62, 108, 154, 200))

case, run = build_case(2, lambda: gen.workload(m.REVISION_B))
latency, lane_cycles = gen.zero_delay_figures(run)
check("two-lane case name", case.name, "lanes2_workload")
check("two-lane workload lane_cycles", set(lane_cycles), {194})
check("two-lane workload latency", (min(latency), max(latency)), (209, 221))
check("two-lane workload frames idle", [f.index for f in run.frames if f.start != f.last + 2], [])

three = build_case(3, lambda: gen.errors(m.REVISION_B))[1]
case, run = build_case(2, lambda: gen.errors(m.REVISION_B))
latency, lane_cycles = gen.zero_delay_figures(run)
waiting = [f for f in run.frames if f.start > f.last + 2]
check("two-lane errors, one frame waits", len(waiting), 1)
check("two-lane errors, wait ends with the lane period", waiting[0].start,
      run.frames[waiting[0].index - 1].start + 195)
check("two-lane errors latency", max(latency), 364)
check("two-lane latency within 2P + 10", max(latency) <= 2 * 195 + 10, True)
check("two-lane errors, same stream errors", error_names(run.errors), error_names(three.errors))

case, run = build_case(2, gen.flags)
check("two-lane flags, build frames P + 5 apart", case.beats[4].cycle - case.beats[0].cycle, 200)
check("two-lane flags, no frame dropped", (len(run.frames), run.frames[-1].arrival), (424, 423))
check("two-lane flags, saturated frames a cavity",
      [sum(cavity == c for cycle, cavity in run.saturations) for c in range(4)], [2, 2, 2, 3])
clears = [case.ops[number].cycle + m.SERVE_LATENCY for number in sorted(case.aligned)]
sums = [cycle for cycle, cavity in run.saturations]
check("two-lane flags, CLEARs in and after the sum cycles",
      [(clears[index] in sums, clears[index + 1] - 1 in sums) for index in range(0, 8, 2)], [(True, True)] * 4)

for name, builder in (("delays", lambda: gen.delays(m.REVISION_B)),
                      ("drops", lambda: gen.drops(m.REVISION_B)),
                      ("random1", lambda: gen.random_case("random1", 5101, m.REVISION_B)),
                      ("gap", gen.gap)):
    check(f"{name} has the same shape at two lanes", shape(*build_case(2, builder)), shape(*build_case(3, builder)))
gen.set_lanes(3)


# WORST WAIT
# A frame whose first beat follows the last beat of a frame that found the lanes idle waits
# a whole lane period, so its first drive beat leaves 2P + 10 cycles after its probe beat.
samples = [0x03E80000, 0x000003E8, 0xFC180000, 0x0000FC18]
for lanes in (2, 3):
    period = m.LANE_PERIOD[lanes]
    model = m.CfbModel(lanes, revision=m.REVISION_B)
    run = model.run(m.frame_beats(1000, samples, turn=1) + m.frame_beats(1004, samples), [])
    second = run.frames[1]
    first_drive = next(beat.cycle for beat in run.drive if beat.frame == second.index)
    check(f"worst wait at {lanes} lanes", first_drive - 1004, 2 * period + 10)
check("worst wait at two lanes within the limit of 416", 2 * m.LANE_PERIOD[2] + 10 <= 416, True)

if failures:
    print(f"{len(failures)} check(s) failed")
    sys.exit(1)
print("all model checks passed")
