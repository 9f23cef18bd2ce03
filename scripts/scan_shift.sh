#!/bin/sh
# ==========================================================================
# scan_shift.sh : shift simulation through every scan chain
# ==========================================================================

# Usage: scan_shift.sh (SCAN_DB names another database than 3_place.odb)

set -eu

cd "$(dirname "$0")/.."

fail() {
  echo "scan_shift: FAIL, $*" >&2
  exit 1
}

# --------------------------------------------------------------------------
# Tools and build folder
# --------------------------------------------------------------------------

for tool in openroad yosys verilator make; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
verilator --version | grep -q '^Verilator 5' || fail "Verilator 5 is needed, found $(verilator --version)"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

threads=${SCAN_THREADS:-4}
build=${BUILD_DIR:-build/ipu}
scan=$build/scan
export BUILD_DIR=$build
export TMPDIR=${TMPDIR:-/tmp}
start=$(date +%s)

mkdir -p "$scan"
rm -rf "$scan/obj" "$scan/lib"
rm -f "$scan"/*.log "$scan/ipu_scan.v" "$scan/cells.v" "$scan/scan_chains.svh" "$scan/masters.txt"

# --------------------------------------------------------------------------
# Netlist and chains from the database
# --------------------------------------------------------------------------

echo "scan_shift: database ${SCAN_DB:-$build/3_place.odb}"
openroad -exit -no_init -threads "$threads" scripts/scan_shift.tcl > "$scan/trace.log" 2>&1 || {
  grep -E '^(Error|\[ERROR)' "$scan/trace.log" >&2 || tail -n 20 "$scan/trace.log" >&2
  fail "the chains cannot be traced, log in $scan/trace.log"
}
grep '^scan trace:' "$scan/trace.log"
[ -s "$scan/scan_chains.svh" ] || fail "no chain table in $scan"

# --------------------------------------------------------------------------
# Cell models from the kit's Liberty
# --------------------------------------------------------------------------

# Yosys turns each cell's function and ff group into a model. The clock
# gate is a statetable, which Yosys leaves without a function, so every
# clock gate gets a wrapper of the testbench's own latch model.
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$scan/lib"
libraries=
for threshold in $(sed -n 's/.*_ASAP7_75t_\([A-Z]*\)$/\1/p' "$scan/masters.txt" | sort -u); do
  case $threshold in
    L) flavor=LVT ;;
    R) flavor=RVT ;;
    SL) flavor=SLVT ;;
    *) fail "unknown threshold suffix _$threshold" ;;
  esac
  for group in AO INVBUF OA SEQ SIMPLE; do
    file=$(ls "$nldm"/asap7sc7p5t_${group}_${flavor}_TT_nldm_*.lib* 2> /dev/null | sort | tail -n 1)
    [ -n "$file" ] || fail "no $group $flavor TT library in $nldm"
    copy=$scan/lib/$(basename "$file" .gz)
    case $file in
      *.gz) gzip -dc "$file" > "$copy" ;;
      *) cp "$file" "$copy" ;;
    esac
    libraries="$libraries read_liberty -ignore_miss_func $copy;"
  done
done

cells=$(grep '_ASAP7_75t_' "$scan/masters.txt" | grep -v '^ICG' | tr '\n' ' ')
yosys -q -l "$scan/cells.log" -p "$libraries select -none; select -set used $cells; select @used; \
  write_verilog -noattr -selected $scan/cells.v" > /dev/null 2>&1 || {
  tail -n 20 "$scan/cells.log" >&2
  fail "Yosys cannot write the cell models, log in $scan/cells.log"
}
for master in $(grep '^ICG' "$scan/masters.txt"); do
  printf 'module %s (output GCLK, input ENA, input SE, input CLK);\n  clock_gate_model gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n' \
    "$master" >> "$scan/cells.v"
done

# Every master needs a model
for master in $(grep '_ASAP7_75t_' "$scan/masters.txt"); do
  grep -q "^module $master *(" "$scan/cells.v" || fail "no model of $master"
done
macros=
for master in $(grep -v '_ASAP7_75t_' "$scan/masters.txt"); do
  [ -f "tb/$master.v" ] || fail "no model of macro $master in tb/"
  macros="$macros tb/$master.v"
done

# --------------------------------------------------------------------------
# Build and run
# --------------------------------------------------------------------------

verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module ipu_scan_tb -I"$scan" --Mdir "$scan/obj" -o ipu_scan_tb \
  tb/ipu_scan_tb.sv tb/clock_gate_model.v "$scan/cells.v" $macros "$scan/ipu_scan.v" \
  > "$scan/build.log" 2>&1 || {
  grep -E '%Error' "$scan/build.log" | head -n 20 >&2
  fail "the simulation does not build, log in $scan/build.log"
}

status=0
timeout 1800 "$scan/obj/ipu_scan_tb" > "$scan/shift.log" 2>&1 || status=$?
grep '^ipu_scan_tb:' "$scan/shift.log" || true

[ $status -ne 124 ] || fail "the simulation ran past 1800 s, log in $scan/shift.log"
[ $status -eq 0 ] || fail "the simulation stopped with exit $status, log in $scan/shift.log"
if grep -q '^ipu_scan_tb: FAIL' "$scan/shift.log"; then
  fail "a chain does not shift its pattern, log in $scan/shift.log"
fi
grep -q '^ipu_scan_tb: PASS' "$scan/shift.log" || fail "the simulation gave no verdict, log in $scan/shift.log"

echo "scan_shift: pass in $(($(date +%s) - start)) s"
