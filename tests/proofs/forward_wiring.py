#!/usr/bin/env python3

import collections
import json
import sys

# The rate unit's outputs that the forward pass itself reads or drives out
CONTROL = {"unit_free", "block_ready", "table_read", "table_address"}
SHARED = {"clk", "free_clk", "clock_enable", "reset", "test_enable"}


def main():
    design = json.load(open(sys.argv[1]))
    forward = design["modules"]["rdoq_forward"]
    cells = forward["cells"]
    rate = cells["u_rate"]
    trellis = cells["u_trellis"]

    # READERS OF EACH BIT
    readers = collections.defaultdict(set)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                for bit in bits:
                    readers[bit].add((name, port))
    for name, port in forward["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                readers[bit].add(("output", name))

    failures = []

    # STEP OUTPUTS
    # Every output of the rate unit but its control goes to the trellis port of the same name and nowhere else.
    steps = 0
    for port, bits in rate["connections"].items():
        if rate["port_directions"][port] != "output" or port in CONTROL:
            continue
        steps += 1
        for bit in bits:
            if readers[bit] != {("u_trellis", port)}:
                failures.append(f"rate output {port} is read by {sorted(readers[bit])}")
                break

    # TRELLIS INPUTS
    # The trellis takes the rate unit's step outputs and the clocks, enables and reset that the rate unit takes.
    for port, bits in trellis["connections"].items():
        if trellis["port_directions"][port] != "input":
            continue
        if port in SHARED:
            source = rate["connections"].get(port)
        elif rate["port_directions"].get(port) == "output":
            source = rate["connections"][port]
        else:
            source = None
        if bits != source:
            failures.append(f"trellis input {port} is not the rate unit's {port}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS the forward pass reads only {', '.join(sorted(CONTROL))} of its rate unit, and its {steps} other "
          f"outputs feed only the trellis, which takes nothing else but the clocks, enables and reset of the rate unit")


if __name__ == "__main__":
    main()
