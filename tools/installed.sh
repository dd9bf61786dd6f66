#!/usr/bin/env bash
# Installed tools that the flow, the checks and sign-off need

status=0
for tool in signoff gatesyn laypnr openroad eqcheck poppy verilator klayout sby yosys yosys-abc yosys-smtbmc z3 yices-smt2; do
  if ! command -v "$tool" >/dev/null; then
    echo "tools: $tool is not installed"
    status=1
  fi
done
exit $status
