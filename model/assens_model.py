# Assens-TX reference model

import math

import numpy as np

PRECOMP_TAPS = 2
BLOCK_SAMPLES = 16
SAMPLE_BITS = 8
INNER_BITS = 10
COEF_BITS = 10
COEF_ONE = 256
LMS_SAMPLES = 4096
ACCUMULATOR_BITS = 30

# Q tap of the Hilbert pair as (delay, coefficient), scaled by 16
HILBERT_Q_TAPS = ((0, -5), (2, -12), (4, -40), (6, 40), (8, 12), (10, 5))
HILBERT_I_DELAY = 5
HILBERT_DEPTH = 10

# notch taps as (delay, coefficient), scaled by 16
NOTCH_TAPS = ((0, -2), (1, -4), (2, 12), (3, -4), (4, -2))
NOTCH_DEPTH = 4

# coefficient store word
STORE_COEFS_PER_WORD = 4
STORE_FIELD_BITS = 11
STORE_VALID_BIT = 44
STORE_ADAPTED_BIT = 45
STORE_WORD_BITS = 46

IDENTITY_SET = (256, 0, 0, 256, 0, 0, 0, 0)


def history_depth(taps=PRECOMP_TAPS):
    return HILBERT_DEPTH + NOTCH_DEPTH + taps - 1


def rnd(value, shift):
    if shift < 1:
        raise ValueError("rnd needs a shift of at least 1")
    value = np.asarray(value, dtype=np.int64)
    half = np.int64(1) << (shift - 1)
    return np.where(value >= 0, (value + half) >> shift, -((half - value) >> shift))


def sat(value, bits, counter=None, stage=None):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    value = np.asarray(value, dtype=np.int64)

    # count clamps per stage and side
    if counter is not None:
        counter[stage, "high"] += int(np.count_nonzero(value > high))
        counter[stage, "low"] += int(np.count_nonzero(value < low))

    return np.clip(value, low, high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def delay(samples, count, cyclic):
    # Roll along the last axis for a periodic stream, else shift in zeros.
    if count == 0:
        return samples
    if cyclic:
        return np.roll(samples, count, axis=-1)
    shifted = np.zeros_like(samples)
    if count < samples.shape[-1]:
        shifted[..., count:] = samples[..., :-count]
    return shifted


def fir(samples, taps, cyclic):
    total = np.zeros_like(samples)
    for count, coefficient in taps:
        total = total + coefficient * delay(samples, count, cyclic)
    return total


def hilbert(samples, cyclic=False, counter=None, stage="hilbert"):
    samples = np.asarray(samples, dtype=np.int64)
    in_phase = 4 * delay(samples, HILBERT_I_DELAY, cyclic)
    quadrature = sat(rnd(fir(samples, HILBERT_Q_TAPS, cyclic), 4), INNER_BITS, counter, stage)
    return in_phase, quadrature


def mix(upper_i, upper_q, lower_i, lower_q, cos, sin, counter=None):
    # pre-add the sidebands
    sum_i = upper_i + lower_i
    sum_q = upper_q + lower_q
    difference_i = upper_i - lower_i
    difference_q = upper_q - lower_q

    # rotate by the position's cos and sin
    mixed_i = sat(rnd(sum_i * cos - sum_q * sin, 7), INNER_BITS, counter, "mixer_i")
    mixed_q = sat(rnd(difference_i * sin + difference_q * cos, 7), INNER_BITS, counter, "mixer_q")
    return mixed_i, mixed_q


def notch(samples, cyclic=False, counter=None, stage="notch"):
    samples = np.asarray(samples, dtype=np.int64)
    return sat(rnd(fir(samples, NOTCH_TAPS, cyclic), 4), INNER_BITS, counter, stage)


def precompensate(input_i, input_q, coefficients, taps=PRECOMP_TAPS, cyclic=False, counter=None):
    if taps not in (1, 2):
        raise ValueError("the coefficient store holds one or two taps")
    weight = [int(coefficients[index]) for index in range(4 * taps)]

    # sum the 2x2 products of every tap
    total_i = np.zeros_like(input_i)
    total_q = np.zeros_like(input_q)
    for tap in range(taps):
        late_i = delay(input_i, tap, cyclic)
        late_q = delay(input_q, tap, cyclic)
        total_i = total_i + weight[4 * tap + 0] * late_i + weight[4 * tap + 1] * late_q
        total_q = total_q + weight[4 * tap + 2] * late_i + weight[4 * tap + 3] * late_q

    output_i = sat(rnd(total_i, 10), SAMPLE_BITS, counter, "precomp_i")
    output_q = sat(rnd(total_q, 10), SAMPLE_BITS, counter, "precomp_q")
    return output_i, output_q


def run(upper, lower, cos, sin, coefficients, taps=PRECOMP_TAPS, cyclic=False, counter=None):
    upper = np.asarray(upper, dtype=np.int64)
    lower = np.asarray(lower, dtype=np.int64)
    cos = np.asarray(cos, dtype=np.int64)
    sin = np.asarray(sin, dtype=np.int64)

    upper_i, upper_q = hilbert(upper, cyclic, counter, "hilbert_upper")
    lower_i, lower_q = hilbert(lower, cyclic, counter, "hilbert_lower")
    mixed_i, mixed_q = mix(upper_i, upper_q, lower_i, lower_q, cos, sin, counter)
    notch_i = notch(mixed_i, cyclic, counter, "notch_i")
    notch_q = notch(mixed_q, cyclic, counter, "notch_q")
    dac_i, dac_q = precompensate(notch_i, notch_q, coefficients, taps, cyclic, counter)

    return {
        "upper_i": upper_i,
        "upper_q": upper_q,
        "lower_i": lower_i,
        "lower_q": lower_q,
        "mixer_i": mixed_i,
        "mixer_q": mixed_q,
        "notch_i": notch_i,
        "notch_q": notch_q,
        "dac_i": dac_i,
        "dac_q": dac_q,
    }


def periodic_blocks(upper_blocks, lower_blocks, cos, sin, coefficients, taps=PRECOMP_TAPS, counter=None):
    upper_blocks = np.asarray(upper_blocks, dtype=np.int64)
    lower_blocks = np.asarray(lower_blocks, dtype=np.int64)
    count = upper_blocks.shape[0]
    if count * BLOCK_SAMPLES < history_depth(taps):
        raise ValueError("period shorter than the filter history")

    # run one period as a ring so that every sample sees its cyclic history
    result = run(
        upper_blocks.reshape(-1),
        lower_blocks.reshape(-1),
        np.tile(np.asarray(cos, dtype=np.int64), count),
        np.tile(np.asarray(sin, dtype=np.int64), count),
        coefficients,
        taps,
        cyclic=True,
        counter=counter,
    )
    return {name: value.reshape(count, BLOCK_SAMPLES) for name, value in result.items()}


def switched_blocks(upper_blocks, lower_blocks, old_shift, new_shift, coefficients, taps=PRECOMP_TAPS):
    upper_blocks = np.asarray(upper_blocks, dtype=np.int64)
    lower_blocks = np.asarray(lower_blocks, dtype=np.int64)
    count = upper_blocks.shape[0]
    lead = -(-history_depth(taps) // BLOCK_SAMPLES)

    # Build, for every switch block s, a window of blocks s-lead .. s from zero history.
    # The leading blocks only prime the filters, so row s equals the stream run through the switch.
    window = (np.arange(count)[:, None] + np.arange(-lead, 1)[None, :]) % count
    upper = upper_blocks[window].reshape(count, -1)
    lower = lower_blocks[window].reshape(count, -1)
    cos = np.concatenate([np.tile(old_shift[0], lead), new_shift[0]])
    sin = np.concatenate([np.tile(old_shift[1], lead), new_shift[1]])

    result = run(upper, lower, cos, sin, coefficients, taps)
    start = lead * BLOCK_SAMPLES
    return {name: value[:, start:] for name, value in result.items()}


def shift_table(shift):
    cos = []
    sin = []
    for position in range(BLOCK_SAMPLES):
        angle = 2.0 * math.pi * shift * position / BLOCK_SAMPLES
        cos.append(int(sat(round_half_away(128.0 * math.cos(angle)), SAMPLE_BITS)))
        sin.append(int(sat(round_half_away(128.0 * math.sin(angle)), SAMPLE_BITS)))
    return cos, sin


def lms_correlate(input_i, input_q, error_i, error_q, taps=PRECOMP_TAPS):
    # The input arrays start with the sample before the window.
    inputs = (np.asarray(input_i, dtype=np.int64), np.asarray(input_q, dtype=np.int64))
    errors = (np.asarray(error_i, dtype=np.int64), np.asarray(error_q, dtype=np.int64))
    length = errors[0].shape[0]
    if inputs[0].shape[0] != length + 1:
        raise ValueError("the inputs need one sample more than the errors")

    correlation = []
    for tap in range(taps):
        for row in range(2):
            for column in range(2):
                late = inputs[column][1 - tap : 1 - tap + length]
                correlation.append(int(np.dot(errors[row], late)))

    # hold the accumulator width
    limit = 1 << (ACCUMULATOR_BITS - 1)
    for value in correlation:
        if not -limit <= value < limit:
            raise OverflowError("correlation exceeds the accumulator")
    return correlation


def lms_step(correlation, mu):
    if mu == 0:
        return [int(value) for value in correlation]
    return [int(value) for value in rnd(correlation, mu)]


def lms_update(coefficients, correlation, mu):
    step = lms_step(correlation, mu)
    return [int(sat(int(weight) - change, COEF_BITS)) for weight, change in zip(coefficients, step)]


def parity(coefficient):
    return bin(coefficient & ((1 << COEF_BITS) - 1)).count("1") & 1


def pack_store_word(coefficients, valid=1, adapted=0):
    word = 0
    for index, coefficient in enumerate(coefficients):
        field = (coefficient & ((1 << COEF_BITS) - 1)) | (parity(coefficient) << COEF_BITS)
        word |= field << (STORE_FIELD_BITS * index)
    word |= (valid & 1) << STORE_VALID_BIT
    word |= (adapted & 1) << STORE_ADAPTED_BIT
    return word


def unpack_store_word(word):
    coefficients = []
    parity_ok = []
    for index in range(STORE_COEFS_PER_WORD):
        field = word >> (STORE_FIELD_BITS * index)
        coefficient = to_signed(field & ((1 << COEF_BITS) - 1), COEF_BITS)
        coefficients.append(coefficient)
        parity_ok.append(((field >> COEF_BITS) & 1) == parity(coefficient))
    return {
        "coefficients": coefficients,
        "parity_ok": parity_ok,
        "valid": (word >> STORE_VALID_BIT) & 1,
        "adapted": (word >> STORE_ADAPTED_BIT) & 1,
    }


def store_save(shadow, adapted, taps=PRECOMP_TAPS):
    return [
        pack_store_word(shadow[STORE_COEFS_PER_WORD * macro : STORE_COEFS_PER_WORD * (macro + 1)], 1, adapted)
        for macro in range(taps)
    ]


def store_load(words):
    # Return the set, or None for a parity error or a word without its valid bit.
    shadow = []
    for word in words:
        fields = unpack_store_word(word)
        if not fields["valid"] or not all(fields["parity_ok"]):
            return None
        shadow.extend(fields["coefficients"])
    return shadow


# CTRL and REVISION of revision 1.2
REVISION = 0x00000102
CTRL_SKIP_SHIFT = 8
CTRL_AUTO_ADOPT_BIT = 24
AUTO_LOAD_EDGES = 3


def ctrl_fields(word):
    return {
        "mu": word & 0x1F,
        "skip": (word >> CTRL_SKIP_SHIFT) & 0x1FFF,
        "auto_adopt": (word >> CTRL_AUTO_ADOPT_BIT) & 1,
    }


def ctrl_word(fields):
    return fields["mu"] | fields["skip"] << CTRL_SKIP_SHIFT | fields["auto_adopt"] << CTRL_AUTO_ADOPT_BIT


# Levels are 0, 1 or None for unknown, as after power-up.
def level_and(a, b):
    if a == 0 or b == 0:
        return 0
    if a is None or b is None:
        return None
    return 1


def level_or(a, b):
    if a == 1 or b == 1:
        return 1
    if a is None or b is None:
        return None
    return 0


def level_not(a):
    return None if a is None else 1 - a


class Adoption:
    # The dsp_clk side of adoption, one call of edge() for each rising edge. The arguments of edge()
    # are the levels in the cycle before that edge. adopt is the synchronised rising edge of ADOPT,
    # apb_reset_seen the APB reset after its two synchroniser stages.

    def __init__(self):
        self.ctrl = ctrl_fields(0)
        self.capture_pending = False
        self.round_auto = None
        self.auto_stages = [None, None, None]
        self.mask = None
        self.shadow = None
        self.coef_data = None
        self.coef_input = None
        self.tiles = None
        self.edge_count = 0
        self.loads = []

    def write_ctrl(self, word):
        # refused while CAPTURE's handshake holds CTRL
        if self.capture_pending:
            return False
        self.ctrl = ctrl_fields(word)
        return True

    def read_ctrl(self):
        return ctrl_word(self.ctrl)

    def request_capture(self):
        self.capture_pending = True

    def apb_reset(self):
        self.ctrl = ctrl_fields(0)
        self.capture_pending = False

    def edge(self, capture=0, update=None, shadow_write=None, adopt=0, dsp_reset=0, apb_reset_seen=0):
        reset_seen = level_or(dsp_reset, apb_reset_seen)
        round_update = 0 if update is None else 1
        load = level_and(level_or(adopt, self.auto_stages[2]), level_not(self.mask))
        self.edge_count += 1

        # tiles
        if dsp_reset:
            self.tiles = IDENTITY_SET
        elif load == 1:
            self.tiles = self.coef_input
            self.loads.append((self.edge_count, self.coef_input))
        elif load is None:
            self.tiles = None

        # shadow set and its two stages to the tiles
        self.coef_input = self.coef_data
        self.coef_data = self.shadow
        if dsp_reset:
            self.shadow = IDENTITY_SET
        elif round_update:
            self.shadow = tuple(update)
        elif shadow_write is not None:
            self.shadow = tuple(shadow_write)

        # automatic load and the round's flag
        self.auto_stages = [level_and(round_update, self.round_auto)] + self.auto_stages[:2]
        self.mask = reset_seen
        taken = self.ctrl["auto_adopt"] if capture else self.round_auto
        self.round_auto = level_and(level_not(reset_seen), taken)
        if capture:
            self.capture_pending = False
        return load


def apb_reset_seen_edges(first_edge, late=False, held_edges=80):
    # Give the edges before which apb_reset_seen is 1, for an apb_rst_n that falls just before
    # first_edge. The second stage shows it at the second edge, or the third when the first
    # stage settles late, and the flops behind it act on the next.
    seen = first_edge + 1 + (1 if late else 0)
    return range(seen + 1, seen + 1 + held_edges)


def auto_load_kept(update_edge, first_edge, late=False):
    # An APB reset whose pin falls before the update edge cancels the load, except a fall in the
    # last cycle before it with a late first stage.
    if first_edge < update_edge:
        return False
    return not (first_edge == update_edge and not late)
