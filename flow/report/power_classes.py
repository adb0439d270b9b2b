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

    dump = os.path.join(simulation, "power_dump.sv")
    with open(dump, "w") as handle:
        handle.write(DUMP.format(saif=os.path.abspath(saif)))

    objects = os.path.join(simulation, "obj")
    sources = [os.path.join(checkout, name) for name in SOURCES]
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--trace-saif",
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
    if not os.path.getsize(saif):
        raise ReportError("empty SAIF %s" % saif)
    print("SAIF %s" % saif)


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
