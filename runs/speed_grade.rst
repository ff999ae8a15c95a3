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
