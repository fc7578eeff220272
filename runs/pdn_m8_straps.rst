M8 straps across the core
=========================

The power grid must have M8 horizontal and M9 vertical straps over the whole core. The
first grid put M8 only over the SRAMs, because pdngen stopped when M8 straps were added
to the core grid.

Failure
-------

With M8 straps of 0.6 um every 4 um in the core grid, pdngen gave:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (262.9800, 130.4190) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Narrow M8 straps (0.1 to 0.288 um, 10.26 um pitch, centred on a rail or between two)
left bands of about 1.4 um around every strap:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (116.2080, 2.9790) on M2 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (2.1600, 6.7410) - (116.2080, 8.1090) on M2 for nets: VDD, VSS

Cause
-----

pdngen drops every stack from an M2 rail to M9 within about 0.5 um of an M8 strap of
either net. M8 and the rails both run west to east, so a rail near an M8 strap loses every
stack along its whole length and is cut off. Adding a direct M2 to M8 connection did not
help, because pdngen makes no via where two shapes run parallel. Offsets, halos and the
extend settings have no bearing on this.

Fix
---

``flow/pdn.tcl`` builds M1/M2 rails, M9 straps and the SRAM stacks with pdngen, then
draws the M8 straps itself. Each row strap is 0.36 um wide and centred on a rail of its
own net, every 5.13 um, alternating nets. It covers that rail's own stacks, whose cuts
join it to every M9 strap of its net, and clears the other net's stacks on the
neighbouring rails. A strap is cut around any shape that it must clear and only the pieces
that meet an M9 strap of their net are kept. Both nets pass ``check_power_grid``.

The first routed layout then showed 152 router violations, all on M8 (124 min step, 28
spacing, 0.004 um slivers over the SRAMs), where the straps partly overlapped the 0.6 um
SRAM stack pads of their own net. Own-net shapes that cross a strap's edge are now cleared
too, and the detailed route ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - Grid
     - pdngen
     - M8 over the rows
     - Router violations
   * - M8 in the core grid
     - PDN-0179
     - none
     - not routed
   * - M8 by script, own pads not cleared
     - passes
     - 0.36 um every 5.13 um
     - 152 (M8)
   * - M8 by script, own pads cleared
     - passes
     - 0.36 um every 5.13 um
     - 0
