"""Regenerates the bench cases under build/ and compares them with tests/cases."""

import argparse
import filecmp
import pathlib
import shutil
import sys

from model.gen_cases import CASES, write_all
from model.wge_model import ROWS, run_stream


def read_hex(path):
    return [line.strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]


def replay(directory):
    """Problems found when the model reads the committed in.hex and count.hex back."""
    problems = []
    for name in ("in.hex", "exp.hex", "count.hex"):
        if not (directory / name).is_file():
            return [f"{name} is missing"]
    beats = [(int(line[1:], 16), line[0] == "1") for line in read_hex(directory / "in.hex")]
    beat_count, tile_count = (int(value, 16) for value in read_hex(directory / "count.hex"))
    expected = [int(line, 16) for line in read_hex(directory / "exp.hex")]

    if len(beats) != beat_count:
        problems.append(f"in.hex has {len(beats)} beats, count.hex says {beat_count}")
    if len(expected) != tile_count * ROWS * 8:
        problems.append(f"exp.hex has {len(expected)} lines for {tile_count} tiles")

    result = run_stream(beats)
    if result.tiles != tile_count or result.format_error or result.partial_tile:
        problems.append(f"model reads {result.tiles} tiles, format_error {result.format_error}")
    for (tile, row, block), data in result.out.items():
        line = tile * ROWS * 8 + row * 8 + block
        if line >= len(expected) or expected[line] != data:
            problems.append(f"exp.hex line {line} (tile {tile} row {row} block {block}) differs from the model")
            break
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", default="tests/cases")
    parser.add_argument("--build", default="build/model/cases")
    arguments = parser.parse_args()
    committed = pathlib.Path(arguments.committed)
    build = pathlib.Path(arguments.build)

    if build.exists():
        shutil.rmtree(build)
    write_all(build, cross_check=True)

    problems = []
    # other files in tests/cases belong to other checks
    generated = sorted(path.relative_to(build) for path in build.rglob("*") if path.is_file())
    present = []
    for name, _, _ in CASES:
        if (committed / name).is_dir():
            present += sorted(path.relative_to(committed) for path in (committed / name).iterdir() if path.is_file())
    for name in sorted(set(generated) | set(present)):
        if name not in present:
            problems.append(f"{committed / name} is missing")
        elif name not in generated:
            problems.append(f"{committed / name} is not generated")
        elif not filecmp.cmp(build / name, committed / name, shallow=False):
            problems.append(f"{committed / name} differs from the generator's output")

    for name, _, _ in CASES:
        if (committed / name).is_dir():
            problems.extend(f"{name}: {problem}" for problem in replay(committed / name))

    for problem in problems:
        print("FAIL", problem)
    if problems:
        print(f"cases: {len(problems)} problems")
        return 1
    print(f"cases: {len(generated)} files match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
