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


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="kind", required=True)
    for name, action, inputs in [("south-port", south_port, True), ("slvt-netlist", slvt_netlist, False),
                                 ("clock-slew-sdc", clock_slew_sdc, False), ("scan-enable", scan_enable, True),
                                 ("stub-netlist", stub_netlist, False)]:
        command = commands.add_parser(name)
        if inputs:
            command.add_argument("source")
        command.add_argument("output")
        command.set_defaults(action=action)
    args = parser.parse_args()
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    args.action(args)


if __name__ == "__main__":
    main()
