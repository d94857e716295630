#!/usr/bin/env bash
# ============================================================================
# eco_gate.sh
# Routed ECO revision against the integration run's bars
# ============================================================================

set -u
eco=${1:-build/eco}
base=${2:-build/flow}
pending=${3:-}
name=${4:-}
reports=$eco/reports
failed=0

fail() {
  echo "FAIL $1"
  failed=1
}

# Figure NAME from a summary file; a missing file or line reads "missing"
figure() {
  local file=$1 name=$2 value
  if [ ! -s "$file" ]; then
    echo "missing"
    return
  fi
  value=$(awk -v name="$name" 'substr($0, 1, 36) ~ "^" name " *$" { print $NF }' "$file")
  echo "${value:-missing}"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# The route stage, and the second one after a closing stage where it ran;
# the counts add up
routes=$reports/3_route.summary.txt
if [ -e "$reports/4_close.summary.txt" ]; then
  routes="$routes $reports/5_route.summary.txt"
fi
final=$reports/4_final.summary.txt
violations=0
antennas=0
wiring=0
for route in $routes; do
  for item in "router violations" "antenna violations" "wiring faults"; do
    value=$(figure "$route" "$item")
    if ! [[ $value =~ ^[0-9]+$ ]]; then
      fail "$item is missing or unreadable in $route"
      exit 1
    fi
    case $item in
      router*)  violations=$((violations + value)) ;;
      antenna*) antennas=$((antennas + value)) ;;
      wiring*)  wiring=$((wiring + value)) ;;
    esac
  done
done
setup_slow=$(figure "$final" "setup slack slow ns")
setup_fast=$(figure "$final" "setup slack fast ns")
hold_slow=$(figure "$final" "hold slack slow ns")
hold_fast=$(figure "$final" "hold slack fast ns")
changed=$(figure "$final" "added, removed, resized and moved")

for value in "$violations" "$antennas" "$wiring" "$setup_slow" "$setup_fast" "$hold_slow" "$hold_fast" "$changed"; do
  if ! [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
    fail "a figure is missing or unreadable in $routes or $final"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Bars
# ----------------------------------------------------------------------------

[ "$violations" -eq 0 ] || fail "router violations: $violations"
[ "$antennas" -eq 0 ]   || fail "antenna violations: $antennas"
[ "$wiring" -eq 0 ]     || fail "wiring faults: $wiring"
for slack in "$setup_slow" "$setup_fast" "$hold_slow" "$hold_fast"; do
  if awk -v slack="$slack" 'BEGIN { exit !(slack < 0) }'; then
    if [ -n "$pending" ] && grep -q "^$name:slack " "$pending"; then
      echo "LISTED negative slack: $slack ns ($pending, $name:slack)"
    else
      fail "negative slack: $slack ns"
    fi
  fi
done
# At most 1,500 cells added, removed, resized or moved by the ECO, unless
# the pending list holds the revision's eco_cells goal with its reason
if [ "$changed" -gt 1500 ]; then
  if [ -n "$pending" ] && grep -q "^$name:goals:eco_cells " "$pending"; then
    echo "LISTED cells added, removed, resized or moved: $changed, over 1,500 ($pending, $name:goals:eco_cells)"
  else
    fail "cells added, removed, resized or moved: $changed"
  fi
fi

# ----------------------------------------------------------------------------
# Wiring of untouched nets
# ----------------------------------------------------------------------------

if ! ${PYTHON_EXE:-python3} checks/eco_wires.py --base "$base/final.def" --eco "$eco/final.def" \
    --report "$reports/eco_wires.rewired.txt" > "$reports/eco_wires.txt" 2>&1; then
  fail "$(tail -n 1 "$reports/eco_wires.txt" | sed "s/^FAIL //")"
fi
rewired=$(awk '/^untouched, rewired/ { print $NF }' "$reports/eco_wires.txt")

echo "router violations $violations, antennas $antennas, wiring faults $wiring," \
  "setup $setup_slow / $setup_fast ns, hold $hold_slow / $hold_fast ns, cells changed $changed," \
  "untouched nets rewired ${rewired:-missing}"
if [ $failed -eq 0 ]; then
  echo "PASS ECO gate"
else
  echo "FAIL ECO gate"
  exit 1
fi
