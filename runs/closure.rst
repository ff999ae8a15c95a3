Closure run (closure-1)
=======================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean checkout of
4e7e2b6 from 12:04:57 to 14:54:20 (2 hours 49 minutes) UTC. It rebuilt synthesis, placement with
scan, the clock tree, global route with the clock trunks routed first,
detailed route with the antenna rounds, the closure ECO, the GDS and the
hand-off views, ran every sign-off check on the ECO's database
(``7_eco``), and then the own scripts. No step read a database or report of
an earlier run. Stage times on 8 threads: synthesis 1.1 minutes, placement
3.7, clock tree 4.5, global route 12.7, detailed route with two antenna
rounds 67.6, ECO 30.8, views 10, sign-off 37, own scripts 10. Its verdict::

    FAIL  antenna      1 of 2 items passed, 201 s
            fail pending/*: nothing fails under the pending row pewee_wfr:antenna: remove the row
    FAIL  slack        39 of 40 items passed, 376 s
            fail pending/*: nothing fails under the pending row pewee_wfr:slack: remove the row
    SIGNOFF FAIL pewee_wfr (not signed off): 26 passed; failed: antenna, slack;
      not applicable: lock, frozen, rebuilt, levels, faults, record

Every check passed on the design. The two failures are the pending rows for
slack and antenna, which the run's commit still carried and which nothing
failed under any more. The rows were removed (commit 187695c, which changes
only ``signoff/pending``), and ``signoff run --record`` was repeated on the
same build folder from a checkout of that commit:

::

    PASS  antenna      1 of 1 items passed, 176 s
    PASS  slack        39 of 39 items passed, 368 s
    SIGNOFF PASS pewee_wfr: 28 passed; not applicable: lock, frozen, rebuilt,
      levels, faults, record

Its figures are in ``runs/signoff.csv`` (written by ``--record``). Every
figure below is the same in both sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - class
     - pass-2
     - closure-1
   * - flow minus sign-off, worst setup
     - +0.592 ns (flow optimistic)
     - -0.051 ns (flow pessimistic)
   * - setup, sign-off, worst
     - -0.373 ns (walk read mux)
     - +0.748 ns; walk read mux +2.954 ns
   * - hold, sign-off, worst
     - +0.005 ns
     - +0.080 ns
   * - antenna nets, sign-off
     - 1
     - 0
   * - trunk shapes below Metal4
     - 12,315
     - 406 on 39 of 1,864 trunk nets
   * - scan flush
     - fail (harness race)
     - pass, 8 chains, 0 mismatches
   * - ECO inside ``make signoff``
     - no (run with ``--only`` after it)
     - yes; sign-off once, on ``7_eco``
   * - sign-off verdict
     - FAIL (a stale pending row)
     - FAIL (two stale pending rows); SIGNOFF PASS from sign-off repeated at 187695c on the same build

Flow and sign-off timing
------------------------

Pass-2's flow read +0.219 ns after routing where sign-off read -0.373 ns on
the same database, because sign-off scales the extracted capacitance by
1.12 at the slow corner and 0.88 at the fast one and the flow did not.
Every stage now estimates and extracts with that scaling
(``runs/correlation.rst``, which compares the worst 100 endpoints of each
check on closure-0's routed block: the flow reads 0.05 to 0.17 ns worse in
setup and 0.02 to 0.04 ns worse in hold). The ECO stage reads the routing
stage's scaled SPEF files, so ``make signoff`` runs sign-off once, at the
end.

On closure-1's final database the ECO stage's last report and sign-off
read:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - flow (``7_eco``)
     - sign-off
     - flow minus sign-off
   * - setup, slow, worst
     - +0.697 ns
     - +0.748 ns (func)
     - -0.051 ns
   * - hold, fast, worst
     - +0.050 ns
     - +0.080 ns (func and shift)
     - -0.030 ns

The flow times both modes in one session with the scan enable free, so its
worst setup endpoint need not be sign-off's; both figures are the worst over
all endpoints.

Setup on the lane walk read mux
-------------------------------

Pass-2's one setup miss (-0.373 ns, func slow) ran from ``walk_slot[3]``
through five fanout buffers, three of them ``sg13g2_buf_1`` driving 100 to
175 fF, into the 28:1 mux of ``walk_sum[22]``. Each count bit selected all
36 bits of all 28 entries. Two fixes were weighed at placement, on the same
synthesized netlist with the select copies:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - WNS (ns)
     - TNS (ns)
     - area (mm2)
   * - place-5a, flow as it stands
     - -0.130
     - -0.959
     - 2.76
   * - place-5b, ``repair_design -buffer_gain 4.0``
     - -0.118
     - -0.761
     - 2.85

Gain buffering built trees on 14,554 nets for 3% more area, and OpenROAD
marks the option deprecated (``RSZ-0149``). The walk paths no longer
appear among the worst in either run: after place-5a the worst walk
endpoint, ``lane_walk_sum[69]_reg``, has +2.83 ns. The fix at the cause is
therefore the RTL change (commit f011f3c): each six-bit slice of the read
mux has its own copy of the slot count, which cuts each select's fanout by
six. Bench (16 items), coverage and mutants (30 of 30, 20 of 20) passed on
the changed RTL before the run; equivalence and the gate-level runs are in
this run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off figure
     - pass-2
     - closure-1
   * - setup, func slow, worst
     - -0.373 ns (``walk_sum[22]``)
     - +0.748 ns (a bank read register, ``rdata[27]``)
   * - setup, worst walk read endpoint
     - -0.373 ns
     - +2.954 ns (``lane_walk_sum[51]``)
   * - setup, shift slow
     - +0.505 ns
     - +1.412 ns
   * - hold, worst (func and shift, fast)
     - +0.005 ns
     - +0.080 ns
   * - recovery and removal, worst
     - met
     - +1.228 ns (shift slow), +0.380 ns (fast)

The routing stage ended with +0.697 ns of setup and -0.008 ns of hold in
the flow's view. The ECO found no setup path under its 0.1 ns margin and
added 73 hold buffers for its 0.05 ns hold margin, which left +0.050 ns in
the flow and +0.080 ns at sign-off. The setup margin of 0.75 ns and the hold
margin of 0.08 ns both survived the ECO's reroute.

Antenna
-------

Pass-2 ended with one net over the ratio, which one repair round after
detailed routing had left. The routing stage now repeats the round until
none is left, three rounds at most.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step of closure-1
     - nets over the ratio
     - diodes added
   * - global route, five repair iterations
     - 207, then 0
     - 211
   * - detailed route
     - 63
     -
   * - first round after routing
     - 2
     - 93
   * - second round
     - 0
     - 7
   * - ECO (73 hold buffers, 146 nets routed again)
     - 1, then 0 after one round
     - 8

Sign-off's antenna check on the final database::

    nets: 0 nets break an antenna rule

Clock trunks below Metal4
-------------------------

The cause, the twenty shapes examined and the attempts are in
``runs/trunk_rule.rst``. The detailed router has no layer range for clock
nets and took Metal2 and Metal3 wherever they were cheaper than the one
open Metal4 track in four. The flow now fixes every trunk cell where its
trunk pins lie under open tracks after the clock tree, routes the trunk
nets alone on Metal4 and Metal5 at the end of the global-route stage, puts
both clock pins under open tracks, and splits clock fanout with
``sg13g2_buf_16``, whose pins both reach an open track.

The rule check was run on each of the run's databases along the way, with
the shapes split by net (a short script over the check's own functions):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - database
     - trunk nets with shapes
     - shapes below Metal4
     - note
   * - pass-2, ``6_final``
     - most
     - 12,315
     - before
   * - closure-1, ``6_2_grt`` (trunks routed first)
     - 0
     - 0
     - the two port nets not yet routed
   * - closure-1, ``6_3_route`` (all nets routed)
     - 30
     - 278
     -
   * - closure-1, ``6_final`` (after three antenna rounds)
     - 39
     - 406
     - 147 Metal2, 164 Metal3, 95 vias
   * - closure-1, ``7_eco`` (after the ECO's reroute of 146 nets)
     - 39
     - 406
     - the final database

The trunks leave the global-route stage clean. The full detailed route then
rips up and reroutes some trunk nets while it clears violations around
them, and every antenna round does so again, each time with Metal2 and
Metal3 open to them. The ``ring_clk`` port adds a Metal2 run of 9.4 um from
its pin on the die edge to the core, where its via stack can rise. Three
trunk cells found no open track within 12 sites and keep their jogs.

Scan flush
----------

Pass-2's scan flush failed from a zero-delay race in the harness, fixed in
d20a53d.

In closure-1 it flushed all 8 chains of the final netlist (seven of 1,487
``core_clk`` flops and one of 82 ``ring_clk`` flops) with 0 mismatches::

    scan_shift: done, 8 chains flushed with 52 bits each, 0 mismatches
    CHECK scan_shift PASS

What failed or went unchecked
-----------------------------

- ``scripts/four_state.sh`` failed on the RTL: Icarus could not compile
  the walk read mux of the select copies (``psum[walk_slot][6*s +: 6]``,
  "a reference to a net or variable (`walk_slot') is not allowed in a
  constant expression"), which the sign-off simulator and Yosys accept. On
  the final netlist it passed. After the run the mux was written through a
  36-bit wire of the selected entry, which Icarus compiles; the script then
  passes on the RTL, and bench, coverage and mutants pass again, but no
  complete run has built that RTL (59,771 cells at synthesis against
  59,907).
- The rule check still fails, with 406 trunk shapes below Metal4.
- The kit's extra DRC decks and density were left out (``decks.extra_rules
  = false``), as in pass-2.
- ``lock`` is not applicable in a clean checkout, which has no copy of the
  locked limits beside it; it passes in the working tree.
- No ``[[rebuilt]]`` view was listed, so the committed views were not
  compared with rebuilt ones. The views in ``views/`` were copied from this
  run's build after it ended.
- The closure-1 verdict itself is FAIL, from the stale pending rows; the
  PASS figures come from the repeated sign-off on the same build.
