#!/usr/bin/env bash
# ==========================================================================
# signoff.sh : full build, sign-off run and the project's own checks
# ==========================================================================

# Usage: signoff.sh [STEP...], every step when none is named

set -uo pipefail

cd "$(dirname "$0")/.."

threads=${THREADS:-4}
# Make jobs for the views of a revision. The stages up to the final layout
# depend each on the one before and run one at a time whatever the number;
# the GDS, the abstract, the parasitics, the timing model of each corner,
# the constraints of each mode and the flow's timing reports run side by
# side.
view_jobs=${VIEW_JOBS:-4}
build=${BUILD_DIR:-build/ipu}
views=$build/views
logs=$build/checks
report=build/signoff/ipu/report.json
latency_limit=7

eco_build=build/ipu_eco
eco_logs=$eco_build/checks
eco_report=build/signoff/ipu_eco/report.json

export THREADS=$threads BUILD_DIR=$build TMPDIR=${TMPDIR:-/tmp}

base_steps="build signoff scan_shift reset_four_state cell_budget clock_slew eco_budget latency"
eco_steps="build_eco signoff_eco eco_changes eco_macro_places eco_scan_shift eco_reset_four_state eco_cell_budget eco_clock_slew"
all_steps="$base_steps $eco_steps"
steps=${*:-$all_steps}
for step in $steps; do
  case " $all_steps " in
    *" $step "*) ;;
    *) echo "signoff.sh: unknown step $step (steps: $all_steps)" >&2; exit 2 ;;
  esac
done

wanted() {
  case " $steps " in
    *" $1 "*) return 0 ;;
    *) return 1 ;;
  esac
}

# Summary rows: check, pending key, result, figure. Each step writes its
# rows to a file of its own, so that steps can run side by side, and the
# summary reads them in the order of the steps.
row_dir=$(mktemp -d)
trap 'rm -rf "$row_dir"' EXIT
current_step=main

record() {
  printf '%s\t%s\t%s\t%s\n' "$1" "$2" "$3" "$4" >> "$row_dir/$current_step"
}

# True when a sign-off run's last line is the sign-off command's pass
# verdict for the design: "SIGNOFF PASS ipu: 28 passed; ...". The line
# carries the design and the counts after the words, so it is matched by
# its start.
passed_verdict() {
  local verdict=$1 design=$2
  case "$verdict" in
    "SIGNOFF PASS $design:"*) return 0 ;;
    *) return 1 ;;
  esac
}

# Runs a command into its log. The ECO's steps keep their logs in the
# ECO's folder.
log_dir=$logs

run() {
  local name=$1
  shift
  echo "=== $name: $*"
  mkdir -p "$log_dir"
  "$@" > "$log_dir/$name.log" 2>&1
}

# The last line of a log that matches, else where the log is
last_match() {
  local found
  found=$(grep -h -E "$1" "$2" 2> /dev/null | tail -n 1)
  echo "${found:-no result, log in $2}"
}

# A row from one verdict line of a cell_budget log
budget_row() {
  local check=$1 key=$2 log=$3 pending=$4
  local line
  line=$(sed -n "s/^cell_budget: $key  *//p" "$log" | tail -n 1)
  local result=${line%% *}
  local figure
  figure=$(echo "${line#* }" | sed 's/^ *//')
  case $result in
    PASS) record "$check" "$pending" pass "$figure" ;;
    FAIL) record "$check" "$pending" FAIL "$figure" ;;
    info) record "$check" "$pending" info "$figure" ;;
    *) record "$check" "$pending" FAIL "no result, log in $log" ;;
  esac
}

# --------------------------------------------------------------------------
# Build to GDS and views
# --------------------------------------------------------------------------

step_build() {
  if run build make -j "$view_jobs" gds views report THREADS="$threads"; then
    record build - pass "make -j $view_jobs gds views report"
  else
    record build - FAIL "make -j $view_jobs gds views report stopped, log in $logs/build.log"
  fi
}

# --------------------------------------------------------------------------
# Sign-off run
# --------------------------------------------------------------------------

step_signoff() {
  run signoff signoff run signoff/ipu.toml -j "$threads" --record
  status=$?
  verdict=$(tail -n 1 "$logs/signoff.log")
  if [ "$status" -eq 0 ] && passed_verdict "$verdict" ipu; then
    record "sign-off run" - pass "$verdict"
  else
    record "sign-off run" - FAIL "${verdict:-no verdict} (exit $status)"
    if [ -f "$report" ]; then
      open_checks=$(jq -r '.checks | to_entries[] | select(.value.status != "pass" and .value.status != "n/a")
        | "ipu:\(.key) (\(.value.status))"' "$report" 2> /dev/null | tr '\n' ' ')
      echo "sign-off checks not passed: ${open_checks:-none found in $report}"
    fi
  fi
}

# --------------------------------------------------------------------------
# Scan shift and four-state reset on the final netlist
# --------------------------------------------------------------------------

step_scan_shift() {
  if SCAN_THREADS=$threads run scan_shift make scan-shift SCAN_DB="$build/final.odb"; then
    record "scan shift" scan_shift pass "$(last_match '^ipu_scan_tb: PASS' "$logs/scan_shift.log")"
  else
    record "scan shift" scan_shift FAIL "$(last_match 'FAIL' "$logs/scan_shift.log")"
  fi
}

step_reset_four_state() {
  if run reset_four_state make four-state FOUR_STATE_NETLIST="$views/ipu.v"; then
    record "four-state reset" reset_four_state pass "$(last_match '^ipu_xcheck_tb: PASS' "$logs/reset_four_state.log")"
  else
    record "four-state reset" reset_four_state FAIL "$(last_match 'FAIL' "$logs/reset_four_state.log")"
  fi
}

# --------------------------------------------------------------------------
# Cell budget, placed and final
# --------------------------------------------------------------------------

step_cell_budget() {
  # Utilization is held to its target on the placed database only
  BUDGET_DB=$build/3_place.odb UTIL_TOLERANCE=1 run cell_budget_placed \
    openroad -exit -no_init -threads "$threads" scripts/cell_budget.tcl
  budget_row "utilization, placed" utilization "$logs/cell_budget_placed.log" utilization

  BUDGET_DB=$build/final.odb UTIL_TOLERANCE= run cell_budget_final \
    openroad -exit -no_init -threads "$threads" scripts/cell_budget.tcl
  budget_row "SLVT share" slvt_share "$logs/cell_budget_final.log" slvt_share
  budget_row "hold buffer area" hold_buffer_area "$logs/cell_budget_final.log" hold_buffer_area
  budget_row "utilization, final" utilization "$logs/cell_budget_final.log" -
}

# --------------------------------------------------------------------------
# Clock slew at every corner and mode
# --------------------------------------------------------------------------

step_clock_slew() {
  if CLOCK_DB=$build/final.odb SPEF_SS=$views/ipu_ss.spef SPEF_TT=$views/ipu_tt.spef SPEF_FF=$views/ipu_ff.spef \
     run clock_slew openroad -exit -no_init -threads "$threads" scripts/clock_tree_report.tcl; then
    record "clock slew" clock_slew pass "$(last_match '^clock_tree: pass' "$logs/clock_slew.log" | sed 's/^clock_tree: pass, //')"
  else
    record "clock slew" clock_slew FAIL "$(last_match '^clock_tree: FAIL' "$logs/clock_slew.log" | sed 's/^clock_tree: FAIL //')"
  fi
}

# --------------------------------------------------------------------------
# ECO budget, reported only
# --------------------------------------------------------------------------

step_eco_budget() {
  if ECO_DB=$build/final.odb SPEF_SS=$views/ipu_ss.spef SPEF_FF=$views/ipu_ff.spef \
     run eco_budget openroad -exit -no_init -threads "$threads" scripts/eco_budget.tcl; then
    record "ECO budget" eco_budget pass "$(last_match '^eco_budget: .* endpoints and nets to repair' "$logs/eco_budget.log" | sed 's/^eco_budget: //')"
  else
    record "ECO budget" eco_budget FAIL "could not run, log in $logs/eco_budget.log"
  fi
}

# --------------------------------------------------------------------------
# Latency from the sign-off run's bench figures
# --------------------------------------------------------------------------

step_latency() {
  latency=$(jq -r '.figures.bench_latency_cycles // empty' "$report" 2> /dev/null)
  worst=$(jq -r '.figures.bench_max_latency_cycles // .figures.bench_latency_cycles // empty' "$report" 2> /dev/null)
  if [ -z "$latency" ] || [ -z "$worst" ]; then
    record latency ipu:goals:bench_latency_cycles FAIL "no bench_latency_cycles in $report"
  elif awk -v worst="$worst" -v limit=$latency_limit 'BEGIN { exit !(worst <= limit) }'; then
    record latency ipu:goals:bench_latency_cycles pass "$latency cycles, worst run $worst, limit $latency_limit"
  else
    record latency ipu:goals:bench_latency_cycles FAIL "$latency cycles, worst run $worst, limit $latency_limit"
  fi
}

# --------------------------------------------------------------------------
# ECO revision: build and sign-off run
# --------------------------------------------------------------------------

step_build_eco() {
  log_dir=$eco_logs
  if run build_eco make -j "$view_jobs" eco THREADS="$threads"; then
    record "ECO build" - pass "make -j $view_jobs eco"
  else
    record "ECO build" - FAIL "make -j $view_jobs eco stopped, log in $eco_logs/build_eco.log"
  fi
}

step_signoff_eco() {
  log_dir=$eco_logs
  run signoff_eco signoff run signoff/ipu_eco.toml -j "$threads" --record
  status=$?
  verdict=$(tail -n 1 "$eco_logs/signoff_eco.log")
  if [ "$status" -eq 0 ] && passed_verdict "$verdict" ipu_eco; then
    record "ECO sign-off run" - pass "$verdict"
  else
    record "ECO sign-off run" - FAIL "${verdict:-no verdict} (exit $status)"
    if [ -f "$eco_report" ]; then
      open_checks=$(jq -r '.checks | to_entries[] | select(.value.status != "pass" and .value.status != "n/a")
        | "ipu_eco:\(.key) (\(.value.status))"' "$eco_report" 2> /dev/null | tr '\n' ' ')
      echo "ECO sign-off checks not passed: ${open_checks:-none found in $eco_report}"
    fi
  fi
}

# --------------------------------------------------------------------------
# ECO revision: changed cells and macros against the base
# --------------------------------------------------------------------------

step_eco_changes() {
  log_dir=$eco_logs
  BASE_DB=$build/final.odb ECO_DB=$eco_build/final.odb run eco_changes \
    openroad -exit -no_init -threads "$threads" scripts/eco_changes.tcl
  line=$(last_match '^eco_changes: (PASS|FAIL)' "$eco_logs/eco_changes.log")
  case $line in
    "eco_changes: PASS, "*) record "ECO changed cells" eco_changes pass "${line#eco_changes: PASS, }" ;;
    *) record "ECO changed cells" eco_changes FAIL "${line#eco_changes: FAIL, }" ;;
  esac
}

step_eco_macro_places() {
  log_dir=$eco_logs
  BASE_DB=$build/final.odb ECO_DB=$eco_build/final.odb run eco_macro_places \
    openroad -exit -no_init -threads "$threads" scripts/macro_places.tcl
  line=$(last_match '^macro_places: (PASS|FAIL)' "$eco_logs/eco_macro_places.log")
  case $line in
    "macro_places: PASS, "*) record "ECO macro places" eco_macro_places pass "${line#macro_places: PASS, }" ;;
    *) record "ECO macro places" eco_macro_places FAIL "${line#macro_places: FAIL, }" ;;
  esac
}

# --------------------------------------------------------------------------
# ECO revision: scan shift and four-state reset
# --------------------------------------------------------------------------

step_eco_scan_shift() {
  log_dir=$eco_logs
  if BUILD_DIR=$eco_build SCAN_DB=$eco_build/final.odb SCAN_THREADS=$threads \
     run eco_scan_shift scripts/scan_shift.sh; then
    record "ECO scan shift" eco_scan_shift pass "$(last_match '^ipu_scan_tb: PASS' "$eco_logs/eco_scan_shift.log")"
  else
    record "ECO scan shift" eco_scan_shift FAIL "$(last_match 'FAIL' "$eco_logs/eco_scan_shift.log")"
  fi
}

step_eco_reset_four_state() {
  log_dir=$eco_logs
  if BUILD_DIR=$eco_build run eco_reset_four_state scripts/four_state.sh "$eco_build/views/ipu.v"; then
    record "ECO four-state reset" eco_reset_four_state pass \
      "$(last_match '^ipu_xcheck_tb: PASS' "$eco_logs/eco_reset_four_state.log")"
  else
    record "ECO four-state reset" eco_reset_four_state FAIL "$(last_match 'FAIL' "$eco_logs/eco_reset_four_state.log")"
  fi
}

# --------------------------------------------------------------------------
# ECO revision: cell budget and clock slew
# --------------------------------------------------------------------------

step_eco_cell_budget() {
  log_dir=$eco_logs
  BUILD_DIR=$eco_build BUDGET_DB=$eco_build/final.odb UTIL_TOLERANCE= run eco_cell_budget \
    openroad -exit -no_init -threads "$threads" scripts/cell_budget.tcl
  budget_row "ECO SLVT share" slvt_share "$eco_logs/eco_cell_budget.log" eco_slvt_share
  budget_row "ECO hold buffers" hold_buffer_area "$eco_logs/eco_cell_budget.log" eco_hold_buffer_area
  budget_row "ECO utilization" utilization "$eco_logs/eco_cell_budget.log" -
}

# The extraction rules hold one process corner, so one SPEF serves all three
step_eco_clock_slew() {
  log_dir=$eco_logs
  eco_spef=$eco_build/final.spef
  if BUILD_DIR=$eco_build CLOCK_DB=$eco_build/final.odb SPEF_SS=$eco_spef SPEF_TT=$eco_spef SPEF_FF=$eco_spef \
     run eco_clock_slew openroad -exit -no_init -threads "$threads" scripts/clock_tree_report.tcl; then
    record "ECO clock slew" eco_clock_slew pass \
      "$(last_match '^clock_tree: pass' "$eco_logs/eco_clock_slew.log" | sed 's/^clock_tree: pass, //')"
  else
    record "ECO clock slew" eco_clock_slew FAIL \
      "$(last_match '^clock_tree: FAIL' "$eco_logs/eco_clock_slew.log" | sed 's/^clock_tree: FAIL //')"
  fi
}

# --------------------------------------------------------------------------
# Order of the steps
# --------------------------------------------------------------------------

# Runs the wanted steps among those named side by side, and waits for all
step_group() {
  local step
  local pids=()
  for step in "$@"; do
    wanted "$step" || continue
    (current_step=$step; step_$step) &
    pids+=($!)
  done
  if [ ${#pids[@]} -gt 0 ]; then
    wait "${pids[@]}"
  fi
}

# The own checks of a revision run beside its sign-off run, which takes
# 16 to 19 min at 14 threads, against 16 to 23 min for the checks one
# after another (run signoff-pass). The ECO's build starts beside the
# base's sign-off run, since its first round reads only the base's final
# layout and parasitics; its detailed route, the part that takes memory,
# waits until the base's group has ended and removed the hold file (the
# two routes and runs beside each other ran out of memory, run
# eco-second).
step_group build
eco_pid=
if wanted build_eco; then
  eco_hold=$row_dir/eco_route.hold
  : > "$eco_hold"
  (current_step=build_eco; export ECO_ROUTE_HOLD=$eco_hold; step_build_eco) &
  eco_pid=$!
fi
step_group signoff scan_shift reset_four_state cell_budget clock_slew eco_budget
if [ -n "$eco_pid" ]; then
  rm -f "$eco_hold"
fi
step_group latency
if [ -n "$eco_pid" ]; then
  wait "$eco_pid"
fi
step_group signoff_eco eco_changes eco_macro_places eco_scan_shift eco_reset_four_state eco_cell_budget eco_clock_slew

# The tile is one flat level, so no path crosses a partition boundary
current_step=zz_flat
record "flat timing" - n/a "one flat level, no hierarchy to time across"

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

rows=()
failed_keys=()
failed=0
for step in $all_steps zz_flat; do
  [ -f "$row_dir/$step" ] || continue
  while IFS=$'\t' read -r check key result figure; do
    rows+=("$(printf '%-20s %-31s %-5s %s' "$check" "$key" "$result" "$figure")")
    if [ "$result" = FAIL ]; then
      failed=$((failed + 1))
      if [ "$key" != - ]; then
        failed_keys+=("$key")
      fi
    fi
  done < "$row_dir/$step"
done
# A wanted step that wrote no row stopped before its verdict
for step in $steps; do
  if [ ! -s "$row_dir/$step" ]; then
    rows+=("$(printf '%-20s %-31s %-5s %s' "$step" - FAIL "no result from the step")")
    failed=$((failed + 1))
  fi
done

echo
printf '%-20s %-31s %-5s %s\n' check "pending key" result figure
for row in "${rows[@]}"; do
  echo "$row"
done
echo
if [ ${#failed_keys[@]} -gt 0 ]; then
  echo "keys that signoff/pending must list: ${failed_keys[*]}"
fi
if [ "$failed" -gt 0 ]; then
  echo "signoff.sh: $failed checks failed, logs in $logs and $eco_logs"
  exit 1
fi
if [ "$steps" != "$all_steps" ]; then
  echo "signoff.sh: the steps run passed, but only these ran: $steps"
  exit 1
fi
echo "signoff.sh: every check passed"
