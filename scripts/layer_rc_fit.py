# ------------------------------------------------------------------------------
# layer_rc_fit.py
# Per-layer wire RC fitted to the block's extraction
# ------------------------------------------------------------------------------

# Runs under openroad -python, which provides odb

import os
import re
import subprocess
import sys

import numpy
import odb

FIT_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
WIRE_LAYERS = ["M1"] + FIT_LAYERS
CUT_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6"]
MIN_FIT_LENGTH_UM = 5.0


def fail(message):
    print(f"MISS  {message}")
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


run_name = setting("LAYER_RC_RUN")
design_file = setting("LAYER_RC_DESIGN")
spef_file = setting("LAYER_RC_SPEF")
out_file = setting("LAYER_RC_OUT")
report_file = setting("LAYER_RC_REPORT")
for path in (design_file, spef_file):
    if not os.path.exists(path):
        fail(f"{path} not found")

# ------------------------------------------------------------------------------
# Routed length per layer and via count per cut layer, from the database
# ------------------------------------------------------------------------------

database = odb.dbDatabase.create()
odb.read_db(database, design_file)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

routing = {}
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    lengths = dict.fromkeys(WIRE_LAYERS, 0.0)
    vias = dict.fromkeys(CUT_LAYERS, 0)
    other = 0.0
    iterator = odb.dbWirePathItr()
    iterator.begin(net.getWire())
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                bottom = via.getBottomLayer().getName()
                cut = "V" + bottom[1:]
                if cut in vias:
                    vias[cut] += 1
            else:
                layer = shape.getTechLayer().getName()
                if layer in lengths:
                    lengths[layer] += shape.getLength() / dbu
                else:
                    other += shape.getLength() / dbu
    routing[net.getName()] = (net.getSigType() == "CLOCK", lengths, vias, other)

# ------------------------------------------------------------------------------
# Total resistance and capacitance per net, from the SPEF
# ------------------------------------------------------------------------------

UNIT_SCALE = {"": 1.0, "K": 1e3, "M": 1e-3, "U": 1e-6, "N": 1e-9, "P": 1e-12, "F": 1e-15}


def unit_value(line):
    number, unit = line.split()[1:3]
    prefix = unit[:-3] if unit.upper().endswith("OHM") else unit[:-1]
    return float(number) * UNIT_SCALE[prefix.upper()]


names = {}
extracted = {}
ohms_per_unit = 1.0
farads_per_unit = 1e-12
with open(spef_file) as spef:
    section = None
    net = None
    for line in spef:
        if line.startswith("*R_UNIT"):
            ohms_per_unit = unit_value(line)
        elif line.startswith("*C_UNIT"):
            farads_per_unit = unit_value(line)
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            fields = line.split()
            net = names.get(fields[1], re.sub(r"\\(.)", r"\1", fields[1]))
            extracted[net] = [0.0, float(fields[2]) * farads_per_unit * 1e15]
            section = None
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            section = None
            net = None
        elif line.startswith("*"):
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = re.sub(r"\\(.)", r"\1", fields[1])
                else:
                    section = None
            elif section == "res":
                section = None
        elif section == "res" and net is not None:
            fields = line.split()
            if len(fields) >= 4:
                extracted[net][0] += float(fields[3]) * ohms_per_unit

if not extracted:
    fail(f"no nets in {spef_file}")

# ------------------------------------------------------------------------------
# Least-squares fits
# ------------------------------------------------------------------------------

# Ordinary least squares over nets, so that long nets, whose RC matters most
# to timing, carry the most weight. A column that comes out negative is
# dropped and the fit repeated, since a negative per-um value cannot be set.
signal = []
clock = []
for name, (is_clock, lengths, vias, other) in routing.items():
    if name not in extracted:
        continue
    total = sum(lengths.values()) + other
    if total < MIN_FIT_LENGTH_UM or other > 0.0:
        continue
    row = ([lengths[layer] for layer in WIRE_LAYERS], [vias[cut] for cut in CUT_LAYERS],
           extracted[name][0], extracted[name][1], total)
    (clock if is_clock else signal).append(row)

if len(signal) < 10 * (len(WIRE_LAYERS) + len(CUT_LAYERS)):
    fail(f"only {len(signal)} routed signal nets matched the SPEF")

length_matrix = numpy.array([row[0] for row in signal])
via_matrix = numpy.array([row[1] for row in signal], dtype=float)
net_resistance = numpy.array([row[2] for row in signal])
net_capacitance = numpy.array([row[3] for row in signal])


def fit(matrix, target, columns):
    keep = [column for column in range(matrix.shape[1]) if matrix[:, column].any()]
    while True:
        solution, _, _, _ = numpy.linalg.lstsq(matrix[:, keep], target, rcond=None)
        if (solution >= 0).all() or len(keep) == 1:
            break
        keep = [column for column, value in zip(keep, solution) if value >= 0]
    values = dict.fromkeys(columns, None)
    for column, value in zip(keep, solution):
        values[columns[column]] = float(value)
    predicted = matrix[:, keep] @ solution
    residual = target - predicted
    used = dict(zip(columns, (matrix > 0).sum(axis=0)))
    quality = {
        "r2": 1.0 - float((residual ** 2).sum() / ((target - target.mean()) ** 2).sum()),
        "rms_pct": 100.0 * float(numpy.sqrt(((residual / target) ** 2).mean())),
        "bias_pct": 100.0 * float(residual.sum() / target.sum()),
    }
    return values, quality, used


resistance, resistance_fit, resistance_used = fit(
    numpy.hstack([length_matrix, via_matrix]), net_resistance, WIRE_LAYERS + CUT_LAYERS)
capacitance, capacitance_fit, capacitance_used = fit(length_matrix, net_capacitance, WIRE_LAYERS)


# Estimates that know no layer get the fitted layers' values weighted by the
# length each class of net has on them. Vias stay out, as in the platform's.
def ratios(rows):
    usage = numpy.array([row[0] for row in rows]).sum(axis=0)
    ohms = farads = length = 0.0
    for index, layer in enumerate(WIRE_LAYERS):
        if resistance[layer] is not None and capacitance[layer] is not None:
            ohms += resistance[layer] * usage[index]
            farads += capacitance[layer] * usage[index]
            length += usage[index]
    return ohms / length, farads / length


signal_ratio = ratios(signal)
clock_ratio = ratios(clock) if clock else None

# ------------------------------------------------------------------------------
# Report and Tcl file
# ------------------------------------------------------------------------------

signal_length = length_matrix.sum(axis=0)
lines = [
    f"Design      {design_file}",
    f"SPEF        {spef_file}",
    f"Nets        {len(signal)} signal, {len(clock)} clock (at least {MIN_FIT_LENGTH_UM:g} um, M1 to M7 only)",
    "",
    f"{'layer':<6} {'ohm_per_um':>11} {'fF_per_um':>10} {'length_um':>11} {'nets':>7}",
]
for index, layer in enumerate(WIRE_LAYERS):
    ohms = resistance[layer]
    farads = capacitance[layer]
    lines.append(f"{layer:<6} {ohms if ohms is not None else float('nan'):11.3f} "
                 f"{farads if farads is not None else float('nan'):10.4f} "
                 f"{signal_length[index]:11.0f} {resistance_used[layer]:7d}")
lines.append("")
lines.append(f"{'cut':<6} {'ohm_per_cut':>11} {'cuts':>10}")
via_count = via_matrix.sum(axis=0)
for index, cut in enumerate(CUT_LAYERS):
    ohms = resistance[cut]
    lines.append(f"{cut:<6} {ohms if ohms is not None else float('nan'):11.3f} {via_count[index]:10.0f}")
lines.append("")
lines.append(f"{'fit':<14} {'r2':>8} {'rms_pct':>8} {'bias_pct':>9}")
for label, quality in (("resistance", resistance_fit), ("capacitance", capacitance_fit)):
    lines.append(f"{label:<14} {quality['r2']:8.4f} {quality['rms_pct']:8.2f} {quality['bias_pct']:9.2f}")
lines.append("")
lines.append(f"signal nets   {signal_ratio[0]:8.3f} ohm/um {signal_ratio[1]:8.4f} fF/um")
if clock_ratio:
    lines.append(f"clock nets    {clock_ratio[0]:8.3f} ohm/um {clock_ratio[1]:8.4f} fF/um")
missing = [layer for layer in FIT_LAYERS
           if resistance[layer] is None or capacitance[layer] is None]
if missing:
    lines.append("")
    lines.append(f"MISS  no positive fit on {' '.join(missing)}")
report = "\n".join(lines)
print(report)
os.makedirs(os.path.dirname(os.path.abspath(report_file)), exist_ok=True)
with open(report_file, "w") as stream:
    stream.write(report + "\n")
if missing:
    sys.exit(1)

try:
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True, check=True).stdout.strip()
except (OSError, subprocess.CalledProcessError):
    commit = "unknown"

# Units are those of the Liberty files: kohm and fF per um
tcl = [
    "# " + "-" * 78,
    "# layer_rc.tcl",
    "# Wire RC fitted to the block's own extraction",
    "# " + "-" * 78,
    "",
    "# Generated by scripts/layer_rc_fit.py, do not edit. Source it after the",
    "# platform's setRC.tcl: layers and cuts not listed keep the platform's values.",
    f"#   run       {run_name}, commit {commit}",
    f"#   database  {os.path.relpath(design_file)}",
    f"#   SPEF      {os.path.relpath(spef_file)}",
    "# Least squares over the routed signal nets: each net's total R (SPEF) against",
    "# its routed length per layer and via count per cut layer (odb), and its total",
    "# C, coupling included, against its length per layer.",
    f"#   resistance   r2 {resistance_fit['r2']:.4f}, rms error {resistance_fit['rms_pct']:.1f}% a net",
    f"#   capacitance  r2 {capacitance_fit['r2']:.4f}, rms error {capacitance_fit['rms_pct']:.1f}% a net",
    "",
]
for layer in FIT_LAYERS:
    tcl.append(f"set_layer_rc -layer {layer} -resistance {resistance[layer] / 1e3:.5E} "
               f"-capacitance {capacitance[layer]:.5E}")
tcl.append("")
for cut in CUT_LAYERS:
    if resistance[cut] is not None:
        tcl.append(f"set_layer_rc -via {cut} -resistance {resistance[cut] / 1e3:.5E}")
tcl.append("")
tcl.append(f"set_wire_rc -signal -resistance {signal_ratio[0] / 1e3:.5E} -capacitance {signal_ratio[1]:.5E}")
if clock_ratio:
    tcl.append(f"set_wire_rc -clock  -resistance {clock_ratio[0] / 1e3:.5E} -capacitance {clock_ratio[1]:.5E}")
os.makedirs(os.path.dirname(os.path.abspath(out_file)), exist_ok=True)
with open(out_file, "w") as stream:
    stream.write("\n".join(tcl) + "\n")
print(f"Wrote {out_file}")
