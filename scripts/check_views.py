#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db

CORNERS = ("slow", "typical", "fast")
SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
TOLERANCE_PS = 2.0
misses = []


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


def lines(path):
    if not path.is_file():
        miss(f"{path}: missing")
        return []
    return path.read_text().splitlines()


def bits(name, high, low):
    if high is None:
        return [name]
    step = 1 if int(high) >= int(low) else -1
    return [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]


NUMBER = r"-?[0-9.]+"
LEF_STATEMENTS = re.compile(
    rf"\s*$|\s*RECT\s+(MASK\s+\d+\s+)?({NUMBER}\s+){{4}};\s*$|\s*LAYER\s+\S+\s*;\s*$"
    rf"|\s*SIZE\s+{NUMBER}\s+BY\s+{NUMBER}\s*;\s*$|\s*ORIGIN\s+{NUMBER}\s+{NUMBER}\s*;\s*$"
    r"|\s*(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE|FOREIGN|CLASS|SYMMETRY|SITE|DIRECTION|USE|SHAPE)\s.*;\s*$"
    r"|\s*(UNITS|MACRO|PIN|END|PORT|OBS)\b.*$")


def read_lef(path, level):
    pins, supplies, layers = {}, {}, {}
    size, origin, pin, in_macro = None, (0.0, 0.0), None, False
    for number, line in enumerate(lines(path), 1):
        if not LEF_STATEMENTS.match(line):
            miss(f"{path}:{number}: unparsed line: {line.strip()}")
            continue
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == level
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "DIRECTION" and pin:
            pins[pin] = words[1].lower()
        elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
            supplies[pin] = words[1].lower()
        elif words[0] == "LAYER" and pin:
            layers.setdefault(pin, set()).add(words[1])
    for supply in supplies:
        pins.pop(supply)
    if size is None:
        miss(f"{path}: no SIZE for {level}")
    return pins, supplies, layers, size, origin


LIBERTY_LINE = re.compile(
    r"\s*$|\s*/\*.*\*/\s*$|\s*\}\s*$"
    r"|\s*(?P<group>\w+)\s*\((?P<arguments>.*)\)\s*\{\s*$"
    r"|\s*(?P<attribute>\w+)\s*:\s*(?P<value>.+?)\s*;?\s*$"
    r"|\s*(?P<complex>\w+)\s*\((?P<values>.*)\)\s*;\s*$")


def read_liberty(path):
    pins, tree, types, supplies = {}, {}, {}, {}
    stack, bus_direction, timing_type = [], {}, None
    text = "\n".join(lines(path)).replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        match = LIBERTY_LINE.fullmatch(line)
        if not match:
            miss(f"{path}:{number}: unparsed line: {line.strip()}")
            continue
        if line.strip() == "}":
            if not stack:
                miss(f"{path}:{number}: unbalanced braces")
                continue
            stack.pop()
            continue
        if match["group"]:
            name = match["arguments"].strip().strip('"')
            stack.append((match["group"], name))
            if match["group"] == "timing":
                timing_type = None
            continue
        groups = [group for group, _ in stack]
        names = dict(stack)
        if match["attribute"]:
            attribute, value = match["attribute"], match["value"].strip('"')
            if groups and groups[-1] == "type" and attribute in ("bit_from", "bit_to"):
                types.setdefault(names["type"], {})[attribute] = value
            elif attribute == "bus_type" and groups[-1] == "bus":
                bus_direction.setdefault(names["bus"], {})["type"] = value
            elif attribute == "direction" and groups[-1] == "pin":
                pins[names["pin"]] = value
            elif attribute == "direction" and groups[-1] == "bus":
                bus_direction.setdefault(names["bus"], {})["direction"] = value
            elif attribute == "pg_type" and groups[-1] == "pg_pin":
                supplies[names["pg_pin"]] = value.replace("primary_", "")
            elif attribute == "timing_type" and groups[-1] == "timing":
                timing_type = value
        elif match["complex"] == "values" and timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            pin = names.get("pin")
            side = timing_type.split("_")[0]
            for value in match["values"].strip('"').split(","):
                tree.setdefault(pin, {}).setdefault(side, []).append(float(value))
    if stack:
        miss(f"{path}: unbalanced braces")
    # a bus without pins of its own gives each bit its direction
    for bus, fields in bus_direction.items():
        span = types.get(fields.get("type"), {})
        for bit in bits(bus, span.get("bit_from"), span.get("bit_to")):
            if not any(pin == bit or pin.startswith(bus + "[") for pin in pins):
                pins[bit] = fields.get("direction")
    ranges = {}
    for pin, sides in tree.items():
        if sides.keys() != {"min", "max"}:
            miss(f"{path}: {pin} has a clock tree path on one side only")
            continue
        ranges[pin] = (min(sides["min"]), max(sides["max"]))
    return pins, supplies, ranges


PORT_NAME = re.compile(r"\s*(\S+?)\s*(,|\);)\s*$")
PORT_DECLARATION = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;\s*$")


def read_netlist(path, level, parts):
    ports, names, instances = {}, [], {}
    state, module = "outside", None
    for number, line in enumerate(lines(path), 1):
        header = re.match(r"\s*module\s+(\S+)\s*\((.*)$", line)
        if header:
            module = header[1]
            if module in parts:
                miss(f"{path}:{number}: defines {module}, which is a level of its own")
            if module == level:
                state = "header"
                line = header[2]
                if not line.strip():
                    continue
        if state == "header":
            match = PORT_NAME.match(line)
            if not match:
                miss(f"{path}:{number}: unparsed line: {line.strip()}")
                continue
            names.append(match[1])
            if match[2] == ");":
                state = "declarations"
        elif state == "declarations":
            match = PORT_DECLARATION.match(line)
            if match:
                for bit in bits(match[4], match[2], match[3]):
                    ports[bit] = match[1]
                if match[4] not in names:
                    miss(f"{path}:{number}: {match[4]} is declared but not in the port list")
            elif re.match(r"\s*(input|output|inout)\b", line):
                miss(f"{path}:{number}: unparsed line: {line.strip()}")
            elif line.strip():
                state = "body"
        if state in ("body", "declarations") and module == level:
            instance = re.match(r"\s*(\S+)\s+(\S+)\s*\(", line)
            if instance and instance[1] in parts:
                instances.setdefault(instance[1], []).append(instance[2])
        if re.match(r"\s*endmodule\b", line):
            state, module = "outside", None
    undeclared = set(names) - {re.sub(r"\[\d+\]$", "", port) for port in ports}
    if undeclared:
        miss(f"{path}: ports without a declaration: {sorted(undeclared)[:5]}")
    if not ports:
        miss(f"{path}: no module {level} with ports")
    return ports, instances


def read_gds(path, level):
    if not path.is_file():
        miss(f"{path}: missing")
        return None
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        miss(f"{path}: top cells {tops}, not {level}")
        return None
    return layout


# shapes by layer, instances and outline of a cell, without descending
def signature(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return None
    counts = {}
    for index in layout.layer_indexes():
        if cell.shapes(index).size():
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = cell.shapes(index).size()
    return counts, cell.child_instances(), str(cell.dbbox())


def compare(level, name, pins, reference, reference_name):
    if pins.keys() != reference.keys():
        only = sorted(set(pins) - set(reference))[:5]
        absent = sorted(set(reference) - set(pins))[:5]
        miss(f"{level}: {name} against {reference_name}: only in {name} {only}, only in {reference_name} {absent}")
    differing = [pin for pin in pins.keys() & reference.keys() if pins[pin] != reference[pin]]
    if differing:
        pin = sorted(differing)[0]
        miss(f"{level}: {len(differing)} directions differ between {name} and {reference_name}, "
             f"such as {pin} ({pins[pin]}, {reference[pin]})")


def arrivals(path):
    means = {}
    for number, line in enumerate(lines(path), 1):
        words = line.split()
        if len(words) != 2 or not re.fullmatch(r"-?[0-9.eE+-]+", words[1]):
            miss(f"{path}:{number}: unparsed line: {line.strip()}")
            continue
        means[words[0]] = float(words[1])
    return means


def flow_libraries(build, level, corner):
    settings = {}
    for line in lines(build / level / "flow.env"):
        match = re.fullmatch(r'(\w+)="(.*)"', line)
        if match:
            settings[match[1]] = match[2].split()
    if f"{corner.upper()}_LIBS" not in settings:
        miss(f"{build / level / 'flow.env'}: no {corner.upper()}_LIBS")
    return settings.get(f"{corner.upper()}_LIBS", []) + settings.get("MACRO_LIBS", [])


# An SDC is read in a plain sta session on the delivered views alone: the
# kit's Liberty, with the hand-off Liberty of every partition in place of the
# flow's, the hand-off netlist and the hand-off SPEF of the corner.
def read_back(sdc, views, build, level, parts, corner):
    found = []
    for number, line in enumerate(lines(sdc), 1):
        if line.split()[:1] == ["source"]:
            found.append(f"{sdc}:{number}: sources {line.split()[1]}, which the reader does not have")
    libraries = [path for path in flow_libraries(build, level, corner)
                 if not any(re.fullmatch(rf"{part}_{corner}(_budget_max|_budget)?\.lib", Path(path).name)
                            for part in parts)]
    # a part that the level's flow reads at all must be read by exactly one view, which the hand-off view replaces
    for part in parts:
        named = [path for path in flow_libraries(build, level, corner) if Path(path).name.startswith(f"{part}_")]
        replaced = [path for path in named if re.fullmatch(rf"{part}_{corner}(_budget_max|_budget)?\.lib", Path(path).name)]
        if named and len(replaced) != 1:
            found.append(f"{build / level / 'flow.env'}: {len(replaced)} of the views of {part} that it names at {corner}"
                         f" ({' '.join(Path(path).name for path in named)}) would be replaced by the hand-off view, not 1")
    libraries += [str(views / part / f"{part}_{corner}.lib") for part in parts]
    environment = {"CHECK_LEVEL": level, "CHECK_LIBS": " ".join(libraries), "CHECK_SDC": str(sdc),
                   "CHECK_NETLIST": str(views / level / f"{level}.v"),
                   "CHECK_SPEF": str(views / level / f"{level}_{corner}.spef")}
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(Path(__file__).with_name("check_sdc.tcl"))],
                         env={**os.environ, **environment}, capture_output=True, text=True)
    log = run.stdout + run.stderr
    if run.returncode:
        found.append(f"{sdc}: sta stopped with code {run.returncode}")
    for line in log.splitlines():
        if line.startswith("read error") or line.startswith("Error") or re.search(r"\.sdc line \d+", line):
            found.append(f"{sdc}: {line.strip()}")
    figures = {}
    for key, pattern in (("unconstrained", r"^unconstrained endpoints (\d+)$"),
                         ("setup", r"^worst slack max (-?[0-9.]+)$"), ("hold", r"^worst slack min (-?[0-9.]+)$")):
        match = re.search(pattern, log, re.MULTILINE)
        if match:
            figures[key] = float(match[1])
        else:
            found.append(f"{sdc}: no {key} figure in the read-back")
    if figures.get("unconstrained"):
        found.append(f"{sdc}: {int(figures['unconstrained'])} unconstrained endpoints")
    return found, figures


def signoff_figures(folder):
    path = folder / "report.json"
    if not path.is_file():
        miss(f"{path}: missing")
        return {}
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError, TypeError) as error:
        miss(f"{path}: unparsed ({error!r})")
        return {}
    if not isinstance(figures, dict):
        miss(f"{path}: unparsed figures")
        return {}
    return figures


# The hand-off views stand in for the ones that sign-off timed the level
# with, so each read-back is held to sign-off's own worst slack of the same
# mode and corner. A difference beyond the tolerance means that one of the
# two models is wrong, whichever side is the kinder.
def compare_signoff(level, mode, corner, figures, own, folder):
    words = []
    for side in ("setup", "hold"):
        key = f"{side}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
        value = own.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            miss(f"{level} {mode} {corner}: no sign-off figure {key} in {folder / 'report.json'}")
            continue
        signed = 1000.0 * value
        words.append(f"sign-off {side} {signed:.2f} ps")
        if side not in figures:
            continue
        difference = round(figures[side] - signed, 2)
        if difference > TOLERANCE_PS:
            miss(f"{level} {mode} {corner}: read-back {side} slack {figures[side]:.2f} ps is kinder than "
                 f"sign-off's {signed:.2f} ps by {difference:.2f} ps (tolerance {TOLERANCE_PS:.0f} ps)")
        elif difference < -TOLERANCE_PS:
            miss(f"{level} {mode} {corner}: read-back {side} slack {figures[side]:.2f} ps is below "
                 f"sign-off's {signed:.2f} ps by {-difference:.2f} ps (tolerance {TOLERANCE_PS:.0f} ps)")
    return words


def read_back_all(views, build, levels, signoff):
    jobs = {}
    with ThreadPoolExecutor(max_workers=2) as pool:
        for level in levels:
            parts = [other for other in levels if other != level]
            for mode in MODES:
                for corner in CORNERS:
                    sdc = views / level / f"{level}.{mode}.{corner}.sdc"
                    jobs[(level, mode, corner)] = pool.submit(read_back, sdc, views, build, level, parts, corner)
    owns = {}
    for level in levels:
        if level in signoff:
            owns[level] = signoff_figures(signoff[level])
        else:
            miss(f"{level}: no sign-off folder to hold its read-back to")
    for (level, mode, corner), job in jobs.items():
        found, figures = job.result()
        for text in found:
            miss(text)
        words = []
        if level in owns:
            words = compare_signoff(level, mode, corner, figures, owns[level], signoff[level])
        read = [f"worst {side} slack {figures[side]:.2f} ps" for side in ("setup", "hold") if side in figures]
        print(f"timing {level} {mode} {corner}: " + ", ".join(read + words))


def main():
    if sys.argv[1] == "--sdc":
        sdc, views, build, level, corner = Path(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4]), sys.argv[5], sys.argv[6]
        parts = [other for other in sys.argv[7:] if other != level]
        found, figures = read_back(sdc, views, build, level, parts, corner)
        for text in found:
            miss(text)
        print(f"{sdc}: {figures}")
        sys.exit(1 if misses else 0)

    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("build", type=Path)
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--signoff", nargs=2, action="append", default=[], metavar=("LEVEL", "FOLDER"),
                        help="the sign-off output folder of a level")
    arguments = parser.parse_args()
    views, build, levels = arguments.views, arguments.build, arguments.levels
    signoff = {level: Path(folder) for level, folder in arguments.signoff}
    for level in sorted(set(signoff) - set(levels)):
        miss(f"--signoff {level}: not a level of the views")
    read_back_all(views, build, levels, signoff)
    for level in levels:
        folder = views / level
        parts = [other for other in levels if other != level]
        names = [f"{level}_{corner}.spef" for corner in CORNERS]
        names += [f"{level}.{mode}.{corner}.sdc" for mode in MODES for corner in CORNERS]
        for name in names:
            if not (folder / name).is_file() or not (folder / name).stat().st_size:
                miss(f"{folder / name}: missing or empty")

        lef_pins, supplies, layers, size, origin = read_lef(folder / f"{level}.lef", level)
        netlist_ports, instances = read_netlist(folder / f"{level}.v", level, parts)
        compare(level, "LEF", lef_pins, netlist_ports, "netlist")
        if sorted(supplies.values()) != ["ground", "power"]:
            miss(f"{level}: LEF supply pins {supplies}")
        print(f"{level}: {len(lef_pins)} signal pins; supply pins "
              + ", ".join(f"{pin} on {' '.join(sorted(layers.get(pin, [])))}" for pin in sorted(supplies)))

        for corner in CORNERS:
            liberty_pins, liberty_supplies, tree = read_liberty(folder / f"{level}_{corner}.lib")
            compare(level, f"Liberty {corner}", liberty_pins, netlist_ports, "netlist")
            compare(level, f"Liberty {corner} supplies", liberty_supplies, supplies, "LEF supplies")
            for clock, mean in arrivals(build / level / "reports" / f"handoff_arrival_{corner}.txt").items():
                if clock not in tree:
                    miss(f"{level} {corner}: no clock tree path at pin {clock}")
                    continue
                low, high = tree[clock]
                verdict = "equal" if abs(low - mean) <= 0.01 and abs(high - mean) <= 0.01 else "DIFFERENT"
                print(f"{level} {corner} {clock}: view insertion {low:.2f} to {high:.2f} ps, "
                      f"registers' mean arrival {mean:.2f} ps ({verdict})")
                if verdict == "DIFFERENT":
                    miss(f"{level} {corner}: the view's insertion delay at {clock} is not the registers' mean clock arrival")

        layout = read_gds(folder / f"{level}.gds", level)
        if layout is None or size is None:
            continue
        bbox = layout.cell(level).dbbox()
        outline = (origin[0], origin[1], origin[0] + size[0], origin[1] + size[1])
        layout_box = (bbox.left, bbox.bottom, bbox.right, bbox.top)
        if any(abs(a - b) > 1e-3 for a, b in zip(outline, layout_box)):
            miss(f"{level}: LEF outline {outline} and GDS top cell {layout_box} differ")
        else:
            print(f"{level}: LEF outline and GDS top cell {layout_box}")
        for part in parts:
            placed = sum(1 for instance in layout.cell(level).each_inst() if instance.cell.name == part)
            if not placed and not instances.get(part):
                continue
            print(f"{level}: {part} placed {placed} times in the GDS, "
                  f"instantiated {len(instances.get(part, []))} times in the netlist")
            if placed != len(instances.get(part, [])):
                miss(f"{level}: {part} placements in the GDS and netlist differ")
            own = read_gds(views / part / f"{part}.gds", part)
            if own is None or signature(layout, part) != signature(own, part):
                miss(f"{level}: the {part} in its GDS is not the one of {part}.gds")
            else:
                print(f"{level}: the {part} in its GDS matches {part}.gds")

    if misses:
        print(f"views: {len(misses)} misses")
        sys.exit(1)
    print("views: LEF, Liberty, netlist and GDS agree, and every SDC reads back on them")


if __name__ == "__main__":
    main()
