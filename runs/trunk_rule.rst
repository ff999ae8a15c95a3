Clock trunk layers: jogs below Metal4
=====================================

The specification's trunk-layer rule puts every clock trunk net, down to
the inputs of the last buffer level, on Metal4 and Metal5 with double
spacing, also against the reserved Metal4 tracks. With one Metal4 track in
four reserved and the trunk spacing of 0.42 um, only the middle one of the
three tracks between two reserved tracks is open to a trunk, one every
1.92 um. ``scripts/check_rules.py`` allows lower-layer trunk shapes only
within 0.96 um of the net's own pins. The second pass failed that check
with 12,315 shapes.

All figures below come from copies, in ``build/trunk``, of the databases of
the flow run started at 10:05 UTC in ``build/pewee_wfr`` (1,886 nets with
the ``clock_trunk`` rule). The trunk nets were detailed-routed alone on a
copy of its ``6_2_grt.odb``, with 4 threads, and the copy was checked with
``scripts/check_rules.py``.

Cause
-----

The detailed router has no layer range of its own for clock nets.
``set_routing_layers -clock Metal4-Metal5`` shapes only the global route,
whose guides still hold a Metal1 to Metal4 stack in the 7.2 um gcell of
every pin, and the detailed router does not keep to the guides anyway. It
takes the cheapest path, and with Metal4 open only every 1.92 um and every
Metal5 detour costing two more vias, that path runs on Metal2 and Metal3.
One net shows it plainly: the gate ``g_entry[0].g_slice[3].u_gate.u_cell``
and its first buffer sit 11.5 um apart in one row, and the router joined
them by a single Metal3 wire (773.66 to 785.38 um at y = 1090.22 um) that
crosses a gcell whose only guide is on Metal5.

The ``clock_trunk`` rule is not the cause. It doubles the spacing on Metal4
and Metal5 only; on Metal1 to Metal3 it has the default width and no
spacing of its own, and it names no vias. Neither is the pin position: a
third of the jogging pins had an open track right above them.

Every flagged shape of the trunk-only route was assigned to the nearest
trunk pin and sorted by what the router found there. 3,310 pins carried the
11,593 shapes:

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - what the router did
     - pins
     - shapes
     - cells
   * - joined the pins on Metal2 and Metal3, never reaching Metal4
     - 968
     - 3,122
     - gate ``GCLK`` to its first ``sg13g2_buf_16``, mostly
   * - pin off the open-track phase, jogged past the nearest open track to
       the net's own Metal4 wire
     - 1,161
     - 4,094
     - ``sg13g2_buf_16`` A (679), ``sg13g2_slgcp_1`` CLK (376) and GCLK
   * - pin under a free open track, jogged to the net's Metal4 elsewhere
     - 663
     - 2,313
     - ``sg13g2_buf_16`` A (539) and X
   * - pin under an open track holding the net's own Metal4, detoured on
       Metal2 or Metal3 anyway
     - 355
     - 1,388
     - ``sg13g2_buf_16`` X (259)
   * - open track above the pin held by another trunk's Metal4
     - 161
     - 668
     - ``sg13g2_buf_16`` A and X
   * - clock port on Metal2
     - 2
     - 8
     - ``core_clk``, ``ring_clk``

Twenty of them, read one by one from the wires of the same copy (three also
drawn with ``save_image``, the first below):

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - shape
     - cell and pin
     - cause
   * - Metal3 (773.66, 1090.22)-(785.38, 1090.42)
     - ``sg13g2_buf_16`` A
     - pin to pin on Metal3, gate to buffer
   * - Metal2 (1088.54, 912.98)-(1088.74, 918.10)
     - ``sg13g2_slgcp_1`` GCLK
     - pin to pin on Metal2
   * - Metal2 (1041.98, 994.46)-(1042.18, 996.34)
     - ``sg13g2_buf_16`` A
     - pin to pin on Metal2
   * - Metal2 (1047.74, 1138.52)-(1047.94, 1141.66)
     - ``sg13g2_slgcp_1`` GCLK
     - pin to pin on Metal2
   * - Metal3 (1039.10, 993.20)-(1042.18, 993.40)
     - ``sg13g2_slgcp_1`` GCLK
     - pin to pin on Metal3
   * - Metal3 (820.70, 1023.02)-(826.18, 1023.22)
     - ``sg13g2_slgcp_1`` GCLK
     - off phase, 5.5 um jog to its own Metal4
   * - Metal3 (828.86, 962.96)-(834.34, 963.16)
     - ``sg13g2_slgcp_1`` GCLK
     - off phase, 5.5 um jog
   * - Metal3 (1111.58, 993.62)-(1116.58, 993.82)
     - ``sg13g2_slgcp_1`` GCLK
     - off phase, 5 um jog
   * - Metal3 (1419.74, 1517.78)-(1424.74, 1517.98)
     - ``sg13g2_buf_16`` A
     - off phase, 5 um jog
   * - Metal3 (1023.74, 1090.22)-(1028.26, 1090.42)
     - ``sg13g2_slgcp_1`` CLK
     - off phase, 4.5 um jog
   * - Metal3 (1723.10, 746.66)-(1724.74, 746.86)
     - ``sg13g2_buf_16`` A
     - open track over the pin, 1.44 um jog to the next open track
   * - Metal3 (895.58, 1112.90)-(899.62, 1113.10)
     - ``sg13g2_buf_16`` A
     - open track over the pin, 4 um jog
   * - Metal3 (1114.46, 1101.98)-(1121.86, 1102.18)
     - ``sg13g2_buf_16`` A
     - open track over the pin, 7.4 um jog
   * - Metal3 (1387.10, 1146.08)-(1389.22, 1146.28)
     - ``sg13g2_slgcp_1`` GCLK
     - open track over the pin, 2 um jog
   * - Metal2 (1118.30, 901.22)-(1118.50, 911.50)
     - ``sg13g2_buf_16`` X
     - own Metal4 above the pin, 10 um run on Metal2
   * - Metal2 (1250.78, 890.30)-(1250.98, 892.18)
     - ``sg13g2_slgcp_1`` CLK
     - own Metal4 above the pin, Metal2 detour
   * - Metal3 (1410.14, 1000.76)-(1413.22, 1000.96)
     - ``sg13g2_buf_16`` X
     - own Metal4 above the pin, Metal2 and Metal3 detour
   * - Metal3 (778.46, 1105.34)-(783.94, 1105.54)
     - ``sg13g2_buf_16`` A
     - open track taken by another trunk
   * - Metal3 (897.50, 1153.64)-(899.62, 1153.84)
     - ``sg13g2_slgcp_1`` GCLK
     - open track taken by another trunk
   * - Metal3 (844.70, 1864.70)-(845.86, 1864.90)
     - ``ring_clk`` port
     - port on Metal2, jog to Metal4

.. image:: trunk_jog_before.png

The picture shows the ``sg13g2_buf_16`` input at (1724.3, 746.6) um in the
trunk-only route: the open track at 1725.12 um passes over the pin, but the
router left it on Metal2 and Metal3 (red and green) for the net's Metal4
wire on the next open track, 1.92 um to the left. Olive bands are the
reserved tracks.

Fix
---

The trunk nets are routed before everything else, with Metal4 as their
lowest routing layer, so the router can reach a trunk pin only by a
straight via stack at one of the pin's via positions. That needs a via
position on an open track at every trunk pin, which the clock tree stage
now provides:

- ``flow/cts.tcl``, after the last legalization: every cell on a trunk net
  is moved along its row by up to 12 sites (5.76 um), or into the row above
  or below, until each of its trunk pins has a Metal2 via position on an
  open track, and is set ``FIRM``. Legalization then moves the other cells
  around it. The legalizer treats ``FIRM`` cells as fixed, the antenna
  rounds give every cell its own status back, and the ECO locks and
  releases only the cells it finds ``PLACED``.
- ``flow/grt.tcl``, at the end: the guides of all other nets are set aside,
  the trunk nets are detail-routed with ``set_routing_layers -signal
  Metal4-Metal5`` for five iterations, and the guides are restored before
  the database is written. The routing stage then routes all nets in a
  session of its own. The router treats the trunk wires as an existing
  route and leaves them in place unless a violation beside them needs a
  rip-up (p2 below). The nets of ``core_clk`` and ``ring_clk`` are left to
  the routing stage, because both ports sit on reserved tracks
  (x = 1004.16 and 844.80 um), so a straight stack above them lands in the
  reserved band (t3c).

The trunk pass was first written into ``flow/route.tcl`` ahead of the full
route (commit 54616cc), but within one session the router keeps an earlier
call's iteration limit (``-droute_end_iter`` is only set when given), so
the full route would have stopped after five iterations. It was moved to
the global-route stage in 375f60e.

.. image:: trunk_jog_after.png

The same input in t3c, moved one site to the right by the alignment: a via
stack rises from the pin to a short Metal4 stub on the open track at
1725.12 um, and Metal5 (pink) joins it to the net's Metal4 wire on the
left, on the open track at 1721.28 um.

Hiding the other nets as special nets instead of setting their guides
aside made the router stop on their guides (``Guide is not connected to
design``, t3 first try).

On the copy of ``6_1_cts.odb``, 4,108 of the 4,114 cells on trunk nets were
fixed under open tracks (2,679 moved); every ``sg13g2_slgcp_1`` pin and all
but one ``sg13g2_buf_16`` input then have a via position on an open track.
Two ``sg13g2_buf_8`` fan-out buffers cannot be aligned at all, since the
via positions of their A and X pins are 2.4 um apart, and four buffers in
crowded rows found no place; their pins are left to the routing stage.
Legalization, the placement check and the padding check pass.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - routing
     - shapes
     - notes
   * - second pass, complete run (``6_final.odb`` at 72316ce)
     - 12,315
     - before this work
   * - trunk nets alone on the copy of ``6_2_grt.odb``, flow settings (t1)
     - 11,593
     - other signal nets removed from the copy; ``check_rules.py`` counts
       6,591 there, over the 1,078 nets it still sees as trunks once the
       leaf nets are gone
   * - trunk nets alone, Metal4 and Metal5 only, cells unaligned (t2)
     - stopped
     - 10,367 router violations after the first iteration, 6,889 of them
       Metal4 spacing, where via stacks land beside reserved tracks
   * - as t2 with 4,050 cells aligned within 7 sites (t3)
     - stopped
     - violations 3,678, 127, 63, 26 and 26 in the first five iterations,
       all on Metal4; no wire on Metal1 to Metal3; stopped in the slow
       stubborn-tile iterations
   * - as t3 with 4,108 cells aligned, five iterations (t3c)
     - 0
     - violations 3,703, 91, 30, 13 and 13; no wire on Metal1 to Metal3;
       ``check_rules.py`` passes the trunk layers but fails
       ``tracks/signal`` on 6 shapes of the two port nets
   * - full route over t3c, Metal2 to Metal5, with the 2,213 signal nets
       that lie inside 1000-1300 x 850-1150 um (p2)
     - 59
     - violations 506, 52, 30, 7, then 2 and 0 at the 13th iteration; the
       59 shapes are on 9 trunk nets that this route ripped up and
       routed again, among them those at the 13 violations t3c left
       (``clknet_leaf_115_core_clk`` 14, ``clknet_leaf_76_core_clk`` 13)

Runtime
-------

Alignment adds about a minute to the clock tree stage (52 s for loading,
alignment and legalization on 4 threads). The global route is unchanged.
The global-route stage gains the trunk pass, which took 14 minutes on 4
threads in t3c: 3.5 minutes of pin access, which the routing stage repeats,
and 10.5 minutes of routing, most of it in the first two iterations. On the
flow's 8 threads that should come to 8 to 10 minutes. The routing stage
itself should take about as long as before.

Not checked
-----------

No complete route has run with the fix; the final run is the first, and
the stages as committed were not run end to end in the scratch folder (the
trunk pass was run by a scratch script with the same commands). The
scratch runs routed the two port nets in the trunk pass, which the flow
now leaves to the full route, and none ran the antenna rounds. The effect
of the moved clock cells on skew and of the fixed cells on the
global-route repair was not measured, and the ECO was not run on the
result. The grid's via columns and the minimum-area patches were not
examined separately.

In closure-1
------------

The complete run closure-1 (``runs/closure.rst``) was the first to use the
fix end to end. Its trunks left the global-route stage with no shape below
Metal4. The full detailed route then left 278 shapes on 30 trunk nets, and
the two antenna rounds 406 on 39 nets, which the ECO kept. Skew was 0.543 ns
and insertion 2.489 ns, within their limits, and the ECO left the fixed
cells in place.

A probe on a copy of closure-1's ``6_final`` destroyed the wires of those 39
nets (the two port nets among them), took the guides of every other net
aside, and routed the 39 alone on Metal4 and Metal5 for five iterations, as
the global-route stage does. It left no trunk shape below Metal4, including
the port nets, but 24 router violations against the signal wires already
on Metal4 and Metal5 (spacing and shorts), which a repair route would have
to clear without moving the trunks back down. That repair route, or
holding the trunk wires through the full route, is the next attempt; it
was not run.

Third attempt: trunk wires held through the signal route
--------------------------------------------------------

Cause, from closure-1 and its probe: the detailed router rips up and
reroutes any net beside a violation, trunk nets included, and once ripped
up a trunk net is routed like any other net, on Metal2 and Metal3 where
cheaper. The router never rips up a net whose wire is of type FIXED
(TritonRoute reads the path type of the first path; with a fixed net in the
design, its rip-up-all iterations become incremental). The routing stage
therefore encodes each trunk wire that the global-route stage routed with
the path type FIXED before the full route, keeps it so through the antenna
rounds, and sets it back to ROUTED before the database is written; the ECO
does the same around its route (``hold_trunk_wires`` in
``flow/common.tcl``). The wire is encoded again with the same opcodes and
data, and the script stops if the stream read back differs from the old
one anywhere but in the type bits of its path opcodes. Nets that the trunk
pass left in a violation and nets that get an antenna diode stay with the
router.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - run
     - shapes
     - notes
   * - closure-2a (complete run at 3fca86f, new RTL), ``6_3_route.odb``
       after the full route, before the antenna rounds
     - 18
     - 1,896 trunk nets held, 0 left to the router (the trunk pass ended
       with 0 violations on this RTL); the full route converged as before
       (21,871 violations after the first iteration, 0 after the fifth,
       40.5 minutes); the 18 shapes are all on the two clock port nets,
       which this commit still left to the router; the run then stopped in
       the first antenna round with ANT-0016, because the held nets also
       carried the net flag FIXED, for which the antenna checker builds a
       wire from the guides (fixed in 49cd884: only the paths change)
   * - the same ``6_3_route.odb``, antenna check and one repair round by a
       scratch script with the net flags set back
     - not counted
     - 45 antenna nets, 72 diodes, none on a held trunk net
   * - closure-2 (complete run at ebcb274, port nets in the trunk pass
       and held too), ``6_3_route.odb`` after the full route
     - 0
     - 1,898 trunk nets held, the trunk pass ended with 0 violations;
       the full route converged to 0 violations in five iterations;
       ``scripts/check_rules.py`` passes every item on this database.
       The three antenna rounds then ended with 0 antenna nets, but the
       stage stopped when it set the held wires back to ROUTED, because
       one held net no longer had a wire (``invalid command name NULL``
       in ``route.tcl``); which net and which step removed it was not
       found, since the stage wrote no database after the rounds. From
       50ecd01 the flow drops such a net from the held set after each
       repair and before each route, so that the router routes it anew
   * - closure-3 (complete run at 7b529e5), antenna rounds
     - stopped
     - 1,856 trunk nets held; ``repair_antennas`` removed the wires of 8
       held trunk nets (62 antenna nets, 96 diodes) and the routes of the
       antenna rounds left those 8 unrouted, so the stage stopped
       (``runs/closure3.rst``)
   * - the stopped database of closure-3, routed again in a new session
       with the other trunk nets held (scratch script)
     - 36
     - the 8 nets routed, 0 violations; every shape on those 8 nets, none
       on the 1,848 held nets

Status of the third attempt: holding the trunk wires removes every shape
that the full route made (closure-2: 0), and what is left comes from the
antenna repair, which takes some trunk wires away and leaves them to the
ordinary route on Metal2 to Metal5. Routing those nets in a trunk pass of
their own, or repairing them with diodes only (``repair_antennas
-diode_only``, which leaves the wires in place), is the next step; neither
has run in a complete run. A probe on closure-3's ``6_3_route.odb`` (the
block after the full route, held wires in place) ran one round of
``repair_antennas -diode_only``: 62 antenna nets, 96 diodes, and no held
trunk wire removed and no held trunk net given a diode. Whether the
trunk nets' antenna ratios are then met was not checked, since no route
followed.


A second probe (same database, scratch script, 8 threads) then repeated the
routing stage's first antenna round with ``-diode_only``: 62 antenna nets
before, 96 diodes, the cells locked around the diodes' legalization,
``detailed_route`` with the 1,856 trunk wires held. No held wire was
removed, the route ended with 0 violations (1,016 after the first
iteration), and 3 antenna nets were left, all signal nets (``_02721_``,
``_05410_``, ``net13969``, Metal4 cumulative ratios up to 237 against 200),
which the stage's further rounds address. The checker reported no
violation on two of the 8 nets whose wires the default repair had taken
(``clknet_leaf_23_core_clk``, ``clknet_leaf_40_core_clk``, checked one by
one with ``check_antennas -net``); why the default repair took them was
not traced further (its ratio margin of 20% is one possible reason, not
confirmed). From b3a6248 the routing and ECO stages repair antennas with
diodes only. Closure-4 is the first complete run with it.

In closure-4 and closure-5
--------------------------

Closure-4 (b3a6248) ran the diode-only repair inside the routing session
and lost the same 8 held wires as closure-3, although the probe in a new
session had lost none; it was stopped. No cell and no pin of those nets
had changed, so from 3cc63c1 the flow writes such a wire back from the
held copy (``release_changed_trunks``, ``runs/closure5.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - run
     - shapes
     - notes
   * - closure-5 (complete run at 3cc63c1), ``6_final.odb`` after the
       antenna rounds
     - 0
     - 1,856 trunk nets held; 8 wires written back after the first round;
       0 router violations and 0 antenna nets after two rounds
   * - closure-5, ``7_eco.odb``, the final database (the run's own
       ``scripts/check_rules.py``)
     - 0
     - the ECO routed 110 nets again with the trunk wires held; every item
       of the rule check passes

The third attempt clears the rule: pass-2 left 12,315 trunk shapes below
Metal4, closure-1 406, closure-5 none. The close-up ``trunk_pins_final.png``
shows the slice clock gate of lane 0, entry 9, slice 2 (one of the 8 nets
written back) in closure-5's final database, with only the clock wires
drawn and the reserved Metal4 tracks as dim vertical bands every 1.92 um;
the trunk wires (bright Metal4, pink Metal5) run between them.
