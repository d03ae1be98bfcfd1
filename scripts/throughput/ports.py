"""Compare the ports of a module in two Verilog files (direction, name and range)."""
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?(\[[^\]]+\])?\s*([A-Za-z_][\w$]*)")


def ports(path, module):
    found = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if re.match(rf"\s*module\s+{module}\b", line):
                inside = True
                continue
            if inside and re.match(r"\s*endmodule\b", line):
                break
            match = PORT.match(line) if inside else None
            if match:
                direction, width, name = match.groups()
                found[name] = (direction, (width or "").replace(" ", ""))
    return found


def main():
    module, reference, other = sys.argv[1:4]
    expected = ports(reference, module)
    actual = ports(other, module)
    if not expected or not actual:
        print(f"PORTS-ERROR: no ports of {module} in {reference if not expected else other}")
        return 1
    differ = 0
    for name in sorted(set(expected) | set(actual)):
        if expected.get(name) != actual.get(name):
            print(f"PORTS-ERROR: {name}: {expected.get(name)} in {reference}, {actual.get(name)} in {other}")
            differ += 1
    print(f"ports: {len(actual)} ports of {module}, {differ} differ")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
