#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# fbc_decoder.py : slice-line decoder and test-case checker
# -----------------------------------------------------------------------------

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fbc_model  # noqa: E402

WORST_SIZE = {0: 11, 1: 11, 2: 10, 3: 9, 4: 8, 5: 7, 6: 6, 7: 5, 8: 4, 9: 3, 10: 2}
START_PREDICTION = 512


class DecodeError(Exception):
    pass


class BitReader:
    def __init__(self, words):
        self.value = 0
        for word in words:
            self.value = (self.value << 64) | word
        self.length = 64 * len(words)
        self.position = 0

    def take(self, count):
        if count == 0:
            return 0
        if self.position + count > self.length:
            raise DecodeError("read past the end of the slice line")
        shift = self.length - self.position - count
        self.position += count
        return (self.value >> shift) & ((1 << count) - 1)

    def take_signed(self, count):
        raw = self.take(count)
        if count and raw >> (count - 1):
            raw -= 1 << count
        return raw

    def rest_is_zero(self):
        return self.value & ((1 << (self.length - self.position)) - 1) == 0


def choose_step(index, groups, used, ceilings, settings):
    """Quantizer step of group index from what was known two groups back."""
    known = used[index - 2] if index > 1 else 0
    ceiling = known + (ceilings[index - 1] if index > 0 else 0)
    over_target = known - 32 * (index - 1 if index > 1 else 0)
    shifted = (over_target + settings.rc_offset) >> settings.rc_shift
    model_step = max(shifted, settings.rc_qmin)
    if model_step > 10:
        model_step = 10
    allowance = 32 * groups - 25 * (groups - 1 - index) - ceiling - 9
    for safe_step in range(11):
        if 8 * WORST_SIZE[safe_step] <= allowance:
            break
    else:
        raise DecodeError("group %d has no safe step" % index)
    return safe_step if safe_step > model_step else model_step


def predict(left, up, up_left):
    high = left if left > up else up
    low = up if left > up else left
    if up_left >= high:
        return low
    if up_left <= low:
        return high
    return left + up - up_left


def decode_slice_line(words, above, width, settings):
    """Reconstruction of one slice line and the bits it used."""
    groups = width // 4
    if len(words) != (width + 7) // 8:
        raise DecodeError("slice line has %d words, expected %d" % (len(words), (width + 7) // 8))
    reader = BitReader(words)
    if above is None:
        above = [(START_PREDICTION, START_PREDICTION)] * width
    output = []
    recent = [0] * 8
    snapshots = []
    used = []
    ceilings = []

    for index in range(groups):
        step = choose_step(index, groups, used, ceilings, settings)
        table = snapshots[index - 2] if index > 1 else [0] * 8

        if reader.take(1):
            if not settings.text_enable:
                raise DecodeError("text group %d with TEXT_EN = 0" % index)
            for _ in range(4):
                value = table[reader.take(3)]
                output.append((value >> 10, value & 0x3FF))
                note(recent, value)
            ceilings.append(13)
        else:
            sizes = (reader.take(4), reader.take(4))
            if max(sizes) > WORST_SIZE[step]:
                raise DecodeError("group %d size %s exceeds %d at step %d"
                                  % (index, sizes, WORST_SIZE[step], step))
            for _ in range(4):
                column = len(output)
                pixel = []
                for component in (0, 1):
                    residual = reader.take_signed(sizes[component])
                    if column:
                        guess = predict(output[column - 1][component], above[column][component],
                                        above[column - 1][component])
                    else:
                        guess = above[0][component]
                    value = guess + residual * 2 ** step
                    pixel.append(0 if value < 0 else 1023 if value > 1023 else value)
                output.append(tuple(pixel))
                note(recent, (pixel[0] << 10) | pixel[1])
            ceilings.append(9 + 8 * WORST_SIZE[step])

        used.append(reader.position)
        snapshots.append(list(recent))

    if reader.position > 32 * groups:
        raise DecodeError("slice line used %d bits over its budget of %d"
                          % (reader.position, 32 * groups))
    if not reader.rest_is_zero():
        raise DecodeError("padding after bit %d is not zero" % reader.position)
    return output, reader.position


def note(recent, value):
    if value in recent:
        return
    recent.pop()
    recent.insert(0, value)


def psnr(reference, decoded):
    total = 0
    count = 0
    for row_a, row_b in zip(reference, decoded):
        for (a0, a1), (b0, b1) in zip(row_a, row_b):
            total += (a0 - b0) ** 2 + (a1 - b1) ** 2
            count += 2
    if total == 0:
        return math.inf
    return 10 * math.log10(1023 ** 2 * count / total)


# -----------------------------------------------------------------------------
# Stream and case checks
# -----------------------------------------------------------------------------

def check_stream(result):
    """Decode every engine's writes and compare with the encoder.

    Returns the PSNR of each coded frame.
    """
    engines = result.engine_count
    cursors = [0] * engines
    figures = []
    for number, frame in enumerate(result.frames):
        settings = frame.settings
        slice_width = settings.width // engines
        per_line = (slice_width + 7) // 8
        base = settings.base1 if frame.buffer else settings.base0
        if frame.buffer != number % 2:
            raise DecodeError("frame %d took buffer %d" % (number, frame.buffer))
        decoded_frame = [[] for _ in range(settings.height)]
        for engine in range(engines):
            above = None
            stream = result.writes[engine]
            for row in range(settings.height):
                start = cursors[engine]
                chunk = stream[start:start + per_line]
                cursors[engine] += per_line
                if len(chunk) != per_line:
                    raise DecodeError("engine %d stream ends in frame %d row %d"
                                      % (engine, number, row))
                for k, (address, _) in enumerate(chunk):
                    expected = (base + row * settings.line_pitch + engine * per_line + k) % (1 << 24)
                    if address != expected:
                        raise DecodeError("engine %d frame %d row %d word %d at 0x%06x, expected 0x%06x"
                                          % (engine, number, row, k, address, expected))
                line, _ = decode_slice_line([data for _, data in chunk], above, slice_width,
                                            settings)
                if line != frame.recon[engine][row]:
                    column = next(i for i, (a, b) in enumerate(zip(line, frame.recon[engine][row]))
                                  if a != b)
                    raise DecodeError("engine %d frame %d row %d column %d decodes to %s, encoder has %s"
                                      % (engine, number, row, column, line[column],
                                         frame.recon[engine][row][column]))
                decoded_frame[row].extend(line)
                above = line
        figures.append(psnr(frame.rendered, decoded_frame))
    for engine in range(engines):
        if cursors[engine] != len(result.writes[engine]):
            raise DecodeError("engine %d has %d writes beyond its frames"
                              % (engine, len(result.writes[engine]) - cursors[engine]))
    return figures


def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if len(text) != digits or any(c not in "0123456789abcdefABCDEF" for c in text):
                raise DecodeError("%s line %d is not %d hex digits" % (path, number, digits))
            values.append(int(text, 16))
    return values


def check_case(folder):
    """Rerun the model on a case's inputs and decode its expected writes."""
    meta = read_hex(os.path.join(folder, "meta.hex"), 8)
    engines = meta[0]
    if len(meta) != 8 + engines:
        raise DecodeError("meta.hex has %d values, expected %d" % (len(meta), 8 + engines))
    lines = read_hex(os.path.join(folder, "settings.hex"), 96)
    settings = [fbc_model.FrameSettings.from_registers(
        [(line >> (32 * (11 - i))) & 0xFFFFFFFF for i in range(12)]) for line in lines]
    beats = [(value & ((1 << 120) - 1), bool((value >> 120) & 1), bool((value >> 121) & 1))
             for value in read_hex(os.path.join(folder, "beats.hex"), 32)]
    if any(value >> 122 for value in read_hex(os.path.join(folder, "beats.hex"), 32)):
        raise DecodeError("beats.hex sets bits above px_eol")
    starts = read_hex(os.path.join(folder, "frames.hex"), 8)
    writes = []
    for engine in range(engines):
        values = read_hex(os.path.join(folder, "writes_%d.hex" % engine), 22)
        writes.append([(value >> 64, value & fbc_model.MASK64) for value in values])
    if os.path.exists(os.path.join(folder, "writes_%d.hex" % engines)):
        raise DecodeError("writes_%d.hex exists for a case of %d engines" % (engines, engines))

    result = fbc_model.run_stream(beats, settings, engines)
    expected_meta = [engines, len(settings), len(beats)]
    expected_meta += [len(stream) for stream in result.writes]
    expected_meta += [result.frame_count, result.last_buffer, result.irq_status,
                      result.load_count, result.pixels_accepted]
    if meta != expected_meta:
        raise DecodeError("meta.hex holds %s, the model gives %s" % (meta, expected_meta))
    if starts != result.frame_starts or len(starts) != len(settings):
        raise DecodeError("frames.hex holds %s, the model gives %s" % (starts, result.frame_starts))
    for engine in range(engines):
        if writes[engine] != result.writes[engine]:
            index = next((i for i, (a, b) in enumerate(zip(writes[engine], result.writes[engine]))
                          if a != b), min(len(writes[engine]), len(result.writes[engine])))
            raise DecodeError("writes_%d.hex differs from the model at line %d" % (engine, index + 1))

    # Decode the case's own words, not the model's.
    result.writes = writes
    return result, check_stream(result)


def main():
    parser = argparse.ArgumentParser(description="Check test cases against the model and decoder")
    parser.add_argument("cases", nargs="+", help="case folders")
    args = parser.parse_args()
    failures = 0
    for folder in args.cases:
        try:
            result, figures = check_case(folder)
        except (DecodeError, ValueError, AssertionError, OSError) as error:
            print("FAIL %s: %s" % (folder, error))
            failures += 1
            continue
        text = " ".join("%.2f" % figure for figure in figures)
        print("PASS %s: %d frames, PSNR %s dB" % (folder, len(result.frames), text))
    print("%d passed, %d failed" % (len(args.cases) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
