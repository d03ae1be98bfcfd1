#!/usr/bin/env python3
"""Copies a netlist with the scan input of one chain-1 flop moved to the output of a chain-2 flop."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts" / "scan_shift"))
import chains  # noqa: E402


def own_flops(design, level, chain):
    """The chain's flops that are instances of the level itself, in shift order."""
    flops, _, _ = design.trace(level, f"scan_out[{chain}]")
    names = {instance.name for instance in design.modules[level].instances}
    return [name for name in reversed(flops) if name in names]


def written_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def instance_text(text, name):
    match = re.search(r"(?m)^\s*\S+\s+" + re.escape(written_name(name)) + r"\s*\(.*?\);", text, re.S)
    if not match:
        sys.exit(f"doctor: instance {name} not found in the netlist")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--block", help="netlist of the level's blocks")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    arguments = parser.parse_args()

    modules = {}
    if arguments.block:
        modules.update(chains.read_netlist(arguments.block))
    modules.update(chains.read_netlist(arguments.netlist))
    design = chains.Design(modules, chains.model_outputs(arguments.models))

    receiver_chain = own_flops(design, arguments.level, 1)
    source_chain = own_flops(design, arguments.level, 2)
    if len(receiver_chain) < 3 or len(source_chain) < 3:
        sys.exit("doctor: chains 1 and 2 have too few flops of their own")
    receiver = receiver_chain[len(receiver_chain) // 2]
    source = source_chain[len(source_chain) // 2]

    text = Path(arguments.netlist).read_text()
    output = re.search(r"\.QN\(([^)]*)\)", instance_text(text, source).group(0)).group(1)
    match = instance_text(text, receiver)
    changed = re.sub(r"\.SI\([^)]*\)", lambda _: f".SI({output})", match.group(0), count=1)
    Path(arguments.out).write_text(text[:match.start()] + changed + text[match.end():])
    print(f"doctor: SI of {receiver} (chain 1, flop {len(receiver_chain) // 2 + 1} of {len(receiver_chain)}) "
          f"now reads QN of {source} (chain 2)")


if __name__ == "__main__":
    main()
