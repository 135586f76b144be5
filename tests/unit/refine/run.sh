#!/bin/sh
# ---------------------------------------------------------------
# run.sh  unit bench of the refinement unit
# ---------------------------------------------------------------

set -eu
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/refine/unit}
mkdir -p "$build"
rtl=rtl
bench=tests/unit/refine
sources="$bench/refine_tb.sv $rtl/ofe_refine.sv $rtl/ofe_warp.sv $rtl/ofe_hs_lane.sv $rtl/ofe_icg.sv sim/ICGx1_ASAP7_75t_L.v"

python3 $bench/make_vectors.py "$build/vectors"

verilator --binary --timing -j 2 -Wno-fatal --top-module refine_tb -Mdir "$build/refine_vl" \
  $sources > "$build/refine_vl.log" 2>&1
iverilog -g2012 -o "$build/refine.vvp" $sources > "$build/refine_ivl_build.log" 2>&1

failed=0
check() {
  name=$1
  shift
  log="$build/$name.log"
  if ! timeout 600 "$@" > "$log" 2>&1; then
    echo "FAIL $name (exit)"
    failed=1
  elif [ "$(grep -c 'BENCH' "$log")" -ne 1 ] || ! grep -q '^BENCH PASS' "$log"; then
    echo "FAIL $name"
    failed=1
  else
    echo "pass $name: $(grep -E '^cycles' "$log")"
  fi
}

vectors="+vectors=$build/vectors"
check refine_vl "$build/refine_vl/Vrefine_tb" "$vectors"
check refine_vl_refuse "$build/refine_vl/Vrefine_tb" "$vectors" +refuse=30
check refine_vl_busy "$build/refine_vl/Vrefine_tb" "$vectors" +busy=900 +refuse=10
check refine_vl_reset "$build/refine_vl/Vrefine_tb" "$vectors" +reset_at=2100
check refine_ivl vvp -n "$build/refine.vvp" "$vectors" +refuse=20 +busy=700

if [ $failed -ne 0 ]; then
  echo "UNIT FAIL"
  exit 1
fi
echo "UNIT PASS"
