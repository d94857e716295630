#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Integration checks run on every landing
# ============================================================================

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/e6_group.result
passed=0
failed=0
failures=()

# One step: a name and a command; its output goes to build/ci/NAME.log
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass, $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL, $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

# Function: lock, design, bench, coverage and mutants through the sign-off command
step function  make signoff-function

# Own benches
step recovery  make recovery-bench
step ring      make ring-bench
step xcheck    make four-state
step mutant_benches make mutant-benches
step mutant_proofs  make mutant-proofs

# Six-engine derivative: its own benches, and its layout through detailed
# routing and the GDS with the same gates as the base, then the patched
# copy's function and benches at two and six engines. It shares no build
# folder with the other layouts and runs beside them; its counts and log
# come back through build/ci/e6_group.*
(
  passed=0
  failed=0
  failures=()
  step e6_recovery make e6-recovery-bench e6-same-cycle-bench e6-full-drop-bench
  step e6_resets   make reset-bench e6-reset-bench
  step e6_flow     make e6-final e6-gds
  step e6_floorplan make e6-check
  step e6_layout   checks/layout_gate.sh build/e6 signoff/pending abalone_tra_e6
  step fix_function make fix-source signoff-fix-function
  step stall_limit  make fix-stall-limit-bench e6-stall-limit-bench fix-stall-skew-bench e6-stall-skew-bench
  step record_cases make fix-record-cases-bench e6-record-cases-bench
  step record_figures make fix-record-figures-bench e6-record-figures-bench
  step derivative_cases make fix-derivative-cases-bench e6-derivative-cases-bench
  step displaced    make fix-displaced-jobs-bench e6-displaced-jobs-bench
  echo "$passed $failed ${failures[*]}" > build/ci/e6_group.result
) > build/ci/e6_group.out 2>&1 &
e6_group=$!

# Layout of the base of release 1.2 at full size through detailed routing
# and the GDS
step flow      make final gds picture
step floorplan make check
step early     make early
step layout    checks/layout_gate.sh
step clocks    make -j3 clock-check
step scan      make scan-flush
step equiv     make equiv

# Timing ECO on the routed base through detailed routing and the GDS
step eco       make eco
step eco_gate  make eco-gate
step eco_equiv make eco-equiv

# The patched base through detailed routing and the GDS, then its timing
# ECO, with the same gates
step fix_flow      make fix-final fix-gds fix-picture
step fix_floorplan make fix-check
step fix_early     make fix-early
step fix_layout    checks/layout_gate.sh build/fix signoff/pending abalone_tra-fix
step fix_clocks    make fix-clock-check
step fix_scan      make fix-scan-flush
step fix_equiv     make fix-equiv
step fix_eco       make fix-eco
step fix_eco_gate  make fix-eco-gate
step fix_eco_equiv make fix-eco-equiv

# The derivative's group: a group that ends without its counts fails
wait "$e6_group"
cat build/ci/e6_group.out
if read -r e6_passed e6_failed e6_failures < build/ci/e6_group.result 2> /dev/null; then
  passed=$((passed + e6_passed))
  failed=$((failed + e6_failed))
  for name in $e6_failures; do
    failures+=("$name")
  done
else
  failed=$((failed + 1))
  failures+=("e6_group")
fi

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
