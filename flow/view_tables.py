"""Liberty view of a level with slew tables, from flow/timing_model.tcl's work folder.

write_timing_model gives scalar setup and hold values at the slews of the session, and output arcs
indexed by load alone. Its views from several clock slews become output arcs indexed by the clock
pin's slew and the load, and the derated setup and hold of each input (constraints.tsv) become
tables of the input's slew and the clock pin's slew.
"""

import argparse
import re
import sys

CONSTRAINT_TYPES = ("setup_rising", "hold_rising", "setup_falling", "hold_falling")
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


class Group:
    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.items = []

    def groups(self, name=None):
        return [item for item in self.items if isinstance(item, Group) and (name is None or item.name == name)]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, tuple) and item[0] == name:
                return item[1]
        return None


def fail(message):
    sys.exit(f"view_tables: {message}")


TOKEN = re.compile(r'\s*(?:(?P<open>[A-Za-z_][\w.]*\s*\((?P<args>[^)]*)\)\s*\{)'
                   r'|(?P<close>\})'
                   r'|(?P<complex>[A-Za-z_][\w.]*\s*\([^)]*\)\s*;)'
                   r'|(?P<simple>[A-Za-z_][\w.]*\s*:[^;]*;?))', re.S)


def parse(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    root = Group("root", "")
    stack = [root]
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path}: unparsed text at offset {position}: {text[position:position + 60]!r}")
        position = match.end()
        if match.group("open"):
            name = match.group("open").split("(")[0].strip()
            group = Group(name, match.group("args").strip())
            stack[-1].items.append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                fail(f"{path}: unbalanced braces")
        elif match.group("complex"):
            body = match.group("complex").rstrip().rstrip(";").strip()
            name = body.split("(")[0].strip()
            stack[-1].items.append((name, body[len(name):].strip(), "complex"))
        else:
            name, value = match.group("simple").rstrip().rstrip(";").split(":", 1)
            stack[-1].items.append((name.strip(), value.strip(), "simple"))
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    libraries = root.groups("library")
    if len(libraries) != 1:
        fail(f"{path}: expected one library group")
    return libraries[0]


def write(group, stream, depth=0):
    pad = "  " * depth
    stream.write(f"{pad}{group.name} ({group.args}) {{\n")
    for item in group.items:
        if isinstance(item, Group):
            write(item, stream, depth + 1)
        elif item[2] == "complex":
            stream.write(f"{pad}  {item[0]}{item[1]};\n")
        else:
            stream.write(f"{pad}  {item[0]} : {item[1]};\n")
    stream.write(f"{pad}}}\n")


def numbers(argument):
    return [float(value) for value in argument.strip('()" ').replace('"', "").split(",") if value.strip()]


def table_values(table):
    """The index and values of a one-dimensional or scalar table."""
    values = table.attribute("values")
    if values is None:
        fail(f"table {table.name} has no values")
    index = table.attribute("index_1")
    return (numbers(index) if index else None), numbers(values)


def quoted(values):
    return '"' + ", ".join(f"{value:.4f}" for value in values) + '"'


def pins(cell):
    """Every pin group of a cell, those inside bus groups too, by name."""
    found = {}
    for group in cell.groups("pin"):
        found[group.args.strip('"')] = group
    for bus in cell.groups("bus"):
        for group in bus.groups("pin"):
            name = group.args.strip('"')
            if "[" not in name:
                name = f"{bus.args.strip(chr(34))}[{name}]"
            found[name] = group
    return found


def timing_key(timing):
    return (timing.attribute("related_pin"), timing.attribute("timing_type"), timing.attribute("timing_sense"))


def add_template(library, name, variables, indexes):
    template = Group("lu_table_template", name)
    for number, variable in enumerate(variables, 1):
        template.items.append((f"variable_{number}", variable, "simple"))
    for number, index in enumerate(indexes, 1):
        template.items.append((f"index_{number}", f"({quoted(index)})", "complex"))
    position = max(i for i, item in enumerate(library.items) if not isinstance(item, Group) or item.name != "cell")
    library.items.insert(position + 1, template)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--clock-slews", nargs="+", type=float, required=True)
    parser.add_argument("--data-slews", nargs="+", type=float, required=True)
    parser.add_argument("--reference-clock-slew", type=float, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    clock_slews = options.clock_slews
    data_slews = options.data_slews
    views = [parse(f"{options.work}/clock_{slew:g}.lib") for slew in clock_slews]
    if options.reference_clock_slew not in clock_slews:
        fail("the reference clock slew is not on the grid")
    reference = clock_slews.index(options.reference_clock_slew)
    library = views[reference]
    cells = [view.groups("cell") for view in views]
    if any(len(found) != 1 for found in cells):
        fail("expected one cell in each view")
    view_pins = [pins(found[0]) for found in cells]
    names = sorted(view_pins[0])
    if any(sorted(found) != names for found in view_pins):
        fail("the views of different clock slews have different pins")

    # Constraints of each input, by clock slew and data slew
    constraints = {}
    with open(f"{options.work}/constraints.tsv") as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["port", "clock_slew", "data_slew", "setup_rise", "setup_fall", "hold_rise", "hold_fall"]:
            fail("constraints.tsv has an unexpected header")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"unparsed line in constraints.tsv: {line!r}")
            port, clock_slew, data_slew = fields[0], float(fields[1]), float(fields[2])
            constraints.setdefault(port, {})[(clock_slew, data_slew)] = fields[3:]
    # An input that reaches no register has no constraint
    for port in [port for port, table in constraints.items() if all(set(row) == {"-"} for row in table.values())]:
        del constraints[port]
    expected = {(clock, data) for clock in clock_slews for data in data_slews}
    for port, table in constraints.items():
        if set(table) != expected:
            fail(f"{port} lacks constraints at some slews")
        if port not in names:
            fail(f"{port} is not a pin of the view")

    clock_pins = [name for name in names if view_pins[0][name].attribute("clock") == "true"]
    if len(clock_pins) != 1:
        fail(f"expected one clock pin, found {clock_pins}")
    clock_pin = clock_pins[0]

    # Templates
    load_templates = {}
    for name in names:
        for timing in view_pins[0][name].groups("timing"):
            for table in timing.groups():
                if table.name in DELAY_TABLES and table.attribute("index_1"):
                    load_templates.setdefault(tuple(numbers(table.attribute("index_1"))), None)
    for number, loads in enumerate(sorted(load_templates), 1):
        load_templates[loads] = f"view_delay_{number}"
        add_template(library, load_templates[loads], ["input_net_transition", "total_output_net_capacitance"],
                     [clock_slews, list(loads)])
    add_template(library, "view_constraint", ["constrained_pin_transition", "related_pin_transition"],
                 [data_slews, clock_slews])

    arcs = constrained = 0
    for name in names:
        pin = view_pins[reference][name]
        others = [found[name] for found in view_pins]
        timings = [other.groups("timing") for other in others]
        if any([timing_key(t) for t in found] != [timing_key(t) for t in timings[0]] for found in timings):
            fail(f"pin {name} has different arcs at different clock slews")

        kept = []
        for position, timing in enumerate(pin.groups("timing")):
            kind = timing.attribute("timing_type")
            if kind in CONSTRAINT_TYPES:
                if name not in constraints:
                    fail(f"pin {name} has a {kind} arc but no derated constraint")
                continue
            related = timing.attribute("related_pin").strip('"') if timing.attribute("related_pin") else None
            if name == clock_pin and kind in ("min_clock_tree_path", "max_clock_tree_path"):
                # Kept at the reference clock slew: with ideal clocks the level above takes this
                # insertion at the unbuffered clock net's slew, far off any table
                pass
            elif related == clock_pin:
                for table in timing.groups():
                    if table.name not in DELAY_TABLES:
                        continue
                    index, _ = table_values(table)
                    if index is None:
                        fail(f"arc {related} to {name} has a scalar {table.name}")
                    rows = []
                    for found in timings:
                        other_index, row = table_values(found[position].groups(table.name)[0])
                        if other_index != index:
                            fail(f"arc {related} to {name}: load index differs between clock slews")
                        rows.append(row)
                    table.args = load_templates[tuple(index)]
                    table.items = [("index_1", f"({quoted(clock_slews)})", "complex"),
                                   ("index_2", f"({quoted(index)})", "complex"),
                                   ("values", "(" + ", \\\n".join(quoted(row) for row in rows) + ")", "complex")]
                arcs += 1
            elif related is not None:
                fail(f"pin {name} has an arc from {related}, which the view does not index")
            kept.append(timing)

        if name in constraints:
            table = constraints[name]
            for kind, columns in (("setup_rising", (0, 1)), ("hold_rising", (2, 3))):
                timing = Group("timing", "")
                timing.items.append(("related_pin", f'"{clock_pin}"', "simple"))
                timing.items.append(("timing_type", kind, "simple"))
                for edge, column in zip(("rise_constraint", "fall_constraint"), columns):
                    rows = []
                    for data_slew in data_slews:
                        row = []
                        for clock_slew in clock_slews:
                            value = table[(clock_slew, data_slew)][column]
                            if value == "-":
                                fail(f"{name} has no {kind} path for {edge} at clock slew {clock_slew:g}, data slew {data_slew:g}")
                            row.append(float(value))
                        rows.append(row)
                    group = Group(edge, "view_constraint")
                    group.items = [("index_1", f"({quoted(data_slews)})", "complex"),
                                   ("index_2", f"({quoted(clock_slews)})", "complex"),
                                   ("values", "(" + ", \\\n".join(quoted(row) for row in rows) + ")", "complex")]
                    timing.items.append(group)
                kept.append(timing)
            constrained += 1
        pin.items = [item for item in pin.items if not (isinstance(item, Group) and item.name == "timing")] + kept

    with open(options.out, "w") as stream:
        write(library, stream)
    print(f"view_tables: {len(names)} pins, {constrained} inputs with setup and hold tables, "
          f"{arcs} output arcs over {len(clock_slews)} clock slews")


if __name__ == "__main__":
    main()
