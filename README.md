# Planigale-IPU

Planigale-IPU is the input port tile of a 64-port dragonfly switch, built flat in ASAP7 for 1.0 GHz at the SS corner
(0.63 V, 100 C). It buffers one 256-bit flit per cycle in four virtual channels of 128 slots (eight 64x256 SRAM banks),
chooses an output for every head flit with a UGAL-style adaptive choice over two route tables and a congestion view,
and sends granted flits to the crossbar. The outline is an L whose northeast notch holds the port's link layer.

![Routed tile](doc/ipu_layout.png)

The tile is **not signed off**. The RTL is frozen at commit 258343f, and the outline was fixed then: an L in a
281.88 x 187.92 um box (52,970.9 um2, notch 112.752 x 93.96 um), 53.3% placed utilization over the L. One RTL change
has been made since, with its reason from the sign-off run: eight copies of the route unit's VC register (commit
a9bf367, doc/plan.rst section 6.1). The flow runs
from RTL to a filled final layout with no routing violation (runs/route-table-gap.rst, commit 4099770). The full
sign-off run on that layout, in both modes at every corner, ends `SIGNOFF OPEN`: 24 checks pass, and four stay open,
each listed in `signoff/pending` (runs/signoff-final.rst, build of commit e218ce0). Setup misses by 76 ps on the
fanout of `u_route.s2_vc[0]`, hold by 8 ps at the SRAM write inputs, three data pins exceed 150 ps, the output
registers are clocked 56.5 ps ahead of the port registers' mean at SS (limit 50 ps), and the static drop reaches 4.1%
on VDD and 5.7% on VSS (limit 2.5%). Of the project's own checks, only the hold-buffer area fails (8.11%, limit 8%).
The picture shows the final layout (`make picture`).

## Targets and results

The table gives each target of the specification against the figure measured so far, with the run and commit behind
it. Figures that rest on the SRAM macros' typical-only views are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | -76.3 ps, 37 endpoints, 1,142 ps in all, on the final layout (functional mode) | signoff run, runs/signoff-final.rst, e218ce0 |
| hold at SS and FF, 5 ps | >= 0 | -7.7 ps at FF, 14 endpoints (SRAM write inputs), both modes | signoff run, runs/signoff-final.rst, e218ce0 |
| max transition, data / clock | 150 ps / 80 ps | data: 3 pins over 150 ps at SS (worst 178.4 ps); clock: worst 62.0 ps at SS | signoff run and scripts/clock_tree_report.tcl, runs/signoff-final.rst, e218ce0 |
| port budgets | per interface table; port registers within 50 ps of their mean | constraints pass; port skew 56.5 ps at SS (38 of 983 registers over), 43.8 ps at TT, 37.2 ps at FF | signoff run, runs/signoff-final.rst, e218ce0 |
| SLVT share | <= 32% of cells | 3.85% of cells on the final layout | scripts/cell_budget.tcl, runs/signoff-final.rst, e218ce0 |
| hold buffers | < 8% of cell area | 8.11% on the final layout (8,967 buffers, 892.7 um2) | scripts/cell_budget.tcl, runs/signoff-final.rst, e218ce0 |
| static IR drop | <= 2.5% per rail | VDD 4.13%, VSS 5.68% on the final layout | signoff run, runs/signoff-final.rst, e218ce0 |
| head latency, pins to pins | <= 7 cycles | 7 cycles | signoff bench, test=workload, 2e56a2e |
| throughput | >= 99.5% | 100% | signoff bench, test=workload, 2e56a2e |
| head decisions | >= 99.5% of cycles | 100% | signoff bench, test=headrate, 2e56a2e |
| utilization over the L at freeze | 53% | 53.3% | scripts/check_floorplan.tcl and cell_budget.tcl, runs/place-freeze.rst, 80ce114 |
| cells | about 50,000 | 55,634 (NONMIN_CANDIDATES = 2) | runs/size.rst, 258343f |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (the survivor is a lost reset of a request tail flag that the request valid masks) | signoff --only mutants, 2e56a2e |
| line and branch coverage | 90% | 100%, 100% | signoff --only coverage, 2e56a2e |
| detailed routing | no violation | 0 on the routed base and 0 after the post-route repair (689.4 mm, 794,265 vias); the routing, antenna, LVS, grid, structure, placement and macro checks of the sign-off command find nothing on the final layout | make route and make finish, runs/route-table-gap.rst, 4099770 |

## Worst paths on the final layout

From the sign-off run of runs/signoff-final.rst (extracted parasitics, 5% derates, build of e218ce0):

| check | mode, corner | slack | from | to |
|---|---|---|---|---|
| setup | func, SS | -76.3 ps | `u_route.s2_vc[0]` | `u_route.s3_candidate_base[18]` |
| setup | shift, SS | +5.52 ns | `xb_grant[0]` (input) | `u_vc_buffer.u_bank_v0_odd.u_macro` |
| hold | func, FF | -7.7 ps | `s4_write_data[169]` | `u_vc_buffer.u_bank_v0_even.u_macro` (`wd_in[169]`) |
| hold | shift, FF | -7.7 ps | `s4_write_data[169]` | `u_vc_buffer.u_bank_v0_even.u_macro` (`wd_in[169]`) |

## What is closed and what is open

Closed: the specification, the review table, both Murphi models, the full RTL, the testbench with its reference model,
coverage (in CI) and mutants, constraints by mode, RTL freeze and the outline, the clock tree with the macros on leaf
buffers of their own and the ungated branch balanced, global routing with no overflow, detailed routing and the
post-route repair with no violation, GDS and views, and the scripts for the own sign-off checks and `make signoff`,
each seen to fail on planted faults. On the final layout the sign-off command passes gatesim, equivalence, RTL,
crossings, power, DRC, LVS, corners, parasitics, SDC, exceptions, routing, grid, macros, structure and the goals, and
the own checks pass the scan shift through all eight chains, the four-state reset, clock slew, SLVT share,
utilization and the ECO budget (584 endpoints and 37 nets, 0.8% of the instances).

Open, each listed in `signoff/pending` (runs/signoff-final.rst): setup on the cycle 2 route paths from `s2_vc`,
whose select spans the 64 view columns, so that repair after routing does not converge on it; hold at the SRAM write
inputs, whose clock pins hang on register leaves about 120 ps after the gated write registers at FF; three data pins
over 150 ps; the port skew of the output registers; the static drop, on a rail below the VC 3 banks that the grid's
M5 straps missed by 5 nm and at the local table, which met a single VSS M6 strap; and the hold-buffer area. The next run (runs/route-vc-copies.rst, commit
a9bf367) carries the VC copies and the grid fixes, and with the macros' clock buffers fed one level higher in the tree (so that
the macros are clocked before the registers, as the plan intends) it reaches -22.5 ps at global route, against -76.7
ps before, with 3,766 hold buffers at that stage instead of 8,228; its detailed route and post-route repair are not recorded
yet.
The ECO revision is not started. The full sign-off run and the own checks ran through `make signoff` on a build folder whose
stage stamps matched the committed files, so only the views and reports were rebuilt; a build from an empty folder
takes about seven hours here and was not run. The post-route repair routes again every net with an M2 stub inside a
pin of its own net, since such stubs stopped its earlier routes (DRT-1231); with that rule its route ended clean.
The repair margin of finding R7 is applied at the macro inputs (5 ps), not on the shift paths, since the repair
cannot target those alone. The tile is one flat level, so flat timing across a hierarchy does not apply. The known
weaknesses are listed in the review table (doc/design_review.rst), among them that the congestion view's entries for
VCs 1 to 3 never change a route under the deadlock-free VC rule.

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
those on databases with planted faults, which must fail. It ends with a line `N passed, N failed`. The last run from a
clean clone was of commit 9a848b0 (10 passed, 0 failed, 18 minutes of steps at 14 threads).

The full build and sign-off, outside CI:

    make signoff THREADS=8

It builds the tile to GDS and the hand-off views, runs `signoff run signoff/ipu.toml --record`, and then the project's
own checks on the final layout: scan shift through every chain, the four-state reset check on the final netlist, the
cell budget (utilization, SLVT share, hold buffer area), the clock slew at every pin of the tree at every corner and
mode (`scripts/clock_tree_report.tcl`, 80 ps), the ECO budget count (`scripts/eco_budget.tcl`) and the latency from
the bench figure. The tile is one flat level, so flat timing across a hierarchy does not apply. It prints one line per
check and fails unless every check passes. From an empty build folder it takes about seven hours on this machine at
12 threads, most of it in detailed routing and in the post-route repair's routing (about 2.5 hours each), and the
sign-off run about 27 minutes more; a stopped build resumes at the first stage whose inputs changed.

Stages, each a target with its checkpoint in `build/ipu/` and redone when the content of its inputs changes: `make
synth`, `floorplan`, `pdn`, `place`, `cts` (clock tree and repair), `grt` (global routing and repair), `route`
(detailed routing, `5_route.odb`), `finish` (repair on extracted parasitics, routing of the touched nets and fill,
`final.odb`), `report` (the flow's timing of the final layout in each mode, `build/ipu/reports/final_*.rpt`), `gds`,
`views`
(LEF abstract, Liberty at SS, TT and FF, netlists, SPEF per corner, SDC per mode in `build/ipu/views/`). `THREADS` pins
the thread count of OpenROAD (default 4). Other targets: `make model` (the Murphi models and their faulty variants),
`make four-state` (`FOUR_STATE_NETLIST=FILE` picks a netlist), `make scan-shift` (`SCAN_DB=FILE` picks the database),
`make signoff-faults` (the own sign-off checks against planted faults) and `make picture` (a layout picture from the
final database, the picture above; `PICTURE_DB` picks another database).
