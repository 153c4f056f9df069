"""Irkut-SPM reference model"""

from dataclasses import dataclass

# geometry
TEMPLATE_SIZE = 16
SEARCH_RANGE = 4
OFFSETS = 2 * SEARCH_RANGE + 1
BANKS = 16
RING_LINES = 32
WORD_PIXELS = 8
BEAT_PIXELS = 4
LIST_ENTRIES = 128

# result status codes
OK = 0
POSITION_ERROR = 1
MISSING = 2
WINDOW_LOST = 3
FRAME_MISSED = 4

NO_SAD = 0xFFFF

# register reset values
RESET_WIDTH = 1024
RESET_HEIGHT = 768
RESET_POSITION = 8
RESET_MISSING = 0x2000


@dataclass(frozen=True)
class Command:
    """One symbol command as carried on cmd_data."""

    x: int
    y: int
    template: int
    foreground: int
    background: int
    kind: int = 0
    last: int = 0
    tag: int = 0


@dataclass(frozen=True)
class Thresholds:
    """The THRESHOLD register fields."""

    position: int = RESET_POSITION
    missing: int = RESET_MISSING


@dataclass(frozen=True)
class Measurement:
    """Status, offsets in 1/16 pixel and minimum SAD of one entry."""

    status: int
    offset_x: int
    offset_y: int
    sad: int


# pixels and words

def luma(r, g, b):
    """Return the 8-bit luma of one RGB888 pixel."""
    return (77 * r + 150 * g + 29 * b + 128) >> 8


def pixel_bits(r, g, b):
    """Return the 24-bit pixel field with R in the top byte."""
    return (r << 16) | (g << 8) | b


def beat_data(pixels):
    """Pack four (r, g, b) pixels into one 96-bit pix_data value."""
    data = 0
    for i, (r, g, b) in enumerate(pixels):
        data |= pixel_bits(r, g, b) << (24 * i)
    return data


def beat_luma(data):
    """Return the four luma values of one 96-bit pix_data value."""
    values = []
    for i in range(BEAT_PIXELS):
        pixel = (data >> (24 * i)) & 0xFFFFFF
        values.append(luma(pixel >> 16, (pixel >> 8) & 0xFF, pixel & 0xFF))
    return values


def bank_word(line, word):
    """Pack luma pixels 8 word to 8 word + 7 of a line into a 64-bit word."""
    value = 0
    for k in range(WORD_PIXELS):
        value |= (line[WORD_PIXELS * word + k] & 0xFF) << (8 * k)
    return value


def frame_to_luma(frame):
    """Convert a frame of (r, g, b) pixels to luma, or return a luma frame unchanged."""
    first = frame[0][0]
    if hasattr(first, "__len__") and len(first) == 3:
        return [[luma(int(r), int(g), int(b)) for (r, g, b) in line] for line in frame]
    return [[int(value) for value in line] for line in frame]


def frame_beats(frame):
    """Yield (pix_data, line_start, frame_start) for every beat of an RGB frame."""
    for line_number, line in enumerate(frame):
        for start in range(0, len(line), BEAT_PIXELS):
            pixels = [tuple(int(c) for c in p) for p in line[start:start + BEAT_PIXELS]]
            line_start = int(start == 0)
            frame_start = int(start == 0 and line_number == 0)
            yield beat_data(pixels), line_start, frame_start


# ring

def ring_location(ring_line, word):
    """Return (bank, address) of a word of a ring line."""
    bank = ring_line % BANKS
    address = (((ring_line >> 4) & 1) << 7) | (word & 0x7F)
    return bank, address


def ready_line(frame_base, y, height):
    """Return the ring line whose completion starts an entry's search."""
    return frame_base + min(y + TEMPLATE_SIZE + SEARCH_RANGE - 1, height - 1)


def overwrite_line(frame_base, y):
    """Return the ring line whose start overwrites an entry's first line."""
    return frame_base + max(y - SEARCH_RANGE, 0) + RING_LINES


# commands

def command_word(command):
    """Pack a Command into its 64-bit cmd_data value."""
    return ((command.x & 0x3FF)
            | (command.y & 0x7FF) << 10
            | (command.template & 0xFF) << 21
            | (command.foreground & 0xFF) << 29
            | (command.background & 0xFF) << 37
            | (command.kind & 0x3) << 45
            | (command.last & 0x1) << 47
            | (command.tag & 0xFFFF) << 48)


def decode_command(word):
    """Unpack a 64-bit cmd_data value into a Command."""
    return Command(x=word & 0x3FF,
                   y=(word >> 10) & 0x7FF,
                   template=(word >> 21) & 0xFF,
                   foreground=(word >> 29) & 0xFF,
                   background=(word >> 37) & 0xFF,
                   kind=(word >> 45) & 0x3,
                   last=(word >> 47) & 0x1,
                   tag=(word >> 48) & 0xFFFF)


# templates

def template_bit(rows, r, c):
    """Return bit c (0 leftmost) of template row r."""
    return (rows[r] >> c) & 1


def template_half(rows, half):
    """Return the 128-bit macro word of one half (0 rows 0 to 7, 1 rows 8 to 15)."""
    value = 0
    for r in range(8):
        value |= (rows[8 * half + r] & 0xFFFF) << (16 * r)
    return value


def template_data_registers(rows, half):
    """Return the TEMPLATE_DATA0 to TEMPLATE_DATA3 values of one half."""
    value = template_half(rows, half)
    return [(value >> (32 * i)) & 0xFFFFFFFF for i in range(4)]


def draw_template(image, x, y, rows, foreground, background):
    """Paint a template's levels into a luma image at (x, y), clipped to the image."""
    for r in range(TEMPLATE_SIZE):
        for c in range(TEMPLATE_SIZE):
            line = y + r
            column = x + c
            if 0 <= line < len(image) and 0 <= column < len(image[line]):
                if template_bit(rows, r, c):
                    image[line][column] = foreground
                else:
                    image[line][column] = background


# search

def excluded(x, y, dx, dy, width, height):
    """Return True when the placement at (x+dx, y+dy) leaves the W x H frame."""
    left = x + dx
    top = y + dy
    return (left < 0 or left + TEMPLATE_SIZE - 1 > width - 1
            or top < 0 or top + TEMPLATE_SIZE - 1 > height - 1)


def placement_sad(image, left, top, rows, foreground, background):
    """Return the SAD of one template placement with its top left pixel at (left, top)."""
    total = 0
    for r in range(TEMPLATE_SIZE):
        line = image[top + r]
        for c in range(TEMPLATE_SIZE):
            level = foreground if template_bit(rows, r, c) else background
            total += abs(line[left + c] - level)
    return total


def sad_map(image, width, height, command, rows):
    """Return the 9x9 SAD map indexed [dy+4][dx+4], None where excluded."""
    sads = []
    for dy in range(-SEARCH_RANGE, SEARCH_RANGE + 1):
        sad_row = []
        for dx in range(-SEARCH_RANGE, SEARCH_RANGE + 1):
            if excluded(command.x, command.y, dx, dy, width, height):
                sad_row.append(None)
            else:
                sad_row.append(placement_sad(image, command.x + dx, command.y + dy,
                                             rows, command.foreground, command.background))
        sads.append(sad_row)
    return sads


def minimum(sads):
    """Return (dx, dy, sad) of the minimum with the tie rule, or None if all are excluded."""
    best = None
    for dy in range(-SEARCH_RANGE, SEARCH_RANGE + 1):
        for dx in range(-SEARCH_RANGE, SEARCH_RANGE + 1):
            value = sads[dy + SEARCH_RANGE][dx + SEARCH_RANGE]
            if value is None:
                continue
            key = (value, abs(dx) + abs(dy))
            if best is None or key < best[0]:
                best = (key, dx, dy, value)
    if best is None:
        return None
    return best[1], best[2], best[3]


def fraction(s_minus, s_zero, s_plus):
    """Return the parabola fit in 1/16 pixel, 0 when a neighbor is None or D is 0."""
    if s_minus is None or s_plus is None:
        return 0
    denominator = s_minus - 2 * s_zero + s_plus
    if denominator <= 0:
        return 0
    numerator = s_minus - s_plus
    q = min(8, (16 * abs(numerator) + denominator) // (2 * denominator))
    return q if numerator >= 0 else -q


def neighbor(sads, dx, dy):
    """Return the map value at (dx, dy), None off the map or where excluded."""
    if abs(dx) > SEARCH_RANGE or abs(dy) > SEARCH_RANGE:
        return None
    return sads[dy + SEARCH_RANGE][dx + SEARCH_RANGE]


def fit(sads, dx, dy):
    """Return (fraction_x, fraction_y) around the minimum at (dx, dy)."""
    s_zero = sads[dy + SEARCH_RANGE][dx + SEARCH_RANGE]
    fraction_x = fraction(neighbor(sads, dx - 1, dy), s_zero, neighbor(sads, dx + 1, dy))
    fraction_y = fraction(neighbor(sads, dx, dy - 1), s_zero, neighbor(sads, dx, dy + 1))
    return fraction_x, fraction_y


def flag(offset_x, offset_y, sad, thresholds):
    """Return the status of a measured entry."""
    if sad > thresholds.missing:
        return MISSING
    if abs(offset_x) > thresholds.position or abs(offset_y) > thresholds.position:
        return POSITION_ERROR
    return OK


def measure(image, width, height, command, rows, thresholds=Thresholds()):
    """Search, fit and flag one command against a luma frame."""
    sads = sad_map(image, width, height, command, rows)
    best = minimum(sads)
    if best is None:
        return Measurement(MISSING, 0, 0, NO_SAD)
    dx, dy, sad = best
    fraction_x, fraction_y = fit(sads, dx, dy)
    offset_x = 16 * dx + fraction_x
    offset_y = 16 * dy + fraction_y
    return Measurement(flag(offset_x, offset_y, sad, thresholds), offset_x, offset_y, sad)


# result words

def result_word(tag, offset_x, offset_y, sad, status, kind, unsorted, index, half):
    """Pack the fields of one result into its 64-bit res_data value."""
    return ((tag & 0xFFFF)
            | (offset_x & 0xFF) << 16
            | (offset_y & 0xFF) << 24
            | (sad & 0xFFFF) << 32
            | (status & 0x7) << 48
            | (kind & 0x3) << 51
            | (unsorted & 0x1) << 53
            | (index & 0x7F) << 55
            | (half & 0x1) << 62)


def signed8(value):
    """Return an 8-bit two's complement field as an integer."""
    return value - 256 if value & 0x80 else value


def decode_result(word):
    """Unpack a 64-bit res_data value into a dict of fields."""
    return {
        "tag": word & 0xFFFF,
        "offset_x": signed8((word >> 16) & 0xFF),
        "offset_y": signed8((word >> 24) & 0xFF),
        "sad": (word >> 32) & 0xFFFF,
        "status": (word >> 48) & 0x7,
        "kind": (word >> 51) & 0x3,
        "unsorted": (word >> 53) & 0x1,
        "index": (word >> 55) & 0x7F,
        "half": (word >> 62) & 0x1,
    }


def log_word(result):
    """Return the 32-bit log entry of a 64-bit result word."""
    fields = decode_result(result)
    return ((fields["tag"] & 0xFF)
            | (fields["offset_x"] & 0xFF) << 8
            | (fields["offset_y"] & 0xFF) << 16
            | fields["status"] << 24)


def expected_log(results):
    """Return the log as a dict of entry number to log word after the given results."""
    return {k % 256: log_word(word) for k, word in enumerate(results)}


def expected_counters(results, frames):
    """Return the APB counter values after the given results and frame starts."""
    statuses = [decode_result(word)["status"] for word in results]
    return {
        "RESULT_COUNT": len(statuses),
        "ERROR_COUNT": statuses.count(POSITION_ERROR),
        "MISSING_COUNT": statuses.count(MISSING),
        "LOST_COUNT": statuses.count(WINDOW_LOST) + statuses.count(FRAME_MISSED),
        "FRAME_COUNT": frames,
    }


# command lists

def split_lists(words):
    """Split a cmd_data stream into closed lists and report overflow and discards."""
    lists = []
    current = []
    discarding = False
    overflow = False
    for word in words:
        command = decode_command(word)
        if discarding:
            if command.last:
                discarding = False
            continue
        current.append(command)
        if command.last:
            lists.append(current)
            current = []
        elif len(current) == LIST_ENTRIES:
            lists.append(current)
            current = []
            discarding = True
            overflow = True
    return lists, overflow


def unsorted_flags(entries):
    """Return the unsorted bit of every entry of one half."""
    flags = [0]
    for before, after in zip(entries, entries[1:]):
        flags.append(int(after.y < before.y))
    return flags[:len(entries)]


def run_case(frames, templates, words, thresholds=Thresholds(),
             width=RESET_WIDTH, height=RESET_HEIGHT, assignment=None):
    """Return the expected result words of a whole case, assuming no window is lost."""
    lumas = [frame_to_luma(frame) for frame in frames]
    lists, _ = split_lists(words)
    if assignment is None:
        assignment = list(range(len(lists)))
    results = []
    for number, entries in enumerate(lists):
        half = number % 2
        frame = assignment[number]
        for index, (command, unsorted) in enumerate(zip(entries, unsorted_flags(entries))):
            if frame is None:
                measured = Measurement(FRAME_MISSED, 0, 0, NO_SAD)
            else:
                measured = measure(lumas[frame], width, height, command,
                                   templates[command.template], thresholds)
            results.append(result_word(command.tag, measured.offset_x, measured.offset_y,
                                       measured.sad, measured.status, command.kind,
                                       unsorted, index, half))
    return results
