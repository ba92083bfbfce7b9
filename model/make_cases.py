#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_cases.py : generator of the testbench cases
# -----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fbc_decoder  # noqa: E402
import fbc_images as images  # noqa: E402
from fbc_model import (REGISTER_NAMES, FrameSettings, frame_writes, image_beats, pack_beat,  # noqa: E402
                       run_stream, slice_words)

# -----------------------------------------------------------------------------
# Kernels
# -----------------------------------------------------------------------------

# Tap order is upper left to lower right, centre at 4. Codes 1 to 7 weigh
# 1 down to 1/64 and bit 3 negates.
IDENTITY = (0, 0, 0, 0, 1, 0, 0, 0, 0)
SPR_GREEN = (0, 4, 0, 4, 2, 4, 0, 4, 0)
SPR_RED = (0, 0, 0, 3, 2, 3, 0, 0, 0)
SPR_BLUE = (0, 4, 0, 12, 1, 12, 0, 4, 0)
SOFT = (5, 4, 5, 4, 3, 4, 5, 4, 5)
SHARPEN = (0, 11, 0, 11, 1, 11, 0, 11, 0)
VERTICAL = (0, 3, 0, 0, 2, 0, 0, 3, 0)
DIAGONAL = (4, 0, 0, 0, 2, 0, 0, 0, 4)
EMBOSS = (12, 0, 0, 0, 1, 0, 0, 0, 4)
CLAMP_HIGH = (0, 0, 0, 1, 1, 1, 0, 0, 0)
CLAMP_LOW = (0, 9, 0, 9, 1, 9, 0, 9, 0)


FULL_WIDTH = 2880


def frame_width(groups, engine_count):
    return 4 * engine_count * groups


def packed_pitch(width, engine_count, extra=0):
    return engine_count * slice_words(width, engine_count) + extra


def frame(engine_count, groups, height, **fields):
    width = frame_width(groups, engine_count)
    fields.setdefault("line_pitch", packed_pitch(width, engine_count))
    return FrameSettings(width=width, height=height, **fields)


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_workload(engine_count):
    rng = images.seeded(101)
    settings = FrameSettings(width=FULL_WIDTH, height=6, kernel_r=SPR_RED, kernel_g=SPR_GREEN,
                             kernel_b=SPR_BLUE)
    image = images.desktop(FULL_WIDTH, 6, rng)
    return [settings], image_beats(image)


def case_frames(engine_count):
    rng = images.seeded(202)
    plan = [
        frame(engine_count, 4, 6, kernel_r=SPR_RED, kernel_g=SPR_GREEN, kernel_b=SPR_BLUE,
              line_pitch=packed_pitch(frame_width(4, engine_count), engine_count, 2),
              base0=0x000100, base1=0x004000),
        frame(engine_count, 8, 4, text_enable=0, kernel_r=SOFT, kernel_g=DIAGONAL,
              kernel_b=EMBOSS, line_pitch=packed_pitch(frame_width(8, engine_count), engine_count, 5),
              base0=0x010000, base1=0xFFFFF8, rc_offset=-40, rc_shift=4, rc_qmin=1),
        frame(engine_count, 2, 3, kernel_r=IDENTITY, kernel_g=SOFT, kernel_b=VERTICAL,
              base0=0x123450, base1=0x200000, rc_offset=16, rc_shift=6, rc_qmin=0),
        frame(engine_count, 20, 2, text_enable=0, kernel_r=EMBOSS, kernel_g=IDENTITY, kernel_b=SOFT,
              line_pitch=packed_pitch(frame_width(20, engine_count), engine_count, 10),
              base0=0x300000, base1=0x0ABCD0, rc_offset=64, rc_shift=3, rc_qmin=2),
        frame(engine_count, 5, 5, kernel_r=VERTICAL, kernel_g=EMBOSS,
              kernel_b=DIAGONAL, base0=0xFFFFF0, base1=0x0C0000, rc_offset=-3, rc_shift=5,
              rc_qmin=0),
        frame(engine_count, 3, 3, text_enable=0, kernel_r=DIAGONAL, kernel_g=SHARPEN, kernel_b=SPR_RED,
              line_pitch=packed_pitch(frame_width(3, engine_count), engine_count, 1),
              base0=0x000000, base1=0x0A0000, rc_offset=0, rc_shift=2, rc_qmin=3),
    ]

    # Full-width frames back to back, so that engine 0 codes the first slice
    # line of a frame while the last engine is still on the frame before
    plan += [
        FrameSettings(width=FULL_WIDTH, height=3, kernel_r=SOFT, kernel_g=EMBOSS, kernel_b=DIAGONAL,
                      line_pitch=packed_pitch(FULL_WIDTH, engine_count, 3),
                      base0=0x200000, base1=0x240000, rc_offset=24, rc_shift=5, rc_qmin=0),
        FrameSettings(width=FULL_WIDTH, height=2, text_enable=0, kernel_r=SPR_RED, kernel_g=SPR_GREEN,
                      kernel_b=SPR_BLUE, line_pitch=packed_pitch(FULL_WIDTH, engine_count, 7),
                      base0=0x280000, base1=0x2C0000, rc_offset=-60, rc_shift=6, rc_qmin=1),
        FrameSettings(width=FULL_WIDTH, height=4, kernel_r=DIAGONAL, kernel_g=SOFT, kernel_b=EMBOSS,
                      line_pitch=packed_pitch(FULL_WIDTH, engine_count),
                      base0=0x500000, base1=0x540000, rc_offset=100, rc_shift=4, rc_qmin=2),
    ]
    for before, after in zip(plan, plan[1:]):
        same = [name for name, a, b in zip(REGISTER_NAMES, before.registers(), after.registers())
                if a == b]
        if same:
            raise ValueError("frames case keeps %s between frames" % ", ".join(same))
    content = [
        lambda w, h: images.columns([images.smooth(w // 2, h, rng),
                                     images.glyphs(w - w // 2, h, rng, (900, 900, 900), [(50, 60, 70)])]),
        lambda w, h: images.gradient(w, h, rng),
        lambda w, h: images.noise(w, h, rng),
        lambda w, h: images.desktop(w, h, rng),
        lambda w, h: images.smooth(w, h, rng, grain=20),
        lambda w, h: images.glyphs(w, h, rng, (0, 0, 0), [(1023, 1023, 1023), (1023, 0, 0)]),
        lambda w, h: images.desktop(w, h, rng),
        lambda w, h: images.columns([images.noise(w // 3, h, rng),
                                     images.gradient(w - w // 3, h, rng)]),
        lambda w, h: images.columns([images.smooth(w // 2, h, rng, grain=12),
                                     images.glyphs(w - w // 2, h, rng, (200, 210, 230), [(0, 0, 0)])]),
    ]
    beats = []
    for settings, draw in zip(plan, content):
        beats += image_beats(draw(settings.width, settings.height))
    return plan, beats


TALL_HEIGHT = 200


def case_minimum(engine_count):
    rng = images.seeded(303)
    width = frame_width(1, engine_count)
    kernels = [IDENTITY, SPR_GREEN, SHARPEN, SOFT, CLAMP_LOW, SPR_RED, VERTICAL, CLAMP_HIGH]
    plan = []
    beats = []
    for index in range(8):
        settings = FrameSettings(width=width, height=2, line_pitch=engine_count + index,
                                 base0=0x000800 * (index + 1), base1=0x400000 + 0x40 * index,
                                 text_enable=index % 3 != 2,
                                 rc_offset=8 * index - 24, rc_shift=3 + index % 4,
                                 rc_qmin=index % 3,
                                 kernel_r=kernels[index], kernel_g=kernels[(index + 3) % 8],
                                 kernel_b=kernels[(index + 5) % 8])
        plan.append(settings)
        beats += image_beats(images.mixed(width, 2, rng))

    # Tall frame: every slice line is 2 pairs and 14 pad pairs, whose
    # credits return in bursts, so a credit lost per line starves an engine.
    tall = FrameSettings(width=width, height=TALL_HEIGHT, line_pitch=engine_count,
                         base0=0x600000, base1=0x680000, kernel_g=SPR_GREEN)
    plan.append(tall)
    beats += image_beats(images.mixed(width, TALL_HEIGHT, rng))
    return plan, beats


def stray_beats(rng, count):
    return [(pack_beat(images.noise(4, 1, rng)[0]), False, rng.random() < 0.5)
            for _ in range(count)]


def case_malformed(engine_count):
    rng = images.seeded(404)
    plan = [
        frame(engine_count, 4, 3, kernel_g=SPR_GREEN, base0=0x001000, base1=0x002000),
        frame(engine_count, 2, 4, kernel_r=SOFT, base0=0x003000, base1=0x004000),
        frame(engine_count, 4, 2, enable=0, base0=0x005000, base1=0x006000),
        frame(engine_count, 4, 4, kernel_b=SHARPEN, base0=0x007000, base1=0x008000),
        frame(engine_count, 3, 3, base0=0x009000, base1=0x00A000),
    ]
    beats = stray_beats(rng, 3)

    # Frame 0, px_eol missing on the last beat of row 1
    first = image_beats(images.smooth(plan[0].width, plan[0].height, rng))
    per_line = plan[0].width // 4
    data, sof, _ = first[2 * per_line - 1]
    first[2 * per_line - 1] = (data, sof, False)
    beats += first

    # Frame 1, px_eol on a middle beat of row 2
    second = image_beats(images.glyphs(plan[1].width, plan[1].height, rng, (20, 20, 20),
                                       [(1000, 980, 0)]))
    per_line = plan[1].width // 4
    data, sof, _ = second[2 * per_line + 1]
    second[2 * per_line + 1] = (data, sof, True)
    beats += second

    # Frame 2 disabled, then stray beats between frames
    beats += image_beats(images.noise(plan[2].width, plan[2].height, rng))
    beats += stray_beats(rng, 2)

    # Frame 3 cut short one and a half rows in
    third = image_beats(images.gradient(plan[3].width, plan[3].height, rng))
    beats += third[:plan[3].width // 4 * 3 // 2]

    # Frame 4 starts with the early px_sof
    beats += image_beats(images.mixed(plan[4].width, plan[4].height, rng))
    return plan, beats


def case_text(engine_count):
    rng = images.seeded(505)
    width = frame_width(32, engine_count)
    half = width // 2
    image = images.columns([
        images.glyphs(half, 6, rng, (1023, 1023, 1023), [(0, 0, 0)]),
        images.glyphs(width - half, 6, rng, (16, 40, 120), [(1023, 1023, 1023), (1023, 700, 0)]),
    ])
    plan = [
        frame(engine_count, 32, 6, text_enable=1, base0=0x010000, base1=0x020000),
        frame(engine_count, 32, 6, text_enable=0, base0=0x010000, base1=0x020000),
    ]
    return plan, image_beats(image) * 2


def case_stress(engine_count):
    rng = images.seeded(606)
    plan = [
        frame(engine_count, 16, 4, base0=0x100000, base1=0x110000),
        frame(engine_count, 80, 2, rc_shift=15, base0=0x120000, base1=0x130000),
        frame(engine_count, 16, 3, rc_qmin=3, base0=0x140000, base1=0x150000),
        frame(engine_count, 16, 3, rc_offset=-200, rc_shift=4, base0=0x160000, base1=0x170000),
        frame(engine_count, 16, 4, kernel_r=CLAMP_HIGH, kernel_g=SHARPEN, kernel_b=CLAMP_LOW,
              rc_qmin=15, base0=0x180000, base1=0x190000),
        frame(engine_count, 16, 4, kernel_r=CLAMP_LOW, kernel_g=CLAMP_HIGH, kernel_b=CLAMP_HIGH,
              rc_offset=32767, rc_shift=0, base0=0x1A0000, base1=0x1B0000),
    ]
    content = [
        lambda w, h: images.noise(w, h, rng),
        lambda w, h: images.noise(w, h, rng),
        lambda w, h: images.smooth(w, h, rng, grain=60),
        lambda w, h: images.columns([images.noise(w // 2, h, rng),
                                     images.gradient(w - w // 2, h, rng)]),
        lambda w, h: images.noise(w, h, rng),
        lambda w, h: images.columns([images.flat(w // 4, h, (1023, 1023, 1023)),
                                     images.noise(w // 2, h, rng, 800, 1023),
                                     images.noise(w - w // 4 - w // 2, h, rng, 0, 200)]),
    ]
    beats = []
    for settings, draw in zip(plan, content):
        beats += image_beats(draw(settings.width, settings.height))
    return plan, beats


def case_after_reset(engine_count):
    rng = images.seeded(707)
    plan = [
        frame(engine_count, 4, 2, base0=0x040000, base1=0x040000),
        frame(engine_count, 8, 2, base0=0x040000, base1=0x040000),
        frame(engine_count, 2, 3, base0=0x040000, base1=0x040000),
    ]
    beats = []
    for settings in plan:
        beats += image_beats(images.mixed(settings.width, settings.height, rng))

    # One image under two whole sets, for the commit and load cases
    first = frame(engine_count, 2, 2, base0=0x050000, base1=0x050000, kernel_r=SPR_RED,
                  kernel_g=SPR_GREEN, kernel_b=SPR_BLUE, rc_offset=-16, rc_shift=4, rc_qmin=1)
    second = frame(engine_count, 2, 2, base0=0x058000, base1=0x058000, text_enable=0,
                   kernel_r=SOFT, kernel_g=SHARPEN, kernel_b=VERTICAL, rc_offset=40,
                   rc_shift=6, rc_qmin=2)
    image = images.mixed(first.width, first.height, rng)
    plan += [first, second]
    beats += image_beats(image) * 2
    return plan, beats


# Slices that overlap. At LINE_PITCH = L + 2 the line of engine e overlaps
# that of engine e - 1 in the next row, and up to E lines meet at one
# address. The second frame overlaps by half a line and wraps at 2^24.
def case_overlap(engine_count):
    rng = images.seeded(808)
    words = slice_words(frame_width(20, engine_count), engine_count)
    plan = [
        frame(engine_count, 20, 4, line_pitch=words + 2, base0=0x060000, base1=0x070000,
              kernel_g=SPR_GREEN),
        frame(engine_count, 20, 3, line_pitch=(engine_count - 1) * words + words // 2,
              base0=0x080000, base1=0xFFFFC0, text_enable=0, kernel_r=SOFT, rc_shift=4),
    ]
    beats = []
    for settings in plan:
        beats += image_beats(images.columns([
            images.noise(settings.width // 2, settings.height, rng),
            images.mixed(settings.width - settings.width // 2, settings.height, rng)]))
    return plan, beats


CASES = {
    "workload": case_workload,
    "frames": case_frames,
    "minimum": case_minimum,
    "malformed": case_malformed,
    "text": case_text,
    "stress": case_stress,
    "after_reset": case_after_reset,
    "overlap": case_overlap,
}


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


# Words that each address of an overlapping frame may receive, in row order.
# An engine writes its slice in address order, so only its last word at an
# address can be the one kept there.
def store_lines(result, engine_count):
    lines = []
    for frame in result.frames:
        settings = frame.settings
        words = slice_words(settings.width, engine_count)
        if settings.line_pitch >= engine_count * words:
            continue
        number = result.frame_starts.index(frame.start_beat)
        written = {}
        for engine in range(engine_count):
            for order, (address, word) in enumerate(frame_writes(frame, engine, engine_count)):
                written.setdefault(address, []).append((order // words, engine, word))
        for address in sorted(written):
            entries = sorted(written[address])
            for index, (row, engine, word) in enumerate(entries):
                kept = all(other != engine for _, other, _ in entries[index + 1:])
                lines.append("%02x%01x%06x%016x" % (number, int(kept), address, word))
    return lines


def write_case(folder, engine_count, plan, beats, result):
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    write_lines(os.path.join(folder, "settings.hex"),
                ["".join("%08x" % word for word in settings.registers()) for settings in plan])
    write_lines(os.path.join(folder, "beats.hex"),
                ["%032x" % ((int(eol) << 121) | (int(sof) << 120) | data)
                 for data, sof, eol in beats])
    write_lines(os.path.join(folder, "frames.hex"), ["%08x" % start for start in result.frame_starts])
    for engine in range(engine_count):
        write_lines(os.path.join(folder, "writes_%d.hex" % engine),
                    ["%06x%016x" % write for write in result.writes[engine]])
    meta = [engine_count, len(plan), len(beats)]
    meta += [len(stream) for stream in result.writes]
    meta += [result.frame_count, result.last_buffer, result.irq_status, result.load_count,
             result.pixels_accepted]
    write_lines(os.path.join(folder, "meta.hex"), ["%08x" % value for value in meta])
    store = store_lines(result, engine_count)
    if store:
        write_lines(os.path.join(folder, "store.hex"),
                    ["// store.hex : generated by model/make_cases.py"] + store)


def package_engine_count(root):
    path = os.path.join(root, "rtl", "fbc_pkg.sv")
    if not os.path.exists(path):
        return 3
    with open(path) as handle:
        match = re.search(r"parameter\s+int\s+ENGINE_COUNT\s*=\s*(\d+)", handle.read())
    if not match:
        raise ValueError("%s has no ENGINE_COUNT parameter" % path)
    return int(match.group(1))


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Generate the testbench cases")
    parser.add_argument("--engine-count", type=int, help="default from rtl/fbc_pkg.sv, else 3")
    parser.add_argument("--output", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("cases", nargs="*", help="cases to make, default all")
    args = parser.parse_args()
    engine_count = args.engine_count or package_engine_count(root)
    if engine_count not in (3, 4):
        parser.error("ENGINE_COUNT must be 3 or 4")
    names = args.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error("unknown case " + ", ".join(unknown))

    failures = 0
    print("%-12s %6s %6s %s" % ("case", "frames", "beats", "writes per engine"))
    for name in names:
        started = time.time()
        plan, beats = CASES[name](engine_count)
        result = run_stream(beats, plan, engine_count)
        folder = os.path.join(args.output, name)
        write_case(folder, engine_count, plan, beats, result)
        try:
            _, figures = fbc_decoder.check_case(folder)
        except (fbc_decoder.DecodeError, ValueError, AssertionError) as error:
            print("FAIL %s: %s" % (name, error))
            failures += 1
            continue
        stats = result.stats
        print("%-12s %6d %6d %s  (%.1f s)" % (name, len(plan), len(beats),
                                              " ".join(str(len(w)) for w in result.writes),
                                              time.time() - started))
        print("    PSNR dB %s" % " ".join("%.2f" % figure for figure in figures))
        print("    groups %d text %d qsafe %d qmin %d q10 %d filter clamps %d/%d recon clamps %d"
              " irq 0x%x" % (stats["groups"], stats["text_groups"], stats["qsafe_bound"],
                             stats["qmin_bound"], stats["q_max"], stats["filter_clamp_low"],
                             stats["filter_clamp_high"], stats["recon_clamp"], result.irq_status))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
