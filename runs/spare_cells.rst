Spare cells and the trial metal-only ECO
=========================================

Release 1.2 adds spare cells for metal-only ECOs and the stage that uses
them (*Pewee-WFR implementation plan*, Spare cells; *Pewee-WFR integration
notes*, Spare cells and metal-only ECOs). The function, outline, pins,
clocks and constraints are those of release 1.1.

Placement of the spares
-----------------------

``flow/spares.py`` runs on the power grid's database, before placement.
Its report on the dev run spare-1 (``4_spares.rpt``)::

    clusters 121: full 89, logic 32, 10 of them added at the edges
    spare area 30515 um2 in 2139 cells
    reach over the rows 144.6 um (sampled every 5 um)

.. list-table::
   :header-rows: 1
   :widths: 30 30 20

   * - function
     - cell
     - count
   * - inverter
     - ``sg13g2_inv_1``
     - 242
   * - NAND2
     - ``sg13g2_nand2_1``
     - 242
   * - NOR2
     - ``sg13g2_nor2_1``
     - 242
   * - AOI21
     - ``sg13g2_a21oi_1``
     - 121
   * - OAI21
     - ``sg13g2_o21ai_1``
     - 121
   * - MUX2
     - ``sg13g2_mux2_1``
     - 121
   * - XNOR2
     - ``sg13g2_xnor2_1``
     - 121
   * - buffer
     - ``sg13g2_buf_8``
     - 121
   * - flip-flop with reset
     - ``sg13g2_dfrbpq_1``
     - 89
   * - scan flip-flop
     - ``sg13g2_sdfrbpq_1``
     - 89
   * - clock gate
     - ``sg13g2_slgcp_1``
     - 89
   * - tie low, tie high
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 452, 89

The first placement with the spares stopped in detailed placement: the
placer keeps the padding of both neighbours, so two padded cells one site
apart failed its padding check (90 scan flip-flops beside the flip-flop of
their cluster). The clusters now keep two sites between padded neighbours.
The clock tree stage then stopped on the spare clock gates, whose outputs
are open, and its trunk-cell alignment did not know the fixed spares; both
now leave the spares alone (373d09d). The flow's own constraint check
counted the tied-off clock pins of the 178 spare flip-flops as unclocked
registers. It now reports them apart and still fails on any other
unclocked pin. Sign-off's ``constrained`` check, in an early run on the
spares' database, found "0 register clock pins have no clock", and its
``equiv``, ``structure`` and ``crossings`` checks passed on the placed
database with the spares.

The own check
-------------

``scripts/check_spares.py`` passed on the placed database of spare-1::

    PASS  reach: every one of 72498 standard cells has a free spare of each function within 143.9 um (limit 150 um, farthest xnor2 from output10588 at (3064.3, 818.4))
    PASS  tied: every input of 1598 free spares is on a spare tie cell, RESET_B high and the rest low
    PASS  tie_fanout: 541 tie cells, at most 8 loads each
    PASS  clock: no spare on any of the 1276 nets of the core_clk and ring_clk trees
    PASS  chains: no spare among the 10492 flops of the 8 chains

It was shown to fail on two copies of that database, each with one fault
planted by a short script::

    removed 19 cells of spare_c050
    FAIL  reach: farthest spare beyond 150 um: dff 204.4 um, sdff 205.6 um, icg 205.8 um, worst from fanout17686 at (1983.8, 844.8)
    CHECK spares FAIL: reach

    left spare_c050_nand2_0/B floating
    FAIL  fixed: not do-not-touch: spare_c050_nand2_0
    FAIL  tied: 1 inputs floating: spare_c050_nand2_0/B
    CHECK spares FAIL: fixed, tied

With the cluster removed, the logic clusters nearby still hold every gate
within reach, and only the flip-flops and the clock gate are too far.

``scripts/compare_base_layers.py`` passed on the GDS of release-2 against
that of release-3, which are equal, and failed on a copy of release-3's
final database with ``u_ring_node.commit_reg`` moved one site east,
written to DEF and streamed again::

    FAIL  pewee_wfr places its base-layer cells differently (2 placements, for example sg13g2_sdfrbpq_1 m0 1977120,1443960; sg13g2_sdfrbpq_1 m0 1977600,1443960)
    CHECK base_layers FAIL: 1 differences on the base layers

The dev runs
------------

spare-1 ran the flow of 373d09d with the spares on 8 threads, on 21
December 2026 from the floorplan at 22:30 to the GDS at 23:15 UTC (the
synthesized netlist was release 1.1's, whose RTL is unchanged), then the
views, every sign-off check and the own scripts. All sign-off checks but ``rebuilt`` and
``record``, which compare with views and figures not yet renewed, passed,
and every own script passed. Two figures missed what release 1.2 must
hold: sign-off measured 44.04 mW against the 44.0 mW bar, and func setup at
the slow corner was +0.668 ns against +0.7 ns.

The power came from the clock tree. The tree-stage estimate
(``scripts/tree_power.tcl``) gave 45.68 mW against 45.09 mW on release 1.1's
tree, 0.56 mW more in the clock group. The latency balance had put 181
``buf_16`` in front of subtrees, against 144 in release 1.1. Its first round
found the latest sinks at 2.896 ns instead of 2.804 ns: 13 registers of lane
1 (``part_y_low`` and ``part_y_high``) behind one leaf whose parent wire
carried three repeaters, 0.08 ns after every other sink. The balance then
buffered every subtree 0.14 ns ahead of them, most of which already lay
inside the 0.5 ns window. It now buffers only subtrees that still hold a
sink outside the window.

The setup miss was one path, the background map's read of bit 10 into
``u_front_end.ram_rdata[10]_reg``, whose register placement left 0.47 ns of
wire and two repeaters after the SRAM. The flow's scaled extraction gave it
0.622 ns, and the next endpoint stood at 0.766 ns. The closure ECO repaired
only endpoints under 0.1 ns of margin. It now repairs every endpoint under
0.75 ns, which with the flow reading about 0.05 ns below sign-off keeps
sign-off's figure above 0.7 ns.

The rows that ``scripts/tree_power.tcl`` wrote to the trial logs of the two
runs (date, commit of the working tree, label, database, then total, clock,
sequential, combinational, macro, internal, switching and leakage power in
mW, skew and insertion in ns, annotated pins in %)::

    2026-12-21 22:44:04,373d09d-dirty,spare-1,build/pewee_wfr/6_1_cts.odb,45.682,22.735,15.809,7.064,0.074,31.456,14.204,0.021,0.506,2.940,100.00
    2026-12-21 23:33:53,23e6bf1-dirty,spare-2,build/pewee_wfr/6_1_cts.odb,42.785,19.839,15.809,7.062,0.074,29.045,13.719,0.021,0.495,2.905,100.00

spare-2's working tree held the new balance of 3a7d3b0 before it was
committed on top of 23e6bf1.

spare-2 took spare-1's placement and ran the tree, routing, ECO and views
with both changes (3a7d3b0 and f1b60de) on 8 threads in a build folder of
its own, from 23:19 to the views at 00:14 UTC, then sign-off and the own
scripts. The balance took 19 buffers, and the tree-stage
estimate fell to 42.79 mW. The ECO found 8 endpoints under 0.75 ns and
resized 2 cells, and the flow's slow WNS rose from 0.669 to 0.764 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.1 (release-3)
     - spare-1
     - spare-2
   * - balance buffers
     - 144
     - 181
     - 19
   * - tree-stage estimate (mW)
     - 45.09
     - 45.68
     - 42.79
   * - power, sign-off (mW)
     - 43.47
     - 44.04
     - 41.19
   * - clock group, sign-off (mW)
     - 21.06
     - 21.62
     - 18.77
   * - setup, func slow (ns)
     - +0.831
     - +0.668
     - +0.809
   * - hold, fast (ns)
     - +0.074
     - +0.077
     - +0.082
   * - skew / insertion, own script (ns)
     - 0.520 / 2.485
     - not read
     - 0.392 / 2.434
   * - IR drop VDD / VSS
     - 0.28% / 0.36%
     - not read
     - 0.21% / 0.28%

The skew fell with the balance, since the subtrees that the old rule pushed
later were the ones nearest the latest sinks. spare-2's sign-off run gave
every check but ``rebuilt`` and ``record`` a pass, and every own script
passed: mutants 30 of 30 and 20 of 20, coverage 99.47% of lines and 99.04%
of branches, gate-level runs 24 of 24, LVS and the main DRC decks clean.
Its views were committed at 900498c.

The release run release-4
-------------------------

release-4 ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a
clean clone of 900498c, with an empty build folder and the locked limits
beside it, on 22 December 2026 from 00:15:37 to 01:35:25 UTC (1 hour 20
minutes), beside spare-2's sign-off run and extra-3 for part of the time.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - stage
     - minutes
   * - synthesis to placement, spares included (0.9)
     - 3.7
   * - clock tree
     - 4.2
   * - global route
     - 4.9
   * - detailed route
     - 29.2
   * - ECO
     - 8.8
   * - GDS, views, sign-off and own checks
     - 29

Its databases at every stage, its DEF and its netlist are byte-identical to
spare-2's (``cmp``), and its GDS equals spare-2's by ``strmcmp``. The
verdict::

    PASS  rebuilt      11 of 11 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pewee_wfr: 30 passed; not applicable: frozen, levels, faults, record

Every own script passed, ``scripts/check_spares.py`` among them::

    PASS  reach: every one of 76995 standard cells has a free spare of each function within 143.9 um (limit 150 um, farthest xnor2 from output10588 at (3064.3, 818.4))
    PASS  clock: no spare on any of the 3582 nets of the core_clk and ring_clk trees
    PASS  chains: no spare among the 10492 flops of the 8 chains
    CHECK spares PASS

The figures are those of spare-2 in the table above: 41.19 mW, func setup
+0.809 ns at the slow corner, hold +0.082 ns, skew 0.392 ns and insertion
2.434 ns, IR drop 0.21% and 0.28%. The kit's extra DRC decks ran on
spare-2's GDS in extra-3 (``extra_decks.rst``) and found no marker.

The trial metal-only ECO, trial-1
---------------------------------

The change, ``eco/trial.eco``, puts two spare inverters in series ahead of
the data input of ``u_ring_node.word[0]_reg``, which keeps the function::

    net eco_trial_inverted
    net eco_trial_restored
    gate inv A=@u_ring_node.word[0]_reg/D Y=eco_trial_inverted
    gate inv A=eco_trial_inverted Y=eco_trial_restored
    connect u_ring_node.word[0]_reg/D eco_trial_restored

It ran as ``make metal_eco THREADS=6`` in spare-2's build folder, on
spare-2's final database, which is byte-identical to release-4's, on 22
December 2026 from 01:34 to 01:41 UTC (6.8 minutes, and 8 s for the GDS).

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - spare taken
     - cell
     - place (um)
     - distance from its pins (um)
   * - ``spare_c091_inv_1``
     - ``sg13g2_inv_1``
     - (1,993.92, 1,281.42)
     - 135.6
   * - ``spare_c091_inv_0``
     - ``sg13g2_inv_1``
     - (1,971.84, 1,281.42)
     - 22.1

Four nets changed: the register's old data net ``_01874_``, the two new
nets, and the tie net ``spare_c091_tielo_3_net`` that lost the inverters'
inputs. The nets of the cells within two rows of the inverters, 22 of
them, were routed again beside them and are listed as moved aside in
``8_trial_nets.txt``, among them one gated clock leaf net
(``gated_clock_34518882``). The router went from 40 violations to 1 and 0
in three iterations. The stage found no antenna violation and no cell
placed, moved, sized or removed.

The own checks on the result::

    PASS  194 cells drawing base layers, 8758 shapes of their own, on layers 1/0, 5/0, 6/0, 14/0, 16/0, 25/0, 31/0, 63/0, 99/31, 189/4
    CHECK base_layers PASS
    PASS  used: 2 spares taken by an ECO
    FAIL  reach: farthest spare beyond 150 um: inv 185.5 um, worst from fanout17994 at (1988.2, 1336.2)
    CHECK spares FAIL: reach
    CHECK rules PASS

The spare check fails on reach alone. The trial took both inverters of
cluster 91, the only cluster within 150 um of the cells around (1,988,
1,336) um, so their nearest free inverter is now 185.5 um away. The check
measures reach to the free spares, so every ECO can open such a hole; the
150 um rule holds for the released block, and the first spares of a
function near the ring node leave it at its limit. Every other item of the
check passed: the remaining 1,596 free spares are tied, open, fixed and
out of the clock trees and chains.

Sign-off judged the trial with ``signoff/pewee_wfr_trial.toml``, whose
``[frozen]`` entry compares it with the final database (ports, logic,
clock tree, placement, base layers, pins, pin order and outline)::

    signoff run signoff/pewee_wfr_trial.toml --only lock,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals --out /var/cache/pewee_dev2/trial_so -j 8

It ran from 01:48:53 to 02:05:38 UTC on the trial's database and GDS. Every
check that it ran passed but ``goals``, and ``goals`` stopped only because
the frame-latency goal reads the bench's figure and the bench was left out
of the run (the RTL and bench are release-4's, where the goal passed)::

    PASS  frozen       8 of 8 items passed, 326 s
    PASS  slack        39 of 39 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 199 s
    PASS  rtl          6 of 6 items passed, 710 s
    PASS  gatesim      24 of 24 items passed, 558 s
    PASS  antenna      1 of 1 items passed, 106 s
    PASS  routing      6 of 6 items passed, 643 s
    PASS  lvs          12 of 12 items passed, 964 s
    PASS  drc          3 of 3 items passed, 997 s
    ERROR goals        1 of 2 items passed, 0 s
            error bench_latency_cycles: this run measured no figure bench_latency_cycles; ...
    SIGNOFF FAIL pewee_wfr-trial (not signed off): 25 passed; failed: goals; not run: design, bench, coverage, mutants, rebuilt, levels, faults, record

``frozen`` found no change of ports, logic, clock tree, placement, base
layers, pins, pin order or outline, with 0 cells added, removed, resized
or moved and 22 nets rerouted. Timing is release-4's to the picosecond at
the worst endpoints: func setup +0.809 ns at the slow corner, shift setup
+1.528 ns, hold +0.082 ns in both modes. Power was 41.19 mW.

Three earlier attempts on the same database did not close. Holding every
wire within 30 um of the changed nets as fixed left two shorts on Metal2 at
the inverters' outputs, where the wires of nets of the cells two rows below
crossed the spares. Giving the held wires back to the router for a second
route left 8, and routing the nets in violation again on their old guides
left 4, since the router keeps a net to its guide. The stage now routes the
nets of the cells beside a spare again on new guides from the start.

The release run release-5
-------------------------

release-4 named 900498c, whose metal ECO stage had not yet closed on the
trial. Once the stage closed (b62793e) and the record was written
(0d2aca4), release-5 ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
from a clean clone of 0d2aca4, with an empty build folder and the locked
limits beside it, on 22 December 2026 from 02:09:55 to 03:35:26 UTC (1 hour
26 minutes), beside a CI run for its first minutes. Its databases at every
stage are byte-identical to release-4's (``cmp``), its GDS equals
release-4's by ``strmcmp``, and its ``--record`` left ``runs/signoff.csv``
unchanged::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 0 s
    SIGNOFF PASS pewee_wfr: 30 passed; not applicable: frozen, levels, faults, record

Every own script passed, as in release-4. Release 1.2 is commit 0d2aca4.
Its metal ECO stage is the one that trial-1 ran, byte for byte, on a
database byte-identical to release-5's.
