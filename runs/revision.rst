Metal-only revision 1.3
=======================

Release 1.3 adds ``CLAMPED`` (``STATUS`` bit 3) to release 1.2 with spare
cells and metal only. The plan, the nets of release 1.2's netlist and the
spares taken are in the integration notes (Metal-only revision 1.3); the
bench part is in ``clamped_status.rst``. This record covers the layout
runs, the checks on the revised database and the release run.

Dev run rev-1
-------------

rev-1 applied ``eco/clamped.eco`` to release 1.2's final database from the
dev run spare-2, whose ``7_eco.odb`` is byte-identical to release-5's
(sha256 f8b530b0...). The changed RTL was synthesized beside it.

The first change file took the sticky side from cluster 90. It routed
clean (0 router and 0 antenna violations, 86 nets moved aside), but
``_39444_``, the ``STATUS`` read that clears the sticky bits, then drove
two new loads 200 um from its nor4_1 driver, and the flow's electrical
report gave::

    Pin                                    Limit    Slew   Slack
    _81382_/Y                               2.51    2.65   -0.14 (VIOLATED)

The second change file took the sticky side from cluster 103, beside that
driver, and fed the read path from the ``STATUS`` address (``_20422_``) on
A1 of ``_61399_`` in place of a second load on ``_39444_``. It routed clean
with no electrical violation that release 1.2 does not have. The stage was
run at 6 and at 8 threads, and twice at 8, the second time after the
netlist writer was set to leave out the fillers, which the macro-reset
check cannot read. The two 8-thread runs gave byte-identical databases,
DEF and GDS.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - metal ECO stage
     - first change file (cluster 90), 6 threads
     - final change file (cluster 103), 8 threads
   * - spares taken
     - 10
     - 9
   * - nets changed, moved aside
     - 34, 86
     - 33, 88
   * - router / antenna violations
     - 0 / 0
     - 0 / 0
   * - new slew violations
     - 1 (``_81382_/Y``)
     - 0
   * - time
     - 8.0 min
     - 6.3 min

A complete sign-off run on rev-1 (``signoff run signoff/pewee_wfr.toml -j
6``, views rebuilt from it) passed 31 checks and failed only ``record``,
since ``excepted_endpoints`` moved from the recorded 2,966 to 2,970,
which a ``--record`` run renews. Figures of that run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (release-5)
     - rev-1
   * - func setup, slow corner
     - +0.809 ns
     - +0.809 ns (the same background map read)
   * - shift setup, slow corner
     - +1.528 ns
     - +1.330 ns (``core_rst_n`` into the reset tree, below)
   * - hold, fast corner
     - +0.082 ns
     - +0.082 ns
   * - power on the workload, typical corner
     - 41.19 mW
     - 41.21 mW (clock 18.78)
   * - IR drop, VSS
     - 0.28%
     - 0.28%
   * - latency
     - 397 cycles
     - 397 cycles
   * - cells at synthesis
     - 54,077
     - 54,250 (changed RTL)
   * - ``frozen``
     - not applicable
     - 8 of 8: 0 cells added, removed, resized or moved, 94 nets
       rerouted

The new paths, from the same run's timing (``timing/*/sta.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - endpoint
     - setup, func slow
     - hold, func fast
     - hold, shift fast
   * - ``spare_c091_sdff_0/D`` (clamp event)
     - +5.125 ns
     - +0.262 ns
     - +0.262 ns
   * - ``spare_c103_sdff_0/D`` (sticky bit)
     - +3.266 ns
     - +0.297 ns
     - +0.297 ns
   * - ``mb_rdata[3]_reg/D`` (read data)
     - +2.421 ns
     - +0.354 ns
     - +0.354 ns
   * - ``spare_c091_sdff_0/SCD``, ``u_integrator.fresh[2]_reg/SCD``
     - +7.784, +8.540 ns
     - +0.288, +0.223 ns
     - +0.288, +0.223 ns
   * - ``spare_c103_sdff_0/SCD``, ``u_integrator.leak_part0[9]_reg/SCD``
     - +8.563, +8.554 ns
     - +0.194, +0.222 ns
     - +0.194, +0.222 ns
   * - ``RESET_B`` of both, recovery and removal
     - +4.63 ns and more
     - +1.35 ns and more
     - not timed

The shift-mode setup fell by 0.2 ns because its worst path runs from
``core_rst_n`` through the reset tree, which the synchronizers pass in test
mode, and the two new ``RESET_B`` loads lengthen that tree's nets 12043 and
12077. Sign-off holds the reset ports to a maximum delay of one period.

The own checks on rev-1 (``make checks``) all passed: base hash, base
layers with the mask table, clock skew 0.393 ns and insertion 2.434 ns over
10,412 register and 11 SRAM clock pins, rules, scan flush (chain 6 now
1,489 flip-flops), macro resets, and the spare check in its revision mode
(9 taken, each driving a load; farthest free spare of each function from
any cell: inverter 230.0, NAND2 132.6, NOR2 134.3, AOI21 240.5, OAI21
241.2, MUX2 141.2, XNOR2 143.9, buffer 137.9, flip-flop 141.6, scan
flip-flop 239.8, clock gate 139.9 um).

Masks
-----

``scripts/compare_base_layers.py --masks`` compares release 1.3's GDS with
release 1.2's layer by layer, each cell on its own shapes and on the places
of the cells below it that draw the layer:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - layers
     - state
     - note
   * - Activ 1/0, GatPoly 5/0, Cont 6/0, pSD 14/0, DigiBnd 16/0, SRAM
       25/0, NWell 31/0, TEXT 63/0, Recog.diode 99/31, prBoundary 189/4
     - equal
     - the base layers
   * - Metal1 8/0, Via1 19/0
     - redrawn
     - via cells placed anew (78)
   * - Metal2 10/0, Via2 29/0, Metal3 30/0
     - redrawn
     - wires of the top cell and via places
   * - Via3 49/0, Metal4 50/0, Via4 66/0, Metal5 67/0
     - redrawn
     - wires of the top cell and via places
   * - TopVia1 125/0, TopMetal1 126/0, and the pin and label datatypes of
       Metal1 to Metal4
     - equal
     -

Nine masks must therefore be made again, Metal1 to Metal5 and Via1 to
Via4. The router used Metal2 to Metal5 for the 121 nets it routed again,
and Metal1 changes only where a new via lands. Holding Metal5 and Via4 would save two masks, and was not tried.

Fault runs
----------

Each new part of the own checks was run once on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - input
     - result
   * - spare list without ``spare_c103_inv_1``, which the change takes
     - ``check_spares.py --revision`` fails on ``tied`` and ``open``
   * - spare list with ``spare_c070_inv_0``, which the change does not
       take
     - fails on ``taken``
   * - base hash list with one digit of the database's hash changed
     - ``sha256sum -c`` fails on the database (exit 1)

The mask table adds no new rule for the base layers, whose comparison was
shown to fail on a moved cell in release 1.2 (``spare_cells.rst``).

Release runs
------------

release-6 ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of 6f17b68, with an empty build folder and the locked limits
beside it, from 05:13 UTC. It rebuilt release 1.2 from 0d2aca4's files in
58 minutes, and the database, DEF and netlist came out byte-identical to
release-5's, but the base check stopped the run::

    build/release_1.2/build/pewee_wfr/7_eco.odb: OK
    build/release_1.2/build/pewee_wfr/7_eco.gds: FAILED

The GDS writer puts the time of writing into the library and cell headers,
and the 2,382 bytes that differ from release-5's GDS all lie in those
fields. Release 1.2 had been compared by ``strmcmp``, never by hash. The
check now hashes the database, DEF and netlist with ``sha256sum`` and the
GDS with ``scripts/gds_hash.py``, which sets those times to zero (99291fe);
that hash is the same for release-5's GDS, spare-2's and release-6's.

release-7 ran the same command from a clean checkout of 99291fe, from
06:15 to 07:45 UTC (1 hour 30 minutes). The rebuild of release 1.2 took 50
minutes and passed the base check::

    build/release_1.2/build/pewee_wfr/7_eco.odb: OK
    build/release_1.2/build/pewee_wfr/7_eco.def: OK
    build/release_1.2/build/pewee_wfr/7_eco.v: OK
    build/release_1.2/build/pewee_wfr/7_eco.gds: OK

The revised database ``8_clamped.odb`` came out byte-identical to rev-1's
(sha256 3ca17d32...), and so did its DEF. Sign-off gave::

    PASS  frozen       8 of 8 items passed, 312 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  rtl          6 of 6 items passed, 1049 s
    PASS  gatesim      24 of 24 items passed, 934 s
    PASS  mutants      2 of 2 items passed, 1205 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pewee_wfr: 31 passed; not applicable: levels, faults, record

Its figures equal rev-1's in the tables above (func setup +0.809 ns, shift
setup +1.330 ns, hold +0.082 ns, 41.21 mW, latency 397 cycles, 94 nets
rerouted, 0 cells moved). Every own script passed: base hashes, base
layers with the same mask table as rev-1, clock skew 0.393 ns and
insertion 2.434 ns, rules, scan flush, macro resets, spares in revision
mode, four-state on RTL and netlist, floorplan. The ``--record`` run
renewed ``runs/signoff.csv``: ``excepted_endpoints`` 2,970 for 2,966,
power and hold in their last digits.

Open
----

- The metal ECO stage routes the nets of the cells within two rows of each
  spare taken with the changed nets (88 nets moved aside), so their wires
  change as well, on the same masks.
- The reach of the spares left is not that of a new base: inverters, AOI21,
  OAI21 and scan flip-flops are up to 241 um from some cells after
  clusters 91 and 103 lost theirs.
- The full flow from the changed RTL (``make gds``, the next base) was not
  run.
