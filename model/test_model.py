# Assens-TX model self-checks

import math
import sys
import traceback
from collections import Counter
from fractions import Fraction
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import assens_model as model


def expect(name, got, wanted):
    got = [int(value) for value in np.ravel(got)]
    wanted = [int(value) for value in np.ravel(wanted)]
    if got != wanted:
        raise AssertionError(f"{name}: got {got}, expected {wanted}")


def test_round_hand_examples():
    cases = [
        (-3, 1, -2),
        (5, 1, 3),
        (3, 1, 2),
        (-5, 1, -3),
        (1, 1, 1),
        (-1, 1, -1),
        (4, 1, 2),
        (8, 4, 1),
        (-8, 4, -1),
        (7, 4, 0),
        (-7, 4, 0),
        (-9, 4, -1),
        (24, 4, 2),
        (-24, 4, -2),
        (-40, 4, -3),
        (0, 3, 0),
    ]
    for value, shift, wanted in cases:
        expect(f"rnd({value}, {shift})", model.rnd(value, shift), wanted)


def test_round_against_fractions():
    # compare with exact rationals over a dense range
    values = np.arange(-700, 701)
    for shift in range(1, 8):
        got = model.rnd(values, shift)
        for value, result in zip(values, got):
            exact = Fraction(int(abs(value)), 1 << shift)
            magnitude = math.floor(exact + Fraction(1, 2))
            wanted = magnitude if value >= 0 else -magnitude
            if result != wanted:
                raise AssertionError(f"rnd({value}, {shift}) = {result}, expected {wanted}")


def test_saturation_limits():
    expect("sat10", model.sat([511, 512, 5000, -512, -513, -5000, 0], 10), [511, 511, 511, -512, -512, -512, 0])
    expect("sat8", model.sat([127, 128, -128, -129], 8), [127, 127, -128, -128])

    # count clamps on each side
    counter = Counter()
    model.sat([600, 511, -512, -700, -900], 10, counter, "stage")
    expect("high clamps", counter["stage", "high"], 1)
    expect("low clamps", counter["stage", "low"], 2)


def test_hilbert_impulse():
    impulse = np.zeros(24, dtype=np.int64)
    impulse[0] = 16
    in_phase, quadrature = model.hilbert(impulse)
    expect("Hilbert Q, impulse 16", quadrature[:12], [-5, 0, -12, 0, -40, 0, 40, 0, 12, 0, 5, 0])
    expect("Hilbert Q tail", quadrature[12:], [0] * 12)
    expect("Hilbert I, impulse 16", in_phase[:8], [0, 0, 0, 0, 0, 64, 0, 0])

    # round a unit impulse, ties of -2.5 and 2.5 go away from zero
    impulse[0] = 1
    in_phase, quadrature = model.hilbert(impulse)
    expect("Hilbert Q, impulse 1", quadrature[:12], [0, 0, -1, 0, -3, 0, 3, 0, 1, 0, 0, 0])


def test_hilbert_saturation():
    # Use a square wave of period 12, which drives the Q sum to 57 * 255.
    square = np.array(([127] * 6 + [-128] * 6) * 4, dtype=np.int64)
    counter = Counter()
    in_phase, quadrature = model.hilbert(square, counter=counter, stage="hilbert")
    expect("Hilbert Q peak", quadrature.max(), 511)
    expect("Hilbert Q trough", quadrature.min(), -512)
    expect("Hilbert I range", [in_phase.min(), in_phase.max()], [-512, 508])
    if counter["hilbert", "high"] == 0 or counter["hilbert", "low"] == 0:
        raise AssertionError("square wave did not saturate the Hilbert Q")


def test_shift_tables():
    cos, sin = model.shift_table(1)
    expect("cos m=1", cos, [127, 118, 91, 49, 0, -49, -91, -118, -128, -118, -91, -49, 0, 49, 91, 118])
    expect("sin m=1", sin, [0, 49, 91, 118, 127, 118, 91, 49, 0, -49, -91, -118, -128, -118, -91, -49])
    cos, sin = model.shift_table(3)
    expect("cos m=3", cos[:5], [127, 49, -91, -118, 0])
    expect("sin m=3", sin[:5], [0, 118, 91, -49, -128])


def test_mixer_hand_example():
    # a = 60, b = 30, c = 140, d = 10, cos 118, sin 49
    mixed_i, mixed_q = model.mix(
        np.array([100]), np.array([20]), np.array([-40]), np.array([10]), np.array([118]), np.array([49])
    )
    expect("mixer I (5610 / 128)", mixed_i, [44])
    expect("mixer Q (8040 / 128)", mixed_q, [63])

    # saturate each output on both sides
    counter = Counter()
    mixed_i, mixed_q = model.mix(
        np.array([508, -512, 508, -512]),
        np.array([0, 511, -512, 511]),
        np.array([508, -512, -512, 508]),
        np.array([0, 511, 511, -512]),
        np.array([127, 127, -128, -128]),
        np.array([-128, 127, 127, 127]),
        counter,
    )
    expect("mixer I saturated", mixed_i, [511, -512, 5, 5])
    expect("mixer Q saturated", mixed_q, [0, 0, 511, -512])
    clamps = [counter[stage, side] for stage in ("mixer_i", "mixer_q") for side in ("high", "low")]
    expect("mixer clamps", clamps, [1, 1, 1, 1])


def test_notch_response():
    impulse = np.zeros(8, dtype=np.int64)
    impulse[0] = 16
    expect("notch impulse 16", model.notch(impulse), [-2, -4, 12, -4, -2, 0, 0, 0])

    # evaluate the response of the model's own impulse response numerically
    response = model.notch(impulse)[:5] / 16.0
    for frequency, wanted in ((0.0, 0.0), (math.pi / 4, 0.396447), (math.pi / 2, 1.0), (math.pi, 1.0)):
        gain = abs(sum(response[k] * complex(math.cos(frequency * k), -math.sin(frequency * k)) for k in range(5)))
        formula = (6 - 4 * math.cos(frequency) - 2 * math.cos(2 * frequency)) / 8
        if abs(gain - wanted) > 1e-6 or abs(gain - formula) > 1e-12:
            raise AssertionError(f"notch gain {gain} at w = {frequency}, expected {wanted}")

    # drive tones and check the steady state
    constant = np.full(32, 100, dtype=np.int64)
    expect("notch DC", model.notch(constant)[4:], [0] * 28)
    quarter = np.array([200, 0, -200, 0] * 8, dtype=np.int64)
    expect("notch fs/4", model.notch(quarter)[4:], quarter[2:-2])
    half = np.array([200, -200] * 16, dtype=np.int64)
    expect("notch fs/2", model.notch(half)[4:], half[2:-2])

    # saturate at 24 * 511 / 16
    extreme = np.array([-512, -512, 511, -512, -512] * 4, dtype=np.int64)
    expect("notch saturated", model.notch(extreme)[4], 511)


def test_precompensator_identity():
    samples = np.array([6, -6, 5, -5, 10, -10, 2, -2, 511, -512, 0, 300], dtype=np.int64)
    output_i, output_q = model.precompensate(samples, -samples, model.IDENTITY_SET)
    expect("identity I", output_i, [2, -2, 1, -1, 3, -3, 1, -1, 127, -128, 0, 75])
    expect("identity Q", output_q, [-2, 2, -1, 1, -3, 3, -1, 1, -128, 127, 0, -75])

    # pass random samples through, scaled by 1/4
    generator = np.random.default_rng(5)
    samples = generator.integers(-512, 512, 4000)
    output_i, output_q = model.precompensate(samples, samples // 2, model.IDENTITY_SET)
    expect("identity random", output_i, np.clip(model.rnd(samples, 2), -128, 127))

    # move the identity to tap 1, which one tap must ignore
    late = (0, 0, 0, 0, 256, 0, 0, 256)
    output_i, output_q = model.precompensate(samples, samples // 2, late)
    expect("tap 1 identity", output_i, np.concatenate([[0], np.clip(model.rnd(samples[:-1], 2), -128, 127)]))
    output_i, output_q = model.precompensate(samples, samples // 2, late, taps=1)
    expect("one tap ignores w[4..7]", output_i, np.zeros_like(samples))

    # cross terms
    output_i, output_q = model.precompensate(np.array([100]), np.array([-40]), (256, 64, -32, 512), taps=1)
    expect("cross I (25600 - 2560) / 1024", output_i, [23])
    expect("cross Q (-3200 - 20480) / 1024", output_q, [-23])


def test_periodic_stream():
    generator = np.random.default_rng(7)
    blocks = 6
    upper = generator.integers(-128, 128, (blocks, 16))
    lower = generator.integers(-128, 128, (blocks, 16))
    cos, sin = model.shift_table(1)
    weights = (250, 9, -6, 263, -12, 4, 3, -10)
    periodic = model.periodic_blocks(upper, lower, cos, sin, weights)

    # run three periods from zero history; the last must match
    linear = model.run(
        np.tile(upper.reshape(-1), 3),
        np.tile(lower.reshape(-1), 3),
        np.tile(cos, 3 * blocks),
        np.tile(sin, 3 * blocks),
        weights,
    )
    expect("periodic DAC I", linear["dac_i"][-16 * blocks :], periodic["dac_i"])
    expect("periodic DAC Q", linear["dac_q"][-16 * blocks :], periodic["dac_q"])
    expect("periodic notch I", linear["notch_i"][-16 * blocks :], periodic["notch_i"])

    # rotate the stream by two blocks, the output follows
    rotated = model.periodic_blocks(np.roll(upper, 2, axis=0), np.roll(lower, 2, axis=0), cos, sin, weights)
    expect("rotated DAC", rotated["dac_i"], np.roll(periodic["dac_i"], 2, axis=0))

    # the first period from zero history must differ, or the history is not used
    if np.array_equal(linear["dac_i"][: 16 * blocks], periodic["dac_i"].reshape(-1)):
        raise AssertionError("zero-history start matches the steady state")


def test_switched_stream():
    generator = np.random.default_rng(11)
    blocks = 8
    upper = generator.integers(-100, 100, (blocks, 16))
    lower = generator.integers(-100, 100, (blocks, 16))
    old_shift = model.shift_table(1)
    new_shift = model.shift_table(3)
    weights = (250, 9, -6, 263, -12, 4, 3, -10)
    switched = model.switched_blocks(upper, lower, old_shift, new_shift, weights)

    # run the switch at block 5 through three periods by hand
    for switch in (0, 5):
        start = blocks + switch
        total = 3 * blocks
        per_block = np.array([old_shift if block < start else new_shift for block in range(total)])
        cos = per_block[:, 0, :].reshape(-1)
        sin = per_block[:, 1, :].reshape(-1)
        linear = model.run(np.tile(upper.reshape(-1), 3), np.tile(lower.reshape(-1), 3), cos, sin, weights)
        got = linear["dac_i"].reshape(total, 16)
        expect(f"switch at {switch}", got[start], switched["dac_i"][switch])
        after = model.periodic_blocks(upper, lower, new_shift[0], new_shift[1], weights)
        expect(f"block after switch at {switch}", got[start + 1], after["dac_i"][(switch + 1) % blocks])


def test_lms_hand_example():
    # x[-1] = (1, 2), x[0] = (3, -1), x[1] = (-2, 4), e[0] = (2, -1), e[1] = (1, 3)
    input_i = [1, 3, -2]
    input_q = [2, -1, 4]
    error_i = [2, 1]
    error_q = [-1, 3]
    correlation = model.lms_correlate(input_i, input_q, error_i, error_q)
    expect("correlation", correlation, [4, 2, -9, 13, 5, 3, 8, -5])

    expect("step mu=1", model.lms_step(correlation, 1), [2, 1, -5, 7, 3, 2, 4, -3])
    expect("update mu=1", model.lms_update(model.IDENTITY_SET, correlation, 1), [254, -1, 5, 249, -3, -2, -4, 3])
    updated = model.lms_update([-510, 510, 505, 0, 0, 0, 0, 0], correlation, 0)
    expect("update mu=0", updated, [-512, 508, 511, -13, -5, -3, -8, 5])

    # one tap gives four correlations
    expect("one tap", model.lms_correlate(input_i, input_q, error_i, error_q, taps=1), [4, 2, -9, 13])


def test_lms_accumulator_width():
    # reach 2**28 with every product at its largest
    inputs = np.full(model.LMS_SAMPLES + 1, -512)
    errors = np.full(model.LMS_SAMPLES, -128)
    correlation = model.lms_correlate(inputs, inputs, errors, errors)
    expect("largest correlation", correlation, [1 << 28] * 8)
    expect("largest step mu=31", model.lms_step(correlation, 31), [0] * 8)
    expect("largest step mu=28", model.lms_step(correlation, 28), [1] * 8)
    expect("largest step mu=29", model.lms_step([-(1 << 28)], 29), [-1])


def test_store_packing():
    # [1, -1, 256, -512]: fields 0x401, 0x3ff, 0x500, 0x600 and valid
    word = model.pack_store_word([1, -1, 256, -512], valid=1, adapted=0)
    expect("store word", word, 0x1C01401FFC01)
    fields = model.unpack_store_word(word)
    expect("unpacked", fields["coefficients"], [1, -1, 256, -512])
    expect("flags", [fields["valid"], fields["adapted"]], [1, 0])

    # save and load a set
    shadow = [250, 9, -6, 263, -12, 4, 3, -10]
    words = model.store_save(shadow, adapted=1)
    expect("adapted bits", [word >> 45 for word in words], [1, 1])
    expect("load", model.store_load(words), shadow)

    # refuse a flipped coefficient bit, a flipped parity bit and a clear valid bit
    for bit in (0, 9, 10, 43):
        broken = [words[0], words[1] ^ (1 << bit)]
        if model.store_load(broken) is not None:
            raise AssertionError(f"flipped bit {bit} was loaded")
    invalid = [words[0] & ~(1 << 44), words[1]]
    if model.store_load(invalid) is not None:
        raise AssertionError("word without valid bit was loaded")

    # ignore the adapted bit on load
    expect("adapted ignored", model.store_load([words[0] ^ (1 << 45), words[1]]), shadow)


OLD_SET = (200, 30, -20, 300, 10, 0, 0, -15)
NEW_SET = (300, -40, 25, 210, -5, 12, 8, 0)
ROUND_EDGES = 4379


def powered_up(auto_adopt=1):
    # Reset both domains, configure the old set in shadow and tiles, and write CTRL.
    control = model.Adoption()
    for _ in range(80):
        control.edge(dsp_reset=1, apb_reset_seen=1)
    control.edge(shadow_write=OLD_SET)
    for _ in range(3):
        control.edge()
    control.edge(adopt=1)
    if control.tiles != OLD_SET:
        raise AssertionError(f"set-up: tiles hold {control.tiles}")
    control.write_ctrl(model.ctrl_word({"mu": 10, "skip": 0, "auto_adopt": auto_adopt}))
    return control


def run_round(control, update=NEW_SET, tail=20, events=None, reset_edges=(), ctrl_writes=None):
    # Capture, update at U = capture + ROUND_EDGES and run tail edges after U. Edges given to this
    # function and the loads it returns count from U.
    events = events or {}
    ctrl_writes = ctrl_writes or {}
    control.request_capture()
    update_edge = control.edge_count + 5 + ROUND_EDGES
    first_load = len(control.loads)
    while control.edge_count < update_edge + tail:
        offset = control.edge_count + 1 - update_edge
        if offset in ctrl_writes and not control.write_ctrl(ctrl_writes[offset]):
            raise AssertionError(f"CTRL write before edge U + {offset} refused")
        inputs = dict(events.get(offset, {}))
        if offset == -ROUND_EDGES:
            inputs["capture"] = 1
        if offset == 0 and update is not None:
            inputs["update"] = update
        if offset in reset_edges:
            inputs["apb_reset_seen"] = 1
            control.apb_reset()
        control.edge(**inputs)
    return [(edge - update_edge, loaded) for edge, loaded in control.loads[first_load:]]


def test_ctrl_register():
    cases = [
        (0x0100_0000, 0x0100_0000),
        (0xFEFF_FFFF, 0x001F_FF1F),
        (0xFFFF_FFFF, 0x011F_FF1F),
        (0x0000_0000, 0x0000_0000),
    ]
    control = model.Adoption()
    for written, read in cases:
        control.write_ctrl(written)
        expect(f"CTRL after writing {written:#010x}", control.read_ctrl(), read)
    control.write_ctrl(0xFFFF_FFFF)
    control.apb_reset()
    expect("CTRL after the APB reset", control.read_ctrl(), 0)
    expect("REVISION major, minor", [model.REVISION >> 8, model.REVISION & 0xFF], [1, 2])


def test_auto_load_edge():
    # load the update at U + 3 exactly, and nothing before
    control = powered_up()
    loads = run_round(control)
    if loads != [(model.AUTO_LOAD_EDGES, NEW_SET)]:
        raise AssertionError(f"auto round: loads {loads}, expected the new set at U + 3")

    # load nothing with auto_adopt 0 or after a timeout
    control = powered_up(auto_adopt=0)
    expect("loads with auto_adopt 0", len(run_round(control)), 0)
    if control.shadow != NEW_SET or control.tiles != OLD_SET:
        raise AssertionError("auto_adopt 0: the update must reach the shadow set only")
    control = powered_up()
    expect("loads after a timeout", len(run_round(control, update=None)), 0)


def test_auto_adopt_taken_at_capture():
    # clear auto_adopt during an auto round, the round still loads
    control = powered_up()
    cleared = model.ctrl_word({"mu": 11, "skip": 0, "auto_adopt": 0})
    loads = run_round(control, ctrl_writes={-ROUND_EDGES + 5: cleared})
    expect("load edges with auto_adopt cleared in the round", [edge for edge, _ in loads], [3])

    # set it during a round with auto_adopt 0, only the next round loads
    control = powered_up(auto_adopt=0)
    set_again = model.ctrl_word({"mu": 11, "skip": 0, "auto_adopt": 1})
    loads = run_round(control, ctrl_writes={-100: set_again})
    expect("loads with auto_adopt set in the round", len(loads), 0)
    loads = run_round(control, update=OLD_SET)
    if loads != [(3, OLD_SET)]:
        raise AssertionError(f"next round: loads {loads}")

    # refuse a CTRL write during CAPTURE's handshake
    control = powered_up()
    control.request_capture()
    if control.write_ctrl(0):
        raise AssertionError("CTRL write during CAPTURE's handshake accepted")
    expect("CTRL kept", control.read_ctrl() >> model.CTRL_AUTO_ADOPT_BIT, 1)


def test_adopt_meets_auto_load():
    # An ADOPT strobe up to U + 2 loads the old set, and U + 3 loads the new one.
    for offset in range(-2, 6):
        control = powered_up()
        loads = run_round(control, events={offset: {"adopt": 1}})
        wanted = [(offset, OLD_SET)] if offset <= 2 else []
        wanted.append((3, NEW_SET))
        if offset > 3:
            wanted.append((offset, NEW_SET))
        if loads != wanted:
            raise AssertionError(f"ADOPT at U + {offset}: loads {loads}, expected {wanted}")


def test_apb_reset_cancels_auto_load():
    # pins falling before, across and after the update edge
    for offset in (-4000, -400, -40, -2, -1, 0, 1, 2, 20):
        for late in (False, True):
            control = powered_up()
            reset_edges = set(model.apb_reset_seen_edges(offset, late))
            loads = run_round(control, tail=200, reset_edges=reset_edges)
            kept = model.auto_load_kept(0, offset, late)
            wanted = [(3, NEW_SET)] if kept else []
            if loads != wanted:
                raise AssertionError(f"pin falling before edge U + {offset}, late {late}: loads {loads}, expected {wanted}")

            # the round still updates the shadow set, and CTRL is reset
            if control.shadow != NEW_SET or control.read_ctrl() != 0:
                raise AssertionError(f"pin falling before edge U + {offset}: shadow set {control.shadow}, CTRL {control.read_ctrl():#x}")

    # fall within the last cycle before U cancels unless the first stage is late
    expect("rule at U", [model.auto_load_kept(0, 0, late) for late in (False, True)], [0, 1])


def test_dsp_reset_drops_auto_round():
    # drop the round, the tiles take the identity set and nothing loads afterwards
    control = powered_up()
    events = {edge: {"dsp_reset": 1} for edge in range(-ROUND_EDGES + 300, -ROUND_EDGES + 380)}
    loads = run_round(control, update=None, events=events)
    expect("loads in a dropped round", len(loads), 0)
    if control.tiles != model.IDENTITY_SET or control.round_auto != 0:
        raise AssertionError(f"after the DSP reset: tiles {control.tiles}, round flag {control.round_auto}")

    # an update without a new capture would not load, CTRL kept through the reset
    loads_before = len(control.loads)
    control.edge(update=NEW_SET)
    for _ in range(6):
        control.edge()
    expect("loads from an update after the DSP reset", len(control.loads) - loads_before, 0)
    expect("auto_adopt after the DSP reset", control.ctrl["auto_adopt"], 1)
    loads = run_round(control, update=OLD_SET)
    if loads != [(3, OLD_SET)]:
        raise AssertionError(f"auto round after the DSP reset: loads {loads}")


def test_stages_flushed_in_reset():
    # From power-up the mask holds the strobe low from the first reset edge on.
    control = model.Adoption()
    strobes = [control.edge(dsp_reset=1, apb_reset_seen=1) for _ in range(80)]
    if strobes[0] is not None or any(strobe != 0 for strobe in strobes[1:]):
        raise AssertionError(f"strobes in reset {strobes[:6]}")
    strobes = [control.edge() for _ in range(10)]
    if any(strobe != 0 for strobe in strobes):
        raise AssertionError(f"strobes after reset {strobes}")
    if control.auto_stages != [0, 0, 0] or control.tiles != model.IDENTITY_SET:
        raise AssertionError(f"after reset: stages {control.auto_stages}, tiles {control.tiles}")

    # an APB reset alone flushes them too
    control = model.Adoption()
    strobes = [control.edge(apb_reset_seen=1) for _ in range(80)]
    if any(strobe != 0 for strobe in strobes[1:]) or control.auto_stages != [0, 0, 0]:
        raise AssertionError(f"APB reset alone: strobes {strobes[:6]}, stages {control.auto_stages}")

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def read_hex(name):
    path = CASES / name
    if not path.exists():
        raise AssertionError(f"{path} is missing, run model/gen_cases.py")
    return [int(line, 16) for line in path.read_text().split()]


def field(word, index, width):
    value = (word >> (index * width)) & ((1 << width) - 1)
    return value - (1 << width) if value >> (width - 1) else value


def scalar_round(value, shift):
    half = 1 << (shift - 1)
    return (value + half) >> shift if value >= 0 else -((-value + half) >> shift)


def scalar_sat(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


class ScalarChain:
    # Recompute one sample at a time with plain integers and a cyclic stream.

    def __init__(self, upper, lower, configs, weights):
        self.upper = upper
        self.lower = lower
        self.length = len(upper)
        self.configs = configs
        self.weights = weights

    def hilbert(self, stream, n):
        def x(back):
            return stream[(n - back) % self.length]

        total = 40 * (x(6) - x(4)) + 12 * (x(8) - x(2)) + 5 * (x(10) - x(0))
        return 4 * x(5), scalar_sat(scalar_round(total, 4), 10)

    def mixer(self, n):
        upper_i, upper_q = self.hilbert(self.upper, n)
        lower_i, lower_q = self.hilbert(self.lower, n)
        cos, sin = self.configs(n)
        a = upper_i + lower_i
        b = upper_q + lower_q
        c = upper_i - lower_i
        d = upper_q - lower_q
        return scalar_sat(scalar_round(a * cos - b * sin, 7), 10), scalar_sat(scalar_round(c * sin + d * cos, 7), 10)

    def notch(self, n):
        u = [self.mixer(n - back) for back in range(5)]
        result = []
        for part in range(2):
            total = -2 * (u[0][part] + u[4][part]) - 4 * (u[1][part] + u[3][part]) + 12 * u[2][part]
            result.append(scalar_sat(scalar_round(total, 4), 10))
        return result

    def dac(self, n):
        now = self.notch(n)
        before = self.notch(n - 1)
        w = self.weights
        total_i = w[0] * now[0] + w[1] * now[1] + w[4] * before[0] + w[5] * before[1]
        total_q = w[2] * now[0] + w[3] * now[1] + w[6] * before[0] + w[7] * before[1]
        return scalar_sat(scalar_round(total_i, 10), 8), scalar_sat(scalar_round(total_q, 10), 8)


def decode_stream(name):
    words = read_hex(name)
    upper = [field(word, p, 8) for word in words for p in range(16)]
    lower = [field(word, 16 + p, 8) for word in words for p in range(16)]
    return upper, lower


def decode_config(name):
    words = read_hex(name)
    if len(words) != 24:
        raise AssertionError(f"{name} has {len(words)} lines")
    cos = [field(word, 0, 8) for word in words[:16]]
    sin = [field(word, 1, 8) for word in words[:16]]
    weights = [field(word, 0, 16) for word in words[16:]]
    return cos, sin, weights


def compare_dac(name, chain, blocks):
    words = read_hex(name)
    for block in blocks:
        wanted = [chain.dac(16 * block + p) for p in range(16)]
        got = [(field(words[block], p, 8), field(words[block], 16 + p, 8)) for p in range(16)]
        if got != wanted:
            raise AssertionError(f"{name} block {block}: got {got}, expected {wanted}")


def test_case_files():
    upper, lower = decode_stream("stream.hex")
    blocks = len(upper) // 16
    sample_blocks = [0, 1, 2, 3, 1000, blocks - 2, blocks - 1]
    configs = {name: decode_config(f"config_{name}.hex") for name in "ABC"}
    print(f"\n  {blocks} blocks, checking blocks {sample_blocks}", end=" ")

    # check the steady state of each configuration
    for name, (cos, sin, weights) in configs.items():
        chain = ScalarChain(upper, lower, lambda n, cos=cos, sin=sin: (cos[n % 16], sin[n % 16]), weights)
        compare_dac(f"dac_{name}.hex", chain, sample_blocks)

    # check the capture rows under A
    cos, sin, weights = configs["A"]
    chain = ScalarChain(upper, lower, lambda n: (cos[n % 16], sin[n % 16]), weights)
    words = read_hex("capture_A.hex")
    for block in sample_blocks:
        wanted = [chain.notch(16 * block + p) for p in range(16)]
        got = [[field(words[block], 2 * p, 10), field(words[block], 2 * p + 1, 10)] for p in range(16)]
        if got != wanted:
            raise AssertionError(f"capture_A.hex block {block}: got {got}, expected {wanted}")

    # check the switch from A to B, history taken from A
    cos_b, sin_b, weights_b = configs["B"]
    if weights_b != weights:
        raise AssertionError("A and B must share their coefficients")
    words = read_hex("retune_switch.hex")
    for switch in sample_blocks:

        def shift(n, switch=switch):
            if (n // 16) % blocks == switch:
                return cos_b[n % 16], sin_b[n % 16]
            return cos[n % 16], sin[n % 16]

        chain = ScalarChain(upper, lower, shift, weights)
        wanted = [chain.dac(16 * switch + p) for p in range(16)]
        got = [(field(words[switch], p, 8), field(words[switch], 16 + p, 8)) for p in range(16)]
        if got != wanted:
            raise AssertionError(f"retune_switch.hex line {switch}: got {got}, expected {wanted}")

    # check every block of the saturation case
    upper, lower = decode_stream("saturate_stream.hex")
    cos, sin, weights = decode_config("saturate_config.hex")
    chain = ScalarChain(upper, lower, lambda n: (cos[n % 16], sin[n % 16]), weights)
    compare_dac("saturate_dac.hex", chain, range(len(upper) // 16))


def test_lms_check_file():
    words = read_hex("lms_check.hex")
    samples = model.LMS_SAMPLES
    if len(words) != 34 + 2 * samples:
        raise AssertionError(f"lms_check.hex has {len(words)} lines")
    signed = [field(word, 0, 32) for word in words]
    mu = words[0]
    weights = signed[1:9]
    inputs = [(field(word, 0, 10), field(word, 1, 10)) for word in words[9 : 10 + samples]]
    errors = [(field(word, 0, 8), field(word, 1, 8)) for word in words[10 + samples : 10 + 2 * samples]]
    base = 10 + 2 * samples

    # correlate with plain loops, x[n - k] sits at index n + 1 - k
    correlation = []
    for tap in range(2):
        for row in range(2):
            for column in range(2):
                correlation.append(sum(errors[n][row] * inputs[n + 1 - tap][column] for n in range(samples)))
    expect("lms_check correlation", signed[base : base + 8], correlation)

    step = [scalar_round(value, mu) if mu else value for value in correlation]
    expect("lms_check step", signed[base + 8 : base + 16], step)
    updated = [scalar_sat(weight - change, 10) for weight, change in zip(weights, step)]
    expect("lms_check update", signed[base + 16 : base + 24], updated)


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = []
    for name, function in tests:
        print(f"{name} ...", end=" ", flush=True)
        try:
            function()
        except Exception:
            print("FAILED")
            traceback.print_exc()
            failed.append(name)
        else:
            print("ok")

    print(f"{len(tests) - len(failed)} of {len(tests)} model checks passed")
    if failed:
        print("FAILED: " + ", ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
