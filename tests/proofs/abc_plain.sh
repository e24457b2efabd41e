#!/bin/bash
# ABC for SBY, with PDR on its plain schedule in place of the anytime one, whose time slices follow the clock and
# made a proof's run time depend on the machine's load.
args=()
for arg in "$@"; do
  args+=("${arg//pdr -v -l/pdr -v}")
done
exec yosys-abc "${args[@]}"
