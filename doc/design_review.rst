Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below gives the failing case they
showed, its severity, the fix taken into the plan and the test or run that
covers it. A run named ``test=...`` is a run of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Three writes done, then a core reset: the acknowledge toggle falls and
       the core repeats the third write. With an odd count a write is lost
       that the ring saw acknowledged, and a ring reset invents a transfer.
     - high
     - Either reset clears both toggles through a reset synchronizer in the
       other domain. Held words carry no reset, the core copies them at once
       and acknowledges at the copy. A ring-domain flag reports a core reset
       in the next acknowledged header.
     - ``test=reset_core``, ``test=reset_ring``
   * - R2
     - An empty valid map, or ``px_sof`` at line 45: no pair is ever last, no
       command is issued and the next frame waits for ever.
     - high
     - The last pair carries an end-of-frame flag, and a frame with no pair
       or cut short queues an end-of-frame entry of its own, which starts
       tip-tilt and the walk. Lines past the 80th are ignored and a cut frame
       sets a status bit.
     - ``test=frames``, ``test=reset_traffic`` (empty map after a core reset)
   * - R3
     - A rectangular die with a blocked notch gives a LEF that covers the
       camera receiver and reads 43% where the L is at 52%.
     - high
     - Die and core are the L polygon, rows only inside it, pins on its real
       edges, and utilization is measured on the L by the project's script.
     - floorplan check in CI
   * - R4
     - Two 72-valid maps switched in mid-frame number ``k`` up to 99 and read
       words never loaded.
     - medium
     - The map and the tip-tilt reciprocal are taken at ``px_sof``, numbering
       stops at ``k = 72`` with a sticky status bit, and matrix writes with
       ``a >= 112`` or ``k >= 72`` are ignored.
     - ``test=workload`` (100-valid frame, map written in mid-frame),
       ``test=ring`` (matrix writes with ``a >= 112`` or ``k >= 72``)
   * - R5
     - A core reset 0.3 ns before an SRAM write edge clears enable, address
       and data at different moments, and an undefined word lands.
     - medium
     - Macro address, data and mask registers carry no reset, and the
       enables are cleared by a reset sampled on a clock edge.
     - ``test=reset_core`` (read-back of words written around the reset),
       ``scripts/check_macro_resets.py`` (no register in a macro's fan-in on
       an asynchronously asserted reset). The bench has no assertion on the
       macro pins, because it may not look inside the design.
   * - R6
     - The reference buffer is refilled for row 3 while row 2 is still
       being divided, so a subaperture subtracts another position's
       reference.
     - medium
     - Entry ``i`` of the next row is refilled only after the current row's
       divide ``i`` has used it.
     - ``test=workload`` (distinct reference slope for every position, frames cut inside row 0)
   * - R7
     - A read of a busy matrix bank is acknowledged with filler data, and
       later passes are refused until a ring reset.
     - medium
     - A read's first pass loads the mailbox without acknowledgement, and a
       later read packet collects the data with the read's address.
     - ``test=ring``, ``test=midframe``
   * - R8
     - ``sg13g2_nand3_1`` has six LEF pins with its supplies, and was left
       unpadded.
     - medium
     - Every LEF pin counts, supplies included.
     - rule check on the routed database
   * - R9
     - Grid via stacks and Via4 arrays on SRAM supply pins land on reserved
       Metal4 tracks.
     - medium
     - One-column Metal4 via levels between reserved tracks, TopMetal1 strap
       centres midway between two reserved tracks at a pitch of 76.8 um and
       38.4 um from VDD to VSS, single-cut Via4s on SRAM pins on the open
       tracks only.
     - rule check on the routed database
   * - R10
     - With ``S = 14`` the 20-cycle dividers set the pair rate, and tip-tilt
       has 6 cycles before the integrator takes the state memory.
     - low
     - The dividers deliver a pair every 14 cycles or faster, the latency
       table is corrected, and the walk waits for tip-tilt to finish.
     - ``test=workload`` (latency figure)
   * - R11
     - With leak 0.99 and floor rounding, states from -1 to -99 never decay
       while positive ones do.
     - low
     - Both products and the command are rounded to nearest.
     - ``test=integrator``
   * - R12
     - One clock gate driving a 36-bit partial sum breaks the kit's fanout
       limit of 8 and the clock-pin slew limit.
     - medium
     - Each entry is gated in slices of at most six flip-flops on one enable.
     - sign-off electrical and clock checks, trunk-layer rule check

Second review
-------------

A second reading of the plan against the requirements gave six more cases,
found without running anything. Each was turned into a directed run or a
check and run on the design. The outcome column says whether the design
already handled the case or was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 31 10 30 24

   * - id
     - failing case
     - outcome
     - fix or reason it holds
     - covered by
   * - S1
     - A ring write to a matrix bank that a lane reads every cycle of a row
       waits in the core, and the next write, accepted by the emptied
       mailbox, overwrites it although the first was acknowledged.
     - already handled
     - The core takes a request from the mailbox only when it is idle, so the
       second write stays in the mailbox and the node refuses a third. The
       specification now states the rule, and that a ring reset drops a
       write still in the mailbox unless the core takes it in the two or
       three core edges before the core half of the mailbox is cleared.
     - ``test=memory_order``
   * - S2
     - With zero blanking the next frame's copy of the valid map and
       reciprocal lands while the old frame's last row is divided, and a
       ``px_sof`` between the controller's map writes gives a frame half a
       map.
     - fixed
     - The old frame's row mask and reciprocal were already latched at its
       last row. VALID and TT_RECIP are now staged, and a write to COMMIT
       copies them at once into the set that each frame takes at its
       ``px_sof``.
     - ``test=fresh_commit``
   * - S3
     - The integrator and tip-tilt states are never written before the first
       frame, so random words reach the mirror and decay slowly or never.
     - fixed
     - After a core reset the first walk and the first tip-tilt update take
       the states as zero.
     - ``test=fresh_commit``
   * - S4
     - A frame cut in row 5, or new references written between frames,
       leaves row 0 of the next frame with stale reference slopes or a stale
       prefetched background word.
     - already handled
     - The reference buffer is tagged by row and dropped at every frame end,
       and is refilled only after the next frame's first sums. The first
       background word is read at ``px_sof`` itself.
     - ``test=memory_order``
   * - S5
     - A cut frame's tip-tilt update runs into the previous frame's walk on
       the state memory, and ``px_sof`` on every line overflows the pair
       queue.
     - already handled; a related fault fixed
     - The state memory gives the walk priority and tip-tilt waits for its
       grants, and a frame's end-of-frame entry is queued only after the
       previous frame's walk has begun, so neither collision nor overflow
       occurs. The directed run found that a frame cut 2 to 100 cycles after
       a whole frame ended was dropped, since its end came while the whole
       frame's end was pending. The centroid now holds that second end and
       drops only a third.
     - ``test=cut_walk``
   * - S6
     - A core reset that falls just before a clock edge clears some of the
       registers feeding a macro in time and not others, while the enables
       still capture a write, so the macro writes a wrong word.
     - fixed
     - Every core register in the fan-in of a macro takes the reset from
       ``reset_edge`` on a clock edge, and those paths are timed. Only the
       mirror and tip-tilt outputs clear at once.
     - ``scripts/check_macro_resets.py``, sign-off recovery and removal
       checks

Changes from layout
-------------------

The routed block's reports gave two more changes after the second review.

.. list-table::
   :header-rows: 1
   :widths: 5 31 10 30 24

   * - id
     - failing case
     - outcome
     - fix or reason it holds
     - covered by
   * - L1
     - Each lane's walk slot count selects one of 28 partial sums of 36
       bits, so each count bit drives about 250 mux inputs. Timing repair
       buffered the count with chains of the smallest buffer, and the
       routed block of pass-2 missed setup by 0.373 ns at the slow corner
       on the lane's walk read mux.
     - fixed
     - Each six-bit slice of the read mux has its own copy of the count,
       which cuts each select's fanout by six and adds 100 flip-flops.
       After placement the walk read paths have +2.83 ns of slack
       (place-5a), and +2.95 ns at sign-off in closure-1.
     - every testbench run (the walk reads each partial sum), mutants,
       equivalence, sign-off setup
   * - L2
     - The slice copies of L1 first read ``psum[walk_slot][6*s +: 6]``,
       which Icarus could not compile (``scripts/four_state.sh`` failed
       on the RTL in closure-1). Written through a 36-bit wire of the
       selected entry (3d93698), the function held (testbench, coverage,
       mutants, four-state on RTL and netlist), but sign-off's RTL check
       failed on the netlist synthesized from it in closure-2-base: 4
       mailbox registers and 288 SRAM mask inputs not proved, with 114
       points undecided. The check failed the same way with the old RTL
       against that netlist, and passes closure-1's netlist against its
       own RTL when repeated, so the netlist that form gave, not the
       check's reading of the RTL, is what it could not match.
     - fixed
     - Each slice selects from a six-bit column of the partial sums.
       Sign-off's ``rtl`` check passes on a placed database of this form,
       ``rtl`` and ``equiv`` pass on closure-3's routed database, and
       closure-5 gives SIGNOFF PASS, testbench and coverage included, with
       the four-state script passing on RTL and netlist.
     - sign-off ``rtl``, ``equiv``, testbench, ``scripts/four_state.sh``

Changes for power
-----------------

The power figure of the released block gave one more change.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - On the workload at the typical corner the block draws 68.5 mW, of
       which 28.6 mW is in the 10,471 scan flip-flops. Of the ``core_clk``
       flip-flops 6,377 hang on the ungated clock tree, and those that hold
       their value loop through a mux instead of a gate, so their clock pins
       switch every cycle.
     - medium
     - Registers that hold their value for many cycles are clock-gated on
       their load enables through ``gated_register``, in slices of at most
       six flip-flops on one enable, with the test enable on ``scan_en``:
       the centroid's row and reference buffers, pair queue, divider
       registers and tip-tilt sums, the front end's column sums, row
       hand-off, frame copies and held background words, the configuration
       registers, staged and committed valid map, operation copy and decode,
       the mailbox words in both domains, the lanes' multiplier slopes, the
       broadcast pair and the tip-tilt operands, passes, accumulator and
       commands. Synchronous loads and clears are folded into the enables,
       and asynchronous resets are kept. In the synthesized netlist 3,053
       ``core_clk`` flip-flops stay on the ungated tree, behind 1,274 clock
       gates in all (672 before), and the standard cells fall from 60,119
       to 54,077. With the clock tree sized for its loads, sign-off's
       ``power`` gave 43.6 mW in power-1 (clock 21.2, sequential 15.7,
       combinational 6.6, macros 0.1), and 43.5 mW in power-3
       (runs/power.rst).
     - power-1 and power-3 (and release-2 and release-3, equal to
       power-3; release-3 is release 1.1), sign-off
       on the routed block: ``bench`` (16 items;
       ``test=workload`` latency 397 cycles, as before), ``coverage``
       (99.5% of lines, 98.6% of branches), ``mutants`` (29 of 30, and 19
       of 20 in control logic), ``gatesim`` (24 items), ``equiv``,
       ``rtl``, ``crossings`` (the same schemes as release 1.0), and
       ``scripts/four_state.sh`` on RTL and netlist and
       ``scripts/check_macro_resets.py``, all passing. The two surviving
       mutants remove a reset from ``u_centroid.stat_overflow`` and
       ``u_front_end.sum_valid``; the testbench is locked for this job, so
       no test was added for them (README, open items).

Changes of function
-------------------

Release 1.3 carries one change of function, made on release 1.2's base
layers with spare cells and metal only.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The controller cannot tell that an anti-windup clamp acts. A clamped
       actuator has run out of stroke, so the loop is out of range while
       every status bit reads 0.
     - medium
     - ``STATUS`` bit 3, ``CLAMPED``, sticky like the other status bits, is
       set by every actuator state update whose sum lies beyond
       ``CLAMP_HI`` or ``CLAMP_LO``, and never by the tip-tilt clamps
       (*Pewee-WFR interface*, Address map). The RTL registers the event
       beside the integrator (``stat_clamped``) and keeps the sticky bit in
       the status logic. The layout takes two spare scan flip-flops and
       seven spare gates (integration notes, Metal-only revision 1.3).
     - ``test=integrator`` (its appended part: no clamp, sums equal to a
       bound, one past each bound, a sweep of the read across the clamp's
       cycle, a core reset) and ``test=midframe`` (its last ``STATUS``
       read now 0x0508); sign-off's ``equiv``, ``rtl``, ``gatesim`` and
       ``mutants`` on the changed RTL and the revised netlist
       (runs/clamped_status.rst, runs/revision.rst)


Timing changes for the 115 MHz grade
------------------------------------

Release 2.0 runs the core clock at 8.70 ns (*Pewee-WFR implementation
plan*, The 115 MHz grade). Each change below closes a path group that
release 1.3's RTL, placed at the new period, left short or within about
0.5 ns, and none changes a cycle at the ports. The locked testbench is
run on each. T1 was made and withdrawn.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The core's clock-edge reset comes from one second-stage register,
       whose net reaches every unit and, through the wrappers' synchronous
       clear, the macros' strobe registers. At 8.70 ns, with release 1.3's
       RTL placed (g0), it arrived 8.4 ns after the clock edge through 15
       buffers and missed setup at placement by 0.491 ns.
     - high
     - First fix (51eae24), withdrawn: ``reset_edge`` built its second
       stage once for each unit, eleven registers loading the first stage.
       That broke the synchronizer's rule that its first stage feed one
       flip-flop alone: a first stage that goes metastable at the port's
       edge can resolve differently in the eleven copies, so units could
       leave reset on different edges. Sign-off's ``crossings`` failed on
       it in trial-2; the release run release-8, on the same design, was
       stopped in its closure ECO before its sign-off. The RTL is back to
       release 1.3's one second stage, and the flow's repair buffers its
       fan-out: in g0 the reset paths were the worst at the clock tree
       stage (-0.318 ns) and had left the worst four by global route
       (-0.236 ns and better); in g4, the head's RTL, the reset's worst group
       (to a bank's ``wen_q``) reads +0.391 ns at placement, the block's
       worst -0.239 ns elsewhere
     - sign-off's ``crossings`` (its failure in trial-2; it passed on g4,
       release-9 and g5);
       ``scripts/check_macro_resets.py``; the locked bench
   * - T2
     - The plan placed each macro's read register at its pins, but the
       flow left it to the placer: release 1.3's background-map read of
       bit 10 had 0.47 ns of wire and two repeaters and would read
       -0.20 ns at 8.70 ns.
     - high
     - After global placement the flow moves each register whose D pin is
       on a macro's read-data net under its pin, outside the pin edge, and
       fails placement if one stays more than 40 um away
       (``flow/read_registers.tcl``). No RTL change.
     - the placement check in every run (352 registers within 38.7 um in
       g1, 38.6 um in g2); sign-off's ``slack`` on the read paths
   * - T3
     - ``tt_x`` and ``tt_y`` were ``tt_valid`` and the held pair through
       an AND gate, so the 3.5 ns that the output delay leaves at 8.70 ns
       held a register, the gate's fan-out of 28 and the wire; +0.004 ns
       at placement.
     - medium
     - The pair is registered at the ports: each port register loads the
       pair register's next value when ``tt_valid`` rises and zero
       otherwise, and clears with ``tt_valid`` on the output reset.
     - the locked bench, whose checker compares every ``tt_*`` port in
       every cycle with the model; sign-off's ``equiv`` and ``gatesim``
   * - T4
     - The lane's bank select drives the 32-bit bank mux ahead of the
       multipliers; at 8.70 ns its groups into ``part_x_low``,
       ``part_y_high`` and ``part_y_low`` read -0.059 to -0.094 ns at
       placement.
     - medium
     - Four registers load the fourth-stage select, each for one byte of
       the word, in place of one.
     - the locked bench (``test=workload``, ``test=random`` and the matrix
       cases compare every command); ``equiv``, ``gatesim``
   * - T5
     - The integrator zeroes the state read of the first walk after a
       reset with one select over 24 bits into three leak products; at
       8.70 ns ``fresh`` -> ``leak_part1`` read -0.147 ns at placement.
     - medium
     - Three registers load ``fresh[2]``, each zeroing one byte ahead of
       one product, in place of ``fresh[3]``.
     - the locked bench (``test=reset_core`` and ``test=integrator`` walk
       after a reset); ``equiv``, ``gatesim``
   * - T6
     - With the read registers at the pins, a read's slack is set by the
       two clock pins alone, and the tree places them anew in each build:
       in dev run g5 the lane-3 banks shared an x4 leaf behind three more
       repeaters (0.15 ns of slew, 0.11 ns later than in release-9) and
       read +0.049 ns at sign-off, under the +0.1 ns bar.
     - high
     - In the tree stage a leaf that drives more than one macro clock pin
       is x16, and each leaf that clocks a read register under 0.3 ns of
       read slack gets up to three x16 delay buffers, if its registers'
       launched paths keep 0.12 ns; setup repair runs again after
       (``flow/cts.tcl``; doc/plan.rst, Read capture skew). No RTL
       change.
     - sign-off's ``slack`` on the read paths; ``scripts/clock_skew.tcl``
       for the window that the delays stay in; hold repair and sign-off's
       hold at the fast corner for the delayed registers' inputs
   * - S1
     - Release 1.3's change found no spare of enough drive beside a
       weakly driven decision net, and had to move its logic to another
       cluster.
     - low
     - Each spare cluster holds a ``sg13g2_buf_2`` beside its ``buf_8``
       (121 more spare cells).
     - ``scripts/check_spares.py``: every function, the small buffer
       among them, within 150 um of every cell
   * - P2
     - Sign-off's power figure counts the ten SRAM macros at 0.08 mW on
       the workload. Its timer evaluates each of the Liberty's ``when``
       conditions on the clock pin (``A_MEN & !A_WEN & A_REN`` for a read)
       as a product of independent pins, while the wrapper raises
       ``A_REN`` only inside ``A_MEN``, so a read counts at about the
       enable's high fraction (3.8% on a busy bank) times its true rate.
     - medium
     - ``scripts/macro_power.py`` gives each macro port its reads and
       writes from the workload's activity times the Liberty's energy per
       access, and the README gives every power figure with the macros
       counted that way. On release 1.3's database the access power is
       1.53 mW, of which sign-off counts 0.057 mW, so release 1.3 draws
       42.7 mW with the macros counted against sign-off's 41.2 mW.
     - the script on release 1.3's database and on release 2.0's (README,
       runs/speed_grade.rst); the pending list's row marked ``tool:``

Repairs after release 2.0
-------------------------

Faults of function found after release 2.0: M1 to M5 in release 2.0's RTL,
M6 in the RTL that repaired them. Each has a bench test or a check that fails
without its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - failing without the fix
   * - M1
     - A ring write of ``s(x)`` or ``s(y)`` acknowledged 26 to 46 cycles
       before ``tt_valid`` is lost: the tip-tilt update reads the state,
       requests neither port for about 18 cycles, and then writes back a
       value computed from the old word over the ring's.
     - high
     - ``state_memory`` does not grant the ring access while the tip-tilt
       update runs (``tip_tilt``'s ``busy``), so the write lands before the
       update reads the state or after it has written it back.
     - ``test=memory_order`` (a sweep of such writes against the update)
   * - M2
     - A STATUS read taken by the node and abandoned by a ring reset
       clears ``CUT`` (or any sticky bit), which no read then returns.
     - medium
     - The core holds the bits it clears until the node reports, by a
       return toggle, that the packet's last data word has left; a ring
       reset, or a request taken while they are held, puts them back.
     - ``test=reset_ring`` (reads of STATUS abandoned at a sweep of delays)
   * - M3
     - A core reset, then a ring reset before any acknowledged packet: the
       ring reset clears the core reset flag, and the controller is never
       told that its registers were cleared.
     - high
     - The flag has no reset; it is set while the node sees the core in
       reset and cleared only once sent.
     - ``test=reset_ring``
   * - M4
     - A ring reset clears the request toggle at once, and the core's copy
       of that reset arrives by another path: the core can take the held
       words as a request first and repeat the last write, or write a torn
       word if the reset cut a write packet.
     - high
     - The core has no copy of the ring reset. The node drops
       ``mb_ring_live`` one edge after it enters the reset and clears its
       toggles an edge later; the core aligns its copies while the flag is
       low, and the acknowledge toggle counts only while a request is
       outstanding (doc/plan.rst, Clocks and resets).
     - ``scripts/check_reset_crossings.py``, rule 2 (no register read by
       the other clock has an asynchronous reset), in ``make ci``
   * - M5
     - ``core_rst_n`` falling just before a ``ring_clk`` edge reaches the
       acknowledge bit and ``read_return`` through different paths, so a
       returned read can leave acknowledged with the controller's own
       placeholder words as its address and data. ``walk_done`` samples the
       mirror outputs while ``core_rst_n`` clears them at once.
     - medium
     - The node takes both resets as values sampled on ``ring_clk`` edges
       (``reset_edge`` and ``reset_catch``), and ``walk_done`` takes a copy
       of the last-command condition under the core's own reset.
     - ``scripts/check_reset_crossings.py``, rule 1 (no asynchronously
       asserted reset in the data or enable cone of a register it does not
       hold), in ``make ci``
   * - M6
     - A write header acknowledged at the ring edge after another
       acknowledged header carries the core reset flag too, since the flag
       clears one edge after the header that sends it; the controller
       then takes a second core reset.
     - high
     - A header takes bit 12 from the flag only while no acknowledged
       header is on ``ring_out_data`` (``core_flag & ~flag_sent``); a ring
       reset clears ``flag_sent``, so a flag whose header never leaves is
       kept.
     - ``test=reset_ring`` (headers at consecutive edges after a core
       reset)
