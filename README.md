# Planigale-IPU

Planigale-IPU is the input port tile of a 64-port dragonfly switch, built flat in ASAP7 for 1.0 GHz at the SS corner
(0.63 V, 100 C). It buffers one 256-bit flit per cycle in four virtual channels of 128 slots (eight 64x256 SRAM banks),
chooses an output for every head flit with a UGAL-style adaptive choice over two route tables and a congestion view,
and sends granted flits to the crossbar. The outline is an L whose northeast notch holds the port's link layer.

![Routed tile](doc/ipu_layout.png)

The shift mode times `scan_en` against its 4 ns port budget at the 100 MHz shift clock (commit 5fabc93), and the
post-route repair puts a buffer and two delay cells between the `scan_en` port and the enable's tree, so that its hold
holds against the registers' mean clock arrival (commit 27b9372). Run signoff-fifth (runs/signoff-fifth.rst) built the
tile from an empty build folder with `make signoff THREADS=14`; up to detailed routing its layout repeats those of runs
signoff-third and signoff-fourth (the same MD5 sums). On its final layouts, with their Liberty views committed, whole
sign-off runs give **SIGNOFF PASS ipu: 30 passed** for the base, with setup +3.45 ps, hold +2.56 ps, and in the shift
mode `scan_en` setup +2.65 ns and hold +37.3 ps, and **SIGNOFF PASS ipu_eco: 31 passed** for the ECO revision, with
setup +1.43 ps, hold +3.14 ps at 10 ps of uncertainty, data slew 98.0 ps against 100 ps and `scan_en` hold +34.1 ps.
Every own check passes on both. The picture shows the base's final layout of run signoff-fifth (`make picture`).

The RTL is frozen at commit 258343f, and the outline was fixed then: an L in a 281.88 x 187.92 um box (52,970.9 um2,
notch 112.752 x 93.96 um), 53.3% placed utilization over the L. One RTL change has been made since, with its reason
from the sign-off run: eight copies of the route unit's VC register (commit a9bf367, doc/plan.rst section 6.1). The
flow balances the whole clock tree, pads placement for pin access and reserves more of M2 to M4 in global routing.
After detailed routing, clock nets with a pin over 70 ps at SS get a second driver and a route on M5 to M7
(runs/clock-repair.rst), and the post-route repair mends setup by threshold swaps before it routes and routes again
only the nets whose pins changed (runs/route-time.rst, sections 3 to 8).

## Targets and results

The table gives each target of the specification against the figures measured on the base's final layout of run
signoff-fifth and on the ECO revision built on it in the same call (sections 4 to 6 of its record), from the sign-off
command and the project's own checks of that run. Figures that rest on the SRAM macros' typical-only views are
estimates.

| target | limit | `ipu` (run signoff-fifth) | `ipu_eco` (run signoff-fifth) |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | +3.45 ps (func; shift +2.65 ns) | +1.43 ps (func; shift +2.65 ns) |
| hold at SS and FF, both modes | >= 0 at 5 ps (base), 10 ps (ECO) | +2.56 ps at FF | +3.14 ps at FF |
| `scan_en` in the shift mode, 4 ns budget | setup and hold >= 0 | setup +2.65 ns at SS, hold +37.3 ps at FF, +84.2 ps at SS | setup +2.65 ns at SS, hold +34.1 ps at FF, +82.9 ps at SS |
| max transition, data | 150 ps (base), 100 ps (ECO) | 0 pins over; worst 119.8 ps at SS | 0 pins over; worst 98.0 ps at SS |
| clock pin transition, registers | 60 ps at TT | 43.3 ps, 0 of 11,292 over | 42.9 ps, 0 of 11,292 over |
| clock transition, every tree pin (own check) | 80 ps at SS, TT and FF | 77.1 / 60.4 / 52.8 ps | 78.9 ps at SS |
| port register skew to the mean | 50 ps at SS, TT and FF | 21.1 / 15.8 / 16.2 ps, 0 of 984 over | 24.2 / 16.6 / 14.6 ps, 0 of 984 over |
| changed cells (own check) | 4% of the base's cells | - | 1,932 (2.57%) |
| SLVT share (own check) | <= 32% of cells | 2.47% | 2.44% |
| hold buffers (own check) | < 8% of cell area | 4.73% (4,949 buffers) | 6.25% (6,664 buffers) |
| static IR drop | <= 2.5% per rail | VDD 1.69%, VSS 1.66% | VDD 1.69%, VSS 1.66% |
| power at TT, workload test | reported | 90.97 mW | 91.09 mW |
| head latency, pins to pins | <= 7 cycles | 7 cycles | 7 cycles |
| throughput, head decisions | >= 99.5% | 100%, 100% | 100%, 100% |
| scan shift, four-state reset (own checks) | pass | 8 chains, 7,084 cycles; pass | 8 chains, 7,084 cycles; pass |
| frozen logic, tree, ports, pins, outline, macros | no change | - | 0 changes; 10 macros in place |
| detailed routing, DRC, LVS | clean | pass; 732.8 mm of wire | pass; 733.0 mm of wire |
| committed views equal the built ones | `rebuilt` | pass (whole sign-off run, 30 checks) | pass (whole sign-off run, 31 checks) |
| cells | about 50,000 | 55,742 synthesized, 75,136 final | 77,060 final |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (the survivor is a lost reset of a request tail flag that the request valid masks) | same bench |
| line and branch coverage | 90% | 100%, 100% | same bench |

## Worst paths on the final layouts

From the sign-off runs of run signoff-fifth (extracted parasitics, 5% derates):

| revision | check | corner | slack | from | to |
|---|---|---|---|---|---|
| `ipu` | setup, func | SS | +3.45 ps | `u_route.route_q_valid` | `u_route.s3_candidate_base[13]` |
| `ipu` | hold, both modes | FF | +2.56 ps | `u_route.u_congestion.column[29].port_entries[33]` | `u_route.u_congestion.column[21].port_entries[33]` (`SI`) |
| `ipu` | setup, shift | SS | +2.65 ns | input `scan_en` | `u_vc_buffer.u_route_queue.gen_vc[3].gen_entry[108].route_q[3]` (`SE`) |
| `ipu_eco` | setup, func | SS | +1.43 ps | input `xb_grant[1]` | `u_vc_buffer.u_bank_v1_odd.u_macro/ce_in` |
| `ipu_eco` | hold, both modes | FF | +3.14 ps | `u_route.pending_count[25]` | `u_route.u_congestion.column[11].port_entries[2]` (`SI`) |

The earlier layouts, built stage by stage, gave SIGNOFF PASS on the base (run clock-repair, setup +0.77 ps, hold
+2.12 ps) and SIGNOFF OPEN on the ECO with 4 pins at 100.2 ps (run eco-slew-update); runs/index.rst lists them.

## What is closed and what is open

Closed: the specification, the review table, both Murphi models, the full RTL, the testbench with its reference model,
coverage (in CI) and mutants, constraints by mode with `scan_en` timed in the shift mode, RTL freeze and the outline,
the clock tree with the macros on clock buffers of their own, global routing with no overflow, detailed routing and
the post-route repair with no violation, GDS and views of both revisions with a hand-off manifest (`make handoff`), and
the scripts for the own sign-off checks and `make signoff`, each seen to fail on planted faults. The base of run
signoff-fifth and its ECO revision give SIGNOFF PASS in whole sign-off runs with their views committed (30 and 31
checks) and pass every own check; their figures are recorded in `runs/signoff.csv`. The flow repeats its layout from
run to run.

Open:
- the call's own sign-off runs failed `rebuilt` only, on the views of the earlier layouts; the SIGNOFF PASS of both
  revisions comes from whole sign-off runs made after the call on its layouts, with the views committed;
- run signoff-fifth was stopped after detailed routing and resumed at 27b9372, so it is not one call at one commit; on
  this machine its detailed routing alone took 2 h 34 min (1 h 30 min in run signoff-fourth on the earlier machine),
  and the whole build and sign-off 6 h 59 min, against the 5 h;
- `signoff run --release`, which is for both revisions signed off, has not been run.

## Hand-off

The hand-off is the pair of final layouts of run signoff-fifth (runs/signoff-fifth.rst): the base revision `ipu` and
the ECO revision `ipu_eco`, each with its GDS, LEF abstract, Liberty at SS, TT and FF, netlists, SPEF and SDC per mode,
collected with a manifest by `make handoff`. The LEF and Liberty views of both revisions are committed under `views/`
and equal the built ones (`rebuilt`). No release tag has been made. What is open is listed above.

The ECO revision (10 ps of hold uncertainty, 100 ps of data transition) is a stage on the base's final layout, `make
eco`, with its own sign-off configuration `signoff/ipu_eco.toml`. It repairs in two rounds: round 1 on the base's
layout and parasitics, round 2 on round 1's routed layout and its own extraction, each followed by a route of the nets
it touched, and ends with threshold swaps of the drivers of the last data pins over 98 ps on round 2's routed layout
and its extraction. `runs/signoff.csv` holds the figures of the sign-off runs of run signoff-fifth. The tile is
one flat level, so flat timing across a hierarchy does not apply. The known weaknesses are listed in the review table
(doc/design_review.rst), among them that the congestion view's entries for VCs 1 to 3 never change a route under the
deadlock-free VC rule.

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

    make signoff THREADS=14

Run it at `THREADS=14`: the global-route stage gives the same database at 1 and 14 threads and the tree stage the
same in every run at 14, but the other stages have been repeated at 14 threads only, and the sign-off run's `rebuilt`
check rejects views of another layout (runs/flow-repeat.rst section 2).

It builds the tile to GDS and the hand-off views, then runs `signoff run signoff/ipu.toml --record` and, beside it,
the project's own checks on the final layout: scan shift through every chain, the four-state reset check on the final
netlist, the cell budget (utilization, SLVT share, hold buffer area), the clock slew at every pin of the tree at every
corner and mode (`scripts/clock_tree_report.tcl`, 80 ps) and the ECO budget count (`scripts/eco_budget.tcl`), and
then the latency from the bench figure. It builds the ECO revision (`make eco`) beside that sign-off run, and then
runs `signoff run signoff/ipu_eco.toml --record` beside the same own checks on the ECO's final layout, with its
changed-cell share (`scripts/eco_changes.tcl`, 4%) and the macros' places against the base
(`scripts/macro_places.tcl`). The ECO's first detailed route waits until the base's sign-off run and checks have
ended, since its router (35 GB at its peak in run signoff-fourth) and that run (up to 28 GB in use) do not fit in memory together. Each revision's GDS, views
and flow reports build with `make -j 4` (`VIEW_JOBS` sets the number). It prints one line per check and fails unless
every check passes. From an empty build folder it took 4 h 52 min 30 s at 14 threads at commit ad275a9 on an earlier
machine (run signoff-fourth); on the present one, run signoff-fifth took 6 h 59 min, with the base's verdict 5 h
23 min after the start and detailed routing alone at 2 h 34 min. The swap stage adds an extraction and a session of about 5 min
(run eco-swap). A stopped build resumes at the first stage whose
inputs changed.

Stages, each a target with its checkpoint in `build/ipu/` and redone when the content of its inputs changes: `make
synth`, `floorplan`, `pdn`, `place`, `cts` (clock tree and repair), `grt` (global routing and repair), `route`
(detailed routing, `5_route.odb`), `finish` (the clock stage, `5_clock.odb`, then repair on extracted parasitics, routing of the
touched nets and fill, `final.odb`), `report` (the flow's timing of the final layout in each mode, `build/ipu/reports/final_*.rpt`), `gds`,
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
