#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Top module around one instance of the block, for reading its timing model")
parser.add_argument("netlist", help="the block's netlist, whose port declarations are copied")
parser.add_argument("--cell", default="rdoq")
parser.add_argument("--out", required=True)
args = parser.parse_args()

declarations = []
names = []
with open(args.netlist) as netlist:
    for line in netlist:
        match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
        if match:
            declarations.append(line.strip())
            names.append(match.group(3))
        elif re.match(r"\s*(wire|endmodule)\b", line):
            break

if not names:
    sys.exit(f"no port declarations found in {args.netlist}")

with open(args.out, "w") as out:
    out.write(f"module {args.cell}_top ({', '.join(names)});\n")
    for declaration in declarations:
        out.write(f"  {declaration}\n")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    out.write(f"  {args.cell} u_{args.cell} (\n    {connections});\nendmodule\n")
print(f"{len(names)} ports of {args.cell} in {args.out}")
