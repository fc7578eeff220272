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
