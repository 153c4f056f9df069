"""Reference model tests"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import spm_model as m  # noqa: E402

WIDTH = 64
HEIGHT = 48
FOREGROUND = 220
BACKGROUND = 20

# box outline, rows and columns 2 to 13
BOX = [0] * 2 + [0x3FFC] + [0x2004] * 10 + [0x3FFC] + [0] * 2

# left half set
EDGE = [0x00FF] * 16

SOLID = [0xFFFF] * 16


def blank(level, width=WIDTH, height=HEIGHT):
    return [[level] * width for _ in range(height)]


def boxed(x, y, width=WIDTH, height=HEIGHT):
    image = blank(BACKGROUND, width, height)
    m.draw_template(image, x, y, BOX, FOREGROUND, BACKGROUND)
    return image


def command(x, y, **fields):
    values = dict(x=x, y=y, template=0, foreground=FOREGROUND, background=BACKGROUND)
    values.update(fields)
    return m.Command(**values)


# pixels, words and ring

def test_luma_corners():
    assert m.luma(0, 0, 0) == 0
    assert m.luma(255, 255, 255) == 255
    assert m.luma(255, 0, 0) == 77
    assert m.luma(0, 255, 0) == 149
    assert m.luma(0, 0, 255) == 29
    assert m.luma(100, 100, 100) == 100


def test_beat_and_word_packing():
    pixels = [(0xFF, 0, 0), (0, 0xFF, 0), (0, 0, 0xFF), (0x12, 0x34, 0x56)]
    data = m.beat_data(pixels)
    assert data == 0x123456_0000FF_00FF00_FF0000
    assert m.beat_luma(data) == [77, 149, 29, m.luma(0x12, 0x34, 0x56)]
    line = list(range(16))
    assert m.bank_word(line, 0) == 0x0706050403020100
    assert m.bank_word(line, 1) == 0x0F0E0D0C0B0A0908


def test_ring_location():
    assert m.ring_location(0, 0) == (0, 0)
    assert m.ring_location(5, 3) == (5, 3)
    assert m.ring_location(16, 0) == (0, 128)
    assert m.ring_location(21, 5) == (5, 133)
    assert m.ring_location(37, 5) == (5, 5)
    assert m.ring_location(32, 127) == (0, 127)


def test_window_lines():
    assert m.ready_line(1000, 100, 768) == 1119
    assert m.ready_line(1000, 752, 768) == 1767
    assert m.overwrite_line(1000, 100) == 1128
    assert m.overwrite_line(1000, 2) == 1032


# command and template formats

def test_command_word():
    fields = command(0x155, 0x2AA, template=0x81, kind=2, last=1, tag=0xBEEF,
                     foreground=0xC3, background=0x3C)
    word = m.command_word(fields)
    expected = (0x155 | 0x2AA << 10 | 0x81 << 21 | 0xC3 << 29 | 0x3C << 37
                | 2 << 45 | 1 << 47 | 0xBEEF << 48)
    assert word == expected
    assert m.decode_command(word) == fields


def test_template_halves():
    rows = [0x1000 + r for r in range(16)]
    upper = m.template_data_registers(rows, 0)
    lower = m.template_data_registers(rows, 1)
    assert upper == [0x10011000, 0x10031002, 0x10051004, 0x10071006]
    assert lower == [0x10091008, 0x100B100A, 0x100D100C, 0x100F100E]


# result and log formats

def test_result_word_by_hand():
    word = m.result_word(tag=0x1234, offset_x=-3, offset_y=16, sad=0x0123, status=1,
                         kind=2, unsorted=1, index=5, half=1)
    assert word == 0x42B10123_10FD1234
    assert m.log_word(word) == 0x0110FD34
    fields = m.decode_result(word)
    assert fields["offset_x"] == -3
    assert fields["index"] == 5


# measurement

def test_symbol_in_place():
    image = boxed(24, 16)
    sads = m.sad_map(image, WIDTH, HEIGHT, command(24, 16), BOX)
    assert sads[4][4] == 0
    assert sads[4][3] == 8800
    assert sads[4][5] == 8800
    assert m.measure(image, WIDTH, HEIGHT, command(24, 16), BOX) == m.Measurement(m.OK, 0, 0, 0)


def test_symbol_one_pixel_right():
    image = boxed(25, 16)
    result = m.measure(image, WIDTH, HEIGHT, command(24, 16), BOX)
    assert result == m.Measurement(m.POSITION_ERROR, 16, 0, 0)


def test_fraction_by_hand():
    assert m.fraction(1000, 200, 600) == 3
    assert m.fraction(850, 0, 750) == 1
    assert m.fraction(750, 0, 850) == -1
    assert m.fraction(1600, 0, 0) == 8
    assert m.fraction(500, 500, 500) == 0


def test_fraction_from_image():
    # columns left of x+8 at 200, x+8 at 150, right of it 0
    x, y = 24, 16
    image = [[200 if c < x + 8 else 150 if c == x + 8 else 0 for c in range(WIDTH)]
             for _ in range(HEIGHT)]
    symbol = command(x, y, foreground=200, background=0)
    sads = m.sad_map(image, WIDTH, HEIGHT, symbol, EDGE)
    assert [sads[4][4 + dx] for dx in (-1, 0, 1, 2)] == [5600, 2400, 800, 4000]
    assert m.fit(sads, 1, 0) == (-3, 0)
    assert m.measure(image, WIDTH, HEIGHT, symbol, EDGE) == \
        m.Measurement(m.POSITION_ERROR, 13, 0, 800)
    loose = m.Thresholds(position=16)
    assert m.measure(image, WIDTH, HEIGHT, symbol, EDGE, loose) == \
        m.Measurement(m.OK, 13, 0, 800)
    strict = m.Thresholds(position=16, missing=799)
    assert m.measure(image, WIDTH, HEIGHT, symbol, EDGE, strict).status == m.MISSING


def test_tie_rule_solid_template():
    image = blank(180)
    symbol = command(24, 16, foreground=180, background=0)
    sads = m.sad_map(image, WIDTH, HEIGHT, symbol, SOLID)
    assert all(value == 0 for row in sads for value in row)
    assert m.minimum(sads) == (0, 0, 0)
    assert m.measure(image, WIDTH, HEIGHT, symbol, SOLID) == m.Measurement(m.OK, 0, 0, 0)


def test_tie_rule_scan_order():
    sads = [[100] * 9 for _ in range(9)]
    for dx, dy in ((1, 0), (0, 1), (-1, 0), (0, -1)):
        sads[dy + 4][dx + 4] = 0
    assert m.minimum(sads) == (0, -1, 0)
    sads[3][4] = 100
    assert m.minimum(sads) == (-1, 0, 0)


def test_edge_symbol_clipped_fraction():
    # a bright column just right of the symbol raises S+ only
    for x, expected in ((24, -1), (0, 0)):
        image = boxed(x, 16)
        for line in image:
            line[x + 16] = FOREGROUND
        sads = m.sad_map(image, WIDTH, HEIGHT, command(x, 16), BOX)
        assert sads[4][5] == 12000
        result = m.measure(image, WIDTH, HEIGHT, command(x, 16), BOX)
        assert result == m.Measurement(m.OK, expected, 0, 0)
    assert all(sads[row][column] is None for row in range(9) for column in range(4))


def test_all_excluded():
    image = boxed(24, 16)
    for x, y in ((WIDTH - 11, 16), (24, HEIGHT - 11), (24, HEIGHT + 5)):
        assert m.measure(image, WIDTH, HEIGHT, command(x, y), BOX) == \
            m.Measurement(m.MISSING, 0, 0, 0xFFFF)
    sads = m.sad_map(image, WIDTH, HEIGHT, command(WIDTH - 12, 16), BOX)
    assert sum(value is not None for row in sads for value in row) == 9
    assert m.minimum(sads)[0] == -4


def test_review_r4_numbers():
    sads = [[9000] * 9 for _ in range(9)]
    sads[4][4] = 0
    sads[4][5] = 2000
    sads[4][3] = 4000
    assert m.fit(sads, 0, 0)[0] == 3
    sads[4][3] = None
    assert m.fit(sads, 0, 0)[0] == 0


# whole cases

def test_run_case_lists():
    rgb = [[(FOREGROUND, FOREGROUND, FOREGROUND) if value == FOREGROUND
            else (BACKGROUND, BACKGROUND, BACKGROUND) for value in line]
           for line in boxed(24, 16)]
    shifted = boxed(25, 20)
    templates = {0: BOX}

    # list 0, unsorted second entry
    first = [command(24, 16, tag=1), command(24, 10, tag=2, kind=1, last=1)]

    # list 1, 130 commands without last and one closing command
    second = [command(24, 20, tag=100 + i) for i in range(130)]
    second.append(command(24, 20, tag=999, last=1))

    # list 2, missed its frame
    third = [command(24, 16, tag=7, last=1)]

    words = [m.command_word(c) for c in first + second + third]
    lists, overflow = m.split_lists(words)
    assert [len(entries) for entries in lists] == [2, 128, 1]
    assert overflow

    results = m.run_case([rgb, shifted], templates, words, width=WIDTH, height=HEIGHT,
                         assignment=[0, 1, None])
    assert len(results) == 131
    decoded = [m.decode_result(word) for word in results]
    assert decoded[0]["status"] == m.OK
    assert decoded[1]["unsorted"] == 1

    # box 6 lines low, S at dy = 2, 3, 4 is 8400, 8000, 9600
    assert (decoded[1]["status"], decoded[1]["offset_x"], decoded[1]["offset_y"]) == \
        (m.POSITION_ERROR, 0, 48 - 5)
    assert decoded[1]["kind"] == 1
    assert decoded[2]["half"] == 1
    assert decoded[3]["unsorted"] == 0
    assert decoded[2]["offset_x"] == 16
    assert decoded[129]["index"] == 127
    assert decoded[129]["tag"] == 227
    assert decoded[130]["status"] == m.FRAME_MISSED
    assert decoded[130]["half"] == 0
    assert decoded[130]["sad"] == 0xFFFF

    counters = m.expected_counters(results, 3)
    assert counters["ERROR_COUNT"] == 129
    assert counters["LOST_COUNT"] == 1
    assert m.expected_log(results)[130] == m.log_word(results[130])
