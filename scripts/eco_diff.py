#!/usr/bin/env python3
"""Netlist edits that take a routed database from one synthesised netlist to another.

ABC maps a slightly changed RTL differently far from the change, so the two netlists are
compared by function, not gate for gate. Registers, macros and ports are cut, both
netlists are simulated with the same random values on the cuts, and a net of the new
netlist whose values equal those of an old net is taken as that net. Registers, macros and
output ports whose inputs differ are the change. Their new cones are built from the new
netlist's gates down to nets that the old netlist already has. The database's sign-off
equivalence check proves the result, so the simulation only has to find the edits.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^([A-Za-z_]\w*) (\\\S+|[A-Za-z_][\w$]*) ?\((.*)\)$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+);")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?);$")
CONSTANT = re.compile(r"\d+'([hb])([0-9a-fA-F]+)")
ANONYMOUS = re.compile(r"_\d+_")
MACROS = {"fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64", "fakeregfile_64x64"}
SEGMENT = 2048
SEGMENTS = 16
WIDTH = SEGMENT * SEGMENTS
MASK = (1 << WIDTH) - 1


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


class Library:
    def __init__(self, paths):
        self.outputs = defaultdict(set)
        self.functions = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1).split("[")[0]
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin and match.group(1) == "output":
                    self.outputs[cell].add(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    self.functions[(cell, pin)] = self.compile(match.group(1))

    @staticmethod
    def compile(text):
        if text.strip() in ("0", "1"):
            value = MASK if text.strip() == "1" else 0
            return lambda p: value
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"p['\1']", text)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        return eval(f"lambda p: ({expression}) & MASK", {"MASK": MASK})


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in text.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            match = PORT.match(statement + ";")
            if match:
                kind, high, low, name = match.groups()
                name = clean(name)
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
                continue
            match = ASSIGN.match(statement + ";")
            if match:
                self.alias[clean(match.group(1))] = clean(match.group(2))
                continue
            match = INSTANCE.match(statement)
            if match and match.group(1) not in ("module", "wire", "input", "output", "assign"):
                cell = clean(match.group(2))
                self.cells[cell] = (match.group(1), {})
                for pin, connection in CONNECTION.findall(match.group(3)):
                    self.add_pin(cell, pin, connection.strip())

    def add_pin(self, cell, pin, connection):
        pins = self.cells[cell][1]
        if not connection.startswith("{"):
            pins[pin] = clean(connection)
            return
        bits = [clean(bit) for bit in connection[1:-1].split(",")]
        for index, bit in enumerate(reversed(bits)):
            pins[f"{pin}[{index}]"] = bit

    def is_output(self, kind, pin):
        return pin.split("[")[0] in self.library.outputs[kind]

    def resolve(self, net):
        for _ in range(100):
            if net not in self.alias:
                break
            net = self.alias[net]
        return net

    def sequential(self, kind):
        return kind in MACROS or kind.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC"))

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (kind, pins) in self.cells.items():
            if kind not in self.library.outputs:
                sys.exit(f"eco_diff: cell type {kind} has no Liberty view")
            for pin, net in pins.items():
                net = self.resolve(net)
                if self.is_output(kind, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[self.resolve(port)].append(("", port))

    def simulate(self):
        """Values of every net, with registers, macros and input ports as random cuts."""
        self.value = {}
        for net in list(self.driver) + list(self.inputs):
            self.evaluate(net)

    def leaf_value(self, key):
        # Each segment gives the leaf its own bias, so that conditions on several signals,
        # such as an address decode, are met often enough.
        generator = random.Random(key)
        value = 0
        for _ in range(SEGMENTS):
            bias = generator.choice((0, 1, 2))
            words = [generator.getrandbits(SEGMENT) for _ in range(3)]
            if bias == 0:
                part = words[0] & words[1] & words[2]
            elif bias == 1:
                part = words[0]
            else:
                part = words[0] | words[1] | words[2]
            value = (value << SEGMENT) | part
        return value

    def evaluate(self, net):
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            constant = CONSTANT.fullmatch(current)
            if constant:
                self.value[current] = MASK if int(constant.group(2), 16 if constant.group(1) == "h" else 2) else 0
                stack.pop()
                continue
            if current not in self.driver:
                self.value[current] = self.leaf_value("port:" + current)
                stack.pop()
                continue
            cell, pin = self.driver[current]
            kind, pins = self.cells[cell]
            if self.sequential(kind):
                self.value[current] = self.leaf_value(f"leaf:{cell}:{pin}")
                stack.pop()
                continue
            inputs = {name: self.resolve(value) for name, value in pins.items()
                      if not self.is_output(kind, name)}
            waiting = [value for value in inputs.values() if value not in self.value]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.library.functions.get((kind, pin))
            if function is None:
                sys.exit(f"eco_diff: no function for {kind}/{pin}")
            self.value[current] = function({name: self.value[value] for name, value in inputs.items()})
            stack.pop()
        return self.value[net]

    def sinks(self):
        found = {}
        for name, (kind, pins) in self.cells.items():
            if self.sequential(kind):
                for pin, net in pins.items():
                    if not self.is_output(kind, pin):
                        found[(name, pin)] = self.resolve(net)
        for port in self.outputs:
            found[("", port)] = self.resolve(port)
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--database-netlist", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    database = Netlist(arguments.database_netlist, library)

    # Registers without a name of their own are renumbered by any change: they pair up in
    # the order of the netlists, which the check of their inputs below confirms.
    old_anonymous = [name for name, (kind, _) in old.cells.items() if old.sequential(kind) and ANONYMOUS.fullmatch(name)]
    new_anonymous = [name for name, (kind, _) in new.cells.items() if new.sequential(kind) and ANONYMOUS.fullmatch(name)]
    if len(old_anonymous) != len(new_anonymous):
        sys.exit(f"eco_diff: {len(old_anonymous)} unnamed registers before, {len(new_anonymous)} after")
    renamed = dict(zip(new_anonymous, old_anonymous))
    new.cells = {renamed.get(name, name): value for name, value in new.cells.items()}

    old.connect()
    new.connect()
    old.simulate()
    new.simulate()
    old_sinks = old.sinks()
    new_sinks = new.sinks()

    removed = sorted({name for name, _ in old_sinks if name and name not in new.cells})
    if removed:
        sys.exit(f"eco_diff: registers or macros removed by the change: {removed}")
    added = sorted({name for name, _ in new_sinks if name and name not in old.cells})
    changed = []
    for key, net in sorted(new_sinks.items()):
        if key[0] in added:
            continue
        if key not in old_sinks:
            sys.exit(f"eco_diff: pin {key} is new on an old register")
        if new.evaluate(net) != old.evaluate(old_sinks[key]):
            changed.append(key)
    for name in old_anonymous:
        if (name, "D") in changed:
            sys.exit(f"eco_diff: the unnamed register {name} did not pair up")

    # Old nets by value, where the database still has the driver
    old_by_value = {}
    inverted_by_value = {}
    for net in list(old.driver) + list(old.inputs):
        value = old.value[net]
        if value in (0, MASK):
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] in database.cells:
            old_by_value.setdefault(value, net)
            inverted_by_value.setdefault(MASK ^ value, net)

    # New gates: name -> (cell type, {input pin: source}, output pin). A source is an old
    # net, a pin of an old register, the output of a new gate, or a constant.
    gates = {}
    copied = {}
    inverters = {}
    counter = [0]

    def gate(kind, inputs, output="Y", name=None):
        if name is None:
            name = f"{arguments.prefix}_cell_{counter[0]}"
            counter[0] += 1
        gates[name] = (kind, inputs, output)
        return ("gate", name, output)

    def old_source(value):
        if value in old_by_value:
            return ("old", old_by_value[value])
        if value in inverted_by_value:
            net = inverted_by_value[value]
            if net not in inverters:
                inverters[net] = gate("INVx1_ASAP7_75t_R", {"A": ("old", net)})
            return inverters[net]
        return None

    def source_of(net, leaves_only=False):
        """Copy of a new net's cone, down to nets that the old netlist has, or with
        leaves_only down to registers and ports alone."""
        net = new.resolve(net)
        value = new.evaluate(net)
        if value == 0 or value == MASK:
            return ("const", "1" if value else "0")
        if net in new.inputs:
            return ("old", net)
        if not leaves_only:
            found = old_source(value)
            if found:
                return found
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_diff: net {net} has no source in the database")
        cell, pin = driver
        kind, pins = new.cells[cell]
        if new.sequential(kind):
            return ("old_pin", cell, pin)
        if cell not in copied:
            inputs = {}
            copied[cell] = gate(kind, inputs, pin)[1]
            for name, value in sorted(pins.items()):
                if not new.is_output(kind, name):
                    inputs[name] = source_of(value, leaves_only)
        return ("gate", copied[cell], pin)

    # Literals for a rectifying gate: old nets, their complements and the added registers
    literals = [(value, net, False) for value, net in old_by_value.items()]
    literals += [(value, net, True) for value, net in inverted_by_value.items()]
    for name in added:
        kind, pins = new.cells[name]
        for pin, net in pins.items():
            if new.is_output(kind, pin):
                value = new.evaluate(net)
                literals.append((value, ("pin", name, pin), False))
                literals.append((MASK ^ value, ("pin", name, pin), True))

    def literal_source(net, inverted):
        if isinstance(net, tuple):
            direct = ("old_pin", net[1], net[2])
            return gate("INVx1_ASAP7_75t_R", {"A": direct}) if inverted else direct
        return old_source(old.value[net] ^ (MASK if inverted else 0))

    def cone_values(netlist, net):
        found = set()
        waiting = [netlist.resolve(net)]
        seen = set()
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            value = netlist.evaluate(current)
            found.add(value)
            found.add(MASK ^ value)
            driver = netlist.driver.get(current)
            if driver is None or netlist.sequential(netlist.cells[driver[0]][0]):
                continue
            kind, pins = netlist.cells[driver[0]]
            waiting += [netlist.resolve(value) for pin, value in pins.items() if not netlist.is_output(kind, pin)]
        return found

    def cover(onset, inside, related):
        """An AND of at most four literals that is 1 on onset and 0 outside inside. The
        literals are taken from the functions that either cone computes, so that a product
        that only fits the random values is not taken."""
        qualified = [literal for literal in literals if literal[0] & onset == onset and literal[0] in related]
        product = MASK
        chosen = []
        while product & ~inside & MASK:
            if len(chosen) == 4:
                return None
            best = min(qualified, key=lambda literal: (bin(product & literal[0] & ~inside & MASK).count("1"), literal[2]),
                       default=None)
            if best is None or product & best[0] & ~inside & MASK == product & ~inside & MASK:
                return None
            chosen.append(best)
            product &= best[0]
        return chosen

    def product_gate(chosen):
        sources = [literal_source(net, inverted) for _, net, inverted in chosen]
        if len(sources) == 1:
            return sources[0]
        kind = {2: "AND2x2_ASAP7_75t_R", 3: "AND3x1_ASAP7_75t_R", 4: "AND4x1_ASAP7_75t_R"}[len(sources)]
        return gate(kind, dict(zip("ABCD", sources)))

    def rectify(cell, pin):
        """The new input of a changed register: its old net with an OR or an AND behind it,
        where a product of literals covers the difference, or else the new cone."""
        old_net = old_sinks[(cell, pin)]
        old_value = old.value.get(old_net, old.evaluate(old_net))
        new_value = new.evaluate(new_sinks[(cell, pin)])
        # The register's input pin still holds the old net in the database, whatever
        # buffering the flow left on it, until the edit below moves the pin.
        kept = ("old_pin", cell, pin)
        onset = new_value & ~old_value & MASK
        offset = old_value & ~new_value & MASK
        if arguments.verbose:
            related = cone_values(new, new_sinks[(cell, pin)]) | cone_values(old, old_net)
            qualified = [literal for literal in literals if literal[0] & onset == onset and literal[0] in related]
            print(f"eco_diff: {cell} {pin}: onset {bin(onset).count('1')}, offset {bin(offset).count('1')}, "
                  f"{len(qualified)} literals cover the onset")
            for value, net, inverted in qualified[:12]:
                print(f"    {'!' if inverted else ''}{net} excess {bin(value & ~new_value & MASK).count('1')}")
        related = cone_values(new, new_sinks[(cell, pin)]) | cone_values(old, old_net)
        if offset == 0:
            chosen = cover(onset, new_value, related)
            if chosen:
                return gate("OR2x2_ASAP7_75t_R", {"A": kept, "B": product_gate(chosen)}), "or"
        if onset == 0:
            chosen = cover(offset, MASK ^ new_value, related)
            if chosen:
                blocked = gate("INVx1_ASAP7_75t_R", {"A": product_gate(chosen)})
                return gate("AND2x2_ASAP7_75t_R", {"A": kept, "B": blocked}), "and"
        return source_of(new_sinks[(cell, pin)]), "cone"

    # An added register's cone is copied down to registers and ports: a net of the old
    # netlist that only the random values tie to it can differ on a rare condition, such
    # as one register's write enable (seen in the sign-off's equivalence check).
    for name in added:
        kind, pins = new.cells[name]
        inputs = {pin: source_of(net, leaves_only=True) for pin, net in sorted(pins.items())
                  if not new.is_output(kind, pin) and pin != "CLK"}
        gates[name] = (kind, inputs, next(pin for pin in pins if new.is_output(kind, pin)))
    edits = []
    for cell, pin in changed:
        if pin == "CLK":
            sys.exit(f"eco_diff: the clock of {cell} changed")
        source, how = rectify(cell, pin)
        edits.append((cell, pin, source, how))

    # Old gates that nothing reads any more
    unread = {net: set(loads) for net, loads in old.loads.items()}
    dead = []
    waiting = []
    for cell, pin, _, _ in edits:
        net = old_sinks[(cell, pin)]
        unread[net].discard((cell, pin))
        waiting.append(net)
    for kind, inputs, _ in gates.values():
        for source in inputs.values():
            if source[0] == "old":
                unread[source[1]].add(("new", ""))
            elif source[0] == "old_pin":
                unread.setdefault(old.resolve(old.cells.get(source[1], ("", {}))[1].get(source[2], "")), set()).add(("new", ""))
    while waiting:
        net = waiting.pop()
        driver = old.driver.get(net)
        if unread.get(net) or driver is None or old.sequential(old.cells[driver[0]][0]) or driver[0] in dead:
            continue
        dead.append(driver[0])
        kind, pins = old.cells[driver[0]]
        for pin, value in pins.items():
            if not old.is_output(kind, pin):
                value = old.resolve(value)
                unread[value].discard((driver[0], pin))
                waiting.append(value)

    # Edit file
    for kind, inputs, _ in gates.values():
        for source in inputs.values():
            if source[0] == "old_pin" and source[1] not in database.cells and source[1] not in gates:
                sys.exit(f"eco_diff: {source[1]} is not in the database")

    def tcl_source(source):
        if source[0] == "old":
            driver = old.driver.get(source[1])
            if driver is None:
                return f"[eco_port_net {{{source[1]}}}]"
            return f"[eco_pin_net {{{driver[0]}}} {driver[1]}]"
        if source[0] in ("old_pin", "gate"):
            return f"[eco_pin_net {{{source[1]}}} {source[2]}]"
        return f"[eco_tie {source[1]}]"

    order = sorted(gates, key=lambda name: (name in added, [int(part) if part.isdigit() else part
                                                            for part in re.split(r"(\d+)", name)]))
    lines = [
        "# Generated by scripts/eco_diff.py from the two synthesised netlists; do not edit.",
        "",
        "# Register and port inputs whose function changed, and how each is mended",
    ]
    lines += [f"#   {cell or 'port'} {pin}: {how}" for cell, pin, _, how in edits]
    lines += ["", "# Registers added"] + [f"#   {name}" for name in added]
    lines += ["", "# Cells"]
    for name in order:
        lines.append(f"eco_add_cell {{{name}}} {gates[name][0]}")
    lines += ["", "# Outputs of the new cells"]
    for name in order:
        lines.append(f"eco_add_net {{{name}}} {gates[name][2]}")
    lines += ["", "# Inputs of the new cells"]
    for name in order:
        for pin, source in sorted(gates[name][1].items()):
            lines.append(f"eco_connect {{{name}}} {pin} {tcl_source(source)}")
    lines += ["", "# Changed registers and ports"]
    for cell, pin, source, _ in edits:
        if cell:
            lines.append(f"eco_connect {{{cell}}} {pin} {tcl_source(source)}")
        else:
            lines.append(f"eco_drive_port {{{pin}}} {tcl_source(source)}")
    if dead:
        lines += ["", "# Old gates that nothing reads any more"]
        for cell in sorted(dead):
            lines.append(f"eco_remove_cell {{{cell}}}")
    lines += ["", "# Clocks of the added registers, by the cell at the top of their tree"]
    for name in added:
        clock = new.resolve(new.cells[name][1]["CLK"])
        if clock not in new.driver:
            sys.exit(f"eco_diff: the clock net {clock} of {name} has no driver")
        lines.append(f"eco_clock {{{name}}} {{{new.driver[clock][0]}}}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"eco_diff: {len(changed)} changed register or port inputs, {len(added)} registers added, "
          f"{len(gates) - len(added)} gates added, {len(dead)} old gates unread")


if __name__ == "__main__":
    main()
