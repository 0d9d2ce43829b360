#!/usr/bin/env bash
# The tools that the build calls, by name: a missing one fails here, before any step runs.
set -u
missing=0
for tool in gatesyn laypnr poppy eqcheck signoff openroad verilator klayout sby yosys yosys-smtbmc yices-smt2 make rsync python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "missing process kit: ihp-sg13g2 under PDK_ROOT"
  missing=1
fi
if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$FLOW_HOME/Makefile" ]; then
  echo "missing OpenROAD-flow-scripts under FLOW_HOME"
  missing=1
fi
for tool in gatesyn laypnr poppy eqcheck; do
  command -v "$tool" > /dev/null && echo "$tool: $("$tool" --version 2>&1 | head -n 1)"
done
exit $missing
