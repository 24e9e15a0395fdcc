import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[\w$']+|\S")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def bits(module, tokens):
    """Net bits of a connection, most significant first."""
    result = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
        elif token.startswith("\\"):
            result.append(token[1:])
            index += 1
        elif tokens[index + 1: index + 2] == ["["]:
            result.append(f"{token}[{tokens[index + 2]}]")
            index += 4
        elif token in module.ranges:
            high, low = module.ranges[token]
            step = -1 if high >= low else 1
            result += [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            index += 1
        else:
            result.append(token)
            index += 1
    return result


def read_netlist(path, modules):
    text = re.sub(r"//.*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    module = None
    for statement in " ".join(TOKEN.findall(text)).split(" ; "):
        tokens = statement.split()
        while tokens and tokens[0] == "endmodule":
            tokens = tokens[1:]
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword == "module":
            module = modules.setdefault(tokens[1], Module(tokens[1]))
        elif keyword in ("input", "output", "inout", "wire"):
            names = tokens[1:]
            span = None
            if names[0] == "[":
                span = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in (name.lstrip("\\") for name in names if name != ","):
                if span:
                    module.ranges[name] = span
                if keyword != "wire":
                    module.direction[name] = keyword
                    module.ports.append(name)
        elif keyword == "assign":
            split = tokens.index("=")
            module.assigns.append((bits(module, tokens[1:split]), bits(module, tokens[split + 1:])))
        else:
            pins = {}
            for match in re.finditer(r"\. (\S+) \((.*?)\)(?= ,| \)$)", " ".join(tokens[2:])):
                pins[match.group(1).lstrip("\\")] = bits(module, match.group(2).split())
            module.instances.append((tokens[0], tokens[1].lstrip("\\"), pins))


def port_bits(module, port):
    if port not in module.ranges:
        return [port]
    high, low = module.ranges[port]
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


def drivers(module, modules):
    """Net bit to (cell, instance, output pin bit, pin bits of the instance)."""
    driven = {}
    for cell, name, pins in module.instances:
        flat = {}
        for pin, nets in pins.items():
            if cell in modules:
                flat.update(zip(port_bits(modules[cell], pin), nets))
            else:
                flat[pin] = nets[0] if nets else None
        for pin, net in flat.items():
            base = pin.split("[")[0]
            is_output = modules[cell].direction.get(base) == "output" if cell in modules else pin in OUTPUT_PINS
            if is_output and net:
                driven[net] = (cell, name, pin, flat)
    for left, right in module.assigns:
        for net, source in zip(left, right):
            driven[net] = ("assign", "assign", None, {"A": source})
    return driven


FIRST_STAGE = re.compile(r"^(.*_sync\.stage\[0\])\[0\](.*)$")


def trace(module, modules, net, cache, sequence):
    """Walks from net back to an input port, returns (port bit, flops, inversions)."""
    driven = cache.setdefault(module.name, drivers(module, modules))
    flops = inversions = 0
    for _ in range(len(module.instances) + len(module.assigns) + 2):
        if module.direction.get(net.split("[")[0]) == "input":
            return net, flops, inversions
        if net not in driven:
            raise RuntimeError(f"{module.name}: net {net} has no driver")
        cell, name, pin, flat = driven[net]
        if cell.startswith("SDFH") and pin == "QN":
            sequence.append(name)
            net = flat.get("SI")
            flops += 1
            inversions += 1
        elif cell.startswith(("BUF", "HB")) or cell == "assign":
            net = flat.get("A")
        elif cell.startswith("INV"):
            net = flat.get("A")
            inversions += 1
        elif cell in modules:
            inner = []
            port, inner_flops, inner_inversions = trace(modules[cell], modules, pin, cache, inner)
            sequence += [f"{name}.{flop}" for flop in inner]
            net = flat.get(port)
            flops += inner_flops
            inversions += inner_inversions
        else:
            raise RuntimeError(f"{module.name}: chain passes {cell} {name} pin {pin}")
        if not net:
            raise RuntimeError(f"{module.name}: {cell} {name} has its chain input open")
    raise RuntimeError(f"{module.name}: chain through {net} does not end")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--synchronizers", type=int, default=0)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        read_netlist(path, modules)
    top = modules[args.top]

    # chain table
    cache = {}
    high, low = top.ranges["scan_out"]
    lengths = []
    inverted = []
    pairs = 0
    for chain in range(abs(high - low) + 1):
        sequence = []
        start, flops, inversions = trace(top, modules, f"scan_out[{chain}]", cache, sequence)
        if start != f"scan_in[{chain}]":
            raise RuntimeError(f"scan_out[{chain}] traces back to {start}")

        # a synchronizer's first stage must feed its own second stage and no other scan input
        for index, flop in enumerate(sequence):
            match = FIRST_STAGE.match(flop)
            if not match:
                continue
            second = f"{match.group(1)}[1]{match.group(2)}"
            following = sequence[index - 1] if index else f"scan_out[{chain}]"
            if following != second:
                raise RuntimeError(f"chain {chain}: synchronizer first stage {flop} feeds {following}, not {second}")
            pairs += 1
        lengths.append(str(flops))
        inverted.append(str(inversions % 2))
        print(f"{args.top} chain {chain}: {flops} flops, {inversions} inversions")

    if pairs < args.synchronizers:
        raise RuntimeError(f"{pairs} synchronizer pairs found in the chains, expected {args.synchronizers}")

    # design under test, every other input held low
    connections = {"clk": "clk", "test_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    tie = "'0"
    pins = [f".{port}({connections.get(port, tie)})" for port in top.ports
            if port in connections or top.direction[port] == "input"]
    lines = [f"`define CHAINS {len(lengths)}",
             f"`define CHAIN_LENGTHS '{{{', '.join(lengths)}}}",
             f"`define CHAIN_INVERTED '{{{', '.join(inverted)}}}",
             f"`define DESIGN {args.top} dut ({', '.join(pins)})"]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (RuntimeError, KeyError, OSError) as error:
        sys.exit(f"scan chain trace failed: {error}")
