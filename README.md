# Planigale-IPU

Planigale-IPU is the input port tile of a 64-port dragonfly switch, built flat in ASAP7 for 1.0 GHz at the SS corner
(0.63 V, 100 C). It buffers one 256-bit flit per cycle in four virtual channels of 128 slots (eight 64x256 SRAM banks),
chooses an output for every head flit with a UGAL-style adaptive choice over two route tables and a congestion view,
and sends granted flits to the crossbar. The outline is an L whose northeast notch holds the port's link layer.

![Routed tile](doc/ipu_layout.png)

The tile is **not signed off**. The RTL is frozen at commit 258343f, and the outline was fixed then: an L in a
281.88 x 187.92 um box (52,970.9 um2, notch 112.752 x 93.96 um), 53.3% placed utilization over the L. One RTL change
has been made since, with its reason from the sign-off run: eight copies of the route unit's VC register (commit
a9bf367, doc/plan.rst section 6.1). The flow of commit c196972 runs from RTL to a filled final layout with no routing
violation, and `make signoff` ran its detailed routing, repair, views, the full sign-off run in both modes at every
corner and the own checks (runs/route-vc-copies.rst, runs/signoff-vc-copies.rst). The sign-off command ends `SIGNOFF OPEN`: three checks stay open, each listed in
`signoff/pending`. Setup misses by 15.0 ps on six reads of the local table, hold by 0.65 ps on 13 endpoints at FF,
three data pins exceed 150 ps, the congestion broadcast registers are clocked 55.8 ps after the port registers' mean
at SS (limit 50 ps), and eleven clock pins on two leaf nets exceed the 60 ps clock slew at TT. Of the project's own
checks, only the clock slew fails (93.1 ps at SS, limit 80 ps). The static drop (1.69% VDD, 1.65% VSS) and the
hold-buffer area (4.14%) now pass. The picture shows this final layout (`make picture`).

Since then the flow balances the whole clock tree, pads placement for pin access, reserves more of M2 to M4 in
global routing and gives the post-route repair wire parasitics for the nets that it changes (commits 0980e65 and
fda3755, runs/route-time.rst). On that build the port registers lie within -15.3 and +21.0 ps of their mean after the
tree, the leaves within 56 ps at SS after global routing, and detailed routing took 1 h 42 min instead of 2 h 23 min
with no violation left. Its post-route repair had not finished its route when this was written, so its final layout
has no sign-off run yet, and every figure below is still that of c196972.

## Targets and results

The table gives each target of the specification against the figure measured so far, with the run and commit behind
it. Figures that rest on the SRAM macros' typical-only views are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | -15.0 ps, 6 endpoints, 46.3 ps in all, on the final layout (functional mode) | signoff run, runs/signoff-vc-copies.rst, c196972 |
| hold at SS and FF, 5 ps | >= 0 | -0.65 ps at FF, 13 endpoints, both modes | signoff run, runs/signoff-vc-copies.rst, c196972 |
| max transition, data / clock | 150 ps / 80 ps | data: 3 pins over 150 ps at SS (worst 188.0 ps); clock: 8 pins over 80 ps at SS (worst 93.1 ps), and 11 pins over the sign-off command's 60 ps at TT | signoff run and scripts/clock_tree_report.tcl, runs/signoff-vc-copies.rst, c196972 |
| port budgets | per interface table; port registers within 50 ps of their mean | constraints pass; port skew 55.8 ps at SS (150 of 984 registers over), 46.4 ps at TT, 41.8 ps at FF | signoff run, runs/signoff-vc-copies.rst, c196972 |
| SLVT share | <= 32% of cells | 2.88% of cells on the final layout | scripts/cell_budget.tcl, runs/signoff-vc-copies.rst, c196972 |
| hold buffers | < 8% of cell area | 4.14% on the final layout (4,247 buffers, 433.3 um2) | scripts/cell_budget.tcl, runs/signoff-vc-copies.rst, c196972 |
| static IR drop | <= 2.5% per rail | VDD 1.69%, VSS 1.65% on the final layout | signoff run, runs/signoff-vc-copies.rst, c196972 |
| head latency, pins to pins | <= 7 cycles | 7 cycles | signoff bench, test=workload, 2e56a2e |
| throughput | >= 99.5% | 100% | signoff bench, test=workload, 2e56a2e |
| head decisions | >= 99.5% of cycles | 100% | signoff bench, test=headrate, 2e56a2e |
| utilization over the L at freeze | 53% | 53.3% | scripts/check_floorplan.tcl and cell_budget.tcl, runs/place-freeze.rst, 80ce114 |
| cells | about 50,000 | 55,742 synthesized (NONMIN_CANDIDATES = 2) | signoff run, runs/signoff.csv, c196972 |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (the survivor is a lost reset of a request tail flag that the request valid masks) | signoff --only mutants, 2e56a2e |
| line and branch coverage | 90% | 100%, 100% | signoff --only coverage, 2e56a2e |
| detailed routing | no violation | 0 on the routed base and 0 after the post-route repair (701.6 mm); the routing, LVS, grid, structure, placement and macro checks of the sign-off command find nothing on the final layout | make signoff, runs/route-vc-copies.rst, c196972 |

## Worst paths on the final layout

From the sign-off run of runs/signoff-vc-copies.rst (extracted parasitics, 5% derates, build of c196972):

| check | mode, corner | slack | from | to |
|---|---|---|---|---|
| setup | func, SS | -15.0 ps | `u_route.u_local_table.local_table.u_macro` (`rd_out[5]`) | `u_route.s3_minimal_base[1]` |
| setup | shift, SS | +5.51 ns | `rst_n` (input) | `lk_credit[2]` |
| hold | func, FF | -0.65 ps | `u_write_path.s3_flit[204]` | `s1_flit[192]` (`SI`) |
| hold | shift, FF | -0.65 ps | `u_write_path.s3_flit[204]` | `s1_flit[192]` (`SI`) |

## What is closed and what is open

Closed: the specification, the review table, both Murphi models, the full RTL, the testbench with its reference model,
coverage (in CI) and mutants, constraints by mode, RTL freeze and the outline, the clock tree with the macros on
clock buffers of their own and the whole tree balanced, global routing with no overflow, detailed routing and the
post-route repair with no violation, GDS and views, and the scripts for the own sign-off checks and `make signoff`,
each seen to fail on planted faults. On the final layout the sign-off command passes gatesim, equivalence, RTL,
crossings, power, IR drop, DRC, LVS, corners, parasitics, SDC, exceptions, routing, grid, macros, structure and the
goals, and the own checks pass the scan shift through all eight chains, the four-state reset, SLVT share, hold-buffer
area, utilization and the ECO budget (666 endpoints and 37 nets, 1.0% of the instances).

Open, each listed in `signoff/pending` (runs/signoff-vc-copies.rst):
- setup on the local table's reads into `s3_minimal_base`: the tree clocks that macro 45 ps after the capturing flops,
  where the plan wants every macro clocked before the registers;
- hold at FF on 13 endpoints, 3.8 ps in all, mostly scan inputs fed from the gated write-path branch;
- three data pins over 150 ps, which the post-route repair leaves because it has no wire parasitics for the nets
  that it changes;
- the port skew, now on the late side (congestion broadcast registers, 55.8 ps at SS), which the clock tree estimate
  of `scripts/explore/port_registers.tcl` had shown on this build;
- the clock pin slew of two leaf nets (a staging leaf of channel 1 and an `xb_flit` leaf), over both the sign-off
  command's 60 ps at TT and the own 80 ps at every corner; it is already there on the routed base.

The ECO revision (10 ps of hold uncertainty, 100 ps of data transition) is a stage on the base's final layout,
`make eco`, with its own sign-off configuration `signoff/ipu_eco.toml`. It has been run only up to the global route of
its touched nets (runs/eco-trial.rst): 2,305 cells changed (3.13% of 73,682, limit 4%), 2,250 hold buffers and 26
slew buffers added (hold buffers 6.20% of cell area). On global-route parasitics one hold endpoint at FF misses by
0.44 ps and setup stays at the base's -17.0 ps, with the grant paths into bank v2 odd at -12.6 ps. Its detailed
routing, extraction and sign-off run have not been run. The last `make signoff` ran on a build folder that was started empty; the stages up
to global route had run there in an earlier call or been copied from a folder that built them from empty with the same
input digests, and detailed routing, the repair, GDS, views, the sign-off run and the own checks ran in one call
(5 h 48 min at 14 threads). The post-route repair routes again every net with an M2 stub inside a pin of its own net,
since such stubs stopped its earlier routes (DRT-1231); with that rule its route ended clean. The repair margin of
finding R7 is applied at the macro inputs, not on the shift paths, since the repair cannot target those alone. On the
build of fda3755, the routed base misses setup by 39.1 ps and hold by 10.2 ps before the post-route repair, whose route
keeps about 2,000 M1 spacing violations through its first passes whatever the number of new cells; their cause is
not yet found (runs/route-time.rst, section 6). The
tile is one flat level, so flat timing across a hierarchy does not apply. The known weaknesses are listed in the
review table (doc/design_review.rst), among them that the congestion view's entries for VCs 1 to 3 never change a route
under the deadlock-free VC rule.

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
(`scripts/check_eco_limits.py`, which must fail on altered copies). It ends with a line `N passed, N failed`. The last run from a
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
runs/route-vc-copies.rst; detailed routing 1 h 42 min on the build of runs/route-time.rst), and the sign-off run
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
`build/ipu_eco/`: `final.odb`, `final.def`, GDS, SPEF, LEF abstract and netlists, from `build/ipu/final.odb`), `make
eco-trial` (the ECO stage stopped before detailed routing, `before_route.odb`) and `make picture` (a layout picture from the
final database, the picture above; `PICTURE_DB` picks another database).
