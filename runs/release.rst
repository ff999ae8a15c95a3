Release run release-1
=====================

Release 1.0 is the block that closure-5 signed off, with the hand-off views
committed and the abstract completed. The release run checks that a
complete build from a clean checkout gives the same block, the same views
and the same figures.

The run
-------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of
ebf1db0, with ``build`` linked to an empty folder of its own, from 03:54:06
to 06:56:57 UTC on 21 December 2026 (3 hours 3 minutes). It rebuilt every
stage from synthesis, wrote the views, ran every sign-off check on the ECO's
database and then the own scripts. Nothing else shared the machine except
two reading sessions and a few single-thread syntheses in other folders.

A first attempt at 8204cf1 was started at 03:52 and stopped in placement
two minutes later, when the abstract was given its antenna models
(ebf1db0); it decided nothing.

Stage times on 8 threads, from the flow's time files and, for the last
row, from the file times of the views and the end of the run:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - stage
     - closure-5 (min)
     - release-1 (min)
   * - synthesis to placement
     - 5.4
     - 5.6
   * - clock tree
     - 4.4
     - 4.9
   * - global route with the trunk pass
     - 11.0
     - 12.3
   * - detailed route and antenna rounds
     - 66.4
     - 82.8
   * - ECO
     - 22.3
     - 22.8
   * - GDS and views
     - 13.2
     - 14.3
   * - sign-off and own scripts
     - 37.1
     - 40.0

The detailed route took 16 minutes longer with the same result. Its log
reproduced closure-5's violation counts pass for pass; the cause of the
slower passes was not traced.

Verdict
-------

::

    PASS  rebuilt      10 of 10 items passed, 1 s
    ...
    SIGNOFF PASS pewee_wfr: 29 passed; not applicable: lock, frozen, levels, faults, record
    CHECK clock_skew PASS
    CHECK rules PASS
    CHECK scan_shift PASS
    CHECK macro_resets PASS
    CHECK four_state PASS
    CHECK four_state PASS
    FLOORPLAN PASS: build/pewee_wfr/7_eco.odb

``rebuilt`` ran for the first time in a complete run and found all ten
committed views (abstract, pin order, four Liberty models, four SDC files)
equal to the ones the run built. ``record`` wrote the 16 figures to
``runs/signoff.csv``, and the file came out byte for byte as committed, so
``git status`` in the clone was clean after the run.

Figures
-------

Every figure equals closure-5's (README table). The main ones, read from
this run's reports:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - closure-5
     - release-1
   * - setup, func slow / shift slow (ns)
     - +0.761 / +1.275
     - +0.761 / +1.275
   * - hold, fast corner (ns)
     - +0.077
     - +0.077
   * - power (mW), clock share
     - 68.5, 33.0
     - 68.5, 33.0
   * - IR drop, VDD (%)
     - 0.26
     - 0.26
   * - cells at synthesis, flip-flops
     - 60,119, 10,491
     - 60,119, 10,491
   * - placed cells, cell area (mm2)
     - 85,038, 1.475
     - 85,038, 1.475
   * - clock skew / insertion, own script (ns)
     - 0.454 / 2.376
     - 0.454 / 2.376
   * - trunk shapes below Metal4
     - 0
     - 0
   * - scan flush mismatches
     - 0
     - 0
   * - coverage lines / branches (%), mutants
     - 99.4 / 98.6, 30 of 30 and 20 of 20
     - 99.4 / 98.6, 30 of 30 and 20 of 20

The databases were compared with closure-5's build. ``6_final.odb``,
``6_final.def``, ``6_final.v``, ``7_eco.odb``, ``7_eco.def`` and
``7_eco.v`` are byte-identical. The SPEF files differ only in their
``*DATE`` line. The GDS files have the same size and differ in 2,370
bytes, all inside the date fields of the library header and of the 394
structure headers (compared record by record). The layout pictures drawn by
``scripts/layout_pictures.tcl`` from this run's ``7_eco.odb`` are
byte-identical to the committed ``layout_final.png`` and
``trunk_pins_final.png``.

What changed since closure-5
----------------------------

Between 3cc63c1 (closure-5) and ebf1db0 no RTL, constraint, flow stage or
sign-off limit changed. The commits added the committed views with their
``[[rebuilt]]`` entries, emptied the pending list, recorded
``runs/signoff.csv``, and changed ``flow/lef_outline.py``, which writes the
abstract after the final database exists: each signal pin now carries
``ANTENNAGATEAREA``, ``ANTENNADIFFAREA`` and ``ANTENNAPARTIALMETALAREA``
from the database, and the clock ports are ``USE CLOCK``. Its check
compares those lines with the database and failed on closure-5's abstract
with 137 problems (135 pins without antenna lines, 2 clock ports marked
``USE SIGNAL``). The written abstract was read back by OpenROAD's LEF
reader without warnings, which gave ``core_clk`` a gate area of 2.9016 um2
and ``dm_cmd[0]`` a diffusion area of 0.7086 um2.

The commits after ebf1db0 change only documents (``doc/``, ``runs/`` and
the README), which neither the flow nor sign-off reads. A complete run at
those commits was not made.

Left unchecked
--------------

Sign-off's extra DRC decks and the density check are left out, as in every
complete run, because one deck ran 105 minutes without finishing.
``lock`` and ``frozen`` were not applicable in this run. The stricter
antenna deck that the kit's notes give for chip tops was not run; the
block's SRAM abstracts carry their own antenna figures, and sign-off's
antenna check passed with 0 nets.
