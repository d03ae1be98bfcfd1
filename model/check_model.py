"""Stream model against the dense reference, and stream error handling."""

import random
import sys

from model.wge_model import (
    CHUNKS,
    POSITIONS,
    ROWS,
    SAMPLES,
    dense_reference,
    encode_column,
    encode_stream,
    run_stream,
)

failures = []


def expect(name, got, wanted):
    if got != wanted:
        failures.append(f"{name}: got {got!r}, expected {wanted!r}")


def random_tile(generator, activation_density, block_density, dropped=()):
    activations = [
        [generator.randrange(256) if generator.random() < activation_density else None for _ in range(ROWS)]
        for _ in range(SAMPLES)
    ]
    gradients = [[generator.randrange(256) for _ in range(ROWS)] for _ in range(SAMPLES)]
    masks = []
    for sample in range(SAMPLES):
        mask = sum(1 << block for block in range(8) if generator.random() < block_density)
        masks.append(0 if sample // POSITIONS in dropped else mask)
    return activations, gradients, masks


def compare_tile(name, result, tile_index, reference):
    for (row, block), data in reference.items():
        got = result.out.get((tile_index, row, block))
        if got != data:
            failures.append(f"{name}: tile {tile_index} row {row} block {block} differs")
            return


# Interface example column

expect("interface column example", encode_column([(0, 0x38), (1, 0xB8), (5, 0x40)]), [0x0000_C640_80B8_8038])
expect("empty column", encode_column([]), [0x4000])

# Random tiles, every code including NaN and infinities

generator = random.Random(3)
tiles = [
    random_tile(generator, 0.3, 0.4),
    random_tile(generator, 0.05, 0.9, dropped=(0, 5, 6, 15)),
    random_tile(generator, 0.9, 0.2),
]
beats = encode_stream(tiles)
result = run_stream(beats)
expect("tiles", result.tiles, 3)
expect("format error", result.format_error, False)
expect("partial tile", result.partial_tile, False)
expect("malformed", result.malformed, [])
expect("dropped chunks", result.dropped_chunks, [(1, 0), (1, 5), (1, 6), (1, 15)])
for index, tile in enumerate(tiles):
    compare_tile("random tiles", result, index, dense_reference(*tile))

# Misplaced in_last

shifted = list(beats)
tile_end = next(index for index, (_, last) in enumerate(beats) if last)
shifted[tile_end] = (shifted[tile_end][0], False)
shifted[tile_end - 1] = (shifted[tile_end - 1][0], True)
moved = run_stream(shifted)
expect("moved in_last sets format_error", moved.format_error, True)
expect("moved in_last keeps results", moved.out, result.out)

dropped_last = [(data, False) for data, _ in beats]
expect("missing in_last sets format_error", run_stream(dropped_last).format_error, True)

# Incomplete stream

cut = run_stream(beats[:tile_end + 5])
expect("cut stream tiles", cut.tiles, 1)
expect("cut stream partial tile", cut.partial_tile, True)

# Malformed input is noted, never fatal

empty_tile = ([[None] * ROWS for _ in range(SAMPLES)], [[0] * ROWS for _ in range(SAMPLES)], [0] * SAMPLES)
bad = encode_stream([empty_tile])
expect("empty tile beats", len(bad), CHUNKS * 17)
bad[1] = (bad[1][0] & ~0xFFFF_FFFF | 0x8000 | 31 << 9 | (0xC000 | 5 << 9) << 16, False)
bad_result = run_stream(bad)
expect("position past 31 is noted", len(bad_result.malformed), 1)
expect("position past 31 keeps the tile", bad_result.tiles, 1)

for failure in failures:
    print("FAIL", failure)
if failures:
    print(f"model: {len(failures)} failures")
    sys.exit(1)
print("model: all checks passed")
