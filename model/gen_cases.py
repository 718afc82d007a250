#!/usr/bin/env python3
# Assens-TX test vector generator

import argparse
import math
import random
import re
import sys
import textwrap
from collections import Counter
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import assens_model as model

SEED = 0x41535458
BLOCKS = 2048
SATURATE_BLOCKS = 64
STREAM_START_BACK = 4

WEIGHTS_A = (250, 9, -6, 263, -12, 4, 3, -10)
WEIGHTS_B = (266, -14, 11, 247, 15, -5, -8, 13)
SATURATE_WEIGHTS = (511, -512, -512, 511, 511, -512, -512, 511)
SATURATE_COS = tuple(127 if position % 2 == 0 else -128 for position in range(16))
SATURATE_SIN = tuple(127 if (position // 2) % 2 == 0 else -128 for position in range(16))

LMS_MU = 14
LMS_WEIGHTS = (120, 40, -30, -180, 60, -75, 90, -20)

SATURATING_STAGES = (
    "hilbert_upper",
    "hilbert_lower",
    "mixer_i",
    "mixer_q",
    "notch_i",
    "notch_q",
    "precomp_i",
    "precomp_q",
)


def pack(fields, width):
    mask = (1 << width) - 1
    value = 0
    for index, field in enumerate(fields):
        value |= (int(field) & mask) << (width * index)
    return value


def write_hex(path, words, bits):
    digits = bits // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word & ((1 << bits) - 1):0{digits}x}\n")
    print(f"  wrote {path.name}: {len(words)} lines of {bits} bits, {path.stat().st_size} bytes")


def raised_cosine_taps(rolloff=0.35, span=8, peak=64):
    # two samples a symbol, so tap k sits at k/2 symbols
    taps = []
    for k in range(-span, span + 1):
        time = k / 2.0
        shape = 1.0 if k == 0 else math.sin(math.pi * time) / (math.pi * time)
        shape *= math.cos(math.pi * rolloff * time) / (1.0 - (2.0 * rolloff * time) ** 2)
        taps.append((k, model.round_half_away(peak * shape)))
    return taps


def payload_stream(generator, samples, taps):
    # upsample PAM4 symbols by two and filter them as a ring
    symbols = np.zeros(samples, dtype=np.int64)
    for index in range(0, samples, 2):
        symbols[index] = (-3, -1, 1, 3)[generator.getrandbits(2)]
    shaped = np.zeros(samples, dtype=np.int64)
    for k, coefficient in taps:
        shaped += coefficient * np.roll(symbols, k)

    # scale by 7/32, which leaves a few clamps on the overshoot
    return model.sat(model.rnd(7 * shaped, 5), model.SAMPLE_BITS)


def stream_words(upper, lower):
    return [pack(list(upper[block]) + list(lower[block]), 8) for block in range(upper.shape[0])]


def dac_words(result):
    blocks = result["dac_i"].shape[0]
    return [pack(list(result["dac_i"][block]) + list(result["dac_q"][block]), 8) for block in range(blocks)]


def capture_words(result):
    words = []
    for block in range(result["notch_i"].shape[0]):
        samples = [pack((i, q), 10) for i, q in zip(result["notch_i"][block], result["notch_q"][block])]
        words.append(pack(samples, 20))
    return words


def config_words(shift, weights):
    cos, sin = shift
    mixer = [pack((cos[position], sin[position]), 8) for position in range(16)]
    return mixer + [weight & 0xFFFF for weight in weights]


def saturate_stream(generator):
    square = [127] * 6 + [-128] * 6
    segment = 8 * model.BLOCK_SAMPLES

    def repeat(pattern):
        return [pattern[index % len(pattern)] for index in range(segment)]

    def extremes():
        return [(-128, 127)[generator.getrandbits(1)] for _ in range(segment)]

    # pair the upper and lower patterns segment by segment
    pairs = [
        (repeat(square), repeat(square)),
        (repeat(square), repeat([-value - 1 for value in square])),
        (repeat([127, -128]), repeat([127])),
        (repeat([127, 127, -128, -128]), repeat([-128, -128, 127, 127])),
        (extremes(), extremes()),
        (repeat([127]), repeat([-128])),
        (repeat(square), extremes()),
        (repeat([-128]), repeat([-128])),
    ]
    upper = np.array([value for pair in pairs for value in pair[0]], dtype=np.int64)
    lower = np.array([value for pair in pairs for value in pair[1]], dtype=np.int64)
    return upper.reshape(SATURATE_BLOCKS, -1), lower.reshape(SATURATE_BLOCKS, -1)


def tie_adjust(errors, inputs, first, second, mu):
    # Put 64 and 1 on two inputs, then pick their errors so that the correlation
    # leaves exactly half a step over a multiple of 2**mu.
    inputs[first] = 64
    inputs[second] = 1
    errors[first - 1] = 0
    errors[second - 1] = 0
    base = int(np.dot(errors, inputs[1:]))
    step = 1 << mu
    offset = ((step >> 1) - base) % step
    if offset >= step >> 1:
        offset -= step
    coarse = max(-128, min(127, model.round_half_away(offset / 64)))
    errors[first - 1] = coarse
    errors[second - 1] = offset - 64 * coarse


def lms_example(generator):
    samples = model.LMS_SAMPLES

    # draw full-range inputs, half of them at the rails
    def draw_input():
        if generator.random() < 0.5:
            return (-512, 511)[generator.getrandbits(1)]
        return generator.randint(-512, 511)

    input_i = np.array([draw_input() for _ in range(samples + 1)], dtype=np.int64)
    input_q = np.array([draw_input() for _ in range(samples + 1)], dtype=np.int64)

    # tie the errors to the inputs so that g[1] and g[2] grow past 2**27
    now_i = input_i[1:]
    now_q = input_q[1:]
    noise_i = np.array([generator.randint(-16, 16) for _ in range(samples)], dtype=np.int64)
    noise_q = np.array([generator.randint(-16, 16) for _ in range(samples)], dtype=np.int64)
    error_i = model.sat(-(now_q >> 2) + (now_i >> 7) + noise_i, model.SAMPLE_BITS)
    error_q = model.sat((now_i >> 2) - (now_q >> 7) + noise_q, model.SAMPLE_BITS)

    # set rounding ties on g[0] and g[3] (input index is sample index + 1)
    tie_adjust(error_i, input_i, 4001, 4002, LMS_MU)
    tie_adjust(error_q, input_q, 4011, 4012, LMS_MU)

    correlation = model.lms_correlate(input_i, input_q, error_i, error_q)
    step = model.lms_step(correlation, LMS_MU)
    updated = model.lms_update(LMS_WEIGHTS, correlation, LMS_MU)
    return input_i, input_q, error_i, error_q, correlation, step, updated


def check_lms_example(correlation, updated):
    half = 1 << (LMS_MU - 1)
    ties = [value for value in correlation if value % (1 << LMS_MU) == half]
    raw = [weight - step for weight, step in zip(LMS_WEIGHTS, model.lms_step(correlation, LMS_MU))]
    problems = []
    if not any(value > 0 for value in ties):
        problems.append("no positive tie")
    if not any(value < 0 for value in ties):
        problems.append("no negative tie")
    if not any(value > 511 for value in raw):
        problems.append("no high clamp")
    if not any(value < -512 for value in raw):
        problems.append("no low clamp")
    if sum(-512 <= value <= 511 for value in raw) < 4:
        problems.append("fewer than four unclamped coefficients")
    if max(abs(value) for value in correlation) < 1 << 27:
        problems.append("correlation below 2**27")
    if problems:
        raise SystemExit("LMS example lacks: " + ", ".join(problems))
    print(f"  LMS example: ties {ties}, updated {updated}")


def lms_words(example):
    input_i, input_q, error_i, error_q, correlation, step, updated = example
    words = [LMS_MU]
    words += [weight for weight in LMS_WEIGHTS]
    words += [pack((i, q), 10) for i, q in zip(input_i, input_q)]
    words += [pack((i, q), 8) for i, q in zip(error_i, error_q)]
    words += correlation
    words += step
    words += updated
    return words


def check_saturation(counter):
    sides = [(stage, side) for stage in SATURATING_STAGES for side in ("high", "low")]
    missing = [f"{stage} {side}" for stage, side in sides if counter[stage, side] == 0]
    if missing:
        raise SystemExit("saturation case never clamps: " + ", ".join(missing))
    for stage in SATURATING_STAGES:
        print(f"  {stage:14s} clamps high {counter[stage, 'high']:5d}, low {counter[stage, 'low']:5d}")


def check_switch(switched, old, new):
    for name in ("dac_i", "dac_q"):
        if switched[name].shape != old[name].shape:
            raise SystemExit("switch rows do not match the period")
    same_old = [
        block
        for block in range(BLOCKS)
        if np.array_equal(switched["dac_i"][block], old["dac_i"][block])
        and np.array_equal(switched["dac_q"][block], old["dac_q"][block])
    ]
    if same_old:
        raise SystemExit(f"switch block equals the old configuration at blocks {same_old[:8]}")
    same_new = sum(
        np.array_equal(switched["dac_i"][block], new["dac_i"][block])
        and np.array_equal(switched["dac_q"][block], new["dac_q"][block])
        for block in range(BLOCKS)
    )
    print(f"  every switch block differs from config A, {same_new} equal config B")


def signed_list(values):
    return ", ".join(str(int(value)) for value in values)


def reflow(text):
    # refill plain paragraphs, leave headings, tables and literal blocks alone
    blocks = []
    for block in text.strip("\n").split("\n\n"):
        lines = block.split("\n")
        heading = len(lines) == 2 and set(lines[1]) <= set("=-")
        if heading or block.startswith((" ", "..")):
            blocks.append(block)
        else:
            # keep inline literals on one line
            joined = re.sub(r"``[^`]*``", lambda match: match.group(0).replace(" ", "\0"), " ".join(lines))
            blocks.append(textwrap.fill(joined, width=78, break_on_hyphens=False).replace("\0", " "))
    return "\n\n".join(blocks) + "\n"


def readme_text(shifts, stats, clamps, example):
    input_i, input_q, error_i, error_q, correlation, step, updated = example
    samples = model.LMS_SAMPLES
    table_rows = []
    for position in range(16):
        table_rows.append(
            f"   * - {position}\n"
            f"     - {shifts[1][0][position]}\n"
            f"     - {shifts[1][1][position]}\n"
            f"     - {shifts[3][0][position]}\n"
            f"     - {shifts[3][1][position]}\n"
            f"     - {SATURATE_COS[position]}\n"
            f"     - {SATURATE_SIN[position]}"
        )
    clamp_rows = []
    for stage in SATURATING_STAGES:
        clamp_rows.append(f"   * - {stage}\n     - {clamps[stage, 'high']}\n     - {clamps[stage, 'low']}")

    return f"""Test vectors
============

The files here are written by the reference model (``model/assens_model.py``)
and read by the testbench with ``$readmemh``. Every file is plain hexadecimal,
one word a line, most significant digit first, without address markers. The
generator is deterministic (seed 0x{SEED:08X}), so you regenerate the set from
the repository root with::

   python3 model/gen_cases.py

It writes into ``tests/cases`` unless you give ``--out DIR``. It stops with an
error if the saturation case leaves a stage unclamped, if a retune block
matches the old configuration, or if the LMS example lacks one of its
rounding and clamping cases. You run the model's own checks with
``python3 model/test_model.py`` (or ``python3 -m pytest model`` where pytest
is installed).

Periodic stream
---------------

The stream holds N = {BLOCKS} blocks of 16 samples a stream. It is periodic:
the history of block k comes from blocks k-1, k-2 and so on, modulo N. You
stream the blocks cyclically from block N-{STREAM_START_BACK} and compare the
DAC outputs from block 0 on. The filters reach {model.history_depth()} samples
back (10 in the Hilbert pair, 4 in the notch, 1 in the precompensator), so
the {STREAM_START_BACK} blocks before block 0 fill every history.

Each stream is a PAM4 payload at two samples a symbol, shaped by a
raised-cosine filter (roll-off 0.35) as a ring, so that the wrap from block
N-1 to block 0 is as smooth as the rest. The upper stream peaks at
{stats['upper_peak']} with an RMS of {stats['upper_rms']:.1f}, the lower at
{stats['lower_peak']} with {stats['lower_rms']:.1f}. At this level the
overshoot clamps a few values over one period, as the table shows.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Clamps
     - Stages
{chr(10).join(stats['clamp_rows'])}

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Bits
     - Contents
   * - ``stream.hex``
     - {BLOCKS}
     - 256
     - Block k as {{stream_lower[127:0], stream_upper[127:0]}}
   * - ``config_A.hex``, ``config_B.hex``, ``config_C.hex``
     - 24
     - 16
     - Lines 0 to 15 hold {{sin_p[7:0], cos_p[7:0]}}, lines 16 to 23 hold w[i]
       sign-extended to 16 bits
   * - ``dac_A.hex``, ``dac_B.hex``, ``dac_C.hex``
     - {BLOCKS}
     - 256
     - DAC block k of the periodic steady state as {{dac_q[127:0], dac_i[127:0]}}
   * - ``retune_switch.hex``
     - {BLOCKS}
     - 256
     - Line s holds DAC block s when the mixer switches from A to B at block s
   * - ``capture_A.hex``
     - {BLOCKS}
     - 320
     - Precompensator input of block k under A, sample p in [20p+19:20p]
       with I in its low 10 bits and Q in its high 10 bits
   * - ``lms_check.hex``
     - {1 + 8 + samples + 1 + samples + 24}
     - 32
     - One LMS round, laid out below
   * - ``saturate_stream.hex``
     - {SATURATE_BLOCKS}
     - 256
     - Extreme stream, same layout as ``stream.hex``
   * - ``saturate_config.hex``
     - 24
     - 16
     - Extreme configuration, same layout as ``config_A.hex``
   * - ``saturate_dac.hex``
     - {SATURATE_BLOCKS}
     - 256
     - Periodic steady state of the extreme case, same layout as ``dac_A.hex``

Sample p of every 128-bit bus is bits [8p+7:8p], two's complement, with
position 0 the earliest sample of a block.

Configurations
--------------

The mixer tables follow cos_p = sat8(round(128 cos(2 pi m p / 16))) and the
same with sine, so 128 becomes 127. No value of these tables falls on a
rounding tie.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Shift m
     - Coefficients w[0] to w[7]
   * - A
     - 1
     - WA = {signed_list(WEIGHTS_A)}
   * - B
     - 3
     - WA = {signed_list(WEIGHTS_A)}
   * - C
     - 1
     - WB = {signed_list(WEIGHTS_B)}
   * - saturate
     - table below
     - {signed_list(SATURATE_WEIGHTS)}

WA has a gain of about 0.98 on I and 1.03 on Q, small cross terms and a
small second tap. WB leans the other way with larger cross terms.

.. list-table::
   :header-rows: 1

   * - p
     - cos, m=1
     - sin, m=1
     - cos, m=3
     - sin, m=3
     - cos, saturate
     - sin, saturate
{chr(10).join(table_rows)}

Retune
------

Line s of ``retune_switch.hex`` is the DAC block s of a stream in which the
mixer uses configuration A for every block before s and configuration B for
block s and later. The earlier blocks keep their A mixer outputs in the notch
and precompensator history. Both configurations use WA, so only the mixer
changes. Block s-1 equals ``dac_A.hex`` and block s+1 equals ``dac_B.hex``.
No line of ``retune_switch.hex`` equals the same line of ``dac_A.hex``, so
the first block that leaves configuration A marks the switch.

Saturation case
---------------

The extreme stream holds N2 = {SATURATE_BLOCKS} blocks and follows the same
cyclic rule, so you start it at block {SATURATE_BLOCKS - STREAM_START_BACK}.
It is built from square waves of period 12 (the worst case of the Hilbert Q
tap), alternating and period-4 patterns, constants and random rails, with the
two streams equal, opposed or unrelated. The generator counts the clamps of
every stage over one period and stops if any side of any stage is never
clamped.

.. list-table::
   :header-rows: 1

   * - Stage
     - High clamps
     - Low clamps
{chr(10).join(clamp_rows)}

LMS example
-----------

``lms_check.hex`` holds one round of {samples} samples for the precompensator
with two taps, so that you can check the testbench's own correlation and
update against the model. Every line is 32 bits. Signed values are
sign-extended to 32 bits.

.. list-table::
   :header-rows: 1

   * - Lines
     - Contents
   * - 0
     - mu (here {LMS_MU})
   * - 1 to 8
     - Shadow set w[0] to w[7] before the update
   * - 9
     - Sample before the window x[-1] as {{Q[19:10], I[9:0]}}
   * - 10 to {9 + samples}
     - Precompensator input x[0] to x[{samples - 1}], same layout
   * - {10 + samples} to {9 + 2 * samples}
     - Errors e[0] to e[{samples - 1}] as {{Q[15:8], I[7:0]}}
   * - {10 + 2 * samples} to {17 + 2 * samples}
     - Correlations g[0] to g[7]
   * - {18 + 2 * samples} to {25 + 2 * samples}
     - Rounded steps rnd(g[i], mu)
   * - {26 + 2 * samples} to {33 + 2 * samples}
     - Updated set w[0] to w[7]

The inputs sit at the rails half the time. The errors follow the inputs, so
g[1] and g[2] reach {correlation[1]} and {correlation[2]} and clamp their
coefficients at 511 and -512. g[0] = {correlation[0]} and g[3] =
{correlation[3]} fall exactly on a positive and a negative rounding tie. The
updated set is {signed_list(updated)}.
"""


def main():
    parser = argparse.ArgumentParser(description="Write the Assens-TX test vectors.")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    arguments = parser.parse_args()
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    generator = random.Random(SEED)

    print(f"payload stream, {BLOCKS} blocks")
    taps = raised_cosine_taps()
    upper = payload_stream(generator, BLOCKS * 16, taps)
    lower = payload_stream(generator, BLOCKS * 16, taps)
    stats = {
        "upper_peak": int(np.abs(upper).max()),
        "lower_peak": int(np.abs(lower).max()),
        "upper_rms": float(np.sqrt(np.mean(upper.astype(float) ** 2))),
        "lower_rms": float(np.sqrt(np.mean(lower.astype(float) ** 2))),
        "clamp_rows": [],
    }
    upper = upper.reshape(BLOCKS, 16)
    lower = lower.reshape(BLOCKS, 16)
    write_hex(out / "stream.hex", stream_words(upper, lower), 256)

    print("configurations A, B and C")
    shifts = {1: model.shift_table(1), 3: model.shift_table(3)}
    configurations = {"A": (shifts[1], WEIGHTS_A), "B": (shifts[3], WEIGHTS_A), "C": (shifts[1], WEIGHTS_B)}
    results = {}
    for name, (shift, weights) in configurations.items():
        counter = Counter()
        results[name] = model.periodic_blocks(upper, lower, shift[0], shift[1], weights, counter=counter)
        stages = ", ".join(sorted({stage for (stage, side), count in counter.items() if count})) or "none"
        total = sum(counter.values())
        stats["clamp_rows"].append(f"   * - {name}\n     - {total}\n     - {stages}")
        print(f"  config {name}: {total} clamps over the period, stages {stages}")
        write_hex(out / f"config_{name}.hex", config_words(shift, weights), 16)
        write_hex(out / f"dac_{name}.hex", dac_words(results[name]), 256)
    write_hex(out / "capture_A.hex", capture_words(results["A"]), 320)

    print("retune from A to B")
    switched = model.switched_blocks(upper, lower, shifts[1], shifts[3], WEIGHTS_A)
    check_switch(switched, results["A"], results["B"])
    write_hex(out / "retune_switch.hex", dac_words(switched), 256)

    print(f"saturation case, {SATURATE_BLOCKS} blocks")
    extreme_upper, extreme_lower = saturate_stream(generator)
    clamps = Counter()
    extreme = model.periodic_blocks(
        extreme_upper, extreme_lower, SATURATE_COS, SATURATE_SIN, SATURATE_WEIGHTS, counter=clamps
    )
    check_saturation(clamps)
    write_hex(out / "saturate_stream.hex", stream_words(extreme_upper, extreme_lower), 256)
    write_hex(out / "saturate_config.hex", config_words((SATURATE_COS, SATURATE_SIN), SATURATE_WEIGHTS), 16)
    write_hex(out / "saturate_dac.hex", dac_words(extreme), 256)

    print(f"LMS example, mu {LMS_MU}")
    example = lms_example(generator)
    check_lms_example(example[4], example[6])
    write_hex(out / "lms_check.hex", lms_words(example), 32)

    readme = out / "README.rst"
    readme.write_text(reflow(readme_text(shifts, stats, clamps, example)))
    print(f"  wrote {readme.name}")

    total = sum(path.stat().st_size for path in out.iterdir() if path.is_file())
    print(f"done, {total} bytes in {out}")


if __name__ == "__main__":
    main()
