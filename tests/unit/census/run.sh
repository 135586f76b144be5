#!/bin/sh
# ---------------------------------------------------------------
# run.sh  unit benches of the input, census and output units
# ---------------------------------------------------------------

set -eu
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/census/unit}
mkdir -p "$build"
rtl=rtl
bench=tests/unit/census
icg="$rtl/ofe_icg.sv sim/ICGx1_ASAP7_75t_L.v"

python3 $bench/make_vectors.py "$build/vectors"

# Verilator builds
verilator --binary --timing -j 2 -Wno-fatal --top-module census_tb -Mdir "$build/census_vl" \
  $bench/census_tb.sv $rtl/ofe_census.sv $icg > "$build/census_vl.log" 2>&1
verilator --binary --timing -j 2 -Wno-fatal --top-module axis_in_tb -Mdir "$build/axis_in_vl" \
  $bench/axis_in_tb.sv $rtl/ofe_axis_in.sv > "$build/axis_in_vl.log" 2>&1
verilator --binary --timing -j 2 -Wno-fatal --top-module out_pack_tb -Mdir "$build/out_pack_vl" \
  $bench/out_pack_tb.sv $rtl/ofe_out_pack.sv > "$build/out_pack_vl.log" 2>&1

# Icarus builds, four-state
iverilog -g2012 -o "$build/census.vvp" $bench/census_tb.sv $rtl/ofe_census.sv $icg
iverilog -g2012 -o "$build/axis_in.vvp" $bench/axis_in_tb.sv $rtl/ofe_axis_in.sv
iverilog -g2012 -o "$build/out_pack.vvp" $bench/out_pack_tb.sv $rtl/ofe_out_pack.sv

failed=0
check() {
  name=$1
  shift
  log="$build/$name.log"
  if ! timeout 120 "$@" > "$log" 2>&1; then
    echo "FAIL $name (exit)"
    failed=1
  elif [ "$(grep -c 'BENCH' "$log")" -ne 1 ] || ! grep -q '^BENCH PASS' "$log"; then
    echo "FAIL $name"
    failed=1
  else
    echo "pass $name: $(grep -E 'cycles|beats' "$log" | tr '\n' ' ')"
  fi
}

vectors="+vectors=$build/vectors"
check census_vl "$build/census_vl/Vcensus_tb" "$vectors"
check census_vl_gaps "$build/census_vl/Vcensus_tb" "$vectors" +gaps=1 +seed=3
check census_vl_reset "$build/census_vl/Vcensus_tb" "$vectors" +reset_at=300
check census_ivl vvp -n "$build/census.vvp" "$vectors" +reset_at=420
check axis_in_vl_rate "$build/axis_in_vl/Vaxis_in_tb" +test=rate
check axis_in_vl_random "$build/axis_in_vl/Vaxis_in_tb" +test=random +seed=2
check axis_in_ivl vvp -n "$build/axis_in.vvp" +test=random +seed=5
check out_pack_vl_rate "$build/out_pack_vl/Vout_pack_tb" +test=rate
check out_pack_vl_random "$build/out_pack_vl/Vout_pack_tb" +test=random +seed=2
check out_pack_ivl vvp -n "$build/out_pack.vvp" +test=random +seed=4

if [ $failed -ne 0 ]; then
  echo "UNIT FAIL"
  exit 1
fi
echo "UNIT PASS"
