#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_buffers.py
# Hold buffers by class and stage, from hold_buffers.tcl
# ------------------------------------------------------------------------------

import csv
import os
import statistics
import sys
from collections import Counter, defaultdict

FIELDS_BUFFERS = ["buffer", "master", "first_stage", "first_master", "source", "endpoints"]
FIELDS_ENDS = ["endpoint", "slack_ps", "startpoint", "launch_net", "capture_net", "launch_ps", "capture_ps",
               "skew_ps", "hold_cells", "hold_delay_ps"]
CLASSES = ["shift, same leaf", "shift, across leaves", "fabric port registers", "memory port", "macro inputs",
           "lock", "other"]


def fail(message):
    print(f"hold_buffers.py: {message}", file=sys.stderr)
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


def read_table(path, fields):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != fields:
            fail(f"{path}: unexpected header {reader.fieldnames}")
        rows = list(reader)
    if not rows:
        fail(f"{path} is empty")
    return rows


def plain(name):
    return name.replace("\\", "")


def number(text):
    return None if text in ("-", "") else float(text)


def read_ends(path):
    ends = {}
    for row in read_table(path, FIELDS_ENDS):
        for key in ("slack_ps", "launch_ps", "capture_ps", "skew_ps", "hold_delay_ps"):
            row[key] = number(row[key])
        row["hold_cells"] = int(row["hold_cells"])
        ends[row["endpoint"]] = row
    return ends


def classify(endpoint, timing, source):
    instance, _, pin = endpoint.rpartition("/")
    # A buffer inside a logic cone has no timed endpoint, so its start is the
    # port ahead of its chain, if any
    start = timing["startpoint"] if timing else source.removeprefix("port:")
    if instance.endswith("u_macro"):
        return "macro inputs"
    if pin == "SI" and timing and timing["launch_net"] != "-":
        return "shift, same leaf" if timing["launch_net"] == timing["capture_net"] else "shift, across leaves"
    if start.startswith("fab_"):
        return "fabric port registers"
    if start.startswith("mem_"):
        return "memory port"
    if instance.startswith("u_lock."):
        return "lock"
    return "other"


def other_kind(endpoint, timing):
    pin = endpoint.rpartition("/")[2]
    if not timing:
        return f"{pin}, untimed"
    start = timing["startpoint"]
    if "/" not in start:
        return f"{pin} from port {start.split('[')[0]}"
    return f"{pin} from register"


def egress_line(net):
    if "u_egress.g_line[" not in net:
        return None
    return net.split("u_egress.g_line[")[1].split("]")[0]


def summary(values):
    values = [value for value in values if value is not None]
    if not values:
        return "-", "-", "-"
    return f"{min(values):.1f}", f"{statistics.median(values):.1f}", f"{max(values):.1f}"


def main():
    buffers = read_table(setting("AMO_BUFFERS"), FIELDS_BUFFERS)
    modes = {"shift": read_ends(setting("AMO_ENDS_SHIFT")), "func": read_ends(setting("AMO_ENDS_FUNC"))}
    output = setting("AMO_SUMMARY")

    records = []
    for row in buffers:
        endpoints = [plain(name) for name in row["endpoints"].split(",") if name]
        best = None
        for endpoint in endpoints:
            for mode, ends in modes.items():
                timing = ends.get(endpoint.removeprefix("port:"))
                if timing and (best is None or timing["slack_ps"] < best[2]["slack_ps"]):
                    best = (endpoint, mode, timing)
        if best is None:
            sequential = [name for name in endpoints if name.rpartition("/")[2] in ("D", "SI", "SE")
                          or name.rpartition("/")[0].endswith("u_macro")]
            endpoint = sequential[0] if sequential else (endpoints[0] if endpoints else "-")
            best = (endpoint, "-", None)
        endpoint, mode, timing = best
        group = classify(endpoint, timing, plain(row["source"]))
        records.append({
            "buffer": row["buffer"], "master": row["master"], "stage": row["first_stage"],
            "first_master": row["first_master"], "endpoint": endpoint, "mode": mode, "timing": timing,
            "class": group, "other": other_kind(endpoint, timing) if group == "other" else "",
            "endpoints": len(endpoints),
        })

    stages = sorted({record["stage"] for record in records})
    lines = []
    lines.append(f"hold buffers: {len(records)}")
    lines.append("")
    lines.append("## Masters in the final block")
    lines.append("")
    for master, count in Counter(record["master"] for record in records).most_common():
        lines.append(f"| {master} | {count} |")
    lines.append("")
    lines.append("## Buffers by class and first stage")
    lines.append("")
    lines.append("| class | " + " | ".join(stages) + " | total |")
    lines.append("|---" * (len(stages) + 2) + "|")
    by_class = defaultdict(Counter)
    for record in records:
        by_class[record["class"]][record["stage"]] += 1
    for group in CLASSES:
        counts = by_class[group]
        lines.append(f"| {group} | " + " | ".join(str(counts[stage]) for stage in stages)
                     + f" | {sum(counts.values())} |")
    lines.append("| all | " + " | ".join(str(sum(by_class[g][stage] for g in CLASSES)) for stage in stages)
                 + f" | {len(records)} |")
    lines.append("")

    lines.append("## Slack and skew by class (ps at FF, worst mode per buffer)")
    lines.append("")
    lines.append("| class | buffers | endpoints | untimed | slack now min/med/max | chain delay min/med/max "
                 "| slack without chain min/med/max | skew min/med/max |")
    lines.append("|---|---|---|---|---|---|---|---|")
    for group in CLASSES:
        chosen = [record for record in records if record["class"] == group]
        timed = [record for record in chosen if record["timing"]]
        ends = {record["endpoint"] for record in chosen}
        slack = summary([r["timing"]["slack_ps"] for r in timed])
        chain = summary([r["timing"]["hold_delay_ps"] for r in timed])
        without = summary([r["timing"]["slack_ps"] - r["timing"]["hold_delay_ps"] for r in timed])
        skew = summary([r["timing"]["skew_ps"] for r in timed])
        lines.append(f"| {group} | {len(chosen)} | {len(ends)} | {len(chosen) - len(timed)} | {'/'.join(slack)} "
                     f"| {'/'.join(chain)} | {'/'.join(without)} | {'/'.join(skew)} |")
    lines.append("")

    lines.append("## Other buffers by endpoint pin and start")
    lines.append("")
    for kind, count in Counter(r["other"] for r in records if r["class"] == "other").most_common():
        lines.append(f"| {kind} | {count} |")
    lines.append("")

    lines.append("## Shift buffers by launch-to-capture skew at FF")
    lines.append("")
    lines.append("| skew bin (ps) | same leaf | across leaves | across, egress capture | across, egress launch |")
    lines.append("|---|---|---|---|---|")
    bins = defaultdict(Counter)
    for record in records:
        timing = record["timing"]
        if not record["class"].startswith("shift") or timing is None or timing["skew_ps"] is None:
            continue
        low = int(timing["skew_ps"] // 10) * 10
        bins[low][record["class"]] += 1
        if record["class"] == "shift, across leaves":
            if egress_line(timing["capture_net"]) is not None:
                bins[low]["egress capture"] += 1
            if egress_line(timing["launch_net"]) is not None:
                bins[low]["egress launch"] += 1
    for low in sorted(bins):
        counts = bins[low]
        lines.append(f"| {low} to {low + 10} | {counts['shift, same leaf']} | {counts['shift, across leaves']} "
                     f"| {counts['egress capture']} | {counts['egress launch']} |")
    lines.append("")

    lines.append("## Buffers touching the egress line trees (launch or capture leaf in u_egress.g_line)")
    lines.append("")
    lines.append("| class | capture on egress | launch on egress | both, same line | both, same leaf |")
    lines.append("|---|---|---|---|---|")
    for group in CLASSES:
        capture = launch = both = same = 0
        for record in records:
            timing = record["timing"]
            if record["class"] != group or timing is None:
                continue
            line_capture = egress_line(timing["capture_net"])
            line_launch = egress_line(timing["launch_net"])
            capture += line_capture is not None
            launch += line_launch is not None
            both += line_capture is not None and line_capture == line_launch
            same += line_capture is not None and timing["capture_net"] == timing["launch_net"]
        lines.append(f"| {group} | {capture} | {launch} | {both} | {same} |")
    lines.append("")

    lines.append("## Chain length per timed endpoint (hold cells on its worst path)")
    lines.append("")
    chains = Counter()
    for mode, ends in modes.items():
        for row in ends.values():
            chains[(mode, row["hold_cells"])] += 1
    for (mode, cells), count in sorted(chains.items()):
        lines.append(f"| {mode} | {cells} | {count} |")
    lines.append("")

    with open(output, "w") as stream:
        stream.write("\n".join(lines))
    with open(os.path.splitext(output)[0] + ".tsv", "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t")
        writer.writerow(["buffer", "master", "first_stage", "class", "other", "endpoint", "mode", "slack_ps",
                         "skew_ps", "chain_delay_ps", "launch_net", "capture_net", "endpoints"])
        for record in records:
            timing = record["timing"] or {}
            writer.writerow([record["buffer"], record["master"], record["stage"], record["class"], record["other"],
                             record["endpoint"], record["mode"], timing.get("slack_ps", "-"),
                             timing.get("skew_ps", "-"), timing.get("hold_delay_ps", "-"),
                             timing.get("launch_net", "-"), timing.get("capture_net", "-"), record["endpoints"]])
    print(f"hold_buffers.py: wrote {output}")


if __name__ == "__main__":
    main()
