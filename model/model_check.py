#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# model_check.py : self-test of the model and its decoder
# -----------------------------------------------------------------------------

import argparse
import filecmp
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fbc_decoder  # noqa: E402
import fbc_images as images  # noqa: E402
import fbc_model as model  # noqa: E402
import make_cases  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# -----------------------------------------------------------------------------
# Rules worked by hand
# -----------------------------------------------------------------------------

def check_rules():
    stats = model.new_stats()
    failures = []

    def expect(name, got, wanted):
        if got != wanted:
            failures.append("%s: got %s, expected %s" % (name, got, wanted))

    # Kernel codes and rounding
    settings = model.FrameSettings(width=12, height=2,
                                   kernel_r=(0, 0, 0, 2, 1, 10, 0, 0, 0),
                                   kernel_g=(7, 0, 0, 0, 0, 0, 0, 0, 0),
                                   kernel_b=(0, 0, 0, 0, 1, 0, 0, 0, 0))
    row = [(100 * x, 90 * x + 7, 1023 - x) for x in range(12)]
    rendered = model.render_frame([row, row], settings, stats)
    expect("red x=2", rendered[0][2][0], 200 + 100 // 2 - 300 // 2)
    expect("red x=0 replicated", rendered[0][0][0], 0)
    expect("blue x=1", rendered[0][1][0], 1022)
    expect("green 1/64 of x-1, y-1", rendered[0][5][1], (367 + 32) >> 6)
    expect("high clamp", model.filter_plane([[1023] * 3] * 3, model.kernel_terms((1, 1, 0, 0, 0, 0, 0, 0, 0)),
                                            0, 0, stats), 1023)
    expect("low clamp", model.filter_plane([[1023] * 3] * 3, model.kernel_terms((9, 0, 0, 0, 2, 0, 0, 0, 0)),
                                           0, 0, stats), 0)

    # Register packing
    expect("reset CTRL..RC", model.FrameSettings().registers()[:6],
           (0x3, 0x07080B40, 0x168, 0x0, 0x0A0000, 0x00050000))
    expect("reset KR_LO", model.FrameSettings().registers()[6], 0x00010000)
    expect("negative RC_OFFSET", model.FrameSettings.from_registers(
        model.FrameSettings(rc_offset=-5).registers()).rc_offset, -5)

    # Prediction, quantization and sizes
    expect("med low", model.median_prediction(10, 20, 25), 10)
    expect("med high", model.median_prediction(10, 20, 5), 20)
    expect("med plane", model.median_prediction(10, 20, 15), 15)
    expect("quantize +", model.quantize(6, 2), 2)
    expect("quantize -", model.quantize(-6, 2), -2)
    expect("quantize half", model.quantize(-5, 2), -1)
    expect("sizes", [model.field_size(v) for v in ([0, 0, 0, 0], [-1, 0, 0, 0], [1, 0, 0, 0],
                                                   [-512, 0, 0, 0], [512, 0, 0, 0])],
           [0, 1, 2, 10, 11])

    # smax bounds every residual of a 10-bit component
    for step in range(11):
        widest = max(model.field_size([model.quantize(error, step)]) for error in range(-1023, 1024))
        expect("smax(%d)" % step, widest, model.SMAX[step])

    # First group of a line: zero history makes black a text group
    black = [(0, 0)] * 8
    words, recon = model.encode_slice_line(black, None, model.FrameSettings(), stats)
    expect("black line words", words, [(1 << 63) | (1 << 50)])
    expect("black line recon", recon, black)
    return failures


# -----------------------------------------------------------------------------
# Synthetic images through encoder and decoder
# -----------------------------------------------------------------------------

def image_set(engine_count):
    rng = images.seeded(900 + engine_count)
    spr = dict(kernel_r=make_cases.SPR_RED, kernel_g=make_cases.SPR_GREEN,
               kernel_b=make_cases.SPR_BLUE)
    return [
        ("desktop 2880x4", images.desktop(2880, 4, rng), model.FrameSettings(**spr)),
        ("smooth 960x8", images.smooth(960, 8, rng), model.FrameSettings(**spr)),
        ("smooth identity 960x8", images.smooth(960, 8, rng), model.FrameSettings()),
        ("gradient 480x8", images.gradient(480, 8, rng), model.FrameSettings(**spr)),
        ("noise 480x6", images.noise(480, 6, rng), model.FrameSettings()),
        ("text two colours 384x6", images.glyphs(384, 6, rng, (1023, 1023, 1023), [(0, 0, 0)]),
         model.FrameSettings()),
        ("text three colours 384x6",
         images.glyphs(384, 6, rng, (16, 40, 120), [(1023, 1023, 1023), (1023, 700, 0)]),
         model.FrameSettings()),
        ("text off 384x6", images.glyphs(384, 6, rng, (1023, 1023, 1023), [(0, 0, 0)]),
         model.FrameSettings(text_enable=0)),
        ("flat 240x4", images.flat(240, 4, (300, 600, 900)), model.FrameSettings()),
        ("noise qmin 240x4", images.noise(240, 4, rng),
         model.FrameSettings(rc_qmin=4, rc_offset=-100, rc_shift=2)),
        ("minimum", images.noise(4 * engine_count, 2, rng), model.FrameSettings()),
    ]


def check_images(engine_count):
    failures = []
    for name, image, settings in image_set(engine_count):
        settings = settings.copy(width=len(image[0]), height=len(image))
        settings.line_pitch = engine_count * model.slice_words(settings.width, engine_count)
        try:
            result = model.run_stream(model.image_beats(image), [settings], engine_count)
            figures = fbc_decoder.check_stream(result)
        except (fbc_decoder.DecodeError, AssertionError, ValueError) as error:
            failures.append("E=%d %s: %s" % (engine_count, name, error))
            print("  FAIL E=%d %-26s %s" % (engine_count, name, error))
            continue
        print("  E=%d %-26s PSNR %6.2f dB  text groups %4d of %4d"
              % (engine_count, name, figures[0], result.stats["text_groups"],
                 result.stats["groups"]))
    return failures


# -----------------------------------------------------------------------------
# Committed cases
# -----------------------------------------------------------------------------

def check_cases(build):
    cases = os.path.join(ROOT, "tests", "cases")
    failures = []
    engine_count = make_cases.package_engine_count(ROOT)
    for name in make_cases.CASES:
        folder = os.path.join(cases, name)
        try:
            result, figures = fbc_decoder.check_case(folder)
        except (fbc_decoder.DecodeError, AssertionError, ValueError, OSError) as error:
            failures.append("case %s: %s" % (name, error))
            print("  FAIL case %-12s %s" % (name, error))
            continue
        if result.engine_count != engine_count:
            failures.append("case %s was made for %d engines, the package has %d"
                            % (name, result.engine_count, engine_count))
        print("  case %-12s PSNR %s dB" % (name, " ".join("%.2f" % f for f in figures)))

    # Regenerate and compare, so the committed files match their generator.
    fresh = os.path.join(build, "cases")
    command = [sys.executable, os.path.join(ROOT, "model", "make_cases.py"),
               "--engine-count", str(engine_count), "--output", fresh]
    os.makedirs(build, exist_ok=True)
    with open(os.path.join(build, "make_cases.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            failures.append("case generation failed, see %s" % log.name)
            return failures
    for name in make_cases.CASES:
        compare = filecmp.dircmp(os.path.join(cases, name), os.path.join(fresh, name))
        stale = compare.diff_files + compare.left_only + compare.right_only
        if stale:
            failures.append("case %s differs from its generator in %s" % (name, ", ".join(stale)))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Self-test of the reference model")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "model"))
    parser.add_argument("--no-cases", action="store_true", help="skip the committed cases")
    args = parser.parse_args()
    started = time.time()
    groups = []

    print("rules")
    failures = check_rules()
    for failure in failures:
        print("  FAIL " + failure)
    groups.append(("rules", failures))

    for engine_count in (3, 4):
        print("images at ENGINE_COUNT = %d" % engine_count)
        groups.append(("images E=%d" % engine_count, check_images(engine_count)))

    if not args.no_cases:
        print("cases")
        groups.append(("cases", check_cases(args.build)))

    failed = [(name, failure) for name, failures in groups for failure in failures]
    for name, failure in failed:
        print("FAIL %s: %s" % (name, failure))
    print("model-check took %.1f s" % (time.time() - started))
    print("%d passed, %d failed" % (sum(1 for _, f in groups if not f),
                                    sum(1 for _, f in groups if f)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
