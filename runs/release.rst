Release 1.0
===========

Release 1.0 is commit c0bdc2c. Both revisions were signed off from a
clean clone of that commit, with an empty build folder, beside the locked limits, on 8
threads.

``make signoff SIGNOFF_ARGS=--record`` took 37 minutes 26 seconds. It rebuilt synthesis and
the base layout to GDS, ran the sign-off command on ``signoff/baroda_cei.toml``, then the
equivalence proof, the scan shift test, the targets and the four-state check, and then did
the same for the ECO revision (patched copy, resynthesis, the ECO stage on the routed base,
GDS, ``signoff/baroda_cei_eco.toml`` and the ECO's own checks)::

   SIGNOFF PASS baroda_cei: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   equiv: PASS, the netlist equals the RTL
   targets: all passed
   xcheck                       BENCH PASS
   SIGNOFF PASS baroda_cei_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   equiv: PASS, the netlist equals the RTL
   scan: chain 12, 797 flops, 64 bits compared, PASS
   targets: all passed
   xcheck                       BENCH PASS

The recording left ``runs/signoff.csv`` unchanged. ``signoff run --release`` then ran on
each configuration in the same clone, one after the other::

   SIGNOFF PASS baroda_cei: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS baroda_cei_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff`` in the same clone wrote the views of both revisions in 54 seconds.

.. list-table:: Main figures of the release run
   :header-rows: 1

   * - Figure
     - base
     - ECO
   * - setup slack, SS with 5% OCV
     - +18.2 ps
     - +14.1 ps
   * - hold slack, FF
     - +9.1 ps
     - +9.1 ps
   * - static drop, VDD / VSS
     - 2.01% / 1.95%
     - 2.01% / 1.95%
   * - power on the workload
     - 110.7 mW
     - 110.7 mW
   * - instances added, removed, resized, moved
     - (start of the ECO)
     - 176, 149, 5, 2 (178 added or moved, limit 250)
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20

The ECO's ``u_seq.sigma2[5]`` survivor is new in the ECO draw, which differs from the base's
because the patched files differ. Continuous integration (``.ci/run``) passed from a clean
clone of the same commit in 17 minutes 32 seconds, with the ECO revision's bench, coverage,
mutants, stage, routed check, equivalence and scan test included.

Release 1.0.1
=============

Release 1.0.1 is commit bd1e258. It adds tests and documents only: the reads against
commits in the ``axi`` run, the ``STATUS`` writes in core reset and the write response held
over ``aresetn``, the drop stream of 1,024 dropped pairs in ``framing``, the ``reciprocal``
case, the SIGMA2 bit 5 bound of the case generator, and the power monitors as an extra
bench. No RTL, constraint or layout script changed, so both layouts are those of release
1.0 (the routed DEFs of both revisions are byte for byte those of a clean build of commit
28b511c).

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of bd1e258, with an empty build
folder, beside the locked limits, on 8 threads, took 34 minutes 39 seconds (2,079 s)::

   SIGNOFF PASS baroda_cei: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   equiv: PASS, the netlist equals the RTL
   scan: chain 15, 782 flops, 79 bits compared, PASS
   targets: all passed
   xcheck                       BENCH PASS
   SIGNOFF PASS baroda_cei_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   equiv: PASS, the netlist equals the RTL
   targets: all passed
   xcheck                       BENCH PASS

Every scan chain of both revisions passed. The recording left ``runs/signoff.csv``
unchanged, since no recorded figure moved. ``signoff run --release`` then ran on each
configuration in the same clone, one after the other::

   SIGNOFF PASS baroda_cei: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS baroda_cei_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base run took 1,173 s. The first ``--release`` run of the ECO revision stopped with a
crash when the build disk filled, beside DRC draws that were then stopped. It was run again
after space was freed and passed in 907 s. At a release the mutant check counts the
design's own bench only: base 29 of 30 (its survivor the smoother's raw read select, which
the power monitors catch) and 20 of 20, ECO 28 of 30 (the same survivor and ``u_seq.sigma2[5]``) and 20 of 20.

.. list-table:: Figures of the release run that moved from release 1.0
   :header-rows: 1

   * - Figure
     - base
     - ECO
   * - bench runs
     - 9, all pass
     - 12, all pass
   * - mutants caught, all and control (draw 1, with the power monitors)
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - DRC windows checked over five draws
     - 231 of 392, 0 violations
     - 231 of 392, 0 violations

Setup (+18.2 ps base, +14.1 ps ECO), hold (+9.1 ps), drop (2.01% and 1.95%), power
(110.7 mW) and the ECO's 178 of 250 cells added or moved are those of release 1.0. The
mutant draws 2 and 3 and the fourth draw are in doc/verification.rst (Mutation check), the
DRC draws in runs/drc_draws.rst.

Release 1.1
-----------

Release 1.1 adds the 1.5 GHz grade beside the unchanged 1.4 GHz revisions. Before the run,
the stale build folders of earlier work and of this release's trials were removed, leaving
105 GB free, and ``make signoff`` checked the space itself (``space check: 105 GB free
under build, 40 GB needed``). The release ran in a clean clone of commit 8756948, with the
locked files beside it and an empty home folder, on 8 threads. ``make signoff
SIGNOFF_ARGS=--record`` built both revisions of both grades from the sources and ran
sign-off and the project's own checks on all four configurations, in 4,550 s (75 minutes
50 seconds). During its first 30 minutes ``.ci/run`` ran beside it from another clean
clone of the same commit, which passed in 29 minutes 13 seconds.

.. code-block:: text

   SIGNOFF PASS baroda_cei: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS baroda_cei_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS baroda_cei_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS baroda_cei_1500_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Equivalence, the scan shift test through all 16 chains, the targets and the four-state
check passed for all four. The 1.4 GHz synthesized netlist and both final DEFs equal
release 1.0.1's byte for byte (``make release-match``), and the grade's final DEFs equal
those of the working runs grade-1 and eco-grade-1. The recording left
``runs/signoff.csv`` unchanged. ``signoff run --release`` then ran on each configuration in
the same clone, one after the other:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
     - Mutants at a release (all, control)
   * - ``baroda_cei``
     - SIGNOFF PASS, 29 passed
     - 872 s
     - 29 of 30, 20 of 20
   * - ``baroda_cei_eco``
     - SIGNOFF PASS, 30 passed
     - 986 s
     - 28 of 30, 20 of 20
   * - ``baroda_cei_1500``
     - SIGNOFF PASS, 29 passed
     - 950 s
     - 29 of 30, 20 of 20
   * - ``baroda_cei_1500_eco``
     - SIGNOFF PASS, 30 passed
     - 1,061 s
     - 28 of 30, 20 of 20

At a release the mutant check counts the design's own bench only, so each grade catches
what the 1.4 GHz revisions caught at release 1.0.1. With the extra bench, every
configuration caught 30 of 30 (base) or 29 of 30 (ECO) and 20 of 20 in control. No
further DRC draws were run for the 1.5 GHz grade. Each of its configurations passed the
one draw of its sign-off run, on a layout whose macros, grid and floorplan are those of the
1.4 GHz grade.

Release 1.2
-----------

Release 1.2 is commit 1885320. It adds 79 clusters of spare cells to both grades' bases
and makes both ECO revisions metal-only changes of those bases. A first release run of the
commit, on 23 December, passed ``make signoff`` and the ``--release`` run of
``baroda_cei``; its machine was shut down during the other three ``--release`` runs, and
its build folders were lost with it. The release was then run again in full on a new
machine, whose build disk held no earlier folders, so no stale folder had to be removed:
``make signoff`` checked the space itself (``space check: 120 GB free under build, 40 GB
needed``). The run used a clean clone of commit 1885320, with the locked files beside it,
on 8 threads. ``make signoff SIGNOFF_ARGS=--record`` built both revisions of both grades
from the sources (synthesis, the layout with the spare stage, the metal-only ECO stage on
the routed base, GDS) and ran sign-off and the project's own checks on all four
configurations, in 4,309 s (71 minutes 49 seconds)::

   SIGNOFF PASS baroda_cei: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS baroda_cei_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS baroda_cei_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS baroda_cei_1500_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Equivalence, the scan shift test through all 16 chains (64 chain runs in all, spare flops
included), the targets and the four-state check passed for all four. Both ECO
configurations passed the frozen check (10 of 10 items) with ``base_layers`` and
``clock_tree`` kept and no except list, and read 0 on the 250-cell goal. The recording left
``runs/signoff.csv`` as committed. ``signoff run --release`` then ran on each
configuration in the same clone, one after the other:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
     - Mutants at a release (all, control)
   * - ``baroda_cei``
     - SIGNOFF PASS, 29 passed
     - 1,013 s
     - 29 of 30, 20 of 20
   * - ``baroda_cei_eco``
     - SIGNOFF PASS, 30 passed
     - 957 s
     - 28 of 30, 20 of 20
   * - ``baroda_cei_1500``
     - SIGNOFF PASS, 29 passed
     - 781 s
     - 29 of 30, 20 of 20
   * - ``baroda_cei_1500_eco``
     - SIGNOFF PASS, 30 passed
     - 1,003 s
     - 28 of 30, 20 of 20

Slack in the ``--release`` runs equals that of the sign-off runs: setup +17.5, +17.5,
+14.6 and +12.1 ps at SS, hold +8.4, +8.4, +3.2 and +3.2 ps at FF. After the four runs,
``sha256sum --check runs/release_1.2.sha256`` passed on all six files (the synthesized
netlist and final DEFs of both revisions of both grades), so this run's layouts are byte
for byte those from which the sums were recorded. ``make handoff`` in the same clone then
wrote the views and spare lists of both revisions of both grades in 119 s, each timing
view in a session with its corner alone loaded. ``make handoff-liberty`` then read the
1.4 GHz base views in the standalone timer beside flat timing of the routed netlist: with
the 5% derate, the 36 figures compared (six ports, early and late or setup and hold, three
corners) agreed within 0.5 ps, and the fast view's clock-to-output figures are the fast
corner's (273.6 ps late at ``coef_valid``, against 510.2 ps in the slow view).

The layouts of the earlier releases were rebuilt from their own commits, each in a clean
clone, on 8 threads, after the ``--release`` runs:

- Release 1.0.1, commit bd1e258: ``make route eco-route`` took 180 s, and the synthesized
  netlist and both final DEFs equal the sums in ``runs/release_1.0.1.sha256`` (that commit
  has no ``make release-match`` yet, so the sums were compared by hand).
- Release 1.1, commit 8756948: ``make route eco-route`` took 211 s, and ``make
  release-match`` there passed, so its 1.4 GHz netlist and DEFs are release 1.0.1's, byte
  for byte. ``make GRADE=1500 route eco-route`` took 233 s. Release 1.1 recorded no sums
  for the 1.5 GHz grade; a rebuild from commit b45c6ce (release 1.1's record, with the
  same layout inputs) gave the same three files, whose sums are::

     0131688fcfb38d2229318d2bb5d6e6161ebd6742edf809ab9366a1157e977eae  build/grade_1500/synth/baroda_cei.v
     25b2897d251ea5cb0a83459c1a6066b9238ee19dd486856345728b3b5a63057d  build/grade_1500/flow/final.def
     1cbe2e35de9bfbff7e11fdd6f7df5ed26ef5e3cd68580662423224c8a9908813  build/grade_1500/eco/final.def

The 1.5 GHz synthesized netlist of release 1.1 equals release 1.2's, since the spare stage
comes after synthesis.

``.ci/run`` passed from a clean clone of commit b8567da (release 1.2's documents, with
the build inputs of 1885320) in 30 minutes 46 seconds, with an empty home folder, in
another clone beside the DRC draws below (runs/runs.rst, Continuous integration).

Sign-off's own run checks one DRC draw of 79 windows on each layout. After the release
run, the same clone's GDS files got more draws: ``--seed`` 2 to 5 on both 1.4 GHz
revisions (231 of the die's 392 windows in all, as for release 1.0.1) and ``--seed`` 2 on
both 1.5 GHz revisions (139 windows). Every draw passed with 0 violations
(runs/drc_draws.rst, DRC draws for release 1.2).

Release 1.3
-----------

Release 1.3 is commit 28841e1. Before the run the stale build folders were cleared, and
the build disk had 95 GB free. The run, from a clean clone of the commit beside the locked
limits, on 8 threads, started at 11:49 UTC on 24 December:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Verdict
   * - ``make signoff SIGNOFF_ARGS=--record`` (all four configurations, with the project's
       own checks)
     - 3,981 s
     - SIGNOFF PASS for ``baroda_cei`` (28 checks), ``baroda_cei_eco`` (29),
       ``baroda_cei_1500`` (28) and ``baroda_cei_1500_eco`` (29); equivalence, scan shift
       through 16 chains, targets and the four-state check pass for all four; the recorded
       figures unchanged
   * - ``signoff run signoff/baroda_cei.toml --release``
     - 786 s
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/baroda_cei_eco.toml --release``
     - 812 s
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/baroda_cei_1500.toml --release``
     - 799 s
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/baroda_cei_1500_eco.toml --release``
     - 747 s
     - SIGNOFF PASS, 30 checks
   * - byte check of the synthesized netlists and final DEFs against run edge-1's sums
     - 
     - all six equal; recorded as ``runs/release_1.3.sha256``

Sign-off figures of the run: setup at SS +21.5 ps (1.4 GHz) and +14.4 ps (1.5 GHz), hold
at FF +11.7 and +8.8 ps, the same in each ECO revision; power on the workload 107.8 and
115.9 mW, of which standard cells 36.87 and 39.97 mW (release 1.2: 40.29 and 44.27 mW);
static IR drop 2.28% and 2.44%; 86,800 and 89,793 placed cells; both ECO revisions 0 cells
added, removed, resized or moved, with 21 and 23 spares.

Release 1.2 was rebuilt from commit 1885320 in a clean clone on 8 threads, while the
edge-1 sign-off ran: ``make route eco-route`` took 195 s and ``make GRADE=1500 route
eco-route`` 213 s, and ``sha256sum --check runs/release_1.2.sha256`` found all six files
equal.

Sign-off's own DRC draw of 79 windows per layout passed; no further DRC draws were run on
the release 1.3 layouts.

Release 1.3 was rebuilt from commit 28841e1 in a clean clone on 8 threads after the release:
``make route eco-route`` took 200 s and ``make GRADE=1500 route eco-route`` 185 s, and
``sha256sum --check`` of its recorded sums (``runs/layout.sha256`` in that commit, now
``runs/release_1.3.sha256``) found all six files equal.

Release 1.4
-----------

Release 1.4 is commit b78f16d. It holds the fit's and the lane's pipeline registers between
items, checks slew and load in the metal-only ECO stage, evens the clock tree out after its
repairs and lets repair use SLVT (runs/pipelines.rst). Before the run the stale build
folders were cleared, and the build disk had 82 GB free (``space check: 82 GB free under
build, 40 GB needed``). The run, from a clean clone of the commit beside the locked limits,
on 8 threads, started at 21:50 UTC on 24 December:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Verdict
   * - ``make signoff SIGNOFF_ARGS=--record`` (all four configurations, with the project's
       own checks)
     - 5,507 s
     - SIGNOFF PASS for ``baroda_cei`` (28 checks), ``baroda_cei_eco`` (29),
       ``baroda_cei_1500`` (28) and ``baroda_cei_1500_eco`` (29); equivalence, scan shift
       through 16 chains, the targets (utilization printed as a listed miss) and the
       four-state check pass for all four; ``runs/signoff.csv`` renewed
   * - ``signoff run signoff/baroda_cei.toml --release``
     - 1,300 s
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/baroda_cei_eco.toml --release``
     - 1,207 s
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/baroda_cei_1500.toml --release``
     - 975 s
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/baroda_cei_1500_eco.toml --release``
     - 883 s
     - SIGNOFF PASS, 30 checks
   * - byte check of the synthesized netlists and final DEFs
     - 
     - all six equal run slvt-2's; recorded as ``runs/release_1.4.sha256``. The run's
       script also compared them with run pipe-1's sums, which the byte check read
       before: both netlists equal, the four DEFs differ, since SLVT in repair changed
       both layouts

``make handoff``, ``make handoff-liberty`` and ``make GRADE=1500 handoff-liberty`` ran in
the same clone beside the first ``--release`` runs and passed; the figures are in the
integration notes. The first ``--release`` run shared the machine with them; release 1.3's
``--release`` runs, each alone, took 747 to 812 s.

Excerpts of the four ``--release`` runs' output, in the order run (each run's check lines
for ``frozen``, ``slack``, ``power`` and ``ir``, a few of its figures, and its verdict;
the whole output is in the release clone's log, not kept)::

   PASS  slack        36 of 36 items passed, 630 s
   PASS  power        4 of 4 items passed, 1016 s
   PASS  ir           2 of 2 items passed, 1229 s
   figures: ... power_mw=103.59 setup_slack_ns=0.019847 hold_slack_ns=0.009036
   SIGNOFF PASS baroda_cei: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       10 of 10 items passed, 433 s
   PASS  slack        36 of 36 items passed, 570 s
   PASS  power        4 of 4 items passed, 911 s
   PASS  ir           2 of 2 items passed, 1163 s
   figures: ... power_mw=103.59 setup_slack_ns=0.019847 hold_slack_ns=0.009036 cells_added_moved=0
   SIGNOFF PASS baroda_cei_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  slack        36 of 36 items passed, 362 s
   PASS  power        4 of 4 items passed, 569 s
   PASS  ir           2 of 2 items passed, 768 s
   figures: ... power_mw=112.07 setup_slack_ns=0.013515 hold_slack_ns=0.007726
   SIGNOFF PASS baroda_cei_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       10 of 10 items passed, 269 s
   PASS  slack        36 of 36 items passed, 348 s
   PASS  power        4 of 4 items passed, 714 s
   PASS  ir           2 of 2 items passed, 870 s
   figures: ... power_mw=112.08 setup_slack_ns=0.013501 hold_slack_ns=0.007753 cells_added_moved=0
   SIGNOFF PASS baroda_cei_1500_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off figures of the run: setup at SS +19.8 ps (1.4 GHz) and +13.5 ps (1.5 GHz), hold
at FF +9.0 and +7.7 ps (+9.0 and +7.8 ps in the ECO revisions); power on the workload
103.6 and 112.1 mW, of which standard cells 32.62 and 36.16 mW (targets 34.25 and
37.63 mW; release 1.3: 36.87 and 39.97 mW); static IR drop 2.26% and 2.42%; clock skew in
sign-off 24.2 and 26.1 ps; 84,441 and 87,027 placed cells (release 1.3: 86,800 and
89,793); SLVT 17.4% and 20.6% of the cells; both ECO revisions 0 cells added, removed,
resized or moved, with 26 spares used in each, ``base_layers`` frozen with no except list.
Mutants by the design's own bench: 28 of 30 and 19 of 20 in both bases, 27 of 30 and 19 of
20 in both ECO revisions (bars 26 of 30 and 14 of 20).

Release 1.3 was rebuilt from commit 28841e1 in a clean clone on 8 threads before this
release, as the Release 1.3 section above records: its six recorded sums came out equal.

Sign-off's own DRC draw of 79 windows per layout passed; no further DRC draws were run on
the release 1.4 layouts.

Release 1.4.1
-------------

Release 1.4.1 is commit 2d08223. It changes no layout geometry: release 1.4's four
layouts are streamed to GDS without time stamps, the GDS sums join the byte check, and
sign-off's drc check is run on them window by window (runs/drc_draws.rst, DRC of release
1.4.1).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - rebuild of the four layouts from a clean clone of b02cfc3 (release 1.4's inputs with
       the new stream), 8 threads
     - 9.5 minutes
     - six netlists and DEFs equal to runs/release_1.4.sha256; four GDS sums, which
       runs/release_1.4.1.sha256 records
   * - ``.ci/run`` from a clean clone of 2d08223
     - 2,828 s, beside four DRC draws
     - passed; the byte check matched all ten files
   * - clip reach of draw 1 of the 1.4 GHz base
     - 226 s
     - every shape within 0.60 um of a window is in its clip, on every layer the deck reads
   * - DRC draws of ``baroda_cei`` (seeds 1 to 48)
     - 1,410 to 1,884 s each, seven side by side
     - 48 passed, 0 violations; 360 of 392 windows checked
   * - XOR of each ECO revision against its base
     - 34 and 47 s
     - 55 and 51 windows differ
   * - DRC draws of ``baroda_cei_eco``
     - 1,544 to 1,795 s each
     - 12 passed, 0 violations; 360 of 392 windows checked with the base's
       draws of the windows that are the same
   * - DRC draws of ``baroda_cei_1500`` (seeds 1 to 12)
     - 1,359 to 1,565 s each
     - 12 passed, 0 violations; 301 of 392 windows checked

The GDS files that every draw read are those of commit 2d08223 (and of b02cfc3, whose
stream writes the same bytes): ``366a5920ff92...`` for ``baroda_cei`` and
``84ab73dadd38...`` for ``baroda_cei_eco``. Each draw's record in ``runs/drc/`` carries the
sum, the KLayout version (0.30.8) and the sums of the 14 platform files that the stream
read. No draw was refused by the window counter. Eleven draws of the ECO revision stopped
at once on their first start, because the draw folder had no ECO source folder, whose
design file sign-off reads first; they were run again after ``make eco-src``, and
``make drc-draw`` now makes that folder first.

Release 1.5
===========

Release 1.5 is commit 5b3d17f. It closes the replay window when a pair is accepted instead
of at its Y symbol's first beat, margins the setup and hold checks at the SRAM inputs by
10%, times ``scan_en`` in shift mode, and lays out all four configurations again
(runs/replay_window.rst). The run was made in a clean clone of the commit, with an empty
build folder linked to the build disk, beside the locked limits, on 8 threads::

   space check: 107 GB free under build, 40 GB needed

``make signoff SIGNOFF_ARGS=--record`` took 6,214 s (103 minutes 34 seconds)::

   SIGNOFF PASS baroda_cei: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS baroda_cei_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS baroda_cei_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS baroda_cei_1500_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Equivalence with the synthesis hints, the scan shift test through all 16 chains and the
four-state check passed for all four, and the bin depth measure printed its listed miss on
both bases::

   bin depth: LISTED worst 62 cycles (bin 15, from the read of pilot 1), later pilot only worst 62 (bin 1023; 46 at bin 7 over the bins between two pilots), best 32 (bin 0), ...

The targets check failed in all four, on its listed rows alone::

   targets: FAIL utilization: the frozen RTL synthesized without clock gates, cells and macros 21512.4 um2, fills 60.96% of the 35290.6 um2 core (60% +- 1); it passes, but runs/target_misses.txt lists it as a miss, so take the row out

so ``make signoff`` ended with an error. Commit 26dc87a took the utilization rows out of
``runs/target_misses.txt``, which no build step reads, and ``make targets`` and ``make
eco-targets`` of both grades then passed on the same build (``targets: all passed`` four
times, utilization 60.96% in both grades). ``runs/signoff.csv`` was renewed from the run.

A first release run of commit 56dde1a had been stopped after the crossings check of its
first configuration failed in shift mode::

   fail unlisted/shift: 2 crossings with no [[crossing]] entry: aresetn (asynchronous) to u_axi_reset_sync.stage1 (clk), rst_n (asynchronous) to u_core_reset_sync.stage1 (clk)

With ``scan_en`` free in shift mode, sign-off searches the synchronizers' data inputs there
too; commit 5b3d17f lists the reset crossing for both modes.

``signoff run --release`` then ran on each configuration in the same clone, one after the
other, each into a folder of its own::

   SIGNOFF PASS baroda_cei: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS baroda_cei_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS baroda_cei_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS baroda_cei_1500_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 1,297, 1,553, 1,467 and 1,306 s. ``.ci/run`` passed from a clean clone of 26dc87a, whose
build inputs are those of 5b3d17f, in 4,489 s (74 minutes 49 seconds), with the last three
``--release`` runs going on beside it on the same machine.

The ten files of the run equal run replay-2's byte for byte and are recorded in
``runs/release_1.5.sha256``::

   build/synth/baroda_cei.v: OK
   build/flow/final.def: OK
   build/eco/final.def: OK
   build/grade_1500/synth/baroda_cei.v: OK
   build/grade_1500/flow/final.def: OK
   build/grade_1500/eco/final.def: OK
   build/flow/final.gds: OK
   build/eco/final.gds: OK
   build/grade_1500/flow/final.gds: OK
   build/grade_1500/eco/final.gds: OK

.. list-table:: Main figures of the release run
   :header-rows: 1

   * - Figure
     - 1.4 GHz base
     - 1.4 GHz ECO
     - 1.5 GHz base
     - 1.5 GHz ECO
   * - setup slack, SS with 5% OCV
     - +28.9 ps
     - +29.1 ps
     - +18.7 ps
     - +18.7 ps
   * - hold slack, FF
     - +9.9 ps
     - +9.9 ps
     - +8.0 ps
     - +8.0 ps
   * - static drop, VDD / VSS
     - 2.01% / 2.29%
     - 2.01% / 2.29%
     - 2.14% / 2.43%
     - 2.14% / 2.43%
   * - power on the workload, standard cells
     - 104.35 mW, 33.38 mW
     - 104.35 mW
     - 111.60 mW, 35.67 mW
     - 111.60 mW
   * - placed cells; ECO instances added, removed, resized, moved
     - 85,970
     - 0, 0, 0, 0; 28 spares, 60 nets
     - 85,830
     - 0, 0, 0, 0; 24 spares, 53 nets
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - DRC, sign-off's draw of 79 windows
     - 0 violations, 50,938 stock markers
     - 0 violations, 50,950
     - 0 violations, 51,497
     - 0 violations, 51,512
