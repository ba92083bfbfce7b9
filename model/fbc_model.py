# -----------------------------------------------------------------------------
# fbc_model.py : bit-exact reference model of the datapath
# -----------------------------------------------------------------------------

MASK24 = (1 << 24) - 1
MASK64 = (1 << 64) - 1
COMPONENT_MAX = 1023
ROW0_PREDICTION = 512

SMAX = (11, 11, 10, 9, 8, 7, 6, 5, 4, 3, 2)
TEXT_GROUP_BITS = 13
HISTORY_DEPTH = 8

IRQ_FRAME_DONE = 1 << 0
IRQ_SOF_MISSING = 1 << 1
IRQ_SOF_EARLY = 1 << 2
IRQ_EOL_ERROR = 1 << 3

IDENTITY_KERNEL = (0, 0, 0, 0, 1, 0, 0, 0, 0)

REGISTER_NAMES = ("CTRL", "FRAME_SIZE", "LINE_PITCH", "BASE0", "BASE1", "RC",
                  "KR_LO", "KR_HI", "KG_LO", "KG_HI", "KB_LO", "KB_HI")


# -----------------------------------------------------------------------------
# Settings of one frame
# -----------------------------------------------------------------------------

def kernel_words(taps):
    low = 0
    for index in range(8):
        low |= (taps[index] & 0xF) << (4 * index)
    return low, taps[8] & 0xF


def kernel_from_words(low, high):
    return tuple((low >> (4 * index)) & 0xF for index in range(8)) + (high & 0xF,)


class FrameSettings:
    """One committed register set, with the register reset values."""

    def __init__(self, **fields):
        self.enable = 1
        self.text_enable = 1
        self.width = 2880
        self.height = 1800
        self.line_pitch = 360
        self.base0 = 0x000000
        self.base1 = 0x0A0000
        self.rc_offset = 0
        self.rc_shift = 5
        self.rc_qmin = 0
        self.kernel_r = IDENTITY_KERNEL
        self.kernel_g = IDENTITY_KERNEL
        self.kernel_b = IDENTITY_KERNEL
        for name, value in fields.items():
            if not hasattr(self, name):
                raise KeyError("unknown setting " + name)
            setattr(self, name, value)

    def copy(self, **fields):
        result = FrameSettings(**vars(self))
        for name, value in fields.items():
            if not hasattr(result, name):
                raise KeyError("unknown setting " + name)
            setattr(result, name, value)
        return result

    def registers(self):
        kr_low, kr_high = kernel_words(self.kernel_r)
        kg_low, kg_high = kernel_words(self.kernel_g)
        kb_low, kb_high = kernel_words(self.kernel_b)
        return (
            (self.enable & 1) | ((self.text_enable & 1) << 1),
            (self.width & 0xFFF) | ((self.height & 0x7FF) << 16),
            self.line_pitch & MASK24,
            self.base0 & MASK24,
            self.base1 & MASK24,
            (self.rc_offset & 0xFFFF) | ((self.rc_shift & 0xF) << 16)
            | ((self.rc_qmin & 0xF) << 24),
            kr_low, kr_high, kg_low, kg_high, kb_low, kb_high,
        )

    @classmethod
    def from_registers(cls, words):
        if len(words) != len(REGISTER_NAMES):
            raise ValueError("a settings line holds %d registers, not %d"
                             % (len(REGISTER_NAMES), len(words)))
        ctrl, size, pitch, base0, base1, rc = words[:6]
        offset = rc & 0xFFFF
        if offset & 0x8000:
            offset -= 0x10000
        return cls(
            enable=ctrl & 1,
            text_enable=(ctrl >> 1) & 1,
            width=size & 0xFFF,
            height=(size >> 16) & 0x7FF,
            line_pitch=pitch & MASK24,
            base0=base0 & MASK24,
            base1=base1 & MASK24,
            rc_offset=offset,
            rc_shift=(rc >> 16) & 0xF,
            rc_qmin=(rc >> 24) & 0xF,
            kernel_r=kernel_from_words(words[6], words[7]),
            kernel_g=kernel_from_words(words[8], words[9]),
            kernel_b=kernel_from_words(words[10], words[11]),
        )

    def check_size(self, engine_count):
        step = 4 * engine_count
        if self.width % step or not step <= self.width <= 2880:
            raise ValueError("width %d is not a multiple of %d up to 2880"
                             % (self.width, step))
        if not 2 <= self.height <= 1800:
            raise ValueError("height %d is outside 2 to 1800" % self.height)


def slice_words(width, engine_count):
    return -(-width // (8 * engine_count))


# -----------------------------------------------------------------------------
# Beats
# -----------------------------------------------------------------------------

def pack_beat(pixels):
    data = 0
    for index, (red, green, blue) in enumerate(pixels):
        data |= ((red << 20) | (green << 10) | blue) << (30 * index)
    return data


def unpack_beat(data):
    pixels = []
    for index in range(4):
        word = (data >> (30 * index)) & ((1 << 30) - 1)
        pixels.append(((word >> 20) & 0x3FF, (word >> 10) & 0x3FF, word & 0x3FF))
    return pixels


def image_beats(image):
    """Well-formed beats of one frame as (data, sof, eol)."""
    beats = []
    for y, row in enumerate(image):
        count = len(row) // 4
        for k in range(count):
            beats.append((pack_beat(row[4 * k:4 * k + 4]), y == 0 and k == 0,
                          k == count - 1))
    return beats


# -----------------------------------------------------------------------------
# Subpixel renderer
# -----------------------------------------------------------------------------

def kernel_terms(taps):
    terms = []
    for tap, code in enumerate(taps):
        magnitude = code & 7
        if magnitude == 0:
            continue
        terms.append((tap // 3 - 1, tap % 3 - 1, 7 - magnitude, bool(code & 8)))
    return terms


def filter_plane(plane, terms, x, y, stats):
    acc = 0
    for row_offset, column_offset, shift, negative in terms:
        value = plane[y + 1 + row_offset][x + 1 + column_offset] << shift
        acc = acc - value if negative else acc + value
    out = (acc + 32) >> 6
    if out < 0:
        stats["filter_clamp_low"] += 1
        return 0
    if out > COMPONENT_MAX:
        stats["filter_clamp_high"] += 1
        return COMPONENT_MAX
    return out


def padded_planes(image):
    planes = []
    for channel in range(3):
        rows = [[row[0][channel]] + [pixel[channel] for pixel in row]
                + [row[-1][channel]] for row in image]
        planes.append([rows[0]] + rows + [rows[-1]])
    return planes


def render_frame(image, settings, stats):
    """Rendered frame as rows of (c0, c1), c0 red or blue by x + y."""
    red, green, blue = padded_planes(image)
    terms_r = kernel_terms(settings.kernel_r)
    terms_g = kernel_terms(settings.kernel_g)
    terms_b = kernel_terms(settings.kernel_b)
    rendered = []
    for y in range(len(image)):
        row = []
        for x in range(len(image[0])):
            if (x + y) % 2 == 0:
                first = filter_plane(red, terms_r, x, y, stats)
            else:
                first = filter_plane(blue, terms_b, x, y, stats)
            row.append((first, filter_plane(green, terms_g, x, y, stats)))
        rendered.append(row)
    return rendered


# -----------------------------------------------------------------------------
# Slice engine
# -----------------------------------------------------------------------------

def median_prediction(a, b, c):
    if c >= max(a, b):
        return min(a, b)
    if c <= min(a, b):
        return max(a, b)
    return a + b - c


def quantize(error, step):
    if step == 0:
        return error
    magnitude = (abs(error) + (1 << (step - 1))) >> step
    return magnitude if error >= 0 else -magnitude


def field_size(values):
    if not any(values):
        return 0
    return max((value if value >= 0 else ~value).bit_length() + 1 for value in values)


def new_stats():
    keys = ("groups", "text_groups", "qsafe_bound", "qmin_bound", "q_max",
            "filter_clamp_low", "filter_clamp_high", "recon_clamp", "lines",
            "peak_fill_bits", "peak_fill_budget", "pad_words")
    return {key: 0 for key in keys}


def rate_step(group, groups, spent, worst, settings, stats):
    budget = 32 * groups
    previous = spent[group - 2] if group >= 2 else 0
    upper = previous + worst[group - 1] if group >= 1 else previous
    fullness = previous - 32 * max(group - 1, 0)
    qmin = min(settings.rc_qmin, 10)
    raw = (fullness + settings.rc_offset) >> settings.rc_shift
    qmodel = min(max(raw, qmin), 10)
    tail = 25 * (groups - 1 - group)
    qsafe = 0
    while upper + 9 + 8 * SMAX[qsafe] + tail > budget:
        qsafe += 1
        if qsafe > 10:
            raise AssertionError("no safe quantizer at group %d" % group)
    if qsafe > qmodel:
        stats["qsafe_bound"] += 1
    elif raw < qmin and qmin > qsafe:
        stats["qmin_bound"] += 1
    return max(qmodel, qsafe)


def encode_slice_line(line, above, settings, stats):
    """Code one slice line, returning its L words and its reconstruction."""
    width = len(line)
    groups = width // 4
    budget = 32 * groups
    if above is None:
        above = [(ROW0_PREDICTION, ROW0_PREDICTION)] * width
    recon = [None] * width
    history = [0] * HISTORY_DEPTH
    history_after = []
    spent = []
    worst = []
    bits = 0
    count = 0

    for group in range(groups):
        step = rate_step(group, groups, spent, worst, settings, stats)
        if step == 10:
            stats["q_max"] += 1
        reference = history_after[group - 2] if group >= 2 else (0,) * HISTORY_DEPTH
        first = 4 * group
        values = [(line[x][0] << 10) | line[x][1] for x in range(first, first + 4)]

        # Text group
        if settings.text_enable and all(value in reference for value in values):
            bits = (bits << 1) | 1
            for value in values:
                bits = (bits << 3) | reference.index(value)
            count += TEXT_GROUP_BITS
            for x in range(first, first + 4):
                recon[x] = line[x]
                remember(history, values[x - first])
            worst.append(TEXT_GROUP_BITS)
            stats["text_groups"] += 1

        # Normal group
        else:
            residuals = ([], [])
            for x in range(first, first + 4):
                pixel = []
                for component in (0, 1):
                    if x == 0:
                        a = b = c = above[0][component]
                    else:
                        a = recon[x - 1][component]
                        b = above[x][component]
                        c = above[x - 1][component]
                    prediction = median_prediction(a, b, c)
                    residual = quantize(line[x][component] - prediction, step)
                    value = prediction + residual * (1 << step)
                    if value < 0 or value > COMPONENT_MAX:
                        stats["recon_clamp"] += 1
                        value = min(max(value, 0), COMPONENT_MAX)
                    residuals[component].append(residual)
                    pixel.append(value)
                recon[x] = (pixel[0], pixel[1])
                remember(history, (pixel[0] << 10) | pixel[1])
            size0 = field_size(residuals[0])
            size1 = field_size(residuals[1])
            bits = (bits << 9) | (size0 << 4) | size1
            for index in range(4):
                bits = (bits << size0) | (residuals[0][index] & ((1 << size0) - 1))
                bits = (bits << size1) | (residuals[1][index] & ((1 << size1) - 1))
            count += 9 + 4 * (size0 + size1)
            worst.append(9 + 8 * SMAX[step])

        spent.append(count)
        history_after.append(tuple(history))
        stats["groups"] += 1

    if count > budget:
        raise AssertionError("slice line took %d bits of %d" % (count, budget))
    if count * stats["peak_fill_budget"] >= stats["peak_fill_bits"] * budget:
        stats["peak_fill_bits"] = count
        stats["peak_fill_budget"] = budget
    stats["lines"] += 1

    # Bit packing
    total_words = -(-width // 8)
    padded = bits << (64 * total_words - count)
    words = [(padded >> (64 * (total_words - 1 - k))) & MASK64 for k in range(total_words)]
    stats["pad_words"] += total_words - (-(-count // 64))
    return words, recon


def remember(history, value):
    if value not in history:
        history.insert(0, value)
        del history[HISTORY_DEPTH:]


# -----------------------------------------------------------------------------
# Frame coding and frame-store addressing
# -----------------------------------------------------------------------------

class CodedFrame:
    def __init__(self, settings, image, start_beat, buffer):
        self.settings = settings
        self.image = image
        self.start_beat = start_beat
        self.buffer = buffer
        self.rendered = None
        self.recon = None
        self.words = None


def code_frame(frame, engine_count, stats):
    settings = frame.settings
    frame.rendered = render_frame(frame.image, settings, stats)
    slice_width = settings.width // engine_count
    frame.recon = [[] for _ in range(engine_count)]
    frame.words = [[] for _ in range(engine_count)]
    for engine in range(engine_count):
        above = None
        for row in frame.rendered:
            line = row[engine * slice_width:(engine + 1) * slice_width]
            words, above = encode_slice_line(line, above, settings, stats)
            frame.words[engine].append(words)
            frame.recon[engine].append(above)


def frame_writes(frame, engine, engine_count):
    settings = frame.settings
    base = settings.base1 if frame.buffer else settings.base0
    words_per_line = slice_words(settings.width, engine_count)
    writes = []
    for y, words in enumerate(frame.words[engine]):
        start = base + y * settings.line_pitch + engine * words_per_line
        for k, word in enumerate(words):
            writes.append(((start + k) & MASK24, word))
    return writes


# -----------------------------------------------------------------------------
# Input framer and whole stream
# -----------------------------------------------------------------------------

class StreamResult:
    def __init__(self, engine_count):
        self.engine_count = engine_count
        self.frames = []
        self.frame_starts = []
        self.writes = [[] for _ in range(engine_count)]
        self.frame_count = 0
        self.last_buffer = 0
        self.load_count = 0
        self.irq_status = 0
        self.pixels_accepted = 0
        self.stats = new_stats()


def run_stream(beats, settings_list, engine_count):
    """Run the framer, renderer, engines and frame writer over a beat stream.

    Every frame started in the stream must be completed by it, and frame k
    takes settings_list[k].
    """
    result = StreamResult(engine_count)
    enabled_frames = 0
    current = None

    def start(index):
        nonlocal current
        position = len(result.frame_starts)
        if position >= len(settings_list):
            raise ValueError("beat %d starts frame %d but only %d settings lines exist"
                             % (index, position, len(settings_list)))
        settings = settings_list[position]
        settings.check_size(engine_count)
        result.frame_starts.append(index)
        result.load_count += 1
        current = {"settings": settings, "pixels": [], "start": index}

    def finish():
        nonlocal current, enabled_frames
        settings = current["settings"]
        if settings.enable:
            width = settings.width
            pixels = current["pixels"]
            image = [pixels[y * width:(y + 1) * width] for y in range(settings.height)]
            frame = CodedFrame(settings, image, current["start"], enabled_frames % 2)
            code_frame(frame, engine_count, result.stats)
            for engine in range(engine_count):
                result.writes[engine].extend(frame_writes(frame, engine, engine_count))
            result.frames.append(frame)
            result.frame_count = (result.frame_count + 1) & 0xFFFF
            result.last_buffer = frame.buffer
            result.irq_status |= IRQ_FRAME_DONE
            enabled_frames += 1
        current = None

    for index, (data, sof, eol) in enumerate(beats):
        if current is None:
            if not sof:
                result.irq_status |= IRQ_SOF_MISSING
                continue
            start(index)
        elif sof:
            result.irq_status |= IRQ_SOF_EARLY
            settings = current["settings"]
            missing = settings.width * settings.height - len(current["pixels"])
            current["pixels"].extend([(0, 0, 0)] * missing)
            finish()
            start(index)

        settings = current["settings"]
        beats_per_line = settings.width // 4
        position = len(current["pixels"]) // 4
        if bool(eol) != (position % beats_per_line == beats_per_line - 1):
            result.irq_status |= IRQ_EOL_ERROR
        current["pixels"].extend(unpack_beat(data))
        result.pixels_accepted += 4
        if len(current["pixels"]) == settings.width * settings.height:
            finish()

    if current is not None:
        raise ValueError("the stream ends inside frame %d" % (len(result.frame_starts) - 1))
    result.load_count &= 0xFF
    return result
