1.5 GHz grade: closure
======================

The baseline (``grade_1500_baseline.rst``) met setup and hold at sign-off and failed one
port rule. This record covers the runs after it, in the order of the grade plan: the port
rule, then trials of placement regions, SLVT and sizing for more margin, then the ECO
revision on the grade's routed base. Slack figures of the layout tool are its own
extraction after the route stage's clock ECO, in ps; sign-off figures say so.

Port buffers (run grade-1)
--------------------------

Synthesis at the grade's clock put a ``BUFx2_ASAP7_75t_R`` on the AXI address inputs 2
and 4 itself. ``buffer_ports`` then found those ports buffered and added nothing, and the
setup repair before the tree took the two buffers out for a few picoseconds, which left
each port driving five gates:

.. code-block:: text

   start:        port net s_axi_araddr[2]: {rebuffer3405/A BUFx2_ASAP7_75t_R dt=0}
   repair_timing: port net s_axi_araddr[2]: {rebuffer10/A INVx1_ASAP7_75t_R dt=0} {_138962_/B1 AO32x1_ASAP7_75t_R dt=0} ...

The grade setting ``keep_port_buffers`` now marks every cell that is alone on a port's net
and is a buffer as don't-touch right after ``buffer_ports`` (427 cells), so no later
repair takes it out or resizes it. The 1.4 GHz grade keeps the release's behaviour, and its
netlist and DEFs stay those of release 1.0.1 (``make release-match``). Sign-off of grade-1
passed every check but ``record`` (the grade had no rows in ``runs/signoff.csv`` yet):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   figures: ... power_mw=119.06 period_ns=0.66667 setup_slack_ns=0.013886 hold_slack_ns=0.008975

Trials for margin
-----------------

Each trial started from grade-1 in a build folder of its own and changed one thing. None
was kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tree stage setup / hold
     - Routed setup / hold
     - Cells, SLVT
     - Verdict
   * - grade-1
     - none
     - +4.8 / +9.4
     - +8.0 / +9.0
     - 90,099, 3.0%
     - kept
   * - slvt
     - repair may use SLVT (``repair_slvt 1``)
     - +6.5 / +7.6
     - +10.0 / +6.7
     - 88,262, 22.3%
     - dropped: 2 ps of setup for 17,000 more SLVT cells and 2 ps less hold
   * - margin-15
     - setup repair after the tree aims at 15 ps (``repair_setup_margin``)
     - -20.7 / +2.7
     - -19.4 / +5.1
     - not counted
     - dropped: the repair gave up
   * - region-1
     - the fit in an inclusive region from (35.0, 2.16) to (95.4, 105.0) um, kept to
       the end
     - -14.5 / +8.2
     - not routed
     - 
     - dropped: the placer fences the region, and the tree found no room in it (clk skew
       62.5 ps)
   * - region-2
     - the same region, taken off after global placement
     - +5.3 (re-timed) / +8.5
     - +5.1 / +6.7
     - 89,639
     - dropped: 2.9 ps less setup, 2.3 ps less hold
   * - region-3
     - the fit in a full-height region from x 50.0 to 95.4 um, taken off after global
       placement
     - -1.0 / +8.3
     - +6.6 / +7.4
     - 89,736
     - dropped: the lane's front end moved west of the fit

With SLVT allowed, repair swapped 22,093 cells to another threshold and spent the share on
paths that already met, while the worst ends stayed at the 5 ps where repair stops. With a
15 ps aim, repair saw 874 failing ends, judged the miss over 4% of the period too far to
close, and left the worst path (``u_seq.conv_thresh[2]`` to ``u_fit.conv_exceeded``)
at -16 ps; hold repair then added 1,984 buffers.

The region trials answer review finding V5. Region-2 placed the fit as one block between
the raw banks and the smoothed banks, and cut the tree stage's repair from 14,115 resized
and 726 added cells to 2,916 and none. The fit's classes gained little, because their wire
delay stayed near 4 ps, and other classes lost: the east registers to ``coef_data``
went from +12.7 to +6.7 ps at the tree stage, and the routed worst path became an east
output at +5.1 ps. The placer treated every region type as a fence. With the region kept,
no clock buffer could enter it. The lane, at about 6,800 um2, is too large for a region
of its own. The worst paths are bound by logic, not wire, so the grade keeps the
released placement.

ECO revision
------------

The convergence ECO (``eco/README.rst``) copies 137 gates and 2 flops into the grade's
routed base. After the edits, the path from ``u_fit.conv_exceeded`` through the new
commit logic to the coefficient bank address registers missed by 254.3 ps on the layout
tool's extraction (189.1 ps at 1.4 GHz), through an ``INVxp67`` of the base with a slew
of 230 ps and new gates driving up to 10 loads.

.. list-table::
   :header-rows: 1

   * - ECO run
     - Repair
     - Added, moved (limit 250)
     - Setup / hold after
   * - eco-a
     - setup repair to 5 ps, as at 1.4 GHz
     - 337, 27
     - +3.5 / +3.0
   * - eco-b
     - setup repair to 0 ps
     - 348, 27
     - +0.2 / +2.9
   * - eco-c
     - first round sizes only (``-skip_buffering``, ``eco_sizing_first``)
     - 176, 8
     - +4.6 / +3.0
   * - eco-d (eco-grade-1)
     - eco-c, and slew and load repaired in the same rounds
     - 140, 4
     - +4.2 / +3.2

In eco-a, setup repair met 86 failing ends by adding 198 buffers, mostly to split the
fanout of the new gates onto the 40 bank address registers. Sizing the new gates and the
base inverter closes the same ends with 37 buffers, which the repair's restructuring adds
even without buffering. Sign-off of eco-c then failed ``electrical``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 3 pins over; worst conv_eco_cell_1/A3 0.344 ns (at most 0.32), _094346_/Y 0.3438 ns (at most 0.32)
   figures: ... setup_slack_ns=0.009072 hold_slack_ns=0.001723 cells_added_moved=184

The base gate ``_094346_`` took a new load across the die and passed the slew limit,
while its paths met timing, so no timing round looked at it. The ECO stage now counts slew
and load misses after each round, keeps repairing while any remain, and runs
``repair_design`` ahead of the timing repair in that round.

In eco-d, ``repair_design`` sized the base gate first, and the sizing round then closed
setup with 71 nets touched instead of 455:

.. code-block:: text

   conv eco: routed, setup -254.3 ps, hold 3.2 ps
   conv eco: repair 1, 71 nets touched, 69 wires taken up
   conv eco: repair 1, setup 4.2 ps, hold 3.2 ps
   conv eco: repair 1, 0 slew and load misses
   conv eco: added 140, removed 127, resized 17, moved 4, limit 250 on added and moved

The same change on the 1.4 GHz ECO would have changed the released ECO revision, so it is
a grade setting (``eco_repair_design``) and the 1.4 GHz ECO keeps the release's rounds.

Sign-off
--------

``make GRADE=1500 signoff-grade SIGNOFF_ARGS=--record`` on commit 1e3444c (grade-1 and
eco-d) gave SIGNOFF PASS for both configurations, and the project's own checks passed for
both: equivalence, the scan shift test through 16 chains, the targets and the four-state
check. It took 34 minutes 12 seconds.

.. code-block:: text

   SIGNOFF PASS baroda_cei_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS baroda_cei_1500_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... power_mw=119.06 period_ns=0.66667 setup_slack_ns=0.013886 hold_slack_ns=0.008975
   figures: ... power_mw=119.08 period_ns=0.66667 setup_slack_ns=0.013815 hold_slack_ns=0.001918 cells_added_moved=144

.. list-table::
   :header-rows: 1

   * - Figure
     - grade-0
     - grade-1
     - eco-grade-1
   * - setup, SS
     - +12.9 ps
     - +13.9 ps
     - +13.8 ps
   * - hold, FF
     - +9.0 ps
     - +9.0 ps
     - +1.9 ps
   * - port buffers
     - 2 ports on logic
     - every port buffered
     - every port buffered
   * - drop, VDD and VSS
     - not run
     - 2.15%, 2.08%
     - 2.15%, 2.08%
   * - power
     - not run
     - 119.06 mW
     - 119.08 mW
   * - added and moved
     - 
     - 
     - 144 of 250

The ECO's hold margin at the fast corner is small. Sign-off reads 1.9 ps on the scan
input of the ECO's new flop ``u_seq.errors[5]``, which the stitch put after the lane
register ``u_lane_0.u_coefficient.product[0][29]``: a direct link from a register on a
later clock leaf. The layout tool's extraction read 3.2 ps there. It passes and is listed as
open in the README.
