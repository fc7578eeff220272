Static drop: breakdown and grid rebuild
=======================================

Run route-6 (layout of commit efd3d5c) failed only the sign-off ``ir`` check::

   fail drop/VDD: 4.553 % (at most 2.5), 31.9 mV at u_coef.u_bank_high_5.u_ram (192.694, 112.992)
   fail drop/VSS: 2.899 % (at most 2.5), 20.3 mV at u_coef.u_bank_high_1.u_ram (192.694, 22.944)

Breakdown
---------

The drop of each rail was broken down along the path from a bump feed point to the worst
node with ``make ir-breakdown``. ``scripts/ir_network.tcl`` writes the resistor network of
the rail from the sign-off run's database, with the sign-off layer resistances (M8 and M9
0.401 ohm a square, V8 6.3 ohm a cut) and its feed points, and
``scripts/ir_breakdown.py`` reads the sign-off run's ``ir/NET.current.csv``. It rebuilds
each node's voltage outward from the feeds and walks back from the worst node along the
neighbour that brings the most current, summing the drop by part. The parts add up to the
sign-off figure (31.87 mV and 20.29 mV). The route-6 run, repeated for this record on the
same layout, gave the same figures.

.. list-table:: Route-6, drop along the path to the worst node (mV)
   :header-rows: 1

   * - Part
     - VDD
     - VSS
   * - M9 straps from the feed point
     - 8.10
     - 10.55
   * - M8 to M9 cuts (single)
     - 6.74
     - 5.90
   * - M8 straps
     - 11.77
     - 2.70
   * - stacks, M4 to M8
     - 2.33
     - 1.08
   * - stacks, M2 to M4, and M1 and M2 rails
     - 2.51
     - 0.00
   * - macro M4 pins
     - 0.41
     - 0.06
   * - total
     - 31.87
     - 20.29

On VDD the current reached the north-row bank up the M9 strap at x 179 (15 um, 7.8 mV),
then crossed 8 um of a 0.36 um M8 strap (10.8 mV, about 1.2 mA in one strap) to the
unfed M9 strap at x 195, through single V8 cuts of 6.3 ohm at both ends. On VSS, 22 um of
0.6 um M9 from the bump row at y 40 to the south-row bank gave half the drop. Lateral
drop in M9 and M8 and the single M8 to M9 cuts, not the SRAM stacks, made 27 of the 32 mV.
M8 was the weakest layer: 0.36 um every 10.26 um of height is 3.5% of the area for each
net.

Fix
---

The grid was rebuilt at those parts in one change (``flow/pdn.tcl``):

* M9 straps 0.98 um wide at the same 4 um pitch, the widest that keeps the 0.5 um spacing
  of straps under 1 um (0.67 to 0.41 ohm/um).
* M8 straps over the rows 0.40 um wide every third rail, alternating nets (25% of the
  area for each net), and over the SRAMs 0.58 um wide every third supply pin (25%).
* An array of up to nine V8 cuts at every crossing of an M8 strap with an M9 strap of its
  net (87,300 cuts).
* SRAM stacks rebuilt with three cuts at every level where the strap covers them (6,570
  stacks, 220 left single at macro edges). pdngen's own three-cut stacks lost whole
  columns (PDN-0195, 284 stacks), and a first try with copied single-cut stacks left
  52,560 router violations (minimum area and spacing of their pads), so each level's
  pads were made equal rectangles.
* The feed model: a bump's 16 um pad lands on the M9 straps beneath it over its whole
  area, so sign-off feeds each such strap every 2 um along the pad (756 points a rail)
  instead of once at the bump's centre. The bumps keep their 40 um pitch and their
  positions.

Grid trials
-----------

The trials were judged with the project's own drop run (``scripts/ir_network.tcl`` with
``IR_POWER``), which uses the same solver, layer resistances and feed points as sign-off,
with each instance's power from the route-6 sign-off run. On the route-6 layout it gave
4.55% and 2.90%, as sign-off did. Each trial is the whole flow to detailed routing in a
build folder of its own.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - VDD
     - VSS
     - Router violations
   * - route-6
     - (sign-off)
     - 4.55%
     - 2.90%
     - 0
   * - ir1
     - M9 0.98 um, dense M8, V8 arrays
     - 3.00%
     - 2.84%
     - 0
   * - ir2
     - and copied single-cut SRAM stacks
     - 2.55%
     - 2.37%
     - 52,560
   * - ir2
     - and bump pads fed over their area
     - 2.02%
     - 1.96%
     - 52,560
   * - ir3
     - three-cut SRAM stacks with matched pads
     - 2.01%
     - 1.96%
     - 0

After ir1 the worst point moved into the banks, where the single SRAM stacks took 6 mV of
20; after ir3 the parts are:

.. list-table:: Trial ir3, drop along the path to the worst node (mV)
   :header-rows: 1

   * - Part
     - VDD
     - VSS
   * - M9 straps
     - 7.11
     - 8.03
   * - M8 to M9 cuts
     - 0.43
     - 0.61
   * - M8 straps
     - 0.97
     - 1.72
   * - stacks, M4 to M8
     - 3.53
     - 2.43
   * - macro M4 pins
     - 2.06
     - 0.95
   * - total
     - 14.09
     - 13.73

The rest is M9 along unfed straps in the 24 um between the bumps' pads, where the banks
of the north and south rows stand, and the stacks and pins of the SRAMs, whose current
the drop analysis takes at the centre of each pin.

Sign-off of the rebuilt grid is recorded in the runs table (run route-7).
