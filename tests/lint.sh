#!/bin/sh
# ---------------------------------------------------------------
# lint.sh  Verilator lint of the RTL with simulation models
# ---------------------------------------------------------------

set -eu
cd "$(dirname "$0")/.."

# Packages ahead of the modules that import them
packages=$(ls rtl/*_pkg.sv 2>/dev/null || true)
modules=$(ls rtl/*.sv | grep -v '_pkg\.sv$')

for lanes in 4 5 6; do
  verilator --lint-only -Wall --top-module ofe -GLANES=$lanes $packages $modules sim/*.v
  echo "lint LANES=$lanes clean"
done

echo "LINT PASS"
