# Pewee-WFR

Pewee-WFR is the Shack-Hartmann wavefront reconstructor of an adaptive-optics
controller chip. It takes an 80 x 80 camera frame at two pixels a cycle,
computes the slopes of up to 72 valid subapertures, multiplies them by a
112 x 144 reconstruction matrix held in eight on-die SRAM banks, and runs a
leaky integrator with anti-windup clamps for each of the 112 mirror actuators
and for tip-tilt. It is one flat block on IHP SG13G2 at 103 MHz, with ten SRAM
macros, loaded and read back over a 16-bit register ring on its own 25 MHz
clock.

![release 1.3 around its two spare clusters taken: the nine spares and the nets that the change altered, highlighted (dev run rev-1, whose database equals release-7's)](runs/layout_revision.png)

## Release 1.3

Release 1.3 is commit 99291fe, the commit at which the release run
release-7 ran `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean
checkout, with an empty build folder and the locked limits beside it, in
1 hour 30 minutes (06:15 to 07:45 UTC on 22 December 2026, release 1.2's
rebuild taking the first 50; runs/revision.rst). Its verdict was SIGNOFF
PASS (31 checks passed, `frozen` 8 of 8, `rebuilt` 11 of 11 and `lock` 2 of
2 among them; levels, faults and record not applicable), and every own
script passed, the base hashes and the mask table among them. Its revised
database is byte-identical to the dev run rev-1's, and its `--record`
renewed `runs/signoff.csv`. The first release run, release-6 at 6f17b68,
rebuilt release 1.2's database byte for byte but stopped at the base
check, whose hash of the GDS differed in the times of writing alone; the
check now sets those aside (99291fe). The documents that describe the
release were committed after release-7 and change no file that the flow or
sign-off reads.

Release 1.3 is a metal-only revision of release 1.2. It adds `CLAMPED`,
bit 3 of `STATUS`: sticky, set when an actuator's state update was limited
by `CLAMP_HI` or `CLAMP_LO`, cleared by the read that returns it and by a
core reset, never set by the tip-tilt clamps (doc/interface.rst, Address
map). The specification, the model, the RTL and the testbench changed
together (doc/design_review.rst, F1; runs/clamped_status.rst). The layout is
release 1.2's final database with two spare scan flip-flops and seven
spare gates connected in metal: no cell was placed, moved, sized or
removed, every base layer of the GDS equals release 1.2's, and the pins,
outline, clocks and constraints are as they were (doc/integration.rst,
Metal-only revision 1.3).

`make signoff` builds release 1.2's final database again from the files of
its commit 0d2aca4, extracted with `git archive` into `build/release_1.2`
and built there at 8 threads, and requires its database, DEF and netlist
to hash as release-5's (`eco/release_1.2.sha256`) and its GDS to equal
release-5's once the times of writing in its headers are set aside
(`scripts/gds_hash.py`, `eco/release_1.2.gds.sha256`). It then applies `eco/clamped.eco` to a copy
(`8_clamped`), writes the views from it and signs it off with
`signoff/pewee_wfr.toml`, whose `[frozen]` entry compares it with release
1.2's final database. The full flow from the changed RTL, the next base,
stays available as `make gds`; it was not run for this release.

| masks of release 1.3 against release 1.2 (`scripts/compare_base_layers.py --masks`) | layers |
|---|---|
| equal | every base layer (Activ 1/0, GatPoly 5/0, Cont 6/0, pSD 14/0, DigiBnd 16/0, SRAM 25/0, NWell 31/0, TEXT 63/0, Recog.diode 99/31, prBoundary 189/4), TopVia1 125/0 and TopMetal1 126/0, and the pin and label datatypes of Metal1 to Metal4 |
| redrawn, to be made again | Metal1 8/0, Via1 19/0, Metal2 10/0, Via2 29/0, Metal3 30/0, Via3 49/0, Metal4 50/0, Via4 66/0, Metal5 67/0 |

To build it, in a clean checkout with an empty build folder:

    git checkout 99291fe
    make signoff THREADS=8

## Release 1.2

Release 1.2 is commit 0d2aca4, the commit at which the release run
release-5 ran `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean
checkout, with an empty build folder and the locked limits beside it, from
synthesis to the own checks, in 1 hour 26 minutes (02:09 to 03:35 UTC on 22 December
2026; runs/spare_cells.rst). Its verdict was SIGNOFF PASS (30 checks
passed, `rebuilt` 11 of 11 and `lock` 2 of 2 among them; frozen, levels,
faults and record not applicable), and every own script passed, the new
spare-cell check among them. Its databases are byte-identical to those of
the first release run, release-4 at 900498c, and of the dev run spare-2,
its GDS equals theirs by `strmcmp`, and its `--record` wrote
`runs/signoff.csv` unchanged. release-4 had passed as well, but the metal
ECO stage closed on the trial only after it (b62793e), so the release is
named by the later commit, which holds the stage as trial-1 ran it. The
documents that describe the release were committed after release-5 and
change no file that the flow or sign-off reads.

Release 1.2 is release 1.1 with spare cells for metal-only ECOs and the
scripted ECO stage that uses them, for the same function, outline, pins,
clocks and constraints. 2,139 spare cells stand in 121 fixed clusters
(doc/plan.rst, Spare cells), every standard cell has a free spare of each
function within 143.9 um, and `make metal_eco` builds a metal-only change
from a change file on a copy of the final database and checks that its GDS
equals the release's on every base layer (doc/integration.rst, Spare cells
and metal-only ECOs). A trial ECO, two spare inverters in series ahead of
one ring register, was built on a copy of release 1.2's final database
(trial-1): no cell moved, 4 nets changed and 22 moved aside, base layers
equal, and every sign-off check that was run on it passed, equivalence,
timing in both modes, DRC, LVS and antenna among them, but the latency
goal, which needs the bench that the run left out. The testbench gained
test-mode core resets that kill the two mutants which survived in release
1.1, and a ring reset swept across a mailbox write (runs/bench_tests.rst).
Two flow changes came with the spares: the clock tree's latency balance
buffers only subtrees that still hold a sink outside its window, and the
closure ECO repairs every endpoint under 0.75 ns (runs/spare_cells.rst).

| spare cells (release-5, `scripts/check_spares.py`) | |
|---|---|
| count by function | inverter 242, NAND2 242, NOR2 242, AOI21 121, OAI21 121, MUX2 121, XNOR2 121, buffer (`buf_8`) 121, reset flip-flop 89, scan flip-flop 89, clock gate 89, with 452 tie-low and 89 tie-high cells |
| clusters | 89 full and 32 logic clusters on a staggered 240 x 205 um grid |
| area | 30,515 um2, 2.3% of the other standard cells' 1.33 mm2 and 0.6% of the core L |
| reach | every one of 76,995 standard cells within 143.9 um of a free spare of each function (limit 150 um) |

To build it, in a clean checkout with an empty build folder:

    git checkout 0d2aca4
    make signoff THREADS=8

Release 1.3's `make signoff` builds this database as its first step, and
its hashes must equal release-5's.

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

Release 1.3, from its release run release-7 (commit 99291fe); the
dev run rev-1 built the same revised database and gave the same figures.
Slow corner (1.08 V, 125 C) unless stated. Release 1.2's figures are in
runs/spare_cells.rst (release-5), release 1.1's in runs/power.rst
(release-3) and release 1.0's in runs/release.rst.

| target | limit | measured | run |
|---|---|---|---|
| setup in every mode and corner, sign-off | >= 0; func slow at least +0.7 ns | func slow +0.809 ns (background map read into `u_front_end.ram_rdata[10]_reg`, as in release 1.2); the new paths +2.421 ns (`mb_rdata[3]_reg/D`), +3.266 ns (sticky bit), +5.125 ns (clamp event); shift slow +1.330 ns (`core_rst_n` through the reset tree; release 1.2: +1.528); typical and fast met | release-7 |
| hold in every mode and corner, sign-off | >= 0 | +0.082 ns (func and shift, fast corner); the new paths +0.194 ns and more | release-7 |
| power on the workload, typical corner | at most 44.0 mW | 41.2 mW: clock 18.8, flip-flops 15.7, logic 6.6, SRAMs 0.08 (release 1.2: 41.19 mW) | sign-off power, release-7 |
| frame latency, last pixel pair to last command | 430 cycles; 397 held | 397 cycles | bench `test=workload`, release-7 |
| standard cells at synthesis, LANES = 4 | 64,000 planned (the requirements first estimated about 32,000; doc/plan.rst, Size) | 54,250 for the changed RTL, against 54,077 for release 1.2's; the layout is release 1.2's, with 9 of its spare cells taken | release-7 |
| metal-only change | no cell placed, moved, sized or removed; base layers equal | `frozen` 8 of 8 (0 cells added, removed, resized or moved; 94 nets rerouted); 9 spares taken, 33 nets changed and 88 moved aside; every base layer equal to release 1.2's, 9 metal and via masks redrawn | sign-off frozen, scripts/compare_base_layers.py, release-7 |
| release 1.2's database rebuilt | hashes equal to release-5's | equal: 7_eco.odb f8b530b0..., 7_eco.def d23319bb..., 7_eco.v f03f41d9..., and the GDS without its times of writing 9256f4ee... | eco/release_1.2.sha256, scripts/gds_hash.py, release-7 |
| spare cells left | reported (the 150 um reach is a new base's) | 1,589 of the 1,598 spare gates left; farthest free inverter 230.0 um, AOI21 240.5, OAI21 241.2, scan flip-flop 239.8, the other functions within 143.9 | scripts/check_spares.py --revision, release-7 |
| utilization of the core L | 52% at RTL freeze | release 1.2's cells and places (51.4% at synthesis, outline 3,075 x 1,875 um) | scripts/check_floorplan.py, release-7 |
| die area | 5,765,625 um2 | 5,765,625 um2 (core 5,682,831 um2) | sign-off goals, release-7 |
| clock skew / insertion delay, core_clk | 0.6 ns / 3.0 ns | 0.393 ns / 2.434 ns over 10,412 register and 11 SRAM clock pins, the two new flip-flops among them | scripts/clock_skew.tcl, release-7 |
| static IR drop per rail | 3% | VDD 0.21%, VSS 0.28%, fed at the chip's TopMetal2 crossings | sign-off ir, release-7 |
| router violations / DRC / LVS | 0 / clean / clean | 0 / clean (main decks) / clean | release-7 |
| antenna | 0 | 0 nets | sign-off antenna, release-7 |
| slew, capacitance, fanout | Liberty and SDC limits | met | sign-off electrical, release-7 |
| manufacturability rules | no exception on the routed database | trunk wires of all 1,799 trunk nets on Metal4 and Metal5; padding and reserved Metal4 bands clean | scripts/check_rules.py, release-7 |
| scan shift through every chain | pattern arrives unchanged | 8 chains, 0 mismatches: chain 6 of 1,489 flip-flops with the two new ones, chain 3 of 1,488, the other core chains of 1,487, chain 7 of 82 | scripts/scan_shift.py, release-7 |
| no asynchronously cleared register feeding a macro | none | none | scripts/check_macro_resets.py, release-7 |
| no unknown control output after reset | none | none, RTL and netlist | scripts/four_state.sh, release-7 |
| testbench, coverage, mutants | pass, 90% lines and branches | 16 bench items pass; 99.5% lines, 99.0% branches; mutants 30 of 30 and 20 of 20 (control) caught on the changed RTL; gate-level runs pass (24 items) on the changed RTL's netlist and the revised netlist | release-7 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (31 checks, `frozen` 8 of 8, `rebuilt` 11 of 11, `lock` 2 of 2; levels, faults and record not applicable) | release-7 |

## Status

Release 1.3 (99291fe) is the signed-off release: its release run
release-7 gave SIGNOFF PASS (31 checks) on the revised database (`8_clamped`),
and every own script passed. Releases 1.2 (0d2aca4), 1.1 (4b95da5) and 1.0
(ebf1db0) stay buildable from their own commits, and release 1.3's own
`make signoff` builds release 1.2's database again as its base.
`signoff/pending` is empty and there is no `tb/pending`, so there is no
pending row and no 'tool:' row.

Open or not checked:

- Sign-off's mutant draw put no mutant in the new logic (`stat_clamped` and
  `sticky_clamped`). The bench's new part was shown to fail on 13 scratch
  changes of that logic, made by hand and not kept (runs/clamped_status.rst).
  Its sweep lands a `STATUS` read in the clamp's cycle only at the present
  clock phases; after a change of the core's timing the scratch probe must
  be run again. The bench's runs take 65 s together, against sign-off's
  advice of 40 s (59 s before the new part).
- The metal ECO routed 88 nets of the cells beside the spares taken besides
  the 33 nets that the change alters, and used Metal2 to Metal5, so nine
  masks (Metal1 to Metal5, Via1 to Via4) must be made again. A change held
  to fewer layers was not tried (runs/revision.rst).
- After the revision the nearest free inverter, AOI21, OAI21 or scan
  flip-flop is up to 241 um from some cells; the 150 um reach holds for a
  new base only.
- The full flow from the changed RTL (`make gds`, the next base) was not
  run for release 1.3.
- `make views` writes the revised netlists (`pewee_wfr.v` and
  `pewee_wfr_physical.v`) with the other views, but netlists are not
  committed, so sign-off's `rebuilt` compares the abstract, pin order,
  spare list, Liberty and SDC views only.
- The kit's extra DRC decks are left out of every complete run, since they take about an hour. They were run on release 1.2's final GDS (extra-3, on spare-2's GDS, which equals release-4's by `strmcmp`: 862 rules, no marker, 60 minutes on 3 threads), as on releases 1.0 and 1.1 (extra-1 and extra-2, clean; [runs/extra_decks.rst](runs/extra_decks.rst)), and not on release 1.3's. The density rules were run once, for
  information, on release 1.0 (density-1) and fail every minimum, as
  expected of a block without fill; the fill the chip must add is in
  doc/integration.rst (Density and fill). They were not run on releases
  1.1 to 1.3.
- The trial of release 1.2 (trial-1) left out the RTL-only checks, so its
  latency goal stopped for want of the bench's figure. Its configuration,
  `signoff/pewee_wfr_trial.toml`, now reads release 1.2's database and
  netlist under `build/release_1.2`, but the bench there is release 1.3's,
  which expects `CLAMPED`, so its function checks would fail on the trial;
  it was not run again.
- The two mutants that survived in release 1.1 are caught by core resets
  shorter than one `core_clk` cycle in test mode, where the interface
  specification (Test mode) lets the resets pass straight through. A
  functional reset reaches both registers only on a clock edge, when
  everything that reads them is in reset too, so no functional sequence
  tells them apart (runs/bench_tests.rst). If the Resets section's three
  edges bound test mode as well, they cannot be told apart at all. The
  specification does not say how the core reset flag behaves in test mode,
  and the bench follows the RTL there. The overflow kill depends on the
  pulse falling within 4 cycles of the overflow, so a change of the core's
  timing can leave that mutant alive again while the test still passes.
- The spare reach is measured from each cell's centre to the centre of the
  nearest free spare of each function, in a straight line.
- The cell count (54,250 at synthesis for the changed RTL, 54,077 for
  release 1.2's, whose layout release 1.3 keeps) is within the planned 64,000 and
  well above the requirements' first estimate of about 32,000
  (doc/plan.rst, Size). The spare cells are placed after synthesis and are
  not in that count.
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
to d0cade3, review P1). Release 1.3 changed the function once, for the
`CLAMPED` status bit (2017a3f, review F1), on release 1.2's base layers.
The outline stays. Closure-5 (3cc63c1) was the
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
| `eco/` | change files for the metal-only ECO stage, and the hashes of release 1.2's database |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification (`plan.rst`, `interface.rst`), review table (`design_review.rst`) and integration notes (`integration.rst`) |
| `runs/` | run table, run records and layout pictures |
| `views/` | hand-off views of the revised database: abstract, pin order, spare cells with the spares taken, Liberty and SDC for each mode and corner (doc/integration.rst) |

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
    make gds         # the final database's GDS; with the steps above, the full flow
                     # from the changed RTL, the next base
    make base        # release 1.2's final database built again from 0d2aca4's files in
                     # build/release_1.2 (8 threads), its hashes checked
    make revision    # eco/clamped.eco applied to a copy of it: 8_clamped, release 1.3's
                     # database, with its GDS and extraction
    make checks      # the own checks on the revised database
    make views       # hand-off views from the revised database into build/pewee_wfr/views
    make signoff     # base, revision, synthesis of the changed RTL, views, every
                     # sign-off check, then the own checks (1 hour 30 minutes on 8 threads
                     # in release-7; SIGNOFF_ARGS=--record renews runs/signoff.csv)

Two targets serve later jobs and are not part of `make signoff`:

    make metal_eco ECO_NAME=trial     # metal-only ECO from eco/trial.eco on release 1.2's database:
                                      # 8_trial.odb and its GDS, then the base-layer, spare and rule checks
    make tree_power LABEL=name        # power estimate of the clock tree stage, before routing

The metal ECO stage takes the spares that the change file names, or the
nearest free one of a function, cuts their inputs from their tie cells,
routes the changed nets with every cell where it stands, and the checks
fail if the GDS differs from release 1.2's on any base layer
(doc/integration.rst, Spare cells and metal-only ECOs, and Metal-only
revision 1.3).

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
| `scripts/check_spares.py` | spare cells by function, every standard cell within 150 um of a free spare of each function, every input on a spare tie cell at its level, outputs open, tie fanout, fixed and do-not-touch, none on a clock net or in a scan chain; with `--revision --used`, each spare taken drives a load, the others keep every rule, and the reach of those left is reported | a cluster removed (dff, sdff and icg 204 to 206 um away), a spare NAND2 input left floating; a spare taken left out of the list, a free one put in it |
| `scripts/compare_base_layers.py` (in `make checks` and `make metal_eco`) | a GDS equal to release 1.2's on every layer outside the metal stack; with `--masks`, every layer listed as equal or redrawn | `u_ring_node.commit_reg` moved one site (0.48 um) in a copy of release 1.1's final database, streamed again |
| `eco/release_1.2.sha256` (in `make base` and `make checks`) | release 1.2's final database, DEF and netlist, built again, byte-identical to release-5's | one digit of the database's hash changed |
| `scripts/gds_hash.py -c eco/release_1.2.gds.sha256` (in `make base` and `make checks`) | release 1.2's GDS, built again, equal to release-5's but for the times of writing in its library and cell headers | one coordinate byte changed in a copy of release-5's GDS; the first release run of 1.3, whose `sha256sum` of the GDS failed on the times alone, showed why the times are set aside |
| `scripts/compare_slack.py` | the worst endpoints of sign-off's timing found in the flow's list, with the difference | an endpoint missing from the flow's list |

