# -----------------------------------------------------------------------------
# fbc_images.py : synthetic test images drawn by code
# -----------------------------------------------------------------------------

import math
import random

COMPONENT_MAX = 1023


def clamp(value):
    return 0 if value < 0 else COMPONENT_MAX if value > COMPONENT_MAX else int(value)


def flat(width, height, colour):
    return [[colour] * width for _ in range(height)]


def gradient(width, height, rng):
    red_slope = rng.uniform(-1.5, 1.5)
    green_slope = rng.uniform(-1.0, 1.0)
    blue_rise = rng.uniform(-40.0, 40.0)
    red0, green0, blue0 = (rng.randrange(100, 900) for _ in range(3))
    image = []
    for y in range(height):
        row = []
        for x in range(width):
            row.append((clamp(red0 + red_slope * x * 1024 / width * 0.6 + 3 * y),
                        clamp(green0 + green_slope * x * 1024 / width * 0.5 - 5 * y),
                        clamp(blue0 + blue_rise * y + 0.2 * x)))
        image.append(row)
    return image


def noise(width, height, rng, low=0, high=COMPONENT_MAX):
    return [[(rng.randint(low, high), rng.randint(low, high), rng.randint(low, high))
             for _ in range(width)] for _ in range(height)]


def smooth(width, height, rng, grain=6):
    """Low-frequency shading with a little sensor-like grain."""
    waves = []
    for _ in range(3):
        channel = []
        for _ in range(4):
            channel.append((rng.uniform(0.002, 0.05), rng.uniform(0.02, 0.3),
                            rng.uniform(0, 2 * math.pi), rng.uniform(40, 160)))
        waves.append((rng.uniform(250, 750), channel))
    image = []
    for y in range(height):
        row = []
        for x in range(width):
            pixel = []
            for mean, channel in waves:
                value = mean
                for across, down, phase, amplitude in channel:
                    value += amplitude * math.sin(across * x + down * y + phase)
                pixel.append(clamp(value + rng.randint(-grain, grain)))
            row.append(tuple(pixel))
        image.append(row)
    return image


def glyphs(width, height, rng, background, inks, pitch=6):
    """Text-like strokes in a few inks on a flat background."""
    image = flat(width, height, background)
    top = 1 if height > 5 else 0
    cell_height = min(height - top, 7)
    for left in range(1, width - pitch + 1, pitch):
        if rng.random() < 0.12:
            continue
        ink = rng.choice(inks)
        strokes = rng.randint(2, 4)
        for _ in range(strokes):
            if rng.random() < 0.5:
                column = left + rng.randrange(pitch - 1)
                first = top + rng.randrange(max(cell_height - 1, 1))
                last = min(top + cell_height, first + rng.randint(2, cell_height))
                for y in range(first, last):
                    image[y][column] = ink
            else:
                y = top + rng.randrange(cell_height)
                first = left + rng.randrange(pitch - 2)
                for x in range(first, min(left + pitch - 1, first + rng.randint(2, 4))):
                    image[y][x] = ink
    return image


def columns(parts):
    """Join images of one height side by side."""
    height = len(parts[0])
    return [sum((part[y] for part in parts), []) for y in range(height)]


def paste(image, patch, left):
    for y, row in enumerate(patch):
        image[y][left:left + len(row)] = row
    return image


def desktop(width, height, rng):
    """Smooth picture areas, text panels and flat chrome across one wide frame."""
    parts = []
    remaining = width
    kinds = ["smooth", "text", "gradient", "text3", "flat", "smooth", "text", "noise"]
    index = 0
    while remaining:
        part_width = min(remaining, 4 * rng.randint(40, 110))
        if remaining - part_width < 16:
            part_width = remaining
        kind = kinds[index % len(kinds)]
        index += 1
        if kind == "smooth":
            parts.append(smooth(part_width, height, rng))
        elif kind == "gradient":
            parts.append(gradient(part_width, height, rng))
        elif kind == "text":
            parts.append(glyphs(part_width, height, rng, (1000, 1000, 1000), [(40, 40, 48)]))
        elif kind == "text3":
            parts.append(glyphs(part_width, height, rng, (232, 236, 248),
                                [(1023, 1023, 1023), (1000, 760, 80)]))
        elif kind == "flat":
            parts.append(flat(part_width, height, (rng.randrange(1024), rng.randrange(1024),
                                                   rng.randrange(1024))))
        else:
            parts.append(noise(part_width, height, rng, 300, 700))
        remaining -= part_width
    return columns(parts)


def mixed(width, height, rng):
    kind = rng.choice(("smooth", "gradient", "noise", "text", "flat"))
    if kind == "smooth":
        return smooth(width, height, rng)
    if kind == "gradient":
        return gradient(width, height, rng)
    if kind == "noise":
        return noise(width, height, rng)
    if kind == "text":
        return glyphs(width, height, rng, (rng.randrange(1024), 512, 100),
                      [(0, 0, 0), (1023, 1023, 1023)])
    return flat(width, height, (rng.randrange(1024), rng.randrange(1024), rng.randrange(1024)))


def seeded(seed):
    return random.Random(seed)
