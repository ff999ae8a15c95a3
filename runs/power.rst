Power recovery for release 1.1
==============================

Release 1.0 draws 68.5 mW on the workload at the typical corner (sign-off
``power``, release-1). Release 1.1 has a goal of at most 45.0 mW on the same
workload and corner, with every other requirement held and the function
unchanged (latency 397 cycles). This record gives where 1.0's power went,
the three attempts, how each was judged at the clock tree stage, and the
figures of the routed block.

Where release 1.0's power went
------------------------------

From sign-off's ``power/instances.tsv`` of release-1 (typical corner,
extracted parasitics, the workload's activity), summed by cell class:

.. list-table::
   :header-rows: 1
   :widths: 60 15 15

   * - cells
     - count
     - mW
   * - ``sg13g2_buf_16`` in the clock trees
     - 3,421
     - 31.7
   * - \- leaf buffers of the ungated register tree
     - 869
     - 17.8
   * - \- buffers above them
     - 206
     - 7.0
   * - \- leaf and upper buffers of the macro and clock-gate tree
     - 229
     - 5.1
   * - \- delay buffers on ``core_clk``
     - 75
     - 1.6
   * - ``sg13g2_sdfrbpq_1`` scan flip-flops
     - 10,471
     - 28.6
   * - everything else (logic, hold cells, clock gates, macros)
     -
     - about 8

Two causes stand out. Every buffer of the tree was an x16 cell, though a
leaf drives at most eight clock pins (some 25 fF with its wire): the flow
offered ``buf_4``, ``buf_8`` and ``buf_16`` with ``buf_16`` as root and
characterization buffer, and its fanout fixer inserted ``buf_16``. And
6,377 ``core_clk`` flip-flops hung on the ungated tree, those that hold
their value through a mux in front of D, so their clock pins switched every
cycle.

How the attempts were judged
----------------------------

Each idea was judged on the database of the clock tree stage
(``6_1_cts.odb``), before routing, by an estimate script that was not
committed: OpenSTA at the typical corner, wire parasitics estimated from
placement, and the workload's switching activity. The activity came from
sign-off's ``power`` check run on the tree stage's database
(``signoff run signoff/pewee_wfr.toml --only power -D stage=6_1_cts``),
which simulates the workload on that netlist and writes the activity before
it stops for want of extracted parasitics. The same script on release 1.0's
tree stage gave 70.3 mW against the 68.5 mW that sign-off measured on the
routed block, 2.6% high; the clock column is the power of the clock nets'
buffers, gates and wires and of the clock pins of the sinks. Skew and
insertion delay are OpenSTA's over the register and SRAM clock pins of
``core_clk``, at the slow corner with the 5% derate, on placement wires.

.. list-table::
   :header-rows: 1
   :widths: 10 46 11 11 11 11

   * - run
     - change
     - clock (mW)
     - total (mW)
     - skew (ns)
     - insertion (ns)
   * - rel
     - release 1.0's tree stage, same script
     - 34.3
     - 70.3
     - 0.440
     - 2.684
   * - A
     - attempt 1: x4 leaves, x16 only on trunk drivers, x4 fanout fixer
     - 18.9
     - 54.9
     - 0.580
     - 3.107
   * - C
     - attempt 1, a later setting of the tree
     - 16.6
     - 52.1
     - 0.530
     - 2.641
   * - F
     - attempt 1, a later setting of the tree
     - 18.9
     - 54.5
     - 0.582
     - 2.548
   * - H
     - attempt 1, the setting carried forward
     - 20.1
     - 55.7
     - 0.708
     - 2.472
   * - J
     - attempt 2: H's tree on the gated RTL, no tree below the gates
     - 21.3
     - 44.2
     - 0.771
     - 2.683
   * - N
     - attempt 3: J with one x4 buffer below each gate and the latency
       balance (154 x16 buffers)
     - 22.3
     - 45.2
     - 0.442
     - 2.605

The rows B to H were settings of the same tree on release 1.0's RTL and
placement (root and characterization buffer, clustering of the gates,
resizing of the trunk drivers, repeaters on long wires, the second buffer
at the SRAM clock pins, in some order); which row changed which setting
was written only in working files of the machine that was replaced, and is
not restated here. The committed flow ``b1ab6a4`` holds the settings that
were kept. The estimates' other columns (sequential, combinational, macro)
were lost the same way; only the clock and total columns above were
written down, and that the flip-flops drew 15.8 mW in N.

Attempt 1, the tree sized for its loads
  Leaves of register clusters became ``buf_4``; the fanout fixer inserts
  ``buf_4``. A buffer that drives a trunk net stays ``buf_16``, since the
  trunk rule needs a straight via stack under an open Metal4 track and only
  the x16 cell has its input and output pins on a common phase of the
  1.92 um track pattern; a routing run of an early setting, with smaller
  drivers on the trunk, left 436 trunk cells that could not be aligned and
  was stopped. Alone this brought the
  estimate from 70.3 to about 55 mW, with skew and insertion near their
  limits.

Attempt 2, register gating
  The registers that hold their value for many cycles were put behind clock
  gates on their load enables (``gated_register``, design review P1): the
  ungated ``core_clk`` flip-flops fell from 6,377 to 3,053, the gates rose
  from 672 to 1,274, and the standard cells at synthesis fell from 60,119
  to 54,077. The estimate fell to 44.2 mW, but the tree builder builds no
  tree below a gate, and a gate's slice can spread over 500 um: one gated
  net was 531 um long with 0.75 ns of slew, and the skew rose to 0.771 ns.

Attempt 3, one buffer per gate and a latency balance
  One ``buf_4`` at the centre of each gate's slice, which switches only
  while its gate is open, and after the tree a balance that puts an x16
  buffer ahead of each subtree more than 0.14 ns early, in rounds, until
  every sink lies within 0.5 ns of the latest. The estimate rose by 1 mW,
  mostly the 154 balance buffers, and the skew came back to 0.442 ns. This
  is the flow of ``b1ab6a4`` and the one that was routed.

The routed block, power-1
-------------------------

power-1 ran the flow of ``b1ab6a4`` (the gated RTL and attempt 3's tree)
from synthesis to the views on a build folder of its own, 8 threads, on 21
December 2026 from 14:10 to 15:37 UTC, then every sign-off check with
``--record`` and the own scripts. From the flow's time files: synthesis to
placement 4.0 min, the tree 6.7, global route with the trunk pass 8.7,
detailed route and antenna rounds 44.8, the ECO 11.9 (one hold buffer), the
GDS and views 9.2.

Sign-off measured 43.6 mW on the workload at the typical corner, against
68.5 mW for release 1.0. Sign-off's power check gives the groups in its
``report.json``; for release-1 only its clock figure and the instance
report's cell classes above were kept:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - group (sign-off's figures)
     - release-1 (mW)
     - power-1 (mW)
   * - clock
     - 33.0
     - 21.2
   * - sequential
     - 28.6 (the scan flip-flops, from the instance report)
     - 15.7
   * - combinational
     - together about 8
     - 6.6
   * - macro
     -
     - 0.1
   * - total
     - 68.5
     - 43.6

Summed by cell from power-1's ``power/instances.tsv`` over the clock
networks traced from the two clock ports in the final netlist (a one-off
reading, not a committed script): the 668 x16 buffers (trunk drivers,
balance buffers and repeaters on long clock wires) draw 14.9 mW, the 1,774
x4 buffers (leaves, gate buffers and SRAM clock buffers) 4.3 mW and the
1,274 clock gates 2.0 mW, 21.2 mW in all, as sign-off's clock figure. The
flip-flops fell from 28.6 to 15.7 mW because 7,407 of their 10,492 clock
pins now switch only while their gate is open. Internal power is 31.1 mW,
switching 12.6 mW and leakage 0.02 mW.

power-1 failed three items, each fixed at its cause in the flow:

- ``clocks``: 6 clock pins at 153.2 ps of slew at the typical corner (limit
  150 ps), all in one slice of the tip-tilt frame operands whose six
  flip-flops lie in two groups 480 um apart, behind the x4 buffer at their
  centre (531 um of span). Fix (``018f828``): slices spanning over 200 um
  get an x8 buffer (29 slices).
- ``electrical``: one net of 675 um behind an ``sg13g2_a21oi_1`` at
  2.519 ns of slew against 2.507 ns at the slow corner. Global route's
  repair had left it inside the limit; the detailed route lengthened it.
  Fix (``582f56e``): the ECO now also edits a block with a slew or
  capacitance violator and gives the driver the next drive strength.
- ``scripts/check_rules.py``, trunk layers: 37 shapes on Metal2 and Metal3
  on 4 trunk nets. The trunk pass had left them in violation (two nets'
  via stacks 3.5 um apart on one open track; a gate's stack on the track
  along which another net must reach a pin 60 um below it), so the routing
  stage handed them to the signal router. Fix (``018f828``): trunk cells
  are aligned so that their pins keep 80 um from other trunk nets' pins on
  the same track where any free move allows. Judged on the trunk pass
  alone: a reach of 23 um left 2 violations (power-2, stopped before the
  detailed route), 80 and 120 um left none; 80 was kept.

Every other check passed: setup +0.788 ns, hold +0.076 ns, ``equiv``,
``rtl``, ``crossings``, ``gatesim`` (24 items), ``drc``, ``lvs``, ``ir``,
``rebuilt`` (with the views copied from this run), and the own scripts:
clock skew 0.515 ns and insertion 2.479 ns (limits 0.6 and 3.0), scan flush,
macro resets, four-state on RTL and netlist, and the floorplan.

The runs after power-1
----------------------

power-2 took the flow with the x8 gate buffers, the ECO's resize and the
first form of the trunk pin spacing (23 um) from the tree stage on, on the
same placement (the placement stage's inputs were unchanged, so its
database was reused). Its trunk pass ended with 12 violations on two pairs
of nets, and it was stopped in the detailed route. The pair that stayed in
violation was a clock gate's via stack at (2,353, 569) um on the track along
which another trunk net has to reach a pin 60 um below it; that net has no
pin within 23 um of the gate. Both reaches of 80 and 120 um were then tried
on the tree and global-route stages alone, side by side; each trunk pass
ended with 0 violations, and 80 um, which moves fewer cells (770 of 3,706
trunk cells kept less than 80 um from another net's pin on a track, 1,194
at 120 um), was committed (018f828).

power-3 is the flow of 582f56e: its tree and global-route databases are
the 80 um trial's, byte-identical to what the committed flow builds (the
tree stage was run again by make and compared), then detailed route from
16:49 to 17:33 UTC with no trunk net left to the signal router, the ECO
(before it: setup +0.716 ns, hold +0.036 ns, no slew or capacitance
violator; 6 nets routed again) and the views. Sign-off ran every check with
``--record`` (-j 6), and the own scripts ran beside it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - power-1
     - power-3
   * - sign-off verdict
     - FAIL (clocks, electrical)
     - PASS, 30 checks
   * - power, typical corner (mW): total / clock / sequential /
       combinational / macro
     - 43.6 / 21.2 / 15.7 / 6.6 / 0.08
     - 43.5 / 21.1 / 15.7 / 6.6 / 0.08
   * - setup, func slow (ns)
     - +0.788
     - +0.831
   * - hold, fast corner (ns)
     - +0.076
     - +0.074
   * - clock skew / insertion, own script (ns)
     - 0.515 / 2.479
     - 0.520 / 2.485
   * - trunk shapes below Metal4 (own rule check)
     - 37
     - 0
   * - IR drop VDD / VSS (%)
     - 0.28 / 0.36
     - 0.28 / 0.36
   * - cell area (mm2) / wire length (m)
     - 1.333 / 4.36
     - 1.333 / 4.37

What limits the power now
-------------------------

Of power-3's 43.5 mW, the clock network draws 21.1 mW and the flip-flops
15.7 mW. The largest share of the clock is the x16 buffers on the trunk
(about 15 mW in power-1's instance report). They are x16 because of the
trunk rule, not their load: a trunk pin needs a straight via stack under
an open Metal4 track, and of the kit's buffers only the x16 cell has its
input and output pins on a common phase of the 1.92 um pattern. A smaller
trunk driver would need a jog below Metal4 or a different track rule. The
latency balance's x16 buffers (154 in power-1, 144 in power-3) are there to
keep the skew under 0.6 ns; in power-1's instance report the x16 cells
named ``clock_*`` drew 2.7 mW. The flip-flops' share is the internal clock
power of the 3,085 that stay on the ungated tree (pipeline stages,
synchronizers, the macro wrappers' registers and the lane input register)
and of the gated ones while their gates are open.

Release run release-2
---------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of
a133641, with ``build`` linked to an empty folder and the locked limits
beside the checkout, from 17:59:37 UTC on 21 December 2026. Beside it ran
power-3's sign-off (6 threads) until 18:34, one CI run, and later the views
step of 377e308 on power-3's build. Stage times from its time files:
synthesis to placement 3.9 min, the tree 5.3, global route with the trunk
pass 7.2, detailed route and antenna rounds 49.6, the ECO 10.8, the GDS and
views 11.7 (to 19:26), then sign-off and the own scripts to 19:56 (1 hour
57 minutes in all).

Its databases are byte-identical to power-3's at every stage compared
(``5_place``, ``6_1_cts``, ``6_2_grt``, ``6_final`` and ``7_eco``), and its
GDS equals power-3's by KLayout's ``strmcmp`` (the files differ only in
their time stamps). Every sign-off figure equals power-3's, and the
``--record`` wrote the same ``runs/signoff.csv`` as power-3's (committed at
da0ca2a; the clone's copy at a133641 still held power-1's).

Verdict::

    FAIL  rebuilt      6 of 10 items passed, 0 s
            fail views/pewee_wfr_func_fast.lib: 4 entries differ from build/pewee_wfr/views/pewee_wfr_func_fast.lib: pewee_wfr/core_rst_n/timing/(its groups), ...
            fail views/pewee_wfr_shift_slow.lib: 8 entries differ ...: pewee_wfr/core_rst_n/timing/related_pin (ring_clk against core_clk), ...
    ...
    SIGNOFF FAIL pewee_wfr (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record
    CHECK clock_skew PASS
    CHECK rules PASS
    CHECK scan_shift PASS
    CHECK macro_resets PASS
    CHECK four_state PASS
    CHECK four_state PASS
    FLOORPLAN PASS: build/pewee_wfr/7_eco.odb

``make`` ended with status 2, for the sign-off verdict. Every check but ``rebuilt`` passed, ``lock`` (3 of 3) included. The four
Liberty models differ from power-3's committed ones only in the order of
the timing groups of ``core_rst_n`` and ``ring_rst_n``, each timed against
both clocks: ``write_timing_model`` wrote the ``ring_clk`` group first in
power-3 and the ``core_clk`` group first in release-2, from byte-identical
databases at the same thread count. The abstract, the pin order and the
four constraint files were equal.

The fix is in the flow, not in the check: ``flow/view_timing.tcl`` now
sorts each run of adjacent timing groups by its text (509c688), which
leaves a Liberty model's meaning unchanged; it stops on a group that does
not close, as it did on a cut test file. The views step was run again on
power-3's build and its models committed (377e308); the abstract, pin order
and constraints came out unchanged. Release-2's four models, sorted by the
same procedure, are byte-identical to the new committed ones, and
``signoff run --only rebuilt,lock`` on power-3's build gave ``rebuilt`` 10
of 10. The complete run from a clean checkout that followed is release-3
(below).

Release run release-3
---------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of
4b95da5 (the flow and views of 377e308, with documents after them), with
``build`` linked to an empty folder and the locked limits beside the
checkout, from 20:08:07 to 21:40:41 UTC on 21 December 2026 (1 hour 33
minutes). Beside it ran only the extra-decks run extra-2 on 3 threads
(``extra_decks.rst``). Stage times from its time files: synthesis to
placement 3.8 min, the tree 6.0, global route with the trunk pass 6.9,
detailed route and antenna rounds 39.3, the ECO 8.1, the GDS and views 7.1
(to 21:19), then sign-off and the own scripts to 21:41.

Its databases are byte-identical to release-2's at every stage compared
(``1_synth.v``, ``5_place``, ``6_1_cts``, ``6_2_grt``, ``6_final`` and
``7_eco``), so to power-3's as well, and its GDS equals release-2's by
KLayout's ``strmcmp``. The views it built equal the ten committed ones
byte for byte. Its ``--record`` wrote ``runs/signoff.csv`` unchanged.

Verdict::

    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    ...
    PASS  power        4 of 4 items passed, 783 s
            pass 43.47 mW on the run test=workload, mode func, corner typ_1p20V_25C
    ...
    PASS  mutants      2 of 2 items passed, 1136 s
            note: survivor 29 (all): rtl/centroid.sv:457: u_centroid.stat_overflow is never reset
            note: survivor 108 (control): rtl/front_end.sv:468: u_front_end.sum_valid is never reset
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS pewee_wfr: 30 passed; not applicable: frozen, levels, faults, record
    clock_skew: skew 0.520 ns (limit 0.6), insertion 2.485 ns (limit 3.0)
    CHECK clock_skew PASS
    CHECK rules PASS
    CHECK scan_shift PASS
    CHECK macro_resets PASS
    CHECK four_state PASS
    CHECK four_state PASS
    FLOORPLAN PASS: build/pewee_wfr/7_eco.odb

``make`` ended with status 0. Sign-off's power figures (typical corner, the
workload): 43.47 mW in all; clock network 21.06, sequential 15.74,
combinational 6.59, macros 0.078; internal 30.91, switching 12.54, leakage
0.021. Setup func slow +0.831 ns, hold +0.074 ns, 48,327 endpoints timed
and 2,974 excepted, coverage 99.47% of lines and 98.57% of branches,
mutants 29 of 30 and 19 of 20. Every figure equals power-3's, and release
1.1 is commit 4b95da5.

The tree-stage estimate as a flow tool
--------------------------------------

The estimate that judged the attempts is now committed as
``scripts/tree_power.tcl``, so that later trees are judged the same way and
their trials kept. It reads a tree-stage database and the switching activity
that sign-off's ``power`` check writes on that database
(``activity/activity.tcl`` in the run's output folder). The check itself
then stops for want of extracted parasitics. The activity is taken only if
the run's ``report.json`` names the same database by its hash and if it
annotates at least 95% of the pins, the share that sign-off requires.

Power is OpenSTA's at the typical corner, with the kit's typical Liberty for
the cells and the SRAMs and with wires estimated from placement, using the
flow's wire values without a capacitance scale. The clock group holds the
cells that drive clock nets, which are the buffers and the clock gates.
Their switching power covers the clock wires and the clock pins of the
sinks. The flip-flops' own clock power stays in the sequential group, as in
sign-off's groups. Skew and insertion delay are taken as for the attempts'
table above. Each run adds a row with the time, the commit (marked
``-dirty`` for a tree with changes), a label and every figure to a trial
log, by default ``build/pewee_wfr/reports/tree_trials.csv``, and a job
copies its rows into its run record. The figures are a pre-route estimate
for comparing trials with each other. They are not a sign-off figure.

It was run on release 1.1's tree stage on 21 December 2026, in a clean clone
of 4b95da5 that holds release-3's complete build, with the script from the
working tree of 9153fb8 before it was committed. Sign-off's output went to
a folder outside the clone::

    cd /var/cache/pewee_rel12/main
    signoff run signoff/pewee_wfr.toml --only power -D stage=6_1_cts \
      --out /var/cache/pewee_rel12/tree_power -j 4
    DESIGN=pewee_wfr BUILD_DIR=build/pewee_wfr \
      SRAM_MACROS="RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist" \
      TREE_POWER_ACTIVITY=/var/cache/pewee_rel12/tree_power/activity/activity.tcl \
      TREE_POWER_LOG=/var/cache/pewee_rel12/tree_trials.csv TREE_POWER_LABEL=release-1.1 \
      openroad -no_init -no_splash -threads 4 -exit /work/main/scripts/tree_power.tcl

Sign-off ran from 22:15:45 to 22:19:06 UTC. The workload passed on the tree
stage's netlist (397 cycles of latency), the activity was written, and the
check stopped at extraction as expected::

    ERROR power        0 of 1 items passed, 200 s
            error run: extraction found no routed net; see /var/cache/pewee_rel12/tree_power/parasitics/slow_1p08V_125C.log

The estimate ran from 22:25:15 to 22:25:43 UTC. Two lines of its log and
the row it wrote::

    tree_power: activity on 245565 of 245565 pins (100.00%)
    tree_power: core_clk over 10432 clock pins, earliest 2.331 ns at u_lane_gen[0].u_lane.g_banks.u_bank0.u_macro/A_CLK, latest 2.817 ns at u_lane_gen[1].u_lane.g_entry[5].g_slice[1].bits[3]_reg/CLK
    2026-12-21 22:25:43,4b95da5,release-1.1,build/pewee_wfr/6_1_cts.odb,45.089,22.176,15.815,7.023,0.074,30.920,14.147,0.021,0.486,2.817,100.00

Against sign-off's figures on the routed release 1.1 (release-3, typical
corner, extracted parasitics, the workload's activity on the final netlist):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - power (mW)
     - estimate, tree stage
     - sign-off, routed
     - difference (%)
   * - clock
     - 22.176
     - 21.056
     - +5.3
   * - sequential
     - 15.815
     - 15.742
     - +0.5
   * - combinational
     - 7.023
     - 6.590
     - +6.6
   * - macro
     - 0.074
     - 0.078
     - -5.4
   * - internal
     - 30.920
     - 30.911
     - +0.0
   * - switching
     - 14.147
     - 12.535
     - +12.9
   * - leakage
     - 0.021
     - 0.021
     - -0.6
   * - total
     - 45.089
     - 43.467
     - +3.7

The estimate is 1.62 mW, or 3.7%, above sign-off's figure. Release 1.0's
estimate was 2.6% high with the script that was not committed, which this
one follows as it was written down but cannot be shown to equal. Internal
power agrees within 0.01 mW, and 1.61 mW of the difference is switching
power. Switching power is where wire capacitance enters, so the wires
estimated from placement are the likely cause. This was not checked net by
net. The netlists differ as well. Leaving filler and decap cells aside, the
routed block has 77,198 cells against the tree stage's 76,619, among them
365 antenna diodes and 42 more delay cells.

The estimate's skew and insertion delay, 0.486 and 2.817 ns, are not
comparable with the own clock skew check on the routed block (0.520 and
2.485 ns in release-3), which takes them without the derate and on
extracted wires. They compare only with other tree-stage estimates.

The script was also run on inputs that must stop it. Each run ended with
exit status 1 and wrote no row:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - message
   * - an activity file that does not exist
     - ``missing /var/cache/pewee_rel12/tree_power/activity/missing.tcl``
   * - the tree's activity with the placement database ``5_place.odb``
     - ``the activity comes from another database: sign-off read
       build/pewee_wfr/6_1_cts.odb (59d26b47...), build/pewee_wfr/5_place.odb
       is 55988c8d...``
   * - the activity cut to its first 20,000 pins, beside a copy of its
       ``report.json``
     - ``the activity annotates 8.14% of the pins, under 95%``
   * - the activity without its ``report.json``
     - ``no report.json of sign-off's run beside /tmp/tp/bare/activity, so
       the activity can't be matched to a database``

Release 1.0's tree stage was not estimated again, so its 70.3 mW from the
script that was not committed is not reproduced, and the rows of the
attempts' table stay as they were written down.
