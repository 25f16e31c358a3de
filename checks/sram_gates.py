#!/usr/bin/env python3
# ============================================================================
# sram_gates.py : SRAM clock gates of a routed netlist
# ============================================================================
"""Check the clock gate of every SRAM macro of a routed netlist."""

import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
BIT = re.compile(r"\s*\[\s*(\d+)\s*\]")
PINLESS = re.compile(r"^\s*[A-Za-z_]\w*\s+\S+\s*\(\s*\);\s*$", re.M)


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def blocks(text, keyword):
    """(name, body) of each group KEYWORD (name) { ... } at the top of text."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth, index = 1, match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]
        position = index


def top_level(body):
    """The body without its nested groups."""
    out, depth = [], 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            out.append(character)
    return "".join(out)


def read_liberty(paths):
    """Pins of every cell: direction, function and clock gate role."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as stream:
            text = stream.read()
        for cell, body in blocks(text, "cell"):
            own = top_level(body)
            pins = {}
            for kind in ("pin", "bus"):
                for pin, pin_body in blocks(body, kind):
                    attributes = top_level(pin_body)
                    direction = re.search(r"direction\s*:\s*(\w+)", attributes)
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
                    role = re.search(r"(clock_gate_\w+_pin)\s*:\s*true", attributes)
                    pins[pin] = {
                        "direction": direction.group(1) if direction else "input",
                        "function": function.group(1).replace(" ", "") if function else None,
                        "role": role.group(1) if role else None,
                    }
            cells[cell] = {"pins": pins, "gate": "clock_gating_integrated_cell" in own}
    return cells


def pass_parity(cell):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["pins"][outputs[0]]["function"]
    if function in (inputs[0], f"({inputs[0]})"):
        return 0
    if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'", f"{inputs[0]}'"):
        return 1
    return None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_list(expression):
    """The nets of a connection, as (key, text) pairs, constants left out."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts, depth, current = [], 0, ""
        for character in expression[1:-1]:
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            if character == "," and depth == 0:
                parts.append(current)
                current = ""
            else:
                current += character
        parts.append(current)
        return [net for part in parts for net in net_list(part)]
    if not expression or expression[0].isdigit() or expression[0] == "'":
        return []
    name = NAME.match(expression)
    if not name:
        raise CheckError(f"connection {expression!r} is not read")
    text = name.group(0)
    bit = BIT.match(expression, name.end())
    key = text.lstrip("\\").strip()
    if bit:
        key += f"[{bit.group(1)}]"
        text = f"{text} [{bit.group(1)}]" if text.startswith("\\") else f"{text}[{bit.group(1)}]"
    elif text.startswith("\\"):
        text += " "
    return [(key, text)]


def read_netlist(path, top):
    """Ports and instances of module TOP of a flat netlist."""
    text = strip_comments(Path(path).read_text())
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        raise CheckError(f"{path} holds no module {top}")
    body = module.group(1)
    ports, instances, texts = {}, [], {}
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)", statement, re.S)
        if declaration:
            for name in declaration.group(4).split(","):
                name = name.strip().lstrip("\\").strip()
                if declaration.group(2) is None:
                    ports[name] = declaration.group(1)
                else:
                    high, low = int(declaration.group(2)), int(declaration.group(3))
                    for index in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{index}]"] = declaration.group(1)
            continue
        if statement.startswith(("wire", "assign", "(", ")")) or not statement:
            if statement.startswith("assign"):
                raise CheckError(f"{path} holds an assign statement, which this check does not follow")
            continue
        instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            continue
        cell, name, connections = instance.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            nets = net_list(expression)
            pins[pin] = nets
            for key, net_text in nets:
                texts.setdefault(key, net_text)
        instances.append({"cell": cell, "name": name.lstrip("\\").strip(), "pins": pins})
    return ports, instances, texts


class Design:
    def __init__(self, ports, instances, cells):
        self.ports = ports
        self.instances = instances
        self.drivers = {}
        self.loads = {}
        for instance in instances:
            cell = cells.get(instance["cell"])
            for pin, nets in instance["pins"].items():
                direction = cell["pins"].get(pin, {}).get("direction") if cell else None
                for key, _ in nets:
                    if direction == "output":
                        self.drivers.setdefault(key, []).append((instance, pin))
                    else:
                        self.loads.setdefault(key, []).append((instance, pin))
        self.cells = cells

    def single(self, instance, pin):
        nets = instance["pins"].get(pin, [])
        if len(nets) != 1:
            raise CheckError(f"{instance['name']}/{pin} is not connected to one net")
        return nets[0][0]

    def trace(self, net, stop):
        """Follow NET back through buffers and inverters.

        Returns (kind, what, parity, path): kind is 'port', 'stop' (an
        instance for which STOP is true, with its pin) or 'other'."""
        parity, path, seen = 0, [], set()
        while True:
            if net in seen:
                return "other", f"a loop at {net}", parity, path
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if not drivers:
                if self.ports.get(net) == "input":
                    return "port", net, parity, path
                return "other", f"net {net} without driver", parity, path
            if len(drivers) > 1:
                return "other", f"net {net} with {len(drivers)} drivers", parity, path
            instance, pin = drivers[0]
            if stop(instance, pin):
                return "stop", (instance, pin), parity, path
            cell = self.cells.get(instance["cell"])
            step = pass_parity(cell) if cell else None
            if step is None:
                return "other", f"{instance['name']} ({instance['cell']}) pin {pin}", parity, path
            parity ^= step
            path.append(instance["name"])
            inputs = [name for name, data in cell["pins"].items() if data["direction"] == "input"]
            net = self.single(instance, inputs[0])


def gate_pin(cell, role):
    for pin, data in cell["pins"].items():
        if data["role"] == role:
            return pin
    raise CheckError(f"the clock gate cell has no {role}")


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
def check_structure(design, options):
    """The gate of each macro, or a list of faults."""
    macros = [instance for instance in design.instances if instance["cell"] in options.macro]
    faults, gates, users = [], {}, {}

    def is_gate(instance, pin):
        cell = design.cells.get(instance["cell"])
        return bool(cell and cell["gate"])

    for macro in sorted(macros, key=lambda instance: instance["name"]):
        name = macro["name"]
        try:
            kind, what, parity, path = design.trace(design.single(macro, options.clock_pin), is_gate)
        except CheckError as error:
            faults.append(f"{name}: {error}")
            continue
        if kind == "port":
            faults.append(f"{name}: clk reaches the port {what} with no clock gate (ungated net)")
            continue
        if kind == "other":
            faults.append(f"{name}: clk reaches {what}, not a clock gate")
            continue
        gate, pin = what
        cell = design.cells[gate["cell"]]
        if pin != gate_pin(cell, "clock_gate_out_pin") or parity:
            faults.append(f"{name}: clk reaches {gate['name']}/{pin} through an odd number of inverters")
            continue
        users.setdefault(gate["name"], []).append(name)

        clock_kind, clock_what, clock_parity, _ = design.trace(
            design.single(gate, gate_pin(cell, "clock_gate_clock_pin")), is_gate)
        if clock_kind == "stop":
            faults.append(f"{name}: the CLK of {gate['name']} comes from the gate {clock_what[0]['name']}, "
                          f"not from the clock tree")
        elif clock_kind != "port" or clock_what != options.clock_port or clock_parity:
            faults.append(f"{name}: the CLK of {gate['name']} reaches {clock_what}, not the port {options.clock_port}")

        test_kind, test_what, test_parity, _ = design.trace(
            design.single(gate, gate_pin(cell, "clock_gate_test_pin")), lambda *_: False)
        if test_kind != "port" or test_what != options.test_port or test_parity:
            faults.append(f"{name}: the SE of {gate['name']} reaches {test_what}, not the port {options.test_port}")
        gates[name] = (macro, gate, len(path))

    for gate, served in sorted(users.items()):
        if len(served) > 1:
            faults.append(f"{gate} gates {len(served)} macros ({', '.join(served)}), not one")
    return macros, gates, faults


# ----------------------------------------------------------------------------
# Enables
# ----------------------------------------------------------------------------
# Each miter output is 1 exactly where the macro is enabled and its gate is
# closed. A proof that it stays 0 with every flop, gate and macro output free
# covers every state, reachable or not.
def check_enables(design, gates, texts, options):
    miters = []
    for index, (name, (macro, gate, _)) in enumerate(sorted(gates.items())):
        cell = design.cells[gate["cell"]]
        signals = {
            "ce_in": texts[design.single(macro, options.enable_pin)],
            "we_in": texts[design.single(macro, options.write_pin)],
            "ENA": texts[design.single(gate, gate_pin(cell, "clock_gate_enable_pin"))],
            "SE": texts[design.single(gate, gate_pin(cell, "clock_gate_test_pin"))],
        }
        miters.append((f"gate_check_{index}", name, gate["name"], signals))

    source = Path(options.netlist).read_text()
    source = PINLESS.sub("", source)
    header = re.search(r"\bmodule\s+" + re.escape(options.top) + r"\s*\(", source)
    if not header:
        raise CheckError(f"{options.netlist} holds no module {options.top}")
    outputs = [output for output, *_ in miters]
    outputs += [f"{output}_{signal}" for output, _, _, signals in miters for signal in signals]
    source = source[:header.end()] + "".join(f"{output}, " for output in outputs) + source[header.end():]
    logic = ""
    for output, _, _, signals in miters:
        logic += f" output {output};\n assign {output} = {signals['ce_in']} & ~{signals['ENA']} & ~{signals['SE']};\n"
        for signal, text in signals.items():
            logic += f" output {output}_{signal};\n assign {output}_{signal} = {text};\n"
    end = source.index("endmodule", header.end())
    source = source[:end] + logic + source[end:]

    results = {}
    with tempfile.TemporaryDirectory(prefix="sram_gates_") as folder:
        netlist = os.path.join(folder, "netlist.v")
        Path(netlist).write_text(source)
        script = [f"read_liberty -ignore_miss_func {path}" for path in options.logic_lib]
        script += [f"read_liberty -lib {path}" for path in options.cut_lib]
        script += [f"read_verilog {netlist}", f"hierarchy -check -top {options.top}", "flatten"]
        for output, _, _, signals in miters:
            shown = " ".join(f"-show {output}_{signal}" for signal in signals)
            script.append(f"tee -q -o {folder}/{output}.log sat -ignore_unknown_cells -timeout {options.timeout} "
                          f"-prove {output} 0 {shown}")
        Path(folder, "check.ys").write_text("\n".join(script) + "\n")
        run = subprocess.run(["yosys", "-q", "-s", os.path.join(folder, "check.ys")],
                             capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
        if run.returncode != 0:
            raise CheckError("the SAT run failed: " + (run.stderr or run.stdout).strip()[-600:])
        for output, name, gate, signals in miters:
            path = Path(folder, f"{output}.log")
            log = path.read_text() if path.exists() else ""
            if "SAT proof finished - no model found: SUCCESS" in log:
                results[name] = ("proved", gate, "")
            elif "SAT proof finished - model found: FAIL" in log:
                results[name] = ("failed", gate, witness(log, output, signals))
            else:
                results[name] = ("undecided", gate, "no answer within the time limit" if "TIMEOUT" in log
                                 else "no verdict in the solver's log")
    return results


def witness(log, output, signals):
    """The values of the shown signals in the counterexample."""
    values = {}
    for line in log.splitlines():
        match = re.match(r"\s*\\?" + re.escape(output) + r"_(\w+)\s+\S+\s+\S+\s+([01x]+)\s*$", line)
        if match and match.group(1) in signals:
            values[match.group(1)] = match.group(2)
    return ", ".join(f"{signal}={values.get(signal, '?')}" for signal in signals)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def check_lane(options, cells):
    ports, instances, texts = read_netlist(options.netlist, options.top)
    design = Design(ports, instances, cells)
    macros, gates, faults = check_structure(design, options)
    print(f"sram gates: {options.netlist}: {len(macros)} macros, {len(gates)} with a clock gate")
    if len(macros) != options.expect:
        faults.append(f"{len(macros)} SRAM macros found, not {options.expect}")

    results = check_enables(design, gates, texts, options) if gates else {}
    print(f"  {'macro':<28} {'gate':<32} {'buffers':>7}  enable covered")
    for name, (macro, gate, buffers) in sorted(gates.items()):
        state, _, detail = results.get(name, ("undecided", "", "not run"))
        print(f"  {name:<28} {gate['name']:<32} {buffers:>7}  {state}")
        if state == "failed":
            faults.append(f"{name}: ce_in can be 1 with ENA and SE of {gate['name']} at 0 ({detail})")
        elif state != "proved":
            faults.append(f"{name}: the enable of {gate['name']} is not decided ({detail})")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist that holds the macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", help="routed netlist of a top whose lanes hold the macros")
    parser.add_argument("--block-top", default="nts")
    parser.add_argument("--lanes", type=int, default=8, help="lane instances of the top")
    parser.add_argument("--expect", type=int, required=True, help="SRAM macros in the netlist")
    parser.add_argument("--macro", action="append", required=True, help="SRAM macro cell")
    parser.add_argument("--logic-lib", action="append", default=[], help="Liberty read for cell functions")
    parser.add_argument("--cut-lib", action="append", default=[], help="Liberty of flops, gates and macros")
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("--enable-pin", default="ce_in")
    parser.add_argument("--write-pin", default="we_in")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--test-port", default="scan_en")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each SAT proof")
    options = parser.parse_args()

    try:
        cells = read_liberty(options.logic_lib + options.cut_lib)
        faults = []
        if options.block:
            block_ports, block_instances, _ = read_netlist(options.block, options.block_top)
            own = [instance["name"] for instance in block_instances if instance["cell"] in options.macro]
            lanes = [instance["name"] for instance in block_instances if instance["cell"] == options.top]
            print(f"sram gates: {options.block}: {len(lanes)} instances of {options.top}, "
                  f"{len(own)} SRAM macros of its own; the macros are checked in the lane's netlist")
            if own:
                faults.append(f"the top holds SRAM macros of its own: {', '.join(own[:4])}")
            if len(lanes) != options.lanes:
                faults.append(f"the top holds {len(lanes)} instances of {options.top}, not {options.lanes}")
        faults += check_lane(options, cells)
    except (CheckError, OSError) as error:
        print(f"sram gates: FAIL {error}")
        return 1

    for fault in faults:
        print(f"  fault: {fault}")
    if faults:
        print(f"sram gates: FAIL {len(faults)} faults")
        return 1
    print(f"sram gates: PASS every macro clocked through its own gate, ce_in implies ENA or SE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
