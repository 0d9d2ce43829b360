#!/usr/bin/env bash
# the tools that the build calls, each on PATH
missing=0
for tool in gatesyn laypnr poppy eqcheck signoff openroad yosys verilator klayout; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit "$missing"
