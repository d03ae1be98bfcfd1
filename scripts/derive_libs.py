#!/usr/bin/env python3
"""Derives the restricted Liberty views of the ASAP7 kit, with their cell lists."""

import argparse
import gzip
import hashlib
import os
import re
import sys
from pathlib import Path

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ("SS", "TT", "FF")
GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")

WITHDRAWN_NAMES = ("FAx1", "HAxp5", "MAJIxp5", "MAJx2", "MAJx3", "DFFASRHQNx1")
THREE_GROUP = ("211", "221", "222", "311", "321", "322", "331", "332", "333")
THREE_GROUP_PATTERN = re.compile(r"^(AOI|OAI)(%s)x" % "|".join(THREE_GROUP))
CELL_SUFFIX = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")

# Asynchronous set or reset by name: a flop whose name after DFF or SDF
# carries AS (set) or AR (reset), as in DFFASRHQNx1.
ASYNC_NAME = re.compile(r"^S?DFF?\w*?A[SR]")


def split_name(cell):
    match = CELL_SUFFIX.match(cell)
    if not match:
        return cell, None
    return match.group(1), match.group(2)


def withdrawn_by_name(cell):
    """The reason a cell is withdrawn, judged by its name alone, or None."""
    base, _ = split_name(cell)
    if base in ("FAx1", "HAxp5"):
        return "adder cell"
    if base.startswith("MAJ"):
        return "majority cell"
    if THREE_GROUP_PATTERN.match(base):
        return "AOI/OAI cell with three groups"
    if base in WITHDRAWN_NAMES or ASYNC_NAME.match(base):
        return "flop with asynchronous set or reset"
    if "xp33" in base:
        return "xp33 drive strength"
    return None


def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return Path(path).read_text()


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|[{}]', re.S)
CELL_HEAD = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*$")


def cell_groups(text):
    """Yields (name, start, end) of every cell group at library level."""
    depth = 0
    start = None
    name = None
    for token in TOKEN.finditer(text):
        mark = token.group()
        if mark == "{":
            if depth == 1:
                line_start = text.rfind("\n", 0, token.start()) + 1
                head = CELL_HEAD.search(text, line_start, token.start())
                if head:
                    name = head.group(1)
                    start = line_start
            depth += 1
        elif mark == "}":
            depth -= 1
            if depth < 0:
                raise ValueError("unbalanced braces")
            if depth == 1 and name is not None:
                end = text.find("\n", token.end())
                yield name, start, len(text) if end < 0 else end + 1
                name = None
    if depth != 0:
        raise ValueError("unbalanced braces at end of file")


ASYNC_ATTRIBUTE = re.compile(r"^\s*(clear|preset)\s*:", re.M)
STATE_GROUP = re.compile(r"^\s*(ff|ff_bank)\s*\(", re.M)


def async_by_attribute(body):
    """True when the cell's ff group has a clear or preset attribute."""
    for group in STATE_GROUP.finditer(body):
        depth = 0
        for token in TOKEN.finditer(body, group.end()):
            if token.group() == "{":
                depth += 1
            elif token.group() == "}":
                depth -= 1
                if depth == 0:
                    if ASYNC_ATTRIBUTE.search(body, group.end(), token.start()):
                        return True
                    break
    return False


def source_file(lib_dir, group, vt, corner):
    found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
    found = [path for path in found if not path.name.endswith(("_ccs.lib", "_ccs.lib.gz"))]
    real = sorted({path.resolve() for path in found})
    if len(real) != 1:
        raise SystemExit(f"derive_libs: expected one {group} {vt} {corner} view in {lib_dir}, found {[str(path) for path in found]}")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", default="build/lib")
    options = parser.parse_args()

    lib_dir = Path(options.kit)
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    withdrawn = {}
    allowed = {}
    lists = {}
    manifest = []
    disagreements = []
    families_seen = {flavor: set() for flavor in FLAVORS}

    for flavor, vt in FLAVORS.items():
        for corner in CORNERS:
            for group in GROUPS:
                source = source_file(lib_dir, group, vt, corner)
                text = read_text(source)
                kept = []
                cursor = 0
                removed = 0
                for name, start, end in cell_groups(text):
                    base, cell_flavor = split_name(name)
                    if cell_flavor != flavor:
                        raise SystemExit(f"derive_libs: {name} in {source.name} is not of flavor {flavor}")
                    by_attribute = async_by_attribute(text[start:end])
                    by_name = bool(ASYNC_NAME.match(base)) or base == "DFFASRHQNx1"
                    if by_attribute != by_name:
                        disagreements.append(f"{name} in {source.name}: clear/preset attribute {by_attribute}, name {by_name}")
                    reason = withdrawn_by_name(name)
                    if by_attribute:
                        reason = "flop with asynchronous set or reset"
                    if reason:
                        withdrawn[name] = reason
                        families_seen[flavor].add(base)
                        kept.append(text[cursor:start])
                        cursor = end
                        removed += 1
                    else:
                        allowed[name] = group
                kept.append(text[cursor:])
                target = out / f"asap7sc7p5t_{group}_{vt}_{corner}_restricted.lib"
                body = "".join(kept)
                header = f"/* Generated by scripts/derive_libs.py from {source.name}: {removed} withdrawn cells removed. */\n"
                target.write_text(header + body)
                lists.setdefault((flavor, corner), []).append(target)
                manifest.append(f"{hashlib.sha256((header + body).encode()).hexdigest()}  {target.name}  {source.resolve()}")

    if disagreements:
        print("derive_libs: asynchronous flops by attribute and by name disagree:", file=sys.stderr)
        for line in disagreements:
            print("  " + line, file=sys.stderr)
        return 1

    # Every named family must still exist in each flavor
    expected = set(WITHDRAWN_NAMES) | {f"{kind}{groups}" for kind in ("AOI", "OAI") for groups in THREE_GROUP}
    for flavor, seen in families_seen.items():
        missing = [name for name in sorted(expected) if not any(base == name or base.startswith(name + "x") for base in seen)]
        if missing:
            print(f"derive_libs: withdrawn cells not found in flavor {flavor}: {' '.join(missing)}", file=sys.stderr)
            return 1

    header = "# Generated by scripts/derive_libs.py\n"
    (out / "withdrawn.txt").write_text(header + "".join(f"{name} {reason}\n" for name, reason in sorted(withdrawn.items())))
    (out / "dont_use.txt").write_text(header + "".join(f"{name}\n" for name in sorted(withdrawn)))
    (out / "allowed.txt").write_text(header + "".join(f"{name}\n" for name in sorted(allowed)))
    for (flavor, corner), paths in lists.items():
        (out / f"{flavor}_{corner}.list").write_text(header + "".join(f"{path.resolve()}\n" for path in paths))
    for corner in CORNERS:
        paths = [path for flavor in FLAVORS for path in lists[(flavor, corner)]]
        (out / f"{corner}.list").write_text(header + "".join(f"{path.resolve()}\n" for path in paths))
    (out / "manifest.txt").write_text(header + "\n".join(manifest) + "\n")

    for flavor in FLAVORS:
        count = sum(1 for name in withdrawn if split_name(name)[1] == flavor)
        kept = sum(1 for name in allowed if split_name(name)[1] == flavor)
        print(f"derive_libs: flavor {flavor}: {kept} cells kept, {count} withdrawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
