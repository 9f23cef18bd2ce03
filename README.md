# Planigale-IPU

Planigale-IPU is the input port tile of a 64-port dragonfly switch, built flat in ASAP7 for 1.0 GHz at the SS corner
(0.63 V, 100 C). It buffers one 256-bit flit per cycle in four virtual channels of 128 slots (eight 64x256 SRAM banks),
chooses an output for every head flit with a UGAL-style adaptive choice over two route tables and a congestion view,
and sends granted flits to the crossbar. The outline is an L whose northeast notch holds the port's link layer.

![Routed tile](doc/ipu_layout.png)

The base revision `ipu` gives **SIGNOFF PASS** on the final layout of commit 39e789e (run signoff-pass,
runs/route-time.rst section 8): 28 checks pass, among them slack (setup +0.84 ps at SS, hold +1.375 ps at FF, both
modes), the electrical and clock checks (port skew 27.2 ps at SS, register clock pin slew 44.5 ps at TT), DRC, LVS,
routing and IR drop (1.69%). That run built the post-route repair, GDS, views and the sign-off run in one call of
`scripts/signoff.sh` on stages up to detailed routing taken from the build of 0980e65 (same input digests), not from
an empty build folder. Of the project's own checks, the clock slew at every pin of the tree fails (106.9 ps at SS on
11 inputs of clock buffers and a clock gate, limit 80 ps), and is listed in
`signoff/pending`; the scan shift, the four-state reset, the SLVT share and the hold-buffer area pass. The ECO
revision `ipu_eco` is not signed off (below). The picture shows the final layout of 39e789e
(`make picture`).

The RTL is frozen at commit 258343f, and the outline was fixed then: an L in a 281.88 x 187.92 um box (52,970.9 um2,
notch 112.752 x 93.96 um), 53.3% placed utilization over the L. One RTL change has been made since, with its reason
from the sign-off run: eight copies of the route unit's VC register (commit a9bf367, doc/plan.rst section 6.1). The
flow balances the whole clock tree, pads placement for pin access, reserves more of M2 to M4 in global routing, and
its post-route repair mends setup by threshold swaps before it routes, takes the clock tree's double-spacing rule off
the routed wires before its route, and routes again only the nets whose pins changed (runs/route-time.rst, sections
3 to 8). With those, the repair's route takes 18 min instead of 2 h 14 min.

## Targets and results

The table gives each target of the specification against the figure measured on the final layout of 39e789e
(run signoff-pass, runs/route-time.rst section 8), with the sign-off command's own figures and the project's own
checks of the same run. Figures that rest on the SRAM
macros' typical-only views are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | +0.84 ps, 0 endpoints missing (functional mode; shift +5.56 ns) | sign-off run signoff-pass, 39e789e |
| hold at SS and FF, 5 ps | >= 0 | +1.375 ps at FF, both modes (scan input of a route queue register) | sign-off run signoff-pass, 39e789e |
| max transition, data | 150 ps | 0 pins over; worst 118.6 ps at SS (`_60361_/B`), 105.3 ps at TT, 100.5 ps at FF | sign-off run signoff-pass, 39e789e |
| clock pin transition | 60 ps at TT (sign-off); 80 ps at SS, TT and FF (own check) | register clock pins 44.5 ps at TT (0 of 11,292 over 60 ps); own check of every tree pin: 11 pins over 80 ps at SS (106.9 ps, inputs of clock buffers and one clock gate), 5 at TT (101.5 ps) and 5 at FF (99.8 ps) | sign-off run and scripts/clock_tree_report.tcl, signoff-pass, 39e789e |
| port budgets | per interface table; port registers within 50 ps of their mean | constraints pass; port skew 27.2 ps at SS, 25.2 ps at TT, 24.4 ps at FF, 0 of 984 port registers over | sign-off run signoff-pass, 39e789e |
| SLVT share | <= 32% of cells | 2.48% of cells (1,860 of 75,087) | scripts/cell_budget.tcl, signoff-pass, 39e789e |
| hold buffers | < 8% of cell area | 4.71% (4,927 buffers, 502.7 um2) | scripts/cell_budget.tcl, signoff-pass, 39e789e |
| static IR drop | <= 2.5% per rail | VDD 1.69%, VSS 1.66% | sign-off run signoff-pass, 39e789e |
| power at TT, workload test | reported | 90.92 mW (test=workload, functional mode) | sign-off run signoff-pass, 39e789e |
| head latency, pins to pins | <= 7 cycles | 7 cycles | signoff bench, test=workload, 39e789e |
| throughput | >= 99.5% | 100% | signoff bench, test=workload, 39e789e |
| head decisions | >= 99.5% of cycles | 100% | signoff bench, test=headrate, 39e789e |
| utilization over the L at freeze | 53% | 53.3% | scripts/check_floorplan.tcl and cell_budget.tcl, runs/place-freeze.rst, 80ce114 |
| cells | about 50,000 | 55,742 synthesized (NONMIN_CANDIDATES = 2) | sign-off run signoff-pass, 39e789e |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (the survivor is a lost reset of a request tail flag that the request valid masks) | signoff --only mutants, 2e56a2e |
| line and branch coverage | 90% | 100%, 100% | signoff --only coverage, 2e56a2e |
| detailed routing | no violation | 0 on the routed base and 0 after the post-route repair (731.8 mm of wire); the sign-off command's routing, DRC (0 judged markers) and LVS checks pass | sign-off run signoff-pass, 39e789e |

## Worst paths on the final layout

From the sign-off run signoff-pass (extracted parasitics, 5% derates, final layout of 39e789e):

| check | mode, corner | slack | from | to |
|---|---|---|---|---|
| setup | func, SS | +0.84 ps | `u_route.u_local_table.local_table.u_macro` (`rd_out[3]`) | `u_route.s3_minimal_base[8]` |
| setup | shift, SS | +5.56 ns | `xb_grant[3]` (input) | `u_vc_buffer.u_bank_v3_even.u_macro/addr_in[2]` |
| hold | func, FF | +1.375 ps | `u_vc_buffer.u_route_queue.gen_vc[2].gen_entry[45].route_q[4]` | `gen_entry[95].route_q[6]` (`SI`) |
| hold | shift, FF | +1.375 ps | the same | the same |

## What is closed and what is open

Closed: the specification, the review table, both Murphi models, the full RTL, the testbench with its reference model,
coverage (in CI) and mutants, constraints by mode, RTL freeze and the outline, the clock tree with the macros on
clock buffers of their own and the whole tree balanced, global routing with no overflow, detailed routing and the
post-route repair with no violation, GDS and views, and the scripts for the own sign-off checks and `make signoff`,
each seen to fail on planted faults. On the final layout of 39e789e the sign-off command passes every check (SIGNOFF
PASS, run signoff-pass), and the own checks pass the scan shift through all eight chains, the four-state reset, SLVT
share, hold-buffer area, the ECO budget (407 endpoints and nets, 0.5% of the instances) and the latency.

Open:
- the own clock slew check: 11 inputs of clock buffers and one clock gate over 80 ps at SS (106.9 ps at the staging
  gate of channel 2, 101.6 ps at a balance buffer, 81 to 96 ps at ten leaf buffers of the register tree and the
  staging leaf of channel 1), 5 at TT and 5 at FF; the register and macro clock pins pass;
- one `make signoff` from an empty build folder within 5 h: not run. The stages up to detailed routing come from the
  build of 0980e65 (runs/route-time.rst sections 3 to 5: place 24 min, clock tree 17 min, global routing 49 min,
  detailed routing 1 h 42 min); the post-route repair now takes about 30 min, its route 18 min;
- the committed LEF and Liberty of both revisions under `views/`: none yet, so each sign-off run fails its rebuilt
  check until both final layouts are rebuilt and `make views-commit` has copied their views;
- the ECO revision's hold (-5.1 ps at FF on 7 scan inputs) and data slew (41 pins over 100 ps at SS), its hand-off
  manifest and notes, and release 1.0.

The ECO revision (10 ps of hold uncertainty, 100 ps of data transition) is a stage on the base's final layout,
`make eco`, with its own sign-off configuration `signoff/ipu_eco.toml`. On the signed-off base of 39e789e (run
eco-route, runs/eco-trial.rst section 8) it changed 1,840 cells (2.45% of 75,087, limit 4%: 1,832 hold and slew
buffers, 8 resized), routed 6,366 nets in 23.8 min with no violation left, and its sign-off run ended `SIGNOFF FAIL
ipu_eco`: 27 checks pass, the frozen logic, clock tree, ports, pins, pin order and outline among them, and setup at
+2.69 ps; hold misses by 5.1 ps at FF on 7 write-path scan inputs, and 41 data pins exceed 100 ps at SS (worst
112.7 ps), with the clock pin of the channel 2 staging gate at 101.9 ps at TT. Both are listed in `signoff/pending`.
Its own checks pass the changed-cell share, the macro places, the scan shift, the four-state reset, SLVT share (2.44%)
and hold-buffer area (6.23%), and fail the clock slew (107.4 ps at SS on the base's tree pins, which the ECO keeps).
`runs/signoff.csv` holds the figures of the base's run signoff-pass and of this run. Its hand-off manifest,
doc/integration.rst and release 1.0 are not done. The tile is one flat level, so flat timing
across a hierarchy does not apply. The known weaknesses are listed in the review table (doc/design_review.rst), among
them that the congestion view's entries for VCs 1 to 3 never change a route under the deadlock-free VC rule.

## Documents

- `doc/plan.rst`: the specification of the implementation, with floorplan, clocking, budgets and derived sizes.
- `doc/interface.rst`: ports, formats, registers and rules, written to verify from.
- `doc/integration.rst`: notes for the top level.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something; `runs/signoff.csv` holds the figures of
  the last full sign-off run.

## Building and testing

Tools needed on the machine: the `signoff` sign-off command (the project's sign-off, and the only source of SIGNOFF
PASS), Yosys with its ABC, OpenROAD 26Q2 with OpenSTA, Verilator 5, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, jq, ImageMagick for
`make picture`, and for `make model` the Debian package rumur.

The test command, run by CI on every landing:

    make test

It runs `signoff run signoff/ipu.toml --only lock,design,bench,coverage,mutants`, the four-state reset check on the
RTL (`scripts/four_state.sh`), the flow through placement (`make place`), the scan shift check
(`scripts/scan_shift.sh`), `signoff run --early` on the placed database, the floorplan and scan check
(`scripts/check_floorplan.tcl`) and the cell budget (`scripts/cell_budget.tcl`) on the placed database, and both of
those on databases with planted faults, which must fail. It also holds the ECO revision's limits to the base's
(`scripts/check_eco_limits.py`, which must fail on altered copies), and the reading of the sign-off verdict line in
`scripts/signoff.sh` to pass and fail lines written for it (`tests/cases/signoff_verdict_cases.sh`). It ends with a line `N passed, N failed`. The last run from a
clean clone was of commit 9a848b0 (10 passed, 0 failed, 18 minutes of steps at 14 threads).

The full build and sign-off, outside CI:

    make signoff THREADS=8

It builds the tile to GDS and the hand-off views, runs `signoff run signoff/ipu.toml --record`, and then the project's
own checks on the final layout: scan shift through every chain, the four-state reset check on the final netlist, the
cell budget (utilization, SLVT share, hold buffer area), the clock slew at every pin of the tree at every corner and
mode (`scripts/clock_tree_report.tcl`, 80 ps), the ECO budget count (`scripts/eco_budget.tcl`) and the latency from
the bench figure. It then builds the ECO revision (`make eco`), runs `signoff run signoff/ipu_eco.toml --record`, and
the same own checks on the ECO's final layout, with its changed-cell share (`scripts/eco_changes.tcl`, 4%) and the
macros' places against the base (`scripts/macro_places.tcl`). The tile is one flat level, so flat timing across a hierarchy does not apply. It prints one line per
check and fails unless every check passes. From an empty build folder it takes about seven hours on this machine,
most of it in detailed routing and in the post-route repair's routing (2 h 23 min and 2 h 14 min at 14 threads in
runs/route-vc-copies.rst). On the build of runs/route-time.rst detailed routing took 1 h 42 min and the post-route
repair 30 min with its route (18 min); that build has not been timed from an empty folder. The sign-off run takes
about 20 minutes more; a stopped build resumes at the first stage whose inputs changed.

Stages, each a target with its checkpoint in `build/ipu/` and redone when the content of its inputs changes: `make
synth`, `floorplan`, `pdn`, `place`, `cts` (clock tree and repair), `grt` (global routing and repair), `route`
(detailed routing, `5_route.odb`), `finish` (repair on extracted parasitics, routing of the touched nets and fill,
`final.odb`), `report` (the flow's timing of the final layout in each mode, `build/ipu/reports/final_*.rpt`), `gds`,
`views`
(LEF abstract, Liberty at SS, TT and FF, netlists, SPEF per corner, SDC per mode in `build/ipu/views/`). `THREADS` pins
the thread count of OpenROAD (default 4). Other targets: `make model` (the Murphi models and their faulty variants),
`make four-state` (`FOUR_STATE_NETLIST=FILE` picks a netlist), `make scan-shift` (`SCAN_DB=FILE` picks the database),
`make signoff-faults` (the own sign-off checks against planted faults), `make eco` (the ECO revision in
`build/ipu_eco/`: `final.odb`, `final.def`, GDS and the base's set of views with the ECO's margins in
`build/ipu_eco/views/`, from `build/ipu/final.odb`; `make eco-views` builds the views alone), `make handoff` (both
revisions' GDS and views with a manifest in `build/handoff/`), `make views-commit` (the built LEF and Liberty of both
revisions into `views/`, which every sign-off run compares with the build), `make
eco-trial` (the ECO stage stopped before detailed routing, `before_route.odb`) and `make picture` (a layout picture from the
final database, the picture above; `PICTURE_DB` picks another database).
