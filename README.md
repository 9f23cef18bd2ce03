# Planigale-IPU

Planigale-IPU is the input port tile of a 64-port dragonfly switch, built flat in ASAP7 for 1.0 GHz at the SS corner
(0.63 V, 100 C). It buffers one 256-bit flit per cycle in four virtual channels of 128 slots (eight 64x256 SRAM banks),
chooses an output for every head flit with a UGAL-style adaptive choice over two route tables and a congestion view,
and sends granted flits to the crossbar. The outline is an L whose northeast notch holds the port's link layer.

![Placed tile](doc/ipu_place.png)

The tile is **not signed off**. It is placed, not yet routed: the clock tree, routing, hold repair, GDS, views and the
full sign-off run are the next work. The RTL is not frozen.

## Targets and results

The table gives each target of the specification against the figure measured so far, with the run and commit behind
it. Timing figures are from estimated placement parasitics with ideal clocks, so they are estimates until the layout is
routed and extracted. Every figure that rests on the SRAM macros' typical-only views is an estimate too.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | +0.92 ps placed, ideal clock | make place, runs/place-trial.rst, 2e56a2e |
| hold at SS and FF, 5 ps | >= 0 | not run (no clock tree) | - |
| max transition, data / clock | 150 ps / 80 ps | not run on a routed layout | - |
| port budgets | per interface table | constraints pass the early sign-off checks | signoff --early on the placed database, 2e56a2e |
| SLVT share | <= 32% of cells | 0.5% after placement of an earlier netlist (three candidates) | runs/place-abc-target.rst |
| hold buffers | < 8% of cell area | not run | - |
| static IR drop | <= 2.5% per rail | not run | - |
| head latency, pins to pins | <= 7 cycles | 7 cycles | signoff bench, test=workload, 2e56a2e |
| throughput | >= 99.5% | 100% | signoff bench, test=workload, 2e56a2e |
| head decisions | >= 99.5% of cycles | 100% | signoff bench, test=headrate, 2e56a2e |
| utilization over the L | 53% | 55.7% | scripts/check_floorplan.tcl on the placed database, 2e56a2e |
| cells | about 50,000 | 55,634 (NONMIN_CANDIDATES = 2) | runs/size.rst, 258343f |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (the survivor is a lost reset of a request tail flag that the request valid masks) | signoff --only mutants, 2e56a2e |
| line and branch coverage | 90% | 100%, 100% | signoff --only coverage, 2e56a2e |

## What is closed and what is open

Closed: the specification, the review table, both Murphi models, the full RTL, the testbench with its reference model
(all ten runs pass on the RTL, and on the synthesized netlist from three random starts and from all ones), coverage, mutants, constraints by
mode, the four-state reset check (on the RTL and the synthesized netlist), the scan shift check through all eight chains
(on the placed netlist), and the flow through detailed placement on
the designed L floorplan with eight scan chains.

Open, each listed in `signoff/pending`: clock tree, routing, hold, GDS and the hand-off views, the full sign-off run in
both modes, and the project's own checks on the final layout: scan shift, four-state reset, clock slew, SLVT share,
hold-buffer area and utilization. The level is flat, so flat timing across a hierarchy does not apply. The known weaknesses are listed in the review table (doc/design_review.rst), among them
that the congestion view's entries for VCs 1 to 3 never change a route under the deadlock-free VC rule.

## Documents

- `doc/plan.rst`: the specification of the implementation, with floorplan, clocking, budgets and derived sizes.
- `doc/interface.rst`: ports, formats, registers and rules, written to verify from.
- `doc/integration.rst`: notes for the top level.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.

## Building and testing

Tools needed on the machine: the `signoff` sign-off command (the project's sign-off, and the only source of SIGNOFF
PASS), Yosys with its ABC, OpenROAD 26Q2 with OpenSTA, Verilator 5, the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, jq, and for `make model` the Debian package rumur.

The test command, run by CI on every landing:

    make test

It runs `signoff run signoff/ipu.toml --only lock,design,bench,coverage,mutants`, the four-state reset check on the
RTL (`scripts/four_state.sh`), the flow through placement
(`make place`), the scan shift check (`scripts/scan_shift.sh`), `signoff run --early` on the placed database, the floorplan and scan check
(`scripts/check_floorplan.tcl`), and that check on a database with planted faults, which must fail. It ends with a
line `N passed, N failed`. A run from a clean clone of commit 6cc2788 with an empty HOME took 31 minutes with 8 threads, 23 of them in the
flow, and ended `8 passed, 0 failed`.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place` (stages with checkpoints in `build/ipu/`, each
redone when the content of its inputs changes), `make model` (the Murphi models and their faulty variants, outside
CI), `make four-state` (the four-state reset check; `FOUR_STATE_NETLIST=FILE` runs it on a netlist),
`make scan-shift` (flush and pseudo-random patterns through every chain traced in the database; `SCAN_DB=FILE` picks
the database), and `make picture` (the layout picture above, generated by `scripts/layout_picture.tcl` from the placed database).
`THREADS` pins the thread count of OpenROAD (default 4).
