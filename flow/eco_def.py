"""DEF steps of the ECO's own detailed routing (flow/eco_route.tcl), called by flow/eco.tcl."""

import argparse
import re
import sys

# Statuses that begin a net's wiring
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def sections(text):
    """Start and end offsets of the NETS and SPECIALNETS sections."""
    found = {}
    for name in ("NETS", "SPECIALNETS"):
        start = re.search(rf"^{name} (\d+) ;", text, re.M)
        end = re.search(rf"^END {name}\s*$", text, re.M)
        if not start or not end:
            sys.exit(f"eco_def: no {name} section")
        found[name] = (start, end)
    return found


def entries(body):
    """Each '- name ... ;' entry of a section body."""
    return [entry.strip() for entry in re.findall(r"-\s.*?;", body, re.S)]


def split_entry(entry):
    """Name, connections and the tokens after them up to the wiring, and the wiring tokens."""
    tokens = entry.rstrip(";").split()
    name = tokens[1]
    head = []
    wiring = []
    index = 2
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in WIRING:
            wiring = tokens[index + 1:]
            rest = []
            # Options after the wiring, such as + USE, stay with the head
            for position, token in enumerate(wiring):
                if token == "+" and position + 1 < len(wiring) and wiring[position + 1] not in WIRING:
                    rest = wiring[position:]
                    wiring = wiring[:position]
                    break
            head.extend(rest)
            break
        head.append(tokens[index])
        index += 1
    return name, head, wiring


def read_widths(path):
    """Layer widths, by rule ('' for the default), from eco.tcl."""
    widths = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 3:
                widths[(fields[0], fields[1])] = int(fields[2])
            elif len(fields) == 2:
                widths[("", fields[0])] = int(fields[1])
            elif fields:
                sys.exit(f"eco_def: unparsed width line: {line.strip()}")
    return widths


def special_wiring(name, wiring, rule, widths):
    """Regular wiring as special wiring with explicit extensions, and its patches as rectangles."""
    paths = []
    rects = []
    index = 0
    while index < len(wiring):
        token = wiring[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = wiring[index + 1]
            index += 2
            path_rule = rule
            while index < len(wiring) and wiring[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if wiring[index] == "TAPER":
                    path_rule = ""
                    index += 1
                else:
                    if wiring[index] == "TAPERRULE":
                        path_rule = wiring[index + 1]
                    else:
                        sys.exit(f"eco_def: {name} has a STYLE, which is not handled")
                    index += 2
            key = (path_rule, layer) if (path_rule, layer) in widths else ("", layer)
            if key not in widths:
                sys.exit(f"eco_def: no width for {layer} (rule '{path_rule}') of {name}")
            width = widths[key]
            paths.append([layer, width])
            last = None
            continue
        if token == "(":
            close = wiring.index(")", index)
            values = wiring[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else width // 2
            if width % 2 and len(values) == 2:
                sys.exit(f"eco_def: odd width {width} on {layer} of {name}")
            paths[-1].append(f"( {x} {y} {extension} )")
            last = (x, y)
            index = close + 1
            continue
        if token == "RECT":
            close = wiring.index(")", index)
            left, bottom, right, top = (int(value) for value in wiring[index + 2:close])
            rects.append(f"+ RECT {layer} ( {last[0] + left} {last[1] + bottom} ) ( {last[0] + right} {last[1] + top} )")
            index = close + 1
            continue
        if token in ("MASK", "VIRTUAL"):
            sys.exit(f"eco_def: {name} has {token}, which is not handled")
        # A via at the last point
        paths[-1].append(token)
        index += 1
    statements = []
    for layer, width, *items in paths:
        vias = [item for item in items if not item.startswith("(")]
        if not vias and len(items) < 2:
            continue

        # A via alone stands at its point
        if len(items) == 2 and vias:
            items[0] = re.sub(r" -?\d+ \)$", " )", items[0])
        statements.append(f"{'+ ROUTED' if not statements else 'NEW'} {layer} {width} {' '.join(items)}")
    return statements, rects


def hold(arguments):
    with open(arguments.def_in) as stream:
        text = stream.read()
    widths = read_widths(arguments.widths)
    found = sections(text)
    nets_start, nets_end = found["NETS"]
    special_start, special_end = found["SPECIALNETS"]
    if special_start.start() > nets_start.start():
        sys.exit("eco_def: SPECIALNETS after NETS is not handled")

    kept = []
    held = []
    routed_names = set()
    for entry in entries(text[nets_start.end():nets_end.start()]):
        name, head, wiring = split_entry(entry)
        if not wiring:
            kept.append(entry)
            routed_names.add(name)
            continue
        rule = ""
        if "NONDEFAULTRULE" in head:
            rule = head[head.index("NONDEFAULTRULE") + 1]
        statements, rects = special_wiring(name, wiring, rule, widths)
        connections = re.sub(r"\+ NONDEFAULTRULE \S+", "", " ".join(head))
        body = "\n      ".join(statements + rects)
        held.append(f"- {name} {connections}\n      {body} ;")

    specials = entries(text[special_start.end():special_end.start()])
    with open(arguments.def_out, "w") as stream:
        stream.write(text[:special_start.start()])
        stream.write(f"SPECIALNETS {len(specials) + len(held)} ;\n")
        for entry in specials + held:
            stream.write(f"    {entry}\n")
        stream.write("END SPECIALNETS\n")
        stream.write(text[special_end.end():nets_start.start()])
        stream.write(f"NETS {len(kept)} ;\n")
        for entry in kept:
            stream.write(f"    {entry}\n")
        stream.write("END NETS")
        stream.write(text[nets_end.end():])

    # Guides of the nets left to route
    with open(arguments.guides_in) as stream:
        lines = stream.read().split("\n")
    with open(arguments.guides_out, "w") as stream:
        index = 0
        written = 0
        while index < len(lines):
            line = lines[index].strip()
            if not line:
                index += 1
                continue
            if index + 1 >= len(lines) or lines[index + 1].strip() != "(":
                sys.exit(f"eco_def: unparsed guide line {index + 1}: {line}")
            close = lines.index(")", index + 1)
            if line in routed_names:
                stream.write("\n".join(lines[index:close + 1]) + "\n")
                written += 1
            index = close + 1
    print(f"eco_def: {len(held)} nets held, {len(kept)} to route, guides for {written}")
    missing = len(kept) - written
    if missing:
        print(f"eco_def: {missing} nets to route have no guides")


def vias(text):
    """Each via definition of the VIAS section, by name."""
    start = re.search(r"^VIAS (\d+) ;", text, re.M)
    if not start:
        return {}
    end = re.search(r"^END VIAS\s*$", text, re.M)
    found = {}
    for entry in entries(text[start.end():end.start()]):
        tokens = entry.rstrip(";").split()
        found[tokens[1]] = " ".join(tokens[2:])
    return found


def take(arguments):
    with open(arguments.held_def) as stream:
        before = vias(stream.read())
    with open(arguments.def_in) as stream:
        text = stream.read()
    nets_start, nets_end = sections(text)["NETS"]
    count = 0
    with open(arguments.wires_out, "w") as stream:
        for name, definition in vias(text).items():
            if name not in before:
                stream.write(f"VIA {name} {definition}\n")
        for entry in entries(text[nets_start.end():nets_end.start()]):
            name, head, wiring = split_entry(entry)
            if wiring:
                stream.write(f"{name} {' '.join(wiring)}\n")
                count += 1
    print(f"eco_def: wiring of {count} nets taken")


parser = argparse.ArgumentParser(description=__doc__)
steps = parser.add_subparsers(dest="step", required=True)
step = steps.add_parser("hold")
step.add_argument("def_in")
step.add_argument("widths")
step.add_argument("guides_in")
step.add_argument("def_out")
step.add_argument("guides_out")
step.set_defaults(run=hold)
step = steps.add_parser("take")
step.add_argument("held_def")
step.add_argument("def_in")
step.add_argument("wires_out")
step.set_defaults(run=take)
arguments = parser.parse_args()
arguments.run(arguments)
