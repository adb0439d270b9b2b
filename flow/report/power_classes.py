#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_classes.py
# Workload activity and power tables by class
# ------------------------------------------------------------------------------

import argparse
import glob
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "scripts", "scan_shift"))
from netlist import CellLibrary, Netlist, NetlistError

SOURCES = ["rtl/amo_pkg.sv", "tb/amo_inject_pkg.sv", "tb/amo_model_pkg.sv"]
MACRO_MODELS = "tb/models/*.sv"
BENCH = "tb/amo_tb.sv"

DUMP = """\
module power_dump;
  initial begin
    $dumpfile("{saif}");
    $dumpvars(0, amo_tb.dut);
  end
endmodule
bind amo_tb power_dump power_dump ();
"""


class ReportError(Exception):
    pass


def environment(name):
    value = os.environ.get(name, "")
    if not value:
        raise ReportError("environment variable %s is not set" % name)
    return value


def existing(name):
    path = environment(name)
    if not os.path.exists(path):
        raise ReportError("%s=%s does not exist" % (name, path))
    return path


def run(command, log, cwd=None, timeout=3600):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    if result.returncode != 0:
        raise ReportError("%s failed (exit %d), see %s" % (command[0], result.returncode, log))


# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------

def activity(arguments):
    checkout = existing("POWER_CHECKOUT")
    netlist_path = existing("POWER_NETLIST")
    platform = existing("POWER_PLATFORM_ROOT")
    work = environment("POWER_WORK")
    saif = environment("POWER_SAIF")
    simulation = os.path.join(work, "sim")
    os.makedirs(simulation, exist_ok=True)

    # Cell models from the Liberty functions, macros from the testbench models
    netlist = Netlist(netlist_path)
    shells = sorted(glob.glob(os.path.join(checkout, MACRO_MODELS)))
    if not shells:
        raise ReportError("no macro models under %s" % os.path.join(checkout, MACRO_MODELS))
    library = CellLibrary(platform, netlist, shells, simulation)

    raw = os.path.join(simulation, "workload_raw.saif")
    dump = os.path.join(simulation, "power_dump.sv")
    with open(dump, "w") as handle:
        handle.write(DUMP.format(saif=raw))

    objects = os.path.join(simulation, "obj")
    sources = [os.path.join(checkout, name) for name in SOURCES]
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--trace-saif", "--trace-underscore",
               "--Mdir", objects, "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", "amo_tb",
               "-o", "bench", "--x-initial", "unique", "--x-assign", "unique", "--output-split", "20000",
               "--output-split-cfuncs", "1000", "-I" + os.path.join(checkout, "tb")]
    command += sources + library.files + [netlist_path, os.path.join(checkout, BENCH), dump]
    run(command, os.path.join(simulation, "verilate.log"))
    run(["make", "-s", "-C", objects, "-f", "Vbench.mk", "-j", "4", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"],
        os.path.join(simulation, "build.log"))

    log = os.path.join(simulation, "run.log")
    run([os.path.join(objects, "bench"), "+verilator+seed+1", "+test=workload", "+period_ns=1.111"], log,
        cwd=checkout)
    with open(log) as handle:
        text = handle.read()
    if "BENCH PASS" not in text:
        raise ReportError("workload did not pass, see %s" % log)
    keep_scope(raw, saif, "amo_tb")
    print("SAIF %s" % saif)


def keep_scope(raw, saif, scope):
    """Copy of a SAIF file with one top-level instance, as OpenSTA reads only one.

    Verilator writes the output registers of a model in a second NET group,
    which OpenSTA skips, so consecutive NET groups of an instance are merged.
    """
    header, body, depth, state = [], [], 0, "header"
    groups, closed = [], None
    with open(raw) as handle:
        for line in handle:
            opening = depth
            bare = re.sub(r"\\.", "", line)
            depth += bare.count("(") - bare.count(")")
            instance = re.match(r"\s*\(INSTANCE\s+(\S+)", line)
            if opening == 1 and instance:
                state = "keep" if instance.group(1) == scope else "skip"
            merge = closed == "NET" and line.strip() == "(NET"
            closed = None
            if depth > opening:
                groups.append(line.split()[0].lstrip("("))
            elif depth < opening:
                closed = groups.pop()
            if state == "header":
                header.append(line)
            elif state == "keep" and depth >= 1:
                if merge:
                    body.pop()
                else:
                    body.append(line)
    if not body:
        raise ReportError("no instance %s in %s" % (scope, raw))
    with open(saif, "w") as handle:
        handle.writelines(header + body + [")\n"])


# ------------------------------------------------------------------------------
# Power tables
# ------------------------------------------------------------------------------

UNIT = re.compile(r"^(u_[a-z_]+|g_lane\[\d+\])\.")
ASSUMED_MW = 36.0
CLOCK_ENABLES = {"rclk": "ren_in", "wclk": "wen_in", "clk": "ce_in"}


def read_table(path, keys):
    if not os.path.exists(path):
        raise ReportError("missing %s" % path)
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(keys)] != keys:
            raise ReportError("%s does not start with %s" % (path, " ".join(keys)))
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ReportError("%s: bad line %s" % (path, line.strip()))
            rows.append(dict(zip(header, [field.replace("\\", "") for field in fields])))
    if not rows:
        raise ReportError("%s is empty" % path)
    return rows


def report_totals(path):
    """Group rows of report_power in watts."""
    if not os.path.exists(path):
        raise ReportError("missing %s" % path)
    groups = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                             line)
            if match:
                groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    if "Total" not in groups:
        raise ReportError("no Total line in %s" % path)
    return groups


def unit_of(name):
    match = UNIT.match(name)
    if match:
        return match.group(1)
    return "eco_lock_* (lock ECO)" if name.startswith("eco_lock_") else "top/unnamed"


def register_group(name):
    if name.startswith("_"):
        return "(renamed by synthesis)"
    return re.sub(r"\[\d+\]$", "[*]", name.split("$")[0])


def mw(value):
    return "%.3f" % (value * 1e3)


def table(lines, header, rows):
    lines.append("| " + " | ".join(header) + " |")
    lines.append("|" + "|".join("---" if index == 0 else "---:" for index in range(len(header))) + "|")
    for row in rows:
        lines.append("| " + " | ".join(str(cell) for cell in row) + " |")
    lines.append("")


class Power:
    def __init__(self):
        self.internal = self.switching = self.leakage = 0.0
        self.count = 0

    def add(self, internal, switching, leakage, count=1):
        self.internal += internal
        self.switching += switching
        self.leakage += leakage
        self.count += count

    def total(self):
        return self.internal + self.switching + self.leakage

    def row(self, name):
        return [name, self.count, mw(self.internal), mw(self.switching), mw(self.leakage), mw(self.total())]


def tables(arguments):
    run_dir = existing("POWER_OUT")
    output = environment("POWER_TABLES")
    totals = report_totals(os.path.join(run_dir, "power.rpt"))
    report_totals(os.path.join(run_dir, "power_clock_only.rpt"))
    power_keys = ["instance", "master", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = read_table(os.path.join(run_dir, "instances.tsv"), power_keys)
    clock_only = {row["instance"]: row for row in read_table(os.path.join(run_dir, "clock_only.tsv"), power_keys)}
    tree = {row["instance"]: row for row in
            read_table(os.path.join(run_dir, "clock_tree.tsv"), ["instance", "master", "kind", "clock", "gate"])}
    sinks = read_table(os.path.join(run_dir, "clock_sinks.tsv"), ["instance", "master", "pin", "clock", "gate"])
    pins = {}
    for row in read_table(os.path.join(run_dir, "pins.tsv"), ["instance", "master", "pin", "density_per_s", "duty"]):
        pins[(row["instance"], row["pin"])] = (float(row["density_per_s"]), float(row["duty"]))
    clock_rate = {"clk": pins[("clk", "clk")][0] / 2, "pclk": pins[("pclk", "pclk")][0] / 2}

    sink_of = {}
    for row in sinks:
        sink_of.setdefault(row["instance"], row)

    classes = {name: Power() for name in ("tree", "gates", "nets", "register_clock", "macro_clock", "register_data",
                                          "combinational", "hold", "ports", "macro_internal", "macro_switching",
                                          "macro_leakage")}
    units = {}
    power_of = {}
    for row in instances:
        name, master = row["instance"], row["master"]
        internal, switching, leakage = (float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
        power_of[name] = (internal, switching, leakage)
        units.setdefault(unit_of(name), Power()).add(internal, switching, leakage)
        if name in tree:
            kind = "gates" if tree[name]["kind"] == "gate" else "tree"
            classes[kind].add(internal, 0.0, leakage)
            classes["nets"].add(0.0, switching, 0.0)
        elif re.match(r"^(SDF|DFF)", master):
            if name not in clock_only:
                raise ReportError("no clock-only power of %s" % name)
            clock_internal = float(clock_only[name]["internal_w"])
            classes["register_clock"].add(clock_internal, 0.0, 0.0)
            classes["register_data"].add(internal - clock_internal, switching, leakage)
        elif master.startswith("fake"):
            if name not in clock_only:
                raise ReportError("no clock-only power of %s" % name)
            clock_internal = float(clock_only[name]["internal_w"])
            classes["macro_clock"].add(clock_internal, 0.0, 0.0)
            classes["macro_internal"].add(internal - clock_internal, 0.0, 0.0)
            classes["macro_switching"].add(0.0, switching, 0.0)
            classes["macro_leakage"].add(0.0, 0.0, leakage)
        elif re.match(r"^hold\d+$", name):
            classes["hold"].add(internal, switching, leakage)
        elif re.match(r"^(input|output)\d+$", name):
            classes["ports"].add(internal, switching, leakage)
        else:
            classes["combinational"].add(internal, switching, leakage)
    summed = sum(power.total() for power in classes.values())
    reported = totals["Total"][3]
    if abs(summed - reported) > 1e-3 * reported:
        raise ReportError("classes sum to %.6f W and report_power gives %.6f W" % (summed, reported))

    lines = ["# Power by class", ""]
    labels = [("tree", "Clock tree buffers and inverters (a)"), ("gates", "Clock gates, ICG (b)"),
              ("nets", "Clock nets, switching (c)"), ("register_clock", "Register clock pins (d)"),
              ("macro_clock", "Macro clock pins (e)"), ("register_data", "Register data"),
              ("combinational", "Combinational logic"), ("hold", "Hold buffers (hold*)"),
              ("ports", "Port buffers (input*, output*)"), ("macro_internal", "Macros, other internal"),
              ("macro_switching", "Macros, output switching"), ("macro_leakage", "Macros, leakage")]
    everything = Power()
    rows = []
    for key, label in labels:
        power = classes[key]
        rows.append(power.row(label))
        everything.add(power.internal, power.switching, power.leakage, power.count)
    rows.append(everything.row("Total, report_power"))
    leakage = Power()
    leakage.add(0.0, 0.0, everything.leakage, everything.count)
    rows.append(leakage.row("Leakage, all classes"))
    rows.append(["Assumed macro power", "-", "-", "-", "-", "%.3f" % ASSUMED_MW])
    rows.append(["Total with the assumed macro power", "-", "-", "-", "-",
                 "%.3f" % (everything.total() * 1e3 + ASSUMED_MW)])
    table(lines, ["Class", "Instances", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"], rows)

    lines += ["report_power groups:", ""]
    table(lines, ["Group", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"],
          [[group] + [mw(value) for value in values] for group, values in totals.items()])

    # Units
    lines += ["# Power by unit", ""]
    lanes = Power()
    rows = []
    for name in sorted(units, key=lambda unit: (unit.startswith("g_lane"), unit in ("top/unnamed",), unit)):
        power = units[name]
        if name.startswith("g_lane"):
            lanes.add(power.internal, power.switching, power.leakage, power.count)
        rows.append(power.row(name))
    rows.append(lanes.row("g_lane[*], together"))
    table(lines, ["Unit", "Instances", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"], rows)

    # Clock gates
    gates = [name for name in tree if tree[name]["kind"] == "gate"]
    driven = {}
    for row in sinks:
        if re.match(r"^(SDF|DFF)", row["master"]) and row["gate"] != "-":
            driven[row["gate"]] = driven.get(row["gate"], 0) + 1
    lines += ["# Clock gates", ""]
    rows = []
    gate_power = []
    for name in sorted(gates):
        enable = pins.get((name, "ENA"))
        gated = pins.get((name, "GCLK"))
        if enable is None or gated is None:
            raise ReportError("no ENA or GCLK activity of %s" % name)
        own = sum(power_of[name])
        gate_power.append(own)
        rows.append([name, unit_of(name), driven.get(name, 0), "%.3f" % enable[1],
                     "%.3f" % (gated[0] / 2 / clock_rate[tree[name]["clock"]]), "%.2f" % (own * 1e6)])
    table(lines, ["Gate", "Unit", "Register clock pins", "ENA high probability", "Enabled edges per clock edge",
                  "Own power (uW)"], rows)
    mean_gate = sum(gate_power) / len(gate_power)
    lines += ["Mean power of one clock gate %.2f uW." % (mean_gate * 1e6), ""]

    # Registers behind a gate
    lines += ["# Registers behind a gate, by unit", ""]
    counts = {}
    for row in sinks:
        if re.match(r"^(SDF|DFF)", row["master"]):
            entry = counts.setdefault(unit_of(row["instance"]), [0, 0, 0.0, 0.0])
            behind = row["gate"] != "-"
            entry[0 if behind else 1] += 1
            entry[2 if behind else 3] += float(clock_only[row["instance"]]["internal_w"])
    table(lines, ["Unit", "Gated registers", "Ungated registers", "Gated clock-pin power (mW)",
                  "Ungated clock-pin power (mW)"],
          [[unit] + entry[:2] + [mw(entry[2]), mw(entry[3])] for unit, entry in sorted(counts.items())])

    # Register groups
    groups = {}
    for row in sinks:
        if not re.match(r"^(SDF|DFF)", row["master"]):
            continue
        name = row["instance"]
        state = pins.get((name, "QN")) or pins.get((name, "Q"))
        if state is None:
            raise ReportError("no Q or QN activity of %s" % name)
        key = (unit_of(name), register_group(name), row["gate"] != "-")
        group = groups.setdefault(key, {"count": 0, "clock": 0.0, "rates": [], "edges": []})
        group["count"] += 1
        group["clock"] += float(clock_only[name]["internal_w"])
        rate = clock_rate[row["clock"]]
        group["rates"].append(state[0] / rate)
        group["edges"].append(pins[(name, "CLK")][0] / 2 / rate)

    def group_rows(selected):
        rows = []
        for (unit, name, behind), group in selected:
            average = sum(group["rates"]) / group["count"]
            busiest = max(group["rates"])
            edges = sum(group["edges"]) / group["count"]
            # Gating cannot enable fewer cycles than its busiest bit toggles on.
            saving = group["clock"] * (1 - min(busiest, 1.0)) - mean_gate
            rows.append([name, unit, "yes" if behind else "no", group["count"], mw(group["clock"]),
                         "%.3f" % edges, "%.4f" % average, "%.4f" % busiest,
                         "-" if behind else mw(max(saving, 0.0))])
        return rows

    header = ["Register group", "Unit", "Gated", "Registers", "Clock-pin power (mW)", "Clock edges per cycle",
              "Q toggles per cycle, mean", "Q toggles per cycle, busiest bit", "Gating saving bound (mW)"]
    ungated = sorted(((key, group) for key, group in groups.items() if not key[2]),
                     key=lambda item: -item[1]["clock"])
    lines += ["# Ungated register groups by clock-pin power", ""]
    table(lines, header, group_rows(ungated[:30]))
    # Each gated flop draws its clock-pin power on its enabled edges only, so
    # the same flop clocked every cycle would draw that power over the rate.
    lines += ["# Read-request queue, write staging and egress old-data lines", ""]
    named = {}
    for row in sinks:
        name = row["instance"]
        if not re.search(r"g_read_entry|g_write_entry|u_egress\.g_line", name):
            continue
        key = re.sub(r"\[\d+\]", "[*]", name.split("$")[0])
        entry = named.setdefault(key, {"count": 0, "clock": 0.0, "ungated": 0.0, "gates": set(), "edges": 0.0,
                                       "rates": []})
        edges = pins[(name, "CLK")][0] / 2 / clock_rate[row["clock"]]
        state = pins.get((name, "QN")) or pins.get((name, "Q"))
        entry["count"] += 1
        entry["clock"] += float(clock_only[name]["internal_w"])
        entry["ungated"] += float(clock_only[name]["internal_w"]) / max(edges, 1e-6)
        entry["edges"] += edges
        entry["rates"].append(state[0] / clock_rate[row["clock"]])
        entry["gates"].add(row["gate"])
    rows = []
    for key, entry in sorted(named.items()):
        if "-" in entry["gates"]:
            raise ReportError("%s is partly ungated" % key)
        saving = entry["ungated"] - entry["clock"] - len(entry["gates"]) * mean_gate
        rows.append([key, unit_of(key), entry["count"], len(entry["gates"]), mw(entry["clock"]), mw(entry["ungated"]),
                     "%.3f" % (entry["edges"] / entry["count"]), "%.4f" % (sum(entry["rates"]) / entry["count"]),
                     mw(saving)])
    table(lines, ["Register group", "Unit", "Registers", "Gates", "Clock-pin power, gated (mW)",
                  "Clock-pin power, every cycle (mW)", "Enabled edges per cycle, mean", "Q toggles per cycle, mean",
                  "Saving of the gates (mW)"], rows)

    # Macro clock pins
    lines += ["# Macro clock pins", ""]
    rows = []
    total_saving = 0.0
    for row in sorted(sinks, key=lambda item: (item["instance"], item["pin"])):
        if not row["master"].startswith("fake"):
            continue
        name = row["instance"]
        clock_pins = [pin for pin in CLOCK_ENABLES if (name, pin) in pins]
        share = pins[(name, row["pin"])][0] / sum(pins[(name, pin)][0] for pin in clock_pins)
        pin_power = float(clock_only[name]["internal_w"]) * share
        enable_pin = CLOCK_ENABLES[row["pin"]]
        if (name, enable_pin) not in pins:
            raise ReportError("no %s activity of %s" % (enable_pin, name))
        duty = pins[(name, enable_pin)][1]
        saving = pin_power * (1 - duty) - mean_gate
        total_saving += saving
        rows.append([name, row["master"], row["pin"], mw(pin_power), enable_pin, "%.3f" % duty, mw(saving)])
    rows.append(["All macro clock pins", "-", "-", mw(classes["macro_clock"].internal), "-", "-", mw(total_saving)])
    table(lines, ["Macro", "Master", "Clock pin", "Clock-pin power (mW)", "Enable", "Enable high probability",
                  "Gating saving (mW)"], rows)

    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    print("TABLES %s" % output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("activity", "tables"))
    arguments = parser.parse_args()
    try:
        if arguments.step == "activity":
            activity(arguments)
        else:
            tables(arguments)
    except (ReportError, NetlistError, OSError, subprocess.TimeoutExpired) as error:
        print("ERROR %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
