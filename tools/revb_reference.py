#!/usr/bin/env python3
# ============================================================================
# revb_reference.py : references of revision B's equivalence proofs
# ============================================================================
"""Edit the gatesyn references of revision B's proofs, and judge a report."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

MACRO = re.compile(r"^(\s*)(fakeram\w*)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
CLOCK_PIN = re.compile(r"\.clk\(\s*[^()]*?\s*\)")
HEADER = re.compile(r"^(module\s+(\S+?)\s*\()(.*?)\);", re.M | re.S)
FLOP = re.compile(r"^(\s*)\\(\$_DFF[A-Z_]*_)\s+(\S+)\s+(/\*.*?\*/\s*)?\((.*?)\);", re.M | re.S)
STORED = re.compile(r"\.Q\(\s*(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?\s*\)")
WIRE = re.compile(r"^\s*wire\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
WORD_REGISTER = re.compile(r"^\s*\\\$(?:a|s|al)?dffe?\w*\s+#\(.*?\)\s*(\S+)\s*\((.*?)\);", re.M | re.S)
GATE = re.compile(r"^\s*ICG\w*\s", re.M)
CUT_INPUT = "sram_clock_cut"


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return f"\\{name} "


# ----------------------------------------------------------------------------
# Gate cells
# ----------------------------------------------------------------------------
# The word cells are read as Yosys's own cells and mapped without any
# optimization, so that only cells without load go: the clock gates of a cut,
# and a flop that nothing reads, which the golden then holds alone. An x that
# the mapping of a part-select writes becomes 0: the golden's x stays free, so
# the proof fails if such a value can reach a compare point.
def stored_bits(text):
    """The bits that the word registers of a reference store."""
    widths = {}
    for match in WIRE.finditer(text):
        name = match.group(3).lstrip("\\")
        widths[name] = (int(match.group(1)), int(match.group(2))) if match.group(1) else None
    bits = set()
    for match in WORD_REGISTER.finditer(text):
        stored = re.search(r"\.Q\(\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?\s*\)", match.group(2))
        if not stored:
            sys.exit(f"revb_reference: register {match.group(1)} stores no named word")
        name = stored.group(1).lstrip("\\")
        if stored.group(2):
            high, low = int(stored.group(2)), int(stored.group(3) or stored.group(2))
        elif widths.get(name):
            high, low = widths[name]
        else:
            bits.add(name)
            continue
        bits.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
    return bits


def lower(options):
    script = "\n".join(
        [f"read_liberty -lib {library}" for library in options.lib]
        + [
            f"read_verilog {options.boxes}",
            f"read_verilog -icells {options.reference}",
            f"hierarchy -top {options.top}",
            "techmap",
            "setundef -zero",
            "opt_clean",
            f"write_verilog -noexpr -noattr {options.output}.gates",
        ]
    )
    with tempfile.NamedTemporaryFile("w", suffix=".ys", delete=False) as stream:
        stream.write(script + "\n")
        path = stream.name
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        result = subprocess.run(["yosys", "-q", "-l", f"{options.output}.log", "-s", path],
                                env=environment, capture_output=True, text=True)
    finally:
        os.unlink(path)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit(f"revb_reference: the mapping of {options.reference} failed")

    with open(f"{options.output}.gates") as stream:
        text = stream.read()
    os.unlink(f"{options.output}.gates")

    # Registers pair by name, as in a synthesized netlist: bit, then the cell type
    count, names = 0, []

    def rename(match):
        nonlocal count
        indent, kind, _, _, body = match.groups()
        stored = STORED.search(body)
        if not stored:
            sys.exit(f"revb_reference: a {kind} cell stores no named bit")
        count += 1
        bit = stored.group(1).lstrip("\\") + (stored.group(2) or "")
        names.append(bit)
        return f"{indent}\\{kind} {escaped(bit + kind)}({body});"

    text = FLOP.sub(rename, text)
    with open(options.reference) as stream:
        source = stream.read()
    gates_before = len(GATE.findall(source))
    gates_after = len(GATE.findall(text))
    dropped = sorted(stored_bits(source) - set(names))
    if re.search(r"1'hx|'bx", text):
        sys.exit("revb_reference: the mapped copy still holds an x")
    with open(options.output, "w") as stream:
        stream.write(text)
    print(f"revb_reference: {options.reference} mapped to gate cells, {count} flops named by their bits, "
          f"{gates_before - gates_after} of {gates_before} clock gates dropped without load")
    for bit in dropped:
        print(f"revb_reference: flop {bit} dropped without load")
    return 0


# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
def cut(options):
    with open(options.reference) as stream:
        text = stream.read()

    macros = []

    def move(match):
        indent, kind, name, body = match.groups()
        macros.append(name.lstrip("\\"))
        if options.keep_clocks:
            return match.group(0)
        body, found = CLOCK_PIN.subn(f".clk({CUT_INPUT})", body)
        if found != 1:
            sys.exit(f"revb_reference: {name} has {found} clk connections")
        return f"{indent}{kind} {name} ({body});"

    text = MACRO.sub(move, text)
    if len(macros) != options.expect:
        sys.exit(f"revb_reference: {len(macros)} SRAM macros found in {options.reference}, not {options.expect}")

    # New ports: the cut input, and an output for each probed register bit
    ports, declarations, reads = [], [], []
    if not options.keep_clocks:
        ports.append(CUT_INPUT)
        declarations.append(f"  input {CUT_INPUT};")
    for index, bit in enumerate(options.probe):
        word = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        if not word or not re.search(r"wire\s+\[\d+:\d+\]\s*" + re.escape(escaped(word.group(1))), text):
            sys.exit(f"revb_reference: {bit} is no bit of a word of {options.reference}")
        ports.append(f"register_probe_{index}")
        declarations.append(f"  output register_probe_{index};")
        reads.append(f"  assign register_probe_{index} = {escaped(word.group(1))}[{word.group(2)}];\n")
    header = HEADER.search(text)
    if not header or header.group(2) != options.top:
        sys.exit(f"revb_reference: {options.reference} does not begin with module {options.top}")
    text = (text[:header.start()] + header.group(1) + "".join(f"{port}, " for port in ports)
            + f"{header.group(3)});\n" + "\n".join(declarations) + text[header.end():])
    end = text.index("endmodule", header.end())
    text = text[:end] + "".join(reads) + text[end:]
    with open(options.output, "w") as stream:
        stream.write(text)
    if not options.keep_clocks:
        print(f"revb_reference: the clk pins of {len(macros)} SRAM macros moved to the input {CUT_INPUT}")
    for index, bit in enumerate(options.probe):
        print(f"revb_reference: {bit} read by the output register_probe_{index}")
    return 0


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def golden_names(path):
    """Register cell of a word reference to the name of the word it stores."""
    with open(path) as stream:
        text = stream.read()
    widths = {match.group(3).lstrip("\\"): match.group(1) is not None for match in WIRE.finditer(text)}
    names = {}
    for match in WORD_REGISTER.finditer(text):
        stored = re.search(r"\.Q\(\s*(\\\S+|[A-Za-z_][\w$]*)\s*\)", match.group(2))
        if stored:
            name = stored.group(1).lstrip("\\")
            names[match.group(1).lstrip("\\")] = (name, widths.get(name, False))
    return names


def register_point(point, names):
    """u_x.y[3]$_DFF_P_:data, or a golden cell's _123_[3]:data, as u_x.y[3]:data."""
    point = re.sub(r"\$_[A-Z_]+_:", ":", point)
    cell = re.match(r"(_\d+_)\[(\d+)\](:.*)$", point)
    if cell and cell.group(1) in names:
        name, vector = names[cell.group(1)]
        return f"{name}[{cell.group(2)}]{cell.group(3)}" if vector else f"{name}{cell.group(3)}"
    return point


def load(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        print(f"revb_reference: no report: {error}")
        return None


def points(options):
    report = load(options.report)
    if report is None:
        return 1

    diagnosis = report.get("diagnosis") or {}
    failing = [point["candidate"] for point in diagnosis.get("failing", [])]
    found = diagnosis.get("failing_found", len(failing))
    undecided = diagnosis.get("undecided", 0)
    wall = (report.get("resources") or {}).get("wall_s")
    took = f" in {wall:.1f} s" if isinstance(wall, (int, float)) else ""
    print(f"verdict {report.get('verdict')} (exit {report.get('exit_code')}){took}: {report.get('why')}")
    print(f"  {found} failing points, {undecided} undecided")
    for point in failing:
        print(f"  failing {point}")
    unmatched = diagnosis.get("unmatched", [])
    if unmatched:
        shown = ", ".join(f"{register.get('register')} ({register.get('cause')})" for register in unmatched[:3])
        print(f"  {len(unmatched)} registers without partner, such as {shown}")

    expected = set(options.expect)
    if options.expect_file:
        with open(options.expect_file) as stream:
            expected.update(line.strip() for line in stream if line.strip())
    if report.get("exit_code") != 1:
        print("revb_reference: the case must end NOT-EQUIVALENT on exit 1")
        return 1

    # The sweep compares every point under the pairs of names, so it lists
    # all that differ, where the verdict's diagnosis may stop at the first.
    if options.sweep:
        sweep = load(options.sweep)
        if sweep is None:
            return 1
        names = golden_names(options.golden) if options.golden else {}
        left = [item for reason in sweep.get("reasons", []) if reason.get("code") == "points-left"
                for item in reason.get("objects", [])]
        failing = [register_point(item.split(" ", 1)[1], names) for item in left if item.startswith("differs ")]
        undecided = len(left) - len(failing)
        found = len(failing)
        print(f"  sweep of every point: {found} differ, {undecided} not decided")
        for point in failing:
            print(f"  differs {point}")

    failing = [register_point(point, {}) for point in failing]
    expected = {register_point(point, {}) for point in expected}
    if found != len(failing) or (undecided and not options.undecided) or set(failing) != expected:
        missing = sorted(expected - set(failing))
        extra = sorted(set(failing) - expected)
        print(f"revb_reference: expected exactly {len(expected)} points, "
              f"{len(missing)} of them missing ({' '.join(missing[:4])}), "
              f"{len(extra)} others failing ({' '.join(extra[:4])})")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("lower", help="a copy in Yosys's gate cells, flops named by their bits")
    command.add_argument("--top", required=True)
    command.add_argument("--boxes", required=True)
    command.add_argument("--lib", action="append", default=[])
    command.add_argument("reference")
    command.add_argument("output")

    command = commands.add_parser("cut", help="SRAM clk pins on a new input, outputs for unread bits")
    command.add_argument("--top", required=True)
    command.add_argument("--expect", type=int, required=True, help="number of SRAM macros")
    command.add_argument("--keep-clocks", action="store_true", help="leave the clk pins as they are")
    command.add_argument("--probe", action="append", default=[], help="register bit that an output reads")
    command.add_argument("reference")
    command.add_argument("output")

    command = commands.add_parser("points", help="exit 1 unless exactly the given points fail")
    command.add_argument("--expect", nargs="*", default=[], help="failing point")
    command.add_argument("--expect-file", help="failing points, one a line")
    command.add_argument("--undecided", action="store_true", help="other points may stay undecided")
    command.add_argument("--sweep", help="report of the same job with search: points")
    command.add_argument("--golden", help="word reference that names the golden's register cells")
    command.add_argument("report")

    options = parser.parse_args()
    return {"lower": lower, "cut": cut, "points": points}[options.command](options)


if __name__ == "__main__":
    sys.exit(main())
