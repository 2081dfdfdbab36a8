#!/usr/bin/env python3
"""Write doc/clock_power.rst from the reports of scripts/clock_report.sh and scripts/idle_power.sh."""

import argparse
import re
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCKS = ("clk_core", "clk_dec", "clk_in")
CORNERS = {"slow": "SS", "fast": "FF"}
CROSSINGS = [(launch, capture) for divided in ("clk_dec", "clk_in")
             for launch, capture in (("clk_core", divided), (divided, "clk_core"))]
NUMBER = r"-?\d+(?:\.\d+)?"


class ReportError(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise ReportError(f"{path}: no such report")
    lines = path.read_text().splitlines()
    if not lines:
        raise ReportError(f"{path}: empty report")
    return lines


def field(lines, path, label):
    for line in lines:
        if line.startswith(label + ": "):
            return line[len(label) + 2:].strip()
    raise ReportError(f"{path}: no '{label}:' line")


def table(lines, path, header, stop=None):
    """Rows below the header line, up to a blank line or a line that starts with stop."""
    for index, line in enumerate(lines):
        if line.split() == header:
            rows = []
            for row in lines[index + 1:]:
                if not row.strip() or (stop and row.startswith(stop)):
                    return rows
                rows.append(row)
            raise ReportError(f"{path}: the table under '{' '.join(header)}' has no end")
    raise ReportError(f"{path}: no table headed '{' '.join(header)}'")


def number(text, path, what):
    if not re.fullmatch(NUMBER, text):
        raise ReportError(f"{path}: {what} reads '{text}', not a figure")
    return float(text)


# Clock report of one corner

def parse_clock_report(path, corner):
    lines = read_lines(path)
    if lines[0] != f"Clock insertion delay and skew, corner {corner}":
        raise ReportError(f"{path}: not the {corner} clock report (first line '{lines[0]}')")

    # The script writes its verdict last, after every table. Anything else means it stopped early.
    verdict = lines[-1].strip()
    if verdict not in (f"CLOCK REPORT {corner} PASS", f"CLOCK REPORT {corner} FAIL"):
        raise ReportError(f"{path}: ends with '{verdict}' instead of a verdict, so the report did not finish")

    report = {
        "path": path,
        "database": field(lines, path, "Database"),
        "parasitics": field(lines, path, "Parasitics"),
        "misses": [line[5:] for line in lines if line.startswith("MISS ")],
        "sinks": {},
        "crossings": {},
    }

    # Insertion and skew
    header = "clock sinks count min max mean skew insertion skew_lim result".split()
    for row in table(lines, path, header):
        parts = row.split()
        if len(parts) != len(header):
            raise ReportError(f"{path}: cannot read the row '{row}'")
        clock, kind = parts[0], parts[1]
        where = f"{clock} {kind}"
        figures = {name: number(value, path, f"{where} {name}")
                   for name, value in zip(("min", "max", "mean", "skew", "insertion_limit"), parts[3:8])}
        figures["count"] = int(number(parts[2], path, f"{where} count"))
        if figures["count"] == 0:
            raise ReportError(f"{path}: {where} counts no sinks")
        if kind == "flops":
            figures["skew_limit"] = number(parts[8], path, f"{where} skew limit")
        report["sinks"][(clock, kind)] = figures
    for clock in CLOCKS:
        if (clock, "flops") not in report["sinks"]:
            raise ReportError(f"{path}: no insertion row for the {clock} flops")

    # Crossings
    header = "crossing paths pairs early late worst result".split()
    for row in table(lines, path, header, stop="Crossing limit"):
        match = re.fullmatch(r"(\w+) -> (\w+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(.+)", row.strip())
        if not match:
            raise ReportError(f"{path}: cannot read the row '{row}'")
        launch, capture, paths, pairs, early, late, worst, result = match.groups()
        if (launch, capture) not in CROSSINGS:
            continue
        where = f"{launch} -> {capture}"
        if int(paths) == 0:
            raise ReportError(f"{path}: {where} has no timed path between registers ({result})")
        report["crossings"][(launch, capture)] = {
            "paths": int(paths),
            "pairs": int(pairs),
            "early": number(early, path, f"{where} early"),
            "late": number(late, path, f"{where} late"),
            "worst": number(worst, path, f"{where} worst"),
        }
    for launch, capture in CROSSINGS:
        if (launch, capture) not in report["crossings"]:
            raise ReportError(f"{path}: no crossing row for {launch} -> {capture}")

    limit = [re.match(rf"Crossing limit ({NUMBER}) ps", line) for line in lines]
    limit = [match for match in limit if match]
    if not limit:
        raise ReportError(f"{path}: no 'Crossing limit' line")
    report["crossing_limit"] = float(limit[0].group(1))
    return report


# Idle power report and the workload run behind it

def parse_power_report(path):
    lines = read_lines(path)
    if not lines[0].startswith("Idle power against full load, corner "):
        raise ReportError(f"{path}: not an idle power report (first line '{lines[0]}')")
    corner = re.match(r"Idle power against full load, corner (\w+)", lines[0]).group(1)

    verdict = lines[-1].strip()
    if verdict not in ("IDLE POWER PASS", "IDLE POWER FAIL"):
        raise ReportError(f"{path}: ends with '{verdict}' instead of a verdict, so the report did not finish")

    report = {
        "path": path,
        "corner": corner,
        "database": field(lines, path, "Database"),
        "parasitics": field(lines, path, "Parasitics"),
        "windows": {},
    }

    header = "window from_ns to_ns pins missing seq_mW comb_mW clock_mW cells_mW macro_mW".split()
    for row in table(lines, path, header):
        parts = row.split()
        if len(parts) != len(header):
            raise ReportError(f"{path}: cannot read the row '{row}'")
        window = parts[0]
        report["windows"][window] = {name: number(value, path, f"{window} {name}")
                                     for name, value in zip(header[1:], parts[1:])}
    for window in ("load", "idle"):
        if window not in report["windows"]:
            raise ReportError(f"{path}: no row for the {window} window")
        figures = report["windows"][window]
        if figures["cells_mW"] <= 0 or figures["pins"] <= 0:
            raise ReportError(f"{path}: the {window} window reads no standard-cell power or no annotated pins")
        if figures["to_ns"] <= figures["from_ns"]:
            raise ReportError(f"{path}: the {window} window ends before it starts")

    sentence = [re.match(rf"Idle standard-cell power is ({NUMBER})% of full load \(limit ({NUMBER})%\)", line)
                for line in lines]
    sentence = [match for match in sentence if match]
    if not sentence:
        raise ReportError(f"{path}: no 'Idle standard-cell power is' line")
    report["ratio"] = float(sentence[0].group(1))
    report["limit"] = float(sentence[0].group(2))

    # The printed ratio is rounded to 0.1%, so it must agree with the table to that.
    ratio = 100.0 * report["windows"]["idle"]["cells_mW"] / report["windows"]["load"]["cells_mW"]
    if abs(ratio - report["ratio"]) > 0.1:
        raise ReportError(f"{path}: the ratio {report['ratio']}% disagrees with the table ({ratio:.2f}%)")
    return report


def parse_workload_log(path, power):
    lines = read_lines(path)
    if "BENCH PASS" not in (line.strip() for line in lines):
        raise ReportError(f"{path}: the workload run did not end with BENCH PASS")
    figures = {}
    for line in lines:
        match = re.fullmatch(rf"FIGURE (\w+) ({NUMBER})", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    for name in ("peak_bytes_per_cycle", "cycles", "load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"):
        if name not in figures:
            raise ReportError(f"{path}: no FIGURE {name}")

    # The power must come from the windows of this run.
    for window in ("load", "idle"):
        shown = (power["windows"][window]["from_ns"], power["windows"][window]["to_ns"])
        logged = (figures[f"{window}_start_ns"], figures[f"{window}_end_ns"])
        if any(abs(a - b) > 0.05 for a, b in zip(shown, logged)):
            raise ReportError(f"{path}: the {window} window {logged} is not the one in {power['path']} {shown}")

    period = [re.search(rf"test workload, .*clk_core period ({NUMBER}) ns", line) for line in lines]
    period = [match for match in period if match]
    if not period or float(period[0].group(1)) <= 0:
        raise ReportError(f"{path}: no clk_core period")
    figures["period_ns"] = float(period[0].group(1))

    job = [re.search(r"long_matches: long_matches, (\d+) bytes in (\d+) beats", line) for line in lines]
    job = [match for match in job if match]
    if not job:
        raise ReportError(f"{path}: no line for the long_matches job")
    figures["bytes"] = int(job[0].group(1))
    figures["beats"] = int(job[0].group(2))
    return figures


# Page

def paragraph(*sentences):
    return textwrap.wrap(" ".join(sentences), width=96, break_on_hyphens=False) + [""]


def heading(title, underline="-"):
    return [title, underline * len(title), ""]


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    lines.append("")
    return lines


def shown(path):
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def ps(value):
    return f"{value:.1f}"


def span(low, high):
    return ps(low) if low == high else f"{ps(low)} to {ps(high)}"


def against(value, limit):
    return f"{limit:.0f}, met" if value <= limit else f"{limit:.0f}, **missed**"


def write_page(arguments, clock_reports, power, workload):
    slow = clock_reports["slow"]
    fast = clock_reports["fast"]
    load = power["windows"]["load"]
    idle = power["windows"]["idle"]

    page = heading(arguments.title, "=")
    page += paragraph(
        "This page gives the clock insertion delay and skew of ``lzxd`` and its standard-cell power at",
        f"full load and idle, measured on the final database of flow {arguments.run} (commit",
        f"{arguments.commit}, ``{slow['database']}``).",
        "It is written by ``scripts/clock_power_page.py`` from the reports of ``scripts/clock_report.sh``",
        f"(``slow.txt`` and ``fast.txt`` in ``{shown(arguments.clock_reports)}``) and of",
        f"``scripts/idle_power.sh`` (``report.txt`` and ``run.log`` in ``{shown(arguments.idle_power)}``),",
        "so a new run needs a new page rather than an edit.")

    # Insertion and skew
    page += heading("Insertion delay and skew")
    page += paragraph(
        "Delays run from the ``clk_core`` pin to every register clock pin, with the parasitics of the",
        f"run ({slow['parasitics']}) and without the OCV derate. Each is the mean of the early and late",
        "arrival at the pin. The divided clocks are made inside the block from ``clk_core``, so they are",
        "measured from the same pin. Skew is the spread over the clock's flops. The macros' clock pins",
        "are given apart and count towards the insertion delay only.")
    rows = []
    for clock in CLOCKS:
        for corner, label in CORNERS.items():
            sinks = clock_reports[corner]["sinks"]
            flops = sinks[(clock, "flops")]
            macros = sinks.get((clock, "macros"))
            low = min(flops["min"], macros["min"]) if macros else flops["min"]
            high = max(flops["max"], macros["max"]) if macros else flops["max"]
            macro_range = f"{span(macros['min'], macros['max'])} ({macros['count']})" if macros else "none"
            rows.append([clock, label, flops["count"], ps(low), ps(high), ps(flops["mean"]), ps(flops["skew"]),
                         macro_range, against(high, flops["insertion_limit"]),
                         against(flops["skew"], flops["skew_limit"])])
    page += list_table(["Clock", "Corner", "Flops", "Min (ps)", "Max (ps)", "Mean of flops (ps)",
                        "Skew of flops (ps)", "Macros (ps)", "Insertion target (ps)", "Skew target (ps)"], rows)
    if slow["misses"] or fast["misses"]:
        page += ["The clock report lists these misses:", ""]
        for corner, report in clock_reports.items():
            page += [f"* {CORNERS[corner]}: {miss}" for miss in report["misses"]]
        page += [""]
    else:
        page += paragraph("Every insertion and skew target is met at both corners.")

    # Crossings
    page += heading("Skew at the crossing flops")
    page += paragraph(
        "For each pair of clocks the report takes the worst setup and hold path into every capture",
        "register and subtracts the clock arrival at the capture register from the arrival at the",
        "launch register. A positive difference means that the launch clock arrives later.")
    limit = slow["crossing_limit"]
    rows = []
    for launch, capture in CROSSINGS:
        row = [f"{launch} to {capture}"]
        worst = 0.0
        for corner in CORNERS:
            crossing = clock_reports[corner]["crossings"][(launch, capture)]
            row += [crossing["pairs"], span(crossing["early"], crossing["late"])]
            worst = max(worst, crossing["worst"])
        row.append(against(worst, limit))
        rows.append(row)
    page += list_table(["Crossing", "Register pairs (SS)", "Difference at SS (ps)", "Register pairs (FF)",
                        "Difference at FF (ps)", "Target (ps)"], rows)

    # Latency at the pin
    page += heading("Latency at the clk_core pin")
    page += paragraph(
        "The constraints take every ``clk_core`` port budget against the register whose clock arrives",
        "nearest the mean insertion delay of the clock's flops. The SoC must therefore clock its own",
        "flops on the block's ports that much later than the ``clk_core`` pin. Ports on the divided",
        "clocks are taken against those clocks' own means in the same way.")
    rows = []
    for clock in CLOCKS:
        row = [clock]
        for corner in CORNERS:
            flops = clock_reports[corner]["sinks"][(clock, "flops")]
            row += [ps(flops["mean"]), span(flops["min"], flops["max"])]
        rows.append(row)
    page += list_table(["Clock", "Mean at SS (ps)", "Range at SS (ps)", "Mean at FF (ps)", "Range at FF (ps)"],
                       rows)
    page += paragraph(
        "For ``clk_core`` the latency to balance against is this mean, "
        f"{ps(slow['sinks'][('clk_core', 'flops')]['mean'])} ps at SS and",
        f"{ps(fast['sinks'][('clk_core', 'flops')]['mean'])} ps at FF.",
        "The range shows how far single registers lie from it.")

    # Idle power
    period = workload["period_ns"]
    idle_cycles = (idle["to_ns"] - idle["from_ns"]) / period
    page += heading("Idle power")
    page += paragraph(
        f"Power is taken at the {power['corner']} corner with the activity of the testbench's ``workload``",
        f"run on the final netlist, simulated in Verilator with a ``clk_core`` period of {period:g} ns.",
        "The load window runs from the ``CTRL.START`` write of one ``long_matches`` job until its output",
        "packet's ``tlast`` beat is taken, with ``m_axis_tready`` held high and the input stream fed",
        f"without gaps. The job sends {workload['bytes']:,} bytes in {workload['beats']:,} beats over",
        f"{workload['cycles']:,.0f} core cycles, at a peak of {workload['peak_bytes_per_cycle']:.2f} bytes per cycle.",
        f"The idle window starts {idle['from_ns'] - load['to_ns']:.0f} ns later, once the job has finished and "
        "its registers have been read,",
        f"and lasts {idle_cycles:,.0f} core cycles with ``clk_core`` and both dividers running and no job.",
        "Each window is dumped in a simulation of its own, and OpenROAD's power analysis reads the dump",
        f"with the run's parasitics ({power['parasitics']}).")
    rows = []
    for window, name in (("load", "Full load"), ("idle", "Idle")):
        figures = power["windows"][window]
        rows.append([name, f"{figures['from_ns']:.1f} to {figures['to_ns']:.1f}", f"{figures['seq_mW']:.3f}",
                     f"{figures['comb_mW']:.3f}", f"{figures['clock_mW']:.3f}", f"{figures['cells_mW']:.3f}",
                     f"{figures['macro_mW']:.3f}"])
    page += list_table(["Window", "Time (ns)", "Sequential (mW)", "Combinational (mW)", "Clock (mW)",
                        "Standard cells (mW)", "Macros, estimate (mW)"], rows)
    met = "met" if power["ratio"] <= power["limit"] else "**missed**"
    page += paragraph(
        f"Idle standard-cell power is {power['ratio']:.1f}% of full load ({idle['cells_mW']:.3f} of",
        f"{load['cells_mW']:.3f} mW), so the target of {power['limit']:g}% or less is {met}.",
        "The macros are left out of the ratio. Their figures rest on the kit's typical-only SRAM models",
        "and are estimates.")

    arguments.output.write_text("\n".join(page))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help='flow run the reports come from, for example "run 7"')
    parser.add_argument("--commit", required=True, help="commit of the flow that made the run")
    parser.add_argument("--clock-reports", type=Path, default=Path("build/clock_report"),
                        help="output folder of scripts/clock_report.sh")
    parser.add_argument("--idle-power", type=Path, default=Path("build/idle_power"),
                        help="output folder of scripts/idle_power.sh")
    parser.add_argument("--output", type=Path, default=Path("doc/clock_power.rst"))
    parser.add_argument("--title", default="Clock latency, skew and idle power", help="title of the page")
    arguments = parser.parse_args()

    if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
        parser.error(f"--commit {arguments.commit} is not a commit hash")
    # Relative paths start at the repository, as in the shell scripts.
    for name in ("clock_reports", "idle_power", "output"):
        path = getattr(arguments, name)
        if not path.is_absolute():
            setattr(arguments, name, ROOT / path)

    try:
        clock_reports = {corner: parse_clock_report(arguments.clock_reports / f"{corner}.txt", corner)
                         for corner in CORNERS}
        power = parse_power_report(arguments.idle_power / "report.txt")
        workload = parse_workload_log(arguments.idle_power / "run.log", power)
        databases = {report["database"] for report in [*clock_reports.values(), power]}
        if len(databases) != 1:
            raise ReportError("the reports come from different databases: " + ", ".join(sorted(databases)))
    except ReportError as error:
        print(f"CLOCK POWER PAGE FAIL: {error}", file=sys.stderr)
        return 1

    write_page(arguments, clock_reports, power, workload)
    print(f"CLOCK POWER PAGE: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
