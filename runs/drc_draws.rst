DRC draws for release 1.0.1
===========================

Sign-off's drc check on ASAP7 runs its deck on 79 of the die's 392 windows (a grid of 28 by
14 windows of 9.72 um), and ``--seed`` draws other windows. Release 1.0 ran one draw. For
release 1.0.1 each revision was checked with five draws: draw 1 in the release run of
``make signoff``, and ``--seed`` 2 to 5 by ``make drc-draws``, each run with ``--only drc``,
``-j 2`` and an ``--out`` of its own. ``scripts/drc_windows.py`` places every window of a
run on the grid from the clipped GDS that the run leaves, and counts the windows that no
earlier draw had.

The seeded draws ran in a clean clone of commit 28b511c. Its routed DEFs are byte for byte
those of the release run of commit bd1e258 (same checksums, base and ECO), since this
release changes no layout input.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Base: windows new
     - Base: stock markers
     - ECO: windows new
     - ECO: stock markers
     - Violations
   * - 1 (release run)
     - 79
     - 53,424
     - 79
     - 53,569
     - 0
   * - ``--seed 2``
     - 63
     - 52,750
     - 63
     - 52,859
     - 0
   * - ``--seed 3``
     - 33
     - 52,133
     - 33
     - 52,276
     - 0
   * - ``--seed 4``
     - 27
     - 51,531
     - 27
     - 51,585
     - 0
   * - ``--seed 5``
     - 29
     - 52,870
     - 29
     - 52,901
     - 0

Every draw passed with 0 judged violations, and the two revisions drew the same windows
for each seed. Together the five draws checked 231 distinct windows of 392 in each
revision (58.9%). The other 161 windows were never checked by the deck, and 15 of the 20
windows that lie wholly under an SRAM macro are among them. Those
hold only the macros' pins and the wires over them, since the macros are black boxes.

Stock markers are the markers of the 17 rules that stock blocks break too, which sign-off
does not judge. Draw 1 of the base gave 53,424 in the release run and 53,425 in the run of
release 1.0 on the same DEF, so the count can move by one between two runs.

Sign-off lines::

   PASS  drc          3 of 3 items passed, 1907 s      (base, --seed 2)
   PASS  drc          3 of 3 items passed, 1773 s      (base, --seed 3)
   PASS  drc          3 of 3 items passed, 1660 s      (base, --seed 4)
   PASS  drc          3 of 3 items passed, 1543 s      (base, --seed 5)
   PASS  drc          3 of 3 items passed, 1902 s      (ECO, --seed 2)
   PASS  drc          3 of 3 items passed, 1784 s      (ECO, --seed 3)
   PASS  drc          3 of 3 items passed, 1647 s      (ECO, --seed 4)
   PASS  drc          3 of 3 items passed, 1527 s      (ECO, --seed 5)
   note: the deck ran on 79 of the die's 392 windows; --seed draws others

``scripts/drc_windows.py`` was seen to fail on a run folder without ``report.json``, on one
without windows, and on a run whose drc check had failed.

Not run
-------

A sixth draw (``--seed 6``) of each revision was started beside the release run and
stopped unfinished when the build disk filled, which also ended the first ``--release`` run
of the ECO revision (see runs/release.rst). It was not repeated, so its windows are not
counted. No draw covers the whole die, and the number of draws needed to reach every window
was not worked out.

DRC draws for release 1.2
=========================

The release 1.2 layouts carry the spare cells, and the ECO revisions are metal-only changes
of their bases, so the draws of release 1.0.1 no longer stand for them. After the release
run of commit 1885320, in the same clone and on its GDS files, each 1.4 GHz revision got
``--seed`` 2 to 5 and each 1.5 GHz revision ``--seed`` 2, each run with ``--only drc``,
``-j 2`` and an ``--out`` of its own, with the same commands as ``make drc-draws``. Seeds 2
and 3 of the 1.4 GHz grade ran side by side (four runs), then seeds 4 and 5 beside the
1.5 GHz grade's seed 2 (six runs). ``scripts/drc_windows.py`` counted the windows.

.. list-table::
   :header-rows: 1

   * - Draw
     - 1.4 GHz base: new windows, stock markers
     - 1.4 GHz ECO: new windows, stock markers
     - 1.5 GHz base: new windows, stock markers
     - 1.5 GHz ECO: new windows, stock markers
     - Violations
   * - 1 (release run)
     - 79, 53,404
     - 79, 53,434
     - 79, 52,684
     - 79, 52,707
     - 0
   * - ``--seed 2``
     - 64, 52,907
     - 64, 52,933
     - 60, 50,806
     - 60, 50,836
     - 0
   * - ``--seed 3``
     - 32, 52,537
     - 32, 52,567
     - not run
     - not run
     - 0
   * - ``--seed 4``
     - 27, 51,464
     - 27, 51,468
     - not run
     - not run
     - 0
   * - ``--seed 5``
     - 29, 53,421
     - 29, 53,440
     - not run
     - not run
     - 0

Every draw passed with 0 judged violations. The five draws checked 231 distinct windows of
392 in each 1.4 GHz revision (58.9%), and the two draws of the 1.5 GHz grade 139 (35.5%).
The other windows of each layout were never checked by the deck; no draw covers the whole
die. The base and its ECO drew the same windows for each seed in each grade.

Sign-off lines::

   PASS  drc          3 of 3 items passed, 1773 s      (1.4 GHz base, --seed 2)
   PASS  drc          3 of 3 items passed, 1659 s      (1.4 GHz base, --seed 3)
   PASS  drc          3 of 3 items passed, 1424 s      (1.4 GHz base, --seed 4)
   PASS  drc          3 of 3 items passed, 1404 s      (1.4 GHz base, --seed 5)
   PASS  drc          3 of 3 items passed, 1788 s      (1.4 GHz ECO, --seed 2)
   PASS  drc          3 of 3 items passed, 1703 s      (1.4 GHz ECO, --seed 3)
   PASS  drc          3 of 3 items passed, 1402 s      (1.4 GHz ECO, --seed 4)
   PASS  drc          3 of 3 items passed, 1371 s      (1.4 GHz ECO, --seed 5)
   PASS  drc          3 of 3 items passed, 1498 s      (1.5 GHz base, --seed 2)
   PASS  drc          3 of 3 items passed, 1472 s      (1.5 GHz ECO, --seed 2)

DRC of release 1.4.1
====================

Release 1.4.1 takes the four layouts of release 1.4 (commit b78f16d) through sign-off's drc
check window by window. It changes no layout geometry. The records of every draw are in
``runs/drc/``, one folder for each configuration.

The GDS that the draws read
---------------------------

The stream (``scripts/def_to_gds.py``) now writes the GDS without time stamps, so the same
DEF gives the same bytes, and logs the KLayout version (0.30.8) with the sums of the 14
platform files that it reads: the technology file with its layer map, the technology LEF,
the four cell LEFs, the four SRAM LEFs and the four cell GDS files. A clean clone of commit
b02cfc3, release 1.4's build inputs with the new stream, rebuilt all four layouts at 8
threads in 9.5 minutes. Its six netlists and DEFs matched runs/release_1.4.sha256, and its
four GDS sums are the new lines of runs/release_1.4.1.sha256, which is now the byte check
of ``make layout-match`` in CI:

.. list-table::
   :header-rows: 1

   * - Configuration
     - GDS sha256
   * - ``baroda_cei``
     - ``366a5920ff92...``
   * - ``baroda_cei_eco``
     - ``84ab73dadd38...``
   * - ``baroda_cei_1500``
     - ``b245d1685f72...``
   * - ``baroda_cei_1500_eco``
     - ``3a06866a2ff6...``

The draws ran in a clone of commit b02cfc3 whose build folder holds the release 1.4 netlists and
DEFs (the six sums matched) and GDS files streamed from them by the same script, with the
sums above. Each record carries the sum of the GDS that its run read, taken from the run's
report and checked against the stream's log, and ``scripts/drc_coverage.py`` pools records
of one GDS sum only.

Window size and edge reach
--------------------------

First, the 79 clips of draw 1 of the 1.4 GHz base were compared with
the whole layout, flattened (``make drc-clip-reach``, record
``runs/drc/baroda_cei/clip_reach.txt``). A window is a cell of a 28 by 14 grid over the die,
9.72 by 9.72 um. Its clip holds every shape of the layout that comes within 0.60 um of the
window, on every layer that the deck reads, and keeps each shape whole, so a wire that
crosses the edge reaches far past it. The layout's pin and label layers are in no clip, and
the deck reads none of them.

.. list-table::
   :header-rows: 1

   * - Layers
     - Nearest shape missing from a clip (um past the window)
     - Farthest clipped shape (um past the window)
   * - WELL, FIN, GATE, GCUT, ACTIVE, NSELECT, PSELECT, SDT
     - 0.604 to 0.648
     - 8.9
   * - LIG, LISD, V0
     - 0.601 to 0.605
     - 8.9
   * - SLVT, LVT
     - 0.648
     - 2.2
   * - M1, M2
     - 0.601
     - 153.4
   * - M3, M4, M5, M6, M7
     - 0.601 to 0.605
     - 36.7 to 94.9
   * - M8, M9
     - 0.610 and 0.630
     - 260.3 and 124.2
   * - V1 to V8
     - 0.601 to 0.624
     - 0.61 to 0.63

So two shapes that face each other across the edge between two windows, each within
0.60 um of it, lie in both windows' clips, and two M2 line ends 20 nm apart across an edge
are in both. The deck's longest metal and via rule reaches 1.0 um (M8.S.8 and M9.S.8),
under twice the 0.60 um, so every pair that a rule judges across an edge shares at least one
clip. The window-edge item is covered by the clip, and the stand-in check on strips along
the window edges was not needed and was not written. The one longer rule, the 30 um
latch-up tap distance (ACTIVE.LUP.1), reaches past every clip: a clip that lacks the tap of
a device's well raises a marker that the whole layout may not have, so the clip can fail a
window falsely but never pass it falsely. No draw raised it.

``tests/drc_clip_reach_fail.sh`` shows the measurement failing: on a copy of one clip with
the 722 M2 shapes cut that lie within 0.3 um outside its window, the nearest missing M2
shape lies 0.000 um past the edge and the check fails below 0.5 um, while the uncut clip
passes.

What counts
-----------

Only sign-off's drc check judges a window. Each draw is
``signoff run signoff/NAME.toml --only drc --seed N -j 2 --out FOLDER``, the command of
``make drc-draw``, run seven side by side on two cores each (four while CI ran). Two draws started
beyond seven in the first minutes were stopped and run again from the start. ``scripts/drc_windows.py`` writes the
draw's record only if its drc check passed with its violation and stock-marker figures
present, the deck ran on as many windows as the run's note gives, every window left its
marker database and the run's marker list holds as many lines as the stock-marker figure.
A draw that fails any of these gets no record, counts for nothing and is run again. ``make
drc-windows-fails`` shows the counter refusing nine faulty draws. The free space was
checked before each draw (at least 15 GB), and every run folder was cleared once its record
was written, draw 1's after its clips were measured.

A record places each window on the grid by the centre of the box that all its clipped
shapes touch, and counts each stock marker in the window that holds its centre, so a marker
that two windows report is counted once. Where a window was checked by several draws, its
markers are taken from the first.

The 1.4 GHz base
----------------

``baroda_cei`` got its full budget of 48 draws (``--seed`` 1 to 48).
Every draw passed with 0 violations, in 1,410 to 1,884 s (1,583 s on average), and every
record ties it to GDS ``366a5920ff92...``. Together they checked 360 of the 392 windows
(91.8%). The curve of new windows per draw flattens early: the draw prefers windows that
hold cells, so those mostly under the SRAM macros come late or not at all.

.. list-table::
   :header-rows: 1

   * - Draws (seeds)
     - New windows, draw by draw
     - Windows checked after the last
   * - 1 to 8
     - 79, 59, 38, 26, 27, 16, 10, 11
     - 266
   * - 9 to 16
     - 14, 10, 4, 5, 6, 5, 2, 2
     - 314
   * - 17 to 24
     - 3, 1, 5, 1, 1, 1, 5, 1
     - 332
   * - 25 to 32
     - 1, 2, 3, 1, 3, 0, 0, 1
     - 343
   * - 33 to 40
     - 2, 0, 5, 2, 1, 1, 1, 0
     - 355
   * - 41 to 48
     - 2, 1, 0, 0, 1, 0, 0, 1
     - 360

.. image:: drc/baroda_cei/coverage.png
   :width: 700

The picture (``make drc-coverage``) shades each window by how often it was checked, with
the count in it: red never, light orange once, orange twice, green three times or more. The
SRAM macros are outlined. The 32 windows that 48 draws did not reach are open
(``never`` lines of ``runs/drc/baroda_cei/coverage.txt``):

.. list-table::
   :header-rows: 1

   * - What the window holds
     - Windows
     - Columns, rows
   * - wholly under SRAM macros (their pins and the wires and grid over them)
     - 7
     - 13,2 13,3 13,10 13,12 17,2 17,10 21,11
   * - mostly under SRAM macros, no standard cell
     - 19
     - 5,7 10,6 13,0 16,1 16,2 16,11 17,0 20,2 20,12 21,0 21,13 24,11 24,13 27,1 27,2 27,3
       27,10 27,12 27,13
   * - partly under SRAM macros, with standard cells
     - 5
     - 5,5 (531 cells) 15,0 (1,295) 23,13 (93) 25,1 (274) 25,13 (204)
   * - standard cells only
     - 1
     - 0,1 (2,459 cells, at the west edge)

The 1.4 GHz ECO revision
------------------------

The XOR of ``baroda_cei_eco``'s GDS against its base's (``make drc-xor``, record
``runs/drc/baroda_cei_eco/xor.txt``), flattened through every via and standard cell, finds
differences on M2 to M7 and V1 to V6 only, in 55 windows grown by 1 um. The other 337
windows are the same, and each of them that a base draw checked counts as checked for the
ECO revision: 308 windows. The 55 that differ count only from draws on the ECO
revision itself, each credited from its own window list. A seed draws nearly the same
windows on both revisions, so the ECO draws took the seeds whose base draws held the most
of the 55 windows, chosen greedily: ``--seed`` 3, 4, 5, 9, 10, 15, 21, 23, 32, 35, 38 and
45, 12 draws of the budget of 24. Eleven of them drew the same 79 windows as on the base,
and seed 21 drew 25,11 in place of 3,1. Every one passed with 0 violations, in 1,544 to
1,795 s.

They checked 52 of the 55 windows that differ. The ECO revision has 360 of its 392 windows
checked in all, and the 32 that are open are exactly the base's 32. Three of them differ
from the base and were never checked on either revision: 16,11 (94% under a macro),
17,10 and 21,11 (wholly under macros). No base draw reached them, so no seed was known to
draw them, and the 12 remaining draws of the budget were not spent on a blind search.

.. image:: drc/baroda_cei_eco/coverage.png
   :width: 700

In the picture light blue marks a window credited from the base's draws alone.

The 1.5 GHz grade
-----------------

The 1.5 GHz base got its first 12 draws (``--seed`` 1 to 12), after the 1.4 GHz
grade as the plan orders. Every one passed with 0 violations, in 1,359 to 1,565 s,
and they checked 301 of its 392 windows (new windows draw by draw: 79, 55, 38, 27, 25, 14, 14, 16, 14, 13, 4, 2). The other
36 draws of its budget are still to run (``make GRADE=1500 drc-draw SEED=N``), and
91 windows are open so far, 17 of them wholly under SRAM macros
(``runs/drc/baroda_cei_1500/coverage.txt``).

.. image:: drc/baroda_cei_1500/coverage.png
   :width: 700

The XOR of ``baroda_cei_1500_eco`` against its base finds 51 windows that differ
(``runs/drc/baroda_cei_1500_eco/xor.txt``). The ECO revision has no draw of its own yet,
so only its windows that are the same as the base's count, through the base's draws: 262
of 392 so far. The
one draw of each 1.5 GHz layout in the release 1.4 run read the GDS with time stamps, so it
is not pooled.
