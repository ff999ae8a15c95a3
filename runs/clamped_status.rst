STATUS bit CLAMPED: model and testbench
=======================================

STATUS bit 3, CLAMPED, is set by an update of an integrator state whose sum
lies above ``CLAMP_HI`` or below ``CLAMP_LO`` (*Pewee-WFR interface*, Address
map). The RTL registers the event as the integrator output ``clamped``, in
the cycle of the clamped state's write-back, and ``core_config`` holds it in
``sticky_clamped`` like the other sticky bits. The reference model now sets
``STATUS_CLAMPED`` (8) for every actuator update whose sum is strictly beyond
a bound, and never for the tip-tilt updates. The testbench gains one part,
``clamp_status``, which ``tests/gen_cases.py`` appends to the case of
``test=integrator`` (``ADDED_PARTS``), since sign-off allows no further run.
The RTL was not changed.

Expected STATUS words that changed
----------------------------------

With the model change alone, the generator gives byte-identical cases except
for one word.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 14 26

   * - run
     - read
     - before
     - after
     - reason
   * - ``test=midframe``
     - the last STATUS read, after frame 4
     - 0x00000500
     - 0x00000508
     - frame 4 runs with ``CLAMP_HI`` 2,000,000, ``CLAMP_LO`` -1,500,000,
       ``LEAK`` 33000 and states loaded within 2^22, and the sums of 24
       actuators lie above ``CLAMP_HI`` and of 40 below ``CLAMP_LO``

``test=integrator`` clamps in several of its settings but read STATUS
nowhere before the new part, whose first read returns those clamps
(0x0000110A, with CUT). No other expected word of the twelve cases changed.

The part
--------

Every frame of the part has 79 lines of one pair and a full line 79, so only
row 9 completes, and the committed map holds no position of row 9. With
``LEAK`` 32768 (1.0) and ``GAIN`` 0 each sum is the actuator's old state,
which the controller writes, so the sums are set exactly. The earlier
content of ``test=integrator`` (1,214 script operations, 230 camera words
and 1,695 expected words) is unchanged and comes first, and the other eleven
cases are byte-identical.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - step
     - stimulus
     - STATUS reads (FRAMES aside)
   * - first frame
     - default bounds; cuts the run's last frame, which was still open
     - 0x0A, from the earlier settings
   * - no clamp
     - default bounds, states within 2,500,000
     - 0x00
   * - tip-tilt clamps alone
     - ``TT_CLAMP_HI`` 1000, ``TT_CLAMP_LO`` -1000, tip and tilt states
       5000 and -5000 (commands 1 and -1)
     - 0x00
   * - sums equal to the bounds
     - bounds 2,500,000 and -2,500,000, then -1,000,000 and -3,000,000;
       actuator 0 on ``CLAMP_HI``, actuator 111 on ``CLAMP_LO``
     - 0x00 for each pair of bounds
   * - one past a bound
     - for each pair of bounds, actuator 0 one above ``CLAMP_HI``, then
       actuator 111 one below ``CLAMP_LO``
     - 0x08 then 0x00, each time
   * - past the state range
     - ``LEAK`` 65535, actuator 0 at 0x7FFFFF and 111 at -0x800000, default
       bounds
     - 0x08 then 0x00
   * - bounds alone
     - ``CLAMP_HI`` 0x800000 and ``CLAMP_LO`` 0x7FFFFF written after a walk,
       60 ring cycles
     - 0x00
   * - read against the clamp
     - 16 trials, below
     - exactly one of two reads gives 0x08
   * - core reset
     - a frame with actuator 0 above ``CLAMP_HI``, no read, a 300 ns core
       reset
     - 0x00000000

Actuators 0 and 111 are the first and last of the walk, so that a flag
taken a stage early or late misses one of them.

Read against the clamp
----------------------

In each trial actuator 56 alone is written 1000 above ``CLAMP_HI``. The
camera starts 0 to 15 core cycles after the script's start operation
(``OP_CAM_GO`` now takes that delay), and two STATUS reads are sent back to
back 54 ring cycles after it (``OP_CLAMP_PAIR``). The clamp thus moves one
core cycle a trial against reads at a fixed time. The pair must show CLAMPED
exactly once, (1, 0) or (0, 1), and ``OP_CLAMP_OUTCOMES`` requires both
outcomes over the sweep. A STATUS read after the frame's commands must then
give 0.

A scratch copy of the testbench with a probe on ``u_config.status_read``
and ``stat_clamped`` (``build/clamp_work``, not committed) showed where the
first read of each trial fell, counted in core cycles from the cycle in
which ``stat_clamped`` is high.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - delay (cycles)
     - first read against the clamp
     - outcome
   * - 0 and 1
     - 7 cycles after
     - (1, 0)
   * - 2 to 7
     - 6 to 1 cycles after
     - (1, 0)
   * - 8
     - same cycle
     - (0, 1): the read returns the old 0 and the event is kept
   * - 9 to 15
     - 1 to 7 cycles before
     - (0, 1)

The bench printed ``status reads around a clamp: 8 returned it first, 8
second``. The same part run as a case of its own (``gen_cases.py --parts``)
also has one trial that reads in the clamp's cycle. Where a read meets the
event depends on the phase of ``ring_clk`` against ``core_clk``, and the
delays 0 and 1 give the same cycle, so a step can be skipped. After any
change to the core's or the ring's timing the probe must be run again, and
``SWEEP_IDLE`` moved if no trial reads in the clamp's cycle.

Checks seen to fail
-------------------

Each change below was made to a scratch copy of the RTL in
``build/clamp_work``, built with sign-off's Verilator options and run with
``+verilator+seed+1 +test=integrator +period_ns=9.71`` on the committed
cases. Every one gave BENCH FAIL.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change
     - first failure
   * - ``sum >= CLAMP_HI`` in the flag
     - sums equal to the bounds (0x1408 seen)
   * - ``sum <= CLAMP_LO`` in the flag
     - sums equal to the bounds (0x1408 seen)
   * - no ``CLAMP_HI`` term
     - one above ``CLAMP_HI`` (0x1500 seen)
   * - no ``CLAMP_LO`` term
     - one below ``CLAMP_LO`` (0x1600 seen)
   * - ``CLAMP_HI`` as ``27'(clamp_hi)``, which makes the compare unsigned
     - no clamp (0x1208 seen)
   * - ``CLAMP_HI`` compared as ``{3'b000, clamp_hi}``, signed
     - one above a negative ``CLAMP_HI`` (0x1800 seen)
   * - ``CLAMP_LO`` compared as ``{3'b000, clamp_lo}``, signed
     - no clamp (0x1208 seen)
   * - flag not qualified by ``valid[6]``
     - sums equal to the bounds (0x1408 seen)
   * - flag qualified by ``valid[7]``
     - one above ``CLAMP_HI`` on actuator 0 (0x1500 seen)
   * - read clears an event of its own cycle
     - sweep, delay 8 (CLAMPED 0 then 0)
   * - read does not clear the bit
     - no clamp (0x1208 seen)
   * - ``sticky_clamped`` not reset
     - core reset (0x00000008 seen)
   * - STATUS bit 3 tied to 0
     - first frame (0x1102 seen)

The function checks
-------------------

``signoff run signoff/pewee_wfr.toml --only bench,coverage,mutants --out
build/signoff/clamp_bench -j 6`` ran on the working tree of 4f5c0f9 with the
uncommitted RTL of CLAMPED, while other work shared the machine. The sign-off
configuration held uncommitted changes to the stage and the views that
sign-off reads from the layout, which these checks do not use.

::

   PASS  bench        16 of 16 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 82 s
   PASS  mutants      2 of 2 items passed, 348 s
   SIGNOFF PARTIAL pewee_wfr (not signed off): 3 passed; not run: lock, design, gatesim, ...

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - figure
     - before (*Testbench parts for resets: test-mode core resets and the
       mailbox ring reset*, The run)
     - after
   * - lines
     - 99.47% (943 of 948)
     - 99.48% (950 of 955)
   * - branches
     - 99.04% (414 of 418)
     - 99.05% (416 of 420)
   * - mutants, all
     - 30 of 30
     - 30 of 30 caught, 1 proved equivalent and replaced
   * - mutants, control
     - 20 of 20
     - 20 of 20 caught, 2 proved equivalent and 1 set aside (100)
   * - ``test=integrator``
     - 451 us simulated
     - 762 us simulated
   * - runs in all
     - 59 s (the content of 3507cd2, bench alone)
     - 65 s

The before figures of coverage and mutants are those of the earlier RTL,
without CLAMPED, and were not run again. Mutants 96 and 110 hang
``test=ring``, which counts as caught. The draw placed no mutant in the new
logic (the ``clamped`` register of ``integrator.sv`` and ``sticky_clamped``),
so the scratch changes above stand for it. An earlier run of the same
command on the same part, before a comment and the order of two writes
changed, gave the same verdicts, coverage figures and draw.

``signoff run signoff/pewee_wfr.toml --only design --out
build/signoff/clamp_design -j 6`` passed, 14 of 14 items.
``scripts/four_state.sh --work build/clamp_work/four_state`` gave
``four_state: done, 5008 core_clk and 1216 ring_clk cycles checked, 0
failures`` and CHECK four_state PASS.

Not run
-------

``gatesim``, the equivalence check and the flow were not run here, since
no netlist of this RTL had been built. They ran later on the revised
netlist, in the dev run rev-1 and the release run release-7
(*Metal-only revision 1.3*, the run record). The bit is not judged on its own with
``CLAMP_LO`` above ``CLAMP_HI``. ``test=integrator`` has two such settings,
whose clamps reach only the part's first read, together with the others.
The runs take 65 s in all, over the 40 s that sign-off aims at, as before.
