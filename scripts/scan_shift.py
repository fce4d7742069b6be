#!/usr/bin/env python3
# Scan shift simulation of a level's stitched netlist

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
FLAVORS = ["R", "L", "SL"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[(),;.=\[\]:{}~]")
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\d+[a-z]*s\)$")


def fail(text):
    print(f"SCAN FAIL: {text}")
    sys.exit(1)


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


# Return the nets of each pin, most significant first; a concatenation gives several
def parse_pins(path, text):
    pins = {}
    position = 0
    for pin in re.finditer(r"\.(\w+)\s*\(", text):
        if pin.start() < position:
            continue
        depth = 1
        index = pin.end()
        while depth and index < len(text):
            character = text[index]
            if character == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            depth += {"(": 1, ")": -1}.get(character, 0)
            index += 1
        if depth:
            fail(f"{path}: unbalanced connection of pin {pin.group(1)}")
        position = index
        expression = text[pin.end():index - 1].strip()
        if expression.startswith("{") and expression.endswith("}"):
            parts = [part.strip() for part in expression[1:-1].split(",")]
        else:
            parts = [expression]
        nets = []
        for part in parts:
            if not part:
                continue
            if not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+", part):
                fail(f"{path}: unparsed connection of pin {pin.group(1)}: {part[:40]}")
            nets.append(clean(part))
        pins[pin.group(1)] = nets
    return pins


# Read structural Verilog as written by OpenROAD: ports, instances with named pins, and plain assigns
def parse_netlist(path):
    text = re.sub(r"//.*", "", Path(path).read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    statements = re.split(r";", text)
    current = None
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        words = TOKEN.findall(statement)
        head = words[0]
        if head == "module":
            current = Module(words[1])
            modules[current.name] = current
            current.ports = [clean(word) for word in words[2:] if word not in "(),"]
            continue
        if current is None:
            fail(f"{path}: statement outside a module: {statement[:60]}")
        if head == "endmodule":
            current = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            words = TOKEN.findall(statement)
            head = words[0]
            if head == "module":
                current = Module(words[1])
                modules[current.name] = current
                current.ports = [clean(word) for word in words[2:] if word not in "(),"]
                continue
        if head in ("input", "output", "inout", "wire"):
            match = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if not match:
                fail(f"{path}: unparsed declaration: {statement[:60]}")
            names = [clean(name.strip()) for name in match.group(4).split(",")]
            if head != "wire":
                for name in names:
                    current.directions[name] = head
                    if match.group(2) is not None:
                        current.ranges[name] = (int(match.group(2)), int(match.group(3)))
            continue
        if head == "assign":
            match = re.match(r"assign\s+(\S+(?:\s*\])?)\s*=\s*(\S+(?:\s*\])?)\s*$", statement)
            if not match:
                fail(f"{path}: unparsed assign: {statement[:60]}")
            current.assigns.append((clean(match.group(1).strip()), clean(match.group(2).strip())))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:60]}")
        current.instances.append((match.group(1), clean(match.group(2)), parse_pins(path, match.group(3))))
    return modules


# Flatten the connectivity of a level and the partitions below it
class Flat:
    def __init__(self):
        self.parent = {}
        self.cells = []

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def bits(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = 1 if high >= low else -1
        return [f"{port}[{index}]" for index in range(low, high + step, step)]
    return [port]


def flatten(flat, modules, name, prefix):
    module = modules[name]
    constant = lambda net: re.match(r"\d+'", net) is not None
    local = lambda net: net if constant(net) else prefix + net
    for left, right in module.assigns:
        if not constant(right):
            flat.join(local(left), local(right))
    for cell, instance, pins in module.instances:
        if cell in modules:
            child = modules[cell]
            for pin, nets in pins.items():
                names = bits(child, pin)
                if len(names) != len(nets) and nets:
                    fail(f"{prefix}{instance}: pin {pin} has {len(nets)} nets for {len(names)} bits")
                for net, name in zip(nets, reversed(names)):
                    if not constant(net):
                        flat.join(local(net), f"{prefix}{instance}/{name}")
            flatten(flat, modules, cell, f"{prefix}{instance}/")
        else:
            flat.cells.append((cell, prefix + instance,
                               {pin: local(nets[0]) for pin, nets in pins.items() if len(nets) == 1}))


# Trace one chain: the flops in order and the inversions from the scan input to the scan output
def trace_chain(flat, loads, scan_in, scan_out):
    target_out = flat.find(scan_out)
    net = flat.find(scan_in)
    flops = []
    inversions = 0
    seen = set()
    while True:
        reached = []
        pending = [(net, 0, [])]
        while pending:
            current, parity, path = pending.pop()
            if current == target_out:
                reached.append(("port", None, parity, path))
            for cell, instance, pin in loads.get(current, []):
                if re.match(r"SDFH", cell) and pin == "SI":
                    reached.append(("flop", instance, parity, path))
                elif re.match(r"(BUF|HB)", cell) and pin == "A":
                    pending.append((flat.find(flat.outputs[instance]["Y"]), parity, path + [instance]))
                elif re.match(r"INV", cell) and pin == "A":
                    pending.append((flat.find(flat.outputs[instance]["Y"]), parity ^ 1, path + [instance]))
        if len(reached) != 1:
            where = flops[-1] if flops else scan_in
            kinds = ", ".join(f"{kind} {instance or scan_out}" for kind, instance, _, _ in reached) or "nothing"
            fail(f"chain {scan_in}: after {where} the chain reaches {kinds}")
        kind, instance, parity, path = reached[0]
        inversions += parity
        if kind == "port":
            return flops, inversions
        if instance in seen:
            fail(f"chain {scan_in}: {instance} appears twice")
        seen.add(instance)
        flops.append(instance)
        inversions += 1
        net = flat.find(flat.outputs[instance]["QN"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the level's stitched netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", nargs="*", default=[], help="netlists of the partitions below the level")
    parser.add_argument("--macro", nargs="*", default=["rtl/macro/fakeram_256x64.v", "rtl/macro/fakeram7_128x64.v"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--trace-only", action="store_true", help="trace the chains without shifting")
    parser.add_argument("--compare", type=int, default=256, help="bits compared once the longest chain is full")
    args = parser.parse_args()

    # Read the netlists
    modules = {}
    for path in [args.netlist] + args.partition:
        if not Path(path).exists():
            fail(f"missing netlist {path}")
        print(f"SCAN: reading {path}")
        modules.update(parse_netlist(path))
    if args.top not in modules:
        fail(f"{args.top} is not defined in {args.netlist}")
    top = modules[args.top]
    flat = Flat()
    flatten(flat, modules, args.top, "")
    print(f"SCAN: {len(flat.cells)} cells in {args.top} and below")

    # Index the loads and outputs of every net
    loads = {}
    flat.outputs = {}
    for cell, instance, pins in flat.cells:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                flat.outputs.setdefault(instance, {})[pin] = net
            else:
                loads.setdefault(flat.find(net), []).append((cell, instance, pin))

    # Pair the scan ports and trace each chain
    scan_ins = bits(top, "scan_in") if "scan_in" in top.directions else []
    scan_outs = bits(top, "scan_out") if "scan_out" in top.directions else []
    if not scan_ins or len(scan_ins) != len(scan_outs):
        fail(f"{args.top} has {len(scan_ins)} scan inputs and {len(scan_outs)} scan outputs")
    chains = []
    traced = set()
    for scan_in, scan_out in zip(scan_ins, scan_outs):
        flops, inversions = trace_chain(flat, loads, scan_in, scan_out)
        traced.update(flops)
        chains.append((scan_in, scan_out, len(flops), inversions % 2))
        print(f"SCAN: chain {scan_in} to {scan_out}: {len(flops)} flops, {inversions} inversions, "
              f"{'inverting' if inversions % 2 else 'not inverting'}")
    all_flops = [instance for cell, instance, _ in flat.cells if cell.startswith("SDFH")]
    loose = [instance for instance in all_flops if instance not in traced]
    if loose:
        fail(f"{len(loose)} of {len(all_flops)} scan flops are on no chain, first {loose[0]}")
    print(f"SCAN: every one of {len(all_flops)} scan flops is on a chain")
    if args.trace_only:
        print("SCAN: traced only, nothing was shifted")
        sys.exit(1)

    # Write the kit's cell models for every flavor without their timing, and drive the delayed copies
    # of the pins from the pins, since only $setuphold would drive them and Icarus rejects those blocks
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    models = []
    for name in KIT_MODELS:
        source = kit / name
        if not source.exists():
            fail(f"missing cell models {source}")
        text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", source.read_text(), flags=re.S | re.M)
        text = re.sub(r"^(\s*)wire (delayed_\w+(?:, delayed_\w+)*);",
                      lambda match: match.group(0) + "".join(
                          f" assign {name.strip()} = {name.strip()[8:]};" for name in match.group(2).split(",")
                          if "__" not in name),
                      text, flags=re.M)
        for flavor in FLAVORS:
            target = out / name.replace("_RVT_", f"_{flavor}VT_")
            if flavor == "R":
                target.write_text(text)
            else:
                flavored = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavor} ")
                flavored = flavored.replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavor}(")
                flavored = re.sub(r"^primitive .*?^endprimitive\s*$", "", flavored, flags=re.S | re.M)
                target.write_text(flavored)
            models.append(target)

    # Write the bench: every clock port toggles, test_mode and scan_en high, other inputs low
    longest = max(length for _, _, length, _ in chains)
    cycles = longest + args.compare
    lines = ["// Scan shift bench", "", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append("    reg clock = 1'b0;")
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        width = ""
        if port in top.ranges:
            width = f"[{top.ranges[port][0]}:{top.ranges[port][1]}] "
        if direction == "input":
            if port.startswith("clk"):
                lines.append(f"    wire {width}{port} = clock;")
            elif port in ("test_mode", "scan_en") or port.startswith("rst"):
                lines.append(f"    wire {width}{port} = {{{max(1, len(bits(top, port)))}{{1'b1}}}};")
            elif port == "scan_in":
                lines.append(f"    reg {width}{port} = 0;")
            else:
                lines.append(f"    wire {width}{port} = 0;")
        elif direction == "output":
            lines.append(f"    wire {width}{port};")
        else:
            fail(f"port {port} has no direction")
        connections.append(f".{port}({port})")
    lines += ["", "    " + f"{args.top} dut (" + ", ".join(connections) + ");", ""]
    lines += ["    always #5 clock = ~clock;", ""]
    lines.append(f"    reg [15:0] lfsr [0:{len(chains) - 1}];")
    lines.append(f"    reg history [0:{len(chains) - 1}][0:{cycles + 1}];")
    lines.append(f"    integer errors [0:{len(chains) - 1}];")
    lines.append(f"    integer complements [0:{len(chains) - 1}];")
    lines.append(f"    integer unknowns [0:{len(chains) - 1}];")
    lines.append(f"    integer first_error [0:{len(chains) - 1}];")
    lines += ["    integer cycle;", "    integer chain;", "    reg expected;", "    reg seen;", ""]
    lines.append("    initial begin")
    for index in range(len(chains)):
        lines.append(f"        lfsr[{index}] = 16'h{0xACE1 ^ (index * 0x1357):04x};")
        lines.append(f"        errors[{index}] = 0; complements[{index}] = 0; unknowns[{index}] = 0; first_error[{index}] = -1;")
    lines.append(f"        for (cycle = 0; cycle <= {cycles}; cycle = cycle + 1) begin")
    lines.append("            @(negedge clock);")
    for index, (scan_in, scan_out, length, parity) in enumerate(chains):
        lines.append(f"            history[{index}][cycle] = lfsr[{index}][0];")
        lines.append(f"            {scan_in} = lfsr[{index}][0];")
        lines.append(f"            lfsr[{index}] = {{lfsr[{index}][0] ^ lfsr[{index}][2] ^ lfsr[{index}][3] ^ lfsr[{index}][5], lfsr[{index}][15:1]}};")
    lines.append("            #4;")
    lines.append("            // Compare once the first bit has passed every flop")
    for index, (scan_in, scan_out, length, parity) in enumerate(chains):
        lines.append(f"            if (cycle >= {length}) begin")
        if length == 0:
            lines.append(f"                expected = history[{index}][cycle] ^ 1'b{parity};")
        else:
            lines.append(f"                expected = history[{index}][cycle - {length}] ^ 1'b{parity};")
        lines.append(f"                seen = {scan_out};")
        lines.append(f"                if (seen !== expected) begin")
        lines.append(f"                    errors[{index}] = errors[{index}] + 1;")
        lines.append(f"                    if (first_error[{index}] < 0) first_error[{index}] = cycle;")
        lines.append(f"                end")
        lines.append(f"                if (seen === ~expected) complements[{index}] = complements[{index}] + 1;")
        lines.append(f"                if (seen !== 1'b0 && seen !== 1'b1) unknowns[{index}] = unknowns[{index}] + 1;")
        lines.append("            end")
    lines.append(f"            if (cycle % 1000 == 0) begin $display(\"SCAN: shift cycle %0d of {cycles}\", cycle); $fflush; end")
    lines.append("        end")
    for index, (scan_in, scan_out, length, parity) in enumerate(chains):
        compared = cycles + 1 - length
        lines.append(f"        $display(\"SCAN RESULT {index} {scan_in} {scan_out} {length} {parity} {compared} %0d %0d %0d %0d\", "
                     f"errors[{index}], complements[{index}], unknowns[{index}], first_error[{index}]);")
    lines += ["        $finish;", "    end", "", "endmodule", ""]
    bench = out / "scan_shift_tb.v"
    bench.write_text("\n".join(lines))

    # Compile and shift
    image = out / "scan_shift.vvp"
    netlists = [args.netlist] + args.partition
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", str(bench)] + \
        netlists + args.macro + [str(model) for model in models]
    for path in args.macro:
        if not Path(path).exists():
            fail(f"missing macro model {path}")
    print(f"SCAN: compiling {', '.join(netlists)} with the kit's models")
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        fail(f"iverilog stopped with code {result.returncode}")
    print(f"SCAN: shifting {cycles + 1} cycles with test_mode and scan_en high")
    process = subprocess.Popen(["vvp", "-n", str(image)], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    results = []
    stray = []
    with open(out / "simulation.log", "w") as log:
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            if line.startswith("SCAN RESULT"):
                results.append(line.split()[2:])
            elif line.startswith("SCAN:"):
                print(line)
            elif not FINISH.match(line):
                stray.append(line)
                print(f"unparsed: {line}")
    code = process.wait()
    if code != 0:
        fail(f"vvp stopped with code {code}")
    if stray:
        fail(f"{len(stray)} unparsed lines from the simulation, first: {stray[0]}")
    if len(results) != len(chains):
        fail(f"the bench reported {len(results)} of {len(chains)} chains")

    # Judge each chain: the output must follow the input after its length, with the traced inversions
    misses = 0
    for index, scan_in, scan_out, length, parity, compared, errors, complements, unknowns, first in results:
        errors, complements, unknowns, compared = int(errors), int(complements), int(unknowns), int(compared)
        if errors == 0:
            print(f"SCAN: chain {scan_in} to {scan_out} shifts {compared} bits through {length} flops "
                  f"{'inverted' if parity == '1' else 'unchanged'}, as traced")
            continue
        misses += 1
        if complements == compared:
            print(f"SCAN: chain {scan_in} to {scan_out}: INVERSION, every one of {compared} bits is the "
                  f"complement of the traced expectation")
        else:
            print(f"SCAN: chain {scan_in} to {scan_out}: BREAK, {errors} of {compared} bits wrong "
                  f"({unknowns} unknown, {complements} inverted), first at shift cycle {first}")
    if misses:
        fail(f"{misses} of {len(chains)} chains do not shift as traced")
    print(f"SCAN PASS: {len(chains)} chains shift as traced")


if __name__ == "__main__":
    main()
