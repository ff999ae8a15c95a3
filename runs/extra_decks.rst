Extra rule decks and density on releases 1.0 to 1.2
===================================================

Every complete run leaves out the kit's extra DRC decks and its density
rules (``decks.extra_rules = false`` in ``signoff/pewee_wfr.toml``), since
one extra deck once ran 105 minutes on one tile without finishing. The chip's
sign-off will run them over the block, so both were run once on release
1.0's final GDS, each through sign-off's ``drc`` check with a configuration
of its own and its own output folder, and the extra decks again on release
1.1's (extra-2, at the end of this record).

The runs
--------

Both ran on 21 December 2026 from a clean clone of ebf1db0 whose ``build``
was release-1's build folder, so they read release-1's ``7_eco.odb`` and
``7_eco.gds`` unchanged. Each had 3 threads beside other work on the
machine.

.. list-table::
   :header-rows: 1
   :widths: 14 40 18 28

   * - run
     - command
     - time
     - verdict
   * - extra-1
     - ``signoff run signoff/pewee_wfr_extra.toml --only drc -j 3``
     - 10:37 to 12:42 UTC, 7,462 s
     - PASS, 0 markers
   * - density-1
     - ``signoff run signoff/pewee_wfr_density.toml --only drc -j 3``
     - 10:37 to 11:37 UTC, 3,546 s
     - FAIL, 134 markers, all minimum density

extra-1 ran 862 KLayout rules: the 590 main rules, in three tiled parts
(front end 898 s, back end 736 s, wells 494 s), and the extra rules in six
parts of the kit's deck, each on one core in flat mode:

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - part
     - rules
     - time (s)
     - markers
   * - extra0
     - 179 rules of wells, buried layers, Activ, thick gate oxide, GatPoly,
       implants and contacts (NW.*, PWB.*, NBL.*, Act.*, AFil.*, TGO.*,
       Gat.*, GFil.*, pSD.*, nSDB.*, ...)
     - 6,329
     - 0
   * - extra1
     - LU.a
     - 1,003
     - 0
   * - extra2
     - LU.d
     - 1,761
     - 0
   * - extra3
     - LU.d1
     - 1,572
     - 0
   * - extra4
     - LU.c, LU.c1
     - 4,230
     - 0
   * - extra5
     - 88 rules of metal and via spacing and fill (M1.c to M5.d, MnFil.*,
       V1.b1 to V4.c1, TM1Fil.*, TM2Fil.*, Slt.*)
     - 1,127
     - 0

The part that had not finished in 105 minutes before is extra0, which
needed 105.5 minutes here. The sign-off lines:

::

    PASS  drc          3 of 3 items passed, 7462 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 862 KLayout rules; markers in /var/cache/pewee_decks/extra/drc
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist,
                  RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    figures: drc_violations=0

Release 1.0 is therefore clean under the kit's extra rules, with the SRAM
macros as the kit's black boxes. Nothing had to be fixed, and no change
goes into the next release for it.

Density
-------

density-1 ran the main rules again and the kit's density deck (2,628 s on
one core). The block carries no fill, so every minimum density fails and no
maximum does:

::

    fail rule/AFil.g: 1 (global Activ density, minimum 35%)
    fail rule/AFil.g2: 5 (Activ in an 800 x 800 um window, minimum 25%)
    fail rule/M1.j: 1, rule/M1Fil.h: 9
    fail rule/M2.j to rule/M5.j: 1 each, rule/M2Fil.h to rule/M5Fil.h: 28 each
    fail rule/TM1.c: 1, rule/TM2.c: 1
    figures: drc_violations=134

The densities by layer, and the fill the chip must add over the block, are
in the integration notes (Density and fill). GatPoly, at 18.8%, is the only
minimum that the block meets alone.

Extra decks on release 1.1 (extra-2)
------------------------------------

extra-2 ran the same command,
``signoff run signoff/pewee_wfr_extra.toml --only drc -j 3``, with its own
output folder, on a clean clone of 4b95da5 whose ``build`` was release-2's
build folder, from 20:08:21 to 21:12:32 UTC on 21 December 2026, niced,
beside the release run release-3 (8 threads). It read release-2's
``7_eco.odb`` and ``7_eco.gds``: release-3, the run that names release 1.1,
built a byte-identical ``7_eco.odb`` and a GDS that equals release-2's by
KLayout's ``strmcmp``, so the result holds for release 1.1's GDS.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - part
     - time (s, from its files)
     - markers
     - extra-1 time (s)
   * - front end
     - 334
     - 0
     - 898
   * - back end
     - 543
     - 0
     - 736
   * - wells
     - 193
     - 0
     - 494
   * - extra0
     - 3,347
     - 0
     - 6,329
   * - extra1 (LU.a)
     - 562
     - 0
     - 1,003
   * - extra2 (LU.d)
     - 1,032
     - 0
     - 1,761
   * - extra3 (LU.d1)
     - 786
     - 0
     - 1,572
   * - extra4 (LU.c, LU.c1)
     - 2,457
     - 0
     - 4,230
   * - extra5 (metal, via and fill rules)
     - 385
     - 0
     - 1,127

The parts' times run from each part's command file to its marker database.
They are about half of extra-1's; the cause was not looked into. The sign-off lines::

    PASS  drc          3 of 3 items passed, 3848 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 862 KLayout rules; markers in /var/cache/pewee_decks2/extra/drc
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist,
                  RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    figures: drc_violations=0

Release 1.1 is therefore clean under the kit's extra rules too, with the
SRAM macros as the kit's black boxes. The density rules were not run on
release 1.1.

Extra decks on release 1.2 (extra-3)
------------------------------------

extra-3 ran the same configuration on the final GDS of the dev run
spare-2, which equals release-4's by ``strmcmp`` (release 1.2, 900498c),
on 22 December 2026 from 00:35 to 01:35 UTC on 3 threads, beside the
release run::

    signoff run signoff/pewee_wfr_extra.toml --only drc --out /var/cache/pewee_dev2/extra3 -j 3

::

    PASS  drc          3 of 3 items passed, 3582 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 862 KLayout rules; markers in /var/cache/pewee_dev2/extra3/drc
            note: density was not checked

Release 1.2, with its 2,139 spare cells, is clean under the kit's extra
rules as well. The density rules were not run on it.

Extra decks on release 1.3 (extra-4)
------------------------------------

Release 1.3's nine redrawn metal and via masks had not been through the
extra decks. extra-4 ran the same configuration on release 1.3's GDS,
built again from 99291fe with ``make revision THREADS=8`` (its revised
database hashes as release-7's), on 22 December 2026 from 21:11 to 22:19
UTC on 3 threads::

    signoff run signoff/pewee_wfr_extra.toml --only drc -D stage=8_clamped -D gds_stage=8_clamped --out /var/cache/pewee_dev/so_extra_r13 -j 3

::

    PASS  drc          3 of 3 items passed, 4097 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

Release 1.3 is clean under the kit's extra rules as well.

Extra decks on the 8.70 ns layout (extra-5)
-------------------------------------------

extra-5 ran the same configuration on the final GDS of the dev run g3
(e750a38's design, with the withdrawn reset copies T1; runs/speed_grade.rst),
on 22 December 2026 from 22:59 to 00:00 UTC on 3 threads::

    signoff run signoff/pewee_wfr_extra.toml --only drc --out /var/cache/pewee_dev/so_extra_g3 -j 3

::

    PASS  drc          3 of 3 items passed, 3644 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The layout of the 115 MHz grade as g3 built it is clean under the kit's
extra rules.

Extra decks on release-9's layout (extra-6)
-------------------------------------------

extra-6 ran the same configuration on the final GDS of the release run
release-9 (d630661, the head's design with T1 withdrawn; runs/speed_grade.rst),
on 23 December 2026 from 04:01 to 05:03 UTC on 3 threads, beside other
runs::

    signoff run signoff/pewee_wfr_extra.toml --only drc --out /var/cache/pewee_dev/so_extra6 -j 3

::

    PASS  drc          3 of 3 items passed, 3690 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

Release-9's layout is clean under the kit's extra rules. The flow changed
after it (aef182d: no mirroring at placement, a longer trunk pass), so a
release of 2.0 built from the changed flow needs them again.

Extra decks on release 2.0's candidate (extra-7)
------------------------------------------------

extra-7 ran the same configuration on the final GDS of the dev run g8
(518fce2's design), on 23 December 2026 from 09:44 to 10:42 UTC on 3
threads, beside the release run release-12, whose GDS equals g8's once the
times of writing are set aside (``scripts/gds_hash.py``: 415a85a7...)::

    signoff run signoff/pewee_wfr_extra.toml --only drc --out /var/cache/pewee_g8/extra -j 3

::

    PASS  drc          3 of 3 items passed, 3456 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

Release 2.0's candidate layout is clean under the kit's extra rules.

Extra decks on release 2.1's candidate (extra-8)
------------------------------------------------

extra-8 ran the same configuration on the final GDS of the dev run g9
(89bd355's design), on 24 December 2026 from 00:30 to 01:28 UTC on 3
threads, beside the release run release-13, whose GDS equals g9's once the
times of writing are set aside (``scripts/gds_hash.py``: 45cf8407...)::

    signoff run signoff/pewee_wfr_extra.toml --only drc --out /var/cache/pewee_g9/extra8 -j 3

::

    PASS  drc          3 of 3 items passed, 3485 s

Release 2.1's candidate layout is clean under the kit's extra rules.

Not checked
-----------

The runs used the kit's decks as sign-off calls them. The stricter antenna
deck that the kit's notes give for chip tops was not run. Whether the
density deck counted the SRAM macros' inner shapes was not checked.
