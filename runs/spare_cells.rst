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
