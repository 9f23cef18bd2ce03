#!/bin/sh
# ==========================================================================
# eco_limits_faults.sh : ECO limits check against altered copies
# ==========================================================================

# Each copy of the ECO's limits carries one fault, and the check must fail
# on every copy. The script exits 0 only when it does.

set -u

cd "$(dirname "$0")/../.."

check=scripts/check_eco_limits.py
base=signoff/ipu.limits.toml
eco=signoff/ipu_eco.limits.toml
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if ! $check $base $eco > "$work/clean.log" 2>&1; then
  cat "$work/clean.log"
  echo "eco_limits_faults: FAIL, the check already fails on the committed files"
  exit 1
fi

missed=""
caught=0

plant() {
  name=$1
  shift
  sed "$@" $eco > "$work/$name.toml"
  if cmp -s $eco "$work/$name.toml"; then
    echo "eco_limits_faults: FAIL, the fault $name changed nothing in $eco"
    exit 1
  fi
  if $check $base "$work/$name.toml" > "$work/$name.log" 2>&1; then
    missed="$missed $name"
  else
    caught=$((caught + 1))
    echo "eco_limits_faults: $name caught, $(head -n 1 "$work/$name.log")"
  fi
}

# --------------------------------------------------------------------------
# Faults
# --------------------------------------------------------------------------

# Setup uncertainty loosened, an entry that must equal the base's
plant setup_uncertainty -e 's/^uncertainty_ns = \[0.010, 0.030\]/uncertainty_ns = [0.010, 0.025]/'

# One clock entry left at the base's hold uncertainty
plant hold_kept -e '0,/^uncertainty_ns = \[0.010, 0.030\]/s//uncertainty_ns = [0.005, 0.030]/'

# Data slew limit other than 100 ps
plant slew_limit -e 's/^max_slew_ns = 0.100/max_slew_ns = 0.120/'

# Port budget of the crossbar outputs relaxed
plant port_budget -e '0,/^output_ns = \[0.0, 0.500\]/s//output_ns = [0.0, 0.450]/'

# Missing file
if $check $base "$work/missing.toml" > "$work/missing.log" 2>&1; then
  missed="$missed missing_file"
else
  caught=$((caught + 1))
  echo "eco_limits_faults: missing_file caught, $(head -n 1 "$work/missing.log")"
fi

if [ -n "$missed" ]; then
  echo "eco_limits_faults: FAIL, not caught:$missed"
  exit 1
fi
echo "eco_limits_faults: pass, the check failed on all $caught faults"
