#!/bin/sh
# ---------------------------------------------------------------
# run.sh  build and run the top-level smoke simulation
# ---------------------------------------------------------------

set -eu
cd "$(dirname "$0")/../../.."

build=build/unit/top
mkdir -p "$build"

packages=$(ls rtl/*_pkg.sv 2>/dev/null || true)
modules=$(ls rtl/*.sv | grep -v '_pkg\.sv$')

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --assert --x-assign unique --x-initial unique \
  --top-module ofe_smoke_tb -Mdir "$build" \
  tests/unit/top/ofe_smoke_tb.sv $packages $modules sim/*.v > "$build/build.log"

"$build/Vofe_smoke_tb" "$@" | tee "$build/run.log"
grep -q "^SMOKE PASS" "$build/run.log"
