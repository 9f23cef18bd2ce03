#!/bin/sh
# ==========================================================================
# four_state.sh : four-state reset simulation of the ipu tile
# ==========================================================================

set -eu

cd "$(dirname "$0")/.."

fail() {
  echo "four_state: FAIL, $*" >&2
  exit 1
}

# --------------------------------------------------------------------------
# Tools and build folder
# --------------------------------------------------------------------------

for tool in iverilog vvp jq; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

build=${BUILD_DIR:-build/ipu}/four_state
mkdir -p "$build"
rm -f "$build/compile.log" "$build/xcheck.vvp" "$build/xcheck.log"

# --------------------------------------------------------------------------
# Design files
# --------------------------------------------------------------------------

macros=$(ls tb/fakeram7_*.v 2> /dev/null) || fail "no SRAM models in tb/"

if [ $# -eq 0 ]; then
  design=$(jq -r '.files[]' design.json) || fail "cannot read the RTL list of design.json"
  [ -n "$design" ] || fail "design.json lists no RTL"
  for file in $design; do
    [ -f "$file" ] || fail "missing RTL file $file"
  done
  cells="tb/icg_model.v tb/clock_gate_model.v"
  source=RTL
else
  [ -f "$1" ] || fail "missing netlist $1"
  design=$1
  source="netlist $1"

  # The kit ships RVT models only. LVT and SLVT cells have the same
  # function, so each model is repeated under their suffixes. The UDPs are
  # defined in several of the kit's files and are kept once.
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
  kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
  models=$(ls "$kit"/asap7sc7p5t_*.v "$kit"/empty.v 2> /dev/null) || fail "no cell models in $kit"
  cells=$build/cells.v
  awk '
    /^primitive / { name = $2; sub(/\(.*/, "", name); skip = (name in seen); seen[name] = 1 }
    !skip { print }
    /^endprimitive/ { skip = 0 }
  ' $models > "$cells"
  for threshold in L SL; do
    awk '
      /^primitive / { skip = 1 }
      !skip { print }
      /^endprimitive/ { skip = 0 }
    ' $models | sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$threshold/g" >> "$cells"
  done
fi

# --------------------------------------------------------------------------
# Compile and run
# --------------------------------------------------------------------------

echo "four_state: $source"

# Icarus reports every ifnone edge path of the kit's models as not
# supported. Those paths carry timing only, so they are left out of the
# lines shown on a failure.
iverilog -g2012 -s ipu_xcheck_tb -o "$build/xcheck.vvp" \
  tb/ipu_xcheck_tb.v $design $cells $macros > "$build/compile.log" 2>&1 || {
  grep -v 'sorry: ifnone' "$build/compile.log" | tail -n 20 >&2
  fail "the simulation does not compile, log in $build/compile.log"
}

status=0
timeout 900 vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1 || status=$?

grep '^ipu_xcheck_tb:' "$build/xcheck.log" || true

[ $status -ne 124 ] || fail "the simulation ran past 900 s, log in $build/xcheck.log"
[ $status -eq 0 ] || fail "the simulation stopped with exit $status, log in $build/xcheck.log"
if grep -q '^ipu_xcheck_tb: FAIL' "$build/xcheck.log"; then
  fail "a control output is unknown after reset"
fi
grep -q '^ipu_xcheck_tb: PASS' "$build/xcheck.log" || fail "the simulation gave no verdict, log in $build/xcheck.log"

echo "four_state: pass"
