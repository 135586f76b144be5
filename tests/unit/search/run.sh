#!/bin/sh
# ---------------------------------------------------------------
# run.sh  unit bench of the seed unit and cost array
# ---------------------------------------------------------------

set -eu
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/search/unit}
mkdir -p "$build"
bench=tests/unit/search
sources="$bench/search_tb.sv rtl/ofe_seed.sv rtl/ofe_cost_array.sv rtl/ofe_cost_lane.sv
  rtl/ofe_icg.sv rtl/ofe_sram_256x128.sv sim/ICGx1_ASAP7_75t_L.v sim/fakeram_256x128.v"

python3 $bench/make_vectors.py "$build/vectors"

# Copies with one model vector or one model cost changed, which the bench must reject
for kind in vector cost; do
  rm -rf "$build/bad_$kind"
  cp -r "$build/vectors" "$build/bad_$kind"
done
python3 - "$build/bad_vector/expected.hex" "$build/bad_cost/rows.hex" <<'EOF'
import sys
for name, line in ((sys.argv[1], 77), (sys.argv[2], 1234)):
    lines = open(name).read().split()
    lines[line] = f"{int(lines[line], 16) ^ 2:0{len(lines[line])}x}"
    open(name, "w").write("\n".join(lines) + "\n")
EOF

# Verilator builds, one for each lane count
for lanes in 4 5 6; do
  verilator --binary --timing -j 2 -Wno-fatal --top-module search_tb -GLANES=$lanes \
    -Mdir "$build/vl$lanes" $sources > "$build/vl$lanes.log" 2>&1
done

# Icarus build, four-state
iverilog -g2012 -Psearch_tb.LANES=5 -o "$build/search.vvp" $sources > "$build/iverilog.log" 2>&1

failed=0
check() {
  name=$1
  shift
  log="$build/$name.log"
  if ! timeout 300 "$@" > "$log" 2>&1; then
    echo "FAIL $name (exit)"
    failed=1
  elif [ "$(grep -c 'BENCH' "$log")" -ne 1 ] || ! grep -q '^BENCH PASS' "$log"; then
    echo "FAIL $name"
    failed=1
  else
    echo "pass $name: $(grep -m1 'search cycles' "$log")"
  fi
}

for lanes in 4 5 6; do
  check search_vl$lanes "$build/vl$lanes/Vsearch_tb" "+vectors=$build/vectors"
done
check search_ivl vvp -n "$build/search.vvp" "+vectors=$build/vectors"

for kind in vector cost; do
  log="$build/search_bad_$kind.log"
  if timeout 300 "$build/vl5/Vsearch_tb" "+vectors=$build/bad_$kind" > "$log" 2>&1 &&
     grep -q '^BENCH FAIL' "$log"; then
    echo "pass search_bad_$kind: changed $kind rejected"
  else
    echo "FAIL search_bad_$kind: changed $kind not rejected"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "UNIT FAIL"
  exit 1
fi
echo "UNIT PASS"
