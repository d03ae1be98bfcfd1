"""Compare the slack at the top's pins on the partitions' nets, view-based against flat."""

import argparse
import sys


def read(path):
    found = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["pin", "partition_pin", "side", "setup", "hold"]:
            sys.exit(f"boundary: {path} has an unexpected header")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"boundary: unparsed line in {path}: {line!r}")
            found[(fields[0], fields[1])] = (fields[2], float(fields[3]), float(fields[4]))
    if not found:
        sys.exit(f"boundary: no pins in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    parser.add_argument("flat")
    parser.add_argument("--tolerance", type=float, required=True, help="ps by which the view may read better than flat timing")
    parser.add_argument("--label", default="")
    parser.add_argument("--worst", type=int, default=10)
    options = parser.parse_args()

    view = read(options.view)
    flat = read(options.flat)
    if set(view) != set(flat):
        missing = sorted(set(view) ^ set(flat))
        sys.exit(f"boundary: the two analyses list different pins, first {missing[:3]}")

    # A slack above 1e20 is an unconstrained pin, which must be so in both
    status = 0
    for check, column in (("setup", 1), ("hold", 2)):
        differences = []
        for key, values in view.items():
            ours, theirs = values[column], flat[key][column]
            if (abs(ours) > 1e20) != (abs(theirs) > 1e20):
                print(f"BOUNDARY: {options.label} {check} at {key[0]} ({key[1]}) constrained in one analysis only")
                status = 1
                continue
            if abs(ours) > 1e20:
                continue
            differences.append((ours - theirs, theirs, ours, key))
        if not differences:
            sys.exit(f"boundary: no constrained {check} pins")
        differences.sort(reverse=True)
        above = [entry for entry in differences if entry[0] > options.tolerance]
        below = min(entry[0] for entry in differences)
        mean = sum(entry[0] for entry in differences) / len(differences)
        worst_flat = min(differences, key=lambda entry: entry[1])
        print(f"BOUNDARY: {options.label} {check}: {len(differences)} pins, view minus flat from {below:+.1f} to "
              f"{differences[0][0]:+.1f} ps (mean {mean:+.1f}), {len(above)} above +{options.tolerance:g} ps")
        print(f"BOUNDARY: {options.label} {check}: worst flat {worst_flat[1]:.1f} ps at {worst_flat[3][0]} "
              f"({worst_flat[3][1]}), view {worst_flat[2]:.1f} ps")
        for difference, theirs, ours, key in differences[:options.worst]:
            print(f"  {difference:+7.1f}  flat {theirs:9.1f}  view {ours:9.1f}  {key[0]}  {key[1]}")
        if above:
            status = 1
    print(f"BOUNDARY: {options.label} {'FAIL' if status else 'PASS'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
