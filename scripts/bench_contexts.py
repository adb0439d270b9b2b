#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bench_contexts.py
# Bench runs at another number of contexts
# ------------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# Each edit must match exactly once in its file, so a renamed declaration
# stops the check instead of leaving the default in place.
EDITS = (
    ("rtl", "amo.sv", r"(parameter\s+int\s+NUM_CONTEXTS\s*=\s*)32\b"),
    ("tb", "amo_tb.sv", r"(localparam\s+int\s+NUM_CONTEXTS\s*=\s*)32\b"),
)

ICG_MODEL = """\
module {name} (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

KIT_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s+\w+\s*\(", re.M)

VERILATOR_OPTIONS = ["--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
                     "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main", "--exe",
                     "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
                     "--output-groups", "4", "--output-split-cfuncs", "1000"]

FAILURE_WORDS = ("BENCH FAIL", "%Error", "%Fatal", "Assertion failed")


class CheckError(Exception):
    pass


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

def copy_sources(work, contexts):
    for folder in ("rtl", "tb"):
        target = os.path.join(work, folder)
        shutil.rmtree(target, ignore_errors=True)
        os.makedirs(target)
        for name in sorted(os.listdir(os.path.join(ROOT, folder))):
            if name.endswith(".sv"):
                shutil.copy(os.path.join(ROOT, folder, name), target)
    for folder, name, pattern in EDITS:
        path = os.path.join(work, folder, name)
        with open(path) as handle:
            text = handle.read()
        text, count = re.subn(pattern, r"\g<1>%d" % contexts, text)
        if count != 1:
            raise CheckError("%s/%s: %d declarations of NUM_CONTEXTS = 32, expected one" % (folder, name, count))
        with open(path, "w") as handle:
            handle.write(text)


def copied(work, path):
    folder, name = os.path.split(path)
    if folder in ("rtl", "tb"):
        return os.path.join(work, folder, name)
    return os.path.join(ROOT, path)


# Macro models from the sign-off configuration, and a latch model for each kit
# clock gate that the RTL instantiates
def write_models(work, design, config, listed):
    lines = ["`timescale 1ns/1ps"]
    for macro in config.get("macro", []):
        for path in macro.get("model", []):
            if path in listed:
                continue
            if not os.path.exists(os.path.join(ROOT, path)):
                raise CheckError("model %s of macro %s does not exist" % (path, macro["name"]))
            lines.append('`include "%s"' % copied(work, path))
    cells = set()
    for path in design["files"]:
        with open(copied(work, path)) as handle:
            cells.update(KIT_CELL.findall(handle.read()))
    for cell in sorted(cells):
        if not cell.startswith("ICG"):
            raise CheckError("kit cell %s in the RTL has no model here" % cell)
        lines.append(ICG_MODEL.format(name=cell))
    path = os.path.join(work, "models.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

def build(work, design, config):
    bench = design["bench"]
    design_files = [copied(work, path) for path in design["files"]]
    bench_files = [copied(work, path) for path in bench["files"]]
    models = write_models(work, design, config, set(design["files"]) | set(bench["files"]))

    # Packages first, as the sign-off build orders them
    packages = [path for path in design_files + bench_files if path.endswith("_pkg.sv")]
    others = [path for path in design_files + bench_files if not path.endswith("_pkg.sv")]
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    includes = ["-I" + os.path.join(work, "tb"), "-I" + os.path.join(work, "rtl")]
    includes += ["-I" + os.path.join(ROOT, path) for path in design.get("inc", []) + bench.get("inc", [])]
    command = (["verilator", "--timescale", bench.get("timescale", "1ns/1ps")] + VERILATOR_OPTIONS +
               ["--Mdir", objects, "--top-module", bench["top"]] + includes + packages + [models] + others)
    log_path = os.path.join(work, "build.log")
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise CheckError("Verilator failed, see %s" % log_path)
        make = ["make", "-s", "-C", objects, "-f", "Vbench.mk", "-j", "4", "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
        log.write(" ".join(make) + "\n")
        log.flush()
        if subprocess.run(make, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise CheckError("the C++ build failed, see %s" % log_path)
    return os.path.join(objects, "bench")


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def bench_lines(text):
    return [line for line in text.splitlines() if line.strip() and not line.startswith("- ")
            and not line.startswith("SIGNOFF ")]


def run_one(binary, plusargs, period_ns, work, timeout):
    name = run_name(plusargs)
    log_path = os.path.join(work, "run.%s.log" % name)
    command = [binary, "+verilator+seed+1"] + plusargs.split() + ["+period_ns=%s" % period_ns]
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
        text, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        code = None
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n" + text)
    walltime = re.search(r"walltime ([\d.]+) s", text)
    seconds = float(walltime.group(1)) if walltime else 0.0
    failures = [line for line in text.splitlines() if any(word in line for word in FAILURE_WORDS)]
    lines = bench_lines(text)
    if code is None:
        return name, "timed out after %d s" % timeout, seconds
    if failures:
        return name, failures[0].strip(), seconds
    if not lines or lines[-1].strip() != "BENCH PASS":
        return name, "last line is %r" % (lines[-1].strip() if lines else ""), seconds
    if code != 0:
        return name, "exit code %d" % code, seconds
    return name, None, seconds


def main():
    parser = argparse.ArgumentParser(description="Every bench run at another NUM_CONTEXTS")
    parser.add_argument("--contexts", type=int, default=24)
    parser.add_argument("--work", default=None)
    parser.add_argument("-j", "--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work or os.path.join(ROOT, "build", "bench_contexts_%d" % arguments.contexts))

    try:
        with open(os.path.join(ROOT, "design.json")) as handle:
            design = json.load(handle)
        with open(os.path.join(ROOT, "signoff", "amo.toml"), "rb") as handle:
            config = tomllib.load(handle)
        os.makedirs(work, exist_ok=True)
        copy_sources(work, arguments.contexts)
        binary = build(work, design, config)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print("bench-contexts: FAIL at %d contexts: %s" % (arguments.contexts, error))
        return 1

    period_ns = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    if not runs:
        print("bench-contexts: FAIL at %d contexts: design.json lists no bench runs" % arguments.contexts)
        return 1
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda plusargs: run_one(binary, plusargs, period_ns, work, arguments.timeout), runs))

    failed = []
    total = 0.0
    for name, reason, seconds in results:
        total += seconds
        print("%-20s %-4s %6.2f s  %s" % (name, "FAIL" if reason else "PASS", seconds, reason or "BENCH PASS"))
        if reason:
            failed.append(name)
    print("simulation %.1f s over %d runs, logs in %s" % (total, len(results), work))
    if failed:
        print("bench-contexts: FAIL at %d contexts in: %s" % (arguments.contexts, " ".join(failed)))
        return 1
    print("bench-contexts: PASS at %d contexts" % arguments.contexts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
