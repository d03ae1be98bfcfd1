#!/usr/bin/env python3
"""Audits netlists and databases for withdrawn cells and the SLVT share."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from derive_libs import split_name, withdrawn_by_name  # noqa: E402

SLVT_LIMIT_PCT = 35.0
FLAVOR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Physical cells carry no logic and are left out of the share, as in the cell counts
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)$")


class ParseError(Exception):
    pass


# Verilog netlist

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE_HEAD = re.compile(r"^module\s+(%s)\s*(#\s*\(.*\))?\s*(\(.*\))?$" % IDENTIFIER, re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1|wand|wor|parameter|localparam|genvar|integer)\b")
ASSIGN = re.compile(r"^assign\b")
INSTANCE = re.compile(r"^(%s)\s*(#\s*\(.*?\))?\s*(%s)\s*(\[[^\]]*\])?\s*\((.*)\)$" % (IDENTIFIER, IDENTIFIER), re.S)
KEYWORDS = {"always", "initial", "function", "task", "generate", "begin", "end", "if", "case", "for"}


def statements(text):
    """Splits a structural netlist into statements; endmodule closes without a semicolon."""
    text = COMMENT.sub(" ", text)
    text = ATTRIBUTE.sub(" ", text)
    text = "\n".join(line for line in text.splitlines() if not line.strip().startswith("`"))
    parts = []
    for chunk in re.split(r"(;|\bendmodule\b)", text):
        if chunk == ";":
            continue
        chunk = chunk.strip()
        if chunk:
            parts.append(chunk)
    return parts


def parse_verilog(path):
    """{module: Counter(cell type: count)} of the modules that the file defines."""
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ParseError(f"cannot read: {error}")
    modules = {}
    current = None
    for statement in statements(text):
        if statement == "endmodule":
            if current is None:
                raise ParseError("endmodule without module")
            current = None
            continue
        head = MODULE_HEAD.match(statement)
        if statement.startswith("module"):
            if not head or current is not None:
                raise ParseError(f"bad module header: {statement[:60]!r}")
            current = head.group(1).lstrip("\\")
            if current in modules:
                raise ParseError(f"module {current} defined twice")
            modules[current] = Counter()
            continue
        if current is None:
            raise ParseError(f"statement outside a module: {statement[:60]!r}")
        if DECLARATION.match(statement) or ASSIGN.match(statement):
            continue
        instance = INSTANCE.match(statement)
        if not instance or instance.group(1) in KEYWORDS:
            raise ParseError(f"not a structural statement in {current}: {statement[:60]!r}")
        modules[current][instance.group(1).lstrip("\\")] += 1
    if current is not None:
        raise ParseError(f"module {current} has no endmodule")
    if not modules:
        raise ParseError("no module found")
    return modules


def flatten(modules):
    """Yields (level, Counter of leaf types) for each module that no other instantiates."""
    used = {cell for counts in modules.values() for cell in counts if cell in modules}
    tops = [name for name in modules if name not in used]
    if not tops:
        raise ParseError("no top module (every module is instantiated)")

    def leaves(name, stack):
        if name in stack:
            raise ParseError(f"recursive instantiation of {name}")
        total = Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for leaf, inner in leaves(cell, stack | {name}).items():
                    total[leaf] += inner * count
            else:
                total[cell] += count
        return total

    for top in tops:
        yield top, leaves(top, frozenset())


# OpenROAD database

ODB_DUMP = """
import odb, os
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["AUDIT_ODB"])
block = db.getChip().getBlock()
with open(os.environ["AUDIT_OUT"], "w") as out:
    out.write("block " + block.getName() + "\\n")
    for inst in block.getInsts():
        out.write(inst.getMaster().getName() + " " + ("block" if inst.getMaster().isBlock() else "cell") + "\\n")
"""


def read_odb(path):
    with tempfile.TemporaryDirectory() as scratch:
        script = Path(scratch) / "dump.py"
        listing = Path(scratch) / "cells.txt"
        script.write_text(ODB_DUMP)
        environment = dict(os.environ, AUDIT_ODB=str(Path(path).resolve()), AUDIT_OUT=str(listing))
        try:
            result = subprocess.run(["openroad", "-no_init", "-python", "-exit", str(script)],
                                    env=environment, capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise ParseError(f"openroad did not run: {error}")
        if result.returncode != 0 or not listing.exists():
            tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
            raise ParseError("openroad could not read the database: " + " | ".join(tail))
        lines = listing.read_text().splitlines()
    if not lines or not lines[0].startswith("block "):
        raise ParseError("empty database dump")
    counts = Counter(line.split()[0] for line in lines[1:])
    return [(lines[0].split(None, 1)[1], counts)]


# Judgement

def load_withdrawn(path):
    names = {}
    if path:
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                name, _, reason = line.partition(" ")
                names[name] = reason.strip() or "listed as withdrawn"
    return names


def audit_level(source, level, counts, listed, limit):
    failures = []
    flavors = Counter()
    physical = 0
    others = Counter()
    for cell, count in sorted(counts.items()):
        base, flavor = split_name(cell)
        reason = listed.get(cell) or withdrawn_by_name(cell)
        if reason:
            failures.append(f"withdrawn cell {cell} ({reason}): {count} instances")
        if flavor is None:
            others[cell] += count
        elif PHYSICAL.match(base):
            physical += count
        else:
            flavors[flavor] += count
    total = sum(flavors.values())
    if total == 0:
        failures.append("no standard cell found")
        share = 0.0
    else:
        share = 100.0 * flavors["SL"] / total
    mix = ", ".join(f"{FLAVOR_NAMES[key]} {flavors[key]}" for key in ("R", "L", "SL"))
    print(f"audit: {source}: level {level}: {total} cells ({mix}), SLVT {share:.1f}% (limit {limit:.0f}%)")
    if physical:
        print(f"audit: {source}: level {level}: {physical} tap, fill and decap cells left out of the share")
    for cell, count in sorted(others.items()):
        print(f"audit: {source}: level {level}: {count} x {cell} (macro or block, not counted)")
    if share > limit:
        failures.append(f"SLVT share {share:.1f}% is above {limit:.0f}%")
    for failure in failures:
        print(f"audit: FAIL {source}: level {level}: {failure}")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="Verilog netlists (.v) or OpenROAD databases (.odb)")
    parser.add_argument("--withdrawn", help="withdrawn cell list from derive_libs.py, added to the rules by name")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT_PCT)
    options = parser.parse_args()

    listed = load_withdrawn(options.withdrawn)
    passed = True
    for source in options.files:
        try:
            if not Path(source).is_file():
                raise ParseError("no such file")
            if source.endswith(".odb"):
                levels = read_odb(source)
            else:
                levels = list(flatten(parse_verilog(source)))
        except ParseError as error:
            print(f"audit: FAIL {source}: cannot parse: {error}")
            passed = False
            continue
        for level, counts in levels:
            passed &= audit_level(source, level, counts, listed, options.slvt_limit)
    print("audit: PASS" if passed else "audit: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
