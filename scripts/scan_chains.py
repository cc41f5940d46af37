#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<mark>[()\[\]{},;:.\#=])
""", re.VERBOSE | re.DOTALL)

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^DLLx")
CLOCK_GATE = re.compile(r"^ICG")
VT = re.compile(r"_ASAP7_75t_[A-Z]+$")
LIMIT = 1000000


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.drivers = {}
        self.pending = []


def tokens(text, path):
    position = 0
    result = []
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise NetlistError("%s:%d: cannot read '%s'" % (path, line, text[position:position + 20]))
        position = found.end()
        if found.lastgroup != "space":
            result.append(found.group())
    return result


def bits_of(name, ranges):
    if name not in ranges:
        return [name]
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, items, path):
        self.items = items
        self.at = 0
        self.path = path

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise NetlistError("%s: expected '%s', found '%s' at token %d" % (self.path, expected, item, self.at))
        self.at += 1
        return item

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection, most significant first."""
        item = self.peek()
        if item == ")":
            return []
        if item == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        item = self.take()
        if "'" in item:
            value = item.split("'")[1][1:].replace("_", "")
            return ["1'b" + digit for digit in value]
        name = item
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return ["%s[%d]" % (name, index) for index in range(first, last + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, first)]
        return bits_of(name, module.ranges)


def read_netlist(path, modules):
    with open(path) as source:
        reader = Reader(tokens(source.read(), path), path)
    while reader.peek() is not None:
        reader.take("module")
        module = Module(reader.take())
        while reader.take() != ";":
            pass
        while reader.peek() != "endmodule":
            word = reader.take()
            if word in ("input", "output", "inout", "wire"):
                span = reader.range()
                names = [reader.take()]
                while reader.peek() == ",":
                    reader.take(",")
                    names.append(reader.take())
                reader.take(";")
                for name in names:
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.ports[name] = word
                continue
            if word in ("assign", "always", "initial", "reg", "generate"):
                raise NetlistError("%s: module %s: '%s' is not a gate netlist" % (path, module.name, word))
            if reader.peek() == "#":
                raise NetlistError("%s: module %s: parameters on %s" % (path, module.name, word))
            name = reader.take()
            reader.take("(")
            connections = {}
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                connections[pin] = reader.expression(module)
                reader.take(")")
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            module.pending.append((word, name, connections))
        reader.take("endmodule")
        modules[module.name] = module


def read_models(paths):
    """Output pins of each cell model, by name without its threshold suffix."""
    outputs = {}
    for path in paths:
        with open(path) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.DOTALL)
        for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            names = set()
            for declaration in re.finditer(
                    r"\boutput\b\s*(?:reg|wire|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
                    r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)", found.group(2)):
                for name in re.split(r"\s*,\s*", declaration.group(3)):
                    if declaration.group(1) is None:
                        names.add(name)
                    else:
                        msb, lsb = int(declaration.group(1)), int(declaration.group(2))
                        names.update(bits_of(name, {name: (msb, lsb)}))
            outputs[VT.sub("", found.group(1))] = names
    return outputs


def connect(modules, outputs):
    """Pin bits and net drivers of every instance."""
    for module in modules.values():
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in bits_of(port, module.ranges):
                    module.drivers[bit] = (None, bit)
        for master, name, connections in module.pending:
            child = modules.get(master)
            pins = {}
            for pin, bits in connections.items():
                if child:
                    names = bits_of(pin, child.ranges)
                elif len(bits) > 1:
                    names = ["%s[%d]" % (pin, index) for index in range(len(bits) - 1, -1, -1)]
                else:
                    names = [pin]
                if len(names) != len(bits):
                    raise NetlistError("%s: %s.%s has %d bits, its connection %d" % (module.name, name, pin, len(names), len(bits)))
                pins.update(zip(names, bits))
            if child:
                driven = {bit for port, direction in child.ports.items() if direction == "output" for bit in bits_of(port, child.ranges)}
            elif VT.sub("", master) in outputs:
                driven = outputs[VT.sub("", master)]
            else:
                raise NetlistError("%s: no model of %s (%s)" % (module.name, master, name))
            for pin, net in pins.items():
                if pin in driven and not net.startswith("1'b"):
                    if net in module.drivers:
                        raise NetlistError("%s: net %s has two drivers" % (module.name, net))
                    module.drivers[net] = (name, pin)
            module.instances[name] = (master, pins)


class Walk:
    def __init__(self, modules):
        self.modules = modules
        self.chains = {}
        self.clocks = {}
        self.latches = {}

    def flops(self, module_name, prefix=""):
        """Every flop below a module, as (path, master)."""
        module = self.modules[module_name]
        found = []
        for name, (master, pins) in module.instances.items():
            if master in self.modules:
                found += self.flops(master, prefix + name + "/")
            elif FLOP.match(VT.sub("", master)):
                found.append((prefix + name, master))
        return found

    def clock(self, module_name, net):
        """The port that clocks a net, through buffers and clock gates, with its inversions."""
        key = (module_name, net)
        if key in self.clocks:
            return self.clocks[key]
        module = self.modules[module_name]
        inversions = 0
        for step in range(64):
            if net not in module.drivers:
                raise NetlistError("%s: clock net %s has no driver" % (module_name, net))
            name, pin = module.drivers[net]
            if name is None:
                self.clocks[key] = (pin, inversions)
                return pin, inversions
            master, pins = module.instances[name]
            base = VT.sub("", master)
            if CLOCK_GATE.match(base):
                net = pins["CLK"]
            elif BUFFER.match(base) or INVERTER.match(base):
                inversions += bool(INVERTER.match(base))
                net = pins["A"]
            else:
                raise NetlistError("%s: clock net %s comes from %s %s" % (module_name, net, master, name))
        raise NetlistError("%s: clock net %s is more than 64 cells deep" % (module_name, net))

    def chain(self, module_name, port):
        """Flops from an output port back to the scan input that feeds it.

        Returns the scan input bit, the flops as (path, clock port, clock
        inversions) from scan_in onwards, and the inversions of the path.
        """
        key = (module_name, port)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        net = port
        flops = []
        inversions = 0
        for step in range(LIMIT):
            if net.startswith("1'b"):
                raise NetlistError("%s: %s is cut to a constant before %d flops" % (module_name, port, len(flops)))
            if net not in module.drivers:
                raise NetlistError("%s: %s stops at net %s, which has no driver, before %d flops" % (module_name, port, net, len(flops)))
            name, pin = module.drivers[net]
            if name is None:
                if not pin.startswith("scan_in["):
                    raise NetlistError("%s: %s reaches input %s" % (module_name, port, pin))
                flops.reverse()
                self.chains[key] = (pin, flops, inversions)
                return self.chains[key]
            master, pins = module.instances[name]
            base = VT.sub("", master)
            if master in self.modules:
                inner, below, turns = self.chain(master, pin)
                for path, clock, clock_turns in reversed(below):
                    if clock not in pins:
                        raise NetlistError("%s: %s.%s is open" % (module_name, name, clock))
                    outer, outer_turns = self.clock(module_name, pins[clock])
                    flops.append((name + "/" + path, outer, clock_turns + outer_turns))
                inversions += turns
                if inner not in pins:
                    raise NetlistError("%s: %s.%s is open" % (module_name, name, inner))
                net = pins[inner]
            elif SCAN_FLOP.match(base) and pin in ("QN", "Q"):
                clock, clock_turns = self.clock(module_name, pins["CLK"])
                flops.append((name, clock, clock_turns))
                inversions += pin == "QN"
                if "SI" not in pins:
                    raise NetlistError("%s: %s has an open SI" % (module_name, name))
                net = pins["SI"]
            elif BUFFER.match(base) or INVERTER.match(base):
                inversions += bool(INVERTER.match(base))
                net = pins["A"]
            elif LATCH.match(base) and pin == "Q":
                # A lockup latch passes its input in the low phase and adds
                # no stage to the shift.
                self.latches[key] = self.latches.get(key, 0) + 1
                if "D" not in pins:
                    raise NetlistError("%s: latch %s has an open D" % (module_name, name))
                net = pins["D"]
            else:
                raise NetlistError("%s: %s leads back to %s %s pin %s" % (module_name, port, master, name, pin))
        raise NetlistError("%s: %s is longer than %d cells" % (module_name, port, LIMIT))


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a gate netlist, walked from each scan output back to its scan input.")
    parser.add_argument("top")
    parser.add_argument("chains", help="lengths written here")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--models", nargs="+", required=True, help="cell models, for their output pins")
    parser.add_argument("--synchronizers", help="instances whose plain flops stay off the chains")
    parser.add_argument("--order", help="every flop with its chain and place")
    arguments = parser.parse_args()

    modules = {}
    errors = []
    try:
        for path in arguments.netlists:
            read_netlist(path, modules)
        if arguments.top not in modules:
            raise NetlistError("no module %s in %s" % (arguments.top, " ".join(arguments.netlists)))
        connect(modules, read_models(arguments.models))
    except (NetlistError, OSError, ValueError) as error:
        sys.exit("CHAINS FAIL: %s" % error)

    synchronizers = []
    if arguments.synchronizers:
        with open(arguments.synchronizers) as listing:
            synchronizers = [line.strip() + "." for line in listing if line.strip()]

    # CHAINS
    top = modules[arguments.top]
    walk = Walk(modules)
    outputs = bits_of("scan_out", top.ranges) if top.ports.get("scan_out") == "output" else []
    outputs.sort(key=lambda bit: int(bit[9:-1]))
    chains = []
    for port in outputs:
        index = int(port[9:-1])
        try:
            start, flops, inversions = walk.chain(arguments.top, port)
        except NetlistError as error:
            errors.append(str(error))
            continue
        clocks = sorted({"%s%s" % ("~" if turns % 2 else "", clock) for path, clock, turns in flops})
        if start != "scan_in[%d]" % index:
            errors.append("%s starts at %s" % (port, start))
        if not flops:
            errors.append("%s has no flops" % port)
        if len(clocks) > 1:
            errors.append("%s mixes clocks %s" % (port, " ".join(clocks)))
        chains.append((index, clocks[0] if clocks else "none", flops, inversions))
    if not outputs:
        errors.append("%s has no scan_out port" % arguments.top)

    # COVER
    every = walk.flops(arguments.top)
    seen = {}
    for index, clock, flops, inversions in chains:
        for path, _, _ in flops:
            if path in seen:
                errors.append("%s is on chains %d and %d" % (path, seen[path], index))
            seen[path] = index
    scan = [path for path, master in every if SCAN_FLOP.match(VT.sub("", master))]
    plain = [path for path, master in every if not SCAN_FLOP.match(VT.sub("", master))]
    off = [path for path in scan if path not in seen]
    stray = [path for path in plain if not any(path.replace("\\", "").startswith(prefix) for prefix in synchronizers)]
    if off:
        errors.append("%d scan flops on no chain: %s" % (len(off), " ".join(off[:5])))
    if stray:
        errors.append("%d plain flops outside a synchronizer: %s" % (len(stray), " ".join(stray[:5])))

    for index, clock, flops, inversions in chains:
        latches = walk.latches.get((arguments.top, "scan_out[%d]" % index), 0)
        print("CHAINS %s chain %d: %s, %d flops, %d lockup latches, %s" % (
            arguments.top, index, clock, len(flops), latches, "inverting" if inversions % 2 else "in phase"))
    print("CHAINS %s: %d flops, %d scan flops of which %d on chains, %d synchronizer flops" % (
        arguments.top, len(every), len(scan), len(seen), len(plain) - len(stray)))
    if errors:
        for error in errors:
            print("CHAINS FAIL: %s" % error)
        sys.exit(1)

    with open(arguments.chains, "w") as out:
        out.write("level %s\n" % arguments.top)
        out.write("flops %d scan %d plain %d\n" % (len(every), len(scan), len(plain)))
        for index, clock, flops, inversions in chains:
            out.write("chain %d %s %d %d\n" % (index, clock, len(flops), inversions % 2))
    if arguments.order:
        with open(arguments.order, "w") as out:
            for index, clock, flops, inversions in chains:
                for place, (path, _, _) in enumerate(flops):
                    out.write("%d %d %s\n" % (index, place, path))
    print("CHAINS PASS")


if __name__ == "__main__":
    main()
