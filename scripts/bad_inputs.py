#!/usr/bin/env python3
# Bad inputs for the checks' self-tests

import argparse
import re
import sys
from pathlib import Path


def stop(text):
    print(f"bad_inputs: {text}")
    sys.exit(1)


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        stop(f"{what}: expected text found {text.count(old)} times")
    return text.replace(old, new)


# Drop the reset of the queue-assignment valid register and load it only on a valid lane
def south_port(args):
    text = Path(args.source).read_text()
    text = replace_once(text,
                        "        if (!logic_reset_n) begin\n"
                        "            qa_valid <= 8'd0;\n"
                        "        end else begin\n"
                        "            qa_valid <= slice_qa_valid;\n"
                        "        end\n",
                        "        if (|slice_qa_valid) begin\n"
                        "            qa_valid <= slice_qa_valid;\n"
                        "        end\n",
                        "qa_valid register")
    Path(args.output).write_text(text)
    print(f"bad_inputs: {args.output} has a qa_valid register without reset")


# Write a small netlist in which half of the cells are SLVT
def slvt_netlist(args):
    cells = [("INVx2_ASAP7_75t_SL", "A", "Y"), ("BUFx2_ASAP7_75t_SL", "A", "Y"),
             ("INVx2_ASAP7_75t_R", "A", "Y"), ("BUFx2_ASAP7_75t_L", "A", "Y")]
    lines = ["module slvt_heavy (in, out);", "  input in;", "  output out;"]
    lines += [f"  wire n{index};" for index in range(1, len(cells))]
    for index, (cell, input_pin, output_pin) in enumerate(cells):
        source = "in" if index == 0 else f"n{index}"
        sink = "out" if index == len(cells) - 1 else f"n{index + 1}"
        lines.append(f"  {cell} u{index} (.{input_pin}({source}), .{output_pin}({sink}));")
    lines.append("endmodule")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"bad_inputs: {args.output} holds {len(cells)} cells, 2 of them SLVT")


# Write a constraint file that limits the slew on clock paths
def clock_slew_sdc(args):
    Path(args.output).write_text("create_clock -name clk -period 1000 [get_ports clk]\n"
                                 "set_max_transition 60 -clock_path [all_clocks]\n")
    print(f"bad_inputs: {args.output} sets set_max_transition -clock_path")


# Tie the scan enable of one flop in the middle of a chain low
def scan_enable(args):
    text = Path(args.source).read_text()
    flops = list(re.finditer(r"^\s*(SDFH\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
    if not flops:
        stop(f"no scan flop in {args.source}")
    flop = flops[len(flops) // 2]
    body = flop.group(0)
    spoiled, count = re.subn(r"\.SE\(\s*[^()]*?\s*\)", ".SE(1'b0)", body)
    if count != 1:
        stop(f"{flop.group(2)} has {count} SE connections")
    Path(args.output).write_text(text[:flop.start()] + spoiled + text[flop.end():])
    print(f"bad_inputs: {args.output} has SE of {flop.group(2)} tied low")


# Write a netlist that defines another module than the tree manager, which the top then cannot link
def stub_netlist(args):
    Path(args.output).write_text("module cie_tm_stub (clk_core);\n  input clk_core;\nendmodule\n")
    print(f"bad_inputs: {args.output} defines cie_tm_stub and no cie_tm")


# Raise the wire resistance in front of the clock pin of one register that captures an input port
def port_clock_delay(args):
    text = Path(args.netlist).read_text()
    inputs = []
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?([\w\\]\S*)\s*;", text, re.M):
        name = match.group(4)
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            inputs += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            inputs.append(name)
    loads = {}
    for cell in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(3)))
        for pin, net in pins.items():
            loads.setdefault(net, []).append((cell.group(1), cell.group(2).lstrip("\\"), pin, pins))

    # Follow each data input through buffers to the first flop that captures it
    register = None
    for port in inputs:
        if port.startswith(("clk", "scan", "test")):
            continue
        nets = [port]
        for _ in range(4):
            following = []
            for net in nets:
                for cell, name, pin, pins in loads.get(net, []):
                    if cell.startswith("SDF") and pin == "D":
                        register = name
                    elif cell.startswith(("BUF", "HB")) and pin == "A" and "Y" in pins:
                        following.append(pins["Y"])
            if register or not following:
                break
            nets = following
        if register:
            break
    if not register:
        stop(f"no flop captures an input port of {args.netlist}")

    # Find the register in the name map and the resistor that ends at its clock pin
    spef = Path(args.spef).read_text()
    escaped = re.sub(r"([\[\]./])", r"\\\1", register)
    index = re.search(r"^(\*\d+) " + re.escape(escaped) + r"$", spef, re.M)
    if not index:
        stop(f"{register} is not in the name map of {args.spef}")
    clock_pin = index.group(1) + ":CLK"
    connection = re.search(r"^\*I " + re.escape(clock_pin) + r" ", spef, re.M)
    if not connection:
        stop(f"{register}/CLK is on no net of {args.spef}")
    start = spef.index("*RES", connection.end())
    end = spef.index("*END", start)
    resistors = re.finditer(r"^(\d+ \S+ \S+ )(\S+)\s*$", spef[start:end], re.M)
    touching = [line for line in resistors if clock_pin in line.group(1).split()]
    if len(touching) != 1:
        stop(f"{len(touching)} resistors end at {register}/CLK")
    line = touching[0]
    spef = spef[:start + line.start(2)] + str(args.ohms) + spef[start + line.end(2):]
    Path(args.output).write_text(spef)
    Path(args.output + ".register").write_text(re.escape(register) + "\n")
    print(f"bad_inputs: {args.output} has {args.ohms} ohm in front of {register}/CLK, was {line.group(2)}")


# Move the first pin of the west edge up by one M4 track in a pin list
def moved_pin(args):
    lines = Path(args.source).read_text().splitlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 9 and fields[0] == "west":
            fields[6] = f"{float(fields[6]) + 0.048:.3f}"
            fields[8] = f"{float(fields[8]) + 0.048:.3f}"
            lines[index] = " ".join(fields)
            Path(args.output).write_text("\n".join(lines) + "\n")
            print(f"bad_inputs: {args.output} has {fields[3]} one track higher")
            return
    stop("no pin on the west edge")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="kind", required=True)
    for name, action, inputs in [("south-port", south_port, True), ("slvt-netlist", slvt_netlist, False),
                                 ("clock-slew-sdc", clock_slew_sdc, False), ("scan-enable", scan_enable, True),
                                 ("stub-netlist", stub_netlist, False), ("moved-pin", moved_pin, True)]:
        command = commands.add_parser(name)
        if inputs:
            command.add_argument("source")
        command.add_argument("output")
        command.set_defaults(action=action)
    command = commands.add_parser("port-clock-delay")
    command.add_argument("netlist")
    command.add_argument("spef")
    command.add_argument("output")
    command.add_argument("--ohms", type=float, default=400000.0)
    command.set_defaults(action=port_clock_delay)
    args = parser.parse_args()
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    args.action(args)


if __name__ == "__main__":
    main()
