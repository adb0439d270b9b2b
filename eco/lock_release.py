#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# lock_release.py
# Edit list of the lock change for the routed block
# ------------------------------------------------------------------------------

"""Write the cells of the synthesized lock_release module as an edit list for
eco/edit.tcl: every cell is new, each module input is tapped from a register
or a pin of the base block, and each output takes over a pin or the loads of
a net. The base block's packed register arrays hold four banks a word, so
bank b of queue_entry is word b / 4, bits (b % 4) * 24 up, entry k at 6 k."""

import argparse
import json
import re
import sys


def fail(message):
    print(f"lock_release: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--eco", required=True, help="yosys JSON of lock_release")
parser.add_argument("--base", required=True, help="yosys JSON of the base netlist")
parser.add_argument("--new", required=True, help="yosys JSON of the new netlist")
parser.add_argument("--edits", required=True)
args = parser.parse_args()

eco = json.load(open(args.eco))["modules"]["lock_release"]
base = json.load(open(args.base))["modules"]["amo"]["cells"]
new = json.load(open(args.new))["modules"]["amo"]["cells"]


def full_name(cells, name):
    """Register or macro of a netlist by its name without yosys's suffix."""
    found = [cell for cell in cells if cell == name or cell.startswith(name + "$")]
    if len(found) != 1:
        fail(f"{name} matches {len(found)} cells")
    return found[0]


def register(name):
    return full_name(base, name)


def lock_macro(bank):
    return full_name(base, f"u_lock.g_bank[{bank}].u_sram.u_macro")


# ------------------------------------------------------------------------------
# Taps of the module's inputs, bit by bit
# ------------------------------------------------------------------------------

def tap(port, bit):
    if port == "clk":
        return ["clock"]
    if port == "reset":
        return ["qn", register("u_reset_sync.q")]
    if port == "clear_active_n":
        return ["qn", register("u_lock.clear_active")]
    if port == "setwrite_valid_n":
        return ["qn", register(f"u_lock.setwrite_valid[{bit}]")]
    if port == "setwrite_set":
        bank, index = divmod(bit, 6)
        return ["pin", register(f"u_lock.written_set[{bank}][{index}]"), "D"]
    if port == "queue_entry_n":
        slot, index = divmod(bit, 6)
        bank, entry = divmod(slot, 4)
        return ["qn", register(f"u_lock.queue_entry[{bank // 4}][{(bank % 4) * 24 + (3 - entry) * 6 + index}]")]
    if port == "queue_read_n":
        bank, index = divmod(bit, 2)
        return ["qn", register(f"u_lock.queue_read[{bank // 4}][{(bank % 4) * 2 + index}]")]
    if port == "queue_count_n":
        bank, index = divmod(bit, 3)
        return ["qn", register(f"u_lock.queue_count[{bank // 4}][{(bank % 4) * 3 + index}]")]
    if port == "stage1_bank_n":
        return ["qn", register(f"u_lock.stage1_bank[0][{bit}]")]
    if port == "stage1_set_n":
        return ["qn", register(f"u_lock.stage1_set[0][{bit}]")]
    if port == "entry_valid_n":
        return ["qn", register(f"u_lock.stage2_entry[0][{bit * 28 + 26}]")]
    if port == "bank_enable_base":
        return ["pin", lock_macro(bit), "ce_in"]
    if port == "bank_write_base":
        return ["pin", lock_macro(bit), "we_in"]
    fail(f"input {port} has no tap")


# New registers take the names that synthesis of the new RTL gives them
def register_name(name):
    match = re.match(r"^(queue_cancelled|setwrite_seen|stage2_released)\[(\d+)\]", name)
    if not match:
        fail(f"register {name} is not one of the change's")
    kind, bit = match.group(1), int(match.group(2))
    if kind == "queue_cancelled":
        bank, entry = divmod(bit, 4)
        return full_name(new, f"u_lock.queue_cancelled[{bank // 4}][{(bank % 4) * 4 + entry}]")
    return full_name(new, f"u_lock.{kind}[{bit}]")


# ------------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------------

bit_source = {}
for port, info in eco["ports"].items():
    if info["direction"] == "input":
        for index, bit in enumerate(info["bits"]):
            bit_source[bit] = tap(port, index)

names = {}
for number, name in enumerate(sorted(eco["cells"])):
    if eco["cells"][name]["type"].startswith("DFF"):
        names[name] = register_name(name)
    else:
        names[name] = f"eco_lock_{number}"

directions = {}
for name, cell in eco["cells"].items():
    for port, direction in cell.get("port_directions", {}).items():
        directions[(cell["type"], port)] = direction


def direction(cell, port):
    if (cell["type"], port) in directions:
        return directions[(cell["type"], port)]
    return "output" if port in ("Y", "QN", "H", "L", "CON", "SN") else "input"


for name, cell in eco["cells"].items():
    for port, bits in cell["connections"].items():
        if direction(cell, port) == "output":
            bit_source[bits[0]] = ["new", names[name], port]


def source(bit):
    if isinstance(bit, str):
        return ["const", bit]
    if bit not in bit_source:
        fail(f"net bit {bit} of lock_release has no source")
    return bit_source[bit]


lines = ["# Generated by eco/lock_release.py from the synthesized lock_release module, do not edit"]
for name, cell in sorted(eco["cells"].items(), key=lambda item: names[item[0]]):
    lines.append(f"eco_cell {{{names[name]}}} {cell['type']}")
for name, cell in sorted(eco["cells"].items(), key=lambda item: names[item[0]]):
    for port, bits in sorted(cell["connections"].items()):
        if direction(cell, port) == "output":
            lines.append(f"eco_drive {{{names[name]}}} {port}")
for name, cell in sorted(eco["cells"].items(), key=lambda item: names[item[0]]):
    for port, bits in sorted(cell["connections"].items()):
        if direction(cell, port) == "input":
            lines.append(f"eco_connect {{{names[name]}}} {port} {{{' '.join(source(bits[0]))}}}")

# Outputs: the held lines take the non-parity loads of the valid bits, the
# bank enables take the macro pins
for port, info in sorted(eco["ports"].items()):
    if info["direction"] != "output":
        continue
    for index, bit in enumerate(info["bits"]):
        ref = " ".join(source(bit))
        if port == "entry_held_n":
            lines.append(f"eco_split {{{register(f'u_lock.stage2_entry[0][{index * 28 + 26}]')}}} QN {{{ref}}}")
        elif port == "bank_enable":
            lines.append(f"eco_repoint {{{lock_macro(index)}}} ce_in {{{ref}}}")
        elif port == "bank_write":
            lines.append(f"eco_repoint {{{lock_macro(index)}}} we_in {{{ref}}}")
        else:
            fail(f"output {port} has no destination")

with open(args.edits, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"lock_release: {len(eco['cells'])} cells, {len(lines) - 1} edits")
