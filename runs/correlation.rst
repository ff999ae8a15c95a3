Flow and sign-off timing on one database
========================================

On pass-2's routed block the flow read +0.219 ns of setup slack where
sign-off read -0.373 ns. Sign-off extracts with the kit's nominal rules
(``IHP_rcx_patterns.rules``) and then scales the capacitance, by 1.12 at the
slow corner (max RC) and by 0.88 at the fast corner (min RC). Its own note in
every run says so::

    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The flow extracted with the same rules and read one unscaled SPEF into both
corners, and its global-route estimates used the platform's unscaled layer
values, so repair aimed at a block 12% lighter than the one sign-off times
at the slow corner.

Fix
---

``extract_corner_parasitics`` in ``flow/common.tcl`` extracts once with the
kit's rules file that sign-off names, checks that the unit line reads
``*C_UNIT 1 PF``, writes one SPEF per corner with that line set to 1.12 and
0.88, and reads each into its corner. The routing and ECO stages use it, and
the hand-off views copy its files. ``set_parasitics`` sets the platform's
layer and wire values with the same scaling for each corner, so placement,
clock tree and global route estimate with it too. The ECO stage now reads
the routing stage's SPEF files, and no longer needs an earlier sign-off run.

Correlation
-----------

The run closure-0 (RTL of c326d42, flow of e8d7805, started at 10:06 UTC in
a working build folder) was routed with the fix. Sign-off was then run with
``--only corners,parasitics,slack,electrical,clocks`` on its ``6_final``
database, and ``scripts/endpoint_slack.tcl`` timed the same database with
the flow's SPEF files in the ``func`` mode, one corner a session.
``scripts/compare_slack.py`` looks up sign-off's worst 100 endpoints (from
the slack rows of its ``sta.tsv``) in the flow's list.

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 22 22

   * - check, corner
     - sign-off, worst 100
     - flow, worst
     - flow minus sign-off, mean
     - flow minus sign-off, largest
   * - setup, slow
     - +0.469 to +1.086 ns
     - +0.358 ns
     - -0.054 ns
     - -0.171 ns
   * - hold, slow
     - +0.215 to +0.339 ns
     - +0.156 ns
     - -0.055 ns
     - -0.067 ns
   * - setup, fast
     - +3.375 to +6.227 ns
     - +3.359 ns
     - -0.020 ns
     - -0.044 ns
   * - hold, fast
     - +0.045 to +0.105 ns
     - +0.009 ns
     - -0.034 ns
     - -0.044 ns

The worst endpoint is the same on both sides at each corner and check
(setup: ``u_lane_gen[1].u_lane.walk_sum[22]_reg/D``, hold at fast:
``u_integrator.gain_part1[1]_reg/SCD``). All but a few of the 400
endpoints read worse in the flow, by 0.17 ns at most; the best reads
+0.001 ns better (setup at fast, 3.4 ns from the limit). Setup at slow and
hold at fast, which bind, read 0.047 to 0.171 ns and 0.019 to 0.044 ns
worse, so repair that meets its margins in the flow meets them at sign-off. The routing stage's own report
(``6_3_route: wns 0.358``) equals the script's figure.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - pass-2 (flow unscaled)
     - closure-0 (flow scaled)
   * - flow setup after routing, slow
     - +0.219 ns
     - +0.358 ns
   * - sign-off setup on the same database, func slow
     - -0.373 ns
     - +0.469 ns
   * - flow minus sign-off, worst endpoint
     - +0.592 ns (optimistic)
     - -0.111 ns (pessimistic)

What is left
------------

The remaining difference is not in the parasitics. Timed with sign-off's
own SPEF file in place of the flow's, the script gives the same +0.358 ns.
On the worst path every net reads 0.3 to 6% more capacitance in the script's
session than in sign-off's report, and the clock reconvergence credit is
0.015 ns smaller. The cause was not traced further. The comparison was made
on closure-0, whose RTL predates the walk select copies, and in the ``func``
mode only; the ``shift`` mode was not compared.
