Repair of release 2.2: the core reset flag in one header
========================================================

One fault of release 2.1's candidate (89bd355) was repaired and the block
was laid out once more from synthesis. The rule, the change and its test
are in doc/design_review.rst, row M6, and the behaviour at the ports in
doc/interface.rst, Register ring. This record gives what was run and what
it showed.

The fault and its cause
-----------------------

M6. After a core reset, a write header for the node at a ring edge k,
acknowledged, then a second write header at edge k+1 that cuts the first
packet: both headers left acknowledged with bit 12 set. ``ring_node``
clears ``core_flag`` one edge after the acknowledged header
(``flag_sent``), so that a header wiped by a ring reset does not lose the
flag (M3), while bit 12 came from ``core_flag`` itself; a header
acknowledged in the next cycle read the flag before it cleared. Bit 12 is
now ``core_flag & ~flag_sent`` (1d3f300). ``flag_sent`` is cleared with
the node by a ring reset, so a flag whose header never leaves is still
kept. Only write headers and returned reads are acknowledged, and both take
bit 12 from the same expression.

Synthesis: 56,999 standard cells and 10,555 flip-flops (release 2.1's
candidate: 56,995 and 10,555).

Test
----

A new script operation of the bench, ``OP_CUT_FLAG`` (0x29), sends write
headers for the node at consecutive ring edges, each cutting the packet
before it, the last followed by its address and data, and checks that each
header leaves acknowledged and that only the first carries the flag. The
generator adds part ``flag_cut`` at the end of run ``reset_ring``: two and
three headers after a core reset of four ``core_clk`` edges, and two with
the flag already sent. Both were run with a Verilator build of the bench
on sign-off's command line:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - 89bd355's RTL
     - 1d3f300's RTL
   * - part ``flag_cut`` alone (``gen_cases.py --parts``)
     - FAIL: ``header 2 of 2 at consecutive edges left with core reset
       flag 1, expected 0``, and the bench's ring monitor: ``acknowledged
       header 7001: core reset flag 1, expected 0``
     - PASS
   * - ``reset_ring``
     - FAIL, the same two messages
     - PASS
   * - all twelve runs
     - --
     - 11 PASS; ``integrator`` fails as before (tb/pending)

``make function_probe`` on 1d3f300 (coverage and mutants over the eleven
other runs, 6 threads): lines 99.11%, branches 98.65%, mutants 30 of 30 and
20 of 20 in control logic caught, no survivor. ``scripts/check_reset_crossings.py``
on 1d3f300: PASS, rules 1 and 2 hold for 11141 flop bits.

Dev run g10
-----------

``make views THREADS=8`` on a clean clone of 1d3f300, from synthesis:
56,999 cells; placement -0.662 ns, tree -0.012 ns, global route -0.203 ns
(flow's estimates; g9: -0.560, -0.010, -0.238). The routing stage then
stopped after 1,853 s with 0 router violations and two open nets::

    [ERROR FLW-0040] 0 router violations, see build/pewee_wfr/reports/6_3_route_drc.rpt

Its first antenna check found 59 nets over the rule. The repair gave two
clock trunk nets, ``clknet_7_2_0_core_clk_regs`` and ``net18522``, a diode
each and took their wires away; ``release_changed_trunks`` released them,
since their pins had changed, but the router, in the session that had
held their wires as FIXED, never routed them again, while it routed the
other repaired nets again. g9's log was not kept; it routed with no open
net.

Mends tried on the stopped database, each as a separate session on a copy
of its database (``6_3_route_violations.odb``):

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - trial
     - result
   * - route the open nets in a new session with the signal layers
       (657f737, 4e83985, withdrawn)
     - 0 violations, but 63 shapes of the two nets on Metal2 and Metal3
       away from their pins: ``scripts/check_rules.py`` fails
       ``clock/trunk_layers``
   * - the same on Metal4 and Metal5 alone, the other nets' guides set
       aside, as the trunk pass of the global-route stage does
     - 1 violation left after 10 iterations: Metal4 spacing against a
       reserved track at ``net18522``'s new diode, whose pin stood 0.25 um
       from the track's centre (the two diodes of the other net stood
       0.73 um from one and were reached cleanly)
   * - the same, the diode moved first to a free place 0.6 um or more from
       a reserved track's centre
     - 0 violations, but one net over the antenna rule (cumulative ratio
       200.86 against 200); two more rounds of diodes left 14 neighbouring
       signal nets open, ripped up by the router and without guides

The mend kept (1c21b0f) does the same work one stage earlier: the
global-route stage's trunk pass, where the trunk nets are the only nets with
wires, now checks their antennas, inserts diodes, moves each diode on a
trunk net clear of the reserved tracks and routes the changed nets again,
three rounds at most. On g10's tree-stage database it found the same two
trunk nets over the rule and added four diodes in three rounds (three
moved by 7.2 to 8.6 um), leaving 0 nets over the rule and 0 trunk-pass
violations; the stage took about 13 minutes against 6. g10 went on from
that global-route database, the output of 1c21b0f's ``flow/grt.tcl`` on
g10's tree-stage database, copied into g10's build folder with its
reports, and the routing stage ran again from it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage (flow's estimate or extraction)
     - g10
     - g9 (release 2.1's candidate)
   * - placement
     - -0.662 ns
     - -0.560 ns
   * - tree
     - -0.012 ns
     - -0.010 ns
   * - global route
     - -0.203 ns
     - -0.238 ns
   * - routed
     - +0.029 ns, hold +0.025 ns
     - +0.147 ns
   * - after the closure ECO (one cell resized, 20 hold buffers, 43 nets
       routed again)
     - +0.265 ns
     - +0.147 ns (none repaired)

Sign-off's ``slack`` and ``clocks`` on g10's final database: setup +0.3064
ns (lane 0, bank 0, ``A_DOUT[28]`` into ``rdata[28]_reg``), hold +0.068
ns (a scan path in lane 1's entries, fast corner), 39 and 16 items passed.
Stage times: tree 351 s, global route with the new trunk antenna rounds
about 13 minutes (the copy's run, 05:31 to 05:44 UTC), route 2,125 s,
closure ECO 618 s. Pin order and spare list are unchanged.

Release run release-14
----------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
cd498b9 (g10's views committed), empty build folder, the lock beside it,
06:40 to 08:15 UTC on 24 December 2026 (95 minutes)::

    SIGNOFF FAIL pewee_wfr (not signed off): 25 passed; failed: crossings; open: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults, record

``crossings`` failed on one item::

    fail reset/core_rst_n: core_rst_n to u_core_rst_ring.caught_n_reg: stage 1 of 2 (u_core_rst_ring.caught_n_reg) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[7], u_core_rst_ring.stage2_reg

The ring chain (chain 7) ended on ``reset_catch``'s first stage. The
stitch in ``flow/scan.tcl`` keeps a synchronizer's or ``reset_edge``'s
first stage, matched by the name ``stage1``, off a chain's end, but did not
know ``caught_n``; in g9's placement the chain happened to end elsewhere.
The project's floorplan check (``scripts/check_floorplan.py``, in ``make
ci`` and ``make signoff``) failed on the same end (``scan/chains``), and
so did ``make ci`` on a clean clone of cd498b9 (rc 2, 275 s). a73d430
adds ``caught_n`` to the stitch's match.

Everything else ran as in release-13. ``rebuilt`` 11 of 11 (g10's views
written again equal), and every stage database equalled g10's (1_synth.v
365621bc..., 5_place a7bcaf63..., 6_1_cts 4bced03d..., 6_2_grt 29b83f38...,
6_3_route a39a2495..., 6_final 5f8b31ca..., 7_eco 00bee884...), the
global-route database included, which g10 had taken as a copy of the
separate run of 1c21b0f's stage; the GDS equalled g10's
(``scripts/gds_hash.py`` c8ffd216...). ``lock``, ``rtl``, ``equiv``,
timing, DRC, LVS, antenna, IR drop and the goals passed; ``bench`` 15 of
16 items, open only ``run/test=integrator`` (latency 397 cycles). Figures:
setup +0.3064 ns (lane 0, bank 0, ``A_DOUT[28]`` into ``rdata[28]_reg``),
hold +0.068 ns; skew 0.449 ns and insertion 2.524 ns over 10,466 register
and 11 SRAM clock pins; power 48.32 mW by sign-off, and
``scripts/macro_power.py`` gave the macros' accesses 1.549 mW against
sign-off's 0.054 mW for them (+1.496 mW), so 49.81 mW with the macros
counted, under the bar of 51.45 mW; IR drop VDD 0.32%, VSS 0.50%; 56,989
cells at synthesis by sign-off's count. The own checks passed (clock skew,
rule check with every trunk wire on Metal4 and Metal5, scan flush, macro
resets, spares, four-state on RTL and netlist, reset crossings, ``make
placed_proof``) but the floorplan check above. The run's ``--record`` was
not committed: ``runs/signoff.csv`` stays release-13's.

Dev run g11
-----------

``make views THREADS=8`` on a clean clone of a73d430, from 08:00 UTC. Its
trunk pass ended with one trunk net over the antenna rule after its three
rounds: ``net18522``, at a cumulative ratio of 200.86 against 200 on Metal4
at ``clock_split_118473/A`` (an ``sg13g2_buf_4``; the report lists the
net's other pins too, within the rule), each round having added one diode
and moved it by 5.3 to 6.7 um. Its routing stage's antenna rounds then gave
the net a fourth diode and released it (``trunk wire released: net18522``);
the end of the session stopped the stage before the router finished, so
whether it would have stopped on an open net was not seen. Nothing of g11
is committed.

Why the trunk diodes did not count
----------------------------------

Read on g11's global-route database (``check_antennas -verbose -net
net18522`` and the net's wire): the pin's Metal4 wire runs along its open
track (x = 2393.28 um) from 1203.72 to 1517.88 um, 314 um, which alone
gives the ratio of 199.93. The three diodes stood on Metal4 tracks next to
reserved ones, which a trunk does not use, and the trunk pass, whose lowest
layer is Metal4, reached each of them through Metal5: the check counts them
on Metal5 only (required ratio 234,012 there) and not on Metal4. Moving a
diode only clear of the reserved tracks therefore never mends a Metal4
violation.

b4b1486 reads each trunk net's vertical Metal4 pieces before the repair
(which removes the wire of a net it gives a diode) and places each new
diode under the protected pin's open track, in the free place nearest the
pin along that pin's Metal4 wire, so that its via stack lands on the wire;
the protected pin is the net's input pin nearest to where the repair put
the diode. No Via1 landing fits inside the diode's pin on the track grid,
so the position is where a Via1 cut fits, as the router had used for
g11's diodes. Run on g11's global-route database (one more round of the
pass, other nets' guides set aside): the new diode went 9 rows below the
pin, and the round left 0 antenna nets and 0 router violations.

Dev run g12
-----------

``make views THREADS=8`` on a clean clone of b4b1486 with g11's stages
through the clock tree copied in (their inputs are unchanged), from 09:21
UTC. The trunk pass gave two trunk nets a diode each under the protected
pin's open track (``net18522``'s 9 rows below ``clock_split_118473``) and
left 0 trunk nets over the rule after one round; the routing stage's
antenna rounds released no trunk net (0 antenna nets at its end). Flow
slack: global route -0.217 ns, routed +0.178 ns, after the closure ECO
(one cell resized, 21 hold buffers, 45 nets routed again) +0.257 ns. The
floorplan check and the rule check passed on the final database. Views
committed in ac701fb.

Release run release-15
----------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
ac701fb, empty build folder, the lock beside it, 10:34 to 12:04 UTC on 24
December 2026::

    SIGNOFF FAIL pewee_wfr (not signed off): 26 passed; failed: gatesim; open: bench, coverage, mutants; not applicable: frozen, levels, faults, record

``rebuilt`` passed 11 of 11, and the floorplan check passed (chain 7 of 89
flops on ``ring_clk``). ``gatesim`` passed 11 of 24 items: on the final
netlist every run but the integrator case failed from its seed2 start
(random initial state) at the first ring edge, with ``ring output 0/a361
while the node is in reset``; on the synthesis netlist only the integrator
case failed, as on the RTL. The run ended at 12:04 and its result was read
only at 14:23, too late to look into it in that session; the cause, a fault
of the bench and not of the layout, is in the next section. The run's other
figures were not read and its ``--record`` was not committed:
``runs/signoff.csv`` stays release-13's.

The ring outputs after power-on
-------------------------------

Read from release-15's logs and netlists and from ``ring_node`` on 24
December 2026. The failing
runs stop at 47 ns, at the first falling ``ring_clk`` edge of the bench,
after one rising edge (27.3 ns) with ``ring_rst_n`` low since power-on.
The node takes ``ring_rst_n`` through the two registers of ``reset_edge``
and enters the ring reset at the second or third edge after the fall
(doc/interface.rst, Resets). From a random start both registers may be 1,
so at that first edge the node is not yet in reset: ``ring_out_data``
takes the outgoing word that the node's random state selects (with
``ring_in_data`` at 0, a returned read's word when ``read_return`` and
``word`` start non-zero), and the reset clears it only at the second edge.
The bench expected 0 from the first edge, judging the output before the
reset had acted. No logic can tell a power-up state from a running node
whose reset port has just fallen, and the Resets section requires the node
to keep passing words for that edge after a fall.

Probe: test=ring from the random starts of seeds 4 to 19
(``+verilator+rand+reset+2``) on release-15's two gate-level benches as
built by sign-off. The final netlist passed all 16; the synthesis netlist
failed from seed 12 (``ring output 0/508e while the node is in reset``, at
the same edge). Which start fails depends on how the simulator spreads the
random values over the netlist's registers, so it moves with any change of
the netlist. Release-14's final netlist and earlier ones passed the four
starts that sign-off runs; from this probe, that was chance and not a
difference of design.

The bench (75c3072) now judges the ring outputs in reset from the second
``ring_clk`` edge with ``ring_rst_n`` low after power-on (at once in test
mode), and the Resets section states what power-up gives. Checks of the
change, on release-15's flattened netlists compiled again with the changed
bench: test=ring from the random starts of seeds 1 to 24 passed on both
netlists, among them the two that had failed (final seed 2, synthesis seed
12). A scratch copy of ``ring_node`` that loads 0x0001 into
``ring_out_data`` in reset fails the changed check on the RTL at
ring_cycle 2 (``ring output 0/0001 while the node is in reset``).

Function probe with the corrected bench
---------------------------------------

``make function_probe THREADS=4`` on a clean clone of 75c3072, 15:38 to
15:48 UTC: coverage 99.11% of lines and 98.65% of branches, mutants 30 of
30 and 20 of 20 in control logic caught, as with the bench before the
change.

Release run release-16
----------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
75c3072, empty build folder, the lock beside it, 15:38 to 17:19 UTC on 24
December 2026::

    SIGNOFF OPEN pewee_wfr (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults, record

``rebuilt`` 11 of 11; ``gatesim`` 22 of 24, open only the integrator case
on both netlists (the other eleven runs pass from seed1, seed2, seed3 and
all ones on each); ``bench`` 15 of 16 and coverage and mutants open on the
same case. Every stage database from placement to the ECO equalled g12's
(byte for byte), and the GDS equalled g12's but for the times of writing
(``scripts/gds_hash.py`` 630459bf...). Figures: setup +0.3019 ns (lane 0,
bank 0, ``A_DOUT[28]`` into ``rdata[28]_reg``), shift setup +1.287 ns, hold
+0.067 ns (fast corner, a scan input in lane 3); skew 0.513 ns and insertion
2.589 ns over 10,466 register and 11 SRAM clock pins; power 48.38 mW by
sign-off, and ``scripts/macro_power.py`` on the run's activity gave the
macros' accesses 1.549 mW against sign-off's 0.054 mW for them (+1.496 mW),
so 49.88 mW with the macros counted, under the bar of 51.45 mW; IR drop VDD
0.33%, VSS 0.51%; 56,989 cells at synthesis by sign-off's count; latency
397 cycles. Every own check passed: clock skew, the rule check, scan flush
(8 chains, 0 mismatches), macro resets, spares, four-state on RTL and
netlist, reset crossings, the floorplan check and ``make placed_proof``.
The run's ``--record`` is committed in ``runs/signoff.csv``.

Extra decks (extra-10)
----------------------

``signoff run signoff/pewee_wfr_extra.toml --only drc -j 3`` on g12's GDS
(7_eco.gds dc492d96...), 10:34 to 11:35 UTC: PASS, 3 of 3 items, 3,599 s
(density not checked).

Extra decks (extra-9)
---------------------

``signoff run signoff/pewee_wfr_extra.toml --only drc -j 3`` on g10's GDS,
06:40 to 07:45 UTC: PASS, 3 of 3 items, 3,882 s (density not checked).

Not run
-------

The trial metal-only ECO belongs to release 2.0's
database (518fce2) and was not run on this layout. The density rules, a
simulation with wire delays of the mailbox's orders, and any run at
LANES = 8 were not run.
