Closure runs closure-4 and closure-5
====================================

Closure-3 (``runs/closure3.rst``) stopped in the routing stage, because the
antenna repair took the wires of 8 held trunk nets away and the later
routes of that session left them open. This record covers the next two
runs, each ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean
checkout in a folder of its own, and the complete run closure-5, which gave
SIGNOFF PASS with every own check passing.

Closure-4
---------

``make signoff`` on a clean checkout of b3a6248 (diode-only antenna repair)
from 22:01 to 23:12 UTC, stopped by hand in the routing stage. The flow up
to the full route reproduced closure-3 (1,856 trunk nets held, 0 router
violations after the full route). In the first antenna round the diode-only
repair, run in the same session as the full route, again removed the wires
of the same 8 held trunk nets that closure-3 lost, although a probe on the
saved ``6_3_route.odb`` in a new session had removed none
(``runs/trunk_rule.rst``). The run would have ended as closure-3 did and
was stopped.

A comparison of closure-3's ``6_3_route.odb`` (before the repair) with its
stopped database (after the rounds) found no cell moved and no pin added
on any of the 8 nets: only their wires were gone. The routing session's
router still counted those nets as routed and never routed them again,
while a new session's router did. From 3cc63c1 the flow keeps each held
wire (its operations and stream) and writes it back, checked against the
held stream, when the repair removed it and the net's pins and their cells
are unchanged; a net whose pins moved is still left to the router. A
scratch test on closure-3's database destroyed one held wire (written back
equal to the held stream) and destroyed another after moving one of its
sink cells (released, as it should be); with the held copy of a removed
wire altered (its first point moved by 10 database units) the write-back
stopped with FLW-0062, as it should. Why the repair removes those wires
inside the routing session and not in a new one was not traced into the
tools' source.

Closure-5
---------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean checkout of
3cc63c1 from 23:13:38 to 01:53:40 UTC (2 hours 40 minutes). It rebuilt
synthesis, placement with scan, the clock tree, global route with the trunk
pass, detailed route with the trunk wires held and two antenna rounds, the
ECO, the GDS and the hand-off views, ran every sign-off check on the ECO's
database (``7_eco``), then the own scripts. No step read a database or
report of an earlier run. Stage times on 8 threads: synthesis 0.8 minutes,
placement 4.2, clock tree 4.4, global route 11.0, detailed route with the
antenna rounds 66.4, ECO 22.3, GDS and views 11 (to 01:12), sign-off 35 (to
01:47), own scripts 6. A CI run on a clean clone of the same commit shared the
machine for its first 7 minutes.

Routing stage: 1,856 trunk nets held; 0 router violations after the full
route; first antenna round 62 nets, 96 diodes, the same 8 trunk wires
removed by the repair and written back (``trunk wire restored`` in the
log), 0 router violations after its route; second round 4 nets, 4 diodes,
0 violations; then 0 antenna nets. ECO: before it, setup +0.708 ns and
hold +0.013 ns on the flow's scaled extraction (hold margin 0.06 ns), 8
hold buffers, 110 nets routed again with the trunk wires held, 0 router
violations, 0 antenna nets; after it, setup +0.708 ns and hold +0.046 ns.

Sign-off's verdict::

    SIGNOFF PASS pewee_wfr: 28 passed; not applicable: lock, frozen, rebuilt,
      levels, faults, record

``lock`` is not applicable in a clean checkout outside the project's
folder, and ``rebuilt`` because this commit listed no committed view yet
(see below). The own scripts, all on ``7_eco``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - script
     - result
   * - ``scripts/clock_skew.tcl``
     - PASS: skew 0.454 ns (limit 0.6), insertion 2.376 ns (limit 3.0), over
       10,409 register and 11 SRAM clock pins, slow corner, scaled SPEF
   * - ``scripts/check_rules.py``
     - PASS: all 1,856 trunk nets on Metal4 and Metal5, no shape below
       Metal4 beyond the pin allowance; padding of 28,692 cells; nothing on
       a reserved Metal4 track
   * - ``scripts/scan_shift.py``
     - PASS: 8 chains (7 of 1,487 and 1 of 82 flops) flushed with 52 bits
       each, 0 mismatches
   * - ``scripts/check_macro_resets.py``
     - PASS: 10,026 ``core_clk`` flops in the macros' fan-in, 0 on an
       asynchronously asserted reset
   * - ``scripts/four_state.sh``, RTL and netlist
     - PASS both: 5,008 ``core_clk`` and 1,216 ``ring_clk`` cycles, 0
       failures
   * - ``scripts/check_floorplan.py``
     - PASS

Its figures are in ``runs/signoff.csv`` (written by ``--record``).

By class, against pass-2
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - class
     - pass-2 (4f6b8a4)
     - closure-5 (3cc63c1)
   * - flow and sign-off timing on the same database
     - flow +0.219 ns after routing where sign-off read -0.373 ns
     - flow +0.708 ns setup and +0.046 ns hold on ``7_eco``, sign-off
       +0.761 ns and +0.077 ns: the flow reads 0.05 and 0.03 ns
       pessimistic
   * - setup, sign-off, worst
     - -0.373 ns (lane walk read mux)
     - +0.761 ns (func slow, an SRAM read into its read register); shift
       slow +1.275 ns; walk read mux +3.283 ns on the flow's scaled
       extraction
   * - hold, sign-off, worst
     - +0.005 ns
     - +0.077 ns (func and shift, fast corner)
   * - antenna nets, sign-off
     - 1
     - 0 (two diode-only rounds in the routing stage, none needed in the
       ECO)
   * - trunk shapes below Metal4
     - 12,315
     - 0
   * - scan flush
     - fail (harness race)
     - pass, 8 chains, 0 mismatches
   * - ECO and sign-off inside ``make signoff``
     - no (the ECO ran with ``--only`` after it)
     - yes; sign-off once, on ``7_eco``
   * - sign-off verdict
     - FAIL (a stale pending row)
     - SIGNOFF PASS, 28 checks

Other figures: core_clk skew 0.454 ns (pass-2: 0.528 ns), IR drop 0.26%
on VDD and 0.25% on VSS, power 68.5 mW on the workload at the typical
corner (clock 33.0 mW), 60,119 standard cells at synthesis with 10,491
flip-flops, 85,038 placed cells, DRC clean on the main decks (590 rules),
LVS clean, 0 router violations. The setup path through the walk read mux
was read by a script on closure-5's ``7_eco`` with the routing stage's
scaled SPEF files, not by sign-off; the rest are sign-off's figures.

What this run did not settle
----------------------------

- The hand-off views in ``views/`` and their ``[[rebuilt]]`` entries in
  ``signoff/pewee_wfr.toml`` were committed after this run, from its build.
  ``signoff run --only rebuilt`` on that build passes 10 of 10 items, which
  shows only that the entries are read and the copies equal; that a new
  complete run rebuilds the same views is left to the release run, which
  did not run in this session.
- Repeatability, checked in parts after the run. The views stage's
  commands, run again at 3cc63c1 in a new folder on a copy of closure-5's
  ``7_eco`` files (4 threads), wrote all ten committed views byte for
  byte. The routing stage, run again at 3cc63c1 in a new folder on a copy
  of closure-5's ``6_2_grt.odb`` (8 threads, other jobs beside it), wrote
  a ``6_3_route.odb`` (after the full route) and, after the two antenna
  rounds with the same 8 wires written back and the fill, a
  ``6_final.odb``, ``6_final.def`` and ``6_final.v`` identical to
  closure-5's, byte for byte. The ECO and the whole run were not
  repeated. Earlier,
  closure-2-base and a second run of the same RTL and flow (5d7525d,
  stopped in routing) gave identical files from synthesis to global
  route.
- The kit's extra DRC decks and the density check stay left out, as before.
- The written-back trunk wires are consistent with the router's own view
  only by inference (the router of the same session neither routed nor
  reported those nets, and DRC and LVS pass on the final database).
