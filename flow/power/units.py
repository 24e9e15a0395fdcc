#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import pathlib
import re
import sys

RUNS = ("workload", "two_cluster", "idle")
MASKS = {"workload": 0xFF, "two_cluster": 0x03, "idle": 0xFF}
TILES = 8
CLOCK_GHZ = 0.8

# register groups by unit, first match wins
TOP_UNITS = [
    (r"^u_input_stage\.", "input stage"),
    (r"^u_steering\.s1_ready|^u_crossbar\.s2_ready", "scoreboard look-ups"),
    (r"^u_steering\.s1_uop", "S1 micro-op register"),
    (r"^u_steering\.|^block_enable", "steering"),
    (r"^u_crossbar\.s2_payload_north", "crossbar north strip"),
    (r"^u_crossbar\.s2_payload_south", "crossbar south strip"),
    (r"^u_crossbar\.", "crossbar spine"),
    (r"^u_credits\.", "credits"),
    (r"^u_control|^u_reset_sync|^tile_rst_n", "control"),
]
TILE_UNITS = [
    (r"^write_port\.port_gate", "clock"),
    (r"^write_port\.", "write ports"),
    (r"^alloc\.", "allocation"),
    (r"^queue\.slot\.uop", "entry write"),
    (r"^queue\.slot\.entry_gate", "clock"),
    (r"^queue\.slot\.ready|^history\.|^result_", "wakeup compare"),
    (r"^queue\.slot\.valid|^select\.|^credit_return", "select"),
    (r"^drain\.drain_gate", "clock"),
    (r"^drain|^grant_q", "read"),
    (r"^tile_enable|^history_enable|^warm|^tile_gate|^history_gate", "clock"),
]


def read_directions(lib_dir):
    directions = {}
    for path in glob.glob(f"{lib_dir}/asap7sc7p5t_*_TT_nldm_*.lib*"):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text))
        for number, cell in enumerate(cells):
            end = cells[number + 1].start() if number + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            directions[cell.group(1)] = dict(
                (pin, direction) for pin, direction in
                re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body))
    return directions


def net_list(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    nets = []
    for part in re.findall(r"\\\S+\s|[^,\s]+", text + " "):
        part = part.strip().lstrip("\\")
        if part and not re.match(r"^\d+'", part):
            nets.append(part)
    return nets


def read_module(path, name):
    text = pathlib.Path(path).read_text()
    start = re.search(rf"^module\s+{name}\s*\(", text, re.M).start()
    body = text[start:text.index("endmodule", start)]
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for port in (name.strip() for name in names.split(",")):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{port}[{index}]"] = kind
            ports[port] = kind
    instances = []
    for cell, name, body_text in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);\s*$", body, re.M | re.S):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net_list(nets) for pin, nets in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", body_text)}
        instances.append((cell, name.strip().lstrip("\\"), pins))
    return ports, instances


def group_of(name):
    return re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "", name))


def unit_of(table, name):
    group = group_of(name)
    for pattern, unit in table:
        if re.search(pattern, group):
            return unit
    return "other"


def is_register(cell):
    return re.match(r"^(DFF|SDF|DHL|DLL)", cell) is not None


def bit_pins(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - bit}]", net) for bit, net in enumerate(nets)]


# the share of every leaf cell's power that goes to each unit
def charge(path, module, directions, table, port_unit, macro_unit, macro_ports, clock_ports):
    ports, instances = read_module(path, module)
    drivers = {}
    loads = collections.defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        for pin, nets in pins.items():
            for bit_pin, net in bit_pins(pin, nets):
                if cell in directions:
                    direction = directions[cell].get(pin, "input")
                else:
                    direction = macro_ports.get(bit_pin, "input")
                if direction == "output":
                    drivers[net] = index
                else:
                    loads[net].append((index, pin))

    def outputs(index):
        cell, name, pins = instances[index]
        return [net for pin, nets in pins.items() if directions[cell].get(pin) == "output" for net in nets]

    def inputs(index):
        cell, name, pins = instances[index]
        return [net for pin, nets in pins.items() if directions[cell].get(pin) == "input" for net in nets]

    # the clock network: buffers, inverters, muxes and gates from the clock ports to the registers
    clock = set()
    frontier = list(clock_ports)
    seen = set(frontier)
    while frontier:
        for index, pin in loads.get(frontier.pop(), []):
            cell = instances[index][0]
            if cell not in directions or is_register(cell) or (cell.startswith("ICG") and pin != "CLK"):
                continue
            clock.add(index)
            for net in outputs(index):
                if net not in seen:
                    seen.add(net)
                    frontier.append(net)

    # logic goes to the units whose register inputs, macro pins or output ports it reaches
    sinks = collections.defaultdict(set)
    for index, (cell, name, pins) in enumerate(instances):
        if cell not in directions:
            for pin, nets in pins.items():
                for bit_pin, net in bit_pins(pin, nets):
                    if macro_ports.get(bit_pin) != "output":
                        sinks[macro_unit(name, pin)].add(net)
        elif is_register(cell) or cell.startswith("ICG"):
            for pin, nets in pins.items():
                if directions[cell].get(pin) != "input" or pin == "CLK":
                    continue
                unit = "scan" if pin in ("SI", "SE") else "clock" if cell.startswith("ICG") else unit_of(table, name)
                sinks[unit].update(nets)
    for port, kind in ports.items():
        if kind == "output":
            sinks[port_unit(port)].add(port)

    reached = collections.defaultdict(set)
    for unit, nets in sinks.items():
        frontier = list(nets)
        seen = set(frontier)
        while frontier:
            index = drivers.get(frontier.pop())
            if index is None or index in clock or unit in reached[index]:
                continue
            cell = instances[index][0]
            if cell not in directions or is_register(cell) or cell.startswith("ICG"):
                continue
            reached[index].add(unit)
            for net in inputs(index):
                if net not in seen:
                    seen.add(net)
                    frontier.append(net)

    shares = {}
    for index, (cell, name, pins) in enumerate(instances):
        if cell not in directions:
            continue
        if index in clock or cell.startswith("ICG"):
            shares[name] = {"clock": 1.0}
        elif is_register(cell):
            shares[name] = {unit_of(table, name): 1.0}
        elif reached[index]:
            shares[name] = {unit: 1.0 / len(reached[index]) for unit in reached[index]}
        else:
            shares[name] = {"other": 1.0}
    return shares


def top_port_unit(port):
    if re.match(r"c\d_drain", port):
        return "cluster ports"
    if port.startswith("rename_ready"):
        return "input stage"
    if port.startswith("scan"):
        return "scan"
    return "control"


def tile_port_unit(port):
    if port.startswith("drain"):
        return "read"
    if port.startswith("credit_return"):
        return "select"
    if port.startswith("scan"):
        return "scan"
    return "clock"


def tile_pin_unit(name, pin):
    tile = int(re.search(r"g_tile\[(\d+)\]", name).group(1))
    if pin == "wr_payload":
        return "crossbar north strip" if tile < TILES // 2 else "crossbar south strip"
    if pin in ("wr_wakeup", "wr_ready", "wr_valid"):
        return "crossbar spine"
    if pin.startswith("result"):
        return "cluster ports"
    if pin in ("scan_en", "test_mode", "scan_in"):
        return "scan"
    return "control"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--lib", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lib)
    tile_ports, _ = read_module(args.build / "netlist" / "dq_tile.v", "dq_tile")
    shares = {
        "top": charge(args.build / "netlist" / "moosomin_dq.v", "moosomin_dq", directions, TOP_UNITS,
                      top_port_unit, tile_pin_unit, tile_ports, ["clk", "hclk"]),
        "tile": charge(args.build / "netlist" / "dq_tile.v", "dq_tile", directions, TILE_UNITS,
                       tile_port_unit, None, {}, ["clk"]),
    }

    # mW by run, part (top, busy tile mean, disabled tile mean) and unit
    power = collections.defaultdict(float)
    rate = {}
    for run in RUNS:
        check = (args.build / run / "check.log").read_text()
        accepted = re.search(r"(\d+) accepted in (\d+) cycles", check)
        rate[run] = int(accepted.group(1)) / int(accepted.group(2)) if accepted else 0.0
        busy = [k for k in range(TILES) if MASKS[run] >> k & 1]
        for line in open(args.build / run / "instances.txt"):
            name, cell, internal, switching, leakage = line.split()
            name = name.replace("\\", "")
            match = re.match(r"^g_tile\[(\d+)\]\.u_tile/(.*)$", name)
            if match:
                tile = int(match.group(1))
                part = "busy tile" if tile in busy else "disabled tile"
                weight = 1.0 / (len(busy) if tile in busy else TILES - len(busy))
                share = shares["tile"].get(match.group(2), {"other": 1.0})
            else:
                part, weight = "top", 1.0
                share = shares["top"].get(name, {"other": 1.0})
            for unit, fraction in share.items():
                power[(run, part, unit)] += (float(internal) + float(switching)) * fraction * weight * 1e3
            power[(run, part, "leakage")] += float(leakage) * weight * 1e3

    lines = ["micro-ops a cycle: " + ", ".join(f"{run} {rate[run]:.3f}" for run in RUNS), ""]
    lines.append(f"{'top unit':24s} {'workload':>9s} {'two_cl':>9s} {'idle':>9s} {'pJ work':>8s} {'pJ two':>8s}")
    units = sorted({unit for run, part, unit in power if part == "top"})
    for unit in units:
        full, two, idle = (power[(run, "top", unit)] for run in RUNS)
        lines.append(f"{unit:24s} {full:9.3f} {two:9.3f} {idle:9.3f} "
                     f"{(full - idle) / (rate['workload'] * CLOCK_GHZ):8.3f} "
                     f"{(two - idle) / (rate['two_cluster'] * CLOCK_GHZ):8.3f}")
    total = [sum(power[(run, "top", unit)] for unit in units) for run in RUNS]
    lines.append(f"{'top total':24s} {total[0]:9.3f} {total[1]:9.3f} {total[2]:9.3f}")

    # a busy tile takes an eighth of the full rate in workload and half of it in two_cluster
    low = rate["workload"] / TILES
    high = rate["two_cluster"] / 2
    lines += ["", f"{'tile unit':24s} {'busy work':>9s} {'busy two':>9s} {'disabled':>9s} {'idle':>9s} "
                  f"{'pJ':>8s} {'fixed':>8s}"]
    units = sorted({unit for run, part, unit in power if part != "top"})
    columns = (("workload", "busy tile"), ("two_cluster", "busy tile"), ("two_cluster", "disabled tile"),
               ("idle", "busy tile"))
    for unit in units + ["total"]:
        members = units if unit == "total" else [unit]
        values = [sum(power[(run, part, member)] for member in members) for run, part in columns]
        slope = (values[1] - values[0]) / (high - low)
        fixed = values[0] - slope * low
        lines.append(f"{unit:24s} " + " ".join(f"{value:9.4f}" for value in values) +
                     f" {slope / CLOCK_GHZ:8.3f} {fixed:8.4f}")

    text = "\n".join(lines) + "\n"
    args.output.write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
