"""Compare the worst slack through each partition pin, view-based against flat."""

import argparse
import sys

HEADER = ["pin", "side", "setup", "hold", "setup_path"]


def value(text, path, line):
    if text in ("none", "skipped"):
        return text
    try:
        return float(text)
    except ValueError:
        sys.exit(f"boundary: unparsed slack {text!r} in {path}: {line!r}")


def read(path):
    found = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            sys.exit(f"boundary: {path} has an unexpected header")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                sys.exit(f"boundary: unparsed line in {path}: {line!r}")
            found[fields[0]] = (fields[1], value(fields[2], path, line), value(fields[3], path, line))
    if not found:
        sys.exit(f"boundary: no pins in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    parser.add_argument("flat")
    parser.add_argument("--tolerance", type=float, required=True, help="ps by which the view may read better than flat timing")
    parser.add_argument("--screen", required=True, help="hold slack (ps) in the view below which flat timing searched the pin, or all")
    parser.add_argument("--label", default="")
    parser.add_argument("--worst", type=int, default=10)
    options = parser.parse_args()

    screen = float("inf") if options.screen == "all" else float(options.screen)
    view = read(options.view)
    flat = read(options.flat)
    if set(view) != set(flat):
        missing = sorted(set(view) ^ set(flat))
        sys.exit(f"boundary: the two analyses list different pins, first {missing[:3]}")

    status = 0
    for check, column in (("setup", 1), ("hold", 2)):
        differences = []
        skipped = 0
        for pin, values in view.items():
            ours, theirs = values[column], flat[pin][column]
            if ours == "skipped":
                sys.exit(f"boundary: {check} at {pin} skipped in the view-based analysis")
            if theirs == "skipped":
                if screen == float("inf") or (ours != "none" and ours < screen):
                    print(f"BOUNDARY: {options.label} {check} at {pin}: view {ours}, under the screen, but flat timing did not search it")
                    status = 1
                else:
                    skipped += 1
                continue
            if (ours == "none") != (theirs == "none"):
                print(f"BOUNDARY: {options.label} {check} at {pin} has a path in one analysis only (view {ours}, flat {theirs})")
                status = 1
                continue
            if ours == "none":
                continue
            differences.append((ours - theirs, theirs, ours, pin))
        if not differences:
            sys.exit(f"boundary: no {check} paths compared")
        differences.sort(reverse=True)
        above = [entry for entry in differences if entry[0] > options.tolerance]
        below = min(entry[0] for entry in differences)
        mean = sum(entry[0] for entry in differences) / len(differences)
        worst_flat = min(differences, key=lambda entry: entry[1])
        note = f", {skipped} pins at or above {screen:g} ps in the view not searched flat" if skipped else ""
        print(f"BOUNDARY: {options.label} {check}: {len(differences)} pins, view minus flat from {below:+.1f} to "
              f"{differences[0][0]:+.1f} ps (mean {mean:+.1f}), {len(above)} above +{options.tolerance:g} ps{note}")
        print(f"BOUNDARY: {options.label} {check}: worst flat {worst_flat[1]:.1f} ps at {worst_flat[3]}, view {worst_flat[2]:.1f} ps")
        for difference, theirs, ours, pin in differences[:options.worst]:
            print(f"  {difference:+7.1f}  flat {theirs:9.1f}  view {ours:9.1f}  {pin}")
        if above:
            status = 1
    print(f"BOUNDARY: {options.label} {'FAIL' if status else 'PASS'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
