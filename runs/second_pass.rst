Second pass: complete sign-off run
==================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` was run on a clean checkout
of commit 4f6b8a4, brought to 72316ce before its sign-off stage began. The
two commits differ only in the sign-off configuration, which leaves the
kit's extra DRC rules out (below). The run rebuilt every result from
synthesis to GDS and the hand-off views, ran every check of the sign-off
command, then the project's own checks. It started at 06:05 and ended at
08:05 UTC, of which the routing stage took 60 minutes and sign-off 34.

The RTL is that of commit c326d42. It differs from the frozen RTL (406f56f)
by the changes that the second review of the plan and the routed reports of
the first pass called for: the COMMIT register, zero states after a core
reset, the edge-asserted core reset, the SRAM read registers without a load
enable, and a second frame end held in ``centroid`` (see the design review).

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 42

   * - stage
     - WNS (ns)
     - TNS (ns)
     - minutes
     - notes
   * - synthesis
     -
     -
     - 1.1
     - 59,514 standard cells, 10,391 flip-flops, 10 macros
   * - placement with scan
     -
     -
     - 4.8
     - 52.0% of the core L at synthesis; 8 chains of 1,472 or 1,473
       ``core_clk`` flops and one of 82 ``ring_clk`` flops
   * - clock tree
     - -0.084
     - -0.084
     - 5.5
     -
   * - global route
     - -0.053
     - -0.053
     - 5.5
     - no overflow; 13 pins over the fanout limit of 8 in the flow's
       report, which counts antenna diodes as fanout; sign-off, which counts
       them as capacitance, found none on the routed block
   * - detailed route
     - +0.219
     - 0
     - 59.8
     - 0 router violations; 32 antenna nets after the first routing, 1 after
       one repair round; the flow's extraction read back at both corners
   * - GDS, views
     -
     -
     - 4
     - LEF with the L outline, Liberty and SPEF for each corner in its own
       session

Sign-off
--------

Sign-off's verdict was FAIL, for one reason that was the pending list's: the
row for the electrical check had nothing left to fail under it (slew,
capacitance and fanout all passed), and sign-off fails a stale row. The row
is now removed. Two checks are open::

    OPEN  antenna      0 of 1 items passed, 192 s
    OPEN  slack        38 of 39 items passed, 392 s
    SIGNOFF FAIL pewee_wfr (not signed off): 25 passed; failed: electrical;
      open: antenna, slack; not applicable: lock, frozen, rebuilt, levels,
      faults, record

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - check
     - result
     - figures and notes
   * - slack
     - open
     - setup func slow -0.373 ns on 1 of 22,006 endpoints
       (``u_lane_gen[1].u_lane.walk_slot[3]`` to ``walk_sum[22]``); shift
       slow +0.505 ns; typical and fast met; hold +0.005 ns worst (func and
       shift fast)
   * - antenna
     - open
     - 1 net, ``net13915`` on Metal3 at ``_87019_/A1``, ratio 326 against 200
   * - electrical
     - pass
     - (the verdict's FAIL came from the stale pending row)
   * - routing, drc, lvs
     - pass
     - 0 router violations, no short or open; 590 KLayout rules with no
       marker; LVS compared 259,463 instances, 84,344 nets and 137 ports
   * - power, ir
     - pass
     - 68.5 mW at typical on ``test=workload`` (clock 33.5 mW, leakage
       0.02 mW); static drop 0.23% on VDD and 0.25% on VSS with the chip's
       TopMetal2 crossings as sources (375 and 335 points)
   * - clocks
     - pass
     - ``core_clk`` latency 2.18 ns and skew 0.54 ns at the slow corner,
       clock slew 120 ps, port skew 0.16 ns
   * - function and logic
     - pass
     - bench 16 items, coverage 99.4% of lines and 98.6% of branches,
       mutants 30 of 30 and 20 of 20, gatesim, size, structure, crossings,
       equiv, rtl
   * - lock
     - not applicable in the clean checkout
     - run on its own in the working tree (``--only lock``): pass

The setup miss is the lane's walk read mux. ``walk_slot`` selects one of 28
entries of 36 bits, and repair buffered its fanout with chains of
``sg13g2_buf_1`` cells driving 100 to 190 fF each, 0.8 to 1.2 ns a stage.
The flow's own timing after routing gave this path +0.2 ns; sign-off scales
the slow corner's capacitance by 1.12 and reads it 0.6 ns worse. The fix is
an ECO that resizes those buffers on the routed database, or a copy of
``walk_slot`` for each group of entries in the RTL.

The antenna net is what one repair round after detailed routing left. The
flow now repeats the round up to three times (commit d2994c7, after this
run).

DRC ran the kit's main rule decks. The extra decks were left out, as the
release bar leaves them out above 10,000 cells: on the first pass's routed
block one of them ran 105 minutes without finishing. Density was not checked.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - script
     - result
     - figures
   * - ``scripts/clock_skew.tcl``
     - pass
     - skew 0.528 ns (limit 0.6), insertion 2.340 ns (limit 3.0) over
       10,309 register and 11 SRAM clock pins
   * - ``scripts/check_rules.py``
     - fail
     - 12,315 trunk shapes below Metal4 away from their pins; padding on
       28,543 cells and the reserved Metal4 bands pass
   * - ``scripts/scan_shift.py``
     - fail
     - 4 bits of chain 3 late by one edge (``chain 3 bit 30 got 0, expected
       1 after 1503 edges``)
   * - ``scripts/check_macro_resets.py``
     - pass
     - 9,926 ``core_clk`` flops in the macros' fan-in: 9,062 without reset,
       864 on the edge-asserted reset, none asynchronous
   * - ``scripts/four_state.sh``
     - pass
     - RTL and routed netlist, 5,008 ``core_clk`` cycles each, no unknown
       or non-zero output after any reset
   * - ``scripts/check_floorplan.py``
     - pass
     - outline, 52.0% utilization of the L at synthesis, macros, pins,
       layers, 8 chains

The trunk jogs come from the reserved Metal4 tracks. With double spacing,
only the middle track of the three between two reserved tracks is open to a
trunk net, and each pin reaches it by a Metal2 or Metal3 jog of 1 to 3 um.
Routing the trunk nets alone, or moving 2,186 trunk cells under open tracks,
left over 11,000 such shapes, so neither congestion nor pin position is the
cause. The rule or the trunk's track assignment needs a decision.

The scan flush failed from a race in the harness. The kit's functional
models switch a flop's output in zero time, so a flop whose clock passes more
tree buffers samples its neighbour's new value. The harness now gives every
flop output 0.1 ns in a run-time copy of the models (commit d20a53d). On this
run's netlist it then passes, 8 chains with 0 mismatches, and with one
flop's scan enable tied low it still fails, with 33 mismatches. It has not
yet run inside a complete ``make signoff``.

Closure ECO
-----------

``flow/eco.tcl`` was then run on a copy of this run's routed database, with
sign-off's extracted parasitics of it. Repair resized two cells up on the
walk read path, the ten nets of those cells were routed again, and a
further antenna round added two diodes. It took 42 minutes on 8 threads,
with 0 router violations and 0 antenna violations at the end. The flow's
timing before the ECO, on sign-off's parasitics, was -0.494 ns on the same
endpoint.

Sign-off was run on the result with ``--only`` (a copy of the configuration
pointing at the ECO database and its GDS), so it is not a complete run:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - check
     - result
     - figures
   * - slack
     - pass
     - 39 of 39 items; setup func slow +0.541 ns, shift slow +0.511 ns;
       hold +0.006 ns worst (func and shift, fast)
   * - antenna, electrical
     - pass
     - no net over the ratio; slew, capacitance and fanout met
   * - routing, placement, parasitics, corners, clocks
     - pass
     -
   * - equiv, structure
     - pass
     - the ECO netlist against the synthesized one
   * - drc, lvs
     - pass
     - main decks with no marker; LVS clean

The own checks on the ECO database: clock skew 0.528 ns and insertion
2.338 ns (pass), scan flush with the fixed harness (pass, 0 mismatches),
macro-reset check (pass), rule check (fail, the same 12,315 trunk shapes).
The ECO is a make target (``make eco``) but is not yet part of ``make
signoff``, and no complete sign-off run has read its result.
