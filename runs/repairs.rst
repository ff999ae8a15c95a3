Repairs of release 2.1: mailbox resets, STATUS and the tip-tilt state
=====================================================================

Five faults of the RTL of release 2.0's candidate (518fce2, RTL unchanged
since eec224e) were repaired together and the block was laid out once from
synthesis. The rules, the changes and their tests are in
doc/design_review.rst, rows M1 to M5; the behaviour at the ports is in
doc/interface.rst (Register ring, Address map, Order where requests meet,
Resets) and the structure in doc/plan.rst (Clocks and resets). This record
gives what was run and what it showed.

The faults and their causes
---------------------------

- M1, tip-tilt state. ``tip_tilt`` reads a state, requests neither port of
  the state memory for about 18 cycles, and writes the state back, so
  ``state_memory`` granted a ring write in between and the update then
  wrote a value computed from the old word over it. The ring access now
  also waits for ``tip_tilt``'s ``busy``. The integrator walk was read and
  left as it was: its reads and write-backs overlap without a gap.
- M2, STATUS. ``core_config`` cleared the sticky bits when it carried out
  the read, before the node had returned the result, and a ring reset then
  threw the result away. The core now holds the cleared bits until the
  node toggles ``mb_ret_toggle``, one edge after the returned packet's last
  data word has been on ``ring_out_data`` for a whole cycle, and puts them
  back on a ring reset or when it takes another request first.
- M3, core reset flag. The flag sat in a register that the ring reset
  cleared. It now has no reset. While testing the repair, the bench's flag
  monitor found a second way to lose it: a header acknowledged at the edge
  at which the node enters a ring reset cleared the flag, but the reset
  wipes ``ring_out_data`` right after that edge, so the header never left.
  The flag now clears one edge after the acknowledged header (05efa98).
- M4, a ring reset moving the request toggle. The node cleared the request
  toggle at once, and the core learnt of the ring reset through its own
  reset synchronizer (``u_ring_rst_core``), so the two could arrive in
  either order and the core could take the held words again. The core no
  longer has a copy of the ring reset: the node drops ``mb_ring_live`` one
  ``ring_clk`` edge after it enters the reset and clears its toggles one
  edge after that, the core aligns its copies while the flag is low, the
  acknowledge toggle clears only then, and the node counts a change of it
  as a completion only while a request is outstanding.
- M5, the core reset asserted asynchronously in the ring domain fed the
  data and clock-gate enable cones of registers held only by the ring
  reset. The node now takes both resets as values sampled on ``ring_clk``
  edges: ``ring_rst_n`` through ``reset_edge`` and ``core_rst_n`` through
  the new ``reset_catch`` (a first stage that clears at once, so that a
  pulse of three core cycles between two ring edges is caught, and two
  plain stages). The structural check below found the same cause once
  more, in the core: ``walk_done`` sampled ``dm_valid`` and ``dm_last``,
  which ``core_rst_n`` clears at once, while ``walk_done`` clears two edges
  later; it now takes a copy of the last-command condition under the
  core's own reset (26a8966).

Synthesis: 56,995 standard cells and 10,555 flip-flops for the final RTL
(release 2.0's candidate: 57,119 and 10,536).

Tests
-----

Every case was run with ``runbench.sh``-style Verilator builds of the
bench, the same command line as sign-off's, on eec224e's RTL and on the
repaired RTL; sign-off's own ``bench`` then ran on 6736947.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - test (case, generator)
     - eec224e's RTL
     - repaired RTL
   * - tip-tilt state writes, 30 timings each for words 240 and 241
       (``memory_order``, ``build_tip_tilt_write``)
     - FAIL: 12 of 60 writes lost, their last word 12 to 48 cycles before
       ``tt_valid``
     - PASS: 28 used by the update, 32 written after it
   * - STATUS reads abandoned by a ring reset 0 to 24 ring cycles after the
       node takes them, or returned cut short (``reset_ring``,
       ``build_status_return``)
     - FAIL: all 28 trials lost ``CUT`` and ``CLAMPED``
     - PASS
   * - core reset flag across ring resets, and a write header at the first,
       second and third ring edge of a ring reset (``reset_ring``,
       ``build_flag_ring_reset``)
     - FAIL: ``acknowledged header 6e01, flag 0, expected 1``
     - PASS; the header at the second edge fails on 26a8966, before the
       flag fix
   * - the other cases, with the monitor and probes at the new reset timing
     - reset_core, reset_ring and reset_traffic fail on the old timing
     - PASS but ``integrator``, which fails alike on both RTLs (its
       ``CLAMPED`` sweep, tuned for 9.71 ns; tb/pending)

Sign-off's ``bench`` on 6736947: 15 of 16 items, open only
``run/test=integrator``, latency 397 cycles, 100 s for all runs. ``make
function_probe`` (coverage and mutants over the eleven other runs, at 4
threads): lines 99.11%, branches 98.65%, mutants 30 of 30 and 20 of 20 in
control logic caught, no survivor.

The reset crossing check
------------------------

``scripts/check_reset_crossings.py`` elaborates the RTL in Yosys with
``test_mode`` and ``scan_en`` at 0 and checks two rules: no asynchronously
asserted reset reaches the data or enable cone of a register that it does
not hold, except a synchronizer's first stage (M5), and no register read by
the other clock has an asynchronous reset (M4). On eec224e's RTL::

    FAIL reset_crossings: 262 rule 1 and 2 rule 2 violations, 0 undecided

(``ring_out_data``, ``read_return``, ``core_flag`` and the held words'
gate enables sampling ``core_rst_ring_n`` and the registers it clears,
``walk_done`` sampling the mirror outputs, and both toggles). On 8b27de9
it reported ``walk_done`` alone; from 26a8966 on::

    PASS reset_crossings: rules 1 and 2 hold for 11141 flop bits

It was also fed hand-written bad inputs for each rule, an unknown cell and
an underivable clock, and failed on each. It runs in ``make ci`` and
``make signoff``. Its rules are structural: rule 1 flags every register
whose cone holds such a net even where the logic masks it, and neither rule
judges the order in which the node's live flag and toggles reach the core,
which rests on the crossing bound (doc/plan.rst, Clocks and resets).

Measurements for the specification
----------------------------------

The edges of the STATUS table and the waits of Order where requests meet
were read from the RTL and checked by one measurement build of the bench
with a monitor bound into it, not committed, on 8b27de9: CUT at edge 10
after its ``px_sof``, OVERRUN at edge 9 after a dropped row's last pair,
FRAMES at edge 2 after ``dm_last``, CLAMPED at the edge of the command;
longest run of a matrix bank's reads 560 cycles (``frames``), of the state
memory's use 119, of the background map's reads 80 (one-pair lines) and 2
with full lines. The 280-cycle bank wait at LANES = 8 and the state memory's
150 cycles with a tip-tilt update queued behind a walk are derived and were
not seen in a run.

Dev run g9
----------

``make views THREADS=8`` on a clean clone of 51a4799, from synthesis.
(Two earlier starts, on 8b27de9 and 26a8966, were stopped at placement and
at the tree stage when the RTL changed.)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage (flow's estimate or extraction)
     - g9
     - g8 (release 2.0's candidate)
   * - placement
     - -0.560 ns (core reset fan-out to a bank's enable)
     - -0.264 ns (g5)
   * - tree
     - -0.010 ns
     - -0.081 ns
   * - global route
     - -0.238 ns
     - -0.335 ns
   * - routed, and after the closure ECO
     - +0.147 ns (8 endpoints under 0.2 ns, none repaired)
     - +0.216 ns

Sign-off's ``slack`` and ``clocks`` on g9's final database: setup +0.1923
ns (lane 2, bank 0, ``A_DOUT`` into ``rdata[27]_reg``), hold +0.052 ns,
39 and 16 items passed. Stage times: placement 115 s, tree 339 s, global
route 320 s, route 1,839 s, closure ECO 539 s. The chain report gave 7
``core_clk`` chains of 1,495 and 1,496 flip-flops and 89 in the ring chain.

Release run release-13
----------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
89bd355 (g9's views committed), empty build folder, the lock beside it,
00:30 to 01:52 UTC on 24 December 2026::

    SIGNOFF OPEN pewee_wfr (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults, record

``rebuilt`` 11 of 11; ``lock`` 3 of 3, with the note that
``macro-access-power`` is a fault of sign-off not yet on the locked list.
Every stage database equalled g9's (5_place 2e113e72..., 6_1_cts
06bfffe5..., 6_2_grt 08b59691..., 6_final 059f9a81..., 7_eco dd437d86...),
and the GDS equalled g9's without its times of writing (45cf8407...).
Figures: setup +0.1923 ns, shift setup +1.297 ns, hold +0.052 ns; skew
0.448 ns and insertion 2.522 ns over 10,466 register and 11 SRAM clock
pins; power 47.74 mW by sign-off (clock 22.56, sequential 17.77,
combinational 7.34, macros 0.07), and ``scripts/macro_power.py`` gave the
macros' accesses 1.549 mW against sign-off's 0.054 mW for them, so 49.23 mW
with the macros counted; IR drop VDD 0.29%, VSS 0.32%; latency 397 cycles.
Every own script passed, the reset crossing check among them, and
``make placed_proof`` passed (``rtl`` and ``equiv`` on the placed
database).

Extra decks (extra-8)
---------------------

``signoff run signoff/pewee_wfr_extra.toml --only drc -j 3`` on g9's GDS,
equal to release-13's but for its times: PASS, 3 of 3 items, 3,485 s.

Not run
-------

The trial metal-only ECO belongs to release 2.0's database and was not run
on this layout. The density rules, a simulation with wire delays of the
mailbox's orders, and any run at LANES = 8 were not run.
