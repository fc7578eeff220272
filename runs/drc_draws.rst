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
