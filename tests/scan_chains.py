#!/usr/bin/env python3
import argparse
import re
import sys

DIRECTIONS = ("input", "output", "inout")
TYPES = ("wire", "reg", "logic", "signed", "supply0", "supply1", "tri")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.assigns = []
        self.instances = []
        self.parameters = {}


def evaluate(words, parameters):
    text = " ".join(str(parameters.get(word, word)) for word in words)
    if not re.fullmatch(r"[\d\s+*/()-]+", text):
        raise ValueError(f"cannot evaluate {text}")
    return int(eval(text.replace("/", "//")))


def read_range(words, position, parameters=None):
    if words[position] != "[":
        return None, position
    end = words.index("]", position)
    inside = words[position + 1:end]
    if ":" in inside:
        colon = inside.index(":")
        bits = (evaluate(inside[:colon], parameters or {}), evaluate(inside[colon + 1:], parameters or {}))
    else:
        index = evaluate(inside, parameters or {})
        bits = (index, index)
    return bits, end + 1


def parse_declaration(module, words, position, direction):
    position += 1
    while words[position] in TYPES:
        position += 1
    bits, position = read_range(words, position, module.parameters)
    while True:
        name = words[position]
        if direction:
            module.ports[name] = direction
        module.widths[name] = bits
        position += 1
        if words[position] != ",":
            return position
        if words[position + 1] in DIRECTIONS:
            return position + 1
        position += 1


def parse_expression(words, position):
    if words[position] == "{":
        parts = []
        position += 1
        while True:
            part, position = parse_expression(words, position)
            parts.append(part)
            if words[position] == "}":
                return ("concat", parts), position + 1
            position += 1
    word = words[position]
    if "'" in word:
        return ("const", word), position + 1
    if words[position + 1] == "[":
        bits, after = read_range(words, position + 1)
        return ("select", word, bits), after
    return ("name", word), position + 1


def parse_file(path, modules):
    words = tokens(open(path).read())
    position = 0
    while position < len(words):
        word = words[position]
        if word == "primitive":
            position = words.index("endprimitive", position) + 1
            continue
        if word != "module":
            position += 1
            continue
        module = Module(words[position + 1])
        modules[module.name] = module
        position += 2
        depth = 0
        while True:
            word = words[position]
            if word == "endmodule":
                position += 1
                break
            if word in DIRECTIONS:
                position = parse_declaration(module, words, position, word)
                continue
            if word in ("wire", "reg", "logic"):
                position = parse_declaration(module, words, position, None)
                continue
            if word in ("parameter", "localparam"):
                end = words.index(";", position)
                if words[position + 2] == "=":
                    module.parameters[words[position + 1]] = evaluate(words[position + 3:end], module.parameters)
                position = end + 1
                continue
            if word == "specify":
                position = words.index("endspecify", position) + 1
                continue
            if word == "assign":
                target, position = parse_expression(words, position + 1)
                source, position = parse_expression(words, position + 1)
                module.assigns.append((target, source))
                continue
            if depth == 0 and word == "(" and words[position - 1] == module.name:
                depth = 1
                position += 1
                continue
            if depth == 1:
                if word == ")":
                    depth = 0
                position += 1
                continue
            if re.match(r"[A-Za-z_\\]", word) and position + 2 < len(words) and words[position + 2] == "(" \
                    and words[position + 3] == ".":
                cell = word
                name = words[position + 1]
                position += 3
                pins = {}
                while words[position] == ".":
                    pin = words[position + 1]
                    expression, position = parse_expression(words, position + 3) \
                        if words[position + 3] != ")" else (None, position + 3)
                    pins[pin] = expression
                    position += 1
                    if words[position] == ",":
                        position += 1
                module.instances.append((cell, name.lstrip("\\"), pins))
                position += 2
                continue
            position += 1


def bits_of(module, expression):
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits_of(module, part)]
    if kind == "const":
        width, value = expression[1].split("'")
        return ["const"] * int(width)
    if kind == "select":
        msb, lsb = expression[2]
        step = -1 if msb >= lsb else 1
        return [f"{expression[1]}[{index}]" for index in range(msb, lsb + step, step)]
    name = expression[1]
    bits = module.widths.get(name)
    if bits is None:
        return [name]
    msb, lsb = bits
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def port_bit(module, name, index):
    return f"{name}[{index}]" if module.widths.get(name) else name


class Level:
    def __init__(self, modules, name):
        self.modules = modules
        self.module = modules[name]
        self.drivers = {}
        module = self.module
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in bits_of(module, ("name", port)):
                    self.drivers.setdefault(bit, []).append(("port", bit))
        for target, source in module.assigns:
            for left, right in zip(bits_of(module, target), bits_of(module, source)):
                self.drivers.setdefault(left, []).append(("assign", right))
        self.instances = {}
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            definition = modules.get(cell)
            if definition is None:
                continue
            for pin, expression in pins.items():
                if expression is None or definition.ports.get(pin) != "output":
                    continue
                bits = bits_of(module, expression)
                for offset, bit in enumerate(bits):
                    pin_bit = f"{pin}[{len(bits) - 1 - offset}]" if definition.widths.get(pin) else pin
                    self.drivers.setdefault(bit, []).append(("pin", name, pin_bit))

    def pin_net(self, name, pin, index=None):
        cell, pins = self.instances[name]
        bits = bits_of(self.module, pins[pin]) if pins.get(pin) is not None else []
        if index is None:
            return bits[0] if bits else None
        return bits[len(bits) - 1 - index] if index < len(bits) else None


def flop_count(modules, name, memo):
    if name in memo:
        return memo[name]
    total = 0
    for cell, _, _ in modules[name].instances:
        if cell.startswith("SDF"):
            total += 1
        elif cell in modules and modules[cell].instances:
            total += flop_count(modules, cell, memo)
    memo[name] = total
    return total


def clock_root(level, net, memo):
    """Port behind a clock net, through buffers, inverters and clock gates."""
    start = net
    seen = set()
    while net not in memo:
        if net is None or net in seen:
            memo[start] = "none"
            return "none"
        seen.add(net)
        drivers = level.drivers.get(net, [])
        if len(drivers) != 1:
            memo[start] = f"{len(drivers)} drivers at {net}"
            return memo[start]
        driver = drivers[0]
        if driver[0] == "port":
            memo[start] = driver[1]
            return driver[1]
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, instance, pin = driver
        cell, _ = level.instances[instance]
        if re.match(r"(BUF|HB|INV|CKINV)", cell) and pin == "Y":
            net = level.pin_net(instance, "A")
        elif cell.startswith("ICG") and pin == "GCLK":
            net = level.pin_net(instance, "CLK")
        else:
            memo[start] = f"{cell} {instance}"
            return memo[start]
    memo[start] = memo[net]
    return memo[start]


def trace(modules, name, chains, memo):
    """Walk each scan_out back to its scan_in."""
    if name in memo:
        return memo[name]
    level = Level(modules, name)
    clocks_memo = {}
    results = []
    for chain in range(chains):
        net = port_bit(level.module, "scan_out", chain)
        result = {"length": 0, "parity": 0, "source": None, "problem": None, "clocks": set(), "partitions": []}
        visited = set()

        def broken(message):
            result["problem"] = result["problem"] or message

        while True:
            if net is None:
                broken("open scan input")
                break
            if net in visited:
                broken(f"loop at net {net}")
                break
            visited.add(net)
            drivers = level.drivers.get(net, [])
            if len(drivers) != 1:
                what = ", ".join(d[1] if d[0] != "pin" else f"{d[1]}/{d[2]}" for d in drivers) or "nothing"
                broken(f"net {net} has {len(drivers)} drivers ({what})")
                # go on past a tie cell so that the length behind it is still known
                drivers = [d for d in drivers if d[0] != "pin" or not level.instances[d[1]][0].startswith("TIE")]
                if len(drivers) != 1:
                    break
            driver = drivers[0]
            if driver[0] == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]", driver[1])
                if match:
                    result["source"] = int(match.group(1))
                else:
                    broken(f"reaches input port {driver[1]}")
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin = driver
            cell, _ = level.instances[instance]
            if re.match(r"(BUF|HB)", cell) and pin == "Y":
                net = level.pin_net(instance, "A")
            elif re.match(r"(INV|CKINV)", cell) and pin == "Y":
                result["parity"] ^= 1
                net = level.pin_net(instance, "A")
            elif cell.startswith("SDF") and pin == "QN":
                result["length"] += 1
                result["parity"] ^= 1
                result["clocks"].add(clock_root(level, level.pin_net(instance, "CLK"), clocks_memo))
                net = level.pin_net(instance, "SI")
            elif modules[cell].instances and re.fullmatch(r"scan_out\[\d+\]", pin):
                index = int(pin[9:-1])
                inner = trace(modules, cell, len(bits_of(modules[cell], ("name", "scan_out"))), memo)[index]
                result["length"] += inner["length"]
                result["parity"] ^= inner["parity"]
                result["partitions"].append((instance, index))
                for port in inner["clocks"]:
                    outer = level.pin_net(instance, port) if port in modules[cell].ports else None
                    result["clocks"].add(clock_root(level, outer, clocks_memo) if outer else f"{instance}/{port}")
                if inner["problem"]:
                    broken(f"{instance} chain {index}: {inner['problem']}")
                    break
                net = level.pin_net(instance, "scan_in", inner["source"])
            else:
                broken(f"reaches {cell} {instance} pin {pin}")
                break
        if result["source"] is not None and result["source"] != chain:
            broken(f"starts at scan_in[{result['source']}]")
        if len(result["clocks"]) > 1:
            broken("mixes clocks " + " ".join(sorted(result["clocks"])))
        results.append(result)
    memo[name] = results
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", action="append", default=[], help="CHAIN:PORT, the clock of a chain")
    parser.add_argument("--through", action="append", default=[], help="INSTANCE:FIRST, partition chains from FIRST on")
    parser.add_argument("--length", action="append", default=[], help="CHAIN:FLOPS, the expected length of a chain")
    parser.add_argument("--include", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.files:
        parse_file(path, modules)
    if arguments.top not in modules:
        print(f"no module {arguments.top} in the netlist")
        return 1
    missing = sorted({cell for module in modules.values() for cell, _, _ in module.instances} - set(modules))
    if missing:
        print("cells without a model: " + " ".join(missing))
        return 1

    # expected clock and partition of each chain
    clocks = dict(item.split(":") for item in arguments.clock)
    lengths = {int(chain): int(flops) for chain, flops in (item.split(":") for item in arguments.length)}
    if any(chain >= arguments.chains for chain in lengths):
        print(f"an expected length names a chain beyond {arguments.chains - 1}")
        return 1
    cells = {name: cell for cell, name, _ in modules[arguments.top].instances}
    partitions = {}
    for item in arguments.through:
        instance, first = item.split(":")
        if cells.get(instance) not in modules:
            print(f"no partition instance {instance}")
            return 1
        for index in range(len(bits_of(modules[cells[instance]], ("name", "scan_out")))):
            partitions[int(first) + index] = [(instance, index)]

    results = trace(modules, arguments.top, arguments.chains, {})
    flops = flop_count(modules, arguments.top, {})
    failed = False
    for chain, result in enumerate(results):
        expected_clock = clocks.get(str(chain))
        if expected_clock and result["clocks"] != {expected_clock}:
            result["problem"] = result["problem"] or f"clock {expected_clock} expected"
        if arguments.through and result["partitions"] != partitions.get(chain, []):
            expected = " ".join(f"{name} chain {index}" for name, index in partitions.get(chain, [])) or "none"
            result["problem"] = result["problem"] or f"through {expected} expected"
        if result["length"] == 0:
            result["problem"] = result["problem"] or "no flop"
        if chain in lengths and result["length"] != lengths[chain]:
            result["problem"] = result["problem"] or f"{lengths[chain]} flops expected"
        through = "".join(f", through {name} chain {index}" for name, index in result["partitions"])
        clock = " ".join(sorted(result["clocks"])) or "none"
        state = f"broken, {result['problem']}" if result["problem"] else "traced"
        print(f"netlist chain {chain:2d}: {result['length']:5d} flops, "
              f"{'inverting' if result['parity'] else 'non-inverting'}, clock {clock}{through}, {state}")
        failed |= result["problem"] is not None
    chained = sum(result["length"] for result in results if result["problem"] is None)
    print(f"netlist scan flops: {flops}, on intact chains: {chained}")
    if chained != flops:
        print(f"netlist: {flops - chained} scan flops are on no intact chain")
        failed = True

    # bench parameters and the device under test
    top = modules[arguments.top]
    longest = max(result["length"] for result in results)
    connections = []
    for port, direction in top.ports.items():
        width = top.widths.get(port)
        size = abs(width[0] - width[1]) + 1 if width else 1
        if port in ("clk", "apb_clk"):
            value = "clk"
        elif port in ("scan_en", "test_mode", "rst_n", "apb_rst_n"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = f"{size}'d0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    with open(arguments.include, "w") as include:
        include.write(f"localparam int CHAINS = {arguments.chains};\n")
        include.write(f"localparam int LONGEST = {longest};\n")
        include.write("function automatic int netlist_length(int chain);\n  case (chain)\n")
        for chain, result in enumerate(results):
            include.write(f"    {chain}: return {-1 if result['problem'] else result['length']};\n")
        include.write("    default: return -1;\n  endcase\nendfunction\n")
        include.write("function automatic bit netlist_parity(int chain);\n  case (chain)\n")
        for chain, result in enumerate(results):
            include.write(f"    {chain}: return {result['parity']};\n")
        include.write("    default: return 0;\n  endcase\nendfunction\n")
    with open(arguments.instance, "w") as instance:
        instance.write(f"  {arguments.top} dut (\n" + ",\n".join(connections) + "\n  );\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
