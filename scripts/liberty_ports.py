#!/usr/bin/env python3
"""Hold the timing arcs of a Liberty view of lzxd to the port budgets of constraints/func.sdc."""

import argparse
import bisect
import fnmatch
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SECTIONS = ("Input stream", "AXI4-Lite", "Output stream and interrupt", "Divider sync")
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


class CheckError(Exception):
    pass


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name):
        return self.attributes.get(name)


def tokens_of(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith(("/*", "//")) or token == "\\\n":
            continue
        yield token


def parse_liberty(path):
    if not path.is_file():
        raise CheckError(f"{path}: no such Liberty file")
    tokens = list(tokens_of(path.read_text()))
    position = 0

    def error(message):
        line = tokens[:position].count("\n") + 1
        raise CheckError(f"{path}: line {line}: {message}")

    def skip_newlines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def take():
        nonlocal position
        if position >= len(tokens):
            error("unexpected end of file")
        position += 1
        return tokens[position - 1]

    def arguments():
        found = []
        while True:
            skip_newlines()
            token = take()
            if token == ")":
                return found
            if token != ",":
                found.append(token.strip('"'))

    def body(group):
        nonlocal position
        while True:
            skip_newlines()
            if position >= len(tokens):
                error(f"{group.kind} ({', '.join(group.arguments)}) has no closing brace")
            name = take()
            if name == "}":
                return group
            if name in "(){}:;,":
                error(f"'{name}' where a statement should start")
            separator = take()
            if separator == ":":
                # Some writers leave out the semicolon, so the line end closes a simple attribute.
                value = take()
                if value in (";", "\n"):
                    error(f"{name} has no value")
                group.attributes[name] = value.strip('"')
                end = take()
                if end not in (";", "\n"):
                    error(f"{name} : {value} is followed by '{end}'")
            elif separator == "(":
                found = arguments()
                skip_newlines()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(body(Group(name, found)))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attributes[name] = found
            else:
                error(f"{name} is followed by '{separator}'")

    skip_newlines()
    if take() != "library" or take() != "(":
        error("the file does not start with a library group")
    library = Group("library", arguments())
    skip_newlines()
    if take() != "{":
        error("the library group has no body")
    body(library)
    skip_newlines()
    if position != len(tokens):
        error("text after the library group")
    return library


def numbers(values, path, what):
    found = []
    for row in values:
        for item in row.split(","):
            item = item.strip()
            if not re.fullmatch(NUMBER, item):
                raise CheckError(f"{path}: {what} holds '{item}', not a number")
            found.append(float(item))
    if not found:
        raise CheckError(f"{path}: {what} holds no value")
    return found


def delay_at(table, load, templates, path, what):
    """A delay table at one output load, by linear interpolation along the load index."""
    values = numbers(table.value("values") or [], path, what)
    if table.arguments == ["scalar"]:
        return values[0]
    template = templates.get(table.arguments[0] if table.arguments else "")
    if template is None or template.value("variable_1") != "total_output_net_capacitance" \
            or template.value("variable_2") is not None:
        raise CheckError(f"{path}: {what} is not a table of output load alone")
    index = numbers(table.value("index_1") or template.value("index_1") or [], path, f"{what} index")
    if len(index) != len(values) or len(index) < 2:
        raise CheckError(f"{path}: {what} has {len(values)} values for {len(index)} loads")
    place = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[place - 1], index[place]
    return values[place - 1] + (values[place] - values[place - 1]) * (load - low) / (high - low)


def liberty_pins(path, load):
    """{pin: {"direction", "setup", "hold", "late", "early"}} with the worst arc of each kind."""
    library = parse_liberty(path)
    if library.value("time_unit") != "1ps" or library.value("capacitive_load_unit") != ["1", "fF"]:
        raise CheckError(f"{path}: the units are not ps and fF")
    cells = library.find("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells instead of one")
    templates = {template.arguments[0]: template for template in library.find("lu_table_template")}
    pins = {}
    groups = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    for group in groups:
        name = group.arguments[0]
        pin = {"direction": group.value("direction"), "related": set()}
        for timing in group.find("timing"):
            kind = timing.value("timing_type") or "combinational"
            related = timing.value("related_pin")
            what = f"pin {name} {kind}"
            if kind in ("setup_rising", "hold_rising"):
                tables = timing.find("rise_constraint") + timing.find("fall_constraint")
                if not tables:
                    raise CheckError(f"{path}: {what} has no constraint table")
                worst = max(max(numbers(table.value("values") or [], path, what)) for table in tables)
                key = "setup" if kind == "setup_rising" else "hold"
                pin[key] = max(pin.get(key, worst), worst)
            elif kind == "rising_edge":
                tables = timing.find("cell_rise") + timing.find("cell_fall")
                if not tables:
                    raise CheckError(f"{path}: {what} has no delay table")
                delays = [delay_at(table, load, templates, path, what) for table in tables]
                pin["late"] = max(pin.get("late", max(delays)), max(delays))
                pin["early"] = min(pin.get("early", min(delays)), min(delays))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = [numbers(table.value("values") or [], path, what)[0]
                          for table in timing.find("cell_rise") + timing.find("cell_fall")]
                pin[kind] = values
            else:
                raise CheckError(f"{path}: {what} is an arc this check does not know")
            if related:
                pin["related"].add(related)
        pins[name] = pin
    if not pins:
        raise CheckError(f"{path}: the cell has no pins")
    return library.arguments[0], library, pins


# Constraints

def sdc_commands(path):
    """Logical commands with the label comment of the section they stand in."""
    if not path.is_file():
        raise CheckError(f"{path}: no such constraints file")
    commands = []
    section = ""
    pending = ""
    in_comment_block = False
    for line in path.read_text().splitlines():
        stripped = line.strip()
        if not pending and stripped.startswith("#"):
            if not in_comment_block:
                section = stripped.lstrip("# ").strip()
            in_comment_block = True
            continue
        in_comment_block = False
        if not stripped and not pending:
            continue
        pending += " " + stripped.rstrip("\\")
        if stripped.endswith("\\") or pending.count("{") != pending.count("}") \
                or pending.count("[") != pending.count("]"):
            continue
        commands.append((section, pending.strip()))
        pending = ""
    if pending:
        raise CheckError(f"{path}: the last command is not closed")
    return commands


def read_constraints(path, core_period):
    clocks = {}
    variables = {}
    delays = {}
    load = None
    for section, command in sdc_commands(path):
        words = command.split()
        if words[0] == "create_clock":
            # The grade's core period is a variable of the constraints (CORE_PERIOD).
            match = re.search(rf"-name (\w+) -period ({NUMBER}|\$core_period)", command)
            if not match:
                raise CheckError(f"{path}: cannot read '{command}'")
            period = core_period if match.group(2) == "$core_period" else float(match.group(2))
            clocks[match.group(1)] = {"period": period}
        elif words[0] == "create_generated_clock":
            match = re.search(r"-name (\w+) -source \[get_ports (\w+)\] -edges \{(\d+) (\d+) (\d+)\}", command)
            if not match or match.group(2) not in clocks:
                raise CheckError(f"{path}: cannot read '{command}'")
            # Edges count half periods of the source clock, from 1 at its first rising edge.
            first, _, third = (int(edge) for edge in match.group(3, 4, 5))
            clocks[match.group(1)] = {"period": (third - first) * clocks[match.group(2)]["period"] / 2}
        elif words[0] == "set_clock_uncertainty":
            match = re.fullmatch(rf"set_clock_uncertainty -(setup|hold) ({NUMBER}) \[get_clocks (\w+)\]", command)
            if not match or match.group(3) not in clocks:
                raise CheckError(f"{path}: cannot read '{command}'")
            clocks[match.group(3)][match.group(1)] = float(match.group(2))
        elif words[0] == "set_load":
            match = re.fullmatch(rf"set_load ({NUMBER}) \[all_outputs\]", command)
            if not match:
                raise CheckError(f"{path}: cannot read '{command}'")
            load = float(match.group(1))
        elif words[0] == "set" and "[get_ports" in command:
            match = re.fullmatch(r"set (\w+) \[get_ports \{?([^\]}]*)\}?\]", command)
            if not match:
                raise CheckError(f"{path}: cannot read '{command}'")
            variables[match.group(1)] = match.group(2).split()
        elif words[0] in ("set_input_delay", "set_output_delay") and section in SECTIONS:
            match = re.fullmatch(rf"{words[0]} \{{\*\}}\[at_mean_arrival (\w+)\] -(max|min) ({NUMBER}) "
                                 r"(\$\w+|\[get_ports \{?([^\]}]*)\}?\])", command)
            if not match:
                raise CheckError(f"{path}: cannot read '{command}'")
            clock, side, value, target, listed = match.groups()
            if target.startswith("$"):
                if target[1:] not in variables:
                    raise CheckError(f"{path}: {target} is used before it is set")
                patterns = variables[target[1:]]
            else:
                patterns = listed.split()
            key = (section, "in" if words[0] == "set_input_delay" else "out", tuple(patterns))
            delay = delays.setdefault(key, {"clock": clock})
            if delay["clock"] != clock:
                raise CheckError(f"{path}: {' '.join(patterns)} is timed on {delay['clock']} and {clock}")
            delay[side] = float(value)

    if load is None:
        raise CheckError(f"{path}: no set_load on the outputs")
    for name, clock in clocks.items():
        for key in ("setup", "hold"):
            if key not in clock:
                raise CheckError(f"{path}: no {key} uncertainty on {name}")
    for section in SECTIONS:
        if not any(key[0] == section for key in delays):
            raise CheckError(f"{path}: no port delays under '# {section}'")
    for key, delay in delays.items():
        if "max" not in delay or "min" not in delay:
            raise CheckError(f"{path}: {' '.join(key[2])} lacks a -max or -min delay")
        if delay["clock"] not in clocks:
            raise CheckError(f"{path}: {delay['clock']} is no clock of the constraints")
    return clocks, delays, load


# Reference latency

def read_latencies(path, corner):
    """Mean insertion delay of each clock's flops, which the port budgets are taken against."""
    if not path.is_file():
        raise CheckError(f"{path}: no such clock report")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"Clock insertion delay and skew, corner {corner}":
        raise CheckError(f"{path}: not the {corner} clock report")
    if lines[-1] not in (f"CLOCK REPORT {corner} PASS", f"CLOCK REPORT {corner} FAIL"):
        raise CheckError(f"{path}: the clock report did not finish")
    latencies = {}
    for line in lines:
        match = re.match(rf"(\w+)\s+flops\s+\d+\s+{NUMBER}\s+{NUMBER}\s+({NUMBER})\s", line)
        if match:
            latencies[match.group(1)] = float(match.group(2))
    database = next((line[10:] for line in lines if line.startswith("Database: ")), "unknown")
    return latencies, database


# Netlist

OUTPUT_PINS = {"Y", "Q", "QN", "L", "H", "GCLK", "CON", "SN"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")


def idle_ports(path):
    """Ports that no timing arc can reach: inputs that no cell reads, and outputs that a tie
    cell drives, directly or through buffers. {port: reason}"""
    if not path.is_file():
        raise CheckError(f"{path}: no such netlist")
    text = path.read_text()
    module = re.search(r"^module\s+lzxd\b.*?^endmodule", text, re.M | re.S)
    if not module:
        raise CheckError(f"{path}: no module lzxd")
    body = module.group()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in (item.strip() for item in names.split(",")):
            if width:
                high, low = (int(bit) for bit in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise CheckError(f"{path}: module lzxd declares no ports")
    drivers = {}
    readers = set()
    instances = 0
    for master, _, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances += 1
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}
        outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (master, pins.get("A"))
            else:
                readers.add(net)
    if instances == 0:
        raise CheckError(f"{path}: no cell instances read")
    idle = {}
    for port, direction in ports.items():
        if direction == "input" and port not in readers:
            idle[port] = "read by no cell"
        elif direction == "output":
            net = port
            for _ in range(8):
                master, source = drivers.get(net, ("", None))
                if master.startswith(("TIELO", "TIEHI")):
                    idle[port] = "driven by a tie cell"
                    break
                if not master.startswith("BUF") or source is None:
                    break
                net = source
    return idle


# Budgets

def check_group(key, delay, clocks, latencies, pins, idle):
    section, direction, patterns = key
    clock = clocks[delay["clock"]]
    latency = latencies.get(delay["clock"])
    if latency is None:
        raise CheckError(f"the clock report gives no mean for {delay['clock']}")
    members = sorted(name for name in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
    if len(patterns) == 1 and not any(mark in patterns[0] for mark in "*?["):
        group = f"{section} ({patterns[0]})"
    else:
        group = f"{section} {'inputs' if direction == 'in' else 'outputs'}"
    row = {"group": group, "direction": direction,
           "clock": delay["clock"], "ports": len(members), "problems": []}
    if not members:
        row["problems"].append(f"no pin of the view matches {' '.join(patterns)}")
        return row

    # Limits in the view's own terms, measured from the clk_core pin
    window = clock["period"] - delay["max"] - clock["setup"]
    if direction == "in":
        arcs = [("setup", max, window - latency), ("hold", max, latency + delay["min"] - clock["hold"])]
    else:
        arcs = [("late", max, window + latency), ("early", min, latency - delay["min"] + clock["hold"])]
    row["window"] = window
    # A port that no path reaches has no arc; it is listed and left out of the figures.
    row["idle"] = [name for name in members if name in idle
                   and not any(arc in pins[name] for arc, _, _ in arcs)]
    members = [name for name in members if name not in row["idle"]]
    row["arcs"] = sum(1 for name in members if all(arc in pins[name] for arc, _, _ in arcs))
    if row["arcs"] == 0:
        ports = members[0] if len(members) == 1 else f"any of its {len(members)} ports ({members[0]} ...)"
        problem = f"the view has no arc on {ports}"
        if delay["clock"] not in pins:
            problem += f", because {delay['clock']} has no pin in the view"
        row["problems"].append(problem)
        return row

    for arc, worst_of, limit in arcs:
        missing = [name for name in members if arc not in pins[name]]
        if missing:
            row["problems"].append(f"no {arc} arc on {len(missing)} of {len(members)} ports ({missing[0]} ...)")
            continue
        values = {name: pins[name][arc] for name in members}
        worst_pin = worst_of(values, key=values.get)
        margin = limit - values[worst_pin] if worst_of is max else values[worst_pin] - limit
        row[arc] = (values[worst_pin], limit, margin, worst_pin)
        if margin < 0:
            row["problems"].append(f"{arc} {values[worst_pin]:.1f} ps on {worst_pin} is "
                                   f"{-margin:.1f} ps beyond its limit of {limit:.1f} ps")
    for name in members:
        if pins[name]["direction"] != ("input" if direction == "in" else "output"):
            row["problems"].append(f"{name} is an {pins[name]['direction']} of the view")
        others = pins[name]["related"] - {"clk_core"}
        if others:
            row["problems"].append(f"{name} is related to {', '.join(sorted(others))}")
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="?", type=Path, default=Path("build/views/lzxd_slow.lib"))
    parser.add_argument("--sdc", type=Path, default=Path("constraints/func.sdc"))
    parser.add_argument("--core-period", type=float, default=float(os.environ.get("CORE_PERIOD", "1000")),
                        help="clk_core period in ps (default: CORE_PERIOD, else 1000 as in the constraints)")
    parser.add_argument("--clock-reports", type=Path, default=Path("build/clock_report"),
                        help="output folder of scripts/clock_report.sh for the same database")
    parser.add_argument("--netlist", type=Path, default=Path("build/views/lzxd.v"),
                        help="netlist of the same database, for the ports that no path reaches")
    arguments = parser.parse_args()

    # Relative paths start at the repository, as in the shell scripts.
    for name in ("liberty", "sdc", "clock_reports", "netlist"):
        path = getattr(arguments, name)
        if not path.is_absolute():
            setattr(arguments, name, ROOT / path)

    try:
        clocks, delays, load = read_constraints(arguments.sdc, arguments.core_period)
        name, library, pins = liberty_pins(arguments.liberty, load)

        # The view is named for its corner by flow/scripts/timing_view.tcl.
        corner = name.rsplit("_", 1)[-1]
        if corner not in ("slow", "fast"):
            raise CheckError(f"{arguments.liberty}: library {name} names no corner")
        clock_report = arguments.clock_reports / f"{corner}.txt"
        latencies, database = read_latencies(clock_report, corner)
        idle = idle_ports(arguments.netlist)
        rows = [check_group(key, delay, clocks, latencies, pins, idle) for key, delay in delays.items()]
    except CheckError as error:
        print(f"LIBERTY PORTS FAIL: {error}")
        return 1

    print(f"Liberty {name} ({arguments.liberty}), {library.value('nom_voltage')} V, "
          f"{library.value('nom_temperature')} C")
    print(f"Budgets from {arguments.sdc}, outputs loaded with {load:g} fF")
    print(f"Reference latency from {clock_report} ({database}): "
          + ", ".join(f"{clock} {value:.1f} ps" for clock, value in latencies.items()))
    clock_pin = pins.get("clk_core", {})
    if "min_clock_tree_path" in clock_pin and "max_clock_tree_path" in clock_pin:
        print(f"clk_core insertion in the view: {min(clock_pin['min_clock_tree_path']):.1f} to "
              f"{max(clock_pin['max_clock_tree_path']):.1f} ps")
    print()
    print("An input's setup arc may reach period - max delay - setup uncertainty - latency, and its hold arc")
    print("latency + min delay - hold uncertainty. An output's clock to output may reach period - max delay")
    print("- setup uncertainty + latency at the latest, and latency - min delay + hold uncertainty at the")
    print("earliest. Window is period - max delay - setup uncertainty. All figures in ps.")
    print()

    width = max(len(row["group"]) for row in rows)
    header = (f"{'group':<{width}} {'clock':<8} {'ports':>5} {'arcs':>5} {'window':>7}  "
              f"{'setup/late':>10} {'limit':>7} {'margin':>7}  {'hold/early':>10} {'limit':>7} {'margin':>7}  result")
    print(header)
    failed = 0
    for row in rows:
        cells = []
        for arcs in (("setup", "late"), ("hold", "early")):
            figures = next((row[arc] for arc in arcs if arc in row), None)
            if figures:
                cells.append(f"{figures[0]:>10.1f} {figures[1]:>7.1f} {figures[2]:>7.1f}")
            else:
                cells.append(f"{'-':>10} {'-':>7} {'-':>7}")
        result = "FAIL" if row["problems"] else "PASS"
        failed += bool(row["problems"])
        window = f"{row['window']:.0f}" if "window" in row else "-"
        print(f"{row['group']:<{width}} {row['clock']:<8} {row['ports']:>5} {row.get('arcs', 0):>5} {window:>7}  "
              f"{cells[0]}  {cells[1]}  {result}")
    print()
    for row in rows:
        for name in row.get("idle", []):
            print(f"IDLE {row['group']}: {name} has no arc and is {idle[name]} in {arguments.netlist}")
    for row in rows:
        for problem in row["problems"]:
            print(f"MISS {row['group']}: {problem}")
    if failed:
        print(f"LIBERTY PORTS FAIL: {failed} of {len(rows)} groups")
        return 1
    print(f"LIBERTY PORTS PASS: {len(rows)} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
