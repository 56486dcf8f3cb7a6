#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
SETUP_CORNER = "SS"
HOLD_CORNER = "FF"
GROUPS = ("req_*", "scrub_req_*", "rst_n", "crd_*", "rsp_*", "scrub_done_*", "stat_*",
          "scan_in*", "scan_out*", "scan_en")
PLACEMENTS = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
                "FW": "MX90", "FE": "MY90"}


class Unreadable(Exception):
    pass


def group_of(name):
    for group in GROUPS:
        if re.fullmatch(re.escape(group).replace(r"\*", ".*"), name):
            return group
    return None


def read_lines(path):
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    return path.read_text().splitlines()


def slice_pins(lef):
    size = None
    pins = {}
    name = layer = None
    for line in read_lines(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = []
        elif words[0] == "LAYER" and name:
            layer = words[1]
        elif words[0] == "RECT" and name:
            pins[name].append((layer, [float(word) for word in words[1:5]]))
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    if size is None or not pins:
        raise Unreadable(f"no macro size or pins in {lef}")
    width, height = size
    found = {}
    for pin, shapes in pins.items():
        group = group_of(pin)
        if group is None:
            continue
        if not shapes:
            raise Unreadable(f"pin {pin} has no shape in {lef}")
        for layer, (x0, y0, x1, y1) in shapes:
            edges = [edge for edge, near in (("west", x0 <= 0.0), ("east", x1 >= width),
                                              ("south", y0 <= 0.0), ("north", y1 >= height)) if near]
            if len(edges) != 1:
                raise Unreadable(f"pin {pin} is not on one edge of the slice in {lef}")
            found.setdefault(group, {"layers": set(), "edges": set()})
            found[group]["layers"].add(layer)
            found[group]["edges"].add(edges[0])
    return found


def placements(top_def):
    found = {}
    for line in read_lines(top_def):
        match = re.match(r"\s*-\s+(\S+)\s+ctx_slice\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if match:
            found[match.group(1)] = ORIENTATIONS[match.group(4)]
    if sorted(found) != list(PLACEMENTS):
        raise Unreadable(f"expected the placements {', '.join(PLACEMENTS)} in {top_def}, found {sorted(found)}")
    return found


def facing(edge, orientation):
    mirror_x = {"west": "east", "east": "west"}
    mirror_y = {"north": "south", "south": "north"}
    if orientation in ("MY", "R180"):
        edge = mirror_x.get(edge, edge)
    if orientation in ("MX", "R180"):
        edge = mirror_y.get(edge, edge)
    if orientation not in ("R0", "MY", "MX", "R180"):
        raise Unreadable(f"a slice placed {orientation} is not covered")
    return edge


def constraints(sdc):
    delays = {}
    clocks = {}
    uncertainty = {}
    for line in read_lines(sdc):
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = re.fullmatch(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]"
                                 r"(?: -clock_fall)?(?: -(min|max))? -add_delay(?: -reference_pin \[get_pins \{.+\}\])?"
                                 r" \[get_ports \{(\S+)\}\]", line)
            if not match:
                raise Unreadable(f"unparsed line in {sdc}: {line}")
            direction, value, clock, side, port = match.groups()
            delays.setdefault(port, {"direction": direction, "clock": clock})
            if delays[port]["clock"] != clock or delays[port]["direction"] != direction:
                raise Unreadable(f"{port} has more than one clock or direction in {sdc}")
            for each in (side,) if side else ("min", "max"):
                delays[port][each] = 1000.0 * float(value)
        elif line.startswith("create_clock"):
            match = re.match(r"create_clock -name (\S+) -period (\S+)", line)
            if not match:
                raise Unreadable(f"unparsed line in {sdc}: {line}")
            clocks[match.group(1)] = 1000.0 * float(match.group(2))
        elif line.startswith("set_clock_uncertainty -setup"):
            match = re.fullmatch(r"set_clock_uncertainty -setup (\S+) (\S+)", line)
            if not match:
                raise Unreadable(f"unparsed line in {sdc}: {line}")
            uncertainty[match.group(2)] = 1000.0 * float(match.group(1))
    for port, delay in delays.items():
        if "min" not in delay or "max" not in delay:
            raise Unreadable(f"{port} lacks a -min or -max delay in {sdc}")
    return delays, clocks, uncertainty


def picoseconds(text, path, line):
    try:
        return 1000.0 * float(text)
    except ValueError:
        raise Unreadable(f"unparsed number {text!r} in {path}: {line}") from None


def slice_budgets(facts, side):
    """Port delays of one side as the slice's sign-off read them, with its clocks and uncertainty."""
    delays = {}
    clocks = {}
    uncertainty = {}
    for line in read_lines(facts):
        fields = line.split("\t")
        if fields[0] != "sdc":
            continue
        command = fields[1] if len(fields) > 1 else ""
        if command in ("set_input_delay", "set_output_delay"):
            options = fields[3:-1]
            flags = {option for option in options if option in ("-min", "-max", "-add_delay", "-clock_fall")}
            valued = [option for option in options if option not in flags]
            named = dict(zip(valued[::2], valued[1::2]))
            if (len(fields) < 5 or not fields[-1].startswith("ports:") or len(flags & {"-min", "-max"}) != 1
                    or len(valued) % 2 or set(named) - {"-clock", "-reference_pin"}
                    or not named.get("-clock", "").startswith("clocks:")):
                raise Unreadable(f"unparsed line in {facts}: {line}")
            port = fields[-1][len("ports:"):]
            direction = "input" if command == "set_input_delay" else "output"
            clock = named["-clock"][len("clocks:"):]
            delays.setdefault(port, {"direction": direction, "clock": clock})
            if delays[port]["clock"] != clock or delays[port]["direction"] != direction:
                raise Unreadable(f"{port} has more than one clock or direction in {facts}")
            if "-" + side in flags:
                if side in delays[port]:
                    raise Unreadable(f"{port} has more than one -{side} delay in {facts}")
                delays[port][side] = picoseconds(fields[2], facts, line)
        elif command == "create_clock":
            if len(fields) < 6 or fields[2] != "-name" or fields[4] != "-period":
                raise Unreadable(f"unparsed line in {facts}: {line}")
            clocks[fields[3]] = picoseconds(fields[5], facts, line)
        elif command == "set_clock_uncertainty":
            if len(fields) != 5 or fields[2] not in ("-setup", "-hold"):
                raise Unreadable(f"unparsed line in {facts}: {line}")
            uncertainty[(fields[4], fields[2][1:])] = picoseconds(fields[3], facts, line)
    if not delays:
        raise Unreadable(f"no port delays in {facts}")
    for port, delay in delays.items():
        if side not in delay:
            raise Unreadable(f"{port} lacks a -{side} delay in {facts}")
        if delay["clock"] not in clocks:
            raise Unreadable(f"{port} is delayed against the clock {delay['clock']}, which {facts} does not create")
    return delays, clocks, uncertainty


def reference_of(facts):
    found = [line.split("\t") for line in read_lines(facts) if line.startswith("reference\t")]
    if len(found) != 1 or len(found[0]) != 4:
        raise Unreadable(f"no single reference register in {facts}")
    return found[0][2]


def port_slacks(facts):
    """Worst slack per port and side, of the endpoints whose worst path starts or ends at the port."""
    found = {}
    worst = {}
    for line in read_lines(facts):
        fields = line.split("\t")
        if fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise Unreadable(f"unparsed line in {facts}: {line}")
            worst[fields[1]] = 1000.0 * float(fields[2])
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise Unreadable(f"unparsed line in {facts}: {line}")
            slack = 1000.0 * float(fields[4])
            for name in fields[5:7]:
                if "/" in name:
                    continue
                key = (name, fields[1])
                found[key] = min(slack, found.get(key, slack))
    if set(worst) != {"max", "min"}:
        raise Unreadable(f"no worst slack in {facts}")
    return found, worst


def boundary(report):
    lines = read_lines(report)
    header = re.compile(r"placement\s+group\s+check\s+flat\s+slice\s+verdict")
    row = re.compile(r"(u_slice\d)\s+(\S+)\s+(setup|hold)\s+(\S+)\s+(\S+)\s+(\S.*)")
    number = re.compile(r"-?\d+(\.\d+)?|none")
    found = {}
    at = next((index for index, line in enumerate(lines) if header.fullmatch(line.strip())), None)
    if at is None:
        raise Unreadable(f"no table in {report}")
    for line in lines[at + 1:]:
        if re.fullmatch(r"\S+ \S+: \d+ boundary paths fail flat while passing the slice's budget", line):
            break
        match = row.fullmatch(line.strip())
        if not match or not number.fullmatch(match.group(4)) or not number.fullmatch(match.group(5)):
            raise Unreadable(f"unparsed line in {report}: {line}")
        placement, group, check, flat, own, verdict = match.groups()
        found[(placement, group, check)] = (None if flat == "none" else float(flat), verdict)
    else:
        raise Unreadable(f"no closing line in {report}")
    expected = {(placement, group, check) for placement in PLACEMENTS for group in GROUPS for check in ("setup", "hold")}
    if set(found) != expected:
        raise Unreadable(f"{report} lacks rows: {sorted(expected - set(found))[:4]}")
    return found


def shares(report, mode, corner, reference):
    """Rows of a shares report by placement, group and check, checked against its pin list."""
    lines = read_lines(report)
    title = re.fullmatch(rf"{mode} {corner}: shares of each slice pin group against the slice's budgets"
                         r" \(its own sign-off's port delays, reference register (\S+), period .*\)", lines[0] if lines else "")
    if not title:
        raise Unreadable(f"unparsed line in {report}: {lines[0] if lines else '(empty file)'}")
    if title.group(1) != reference:
        raise Unreadable(f"{report} splits against the reference register {title.group(1)},"
                         f" the slice's sign-off against {reference}")
    header = re.compile(r"placement\s+group\s+check\s+pins\s+clock/inside\s+flat\s+slice\s+top\s+worst top-side pin"
                        r"\s+top reg\s+top path\s+verdict")
    number = r"-?\d+\.\d"
    timed = re.compile(rf"(u_slice\d)\s+(\S+)\s+(setup|hold)\s+\d+/\d+\s+{number}/{number}\s+({number})\s+({number})"
                       rf"\s+({number})\s+(\S+)\s+(?:[-+]\d+\.\d|-|port)\s+(?:{number}|-)"
                       r"\s+(within|TOP SIDE OVERRUNS|SLICE SIDE OVERRUNS|BOTH SIDES OVERRUN)")
    untimed = re.compile(r"(u_slice\d)\s+(\S+)\s+(setup|hold)\s+\d+(?:\s+-){7}\s+(held constant|unread in the slice|no pins)")
    closing = re.compile(rf"{mode} {corner}: (\d+) pin groups where a side overruns its share")
    if len(lines) < 4 or not header.fullmatch(lines[2].strip()) or not closing.fullmatch(lines[-1]):
        raise Unreadable(f"no table or no closing line in {report}")
    found = {}
    for line in lines[3:-1]:
        match = timed.fullmatch(line.strip())
        if match:
            placement, group, check, flat, own, top, pin, verdict = match.groups()
            row = {"flat": float(flat), "slice": float(own), "top": float(top), "pin": pin, "verdict": verdict}
        else:
            match = untimed.fullmatch(line.strip())
            if not match:
                raise Unreadable(f"unparsed line in {report}: {line}")
            placement, group, check, verdict = match.groups()
            row = {"verdict": verdict}
        key = (placement, group, check)
        if key in found:
            raise Unreadable(f"two rows for {placement} {group} {check} in {report}")
        if group not in GROUPS and verdict not in ("no pins", "unread in the slice"):
            raise Unreadable(f"{report} times the pin group {group}, which the table does not list")
        found[key] = row
    missing = [key for key in ((placement, group, check) for placement in PLACEMENTS for group in GROUPS
                               for check in ("setup", "hold")) if key not in found]
    if missing:
        raise Unreadable(f"{report} has no row for {', '.join(' '.join(key) for key in missing[:4])}")
    overruns = sum(1 for row in found.values() if "OVERRUN" in row["verdict"])
    if overruns != int(closing.fullmatch(lines[-1]).group(1)):
        raise Unreadable(f"{report} counts {closing.fullmatch(lines[-1]).group(1)} overruns in its closing line"
                         f" and has {overruns} rows that overrun")
    pins = Path(f"{report}.pins")
    worst = {}
    pin_lines = read_lines(pins)
    if not pin_lines or pin_lines[0] != "placement\tport\tcheck\tflat\tslice\ttop":
        raise Unreadable(f"unparsed line in {pins}: {pin_lines[0] if pin_lines else '(empty file)'}")
    row = re.compile(rf"(u_slice\d)\t(\S+)\t(setup|hold)\t({number})\t({number})\t({number})")
    for line in pin_lines[1:]:
        match = row.fullmatch(line)
        if not match:
            raise Unreadable(f"unparsed line in {pins}: {line}")
        placement, port, check = match.groups()[:3]
        group = group_of(port)
        if group is None:
            raise Unreadable(f"{pins} lists the pin {port}, of no pin group that the table lists")
        key = (placement, group, check)
        figures = [float(value) for value in match.groups()[3:]]
        worst[key] = [min(pair) for pair in zip(figures, worst.get(key, figures))]
    # the report rounds each figure to 0.1 ps, as the pin list does
    for key, row in found.items():
        listed = worst.get(key)
        if ("top" in row) != (listed is not None):
            raise Unreadable(f"{report} and {pins} disagree on whether {' '.join(key)} is timed")
        if listed and any(abs(row[name] - value) > 0.05 for name, value in zip(("flat", "slice", "top"), listed)):
            raise Unreadable(f"{report} gives {' '.join(key)} other worst figures than {pins}")
    return found


def ps(value):
    return "none" if value is None else f"{value:+.1f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for cells in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    return lines


def literal(name):
    return f"``{name}``"


def slice_document(args, script):
    pins = slice_pins(args.lef)
    placed = placements(args.top_def)
    lines = [f".. generated by {script} from the final layout, the signed-off constraints and the flat timing reports;"
             " edit the script, not this file", ""]
    lines += ["The four placements, with the edge of the top that each slice edge faces:", ""]
    rows = [[name, placed[name]] + [facing(edge, placed[name]) for edge in ("west", "east")] for name in PLACEMENTS]
    lines += table(["Placement", "Orientation", "Slice west edge faces", "Slice east edge faces"], rows)
    for mode in MODES:
        setup_facts = args.slice_signoff / "timing" / mode / SETUP_CORNER / "sta.tsv"
        hold_facts = args.slice_signoff / "timing" / mode / HOLD_CORNER / "sta.tsv"
        delays, clocks, uncertainty = slice_budgets(setup_facts, "max")
        hold_delays, _, _ = slice_budgets(hold_facts, "min")
        if set(delays) != set(hold_delays):
            raise Unreadable(f"{setup_facts} and {hold_facts} delay different ports:"
                             f" {sorted(set(delays) ^ set(hold_delays))[:4]}")
        own_setup, own_worst_setup = port_slacks(setup_facts)
        own_hold, own_worst_hold = port_slacks(hold_facts)
        flat_setup = boundary(args.flat / f"flat_{mode}_{SETUP_CORNER}_boundary.rpt")
        flat_hold = boundary(args.flat / f"flat_{mode}_{HOLD_CORNER}_boundary.rpt")
        top_setup = shares(args.flat / f"flat_{mode}_{SETUP_CORNER}_shares.rpt", mode, SETUP_CORNER, reference_of(setup_facts))
        top_hold = shares(args.flat / f"flat_{mode}_{HOLD_CORNER}_shares.rpt", mode, HOLD_CORNER, reference_of(hold_facts))
        rows = []
        for group in GROUPS:
            if group not in pins:
                raise Unreadable(f"the slice has no pins {group}")
            ports = [port for port in delays if group_of(port) == group]
            if not ports:
                raise Unreadable(f"no delay on the pins {group} in {setup_facts}")
            if len({delays[port]["clock"] for port in ports}) != 1:
                raise Unreadable(f"the pins {group} are delayed against more than one clock in {setup_facts}")
            clock = delays[ports[0]]["clock"]
            if (clock, "setup") not in uncertainty:
                raise Unreadable(f"no setup uncertainty of {clock} in {setup_facts}")
            highs = sorted({delays[port]["max"] for port in ports})
            lows = sorted({hold_delays[port]["min"] for port in ports})
            slice_sides = sorted({clocks[clock] - high - uncertainty[(clock, "setup")] for high in highs})
            setups = [own_setup[(port, "max")] for port in ports if (port, "max") in own_setup]
            holds = [own_hold[(port, "min")] for port in ports if (port, "min") in own_hold]
            own = f"{ps(min(setups) if setups else None)} / {ps(min(holds) if holds else None)}"
            cells = [literal(group), ", ".join(sorted(pins[group]["layers"])), ", ".join(sorted(pins[group]["edges"])),
                     f"{', '.join(f'{high:.0f}' for high in highs)} / {', '.join(f'{low:.0f}' for low in lows)}",
                     ", ".join(f"{side:.0f}" for side in slice_sides), own]
            for placement in PLACEMENTS:
                figures = [flat_setup[(placement, group, "setup")], flat_hold[(placement, group, "hold")]]
                cells.append(" / ".join("held" if verdict.endswith("held constant") else ps(flat)
                                        for flat, verdict in figures))
            worst = []
            for check, found in (("setup", top_setup), ("hold", top_hold)):
                rows_of_group = [found[(placement, group, check)] for placement in PLACEMENTS]
                if any(row["verdict"] == "no pins" for row in rows_of_group):
                    raise Unreadable(f"the shares report of {mode} gives the pins {group} no {check} budget")
                timed = [row["top"] for row in rows_of_group if "top" in row]
                worst.append(ps(min(timed)) if timed else "held")
            cells.append(" / ".join(worst))
            rows.append(cells)
        lines += ["", f"Pin groups in {mode} mode. Slack is given as setup at {SETUP_CORNER} / hold at {HOLD_CORNER},"
                  f" in ps. The slice's own worst slack in this mode is {own_worst_setup['max']:+.1f} / {own_worst_hold['min']:+.1f} ps."
                  f" The port delays are the budgets as the slice's sign-off reads them, -max at {SETUP_CORNER} and -min at"
                  f" {HOLD_CORNER}. The top side is the slack of the top's part of the path against the complement of the"
                  " budget, the worst of the four placements; the flat slack is the sum of the slice side's and the top side's."
                  " A pin group with no timed path shows none, or held where the top holds it constant.", ""]
        lines += table(["Pin group", "Layer", "Edge", "Port delay max / min (ps)", "Slice side (ps)", "Slice sign-off"]
                       + [f"Flat, {name}" for name in PLACEMENTS] + ["Top side, worst placement"], rows)
    hidden = []
    untimed = []
    for mode in MODES:
        for corner in args.corners:
            for (placement, group, check), (flat, verdict) in boundary(args.flat / f"flat_{mode}_{corner}_boundary.rpt").items():
                item = f"{mode} {corner}, {placement} {literal(group)} {check}"
                if verdict == "FAILS FLAT, PASSES BUDGET":
                    hidden.append(f"{item}: {ps(flat)} ps")
                elif verdict.startswith("NO FLAT PATH"):
                    untimed.append(item)
    lines += [""]
    if hidden:
        lines += ["Boundary paths that fail flat timing while passing the slice's budget:", ""]
        lines += [f"* {item}" for item in hidden]
    else:
        corners = " or ".join(filter(None, (", ".join(args.corners[:-1]), args.corners[-1])))
        lines += [f"No boundary path fails flat timing while passing the slice's budget, in either mode at {corners}."]
    if untimed:
        lines += ["", "Pin groups that the slice's sign-off times and flat timing finds no path through:", ""]
        lines += [f"* {item}" for item in untimed]
    return lines, hidden + untimed


def port_document(args, script):
    lines = [f".. generated by {script} from the signed-off constraints and timing reports of the top;"
             " edit the script, not this file", ""]
    for mode in MODES:
        delays, clocks, _ = constraints(args.top_signoff / "timing" / mode / SETUP_CORNER / "effective.sdc")
        setup, worst_setup = port_slacks(args.top_signoff / "timing" / mode / SETUP_CORNER / "sta.tsv")
        hold, worst_hold = port_slacks(args.top_signoff / "timing" / mode / HOLD_CORNER / "sta.tsv")
        buses = {}
        for port, delay in delays.items():
            key = (re.sub(r"\[\d+\]$", "", port), delay["direction"], delay["clock"], delay["max"], delay["min"])
            buses.setdefault(key, []).append(port)
        rows = []
        for (bus, direction, clock, high, low), ports in sorted(buses.items()):
            name = bus + ("[*]" if len(ports) > 1 or ports[0] != bus else "")
            setups = [setup[(port, "max")] for port in ports if (port, "max") in setup]
            holds = [hold[(port, "min")] for port in ports if (port, "min") in hold]
            rows.append([literal(name), "in" if direction == "input" else "out", literal(clock),
                         f"{high:.0f} / {low:.0f}", ps(min(setups)) if setups else "-", ps(min(holds)) if holds else "-"])
        lines += [f"Ports in {mode} mode. The top's worst slack in this mode is {worst_setup['max']:+.1f} ps setup at"
                  f" {SETUP_CORNER} and {worst_hold['min']:+.1f} ps hold at {HOLD_CORNER}.", ""]
        lines += table(["Ports", "Dir", "Clock", "Budget max / min (ps)", f"Setup slack {SETUP_CORNER} (ps)",
                        f"Hold slack {HOLD_CORNER} (ps)"], rows)
        lines += [""]
    lines += ["A dash marks ports for which sign-off lists no slack of their own. They are held constant in the"
              " mode, have no hold check (the resets), or start no endpoint's worst path, and then meet at least"
              " the worst slack of the mode."]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--slice-signoff", type=Path, required=True)
    parser.add_argument("--top-signoff", type=Path, required=True)
    parser.add_argument("--flat", type=Path, required=True)
    parser.add_argument("--slice-table", type=Path, required=True)
    parser.add_argument("--port-table", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", choices=("SS", "TT", "FF"), default=["SS", "TT", "FF"])
    args = parser.parse_args()
    script = "scripts/budget_table.py"
    try:
        slice_lines, hidden = slice_document(args, script)
        port_lines = port_document(args, script)
    except (Unreadable, KeyError, ValueError) as error:
        print(f"budget_table: FAIL: {error}")
        return 1
    for path, lines in ((args.slice_table, slice_lines), (args.port_table, port_lines)):
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(lines) + "\n")
    if hidden:
        print(f"budget_table: FAIL: {len(hidden)} boundary paths fail flat timing while passing the slice's budget or go untimed")
        return 1
    print(f"budget_table: wrote {args.slice_table} and {args.port_table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
