#!/usr/bin/env python3
# ============================================================================
# drain_netlist.py : drain-order change on the frozen synthesis netlist
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()


def flop(name):
    match = re.search(r"\n  \w+ " + re.escape(name) + r" \((.*?)\n  \);", text, re.S)
    if not match:
        sys.exit(f"drain_netlist: no flop {name} in {source}")
    return match


def pin(block, name):
    match = re.search(r"\." + name + r"\((.*?)\)", block)
    if not match:
        sys.exit(f"drain_netlist: no pin {name}")
    return match.group(1)


# Nets of the three flops, as eco/drain_order.tcl takes them
drained = flop("front_drained_reg")
drained_next = pin(drained.group(1), "D")
valid_free = pin(flop("\\u_front.md_cmd_valid_reg ").group(1), "QN")
write_free = pin(flop("\\u_front.md_cmd_write_reg ").group(1), "QN")

# Drain flag fed through the new term
rewired = drained.group(0).replace(f".D({drained_next})", ".D(eco_drain_next)", 1)
cells = f"""
  BUFx2_ASAP7_75t_L eco_drain_hold (
    .A({write_free}),
    .Y(eco_drain_write)
  );
  OA21x2_ASAP7_75t_L eco_drain_gate (
    .A1({valid_free}),
    .A2(eco_drain_write),
    .B({drained_next}),
    .Y(eco_drain_next)
  );"""
text = text.replace(drained.group(0), rewired + cells, 1)

wires = "\n  wire eco_drain_next;\n  wire eco_drain_write;"
text = re.sub(r"(\n  input clk;)", wires + r"\1", text, count=1)

open(target, "w").write(text)
print(f"drain_netlist: {drained_next}, {valid_free} and {write_free} into eco_drain_gate")
