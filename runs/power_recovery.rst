Power recovery for release 1.3
==============================

Standard-cell power is sign-off's power figure less the macros' Liberty power and the
fixed figure that sign-off adds for them (``macro_power_mw``). It is broken down by
``make power-breakdown`` (``scripts/power_breakdown.py``) from the run's per-instance power
file, whose rows must add up to sign-off's figures to within 1 nW. Every figure below is
sign-off's ``power`` check on the ``workload`` test: six pairs at the maximum pair rate of
one pair every 3,328 ``clk`` cycles (a pair every 2.38 us at 1.4 GHz and every 2.22 us at
1.5 GHz), 21,937 cycles in all. The target is 15% below release 1.2 in each grade: at most
34.25 mW at 1.4 GHz and 37.63 mW at 1.5 GHz.

Release 1.2
-----------

Release 1.2's bases, read from its release runs (commit 1885320). The macros draw 70.97 mW
at 1.4 GHz (63.00 mW added by sign-off, 7.97 mW from Liberty) and 75.92 mW at 1.5 GHz
(67.62 and 8.30 mW).

.. list-table:: Standard-cell power of release 1.2 by kind, mW
   :header-rows: 1

   * - Kind
     - Cells at 1.4 GHz
     - 1.4 GHz
     - Cells at 1.5 GHz
     - 1.5 GHz
   * - tree buffers and aclk match buffers
     - 798
     - 6.978
     - 827
     - 7.685
   * - clock gates of the RTL
     - 29
     - 0.025
     - 29
     - 0.067
   * - flip-flops, functional
     - 12,178
     - 18.396
     - 12,178
     - 20.289
   * - flip-flops, spare
     - 218
     - 0.323
     - 222
     - 0.350
   * - logic
     - 65,475
     - 11.520
     - 66,767
     - 12.356
   * - port buffers
     - 422
     - 0.089
     - 423
     - 0.096
   * - setup repair
     - 6,332
     - 2.675
     - 7,400
     - 3.091
   * - hold repair
     - 2,260
     - 0.183
     - 2,212
     - 0.254
   * - slew and load repair
     - 66
     - 0.100
     - 66
     - 0.084
   * - other spares and ties
     - 1,196
     - 0.001
     - 1,196
     - 0.001
   * - standard cells
     - 88,974
     - 40.290
     - 91,320
     - 44.274

.. list-table:: Standard-cell power of release 1.2 by unit, mW
   :header-rows: 1

   * - Unit
     - 1.4 GHz
     - 1.5 GHz
   * - ``u_lane_0``
     - 24.522
     - 26.937
   * - ``u_fit``
     - 9.082
     - 9.950
   * - ``u_coef``
     - 1.741
     - 2.124
   * - ``u_smoother``
     - 1.289
     - 1.363
   * - ``u_ingest``
     - 0.725
     - 0.766
   * - ``u_east``
     - 0.730
     - 0.643
   * - ``u_seq``
     - 0.422
     - 0.472
   * - ``u_axi``
     - 0.362
     - 0.398
   * - SRAM wrappers, reset synchronizers
     - 0.125
     - 0.157
   * - top (shared tree, spares)
     - 1.292
     - 1.465

A cell belongs to the unit of the nearest register it feeds, a tree buffer to the unit of
the registers it clocks, and a buffer shared by several units to the top. The lane holds
61% of the standard-cell power, the fit 23%. Flip-flops take 46%,
most of it their clock pins: a flip-flop whose clock runs in every cycle draws 1.0 to
1.7 uW whatever its data does, and one behind a closed gate almost nothing.

Enable activity
---------------

``make enable-activity`` (``runs/enable_activity.rst``) counts, for each of the 147 register
groups that hold behind an enable, the share of cycles in which the enable is high. The
table sums them by unit. What an inferred gate can still save is the share of clock edges
that the group's flops see with the enable low.

.. list-table:: Enable activity by unit, workload run
   :header-rows: 1

   * - Unit
     - Bits behind an enable
     - Unit gate open
     - Enable high
     - Edges with the enable low
   * - ``u_lane_0``
     - 1,934
     - 57.5%
     - 22.7%
     - 34.8%
   * - ``u_fit``
     - 1,089
     - 87.7%
     - 9.4%
     - 78.3%
   * - ``u_smoother``
     - 22
     - 15.3%
     - 8.3%
     - 6.9%
   * - ``u_ingest``
     - 31
     - no gate
     - 36.4%
     - 63.6%
   * - ``u_coef``
     - 170
     - no gate
     - 1.3%
     - 98.7%
   * - ``u_east``
     - 83
     - no gate
     - 0.0%
     - 100.0%
   * - ``u_seq``
     - 188
     - no gate
     - 0.0%
     - 100.0%
   * - ``u_axi`` (on ``aclk``)
     - 238
     - no gate
     - 0.1%
     - 99.9%

About 3,750 of the 12,178 register bits hold behind an enable. The other 8,400 load in
every cycle that their clock runs, most of them the pipeline registers of the lane, the
fit and the smoother behind their units' gates. So gating the enabled registers can remove at most the clock
power of about 3,300 flip-flops, some 4 mW at 1.4 GHz, which is short of the 6.0 mW that
the target asks. The attempts below are measured against that.

Attempts at 1.4 GHz
-------------------

Each attempt is a full layout of the 1.4 GHz base, timed and powered by sign-off (``--only
slack,power``; where the slack run was stopped by the machine running out of memory, only
power was rerun). Placed cells exclude fill and taps; release 1.2 placed 88,974.

.. list-table:: Attempts, 1.4 GHz base
   :header-rows: 1

   * - Run
     - What changed
     - Standard cells, mW
     - Against 1.2
     - Placed cells
     - Tree
     - Flip-flops
     - Logic
     - Setup repair
   * - release 1.2
     - 
     - 40.290
     - 
     - 88,974
     - 6.978
     - 18.719
     - 11.520
     - 2.675
   * - gate-1
     - clock gating in synthesis, ``-min_bits 8``, the ECO's and the port registers
       excepted: 243 gates for 3,284 bits
     - 36.447
     - -9.5%
     - 85,814
     - 6.568
     - 15.725
     - 11.169
     - 2.089
   * - weight-1
     - gate-1 with the workload's port activity and a power weight of 1 in synthesis
     - 36.026
     - -10.6%
     - 89,211
     - 6.267
     - 15.622
     - 10.991
     - 2.055
   * - weight-0.3
     - as weight-1 with a weight of 0.3
     - 36.557
     - -9.3%
     - 86,190
     - 6.174
     - 16.027
     - 11.447
     - 1.877
   * - reserve
     - gate-1 with the spare clusters fixed before a second global placement
     - 36.298
     - -9.9%
     - 86,260
     - 6.181
     - 15.865
     - 10.996
     - 2.299
   * - flop-size
     - gate-1 with SDFHx2 to x4 barred from repair
     - 36.804
     - -8.7%
     - 88,047
     - 7.110
     - 14.806
     - 11.103
     - 2.938
   * - clusters
     - gate-1 with tree clusters of 32 sinks within 50 um (24 within 40 um before)
     - 36.443
     - -9.5%
     - 84,651
     - 6.284
     - 15.967
     - 11.413
     - 1.907

Clock gating took 2.9 mW off the flip-flops and 0.4 mW off the tree, and needed 4,400
fewer synthesized cells, since each gated register loses its recirculating select. At the
flip-flops it reached what the enable activity allows: the gated lane registers now draw
0.58 uW each and the gated fit registers 0.35 uW, against 1.9 and 1.8 uW for their unit's
ungated pipeline registers. Gate-1 is the base of release 1.3 in this grade; the runs
after it changed one thing each.

The power weight in synthesis lowered the synthesis estimate on the workload by 9% at a
weight of 1 (22.2 to 20.1 mW, no clock tree in it), mostly by leaving SLVT (10.3% to 2.1%
of cells) and sizing down. After placement and repair 0.4 mW of it remained, and the
netlist grew by 4,445 cells, so the placed cells passed release 1.2's 88,974. At 0.3 the
placed cells stayed within it and the gain was gone. Synthesis therefore runs without a
weight; the activity still gives its power estimate.

Fixing the spare clusters before a second global placement (review finding H2) raised the
placed slack from +0.6 to +6.9 ps, but setup repair after the tree added 8,213 cells
against gate-1's 6,586, and power moved by 0.15 mW, within the spread between runs. The
clusters stay where the spare stage puts them after the first global placement.

Barring the larger scan flops from repair took 1.0 mW off the flip-flops, but repair then
buffered the flops' outputs and moved clock sinks, and the tree grew by 180 buffers
(0.5 mW) and setup repair by 3,100 cells (0.85 mW). Larger tree clusters took 0.3 mW off
the tree and gave it back in the flip-flops and logic.

OpenROAD's ``repair_timing -recover_power 100`` after the tree stage's repair changed no
cell: the layout tool took each trial back as saving no area.

Closing the gated bases
-----------------------

Gate-1 did not pass sign-off as it stood. Setup repair had taken the buffers off four AXI
address inputs (``port_buffers``), and had sized an inverter on a clock gate's enable down
to an INVxp33 with 386 ps of slew (``electrical``, limit 320 ps). The fixes are in the
flow for both grades: port buffers are kept from placement on, as at 1.5 GHz before; slew
and load repair follows each setup repair; and the clock ECO stage repairs setup and hold
on the extracted wires, because the route stage's estimates read some SRAM inputs and a
coefficient port faster than extraction does. Keeping the port buffers changed the
placement, and the tree that followed spread ``clk`` over 32.7 ps at SS on global routes,
which the skew stop caught. Routed on M5 to M7 only, whose resistance the tree builder
assumes, the clock nets gave 25.5 ps. Each fix costs power: the tree has 1,128 buffers
against gate-1's 979, and hold repair on the extracted wires added about 500 cells.

Sharper clock edges at the registers (``-max_sink_slew 30``) also met the skew stop, at
28.2 ps, but the tree grew to 1,411 buffers and 8.7 mW, so that run was set aside.

Result
------

The target is missed in both grades. The lowest figure that passes every sign-off check is
that of run edge-1 (commit 3dfd6bf), the closed gated bases with the SRAM grid's stacks
kept off the pin edges (runs/channel_use.rst): 36.87 mW at 1.4 GHz, 8.5% below release
1.2's 40.29 mW, and 39.97 mW at 1.5 GHz, 9.7% below 44.27 mW. Run gate-2 (commit fdea999),
the same flow before the grid change, read 37.23 and 39.91 mW; gate-1 read 36.45 mW (9.5%
below) before it was closed. Every attempt after gating moved standard-cell power by less
than 0.5 mW, about the spread between two layouts of one netlist, and edge-1 moved it by
as much without aiming at power. What limits it is the pipeline registers: 8,058 flops of
the lane, the fit and the smoother load in every cycle that their unit's gate is open and
draw 12.6 mW in gate-1, and the subtrees behind those units' gates 4.4 mW. Less than that
needs the RTL to hold those pipelines when no bin or pass is in them, which is outside this
release.

Figures are sign-off's power on the workload (``make power-breakdown`` on each whole
sign-off run), in mW.

.. list-table:: Closed base of 1.4 GHz against release 1.2, mW
   :header-rows: 1

   * - Kind
     - Release 1.2
     - gate-2 (commit fdea999)
     - edge-1 (commit 3dfd6bf)
   * - tree buffers and aclk match buffers
     - 6.978
     - 7.013
     - 6.574
   * - clock gates, RTL and inferred
     - 0.025
     - 0.544
     - 0.528
   * - flip-flops, functional and spare
     - 18.719
     - 15.658
     - 15.836
   * - logic
     - 11.520
     - 11.362
     - 11.192
   * - port buffers
     - 0.089
     - 0.088
     - 0.088
   * - setup repair
     - 2.675
     - 2.015
     - 2.172
   * - hold repair
     - 0.183
     - 0.537
     - 0.469
   * - slew and load repair, spares, ties
     - 0.101
     - 0.010
     - 0.009
   * - standard cells
     - 40.290
     - 37.228
     - 36.869
   * - sign-off power on the workload
     - 111.259
     - 108.207
     - 107.848
   * - placed cells
     - 88,974
     - 86,638
     - 86,800

The 1.5 GHz grade was closed with the same flow. Its edge-1 base reads 39.97 mW of
standard-cell power on the workload, 9.7% below release 1.2's 44.27 mW, with sign-off
setup +14.4 ps at SS and hold +8.8 ps at FF (gate-2: 39.91 mW, +10.2 and +10.3 ps).

.. list-table:: Closed base of 1.5 GHz against release 1.2, mW
   :header-rows: 1

   * - Kind
     - Release 1.2
     - gate-2 (commit fdea999)
     - edge-1 (commit 3dfd6bf)
   * - tree buffers and aclk match buffers
     - 7.685
     - 6.608
     - 6.686
   * - clock gates, RTL and inferred
     - 0.067
     - 0.690
     - 0.608
   * - flip-flops, functional and spare
     - 20.639
     - 17.220
     - 17.390
   * - logic
     - 12.356
     - 11.939
     - 11.982
   * - port buffers
     - 0.096
     - 0.094
     - 0.094
   * - setup repair
     - 3.091
     - 2.633
     - 2.624
   * - hold repair
     - 0.254
     - 0.688
     - 0.553
   * - slew and load repair, spares, ties
     - 0.086
     - 0.034
     - 0.033
   * - standard cells
     - 44.274
     - 39.908
     - 39.971
   * - sign-off power on the workload
     - 120.195
     - 115.839
     - 115.901
   * - placed cells
     - 91,320
     - 90,206
     - 89,793

Release 1.4: holding the pipelines
----------------------------------

Release 1.3 leaves 2.62 mW to the target at 1.4 GHz and 2.34 mW at 1.5 GHz. The estimate
below was made before the RTL was changed. ``make stage-activity`` runs the workload with a
counter bound to each candidate stage (``tests/bench/stage_activity.sv``). A counter takes
the stage's valid item only in cycles in which its unit's gate is open, and fails if a valid
item ever comes with the gate closed, so no cycle is counted that the unit gate already
stops. The CORDIC counter adds the input valid of each of its 16 stages once. The share
below is the stage's valid cycles over the unit gate's open cycles (the fit's gate is open
in 19,200 of 21,902 cycles, the lane's in 12,594). ``scripts/stage_estimate.py`` joins it with
release 1.3's per-instance power of the flops that load in every cycle today (run edge-1),
and takes each group's saving as its power times the share of open cycles without an item.

.. list-table:: Estimate of the saving, from release 1.3's flops, mW
   :header-rows: 1

   * - Register group
     - Flops
     - Valid share of open cycles
     - Power at 1.4 GHz
     - Saving at 1.4 GHz
     - Power at 1.5 GHz
     - Saving at 1.5 GHz
   * - fit multiplier products
     - 384
     - 24.0%
     - 0.898
     - 0.682
     - 1.011
     - 0.768
   * - fit normalize sums
     - 68
     - 16.0%
     - 0.124
     - 0.104
     - 0.132
     - 0.111
   * - fit determinant and shift
     - 73
     - 16.0%
     - 0.124
     - 0.104
     - 0.133
     - 0.111
   * - CORDIC input
     - 41
     - 16.0%
     - 0.070
     - 0.059
     - 0.076
     - 0.064
   * - CORDIC stages (state and turn)
     - 943
     - 20.0%
     - 1.637
     - 1.310
     - 1.777
     - 1.422
   * - CORDIC tail
     - 41
     - 4.0%
     - 0.071
     - 0.068
     - 0.076
     - 0.073
   * - fit residual angle
     - 16
     - 16.0%
     - 0.029
     - 0.025
     - 0.029
     - 0.024
   * - fit correction digits and pairs
     - 254
     - 1.6%
     - 0.386
     - 0.380
     - 0.419
     - 0.412
   * - lane stages with one item in a bin's two cycles
     - 349
     - 48.8%
     - 0.369
     - 0.189
     - 0.404
     - 0.207
   * - lane stages with an item in both cycles
     - 4,019
     - 97.6%
     - 7.954
     - 0.193
     - 8.841
     - 0.215
   * - total
     - 6,172
     -
     - 11.663
     - 3.114
     - 12.896
     - 3.406

The estimate leaves out three things. A gated flop still draws about a tenth of an ungated
one's power at these shares (release 1.3's gated fit registers drew 0.35 uW against 1.8 uW),
which takes about 0.3 mW off the saving. Each new inferred gate draws about 2 uW (release
1.3's 243 gates drew 0.53 mW). The subtrees behind the new gates stop with them, which adds
to the saving by an amount that depends on where the tree puts the gates. So the fit's
groups carry the change: the CORDIC alone is 1.3 mW, about half of what each grade needs,
and the correction, idle in 98% of its open cycles, 0.4 mW. The lane gains little, because
its multipliers take one half of a bin in each cycle and its product stages hold an item in
97.6% of its open cycles. The smoother is left out, since its gate is open only while it
reads (15.3% of cycles) and its 1,713 pipeline flops draw 0.77 mW in all.

The RTL change is recorded in runs/pipelines.rst. Run pipe-1 (commit f9738fa) laid out both
grades with it, and the whole sign-off of each base gave the figures below, against release
1.3's (run edge-1) from the same breakdown. Standard-cell power is 32.83 mW at 1.4 GHz, 18.5%
below release 1.2's 40.29 mW and 1.42 mW under the target, and 36.93 mW at 1.5 GHz, 16.6%
below 44.27 mW and 0.70 mW under it. The flops gave 2.87 and 3.08 mW, the tree 1.28 and
0.39 mW, and the 156 new inferred gates cost 0.36 mW in each grade. The saving came from the
fit (3.18 and 2.98 mW); the lane gave 0.69 and 0.26 mW, as the estimate expected.

.. list-table:: Release 1.3 against run pipe-1 by kind, mW
   :header-rows: 1

   * - Kind
     - 1.4 GHz, release 1.3
     - 1.4 GHz, pipe-1
     - 1.5 GHz, release 1.3
     - 1.5 GHz, pipe-1
   * - tree buffers and aclk match buffers
     - 6.574
     - 5.292
     - 6.686
     - 6.299
   * - clock gates, RTL and inferred
     - 0.528
     - 0.887
     - 0.608
     - 0.962
   * - flip-flops, functional and spare
     - 15.836
     - 12.965
     - 17.390
     - 14.309
   * - logic
     - 11.192
     - 10.936
     - 11.982
     - 11.687
   * - port buffers
     - 0.088
     - 0.087
     - 0.094
     - 0.097
   * - setup repair
     - 2.172
     - 2.175
     - 2.624
     - 2.818
   * - hold repair
     - 0.469
     - 0.447
     - 0.553
     - 0.738
   * - slew and load repair, spares, ties
     - 0.009
     - 0.039
     - 0.033
     - 0.021
   * - standard cells
     - 36.869
     - 32.829
     - 39.971
     - 36.932
   * - placed cells
     - 86,800
     - 86,920
     - 89,793
     - 90,673

.. list-table:: Release 1.3 against run pipe-1 by unit, mW
   :header-rows: 1

   * - Unit
     - 1.4 GHz, release 1.3
     - 1.4 GHz, pipe-1
     - 1.5 GHz, release 1.3
     - 1.5 GHz, pipe-1
   * - ``u_ingest``
     - 0.690
     - 0.631
     - 0.715
     - 0.812
   * - SRAM wrappers
     - 0.146
     - 0.121
     - 0.102
     - 0.141
   * - ``u_smoother``
     - 1.284
     - 1.296
     - 1.382
     - 1.373
   * - ``u_fit``
     - 7.354
     - 4.172
     - 8.044
     - 5.060
   * - ``u_lane_0``
     - 23.242
     - 22.557
     - 25.361
     - 25.097
   * - ``u_coef``
     - 1.852
     - 1.711
     - 1.883
     - 1.908
   * - ``u_east``
     - 0.642
     - 0.689
     - 0.677
     - 0.720
   * - ``u_seq``
     - 0.080
     - 0.072
     - 0.069
     - 0.057
   * - ``u_axi``
     - 0.401
     - 0.359
     - 0.449
     - 0.458
   * - reset synchronizers
     - 0.013
     - 0.028
     - 0.032
     - 0.010
   * - top (shared tree, spares)
     - 1.165
     - 1.193
     - 1.257
     - 1.295

The 1.5 GHz base of run pipe-1 missed setup (sign-off -3.6 ps at SS) and placed 880 cells
more than release 1.3's, and the 1.4 GHz base 120 more, so neither figure shipped. At
1.5 GHz the tree drew only 0.39 mW less than release 1.3's, with 1,104 buffers against 905
at 1.4 GHz.

Release 1.4
~~~~~~~~~~~

Run slvt-2 let repair use SLVT in both grades (runs/pipelines.rst), which closed the
1.5 GHz setup miss and brought both grades under release 1.3's cell counts; the release 1.4
run of commit b78f16d rebuilt its layouts byte for byte and signed them off. Standard-cell
power is 32.62 mW at 1.4 GHz (1.64 mW under the 34.25 mW target, 19.0% below release 1.2)
and 36.16 mW at 1.5 GHz (1.47 mW under 37.63 mW, 18.3% below). Against run pipe-1, the SLVT
repair took 0.21 and 0.77 mW more off: at 1.5 GHz the tree drew 0.29 mW less with 876
buffers against 1,104, and hold repair 0.48 mW less with 2,863 cells against 4,221, while
setup repair drew 0.20 mW more and the clock gates 0.32 mW more. Leakage at the typical corner rose from 0.09 to 0.23 mW at 1.5 GHz with the SLVT
share (3.0% to 20.6%), which is 0.6% of standard-cell power. Against release 1.3 the fit
gave 3.32 and 3.27 mW, the lane 0.83 and 0.74 mW.

.. list-table:: Release 1.3 against release 1.4 by kind, mW
   :header-rows: 1

   * - Kind
     - 1.4 GHz, release 1.3
     - 1.4 GHz, release 1.4
     - 1.5 GHz, release 1.3
     - 1.5 GHz, release 1.4
   * - tree buffers and aclk match buffers
     - 6.574
     - 5.223
     - 6.686
     - 6.003
   * - clock gates, RTL and inferred
     - 0.528
     - 1.013
     - 0.608
     - 1.282
   * - flip-flops, functional and spare
     - 15.836
     - 12.989
     - 17.390
     - 13.834
   * - logic
     - 11.192
     - 11.224
     - 11.982
     - 11.656
   * - port buffers
     - 0.088
     - 0.084
     - 0.094
     - 0.102
   * - setup repair
     - 2.172
     - 1.806
     - 2.624
     - 3.016
   * - hold repair
     - 0.469
     - 0.260
     - 0.553
     - 0.256
   * - slew and load repair, spares, ties
     - 0.009
     - 0.017
     - 0.033
     - 0.015
   * - standard cells
     - 36.869
     - 32.615
     - 39.971
     - 36.163
   * - placed cells
     - 86,800
     - 84,441
     - 89,793
     - 87,027

.. list-table:: Release 1.3 against release 1.4 by unit, mW
   :header-rows: 1

   * - Unit
     - 1.4 GHz, release 1.3
     - 1.4 GHz, release 1.4
     - 1.5 GHz, release 1.3
     - 1.5 GHz, release 1.4
   * - ``u_ingest``
     - 0.690
     - 0.703
     - 0.715
     - 0.718
   * - SRAM wrappers
     - 0.146
     - 0.136
     - 0.102
     - 0.201
   * - ``u_smoother``
     - 1.284
     - 1.286
     - 1.382
     - 1.361
   * - ``u_fit``
     - 7.354
     - 4.039
     - 8.044
     - 4.778
   * - ``u_lane_0``
     - 23.242
     - 22.409
     - 25.361
     - 24.626
   * - ``u_coef``
     - 1.852
     - 1.708
     - 1.883
     - 1.948
   * - ``u_east``
     - 0.642
     - 0.671
     - 0.677
     - 0.671
   * - ``u_seq``
     - 0.080
     - 0.070
     - 0.069
     - 0.090
   * - ``u_axi``
     - 0.401
     - 0.383
     - 0.449
     - 0.418
   * - reset synchronizers
     - 0.013
     - 0.011
     - 0.032
     - 0.023
   * - top (shared tree, spares)
     - 1.165
     - 1.200
     - 1.257
     - 1.328


