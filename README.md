# Planigale-IPU

Planigale-IPU is the input port tile of a 64-port dragonfly switch, built flat in ASAP7 for 1.0 GHz at the SS corner
(0.63 V, 100 C). It buffers one 256-bit flit per cycle in four virtual channels of 128 slots (eight 64x256 SRAM banks),
chooses an output for every head flit with a UGAL-style adaptive choice over two route tables and a congestion view,
and sends granted flits to the crossbar. The outline is an L whose northeast notch holds the port's link layer.

![Routed tile](doc/ipu_layout.png)

The base revision `ipu` gives **SIGNOFF PASS** on the final layout of run clock-repair (29 checks, among them slack,
electrical, clocks, DRC, LVS, routing, IR drop and the committed views), and every own check passes on it, the clock
slew at every pin of the tree included. One `make signoff THREADS=14` from an empty build folder at commit 2ede906
(run signoff-empty, runs/signoff-empty.rst) built a layout of its own, since the layouts before had come from a clock
tree stage run at 6 threads: its base passed 28 checks and every own check (setup +0.17 ps, hold +2.67 ps), and failed
only `rebuilt`, as the committed Liberty views were those of run clock-repair. The views of that run are now
committed. The ECO revision `ipu_eco` is not signed off: on the base of run clock-repair
its repair rounds meet hold with 10 ps of uncertainty and setup, and 29 checks pass, but 4 data pins of one net stay
at 100.2 ps at SS against 100 ps (run eco-slew-update, `SIGNOFF OPEN ipu_eco`); a third repair round put 3 other pins
at 105.7 ps (runs/eco-trial.rst sections 10 and 11). The picture shows the base's final layout of run clock-repair
(`make picture`).

The RTL is frozen at commit 258343f, and the outline was fixed then: an L in a 281.88 x 187.92 um box (52,970.9 um2,
notch 112.752 x 93.96 um), 53.3% placed utilization over the L. One RTL change has been made since, with its reason
from the sign-off run: eight copies of the route unit's VC register (commit a9bf367, doc/plan.rst section 6.1). The
flow balances the whole clock tree, pads placement for pin access and reserves more of M2 to M4 in global routing.
After detailed routing, clock nets with a pin over 70 ps at SS get a second driver and a route on M5 to M7
(runs/clock-repair.rst), and the post-route repair mends setup by threshold swaps before it routes and routes again
only the nets whose pins changed (runs/route-time.rst, sections 3 to 8).

## Targets and results

The table gives each target of the specification against the figures measured on the final layouts, the base's of
run clock-repair and the ECO's of run eco-slew-update (two repair rounds), from the sign-off command and the project's own checks of those
runs. Figures that rest on the SRAM macros' typical-only views are estimates.

| target | limit | `ipu` (run clock-repair) | `ipu_eco` (run eco-slew-update) |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | +0.77 ps (func; shift +5.56 ns) | +5.98 ps (func; shift +5.53 ns) |
| hold at SS and FF, both modes | >= 0 at 5 ps (base), 10 ps (ECO) | +2.12 ps at FF | +3.03 ps at FF |
| max transition, data | 150 ps (base), 100 ps (ECO) | 0 pins over; worst 118.6 ps at SS | 4 pins of one net over at SS (100.2 ps), 0 at TT and FF |
| clock pin transition, registers | 60 ps at TT | 44.4 ps, 0 of 11,292 over | 51.5 ps, 0 of 11,292 over |
| clock transition, every tree pin (own check) | 80 ps at SS, TT and FF | 64.7 / 57.2 / 54.5 ps | 64.4 / 57.1 / 54.5 ps |
| port register skew to the mean | 50 ps at SS, TT and FF | 19.4 / 16.4 / 16.4 ps, 0 of 984 over | 17.8 / 16.6 / 16.7 ps, 0 of 984 over |
| changed cells (own check) | 4% of the base's 75,140 | - | 1,931 (2.57%) |
| SLVT share (own check) | <= 32% of cells | 2.48% | 2.44% |
| hold buffers (own check) | < 8% of cell area | 4.76% (4,977 buffers) | 6.28% (6,692 buffers) |
| static IR drop | <= 2.5% per rail | VDD 1.69%, VSS 1.66% | VDD 1.69%, VSS 1.66% |
| power at TT, workload test | reported | 90.93 mW | 91.03 mW |
| head latency, pins to pins | <= 7 cycles | 7 cycles | 7 cycles |
| throughput, head decisions | >= 99.5% | 100%, 100% | 100%, 100% |
| scan shift, four-state reset (own checks) | pass | 8 chains, 7,084 cycles; pass | 8 chains, 7,084 cycles; pass |
| frozen logic, tree, ports, pins, outline, macros | no change | - | 0 changes; 10 macros in place |
| detailed routing, DRC, LVS | clean | pass; 731.8 mm of wire | pass; 731.9 mm of wire |
| cells | about 50,000 | 55,742 synthesized, 75,140 final | 77,064 final |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (the survivor is a lost reset of a request tail flag that the request valid masks) | same bench |
| line and branch coverage | 90% | 100%, 100% | same bench |

## Worst paths on the final layouts

From the sign-off runs (extracted parasitics, 5% derates):

| revision | check | corner | slack | from | to |
|---|---|---|---|---|---|
| `ipu` | setup, func | SS | +0.77 ps | `u_route.u_local_table.local_table.u_macro` (`rd_out[3]`) | `u_route.s3_minimal_base[8]` |
| `ipu` | hold, both modes | FF | +2.12 ps | `u_vc_buffer.u_route_queue.gen_vc[2].gen_entry[45].route_q[4]` | `gen_entry[95].route_q[6]` (`SI`) |
| `ipu_eco` | setup, func | SS | +5.98 ps | `u_route.s2_view_vc[14]` | `u_route.s3_minimal_base[4]` |
| `ipu_eco` | hold, both modes | FF | +3.03 ps | `cfg_own_group[5]` | `u_write_path.s3_flit[13]` (`SI`) |

## What is closed and what is open

Closed: the specification, the review table, both Murphi models, the full RTL, the testbench with its reference model,
coverage (in CI) and mutants, constraints by mode, RTL freeze and the outline, the clock tree with the macros on
clock buffers of their own, global routing with no overflow, detailed routing and the post-route repair with no
violation, GDS and views of both revisions with a hand-off manifest (`make handoff`), and the scripts for the own
sign-off checks and `make signoff`, each seen to fail on planted faults. The base revision is signed off by the
sign-off command on the final layout of run clock-repair, and passes every own check.

Open:
- the ECO revision: 4 data pins of one net at 100.2 ps at SS against 100 ps (run eco-slew-update, the route queue's
  write data into `route_q[7]` of VC 2), after two repair rounds whose estimate read every data pin at 97.9 ps or less.
  A third round on the second round's routed layout put 3 other pins at 105.7 ps (run eco-third-round, runs/eco-trial.rst
  section 11), so the stage stays at two rounds. Three attempts have missed the limit by 0.2 to 5.7 ps on a few pins;
  listed in `signoff/pending` with the best figure;
- one `make signoff` from an empty build folder, in one call, within 5 h: run signoff-empty took 4 h 41 min for the
  base alone at 14 threads (detailed routing 1 h 56 min), about 6 h 20 min with the ECO, and its base sign-off failed
  on the committed views of an earlier layout (above);
- release 1.0, which waits for that run with both revisions signed off.

The ECO revision (10 ps of hold uncertainty, 100 ps of data transition) is a stage on the base's final layout, `make
eco`, with its own sign-off configuration `signoff/ipu_eco.toml`. It repairs in two rounds: round 1 on the base's
layout and parasitics, round 2 on round 1's routed layout and its own extraction, each followed by a route of the nets
it touched. `runs/signoff.csv` holds the figures of the sign-off runs of clock-repair and
eco-slew-update. The tile is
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

The committed views are those that `THREADS=14` builds: the clock tree stage's detailed placement depends on the
thread count, so another count builds another layout, whose Liberty views the sign-off run's `rebuilt` check then
rejects (runs/signoff-empty.rst section 2).

It builds the tile to GDS and the hand-off views, then runs `signoff run signoff/ipu.toml --record` and, beside it,
the project's own checks on the final layout: scan shift through every chain, the four-state reset check on the final
netlist, the cell budget (utilization, SLVT share, hold buffer area), the clock slew at every pin of the tree at every
corner and mode (`scripts/clock_tree_report.tcl`, 80 ps) and the ECO budget count (`scripts/eco_budget.tcl`), and
then the latency from the bench figure. It then builds the ECO revision (`make eco`), and runs `signoff run
signoff/ipu_eco.toml --record` beside the same own checks on the ECO's final layout, with its changed-cell share
(`scripts/eco_changes.tcl`, 4%) and the macros' places against the base (`scripts/macro_places.tcl`). The ECO waits
for the base's sign-off run, since its router (36 GB) and that run (20 GB) do not fit in memory together. It prints
one line per check and fails unless every check passes. From an empty build folder it is estimated at about 6 h 15 min
at 14 threads (section "What is closed and what is open"); a stopped build resumes at the first stage whose inputs
changed.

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
