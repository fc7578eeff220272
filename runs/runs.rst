Layout runs
===========

Runs up to route-5 used the outline frozen at the first full synthesis (die 265.14 x
132.57 um, core 260.82 x 128.25 um); route-6 uses the outline frozen from the frozen RTL
(die 272.16 x 136.08 um, core 267.84 x 131.76 um, 59.91% at the start). Runs up to route-3 used the RTL of the first full synthesis (75,293
cells, 59.77% at the start); route-4 and route-5 used the RTL with the lane and fit timing
changes (80,750 cells, 63.20% at the start). Setup and hold are the worst slacks in functional mode. Figures
from sign-off use its own extraction with 5% OCV; the others are the layout tool's estimates at
the stage named. Area is the standard-cell area without fill and taps, and utilization
counts cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (TNS)
     - Hold
     - Global-route overflow
     - Router violations
     - Cell area, utilization
     - Record
   * - place
     - detailed placement
     - +8.0 ps (0), SS, ideal clocks
     - not timed
     - not routed
     - not routed
     - 82,416 cells, 59.77% at the start
     - (earlier work)
   * - route-0
     - detailed route; fill stopped (no SLVT filler named)
     - +1.3 ps (0), SS, global routes
     - +9.1 ps, global routes
     - 11 gcells (M6), 2 between macros
     - 152, all M8
     - not measured
     - ``pdn_m8_straps.rst``
   * - route-1
     - GDS, full sign-off
     - +12.3 ps (0), SS, sign-off
     - +8.9 ps, FF, sign-off
     - 11 gcells (M6), 2 between macros
     - 0
     - 11,563.9 um2, 64.5%
     - ``signoff_first_route.rst``
   * - route-2
     - detailed route
     - +3.5 ps (0), SS, global routes
     - +9.4 ps, global routes
     - 9 gcells, 0 between macros
     - 142, all M8 (wide-metal spacing of 0.56 um SRAM straps)
     - not measured
     - ``pdn_m8_straps.rst``
   * - route-3
     - ECO, GDS, partial sign-off (VSS drop 4.68%)
     - +9.3 ps, both corners, layout-tool extraction
     - +9.2 ps, layout-tool extraction
     - 9 gcells, 0 between macros
     - 0
     - not measured
     - ``clock_match.rst``, ``channel_use.rst``
   * - route-4
     - GDS, full sign-off (VSS drop 4.49%)
     - +19.3 ps (0), SS, sign-off
     - +8.0 ps, FF, sign-off
     - 1 gcell between macros (raw-bank channel)
     - 0
     - 12,574.4 um2, 67.5%
     - ``signoff_final.rst``
   * - route-5
     - GDS, full sign-off (drop VDD 2.59%, VSS 2.89%)
     - +18.5 ps (0), SS, sign-off
     - +8.9 ps, FF, sign-off
     - 0 between macros
     - 0
     - 12,592.8 um2, 67.6%
     - ``signoff_final.rst``
   * - route-6
     - GDS, full sign-off (drop VDD 4.55%, VSS 2.90%)
     - +16.3 ps (0), SS, sign-off
     - +8.4 ps, FF, sign-off
     - 0 between macros, worst layer M6 at 71.5%
     - 0
     - 12,468.3 um2, 59.91% at the start
     - ``outline_refreeze.rst``
   * - ir1 to ir3
     - detailed route, own drop run (grid trials, best VDD 2.01%, VSS 1.96%)
     - +11.9 ps, layout-tool extraction
     - +9.2 ps, layout-tool extraction
     - 0 between macros
     - 0 (ir2: 52,560)
     - not measured
     - ``ir_grid.rst``
   * - route-7
     - GDS, full sign-off from a clean clone, SIGNOFF PASS (drop VDD 2.01%, VSS 1.95%)
     - +18.2 ps (0), SS, sign-off
     - +9.1 ps, FF, sign-off
     - 0 between macros, worst layer M6 at 68.7%
     - 0
     - 80,627 cells, 59.91% at the start
     - ``ir_grid.rst``, ``signoff_base.rst``
   * - eco-1
     - convergence ECO on route-7, GDS, full sign-off of the ECO configuration (all but
       ``record`` passed; 176 cells added, 149 removed, 5 resized, 2 moved)
     - +14.1 ps (0), SS, sign-off
     - +9.1 ps, FF, sign-off
     - 0 between macros, worst layer M6 at 68.7%
     - 0
     - 80,627 cells before the ECO, 59.91% at the start
     - ``eco_first.rst``
   * - release 1.0
     - both revisions from a clean clone of c0bdc2c, SIGNOFF PASS and ``--release`` PASS for
       each
     - +18.2 ps base, +14.1 ps ECO, SS, sign-off
     - +9.1 ps, FF, sign-off
     - 0 between macros, worst layer M6 at 68.7%
     - 0
     - as route-7 and eco-1
     - ``release.rst``
   * - release 1.0.1
     - both revisions from a clean clone of bd1e258 (tests and documents added), SIGNOFF
       PASS and ``--release`` PASS for each; five DRC draws each
     - +18.2 ps base, +14.1 ps ECO, SS, sign-off
     - +9.1 ps, FF, sign-off
     - 0 between macros, worst layer M6 at 68.7%
     - 0
     - as route-7 and eco-1
     - ``release.rst``, ``drc_draws.rst``
   * - release 1.1
     - both revisions from a clean clone of 8756948 beside the 1.5 GHz grade, SIGNOFF PASS
       and ``--release`` PASS for each; netlist and DEFs byte for byte those of 1.0.1
     - +18.2 ps base, +14.1 ps ECO, SS, sign-off
     - +9.1 ps, FF, sign-off
     - 0 between macros, worst layer M6 at 68.7%
     - 0
     - as route-7 and eco-1
     - ``release.rst``
   * - release 1.2
     - both revisions with spares and the metal-only ECO from a clean clone of 1885320,
       SIGNOFF PASS and ``--release`` PASS for each; netlist and DEFs byte for byte as
       recorded
     - +17.5 ps base and ECO, SS, sign-off
     - +8.4 ps, FF, sign-off
     - 0 between macros, worst layer M6 at 75.4%
     - 0
     - as spare-2 and metal-7
     - ``release.rst``
   * - gate-1
     - route, sign-off slack, power and clocks (FAIL electrical and port buffers in a
       later whole run)
     - +17.5 ps, SS, sign-off
     - +7.2 ps, FF, sign-off
     - 0 between macros
     - 0
     - 85,814 placed, 76,473 synthesized with 243 clock gates
     - ``power_recovery.rst``
   * - weight-1, weight-0.3, reserve, flop-size, clusters
     - route, sign-off power, each dropped
     - +12.2 to +15.1 ps, layout tool
     - +4.9 to +9.0 ps, layout tool
     - 0 between macros
     - 0
     - 84,651 to 89,211 placed
     - ``power_recovery.rst``
   * - gate-2
     - GDS, full sign-off of base and ECO, SIGNOFF PASS (commit fdea999)
     - +17.0 ps, SS, sign-off
     - +11.2 ps, FF, sign-off
     - 0 between macros, worst layer M6 at 49.6%
     - 0
     - 86,638 placed, 12,556 um2; ECO 0 added, 21 spares
     - ``power_recovery.rst``, ``metal_eco.rst``
   * - edge-1
     - GDS, full sign-off of base and ECO, SIGNOFF PASS (commit 3dfd6bf); SRAM stacks
       off the pin edges
     - +21.5 ps, SS, sign-off
     - +11.7 ps, FF, sign-off
     - 0 between macros, worst layer M6 at 50.7%
     - 0
     - 86,800 placed, 12,569 um2; ECO 0 added, 21 spares
     - ``channel_use.rst``, ``power_recovery.rst``
   * - pipe-1
     - GDS, full sign-off of base and ECO (commit f9738fa), all checks pass but
       ``record``; held pipeline registers
     - +17.4 ps, SS, sign-off
     - +10.5 ps, FF, sign-off
     - 0 between macros, worst layer M4 at 55.4%
     - 0
     - 86,920 placed, 12,580 um2; ECO 0 added, 27 spares
     - ``pipelines.rst``, ``power_recovery.rst``
   * - slvt-2
     - GDS, sign-off of ``slack``, ``power``, ``ir``, ``clocks`` and ``electrical`` only,
       each passing (commit 27b2fe6's settings); repair may use SLVT
     - +19.8 ps, SS, sign-off
     - +9.0 ps, FF, sign-off
     - 0 between macros, worst layer M4 at 60.8%
     - 0
     - 84,441 placed, 12,257 um2; ECO 0 added, 26 spares
     - ``pipelines.rst``
   * - release 1.4
     - both revisions from a clean clone of b78f16d, SIGNOFF PASS and ``--release`` PASS
       for each; netlist and DEFs byte for byte those of slvt-2
     - +19.8 ps base and ECO, SS, sign-off
     - +9.0 ps base and ECO, FF, sign-off
     - 0 between macros, worst layer M4 at 60.8%
     - 0
     - as slvt-2
     - ``release.rst``
   * - replay-1
     - GDS of both revisions with the replay window mended, the SRAM checks margined and
       ``scan_en`` timed in shift (commit 60a9ca8); sign-off timing fails hold in shift
       mode at a spare flop's scan enable
     - +23.3 ps, SS, sign-off
     - -10.9 ps, FF, shift mode, sign-off
     - 0 between macros
     - 0
     - 711 hold cells in the clock ECO stage; ECO 0 added, 28 spares
     - ``replay_window.rst``
   * - replay-2
     - as replay-1 with ``scan_en`` hold left to repair (commit f6ceca4); sign-off timing
       passes
     - +20.7 ps, SS, layout tool
     - +10.2 ps, layout tool
     - 0 between macros
     - 0
     - 655 hold cells in the clock ECO stage; ECO 0 added, 28 spares
     - ``replay_window.rst``
   * - release 1.5
     - both revisions from a clean clone of 5b3d17f, SIGNOFF PASS for each; netlist,
       DEFs and GDS byte for byte those of replay-2
     - +28.9 ps base, +29.1 ps ECO, SS, sign-off
     - +9.9 ps base and ECO, FF, sign-off
     - 0 between macros, worst layer M6 at 53.5%
     - 0
     - 85,970 placed, 12,401 um2; ECO 0 added, 28 spares
     - ``release.rst``

1.5 GHz grade
-------------

The grade's runs use the same outline and floorplan, with the grade's synthesis and tree.
Setup and hold are the worst functional slacks; figures of the layout tool are its own
extraction after the route stage, those of sign-off say so.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Hold
     - Global-route overflow
     - Router violations
     - Cells, utilization
     - Record
   * - grade-0
     - route, sign-off timing group (FAIL electrical: two unbuffered AXI inputs)
     - +12.9 ps, SS, sign-off
     - +9.0 ps, FF, sign-off
     - 0 between macros
     - 0
     - 82,264 synthesized, 60.30% at the start
     - ``grade_1500_baseline.rst``
   * - grade-1
     - GDS, full sign-off, SIGNOFF PASS
     - +13.9 ps, SS, sign-off
     - +9.0 ps, FF, sign-off
     - 0 between macros, worst layer M6 at 67.0%
     - 0
     - 90,099 placed, 12,771 um2
     - ``grade_1500_closure.rst``
   * - slvt, margin-15, region-1 to region-3
     - tree stage or route, each dropped
     - +10.0 to -19.4 ps, layout tool
     - +5.1 to +8.5 ps, layout tool
     - up to 2 edges (region-2)
     - 0
     - 88,262 to 89,736
     - ``grade_1500_closure.rst``
   * - eco-a to eco-c
     - ECO stage; eco-a and eco-b over the limit, eco-c FAIL electrical (slew)
     - +0.2 to +4.6 ps, layout tool; eco-c +9.1 ps, sign-off
     - +2.9 to +3.0 ps, layout tool
     - 0 between macros
     - 0
     - 337, 348 and 176 added
     - ``grade_1500_closure.rst``
   * - gate-2, 1.5 GHz
     - GDS, full sign-off of base and ECO, SIGNOFF PASS (commit fdea999); the channel
       target fails on one gcell
     - +10.2 ps, SS, sign-off
     - +10.3 ps, FF, sign-off
     - 1 gcell over the adjusted capacity between the south-east coefficient banks,
       worst layer M6 at 61.5%
     - 0
     - 90,206 placed, 12,773 um2; ECO 0 added, 23 spares
     - ``power_recovery.rst``, ``metal_eco.rst``
   * - edge-1, 1.5 GHz
     - GDS, full sign-off of base and ECO, SIGNOFF PASS (commit 3dfd6bf); SRAM stacks
       off the pin edges
     - +14.4 ps, SS, sign-off
     - +8.8 ps, FF, sign-off
     - 0 between macros, worst layer M6 at 66.7%
     - 0
     - 89,793 placed, 12,777 um2; ECO 0 added, 23 spares
     - ``channel_use.rst``, ``power_recovery.rst``
   * - pipe-1, 1.5 GHz
     - GDS, full sign-off (commit f9738fa), SIGNOFF FAIL on ``slack`` and ``record``; held
       pipeline registers
     - -3.6 ps, SS, sign-off
     - +10.2 ps, FF, sign-off
     - 0 between macros, worst layer M6 at 49.3%
     - 0
     - 90,673 placed, 12,956 um2; ECO 0 added, 26 spares
     - ``pipelines.rst``, ``power_recovery.rst``
   * - slvt-2, 1.5 GHz
     - GDS, sign-off of ``slack``, ``power``, ``ir``, ``clocks`` and ``electrical`` only,
       each passing (commit 27b2fe6's settings); repair may use SLVT
     - +13.5 ps, SS, sign-off
     - +7.7 ps, FF, sign-off
     - 0 between macros, worst layer M4 at 50.9%
     - 0
     - 87,027 placed, 12,471 um2; ECO 0 added, 26 spares
     - ``pipelines.rst``
   * - release 1.4
     - all four configurations from a clean clone of b78f16d, SIGNOFF PASS and
       ``--release`` PASS for each
     - +13.5 ps base and ECO, SS, sign-off
     - +7.7 ps base, +7.8 ps ECO, FF, sign-off
     - 0 between macros, worst layer M4 at 50.9%
     - 0
     - as slvt-2
     - ``release.rst``
   * - replay-1, 1.5 GHz
     - as replay-1 at 1.4 GHz (commit 60a9ca8)
     - +10.2 ps, SS, layout tool
     - +9.5 ps, layout tool
     - 0 between macros
     - 0
     - ECO 0 added, 24 spares
     - ``replay_window.rst``
   * - replay-2, 1.5 GHz
     - as replay-2 at 1.4 GHz (commit f6ceca4); sign-off timing passes
     - +11.3 ps, SS, layout tool
     - +8.1 ps, layout tool
     - 0 between macros
     - 0
     - ECO 0 added, 24 spares
     - ``replay_window.rst``
   * - release 1.5, 1.5 GHz
     - as release 1.5 at 1.4 GHz
     - +18.7 ps base and ECO, SS, sign-off
     - +8.0 ps base and ECO, FF, sign-off
     - 0 between macros, worst layer M6 at 58.6%
     - 0
     - 85,830 placed, 12,395 um2; ECO 0 added, 24 spares
     - ``release.rst``
   * - eco-grade-1
     - ECO on grade-1, GDS, full sign-off, SIGNOFF PASS
     - +13.8 ps, SS, sign-off
     - +1.9 ps, FF, sign-off
     - 0 between macros, worst layer M6 at 67.0%
     - 0
     - 140 added, 4 moved
     - ``grade_1500_closure.rst``
   * - release 1.1
     - all four configurations from a clean clone of 8756948, SIGNOFF PASS and
       ``--release`` PASS for each
     - +13.9 ps base, +13.8 ps ECO, SS, sign-off
     - +9.0 ps base, +1.9 ps ECO, FF, sign-off
     - 0 between macros, worst layer M6 at 67.0%
     - 0
     - as grade-1 and eco-grade-1
     - ``release.rst``
   * - spare-1
     - both grades to GDS with 73 spare clusters; 1.4 GHz full sign-off, all but
       ``record`` (the cell area moved)
     - +17.5 ps at 1.4 GHz, SS, sign-off
     - +8.4 ps, FF, sign-off
     - 0 between macros
     - 0
     - 1,299 spares; rows of the north channel left unsampled
     - ``spares_base.rst``
   * - spare-2
     - both grades to GDS with 79 spare clusters, SIGNOFF PASS at 1.4 GHz; 1.5 GHz
       hold -0.2 ps in sign-off until its hold repair aimed at 10 ps
     - +17.5 ps and +14.6 ps, SS, sign-off
     - +8.4 ps and +3.2 ps, FF, sign-off
     - 0 between macros, worst layer M6 at 75.4% (1.4 GHz)
     - 0
     - 88,974 and 91,346 placed, 1,403 and 1,407 spares
     - ``spares_base.rst``
   * - metal-1 to metal-6
     - metal-only ECO stage on spare-1, each round timed after routing
     - -111.5 ps to the base's, layout tool
     - the base's, layout tool
     - 0 between macros
     - 0
     - 0 added or moved, 22 to 24 spares
     - ``metal_eco.rst``
   * - metal-7
     - metal-only ECO on spare-2, full sign-off of both ECO configurations
     - +17.5 ps and +12.1 ps, SS, sign-off
     - +8.4 ps and +3.2 ps, FF, sign-off
     - 0 between macros
     - 0
     - 0 added or moved, 23 and 24 spares
     - ``metal_eco.rst``
   * - release 1.2
     - all four configurations from a clean clone of 1885320, SIGNOFF PASS and
       ``--release`` PASS for each
     - +14.6 ps base, +12.1 ps ECO, SS, sign-off
     - +3.2 ps base and ECO, FF, sign-off
     - 0 between macros, worst layer M6 at 68.7%
     - 0
     - as spare-2 and metal-7
     - ``release.rst``
   * - hold-gap
     - route and clock ECO stages again from release 1.2's tree database, with the route
       stage's estimates by the extraction rules and up to three repair rounds; sign-off
       slack only
     - +11.6 ps, SS, sign-off
     - +9.3 ps, FF, sign-off
     - 0 between macros, worst layer M6 at 65.5%
     - 0
     - 97,072 cells other than fillers, 221 more hold buffers than release 1.2
     - ``hold_gap.rst``

Continuous integration
----------------------

From commit 26dc87a (release 1.5's build inputs, commit 5b3d17f, with the byte check on
``runs/release_1.5.sha256``), ``.ci/run`` from a clean clone with an empty home folder
passed in 74 minutes 49 seconds (4,489 s), beside three of the release's ``--release``
sign-off runs on the same machine. It included the bin depth measure of both grades (listed
miss) with its failing inputs, and the byte check matched all ten files. Alone on the
machine it took about 31 minutes in release 1.4; this run was not repeated alone.

From commit b8567da (the documents of release 1.2; its build inputs are those of commit
1885320), ``.ci/run`` from a clean clone with an empty home folder passed in 30 minutes 46
seconds (1,846 s), beside the seeded DRC draws 2 and 3 of the 1.4 GHz release layouts and
the rebuild of the earlier releases: the lock, design, bench, coverage and mutant checks
of both 1.4 GHz revisions and the lock, design and bench checks of both 1.5 GHz
revisions, the spare report (1,403 spares in 79 clusters, farthest row sample 19.8 um from
a cluster) and the floorplan check with its spare checks and both failing inputs
(``turned_macro`` and ``floating_spare``), each grade's routed checks (1.4 GHz setup +13.4
ps and hold +8.6 ps by the flow's own timing, 0 router violations; the metal-only ECO
+13.3 ps and +8.6 ps), equivalence of both revisions of both grades, the frozen check of
both ECO revisions (10 of 10 items each, in its own folder), and the release match of all
six netlists and DEFs. On the first machine, commit 1885320 itself had passed ``.ci/run``
in 32 minutes 28 seconds beside its first release run; that machine's logs were lost with
it.

From commit 6ce2b37 (release 1.4's build inputs, commit b78f16d, with the byte check on
``runs/release_1.4.sha256``), ``.ci/run`` from a clean clone with an empty home folder
passed in 31 minutes 24 seconds (1,884 s), alone on the machine after the release run: the
skew stop failed on its 5 ps limit as it must, the routed checks of both grades and
revisions passed with no listed miss (``slack: pass setup 12.7 ps`` and ``hold 9.2 ps`` at
1.4 GHz, 9.0 and 8.1 ps at 1.5 GHz, on the flow's extraction), the ECO stage stopped on its
150 ps test limit in both grades (``make eco-slew-fails``), the power breakdown failed on
its bad copies and passed the good one, equivalence of all four netlists with their hints
passed, the frozen checks passed in their own folders, and the six netlists and DEFs
matched ``runs/release_1.4.sha256``.

From commit 2d08223 (release 1.4.1's build inputs: release 1.4's with the GDS streamed
without time stamps, and the byte check on ``runs/release_1.4.1.sha256``), ``.ci/run``
from a clean clone with an empty home folder passed in 47 minutes 8 seconds (2,828 s),
beside four sign-off DRC draws of the 1.4 GHz base (8 of the 15 cores): the checks of
release 1.4's run as before (routed checks +12.7 ps setup and +9.2 ps hold at 1.4 GHz,
+9.0 ps and +8.1 ps at 1.5 GHz by the flow's own timing), and in addition the four GDS
streams, the window counter refusing its nine faulty draws, the GDS XOR failing on the
moved wire and the moved via and on its four bad files, and the byte check of the six
netlists and DEFs and the four GDS files. Alone on the machine it would take about 36
minutes (release 1.4's 31 minutes and about 5 minutes for the streams and the XOR test);
that was not measured.

From commit a607cc2 (run pipe-1's build inputs, the held pipeline registers),
``.ci/run`` from a clean clone with an empty home folder passed in 41 minutes 14 seconds
(2,474 s), beside the whole sign-off of run pipe-1 on the same machine: the routed checks of
both grades and revisions passed, the 1.5 GHz base's and ECO's setup miss printed as listed
(``slack: LISTED setup -10.1 ps``), the ECO stage stopped on its 150 ps test limit in both
grades (``make eco-slew-fails``), equivalence of all four netlists with their hints passed,
and the six netlists and DEFs matched ``runs/pipe-1.sha256``. Run alone it would take less;
the limit is 45 minutes.

From commit 6b77842 (release 1.3's build inputs, with the route check's listed misses),
``.ci/run`` from a clean clone with an empty home folder passed in 31 minutes 19 seconds
(1,879 s): the routed checks of both grades and revisions passed, the 1.5 GHz ECO
revision's slew miss printed as listed, and the six netlists and DEFs matched
``runs/release_1.3.sha256``. The run before it, of commit 9cc5587, failed on that miss
(``route check: FAIL max_slew: 7 pins over their slew limit`` in ``make GRADE=1500
eco-route-check``) after 1,513 s; the miss was found there.

From commit ad47292 (the gated bases of both grades, with the clock skew stop, the power
check and its breakdown in ``make ci``), ``.ci/run`` from a clean clone with an empty home
folder passed in 30 minutes 39 seconds (1,839 s): the skew stop failed on its 5 ps limit as
it must, the routed checks passed with slew and load, equivalence with the gating hints
and the scan shift test passed, the breakdown failed on all thirteen bad copies of the
power run and passed the good one, both ECO revisions passed their frozen checks and
equivalence, and the six netlists and DEFs matched ``runs/layout.sha256``.

From commit 8756948 (release 1.1, with the 1.5 GHz grade in ``make ci``), ``.ci/run`` from
a clean clone with an empty home folder passed in 29 minutes 13 seconds, beside the
release run's ``make signoff``: both 1.4 GHz revisions as before, the release match, and
the grade's lock, design and bench at its period, its power bench, its flow through
detailed routing (setup +8.0 ps, hold +9.0 ps by the flow's own timing, 0 router
violations), equivalence, the floorplan check, the early sign-off, and its ECO revision's
bench, routed check (+4.2 ps, +3.2 ps) and equivalence.

``make ci`` (through ``.ci/run``) from a clean clone at the commit that adds every clock
gate model to the scan test passed in 4 minutes 15 seconds on 8 threads: the sign-off's
lock, design and bench checks, synthesis, the flow through detailed routing and the ECO,
the routed check (setup +13.6 ps, hold +9.1 ps, 0 router violations), equivalence, the
scan shift test, the floorplan check and its failing case, and the early sign-off. The
run before it failed at the scan shift test, which had no model for a resized clock gate.

From commit efd3d5c, which adds coverage and mutants to the sign-off line and freezes the
60% outline, ``.ci/run`` from a clean clone passed in 6 minutes 24 seconds on 8 threads
(coverage passed, mutants 2 of 2 items, routed setup +12.0 ps and hold +8.4 ps by the
flow's own timing, 0 router violations).

From commit af1c46b (release 1.0.1's tests, the extra bench with the power monitors and
make drc-draws), ``.ci/run`` from a clean clone with an empty home folder passed in 16
minutes 55 seconds (1,015 s), beside a ``--release`` run: coverage passed, mutants 2 of 2
items in both revisions, the power bench passed all nine runs, routed setup +11.9 ps and
hold +9.2 ps by the flow's own timing, 0 router violations, and equivalence and the scan
shift test passed for both revisions.
