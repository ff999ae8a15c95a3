Release 2.0: the 115 MHz grade
==============================

Release 2.0 runs the core clock at 8.70 ns (doc/plan.rst, The 115 MHz
grade). This record gives each run of the job, in order, with what it
showed and what the next one changed. Every layout run ran the flow at 8
threads unless named otherwise, at the slow corner with the func SDC; the
figures "placed" are the flow's at detailed placement with ideal clocks and
estimated wires, read with ``scripts/path_groups.tcl``.

Release 1.3 rebuilt
-------------------

Release 1.3's commit 99291fe was built again from a clean clone with
``make revision THREADS=8`` (its base, release 1.2, rebuilt first and
checked against its hashes). The revised database ``8_clamped.odb`` hashes
as release-7's (sha256 3ca17d32...). On it:

- ``scripts/path_groups.tcl`` at 9.71 ns with the flow's extraction gave
  542 endpoints under 1.5 ns in 23 pairs of start and end unit, the worst
  the background map's read at +0.764 ns (sign-off: +0.809 ns). They are
  the rows of the plan's path-group table.
- Sign-off's ``power`` (``--only power``) gave 41.208 mW, as release-7.
  ``scripts/macro_power.py`` on the same run's activity gave the ten
  macros' accesses 1.530 mW at the typical corner, where sign-off's figure
  for the macros is 0.078 mW in all, every pin and leakage (the Power
  section below).
- The kit's extra DRC decks on its GDS (``signoff/pewee_wfr_extra.toml
  --only drc -D stage=8_clamped -D gds_stage=8_clamped``, 3 threads):
  PASS, 3 of 3 items, in 4,097 s (extra-4; runs/extra_decks.rst).

The locked testbench at 8.70 ns
-------------------------------

With design.json's first clock at 8.70 ns the bench runs the core clock at
that period. On release 1.3's RTL (g0's checkout) and on every RTL of this
job, 15 of the 16 bench items pass and ``run/test=integrator`` fails::

    BENCH FAIL test=integrator time=731207000 core_cycle=84047 ring_cycle=18280:
    the status reads did not meet the clamp event on both sides, after:
    status reads around a clamp: 16 returned it first, 0 second

The case's ``CLAMPED`` sweep starts the camera 0 to 15 core cycles late and
sends the first ``STATUS`` read 54 ring cycles from the start, which at
9.71 ns put the read from 7 cycles after the registered clamp to 7 cycles
before it (tests/gen_cases.py, ``build_clamp_status``). At 8.70 ns the walk
and its clamp come about 10% earlier in time against the ring, and every
first read comes after the clamp. The case is locked, so it is not tuned
again: the run stays in and is listed in ``tb/pending``. It ends the run at
731 us, so the case's later steps (a core reset among them) do not run at
8.70 ns. Sign-off's ``coverage`` and ``mutants`` need every run to pass,
and ``gatesim`` runs the case on both netlists, so their items stand in the
pending list too, and ``make function_probe`` measures coverage and judges
mutants over the other eleven runs (below). The latency figure,
``bench_latency_cycles``, reads 397 cycles in every run.


Function probe
--------------

``make function_probe`` (``THREADS=3``) on the RTL of g2 and g3 (the
release's RTL) ran sign-off's ``coverage`` and ``mutants`` over the eleven
runs that pass:

- coverage: 99.07% of lines (959 of 968) and 98.60% of branches (422 of
  428); not reached: ``rtl/centroid.sv`` 542, 560 and 561,
  ``rtl/core_config.sv`` 192 and 193, ``rtl/integrator.sv`` 259 and a few
  more (sign-off's ``coverage/uncovered.txt``).
- mutants: 30 of 30 caught over all modules (1 other proved equivalent),
  19 of 20 in control logic (2 proved equivalent, 1 set aside). The
  survivor is mutant 111: ``rtl/reset_edge.sv:31``, the test-mode select of
  ``test_mode ? rst_in_n : stage2`` stuck at 0 in the logic of
  ``u_core_rst_edge.rst_out_n``, so that in test mode a unit takes its
  reset from the second stage instead of the port. The bench's test-mode
  resets hold the port low for several clock edges, which the second stage
  follows two edges later with the same effect. A test that holds
  ``core_rst_n`` low in test mode with the core clock stopped, or for
  fewer than two ``core_clk`` edges, and then checks that the registers
  were cleared, would catch it; the bench is locked for this job, so it was
  not added.

Dev runs
--------

.. list-table::
   :header-rows: 1
   :widths: 8 40 13 13 13 13

   * - run
     - what changed
     - placed
     - tree
     - global route
     - routed; after the ECO
   * - g0
     - release 1.3's RTL at 8.70 ns, synthesis target 7.2 ns (8 threads to
       placement, 4 after; stopped in detailed routing)
     - -0.491
     - -0.318
     - -0.413
     - not reached
   * - g1
     - the core reset's second stage once per unit (T1); the read
       registers at the macros' pins (T2); the ECO margin at 0.2 ns
     - -0.149
     - -0.016
     - -0.417
     - +0.083; +0.083
   * - g2
     - the tip-tilt port registers (T3), the lane's bank select per byte
       (T4), the integrator's fresh select per byte (T5), a small buffer in
       each spare cluster (S1)
     - -0.176
     - -0.079
     - -0.698
     - -0.052; +0.012
   * - g3
     - g2's placement, the macros' clock pins without their second buffer
     - (g2's)
     - -0.080
     - -0.645
     - +0.086; +0.118

The figures are the flow's worst func setup slack at the slow corner, in
ns. Global route reads 0.5 to 0.7 ns worse than routing here, on the lanes'
read registers into the multiplier parts, which the read registers at the
macros' pins moved 200 to 400 um from the multipliers; detailed routing and
the ECO close them. The paths left are the macro reads, which no repair
reaches. On g1's routed database (flow extraction) the worst bank read had
its macro's clock 0.17 ns after its register's, plus about 0.2 ns of
derate on the 2 ns of tree that the two do not share, which led to g3.

Sign-off's timing (``--only slack``) on g2: func setup +0.054 ns at the slow
corner (the background map's read of bit 53), under the +0.1 ns bar; on
g3: func setup +0.159 ns (the same read), shift +1.293 ns, hold +0.070 ns
(fast corner). Sign-off's ``power`` on g2: 46.49 mW, of which
``scripts/macro_power.py`` finds 1.549 mW of access power where sign-off
counts 0.054 mW, so 47.99 mW with the macros counted.

The own checks on g3 (``make checks``) all passed: clock skew 0.500 ns and
insertion 2.545 ns over 10,479 register and 11 SRAM clock pins, the rules
(1,794 trunk nets), the scan flush of the 8 chains, the macro resets, and
the spares (2,260, every standard cell within 143.9 um of each function).
The views written from g3 keep release 1.3's pin order and abstract but for
the abstract's antenna figures.

Extra decks
-----------

The kit's extra DRC decks ran clean on release 1.3's GDS (extra-4,
4,097 s) and on g3's (extra-5, 3,644 s), 3 threads each
(runs/extra_decks.rst).

Release run release-8, stopped
------------------------------

release-8 started ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a
clean clone of e750a38 (views from g3 committed) at 23:11 UTC. Its
placement database was byte-identical to g2's and its routed database
(``6_final.odb``, sha256 ed923222...) to g3's, with the same figures at
every stage (placed -0.176, tree -0.080, global route -0.645, routed
+0.086 ns). It was stopped at 00:13 in the closure ECO, because trial-2 had
by then failed sign-off's ``crossings`` on the same design (below), which
release-8 would have failed too.

Trial on the 8.70 ns layout (trial-2)
-------------------------------------

``make trial THREADS=4`` on g3's final database applied ``eco/trial.eco``
(two spare inverters ahead of ``u_ring_node.word[0]_reg/D``): it took
``spare_c091_inv_0`` and ``spare_c091_inv_1``, routed 4 changed nets and
15 beside the spares again, and its base layers equal g3's. The first
attempt stopped on the spare check, which held the revised block to a new
base's 150 um reach and found the nearest free inverter 186.2 um from some
cells once both of cluster 91's were taken; the stage now runs the check
with ``--revision`` (bdb0875) and the second attempt passed it, the rules
and the base-layer comparison. Then ``signoff/pewee_wfr_trial.toml`` in
full::

    SIGNOFF FAIL pewee_wfr-trial (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, rtl, crossings, record; not applicable: rebuilt, levels, faults

- ``crossings``: ``reset/core_rst_n``: "stage 1 of 2
  (u_core_rst_edge.stage1_reg) must feed one flip-flop of its own clock
  and nothing else, and feeds u_core_rst_edge.g_copy[0].stage2_reg, ... and
  8 more". T1's copies broke the synchronizer rule; withdrawn in d008dee
  (doc/design_review.rst, T1).
- ``rtl``: 6 of 11,004 registers' next states differ from the RTL
  (``bg_write``, ``mb_ack_toggle``, ``u_config.read_live``,
  ``u_ring_node.mb_cmd[0]`` and ``[1]`` and one more) and 288 of 1,858
  macro inputs (the state memory's ``B_BM`` among them). The cause was not
  traced: the registers lie next to the reset copies of T1, which sign-off's
  ``equiv`` passed, but whether the trial's inverter pair or T1 leads to it
  was not separated. Open until a run at the head.
- ``bench``, ``coverage``, ``mutants``, ``gatesim``: the locked integrator
  case, as in every run at 8.70 ns; the pending rows name ``pewee_wfr``,
  which does not cover the trial's name ``pewee_wfr-trial``, so they fail
  here rather than stand open.
- ``record``: ``runs/signoff.csv`` has no row for ``pewee_wfr-trial``; a
  run with ``--record`` must write it.
- Passed: lock, design, size, structure, equiv, antenna, grid, placement,
  frozen (8 of 8: no cell added, removed, resized or moved), parasitics,
  electrical, slack (func setup +0.159 ns, hold +0.070 ns), corners,
  constrained, clocks, exceptions, sdc, routing, power (46.354 mW; with
  the macros' accesses counted, +1.496 mW: 47.85 mW), lvs, drc, macros,
  ir (VDD 0.24%, VSS 0.35%), goals (latency 397 cycles, die area).

Dev run g4: the head's design
-----------------------------

g4 runs the full flow at 8 threads on d008dee (T1 withdrawn; T3 to T5, S1,
the read registers at the pins and the macro clocks without their second
buffer kept). Synthesis: 57,129 cells, 10,536 flip-flops. Placement: worst
-0.239 ns (the centroid's quotient into ``quo_y``); the reset's worst group
+0.391 ns. Tree: -0.206 ns. Global route: -0.271 ns (g3: -0.645 ns).
Routed: +0.112 ns in the flow's extraction before the closure ECO (g3:
+0.086 ns), after three detailed routes (43, then 3, then 1 antenna
violation left for the ECO's repair). Its closure ECO, started again in the
next session on the same routed database (the first attempt had been
stopped while writing its results), found the worst endpoint a matrix
bank's read (``u_lane_gen[3]`` bank 0 ``rdata[13]``, +0.112 ns), which no
repair reaches, inserted 3 hold buffers (hold +0.045 to +0.050 ns), routed
6 nets again with no antenna violation left, and ended at +0.112 ns in
1,096 s. ``make views`` then wrote the views from its ``7_eco``: the pin
order and the spare list equal g3's and release 1.3's but for the header,
the abstract differs from release 1.3's in its header and antenna figures
alone. They are committed in d630661.

The rtl check on the head's design
----------------------------------

Sign-off's ``rtl`` check (``--only rtl,equiv,crossings -D stage=6_final``
on g4) failed as on trial-2, so T1 was not its cause::

    FAIL  rtl  4 of 6 items passed, 135 s
      fail registers: 6 of 10997 registers' next states differ from the RTL:
        bg_write, mb_ack_toggle, u_config.read_live, u_ring_node.mb_cmd[0],
        u_ring_node.mb_cmd[1] and 1 more
      fail macros: 288 of 1858 macro inputs differ from the RTL:
        u_state_memory.u_state.u_macro/B_BM[0], ...
      note: 288 registers of the RTL have no partner:
        u_lane_gen[3].u_lane.g_banks.u_bank1.bm_q[31], ...

equiv and crossings passed in the same run. The check's list of points that
are not proved also holds 113 undecided registers: the front end's ``s5_x``
and ``s5_y`` (13 bits each) and the lanes' ``term`` and partial products.
Sign-off's manual says that an undecided point rests on 64 random runs; the
six registers named are the ring mailbox's command and its handshake, far
from any multiplier, and the 288 macro pins are the matrix banks' and the
state memory's write masks, whose RTL registers load the constant all-ones
mask with an access and which synthesis ties high.

What was run to find the cause (all with ``--only rtl``, signoff 1.6d):

- Release 1.3's revised database (``8_clamped``): PASS, nothing undecided.
- g0 (release 1.3's RTL at 8.70 ns, synthesis target 7.2 ns), placed
  database: PASS.
- g4's own placed database (``5_place``, the head's design at 8 threads):
  PASS, 6 of 6 items, nothing undecided; ``equiv`` on the same placed
  database: PASS, 6 of 6 items.
- The head's RTL with one change undone at a time (T4's lane select, T5's
  fresh copies, T3's tip-tilt registers) or without the synthesis rule that
  keeps registers with a ``keep`` output, each built to placement at 2
  threads: PASS without T5, without T3 and without the rule; FAIL without
  T4 (release 1.3's lane), with the same six registers, the same 288 pins
  and 111 undecided registers of the same multipliers.
- On the synthesized netlist before scan (``2_floorplan``) the check fails
  on most registers for every variant, so placement's databases were used.
- ``patience = 4`` on g4's routed database: the same failure.

So the failure follows whether the proof of the multiplier registers ends
within its limit on a given netlist, not an RTL change, and every time a
proof is left undecided the random runs report the same mailbox registers
and mask pins. On g4, where it fails, the chain of sign-off's own proofs
still reaches the RTL register by register: ``rtl`` proves the placed
netlist equal to the RTL, ``equiv`` proves the placed netlist and the final
netlist each equal to the synthesized one. That chain is the stand-in:
``make placed_proof`` runs ``rtl`` and ``equiv`` on the placed database
within every ``make signoff``, and the ``rtl`` items stand in tb/pending
with reasons that start with ``tool:``. It is seen to fail on a bad input:
with ``read_taken <= 1'b0`` in place of ``1'b1`` in ``rtl/ring_node.sv``
against g4's placed database, ``make placed_proof`` failed (``rtl`` 4 of 6
items). What it printed is a warning about the tool row too: the planted
difference gave the same six registers, the same 288 mask pins and the same
113 undecided multiplier registers as the routed database does unplanted.
So the pattern alone does not tell a real difference in the mailbox from
an artefact of the check; the row rests on the chain of proofs above, and
on the bench's ring, reset and memory cases passing on the final netlist in
``gatesim``, not on the pattern.

Function probe at the head
--------------------------

``make function_probe THREADS=4`` on the head's RTL (d630661's, T1
withdrawn), eleven runs without the locked integrator case:

- coverage: lines 99.069% (958 of 967), branches 98.598% (422 of 428);
  not reached: ``rtl/centroid.sv`` 542, 560 and 561, ``rtl/core_config.sv``
  192 and 193, ``rtl/integrator.sv`` 259 and a few more
  (``build/function/signoff/coverage/uncovered.txt``).
- mutants: 30 of 30 caught (1 other proved equivalent); control logic 20 of
  20 caught (2 proved equivalent, 1 set aside by rule). No mutant survives;
  the survivor of the RTL with T1 (mutant 111) was drawn in T1's copies,
  which are gone.

The macros' power, tried again
------------------------------

The tool row for the macros' access power was tried again with signoff
1.6d: ``--only power`` on g3's final database gave 46.354 mW, the figure of
trial-2, so the accesses are still counted at a fraction of their rate and
the row stays.

Release run release-9 (d630661)
-------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
d630661 with an empty build folder, from 02:38 UTC. Synthesis equals g4's
netlist (sha256 ccb06539...), and so do the floorplan, rules, grid and
spare databases; the placed database differs from g4's in three bytes of
the record of one centroid register (``u_centroid.g_row[3].u_entry``), and
every later database differs. A second clean clone of the same commit
(rel22, ``make views THREADS=8``, started 24 minutes later beside it) gave
databases equal to release-9's through the tree stage (5_place 0d1ec95a...,
6_1_cts e7b49380...) and was stopped there. So the flow repeated itself at
8 threads between the two builds of this session, and g4, built at 8
threads in the session before, is the odd one; why was not found.

Routed, release-9 read +0.115 ns in the flow's extraction before its
closure ECO, with no antenna net. Sign-off::

    SIGNOFF FAIL pewee_wfr (not signed off): 25 passed; failed: rebuilt; open: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults, record

- ``rebuilt``: 2 of 11 items; the views committed in d630661 were g4's,
  and the abstract's antenna figures, the Liberty tables (1 to 2% on the
  clock arcs) and the SDC views differ. The pin order and spare list are
  equal.
- ``rtl``: PASS, 6 of 6 items, with notes that nothing fails under the two
  ``rtl`` rows of the pending list.
- Figures: func setup +0.156 ns at the slow corner (a matrix bank's read,
  ``u_lane_gen[3]`` bank 1 ``A_DOUT[5]``), shift +1.458 ns (recovery,
  ``core_rst_n``), hold +0.076 ns (fast), power 45.771 mW (clock 20.649,
  sequential 17.702, combinational 7.348, macros 0.072), IR drop VDD
  0.20%, VSS 0.21%, latency 397 cycles, 57,119 cells at synthesis, 10,536
  flip-flops, wire 4.552 m.
- ``scripts/macro_power.py`` on the run: the ten macros' accesses 1.549 mW,
  of which sign-off counts 0.054 mW; 47.27 mW with the macros counted,
  0.411 mW per MHz, against the bar of 51.45 mW.
- Own checks: ``clock_skew`` PASS (0.524 ns, insertion 2.402 ns, earliest
  a bank's ``A_CLK`` at 1.878 ns); ``check_rules`` FAIL on
  ``clock/trunk_layers``: 33 shapes of ``clknet_leaf_97_core_clk`` on
  Metal2 and Metal3 away from its pins, the rest of the rule check passing;
  scan flush PASS (8 chains, 0 mismatches), macro resets PASS, spares PASS
  (2,260, reach 143.9 um), ``make placed_proof`` PASS, four-state PASS
  (RTL and netlist), floorplan PASS.

The trunk failure. The global-route stage's trunk pass routes the 1,787
clock trunk nets on Metal4 and Metal5; its report
(``6_2_grt_trunk_drc.rpt``) left two of them in violation, a Metal5 short
to VDD on ``u_broadcast.u_pair.g_slice[2].gated_clk`` and a Metal5 spacing
to VDD on ``clknet_leaf_97_core_clk`` at (2909.5, 1122.3) um. The routing
stage holds every other trunk wire fixed and leaves those two to the
signal router, which mended them; for the leaf net it used Metal2 and
Metal3 away from the pins. g3 had no such net; g4 had four, and
``scripts/check_rules.py`` on g4's final database (run in this session)
fails the same way, with 56 shapes on ``clknet_7_113_0_core_clk_regs``
near (2602, 1044) um. The trunk pass ends after four iterations of the
router (``-droute_end_iter 4``), and both violations lie where a trunk
wire on Metal5 runs beside a VDD strap east of the lanes. A fix (routing such nets
again on Metal4 and Metal5 alone before the signal route, or moving the
trunk off the strap) needs a run from the global-route stage, then views
and a release run, which did not fit in this session.

The views of release-9's final database were committed in 5bef068.

Release run release-10 (5bef068), stopped
-----------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
5bef068 (release-9's views), from 03:40 UTC. Its placed database hashed as
g4's (0e1c1436...), not as release-9's (0d1ec95a...), and so did its tree
and global-route databases; the views it would write were g4's, which the
commit no longer held, so it was stopped in detailed routing at 04:29.

Why the flow did not repeat itself
----------------------------------

An instance dump of release-9's and release-10's placed databases differs
in one line: ``u_centroid.g_row[3].u_entry.g_slice[1].bits[5]_reg`` at the
same place, R0 in one and MY in the other. Three runs of the placement
stage (det-1 to det-3) at 8 threads, started together from release-9's
spare database, with the legalized database written before
``optimize_mirroring``: the legalized database hashed the same in all
three (84d0ccb2...), and after ``optimize_mirroring`` det-1 gave
release-9's placed database and det-2 and det-3 gave g4's. So the mirroring
step chooses one of two orientations for that register from run to run;
the step was taken out of the flow (aef182d). The dev run g5 at aef182d
gave the same placed database, 84d0ccb2..., a fourth time; its worst
setup at placement is -0.264 ns (-0.239 ns with the mirroring).

The trunk pass with eleven iterations (trunk-1)
-----------------------------------------------

The global-route stage of aef182d (the trunk pass with
``-droute_end_iter 10``) on release-9's tree database, at 8 threads: the
router counted 2,123, 48, 5, 4 and 4 violations after its first five
iterations, as in release-9, and 0 after the sixth (its first "stubborn
tiles" iteration), where it stopped; the trunk report is empty, so the
routing stage would hold all 1,787 trunk wires. That database was not
routed further.

Trial run trial-3
-----------------

``make metal_eco ECO_NAME=trial THREADS=6`` on release-9's final database,
then ``signoff run signoff/pewee_wfr_trial.toml --out build/signoff/trial
-j 6 --record`` (the trial configuration's first ``--record``). The stage
took ``spare_c103_inv_0`` and ``spare_c103_inv_1``, routed the changed nets
and 6 nets beside the spares again in 527 s; base layers PASS (196 cells
drawing base layers, 8,875 shapes); spares PASS as a revision (2 taken,
each driving a load; farthest free inverter 228.8 um); the rule check
FAIL, on the base's 33 trunk shapes alone. Sign-off::

    SIGNOFF OPEN pewee_wfr-trial (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record

``frozen`` 8 of 8 (0 cells added, removed, resized or moved, 11 nets
rerouted), ``rtl`` 6 of 6 (10,634 registers proved), setup +0.156 ns, hold
+0.076 ns, 45.77 mW, DRC and LVS clean. ``record`` wrote the trial's 16
figures to runs/signoff.csv.

Dev run g5 (aef182d): the fixed flow
------------------------------------

g5 ran ``make views THREADS=8`` on a clean clone of aef182d (no
mirroring, the trunk pass of eleven iterations), from 04:38 UTC, then
``make signoff THREADS=8`` in the same folder with its own views copied
into ``views/``. A second clean clone of aef182d (g5b, ``make grt``) gave
the same databases through the global-route stage (5_place 84d0ccb2...,
6_1_cts 3c8e8892..., 6_2_grt fcaf880a...).

- Placement -0.264 ns, tree -0.382 ns, global route -0.307 ns in the
  flow's estimates. The trunk pass: 2,320, 34, 11, 3, 3 and then 0
  violations; the routing stage held all 1,799 trunk and port clock nets
  and gave none to the signal router. Routed +0.006 ns in the flow's
  extraction; the closure ECO found 97 endpoints under its 0.2 ns margin,
  all macro reads, and repaired none (hold +0.034 ns, 4 nets routed again).
- Sign-off (at aef182d, whose pending list still held the ``rtl`` rows)::

      SIGNOFF FAIL pewee_wfr (not signed off): 25 passed; failed: record; open: bench, coverage, mutants, gatesim, rtl; not applicable: frozen, levels, faults

  ``rebuilt`` 11 of 11 (its own views); ``record`` fails, since
  runs/signoff.csv holds release-9's figures (setup +0.156 ns); ``rtl``
  stands open with the same six mailbox registers, 288 mask pins and 113
  undecided multiplier registers as on g4's routed database.
- Func setup +0.0485 ns at the slow corner, below the +0.1 ns bar: a matrix
  bank's read (``u_lane_gen[3]`` bank 0, ``A_DOUT[12]``). The bank's clock
  pin arrives at 2.342 ns through three more repeaters on the tree's
  branch east to lane 3 (``wire18495``, ``max_length18494``,
  ``wire18493``), where release-9's lane-3 bank took 2.228 ns; the read
  register's clock arrives as before, so the read lost about 0.1 ns. Shift
  +1.593 ns, hold +0.074 ns (fast), power 46.21 mW (47.71 mW with the
  macros' accesses counted, +1.496 mW), IR drop VDD 0.33%, VSS 0.42%.
- Own checks: the rule check PASS (every trunk wire on Metal4 and Metal5),
  clock skew 0.483 ns and insertion 2.449 ns PASS, scan flush, macro
  resets, spares, ``make placed_proof`` (rtl and equiv on the placed
  database) and four-state PASS; ``make signoff`` ended with a failure, on
  sign-off's record.

So the two flow faults are mended, and the lane-3 bank reads lose the
0.1 ns that the bar needs. The views of g5 are committed, since they are
what the head's flow builds; a release of 2.0 needs the macro reads back
over +0.1 ns (the bank clocks' branch, or the ECO's repair of the read's
capture clock), then a release run, the trial and the extra decks again.

CI
--

``.ci/run`` (``make ci``) on clean clones with an empty HOME and the
environment cleared but for PATH and the kit's variables: 76bb1e2 (the
fixed flow, before g5's views) rc 0 in 5 min 3 s, and 29d2201 rc 0 in
5 min 7 s. The commits after 29d2201 change documents only.

Dev runs g6 and g7: the bank reads' clocks
------------------------------------------

g5's worst read came from its tree, not from its placement: the two
lane-3 banks hung on one x4 leaf buffer about 200 um from each (59 fF,
0.15 ns of slew at the clock pins, where every other macro clock pin saw
0.05 ns behind an x4 buffer of its own), behind three repeaters on a long
branch east, and their clock pins came at 2.342 ns. Across g5's final
database (sign-off's parasitics, slow corner) the read slack of each
macro was:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - macro
     - clock pin arrival
     - clock slew
     - worst read
   * - lane 3, banks 0 and 1
     - 2.342 / 2.341 ns
     - 0.153 ns
     - +0.049 / +0.053 ns
   * - lane 2, bank 1
     - 2.307 ns
     - 0.051 ns
     - +0.115 ns
   * - background map
     - 2.154 ns
     - 0.051 ns
     - +0.238 ns
   * - lane 2, bank 0; lane 0, bank 0
     - 2.194; 2.138 ns
     - 0.05 ns
     - +0.243; +0.275 ns
   * - lane 0 bank 1, lane 1 banks 0 and 1
     - 2.04 to 2.09 ns
     - 0.05 ns
     - +0.40 to +0.56 ns
   * - state memory
     - 2.060 ns
     - 0.067 ns
     - +2.407 ns

The paths that the read registers launch into the lanes kept 1.07 ns or
more (lane 0's bank 0) at sign-off. So the reads can take time from the
capture clock. Both runs start from g5's placed database (84d0ccb2...,
which the head's placement stage gives) and change only the tree stage
(doc/plan.rst, Read capture skew), at 8 threads:

- g6, first tree: one x16 buffer in front of every leaf clocking a read
  register of a macro under 0.25 ns, if every register on the leaf kept
  0.5 ns on the paths it launches. Most leaves of lane 2's bank 0 were
  refused, since the tree stage's estimate reads those launched paths at
  0.09 to 0.7 ns (1.16 ns and more at g5's sign-off), and 115 buffers
  were added; stopped after the tree.
- g6, second tree: only leaves holding a read register under the target,
  a floor of 0.25 ns: 99 buffers, four of lane 2's bank-0 leaves and one of
  its bank-1 leaves still refused. At global route the worst read was
  -0.081 ns (lane 2's bank 1), against g5's -0.223 ns (lane 3's bank 0);
  routing was started and stopped for g7.
- g7 (the flow of 4ee73cb): the leaf shared by the lane-3 banks made x16,
  a target of 0.3 ns, a floor of 0.12 ns, and setup repair again after the
  delays. The x16 leaf alone took the lane-3 bank-0 read at the tree stage
  from -0.009 to +0.137 ns; three rounds added 97 delay buffers and the
  worst read at the tree stage rose to +0.224 ns (lane 2's bank 1, whose
  worst leaf was refused). The skew over every register and macro clock
  pin, in the placement estimate, stayed at 0.447 ns (insertion
  2.624 ns), as in g5.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - flow's worst setup (ns)
     - placement
     - tree
     - global route
     - routed, after the ECO
   * - g5 (aef182d)
     - -0.264
     - -0.382
     - -0.307
     - +0.006
   * - g7 (4ee73cb)
     - -0.264
     - -0.081
     - -0.347
     - +0.211

At global route g7's worst path is a lane-2 product (``part_y_low[21]``,
launched by a delayed read register), which the estimate reads about
1.4 ns worse than g5's sign-off does (+1.080 ns there); its worst read is
+0.021 ns there (lane 3's bank 1). Routed, the worst path is a read, lane
2's bank 1 at +0.211 ns in the flow's extraction; the closure ECO found no
endpoint under its 0.2 ns margin for setup, mended 5 hold endpoints and
routed 6 nets again. No router violation, no antenna net. The trunk pass
left no violation. Databases: 6_1_cts 50d09daa..., 6_2_grt 6b198561...,
6_final b0c2fce5..., 7_eco b0eb0a87..., GDS 97c27e9c.... The views of
g7 were committed in 336dad0.

``make signoff THREADS=8`` in g7's folder, with g7's views in ``views/``
(the commit's pending list still held the ``rtl`` rows)::

    SIGNOFF FAIL pewee_wfr (not signed off): 26 passed; failed: record; open: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults

- ``rebuilt`` 11 of 11; ``record`` fails, since runs/signoff.csv holds
  release-9's figures; ``rtl`` PASS, 6 of 6, on g7's routed database.
- Func setup +0.256 ns at the slow corner (g5: +0.049 ns), shift
  +1.582 ns, hold +0.065 ns (fast corner, both modes).
- Power 48.16 mW (clock 23.03, sequential 17.71, combinational 7.36,
  macros 0.07; g5: 46.21 mW, the clock 2.4 mW more for the 98 x16
  buffers and their wires); with the macros' accesses counted
  (``scripts/macro_power.py``: +1.496 mW) 49.66 mW, against the bar of
  51.45 mW. IR drop VDD 0.34%, VSS 0.44%.
- Own checks: clock skew 0.553 ns, insertion 2.514 ns (earliest lane 1's
  bank 0 ``A_CLK`` at 1.961 ns; g5: 0.483 ns), the rule check, scan flush
  (8 chains, 0 mismatches), macro resets, spares, ``make placed_proof``,
  four-state (RTL and netlist) PASS.

The release run release-11 (336dad0, g7's views), stopped
-----------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
336dad0, from 08:06 UTC. Its synthesized netlist and placed database
equalled g7's (ccb06539..., 84d0ccb2...), its tree database did not
(8a93ec31... against 50d09daa...), so its views could not equal the
committed ones; it was stopped at 08:21 in global routing.

Why the tree stage did not repeat itself
----------------------------------------

The logs of g7 and release-11 agree line for line through the hold repair
of the tree stage (the same 1,615 hold buffers, the same HPWL before
legalization) and part at the legalization after it (HPWL 4,104,352.8
against 4,104,375.2 um). Runs of the stage from g5's placed database at 8
threads, side by side:

- det2a and det2b, with the database written after each step: equal at
  every step and at the end (900b6ff6...), a third outcome.
- The legalization alone, run three times on det2a's database after hold
  repair, in fresh sessions: the same database each time, that of det2a.
  So the legalizer repeats itself on a given database.
- det4a and det4b, with the database written after hold repair only:
  already different there, and at the end (3cb7ba8d... and 0937ed5f...).

So the difference arises before the legalization. The read capture skew
of 4ee73cb walked each macro's read registers in the order of
``lsort -unique`` over their database handles, which are names of memory
addresses and sort differently from run to run; the order set which leaf
was delayed first, the delay buffers' names and the timing that later
leaves were judged by. The registers are now taken in order of name, and
the fanout split of the tree stage, which sorted net handles the same way
(with no net to split in these runs), takes its nets in order of name.

With the registers in order of name (the flow of e2d6b7b), three
runs of the tree stage from g5's placed database at 8 threads, side by
side (g8, det5, det6), gave one database, 2aba7c09....

Dev run g8 (e2d6b7b)
--------------------

g8 ran ``make views THREADS=8`` on a clone of e2d6b7b's flow from g5's
placed database (84d0ccb2...), from 08:40 UTC: the tree stage 2aba7c09...
(equal to det5 and det6), global route f3470616... (worst -0.335 ns in the
flow's estimate, worst read +0.021 ns), routed +0.216 ns in the flow's
extraction, the closure ECO with nothing to repair for setup (5 hold
endpoints, 6 nets routed again), final database e9795902.... Sign-off's
``rtl`` alone (``--only rtl``) on its final database: PASS, 6 of 6, with
notes that nothing failed under the four ``rtl`` rows of the pending
list, which were removed. Its views were committed in 518fce2.

Release run release-12 (518fce2)
--------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
518fce2 with an empty build folder and the lock beside it, from 09:43 to
11:03 UTC (79 min 49 s, beside the trial and the extra decks on g8's
layout). Synthesis ccb06539..., placement 84d0ccb2..., tree 2aba7c09...,
global route f3470616..., routed fa2e7cce..., final database
e9795902...: each equal to g8's; the GDS equal to g8's once the times of
writing are set aside (``scripts/gds_hash.py``: 415a85a7...). Sign-off::

    SIGNOFF OPEN pewee_wfr (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults, record

- ``rebuilt`` 11 of 11, ``lock`` 3 of 3, ``rtl`` 6 of 6, ``crossings``,
  ``equiv``, DRC, LVS, antenna, routing, IR and goals pass; open are the
  locked integrator case's four checks (tb/pending). ``--record`` wrote
  the figures to runs/signoff.csv.
- Func setup +0.2605 ns at the slow corner (lane 3's bank 1, ``A_DOUT``
  into ``rdata[23]_reg``); shift +1.673 ns; hold +0.064 ns (fast corner,
  both modes).
- Power 48.16 mW (clock 23.03, sequential 17.71, combinational 7.35,
  macros 0.07); ``scripts/macro_power.py``: accesses 1.549 mW, of which
  sign-off counts 0.054 mW, so 49.66 mW with the macros counted,
  0.432 mW per MHz, against the bar of 51.45 mW. IR drop VDD 0.34%, VSS
  0.43%. Latency 397 cycles; 57,119 cells at synthesis, 10,536
  flip-flops; wire 4.583 m.
- Own checks: clock skew 0.558 ns, insertion 2.516 ns (earliest lane 0's
  bank 1 ``A_CLK`` at 1.958 ns), the rule check, scan flush (8 chains, 0
  mismatches), macro resets, spares (2,260, reach 143.9 um), ``make
  placed_proof``, four-state (RTL and netlist) and the floorplan check
  PASS.

Trial run trial-4 (on release-12's final database)
--------------------------------------------------

``make metal_eco ECO_NAME=trial THREADS=6`` on g8's final database
(e9795902..., the hash of release-12's), in g8's folder at 518fce2, then
``signoff run signoff/pewee_wfr_trial.toml --out build/signoff/trial -j 4
--record``, from 09:44 UTC. The stage took ``spare_c103_inv_0`` and
``spare_c103_inv_1`` in 530 s; base layers PASS (196 cells drawing base
layers, 8,875 shapes), spares PASS as a revision (2 taken, each driving a
load; farthest free inverter 228.8 um), the rule check PASS. Sign-off::

    SIGNOFF OPEN pewee_wfr-trial (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record

``frozen`` 8 of 8 (0 changes in each item), ``rtl`` 6 of 6, setup
+0.260 ns, hold +0.064 ns, 48.16 mW, DRC and LVS clean. Its ``--record``
row is in runs/signoff.csv. So the metal ECO stage works on the new base,
and its verdict stops where the release's does, at the locked
integrator case.

CI after release-12
-------------------

``.ci/run`` (``make ci``) on a clean clone of d5ab505 with an empty HOME
and the environment cleared but for PATH and the kit's variables: rc 0 in
3 min 52 s. Later commits change documents only.
