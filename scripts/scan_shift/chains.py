"""Structural netlist reader and scan chain tracer for the scan shift check."""

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)

FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^INVx")
CLOCK_GATE = re.compile(r"^ICGx")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = {}
        self.drivers = None

    def port_bits(self, name):
        if name not in self.vectors:
            return [name]
        msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xz" else d * 4 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text, source):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.source}: expected {expected or 'a token'} near token {self.position}, found {token}")
        self.position += 1
        return token

    def number(self):
        return int(self.take())

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                raise NetlistError(f"{self.source}: unexpected {self.peek()} outside a module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(net_name(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(net_name(token))
            self.take(")")
        self.take(";")

        while self.peek() != "endmodule":
            keyword = self.take()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module, keyword)
            elif keyword == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.source}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    module.assigns[target] = source
            else:
                self.instance(module, keyword)
        self.take("endmodule")
        return module

    def declaration(self, module, keyword):
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = net_name(self.take())
            if width is not None:
                module.vectors[name] = width
            if keyword != "wire":
                module.ports[name] = keyword
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        name = net_name(token)
        if self.peek() == "[" and not token.startswith("\\"):
            self.take("[")
            index = self.number()
            self.take("]")
            return [f"{name}[{index}]"]
        if token.startswith("\\") and self.peek() == "[":
            raise NetlistError(f"{self.source}: bit select on escaped name {token}")
        return module.port_bits(name)

    def instance(self, module, master):
        instance = Instance(master, net_name(self.take()))
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    instance.pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlist(path):
    path = Path(path)
    return Parser(path.read_text(), path.name).modules()


# Output pins of the leaf models, from their port declarations
OUTPUT_DECLARATION = re.compile(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
MODULE_HEADER = re.compile(r"\bmodule\s+(\w+)")


def model_outputs(paths):
    outputs = {}
    for path in paths:
        text = COMMENT.sub(" ", Path(path).read_text())
        for chunk in re.split(r"\bendmodule\b", text):
            header = MODULE_HEADER.search(chunk)
            if header:
                outputs[header.group(1)] = set(OUTPUT_DECLARATION.findall(chunk))
    return outputs


class Design:
    """A module with the netlist modules it instantiates and the leaf models' outputs."""

    def __init__(self, modules, leaf_outputs):
        self.modules = modules
        self.leaf_outputs = leaf_outputs
        self.memo = {}

    def masters(self, module_name):
        used = set()
        for instance in self.modules[module_name].instances:
            if instance.master in self.modules:
                used |= self.masters(instance.master)
            else:
                used.add(instance.master)
        return used

    def pin_is_output(self, master, pin):
        base = pin.split("[")[0]
        if master in self.modules:
            return self.modules[master].ports.get(base) == "output"
        return base in self.leaf_outputs.get(master, ())

    def drivers(self, module):
        if module.drivers is None:
            drivers = {}
            for name, direction in module.ports.items():
                if direction == "input":
                    for bit in module.port_bits(name):
                        drivers[bit] = ("port", bit)
            for instance in module.instances:
                for pin, net in instance.pins.items():
                    if self.pin_is_output(instance.master, pin):
                        drivers[net] = ("pin", instance, pin)
            for target, source in module.assigns.items():
                drivers[target] = ("assign", source)
            module.drivers = drivers
        return module.drivers

    def flops(self, module_name, prefix=""):
        found = []
        for instance in self.modules[module_name].instances:
            if instance.master in self.modules:
                found.extend(self.flops(instance.master, prefix + instance.name + "/"))
            elif FLOP.match(instance.master):
                found.append(prefix + instance.name)
        return found

    def trace(self, module_name, net):
        """Walks back from a net to an input port: the flops met (last first), the inversions and the port."""
        key = (module_name, net)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        drivers = self.drivers(module)
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"{module_name}: the chain loops at net {net}")
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                raise NetlistError(f"{module_name}: net {net} on the chain has no driver")
            if driver[0] == "port":
                result = (flops, inversions, net)
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin = driver
            master = instance.master
            if master in self.modules:
                inner_flops, inner_inversions, inner_port = self.trace(master, pin)
                flops.extend(instance.name + "/" + name for name in inner_flops)
                inversions += inner_inversions
                net = self.connection(module_name, instance, inner_port)
            elif FLOP.match(master) and pin == "QN":
                flops.append(instance.name)
                inversions += 1
                net = self.connection(module_name, instance, "SI")
            elif BUFFER.match(master) and pin == "Y":
                net = self.connection(module_name, instance, "A")
            elif INVERTER.match(master) and pin == "Y":
                inversions += 1
                net = self.connection(module_name, instance, "A")
            else:
                raise NetlistError(f"{module_name}: the chain passes {master} {instance.name} pin {pin}")
        self.memo[key] = result
        return result

    def connection(self, module_name, instance, pin):
        net = instance.pins.get(pin)
        if net is None:
            raise NetlistError(f"{module_name}: pin {pin} of {instance.name} is unconnected")
        return net

    def clock_source(self, module_name, net):
        """The input port that a clock net comes from, through buffers, inverters and clock gates."""
        module = self.modules[module_name]
        drivers = self.drivers(module)
        for _ in range(256):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return net
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin = driver
            if CLOCK_GATE.match(instance.master):
                net = instance.pins.get("CLK")
            elif BUFFER.match(instance.master) or INVERTER.match(instance.master):
                net = instance.pins.get("A")
            else:
                return None
        return None

    def flop_clocks(self, module_name):
        """Clock port of every flop in a module, hierarchy included, by the flop's path."""
        key = ("clocks", module_name)
        if key in self.memo:
            return self.memo[key]
        clocks = {}
        ports = {}
        for instance in self.modules[module_name].instances:
            if instance.master in self.modules:
                for name, inner in self.flop_clocks(instance.master).items():
                    if inner is None:
                        clocks[instance.name + "/" + name] = None
                        continue
                    if (instance.name, inner) not in ports:
                        net = instance.pins.get(inner)
                        ports[instance.name, inner] = self.clock_source(module_name, net) if net else None
                    clocks[instance.name + "/" + name] = ports[instance.name, inner]
            elif FLOP.match(instance.master):
                net = instance.pins.get("CLK")
                clocks[instance.name] = self.clock_source(module_name, net) if net else None
        self.memo[key] = clocks
        return clocks
