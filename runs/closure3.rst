Closure runs after closure-1 (closure-2-base to closure-3)
========================================================

Closure-1 (``runs/closure.rst``) left two own checks failing: the rule
check on 406 trunk shapes below Metal4, and the four-state run on the RTL,
which Icarus could not compile. This record covers the complete runs that
followed, each ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean
checkout in a folder of its own, and the probes between them. Several ran
side by side on the 15 cores, so their stage times are longer than
closure-1's.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - run
     - commit
     - what it showed
   * - closure-2-base
     - 4e14e18
     - The RTL of 3d93698 (walk slice select through a 36-bit wire of the
       entry) through the flow of closure-1, from 15:40 to 18:57 UTC. Every
       sign-off check passed but ``rtl``: 4 mailbox registers
       (``bg_write``, ``mb_ack_toggle``, ``u_config.read_live``,
       ``u_ring_node.read_taken``) and 288 SRAM mask inputs not proved,
       114 points undecided. Setup func slow +0.590 ns, shift slow +0.915
       ns, hold +0.075 ns, 0 antenna nets, DRC and LVS clean, IR 0.48%,
       69.1 mW. Own checks: rules 144 trunk shapes, clock skew 0.664 ns
       over the 0.6 ns limit, scan flush, macro resets, four-state (RTL and
       netlist) and floorplan pass.
   * - closure-2a
     - 3fca86f
     - Trunk wires held as FIXED through the signal route. The full route
       converged as before (0 violations after five iterations) with 18
       trunk shapes left, all on the two clock port nets, which that
       commit still left to the router. Stopped in the first antenna round
       (ANT-0016: the held nets also carried the net flag FIXED).
   * - closure-2
     - ebcb274
     - Port nets in the trunk pass and held too. After the full route the
       rule check passes every item (0 trunk shapes). Three antenna rounds
       ended with 0 antenna nets, then the stage stopped when it set the
       held wires back, on a held net whose wire was gone.
   * - closure-3
     - 7b529e5 (flow of 50ecd01)
     - See below.

Sign-off's RTL check
--------------------

Closure-2-base's ``rtl`` failure was probed with ``signoff run --only rtl``
in folders of their own:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - netlist
     - RTL
     - result
   * - closure-2-base, final (36-bit entry select)
     - 3d93698's
     - FAIL (same 4 registers, 288 mask inputs)
   * - closure-2-base, final
     - closure-1's (``psum[walk_slot][6*s +: 6]``)
     - FAIL (the same points)
   * - closure-1, final
     - closure-1's
     - PASS (repeated; its first run passed too)
   * - six-bit column select (7b529e5), placed database
     - 7b529e5's
     - PASS

The check's outcome follows the netlist, not the way it reads the RTL. The
column form is what closure-3 builds (design review, L2); Icarus compiles
it, and testbench, coverage, mutants and the four-state script pass on it.
A run of the check on a floorplan database was not comparable (10,123
registers unmatched before scan insertion) and is not counted.

Closure-3
---------

``make signoff`` on a clean checkout of 7b529e5 started at 19:56 UTC. The
trunk pass held 1,856 trunk nets with 0 violations, and the full route
converged to 0 violations in five iterations. The first antenna round found
62 nets; ``repair_antennas`` inserted 96 diodes and removed the wires of 8
held trunk nets (four slice clock nets and four leaf nets of the macro
tree), without adding a pin to them. The flow dropped them from the held
set, as 50ecd01 provides, but the routes of the antenna rounds never routed
them: after the third round the router reported 0 violations and 0 antenna
nets, and the stage stopped on ``design_is_routed`` (FLW-0040 at 21:18,
the 8 nets listed unrouted in ``6_3_route_violations.odb``, each with its
guides). A scratch script then loaded that database in a new session, held
the other 1,848 trunk nets the same way and ran ``detailed_route``: the 8
nets were routed (16 violations after the first iteration, 0 after the
second, design routed). So the router of a new session routes them, and
the router called again in the session that routed the block does not; why
was not traced. Routed so, the 8 nets carry 36 trunk shapes below Metal4
(``scripts/check_rules.py`` on the scratch database), all other items of
the rule check pass.

On the same stopped database (the block routed, 8 nets open), sign-off's
``rtl`` and ``equiv`` checks (``--only rtl,equiv``) pass: the column select
(design review L2) clears closure-2-base's RTL failure on a routed netlist.
The ECO, GDS, views, the rest of sign-off and the own scripts did not run.

No complete run has therefore passed since closure-1, and none could be
started again within the session.
