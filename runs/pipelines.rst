Held pipeline registers (release 1.4 work)
==========================================

The fit and the lane now load a datapath pipeline register only in a cycle in which its
stage takes a valid item (the specification, Clock gating, Pipeline registers held between
items). This record covers the RTL change, how it was checked, the layouts of run pipe-1
and the 1.5 GHz grade, which does not close setup with it yet.

RTL change
----------

In the fit, 1,836 flops that loaded in every cycle of the open fit gate now load on their
stage's valid: the multiplier products, the determinant sums and determinant, the CORDIC
input, its 16 stages and its tail, the residual angle and the correction's digits and digit
pairs. Ten new load conditions cover them. The fit keeps 59 flops without an enable, all
of them valid bits and CORDIC stage modes.

In the lane, four new load conditions cover the registers whose value serves both cycles
of a bin (459 flops): the issue decode and pilot select on a taken bin, the interpolation
inputs on ``issued[1]``, the normalized determinant on ``issued[10]`` and the adjugate's
y gains on ``issued[11]``. A first version also gated the multiplicands, partial products,
sums and remainders, which change in both cycles of a bin, on the OR of their two issue
bits. On one 1.4 GHz layout of each version, sign-off's power on the workload read:

.. list-table:: Lane gating, 1.4 GHz, one layout each, mW
   :header-rows: 1

   * - Version
     - Standard cells
     - ``u_lane_0``
     - Lane clock gates
     - Lane tree
   * - release 1.3 RTL
     - 36.869
     - 23.242
     - 0.371
     - 2.875
   * - once-a-bin registers only
     - 36.181
     - 22.252
     - 0.508
     - 2.368
   * - two-cycle registers too
     - 36.342
     - 22.888
     - 2.097
     - 1.381

Those stages hold an item in 97.6% of the lane gate's open cycles, so their 294 extra
gates cost more than the idle cycles save. They load in every open cycle again.

Checks of the change
--------------------

Each was run on the merged RTL (commit 1880f9b) unless named otherwise.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench`` and ``make power-bench``, 1.4 GHz
     - 9 of 9 runs BENCH PASS in each
   * - ``tests/port_identity.sh`` against release 1.3's sources (commit 28841e1), all nine
       bench runs
     - 116 signals of the block's scope equal in every run (228,125 value changes in the
       workload run); the comparison fails on a dump with one ``model_data`` bit inverted
   * - ``make enable-activity``, Verilator and the simulator
     - 184 groups (147 before), no load with the enable low, no unknown enable, the two
       tables equal
   * - ``make xcheck``
     - BENCH PASS, no control output unknown after reset
   * - fit unit test with hold checks (``tests/unit/fit/run.sh``)
     - pass; every register that holds no item is filled with random values, and each of
       the ten load conditions forced high fails on its own group
   * - lane unit tests and ``tests/unit/lane/enable_mutants.sh``
     - 5 of 5 pass; of the four load conditions forced high and low, only the y gains'
       forced high survives, listed with its reason (its input is the same in both cycles
       and held between bins)
   * - ``make stage-activity``
     - the estimate's counts, unchanged by the RTL change
   * - equivalence of each routed netlist with its synthesis hints
     - proven for both grades and both ECO revisions (run pipe-1)

Mutants (review finding L4). The change adds 14 load conditions, each a mutant site whose
forced-high mutant only reloads a held value. Sign-off replaces such a mutant when its
proof decides. Release 1.3's own draw left 0 survivors in the base and 1 in the ECO, against
the bars of 26 of 30 and 14 of 20, so up to four undecided sites can be absorbed in the
base and three in the ECO. In a draw on the new lane RTL, four of its sites were drawn:
three were caught and one proved equivalent. In a draw on the new fit RTL, one survivor was
found, ``cei_fit_normalize.sv`` line 69, the valid bits' reset stuck at 0. That mutant
passes the full bench on release 1.3's RTL too, so it predates this change: a reset of two
cycles or more clears those bits through ``partial_valid``, and the core reset's minimum is
16 cycles.

Layout, run pipe-1
------------------

Both grades were built with the flow of commit f6ee41f, whose tree stage now evens the
tree out again after its setup and slew repairs (``repair_clock_tree``, judged by skew).
Without it the 1.5 GHz tree reached 31.0 ps of skew on global routes at SS, over the 30 ps
stop: the builder's own tree had 15.4 ps, and the repairs after it sized flops and moved
leaf buffers. The latest leaves were the lane reciprocal's registers behind an inferred
gate in series with the lane's gate.

The 1.4 GHz base closes: the router's check reads +12.6 ps of setup and +11.0 ps of hold
on extraction, and the tree 25.0 ps of skew at SS at the tree stage. Sign-off's figures are
in runs/power_recovery.rst.

1.5 GHz setup
-------------

The 1.5 GHz base misses setup by 10.1 ps on the flow's extraction at SS (sign-off read
-3.6 ps on the same layout). Synthesis is where it was lost: on its own estimate the new
netlist misses the 667 ps clock by 44 ps, against 7 ps for release 1.3's, with SLVT at 11.2%
of cells against 13.7%. The worst paths are the multiplier paths of every unit, lane to
Gram unit (-9.0 ps), fit products to determinant (-7.1 ps) and fit operands to products
(-6.3 ps), which read +10.9, +5.0 and +10.3 ps in release 1.3. The same synthesis of the
patched RTL for the ECO misses by only 8 ps, so the loss is in how synthesis maps this
netlist rather than in the new enables' paths. Each attempt below changed one thing and
was run to the tree stage's skew stop or through the route.

.. list-table:: 1.5 GHz attempts, run pipe-1's RTL
   :header-rows: 1

   * - Attempt
     - Synthesis estimate
     - Tree stage
     - Route and ECO stage
   * - flow of release 1.3
     - -44 ps
     - skew 31.0 ps at SS, stopped
     -
   * - tree evened out after repair (kept)
     - -44 ps
     - setup -9.3 ps, skew 25.2 ps
     - setup -10.1 ps, hold +10.2 ps
   * - synthesis effort high
     - -37 ps
     - setup -29.9 ps, skew 27.7 ps
     - setup -10.4 ps
   * - repair's area price 10 per period
     - -44 ps
     - setup -7.0 ps, skew 32.2 ps, stopped
     -
   * - leakage price 0.05 in synthesis (SLVT 22.1%)
     - -31 ps
     - setup +2.2 ps, skew 32.0 ps, stopped
     -
   * - leakage price 0.05 and area price 10
     - -31 ps
     - setup -18.1 ps, skew 23.9 ps
     - setup -18.2 ps
   * - leakage price 0.10 (SLVT 14.6%)
     - -55 ps
     - setup -8.3 ps, skew 26.2 ps
     - setup -8.0 ps
   * - leakage price 0.05, tree clusters of 12 sinks within 30 um
     - -31 ps
     - setup -14.3 ps, skew 34.1 ps, stopped
     -

Two further settings of the tree builder, no skew on purpose and a 15 ps skew limit, built
the same tree as before. The leakage price of 0.05 gave the best start for setup, but its
tree spread over 32 ps: the earliest leaves were flops driven straight by an inferred gate
without a leaf buffer, and the latest were the fit's new gated groups behind leaf buffers.
Evening the tree out afterwards found no round that improved it. A repair area price of 20
per period in the clock ECO stage alone, on the routed base of the kept attempt, resized 4
cells and found no further step (-10.1 ps). The miss was listed in
runs/route_check_misses.txt for the base and its ECO, with the cell count open: the
1.5 GHz base placed 90,673 cells against release 1.3's 89,793. Run slvt-2 below closed
both.

Run slvt-2: repair may use SLVT
-------------------------------

Where the SLVT went. Counting the thresholds of each stage's database of run pipe-1's
1.5 GHz base showed that synthesis's SLVT never reached the layout: the synthesized netlist
had 8,643 SLVT cells (11.2%), the placed one 3,225 and the final one 2,757 (3.0%). Both
grades barred SLVT from repair (``repair_slvt 0``, kept from release 1.1, whose trial
``slvt`` in runs/grade_1500_closure.rst had found 2 ps for it when setup already met). The
placement stage's setup repair sizes every cell for slack and area, and it may not keep a
cell on a barred master, so it swapped 5,400 SLVT cells to LVT (26,725 threshold changes
in all) and then bought the speed back with 1,527 buffers and 12,496 upsizes. Release 1.3's
base lost SLVT the same way (10,832 synthesized, 3,234 final), but its netlist started 37
ps nearer the clock.

The change. Both grades let repair use SLVT (``repair_slvt 1`` in flow/grade_1400.tcl and
flow/grade_1500.tcl); nothing else moved. The flow still stops over 28% SLVT at
placement, and the targets check measures the share of the final netlist. Leakage is
under 1% of standard-cell power at the typical corner, where the power figure is taken,
so the swap was expected to cost little and the saved buffers to gain.

.. list-table:: Run slvt-2 (commit 27b2fe6's settings, run from synthesis in a build folder of its own) against run pipe-1
   :header-rows: 1

   * - Figure
     - 1.4 GHz, pipe-1
     - 1.4 GHz, slvt-2
     - 1.5 GHz, pipe-1
     - 1.5 GHz, slvt-2
   * - placement stage's repair, last setup
     - +5.1 ps
     - +12.3 ps
     - -15.2 ps
     - +11.6 ps
   * - setup / hold on the flow's extraction
     - +12.6 / +11.0 ps
     - +12.7 / +9.2 ps
     - -10.1 / +10.2 ps
     - +9.0 / +8.1 ps
   * - setup at SS / hold at FF, sign-off
     - +17.4 / +10.5 ps
     - +19.8 / +9.0 ps
     - -3.6 / +10.2 ps
     - +13.5 / +7.7 ps
   * - placed cells (release 1.3's ceiling)
     - 86,920 (86,800)
     - 84,441
     - 90,673 (89,793)
     - 87,027
   * - SLVT share of the final netlist
     - 2.5%
     - 17.4%
     - 3.0%
     - 20.6%
   * - setup and hold repair cells
     - 7,078 and 3,580
     - 4,345 and 2,807
     - 8,723 and 4,221
     - 7,721 and 2,863
   * - standard-cell power (target)
     - 32.83 mW (34.25)
     - 32.62 mW
     - 36.93 mW (37.63)
     - 36.16 mW
   * - of it leakage
     - 0.07 mW
     - 0.19 mW
     - 0.09 mW
     - 0.23 mW
   * - static IR drop, clock skew at sign-off
     - 2.26%, 26.7 ps
     - 2.26%, 24.2 ps
     - 2.41%, 23.6 ps
     - 2.42%, 26.1 ps

Sign-off ran only ``slack``, ``power``, ``ir``, ``clocks`` and ``electrical`` on run
slvt-2, each passing; the whole sign-off is the release 1.4 run (runs/release.rst). The
metal-only ECO stage rebuilt both ECO revisions on these bases with 0 router violations,
setup and hold unchanged (1.4 GHz +12.7 / +9.2 ps, 1.5 GHz +9.0 / +8.1 ps on the flow's
extraction) and 26 spares left in each. Hold at FF fell by 1.5 and 2.5 ps with the faster
cells and stays above the 6 ps that the block keeps. The mean clock arrival fell too, at 1.5 GHz
from 348.3 to 297.1 ps on the flow's extraction at SS; the cause was not traced further.
The new insertion delays are in the integration notes.
