#!/usr/bin/env python3
# ============================================================================
# cell_models.py : simulation wrappers for LVT and SLVT cells
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL|SRAM))\s+\\?\S+\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z0-9_]+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def kit_models(folder):
    """Ports and directions of every RVT module in the kit's model files."""
    models = {}
    for path in sorted(Path(folder).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(folder) / "empty.v"]:
        text = path.read_text(errors="replace")
        for match in MODULE.finditer(text):
            name, ports, body = match.group(1), match.group(2) or "", match.group(3)
            directions = {}
            for kind, names in DECLARATION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = kind
            order = [port.strip() for port in ports.split(",") if port.strip()]
            models.setdefault(name, [(port, directions.get(port, "input")) for port in order])
    return models


def main():
    parser = argparse.ArgumentParser(description="simulation wrappers for LVT and SLVT cells")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    models = kit_models(options.kit)
    if not models:
        sys.exit(f"cell models: no RVT model found in {options.kit}")

    # Each wrapper only instantiates the RVT model of the same cell, so nothing
    # of the kit's files is copied.
    used = set()
    for netlist in options.netlists:
        used.update(CELL.findall(Path(netlist).read_text()))

    lines = ["// written by checks/cell_models.py from the kit's RVT models", ""]
    missing = []
    for name in sorted(used):
        base, flavour = name.rsplit("_", 1)
        reference = f"{base}_R"
        if reference not in models:
            missing.append(name)
            continue
        if flavour == "R":
            continue
        ports = models[reference]
        lines.append(f"module {name} ({', '.join(port for port, _ in ports)});")
        for port, kind in ports:
            lines.append(f"  {kind} {port};")
        if ports:
            connections = ", ".join(f".{port}({port})" for port, _ in ports)
            lines.append(f"  {reference} rvt ({connections});")
        lines.append("endmodule")
        lines.append("")

    if missing:
        sys.exit("cell models: no kit model for " + ", ".join(missing))

    Path(options.output).write_text("\n".join(lines))
    print(f"cell models: {len(used)} cells in use, wrappers for "
          f"{sum(1 for name in used if not name.endswith('_R'))} of other flavours")


if __name__ == "__main__":
    main()
