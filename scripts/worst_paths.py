"""Summarises the worst setup paths that scripts/worst_paths.tcl wrote, one line a path."""
import argparse
import json

# Output pins of the kit's cells; the startpoint's own clock-to-output counts as a stage.
OUTPUT_PINS = ("/Y", "/QN", "/Q", "/GCLK", "/CON", "/SN")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("mode")
    parser.add_argument("--count", type=int, default=10)
    arguments = parser.parse_args()
    with open(arguments.report) as stream:
        text = stream.read()
    start = text.find("{")
    if start < 0:
        raise SystemExit(f"{arguments.report}: no JSON paths")
    report = json.loads(text[start:])
    checks = report.get("checks")
    if not checks:
        raise SystemExit(f"{arguments.report}: no paths in the report")
    checks.sort(key=lambda check: check["slack"])
    print(f"{'mode':6} {'slack ps':>9} {'stages':>6}  startpoint -> endpoint")
    for check in checks[:arguments.count]:
        stages = sum(1 for point in check["source_path"] if point["pin"].endswith(OUTPUT_PINS))
        slack = check["slack"] * 1e12
        print(f"{arguments.mode:6} {slack:9.1f} {stages:6d}  {check['startpoint']} -> {check['endpoint']}")


if __name__ == "__main__":
    main()
