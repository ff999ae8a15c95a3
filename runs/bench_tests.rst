Testbench parts for resets: test-mode core resets and the mailbox ring reset
============================================================================

Sign-off's mutant draw on the RTL left two survivors, which remove the
reset of ``u_centroid.stat_overflow`` (``rtl/centroid.sv``:457, mutant 29)
and of ``u_front_end.sum_valid`` (``rtl/front_end.sv``:468, mutant 108).
Two testbench parts were added. ``test_mode_resets`` kills both mutants
with core resets shorter than one ``core_clk`` cycle in test mode.
``mailbox_reset`` places a ring reset at each ``core_clk`` edge of a
write's way through the mailbox and checks the outcome that *Pewee-WFR
interface*, Resets, defines. The RTL and the model are unchanged.

Sign-off allows twelve bench runs and ``design.json`` already lists twelve,
so the parts have no ``+test=`` entry of their own. ``tests/gen_cases.py``
appends ``test_mode_resets`` to the case of ``test=reset_core`` and
``mailbox_reset`` to that of ``test=reset_ring`` (``ADDED_PARTS``). The
existing operations, camera words and expected words of both cases are
unchanged and come first, and the other ten cases are byte-identical.
``gen_cases.py --parts FOLDER`` writes each part as a case of its own,
which runs with ``+test=test_mode_resets`` or ``+test=mailbox_reset`` from
a folder whose ``tests/cases`` is FOLDER.

The run
-------

``signoff run signoff/pewee_wfr.toml --only design,bench,coverage,mutants
--out build/bench_work/so -j 4`` ran on 21 December 2026 from 22:29:02 to
22:36:59 UTC, on the working tree of 9153fb8 with the new bench and cases,
while flow runs shared the machine. It gave SIGNOFF PARTIAL with all four
checks passing.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - check
     - before (release-3's report)
     - after (this run)
   * - ``design``
     - 14 of 14, ``bench/runs`` 12 of 12
     - 14 of 14, ``bench/runs`` 12 of 12
   * - ``bench``
     - 16 of 16, runs 87 s in all
     - 16 of 16, runs 64 s in all
   * - ``coverage``, lines
     - 99.47% (943 of 948)
     - 99.47% (943 of 948)
   * - ``coverage``, branches
     - 98.56% (412 of 418)
     - 99.04% (414 of 418)
   * - ``mutants``, all
     - 29 of 30, survivor 29
     - 30 of 30, 29 caught by ``test=reset_core``
   * - ``mutants``, control
     - 19 of 20, survivor 108
     - 20 of 20, 108 caught by ``test=reset_core``

The before column is ``build/signoff/pewee_wfr/report.json`` of release-3,
whose recorded hashes of the RTL, the bench and ``design.json`` equal those
of 9153fb8. It was not run again. The run times are not comparable, since
the machine's load differed. The two branches now covered are the
``test_mode`` arms of ``reset_edge`` and ``reset_sync``. ``test=reset_core``
grew from 494 to 1,074 us of simulated time and ``test=reset_ring`` from 447
to 671 us. The other mutants of the draw keep their verdicts (23, 92 and 98
proved equivalent and replaced, 100 set aside).

Test-mode core resets
---------------------

In functional operation neither mutant can be seen at the ports. The core
registers take ``core_rst_n`` through ``reset_edge``, so the reset asserts
just after a ``core_clk`` rising edge. At that edge the mutated flop loads
its next value instead of clearing, and it can differ from the design for
one cycle. Every register that reads it is held in reset in that cycle
(``sticky_overflow`` in ``core_config`` for ``stat_overflow``, ``row_lost``
and ``ref_hold`` in ``centroid`` for ``sum_valid``). At the next edge the
mutated flop loads 0, because its sources (the centroid's state and
``s5_take``) were cleared at the first, and it stays 0 until the release,
which also comes on an edge. The one write it can cause is to a row buffer
entry, which has no reset and is written again by the hand-offs of a row's
last line before the row can be accepted. A scratch run of the same part
with 300 ns functional core resets at the same offsets passed on both
mutants.

With ``test_mode`` high the reset synchronizers pass the ports straight
through (*Pewee-WFR interface*, Test mode), so a pulse between two rising
edges clears the core registers at once, and a flop without its reset keeps
its value into the next edge. The part switches ``test_mode`` only while
both resets are held low (script operation ``OP_TEST_MODE``), and pulses
``core_rst_n`` low for 6 ns from 1.1 ns after a rising edge
(``OP_RESET_FORK`` mode 4, counted in core cycles from the camera's first
pair). It returns to functional mode at its end.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - step
     - stimulus
     - check
   * - overflow, without a reset
     - all 100 positions valid, a frame to line 72
     - STATUS shows OVERFLOW, then a pulse, then STATUS is 0
   * - overflow, 9 frames
     - a frame to line 66, pulse after cycles 2584 to 2592
     - STATUS is 0 after each pulse
   * - reference buffer, 4 frames
     - 10 lines, pulse after cycles 300 to 303, then new reference slopes
       for positions 1, 4 and 8 and a whole frame
     - the frame's tip-tilt pair and 112 commands, which the model shows
       to differ with the old slopes

OVERFLOW rises from a one-cycle pulse of ``stat_overflow`` in cycle 2589,
at the third column of row 7, which brings the 73rd valid position. The
pulse after cycle 2588 falls in that cycle, and mutant 29 then sets
OVERFLOW after the reset (``status read: expected 00000000, seen
00000001``). Row 0's column sums are handed to the centroid in cycles
290 + 4c, so one of every four consecutive offsets meets a hand-off. With
mutant 108 the centroid sees ``sum_valid`` after the reset, leaves its
reference hold and prefetches row 0's old slopes, and the next frame uses
them (``frame 2 actuator 0: expected dm_cmd 288, seen 195``). The bench's
other checks run throughout, including zero mirror and tip-tilt outputs
during and after each pulse.

Two bench checks needed a test-mode form, since the ring node also leaves
reset with the port. The monitor takes ring words from the first edge after
the release, and expects the core reset flag only when a ``ring_clk`` edge
falls inside a core reset pulse. Both forms apply only while ``test_mode``
is high, which no earlier test sets.

Ring reset on a mailbox write
-----------------------------

Each step writes a neighbouring word and reads it back, which leaves the
neighbour's address and data in the held mailbox words. It then sends one
write of new data to the target and asserts ``ring_rst_n`` 1.1 ns after the
N-th ``core_clk`` rising edge, counted from the ``ring_clk`` falling edge
that drives the address word, holds it 200 ns and releases it (script
operation ``OP_RESET_WRITE``). The target must read back whole, as the old
or the new data, which differ in both halves. The controller then writes it
again, and the target must read the new data and the neighbour its own.
N runs from 0 to 29, about 290 ns, once for a state memory word (0x50FA)
and once for VALID word 1 (0x6011). ``OP_RESET_OUTCOMES`` requires both
outcomes in each sweep, so that the edges straddle the crossing.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - target
     - edges 0 to 13
     - edges 14 to 29
   * - 0x50FA
     - dropped
     - carried out
   * - 0x6011
     - dropped
     - carried out

The request toggle moves at the ring edge 140 ns after the address word, and
the outcome changes between edges 13 and 14 in both sweeps. No step found a
write in part, a write at the neighbour's address or a lost rewrite.

Checks seen to fail
-------------------

Each case below ran in ``build/bench_work`` on a scratch copy of the RTL or
of the generator, built with sign-off's Verilator options and run with
``+verilator+seed+1 +period_ns=9.71``. ``rtl/`` was not changed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - change
     - run
     - result
   * - ``stat_overflow`` a plain flop on its next-state logic
     - ``test=reset_core``
     - BENCH FAIL, status read after the pulse after cycle 2588
   * - ``sum_valid`` a plain flop
     - ``test=reset_core``
     - BENCH FAIL, frame 2 actuator 0
   * - both, with functional 300 ns resets instead of pulses
     - ``test=reset_core``
     - BENCH PASS on each (neither is seen)
   * - held data words of the ring node cleared by the ring reset
     - ``test=reset_ring``
     - BENCH FAIL, edge 14 of 0x50FA carried out in part (00000000)
   * - sweep cut to edges 0 to 9
     - ``test=reset_ring``
     - BENCH FAIL, 0 carried out and 10 dropped
   * - none, the parts as cases of their own
     - ``test_mode_resets``, ``mailbox_reset``
     - BENCH PASS (589 us and 229 us simulated), and BENCH FAIL on the
       matching scratch RTL above

The earlier part of ``test=reset_ring``, whose ring resets fall 37 ns apart,
passed with the held data words cleared. On the correct RTL
``test=reset_core`` and ``test=reset_ring`` also passed with random initial
values (``+verilator+rand+reset+2``, seeds 2 to 4), and the two mutants
failed as above with seed 2.

Gate level
----------

``gatesim`` and the four-state script were not run here. ``mailbox_reset``
runs in functional mode and accepts either outcome at each edge, so it
depends only on the cycle behaviour of the mailbox, which the netlist
shares. A ring reset can fall as close as 5 ps to a ``ring_clk`` edge, which
a zero-delay simulation orders exactly.

``test_mode_resets`` drives ``test_mode`` high and gives ``core_rst_n``
pulses that contain no ``core_clk`` rising edge (1.1 ns after one, 2.6 ns
before the next). On a netlist it depends on every reset path passing the
port straight through with ``test_mode`` high, as the RTL does. The
equivalence check holds ``test_mode`` at 0 (``[[inserted]]``), so
``gatesim`` is the first check of that path on the netlists. In the
current ``1_synth.v`` and ``7_eco.v`` (those of release-3), ``test_mode``
drives three gates in each, through buffers. With ``scan_en`` at 0 the scan
flops load their functional inputs. A correct design passes whatever cycle
a pulse meets, and only the mutant kills depend on cycles 2589 and
290 + 4c, which mutants judge on the RTL alone.

Open points
-----------

- The pulses rely on reading Test mode (resets straight through) as allowing
  a core reset shorter than one cycle while ``test_mode`` is high. Resets
  asks for three ``core_clk`` edges, which follows from the clearing on
  edges in functional operation. The port table calls ``test_mode``
  static, and the bench changes it only with both resets held low. If the
  three-edge rule is meant to bind in test mode as well, no allowed input
  shows either mutant, for the reason given above.
- The interface specification does not say how the core reset flag behaves
  in test mode. The bench follows the RTL, which sets the flag only when a
  ``ring_clk`` edge meets the reset.
- If the core's timing moves by more than four cycles, the overflow frames
  still pass but no longer meet the ``stat_overflow`` pulse. The kill
  should be checked again after any change to the front end or centroid.
- The runs take 64 s in all, over the 40 s that sign-off aims at, as
  before.
