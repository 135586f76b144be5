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
mkdir -p "$own"

status=0
verdicts=()

check() {
  local name=$1
  shift
  echo "=== signoff: $name"
  local start=$SECONDS
  if "$@" > "$own/$name.log" 2>&1; then
    verdicts+=("PASS  $name ($((SECONDS - start)) s)")
  else
    verdicts+=("FAIL  $name ($((SECONDS - start)) s, see $own/$name.log)")
    status=1
  fi
  tail -n 4 "$own/$name.log"
}

# Sign-off command
# SIGNOFF OPEN also exits 0, so the verdict line is read as well.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that
# moves the figures.
check signoff signoff run signoff/ofe.toml -j "$threads" ${SIGNOFF_ARGS:-}
verdict=$(grep -E '^SIGNOFF ' "$own/signoff.log" | tail -n 1)
case "$verdict" in
  "SIGNOFF PASS"*) ;;
  *) verdicts+=("FAIL  signoff verdict: ${verdict:-none}") ; status=1 ;;
esac

# Scan shift through every chain of the final netlist
check scan_shift bash tests/scan/run.sh "$results/6_final.odb" "$reports/scan_chains.txt" build/scan

# Four-state reset run of the RTL
check xprop bash tests/xprop/run.sh build/xprop

# Clock layers and Vt mix of the routed database
check clock_layers openroad -no_splash -threads 4 -exit -python flow/clock_report.py \
  --odb "$results/6_final.odb" --out "$own/clock_layers.txt"

# Utilization, skew and insertion delay
check figures openroad -no_splash -threads 4 -exit -python flow/figures.py \
  --odb "$results/6_final.odb" --spef "$results/6_final.spef" --out "$own/figures.txt"

echo "=== signoff: summary"
printf '%s\n' "${verdicts[@]}" | tee "$own/summary.txt"
exit $status
