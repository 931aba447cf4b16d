#!/usr/bin/env python3
"""Top-level smoke test cases"""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import pcl_model as model  # noqa: E402

ROW_BEATS = 2
ROWS = 2


# Draw two overlapping bars, two beats wide
def frame_pixels():
    pixels = np.zeros((ROWS, ROW_BEATS * model.BEAT_PIXELS), dtype=np.uint8)
    pixels[0, 10:41] = 1
    pixels[1, 20:101] = 1
    pixels[1, 60:64] = 0
    return pixels


# Rows of 1 to 64 beats over two frames, with a frame start in mid-row and beats to discard first
def varied_beats(rng):
    beats = [model.Beat(int(rng.integers(0, 1 << 63)), last=True) for _ in range(2)]
    layout = [(0, 3), (0, 1), (0, 2), (0, 64), (0, 1), (0, 3), (0, 2), (0, 2), (0, 1), (0, 2), (1, 2), (1, 1), (1, 3)]
    for n, (frame, length) in enumerate(layout):
        starts = n == 0 or layout[n - 1][0] != frame
        for b in range(length):
            bars = np.zeros(64, dtype=np.uint8)
            low = int(rng.integers(0, 56))
            bars[low:low + int(rng.integers(1, 9))] = 1
            cut = frame == 1 and starts and b == 0
            beats.append(model.Beat(model.window_value(bars), last=(b == length - 1 and length < 64),
                                    user=(starts and b == 0)))
            if cut:
                beats[-2] = model.Beat(beats[-2].data, last=False, user=beats[-2].user)
    return beats


def frame_beats(pixels):
    beats = []
    for y, row in enumerate(pixels):
        for b in range(ROW_BEATS):
            word = model.window_value(row[64 * b:64 * b + 64])
            beats.append(model.Beat(word, last=(b == ROW_BEATS - 1), user=(y == 0 and b == 0)))
    return beats


# Put the blank key at home, five keys at home with a sensitivity, and the last key behind a chain
def build_table(beats):
    keys = [int(key) for key in model.form_windows(beats).key]
    distinct = list(dict.fromkeys(key for key in keys if key != model.BLANK_KEY))
    words = {model.home_index(model.BLANK_KEY): model.Entry(model.BLANK_KEY, 7, 0, valid=True).pack()}
    placed = 0
    for key in distinct:
        home = model.home_index(key)
        if placed < 5 and home not in words:
            words[home] = model.Entry(key, 100 + placed, 1 + placed % 3, valid=True).pack()
            placed += 1
    for key in reversed(distinct):
        home = model.home_index(key)
        if home not in words:
            decoy = (key ^ 0x8000_0000_0000_0001) & model.KEY_MASK
            words[home] = model.Entry(decoy, 200, 2, chain=True, ptr=37, valid=True).pack()
            words[model.CLASS_ENTRIES + 37] = model.Entry(key, 201, 5, valid=True).pack()
            break
    for key in distinct:
        words.setdefault(model.home_index(key), 0)
    return sorted(words.items())


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    if len(sys.argv) > 2 and sys.argv[2] == "--varied":
        beats = varied_beats(np.random.default_rng(7))
    else:
        beats = frame_beats(frame_pixels())
    writes = build_table(beats)
    table = model.Table()
    for number, value in writes:
        table.write(number, value)
    result = model.run(beats, table)

    (out / "raster.hex").write_text("".join(f"{beat.pack():020x}\n" for beat in beats))
    (out / "table.hex").write_text("".join(f"{number:03x}{value:032x}\n" for number, value in writes))
    (out / "expect.hex").write_text("".join(f"{record.pack():032x}\n" for record in result.records))
    (out / "expect_beat.hex").write_text("".join(f"{info.beat:08x}\n" for info in result.infos))
    (out / "counts.hex").write_text(f"{len(beats):08x}\n{len(writes):08x}\n{len(result.records):08x}\n{result.unknown:08x}\n")
    print(f"make_smoke: {len(beats)} beats, {len(writes)} table writes, {len(result.records)} records, "
          f"{result.unknown} unknown windows")


if __name__ == "__main__":
    main()
