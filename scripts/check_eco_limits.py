#!/usr/bin/env python3
# ==========================================================================
# check_eco_limits.py : ECO limits against the base revision's limits
# ==========================================================================

import math
import sys
import tomllib

HOLD_UNCERTAINTY_NS = 0.010
MAX_SLEW_NS = 0.100

base_path = sys.argv[1] if len(sys.argv) > 1 else "signoff/ipu.limits.toml"
eco_path = sys.argv[2] if len(sys.argv) > 2 else "signoff/ipu_eco.limits.toml"


def fail(message):
    print(f"check_eco_limits: FAIL, {message}")
    sys.exit(1)


def load(path):
    try:
        with open(path, "rb") as source:
            return tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def same(a, b):
    if isinstance(a, float) or isinstance(b, float):
        return isinstance(a, (int, float)) and isinstance(b, (int, float)) and math.isclose(a, b, abs_tol=1e-12)
    return type(a) is type(b) and a == b


def differences(a, b, where):
    if isinstance(a, dict) and isinstance(b, dict):
        found = []
        for key in sorted(set(a) | set(b)):
            if key not in a:
                found.append(f"{where}.{key} only in the ECO")
            elif key not in b:
                found.append(f"{where}.{key} only in the base")
            else:
                found += differences(a[key], b[key], f"{where}.{key}")
        return found
    if isinstance(a, list) and isinstance(b, list):
        if len(a) != len(b):
            return [f"{where} has {len(b)} entries in the ECO, {len(a)} in the base"]
        found = []
        for index, (left, right) in enumerate(zip(a, b)):
            found += differences(left, right, f"{where}[{index}]")
        return found
    if not same(a, b):
        return [f"{where} is {b!r} in the ECO, {a!r} in the base"]
    return []


base = load(base_path)
eco = load(eco_path)

# --------------------------------------------------------------------------
# Intended differences
# --------------------------------------------------------------------------

faults = []
base_clocks = base.get("timing", {}).get("clock", [])
eco_clocks = eco.get("timing", {}).get("clock", [])
if len(eco_clocks) != 2 or len(base_clocks) != 2:
    faults.append(f"expected two clock entries, found {len(base_clocks)} in the base and {len(eco_clocks)} in the ECO")

for index, clock in enumerate(eco_clocks):
    uncertainty = clock.get("uncertainty_ns")
    if not isinstance(uncertainty, list) or len(uncertainty) != 2:
        faults.append(f"timing.clock[{index}].uncertainty_ns is {uncertainty!r}, not a pair")
    elif not same(uncertainty[0], HOLD_UNCERTAINTY_NS):
        faults.append(f"timing.clock[{index}] hold uncertainty is {uncertainty[0]!r}, not {HOLD_UNCERTAINTY_NS}")

slew = eco.get("timing", {}).get("max_slew_ns")
if not same(slew, MAX_SLEW_NS):
    faults.append(f"timing.max_slew_ns is {slew!r}, not {MAX_SLEW_NS}")

# --------------------------------------------------------------------------
# Everything else equal
# --------------------------------------------------------------------------

# The intended values are put back to the base's, and the rest must match
if not faults:
    for clock, base_clock in zip(eco_clocks, base_clocks):
        base_uncertainty = base_clock.get("uncertainty_ns")
        if isinstance(base_uncertainty, list) and len(base_uncertainty) == 2:
            clock["uncertainty_ns"] = [base_uncertainty[0], clock["uncertainty_ns"][1]]
    if "max_slew_ns" in base.get("timing", {}):
        eco["timing"]["max_slew_ns"] = base["timing"]["max_slew_ns"]
    else:
        del eco["timing"]["max_slew_ns"]
    faults += differences(base, eco, "limits")

for fault in faults:
    print(f"check_eco_limits: {fault}")
if faults:
    fail(f"{len(faults)} {'fault' if len(faults) == 1 else 'faults'} in {eco_path} against {base_path}")
print(f"check_eco_limits: PASS, {eco_path} equals {base_path} but for hold uncertainty "
      f"{HOLD_UNCERTAINTY_NS:.3f} ns in {len(eco_clocks)} clock entries and max_slew_ns {MAX_SLEW_NS:.3f}")
