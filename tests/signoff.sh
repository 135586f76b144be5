#!/usr/bin/env bash
# ---------------------------------------------------------------
# signoff.sh  sign-off run and the project's own layout checks
# ---------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results
reports=build/flow/reports
own=build/signoff/own
threads=${SIGNOFF_THREADS:-8}
rm -rf "$own"
mkdir -p "$own"

# Each check writes its log and a verdict line of its own, so that the
# project's checks can run beside the sign-off command.
check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$own/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" > "$own/$name.verdict"
  else
    echo "FAIL  $name ($((SECONDS - start)) s, see $own/$name.log)" > "$own/$name.verdict"
  fi
  echo "=== signoff: $name"
  tail -n 4 "$own/$name.log"
}

# Own checks
# Scan shift through every chain of the final netlist, the four-state
# reset run of the RTL, clock layers and Vt mix of the routed database,
# clock pin transition at SS, and utilization, skew and insertion delay.
check scan_shift bash tests/scan/run.sh "$results/6_final.odb" "$reports/scan_chains.txt" build/scan &
check xprop bash tests/xprop/run.sh build/xprop &
check clock_layers openroad -no_splash -threads 2 -exit -python flow/clock_report.py \
  --odb "$results/6_final.odb" --out "$own/clock_layers.txt" &
check clock_slew openroad -no_splash -threads 2 -exit -python flow/clock_slew.py \
  --odb "$results/6_final.odb" --spef "$results/6_final.spef" --out "$own/clock_slew.txt" &
check figures openroad -no_splash -threads 2 -exit -python flow/figures.py \
  --odb "$results/6_final.odb" --spef "$results/6_final.spef" --threads 2 --out "$own/figures.txt" &

# Sign-off command
# SIGNOFF OPEN also exits 0, so the verdict line is read as well.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that
# moves the figures.
check signoff signoff run signoff/ofe.toml -j "$threads" ${SIGNOFF_ARGS:-}
wait

verdict=$(grep -E '^SIGNOFF ' "$own/signoff.log" | tail -n 1)
case "$verdict" in
  "SIGNOFF PASS"*) echo "PASS  signoff verdict: $verdict" > "$own/verdict.verdict" ;;
  *) echo "FAIL  signoff verdict: ${verdict:-none}" > "$own/verdict.verdict" ;;
esac

echo "=== signoff: summary"
status=0
for name in signoff verdict scan_shift xprop clock_layers clock_slew figures; do
  if [ ! -f "$own/$name.verdict" ]; then
    echo "FAIL  $name (no verdict written)" > "$own/$name.verdict"
  fi
  cat "$own/$name.verdict"
done | tee "$own/summary.txt"
if grep -q '^FAIL' "$own/summary.txt"; then
  status=1
fi
exit $status
