#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CLASSES = ("clock", "register", "combinational", "leakage")
MASKS = {"workload": 0xFF, "two_cluster": 0x03, "idle": 0xFF}
TILES = 8


def read_parts(path):
    parts = {}
    lines = path.read_text().split("\n")
    for line in lines[1:]:
        if line.strip():
            name, *values = line.split()
            parts[name] = dict(zip(CLASSES, (float(value) * 1e3 for value in values[:len(CLASSES)])))
    return parts


def mean(rows):
    if not rows:
        return None
    return {key: sum(row[key] for row in rows) / len(rows) for key in CLASSES}


def total(row):
    return sum(row.values()) if row else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--package", type=pathlib.Path, default=pathlib.Path("rtl/dq_pkg.sv"))
    parser.add_argument("--targets", action="store_true", help="fail when a power target is missed")
    args = parser.parse_args()

    failures = []
    figures = {}

    # the bench sizes its model from the package, the tile netlist may be older
    package = re.search(r"ENTRIES\s*=\s*(\d+)", args.package.read_text())
    tile = (args.build / "netlist" / "dq_tile.v").read_text()
    entries = len(set(re.findall(r"queue\[(\d+)\]\.slot\.entry_gate", tile)))
    if not package or entries != int(package.group(1)):
        failures.append(f"tile netlist has {entries} entries, {args.package} another size")

    lines = []
    for run, mask in MASKS.items():
        folder = args.build / run
        check = folder / "check.log"
        if not check.exists() or "BENCH PASS" not in check.read_text():
            failures.append(f"{run}: gate-level bench did not pass ({check})")
        annotation = folder / "annotation.rpt"
        counts = dict(re.findall(r"^(saif|unannotated)\s+(\d+)$", annotation.read_text(), re.M)) \
            if annotation.exists() else {}
        if int(counts.get("saif", 0)) == 0 or int(counts.get("unannotated", 1)) != 0:
            failures.append(f"{run}: activity annotation incomplete ({annotation})")
        if not (folder / "parts.txt").exists():
            failures.append(f"{run}: no power by part ({folder / 'sta.log'})")
            continue
        parts = read_parts(folder / "parts.txt")
        tiles = [parts[f"tile{k}"] for k in range(TILES)]
        whole = {key: sum(row[key] for row in parts.values()) for key in CLASSES}
        enabled = mean([tiles[k] for k in range(TILES) if mask >> k & 1])
        disabled = mean([tiles[k] for k in range(TILES) if not mask >> k & 1])
        figures[run] = {"total": total(whole), "disabled": total(disabled)}
        for label, row in (("whole", whole), ("top", parts["top"]),
                           ("enabled tile", enabled), ("disabled tile", disabled)):
            if row is None:
                continue
            cells = " ".join(f"{row[key]:14.4f}" for key in CLASSES)
            lines.append(f"{run:12s} {label:14s} {total(row):10.4f} {cells}")

    report = [f"{'run':12s} {'part':14s} {'total mW':>10s} " + " ".join(f"{key:>14s}" for key in CLASSES)]
    report += lines
    if len(figures) == len(MASKS):
        full = figures["workload"]["total"]
        two = figures["two_cluster"]["total"]
        idle = figures["idle"]["total"]
        disabled = figures["two_cluster"]["disabled"]
        busy = (full - two) / 6 + disabled
        rate = full - 8 * busy
        budget = 0.20 - 8 * disabled / full
        report += [
            "",
            f"P_full {full:.4f} mW, P_two {two:.4f} mW, P_idle {idle:.4f} mW",
            f"I {disabled:.4f} mW, F {busy:.4f} mW, R {rate:.4f} mW",
            f"P_idle / P_full {idle / full:.3f}, limit 0.18, {'met' if idle <= 0.18 * full else 'missed'}",
            f"P_two / P_full {two / full:.3f}, limit 0.40, {'met' if two <= 0.40 * full else 'missed'}",
            f"R / P_full {rate / full:.3f}, limit 0.20 - 8 I / P_full = {budget:.3f}, "
            f"{'met' if rate / full <= budget else 'missed'}",
        ]
    elif not failures:
        failures.append("not every workload has a figure")
    if args.targets and len(figures) == len(MASKS):
        if idle > 0.18 * full:
            failures.append(f"idle power {idle / full:.3f} of full load, limit 0.18")
        if two > 0.40 * full:
            failures.append(f"two-cluster power {two / full:.3f} of full load, limit 0.40")
    report += [f"FAIL {failure}" for failure in failures]
    text = "\n".join(report) + "\n"
    args.output.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
