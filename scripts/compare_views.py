#!/usr/bin/env python3
import argparse
import fnmatch
import sys

parser = argparse.ArgumentParser(description="Port timing of the timing models against the flat block's, corner by corner")
parser.add_argument("--corner", action="append", nargs=3, metavar=("CORNER", "FLAT", "MODEL"), required=True,
                    help="corner name, the flat block's report and the model's report (scripts/port_timing.tcl)")
parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ps, without derates")
parser.add_argument("--async-inputs", nargs="*", default=[], help="inputs bounded by set_max_delay, reported only")
parser.add_argument("--out", required=True, help="comparison table to write")
args = parser.parse_args()

FIGURES = ("setup", "hold", "latest", "earliest")
LABELS = ("nominal", "derated")


def read_report(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL {error}")
    for line in lines:
        fields = line.split()
        if len(fields) != 6 or fields[0] not in LABELS or fields[2] not in ("input", "output") or fields[3] not in FIGURES:
            sys.exit(f"FAIL {path}: line not understood: {line!r}")
        label, group, direction, figure, value, ports = fields
        figures[(label, group, direction, figure)] = (None if value == "none" else float(value), int(ports))
    for label in LABELS:
        if not any(key[0] == label for key in figures):
            sys.exit(f"FAIL {path}: no {label} port timing")
    return figures


def text(value):
    return "untimed" if value is None else f"{value:.1f}"


# The model holds one clock-to-output arc a pin, the latest, so its earliest time is not judged. An asynchronous
# input's set_max_delay -ignore_clock_latency becomes a setup arc that counts the clock latency in the model.
def judged(group, figure):
    return figure != "earliest" and not any(fnmatch.fnmatchcase(name, group) for name in args.async_inputs)


rows = []
failures = []
untimed = []
for corner, flat_path, model_path in args.corner:
    flat = read_report(flat_path)
    model = read_report(model_path)
    for key in set(flat) ^ set(model):
        failures.append(f"{corner} {key[1]} {key[3]} ({key[0]}): only in the {'flat' if key in flat else 'model'} report")
    groups = sorted({key[1:] for key in flat if key in model}, key=lambda k: (k[1], k[0], FIGURES.index(k[2])))
    for group, direction, figure in groups:
        figures = []
        for label in LABELS:
            (flat_value, flat_ports), (model_value, model_ports) = flat[(label, group, direction, figure)], model[(label, group, direction, figure)]
            if flat_ports != model_ports:
                failures.append(f"{corner} {group} {direction}: {flat_ports} ports flat, {model_ports} in the model")
            figures.append((flat_value, model_value))
        (flat_value, model_value), (flat_derated, model_derated) = figures
        if flat_value is None and model_value is None and flat_derated is None and model_derated is None:
            untimed.append(f"{corner} {group} {figure}")
            continue
        difference = derated_difference = ""
        if flat_value is not None and model_value is not None:
            difference = f"{model_value - flat_value:+.1f}"
        if flat_derated is not None and model_derated is not None:
            derated_difference = f"{model_derated - flat_derated:+.1f}"
        if not judged(group, figure):
            verdict = "reported"
        elif difference and abs(model_value - flat_value) <= args.tolerance:
            verdict = "PASS"
        else:
            verdict = "FAIL"
            failures.append(f"{corner} {group} {figure}: model {text(model_value)} ps against flat {text(flat_value)} ps")
        rows.append((corner, group, figure, text(flat_value), text(model_value), difference,
                     text(flat_derated), text(model_derated), derated_difference, verdict))

header = ("corner", "ports", "figure", "flat", "model", "difference", "flat derated", "model derated",
          "difference derated", "verdict")
widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
with open(args.out, "w") as out:
    out.write(rule + "\n")
    out.write("  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip() + "\n")
    out.write(rule + "\n")
    for row in rows:
        out.write("  ".join(str(field).ljust(width) for field, width in zip(row, widths)).rstrip() + "\n")
    out.write(rule + "\n")
    if untimed:
        out.write("\nUntimed in both views: " + ", ".join(untimed) + "\n")

print(open(args.out).read(), end="")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print(f"PASS every judged port group within {args.tolerance:g} ps of the flat block, without derates, at "
      + ", ".join(corner[0] for corner in args.corner))
