#!/usr/bin/env python3
"""Directed case of the separate x and y limits"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Import the release 1.3 model from the copy that make patch-source writes, since model/ holds release 1.2's
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--model", default=str(ROOT / "build" / "spm" / "patch" / "source" / "model"))
parser.add_argument("--seed", type=int, default=13)
parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "spm_limits.case"))
args = parser.parse_args()
sys.path.insert(0, args.model)

import spm_model as model  # noqa: E402

WIDTH = 160
HEIGHT = 72
POSITION_X = 24
POSITION_Y = 40
MISSING = 0x1800
FOREGROUND = 200
BACKGROUND = 30
THRESHOLDS = model.Thresholds(position_x=POSITION_X, missing=MISSING, position_y=POSITION_Y)

# symbols: (x, y, offset wanted in 1/16 pixel or "faint" or None, status wanted)
# An offset of None on one axis takes any value within 8, a fraction of a pixel.
SYMBOLS = [
    (8, 6, (24, None), model.OK),                  # x at its limit
    (40, 10, (-25, None), model.POSITION_ERROR),   # x one past its limit
    (72, 14, (None, 40), model.OK),                # y at its limit
    (104, 18, (None, -41), model.POSITION_ERROR),  # y one past its limit
    (136, 22, (32, None), model.POSITION_ERROR),   # x between the limits
    (8, 36, (None, -33), model.OK),                # y between the limits
    (40, 40, (24, -40), model.OK),                 # both at their limits
    (72, 44, (-25, 41), model.POSITION_ERROR),     # both one past
    (104, 48, "faint", model.MISSING),             # drawn faint and far off, MISSING goes first
    (136, 52, None, model.MISSING),                # not drawn
]


def stroke_template(rng):
    """Return 16 rows holding a few bars, a shape with few edges like a symbol's."""
    rows = [0] * 16
    for stroke in range(4):
        left = rng.randint(0, 12)
        top = rng.randint(0, 12)
        if stroke % 2 == 0:
            width, height = rng.randint(2, 4), rng.randint(2, 16 - top)
        else:
            width, height = rng.randint(2, 16 - left), rng.randint(2, 4)
        for r in range(top, min(16, top + height)):
            for c in range(left, min(16, left + width)):
                rows[r] |= 1 << c
    return rows


def window(x, y):
    """Return the lines and columns of an entry's search window."""
    span = model.TEMPLATE_SIZE + model.SEARCH_RANGE
    return range(y - model.SEARCH_RANGE, y + span), range(x - model.SEARCH_RANGE, x + span)


def level_at(rows, r, c, foreground, background):
    if 0 <= r < 16 and 0 <= c < 16 and model.template_bit(rows, r, c):
        return foreground
    return background


def paint_window(frame, rng, x, y, rows, left16, top16, foreground):
    """Paint noise and a template at a position in 1/16 pixel, bilinear, into one window of RGB pixels."""
    lines, columns = window(x, y)
    for i in lines:
        for j in columns:
            r0, fv = divmod(16 * i - top16, 16)
            c0, fu = divmod(16 * j - left16, 16)
            value = ((16 - fu) * (16 - fv) * level_at(rows, r0, c0, foreground, BACKGROUND)
                     + fu * (16 - fv) * level_at(rows, r0, c0 + 1, foreground, BACKGROUND)
                     + (16 - fu) * fv * level_at(rows, r0 + 1, c0, foreground, BACKGROUND)
                     + fu * fv * level_at(rows, r0 + 1, c0 + 1, foreground, BACKGROUND))
            frame[i][j] = colour(rng, min(255, ((value + 128) >> 8) + rng.randint(-3, 3)))


def colour(rng, level, spread=20):
    """Return an RGB pixel whose luma is close to the level."""
    red = min(255, max(0, level + rng.randint(-spread, spread)))
    blue = min(255, max(0, level + rng.randint(-spread, spread)))
    green = min(255, max(0, (256 * level - 77 * red - 29 * blue + 75) // 150))
    return red, green, blue


def measured(frame, command, rows):
    lumas = model.frame_to_luma(frame)
    return model.measure(lumas, WIDTH, HEIGHT, command, rows, THRESHOLDS)



def matches(offset, wanted):
    return abs(offset) <= 8 if wanted is None else offset == wanted


def place(frame, rng, command, rows, wanted):
    """Draw a symbol near its wanted offset until the measured offset is that offset, or return None."""
    centre = [0 if value is None else value for value in wanted]
    tries = sorted(((a, b) for a in range(-8, 9) for b in range(-8, 9)), key=lambda t: abs(t[0]) + abs(t[1]))
    for shift_x, shift_y in tries:
        paint_window(frame, rng, command.x, command.y, rows, 16 * command.x + centre[0] + shift_x,
                     16 * command.y + centre[1] + shift_y, FOREGROUND)
        result = measured(frame, command, rows)
        if matches(result.offset_x, wanted[0]) and matches(result.offset_y, wanted[1]):
            return result
    return None


def build_case(seed):
    rng = random.Random(seed)
    templates = {40 + k: stroke_template(rng) for k in range(len(SYMBOLS))}
    frame = [[colour(rng, rng.randint(25, 55)) for _ in range(WIDTH)] for _ in range(HEIGHT)]

    commands = []
    for k, (x, y, wanted, status) in enumerate(SYMBOLS):
        command = model.Command(x=x, y=y, template=40 + k, foreground=FOREGROUND, background=BACKGROUND,
                                kind=k % 4, last=int(k == len(SYMBOLS) - 1), tag=0x6000 + k)
        rows = templates[command.template]
        if wanted == "faint":
            # A block of 120 pixels drawn at 120 against a commanded 200 puts the SAD far above MISSING
            rows = templates[command.template] = [0] * 3 + [0x3FFC] * 10 + [0] * 3
            paint_window(frame, rng, x, y, rows, 16 * x + 40, 16 * y - 44, 120)
            result = measured(frame, command, rows)
            if abs(result.offset_x) <= POSITION_X and abs(result.offset_y) <= POSITION_Y:
                raise SystemExit(f"the faint symbol measures {result}, within both limits")
        elif wanted is None:
            result = measured(frame, command, rows)
        else:
            # another shape where this one's fit skips the offset
            result = place(frame, rng, command, rows, wanted)
            while result is None:
                rows = templates[command.template] = stroke_template(rng)
                result = place(frame, rng, command, rows, wanted)
        if result.status != status:
            raise SystemExit(f"symbol {k} measures {result}, not status {status}")
        print(f"  tag {command.tag:04x}: status {result.status}, offset ({result.offset_x}, {result.offset_y}),"
              f" sad {result.sad}")
        commands.append(command)

    words = [model.command_word(command) for command in commands]
    results = model.run_case([frame], templates, words, thresholds=THRESHOLDS, width=WIDTH, height=HEIGHT)
    return templates, frame, words, results


def main():
    path = pathlib.Path(args.out)
    print(f"writing {path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}")
    templates, frame, words, results = build_case(args.seed)
    lines = [
        "# Irkut-SPM directed case of the separate x and y limits for the top-level testbench",
        f"# Generated by tests/make_limit_case.py --seed {args.seed} from the release 1.3 reference model;"
        " do not edit.",
        f"size {WIDTH} {HEIGHT}",
        f"threshold {POSITION_X} {MISSING}",
        f"position_y {POSITION_Y}",
    ]
    for number, rows in sorted(templates.items()):
        lines.append(f"template {number} " + " ".join(f"{row:04x}" for row in rows))
    lines.append("frame")
    for i, line in enumerate(frame):
        lines.append(f"pixels {i} " + " ".join(f"{model.pixel_bits(*pixel):06x}" for pixel in line))
    lines += [f"command {word:016x}" for word in words]
    lines += [f"result {word:016x}" for word in results]
    path.write_text("\n".join(lines) + "\n")
    statuses = [model.decode_result(word)["status"] for word in results]
    print(f"{len(results)} results, statuses {statuses}")


if __name__ == "__main__":
    main()
