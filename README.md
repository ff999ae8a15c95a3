# Pewee-WFR

Pewee-WFR is the Shack-Hartmann wavefront reconstructor of an adaptive-optics
controller chip. It takes an 80 x 80 camera frame at two pixels a cycle,
computes the slopes of up to 72 valid subapertures, multiplies them by a
112 x 144 reconstruction matrix held in eight on-die SRAM banks, and runs a
leaky integrator with anti-windup clamps for each of the 112 mirror actuators
and for tip-tilt. It is one flat block on IHP SG13G2 at 103 MHz, with ten SRAM
macros, loaded and read back over a 16-bit register ring on its own 25 MHz
clock.

![final layout, release 1.1](runs/layout_power.png)

## Release 1.1

Release 1.1 is commit 4b95da5, the commit at which the release run
release-3 ran `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean
checkout, with an empty build folder and the locked limits beside it, from
synthesis to the own checks, in 1 hour 33 minutes (20:08 to 21:41 UTC on
21 December 2026; runs/power.rst, "Release run release-3"). Its verdict
was SIGNOFF PASS (30 checks passed, `rebuilt` 10 of 10 and `lock` 3 of 3
among them; frozen, levels, faults and record not applicable), and every
own script passed. Its databases are byte-identical to those of the dev run
power-3 and of the earlier release run release-2, its GDS equals theirs by
`strmcmp`, and its `--record` wrote `runs/signoff.csv` unchanged. The run
record and the documents that describe the release were committed after
it, in 773f401, which changes no file that the flow or sign-off reads.

Release 1.1 is release 1.0 with its power cut by a third, for the same
function: the registers that hold their value are clock-gated in place of
their hold muxes, and the clock tree is sized for its loads
(doc/design_review.rst, P1; doc/plan.rst, Clock tree and Power). The
release's goal was at most 45.0 mW on the workload at the typical corner;
sign-off measured 43.5 mW in release-3, against 68.5 mW for release 1.0.

| power on the workload, typical corner (sign-off) | release 1.0 (release-1) | release 1.1 (release-3) |
|---|---|---|
| total | 68.5 mW | 43.5 mW |
| clock network | 33.0 mW | 21.1 mW |
| sequential | 28.6 mW (scan flip-flops, instance report) | 15.7 mW |
| combinational and macros | about 8 mW | 6.6 mW and 0.08 mW |

To build it, in a clean checkout with an empty build folder:

    git checkout 4b95da5
    make signoff THREADS=8

The first release run of 1.1, release-2 from a clean checkout of a133641,
built the same databases but failed `rebuilt`: OpenSTA's
`write_timing_model` wrote the timing groups of the two reset ports in
another order than in power-3, so 4 of the 10 committed Liberty models
differed. The flow now sorts those groups (509c688) and the models were
written again (377e308); release-3 rebuilt all ten views equal to the
committed ones.

## Release 1.0

Release 1.0 is commit ebf1db0, the commit at which the release run
release-1 ran `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean
checkout, from synthesis to the own checks, in 3 hours 3 minutes
([runs/release.rst](runs/release.rst)). Its verdict was SIGNOFF PASS, and
every own script passed. The documents that describe it are those of
0f92329. It stays buildable from its own commit, since later releases
change the RTL and the flow:

    git checkout ebf1db0
    make signoff THREADS=8

The thread count is part of each recipe: the router and the placer give
the same database again only at the same count. The repository keeps no
tags, so a release is always named by its commit.

## Targets and results

Release 1.1, from its release run release-3 (commit 4b95da5). Slow corner
(1.08 V, 125 C) unless stated. The dev run power-3 and the release run
release-2 built the same databases and gave the same figures. Release 1.0's
figures are in runs/release.rst.

| target | limit | measured | run |
|---|---|---|---|
| setup in every mode and corner, sign-off | >= 0 | func slow +0.831 ns (SRAM read into its read register); shift slow +2.114 ns; typical and fast met | release-3 |
| hold in every mode and corner, sign-off | >= 0 | +0.074 ns (func and shift, fast corner) | release-3 |
| setup on the final database, flow's scaled extraction | WNS >= 0 | +0.716 ns (hold +0.036 ns before the ECO, which repairs it to a 0.05 ns margin) | release-3 |
| power on the workload, typical corner | goal of release 1.1: 45.0 mW | 43.5 mW (release 1.0: 68.5 mW) | sign-off power, release-3 |
| frame latency, last pixel pair to last command | 430 cycles | 397 cycles | bench `test=workload`, release-3 |
| standard cells at synthesis, LANES = 4 | 64,000 planned (the requirements first estimated about 32,000; doc/plan.rst, Size) | 54,077 (release 1.0: 60,119) | release-3 |
| utilization of the core L | 52% at RTL freeze | 51.4% at synthesis (outline 3,075 x 1,875 um) | scripts/check_floorplan.py, release-3 |
| die area | 5,765,625 um2 | 5,765,625 um2 (core 5,682,831 um2) | sign-off goals, release-3 |
| clock skew / insertion delay, core_clk | 0.6 ns / 3.0 ns | 0.520 ns / 2.485 ns over 10,410 register and 11 SRAM clock pins, extracted parasitics | scripts/clock_skew.tcl, release-3 |
| static IR drop per rail | 3% | VDD 0.28%, VSS 0.36%, fed at the chip's TopMetal2 crossings | sign-off ir, release-3 |
| router violations / DRC / LVS | 0 / clean / clean | 0 / clean (main decks, 590 rules) / clean | release-3 |
| antenna | 0 | 0 nets | sign-off antenna, release-3 |
| slew, capacitance, fanout | Liberty and SDC limits | met | sign-off electrical, release-3 |
| manufacturability rules | no exception on the routed database | trunk wires of all trunk nets on Metal4 and Metal5; padding and reserved Metal4 bands clean | scripts/check_rules.py, release-3 |
| scan shift through every chain | pattern arrives unchanged | 8 chains (chains 0 to 6 of 1,487 or 1,488 flops, chain 7 of 82), 0 mismatches | scripts/scan_shift.py, release-3 |
| no asynchronously cleared register feeding a macro | none | none (957 edge-cleared, 9,062 unreset) | scripts/check_macro_resets.py, release-3 |
| no unknown control output after reset | none | none, RTL and netlist | scripts/four_state.sh, release-3 |
| testbench, coverage, mutants | pass, 90% lines and branches | 16 bench items pass; 99.5% lines, 98.6% branches; mutants 29 of 30 and 19 of 20 (control) caught; gate-level runs pass (24 items) | release-3 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks, `rebuilt` 10 of 10, `lock` 3 of 3; frozen, levels, faults and record not applicable) | release-3 |

## Status

Release 1.1 (4b95da5) is the signed-off release: its release run release-3
gave SIGNOFF PASS with every sign-off check on the ECO's database
(`7_eco`), and every own script passed. Release 1.0 (ebf1db0) stays
buildable from its own commit. `signoff/pending` is empty and there is no
`tb/pending`, so there is no pending row and no 'tool:' row.

Open or not checked:

- Two mutants of sign-off's draw on the gated RTL survive: removing the
  reset of `u_centroid.stat_overflow` (`rtl/centroid.sv`:457) and of
  `u_front_end.sum_valid` (`rtl/front_end.sv`:468). The testbench and its
  cases are locked for the power job, so no test was added; the `mutants`
  check passes at 29 of 30 and 19 of 20. A test that checks both
  registers straight after a reset in the middle of a frame is the next
  bench change.
- The kit's extra DRC decks are left out of every complete run, since
  they take one to two hours. They were run on release 1.0's final GDS
  (extra-1, 2 hours 4 minutes on 3 threads) and on release 1.1's (extra-2,
  1 hour 4 minutes on 3 threads, on release-2's GDS, which equals
  release-3's by `strmcmp`), and found no marker in 862 rules either time
  ([runs/extra_decks.rst](runs/extra_decks.rst)). The density rules, run
  once for information on release 1.0 (density-1), fail every minimum, as
  expected of a block without fill; the fill the chip must add is in
  doc/integration.rst (Density and fill). They were not run on release
  1.1.
- The cell count (54,077 at synthesis) is within the planned 64,000 and
  well above the requirements' first estimate of about 32,000
  (doc/plan.rst, Size).
- A ring reset drops a write still in the mailbox, unless the core takes it
  in the two or three `core_clk` edges before the core half of the mailbox
  is cleared; it is then carried out whole. The interface specification
  (Resets) states this, and the controller must write such a write again.
  The testbench runs `test=reset_ring` and `test=reset_traffic` fire ring
  resets while writes stream and accept either value on read-back, so they
  pass with either outcome; no run was made to place a reset inside that
  window on purpose.
- The power figure leaves out glitch power, since sign-off's activity
  comes from a run without cell delays (its note).

History. The RTL was frozen at commit 406f56f with the outline at 3,075 x
1,875 um. Since then it has changed only for reasons found in review, in
the routed reports or, for release 1.1, in the power report, each given in
its commit and in doc/design_review.rst: the COMMIT register for the valid
map and reciprocal, zero states after a core reset, the edge-asserted reset
of every register that feeds a macro, SRAM read registers without a load
enable, a second frame end held in `centroid` (8706c50, c326d42), six
copies of each lane's walk slot count after pass-2's setup miss (f011f3c,
review L1), the walk slice select from a six-bit column of the partial sums
(7b529e5, review L2), and the clock gating of the held registers (229f95a
to d0cade3, review P1). The outline stays. Closure-5 (3cc63c1) was the
first complete `make signoff` on the released RTL of 1.0 to pass.

The trunk rule, open since pass-2 (12,315 shapes), closed with the third
attempt (runs/trunk_rule.rst): the trunk wires routed by the trunk pass
are held as fixed through the signal route, the antenna rounds and the
ECO's route. The antenna repair, which adds diodes only, still removes the
wires of some held nets inside the routing session; the flow writes those
back when their pins are unchanged. In power-1 the trunk pass left four
trunk nets in violation, which the signal router then gave 37 shapes on
Metal2 and Metal3; trunk pins now keep 80 um from other trunk nets' pins on
the same track where a move allows it, and power-3's trunk pass ended
clean (runs/power.rst).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `pewee_wfr` |
| `tb/`, `tests/` | self-checking top-level testbench; cases generated by `tests/gen_cases.py` from the reference model |
| `model/` | bit-exact reference model in Python |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `eco/` | change files for the metal-only ECO stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification (`plan.rst`, `interface.rst`), review table (`design_review.rst`) and integration notes (`integration.rst`) |
| `runs/` | run table, run records and layout pictures |
| `views/` | hand-off views of the final database: abstract, pin order, spare cells, Liberty and SDC for each mode and corner (doc/integration.rst) |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, KLayout,
Verilator, Icarus Verilog, Python 3, GNU make and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. Sign-off is the installed `signoff` command; only its
SIGNOFF PASS counts as signed off.

## Use

    make ci          # the test command: testbench, coverage and mutants in sign-off,
                     # flow through placement, early sign-off, floorplan and macro-reset checks
    make spares      # spare-cell clusters placed fixed on the power grid's database, 4_spares.odb
    make place       # synthesis to detailed placement, build/pewee_wfr/5_place.odb
    make route       # clock tree, global route with the clock trunks routed first,
                     # detailed route and antenna rounds with the trunk wires held,
                     # fill, 6_final.odb
    make eco         # closure ECO on the routed block, timed on its own extraction
                     # scaled as sign-off scales it; 7_eco.odb, the final database
    make gds         # the final database's GDS
    make checks      # the own checks on the final database
    make views       # hand-off views from the final database into build/pewee_wfr/views
    make signoff     # all of the above, every sign-off check, then the own checks
                     # (1 hour 33 minutes on 8 threads in release-3;
                     # SIGNOFF_ARGS=--record renews runs/signoff.csv)

Two targets serve later jobs and are not part of `make signoff`:

    make metal_eco ECO_NAME=trial     # metal-only ECO from eco/trial.eco on the final database:
                                      # 8_trial.odb and its GDS, then the base-layer, spare and rule checks
    make tree_power LABEL=name        # power estimate of the clock tree stage, before routing

`make metal_eco` takes the nearest free spare of each function that the
change file names, cuts its inputs from their tie cells, routes only the
changed nets with every cell where it stands, and fails if the GDS differs
from the release's on any base layer (doc/integration.rst, Spare cells and
metal-only ECOs). `signoff run signoff/pewee_wfr_trial.toml --out
build/signoff/trial` then judges the result against the final database.

`make tree_power` judges a clock tree before routing. Sign-off's power
check simulates the workload on the tree stage's netlist for the activity
and then stops, since nothing is routed. `scripts/tree_power.tcl` reports
power by group at the typical corner on wires estimated from placement,
with the `core_clk` skew and insertion delay at the slow corner, and adds a
row with the date, commit, label and figures to
`build/pewee_wfr/reports/tree_trials.csv` (`TREE_POWER_LOG` names another
file). A job copies its rows into its run record. The figures rank trials
and are not a sign-off figure: on release 1.1's tree stage it gave 45.1 mW
against the 43.5 mW that sign-off measured on the routed block
(runs/power.rst, The tree-stage estimate as a flow tool).

Each stage saves a database in `build/pewee_wfr/` and reruns only when the
content of its inputs changes. The power-grid stage fails if a Metal5 strap of one
supply comes within spacing of the other supply's via pads, which it did
with the first pass's strap pitch (961 shapes).

## Own checks

Sign-off covers everything but the checks below. Each was run once on a
deliberately broken input and failed as it should.

| script | checks | failing input it was shown to catch |
|---|---|---|
| `scripts/check_floorplan.py` | L outline and utilization, macro regions, keep-outs and orientation, pin edges and order, routing layers, scan flops and chains | a bank moved 30 um, the background map turned R180, `dm_valid` moved to the north edge |
| `scripts/four_state.sh` | no control or data output unknown or non-zero after each reset (Icarus, RTL or netlist) | the `walking` flop's reset removed |
| `scripts/check_rules.py` | trunk wires on Metal4 and Metal5 with the double-spacing rule, padding of cells with six or more pins, nothing on reserved Metal4 tracks | a signal wire and a grid via on a reserved track, a padded cell moved against its neighbour, a Metal3 trunk segment |
| `scripts/clock_skew.tcl` | `core_clk` skew within 0.6 ns and insertion delay within 3.0 ns over every register and SRAM clock pin | a tree of 0.652 ns skew and 3.1 ns insertion |
| `scripts/scan_shift.py` | a pattern flushed through every chain arrives unchanged after exactly the chain's length | a scan enable tied low, a cut chain |
| `scripts/check_macro_resets.py` | no `core_clk` flip-flop in the fan-in of a macro input has an asynchronously asserted reset (netlist, `test_mode` and `scan_en` low) | the netlist of the RTL before the edge-asserted core reset (727 flip-flops) |
| `flow/lef_outline.py --check` (in `make views`) | the abstract's outline is the L, Metal4 is closed over every macro and its halo, every signal pin carries the database's antenna figures and the clock ports are USE CLOCK | the abstract written before the macro obstruction (11 problems); the abstract of closure-5 without antenna figures (137 problems: 135 pins, 2 clock ports) |
| `flow/check_view_sdc.tcl` (in `make views`) | every port's slack with the self-contained view SDC within 2 ps of the sign-off SDC's | a first writer that took the early clock arrival for output `-max` delays (154 ports, 0.307 ns) |
| `flow/pin_order.py` (in `make views`) | every pin lies on an edge of the outline | `px_valid` moved 5 um inward in a copy of the placed database |
| `scripts/check_spares.py` | spare cells by function, every standard cell within 150 um of a free spare of each function, every input on a spare tie cell at its level, outputs open, tie fanout, fixed and do-not-touch, none on a clock net or in a scan chain | a cluster removed (dff, sdff and icg 204 to 206 um away), a spare NAND2 input left floating |
| `scripts/compare_base_layers.py` (in `make metal_eco`) | a GDS equal to the release's on every layer outside the metal stack | MOVED_CELL_PLACEHOLDER |
| `scripts/compare_slack.py` | the worst endpoints of sign-off's timing found in the flow's list, with the difference | an endpoint missing from the flow's list |

