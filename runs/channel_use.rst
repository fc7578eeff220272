Global-route use between the macros
===================================

Requirement 9 asks for no overflow and no layer above 90% use between the macros. The
route stage's channel report counts, for each channel between facing macros, the guides
that run along a layer against the free tracks of that layer.

Findings
--------

The band between the coefficient rows is the busiest channel. Over the 256x32 column of
pair 1 it carries most of M6's west-to-east traffic toward the east pins, where M6 reaches
about 90%. The global router's reserve on each layer sets how much it may put there, and
no setting met both limits:

.. list-table::
   :header-rows: 1

   * - Reserve (all layers / M6)
     - Overflowing gcells in channels
     - Worst layer in a channel
   * - 30% / 30%
     - 20
     - M6, 126.7% (the 0.55 um gaps were still counted)
   * - 25% / 25%
     - 13
     - M6, 84.1%
   * - 20% / 20%
     - 2
     - M6, 89.6 to 91.4%
   * - 20% / 30%
     - 10
     - M6, 85.3%
   * - 15% / 30%
     - 11
     - M6, 86.4%
   * - 15% / 25%
     - 8
     - M6, 82.9%
   * - 15% / 15% (kept)
     - 0
     - M6, 91.4%

The 15% setting is kept, because it leaves no overflow and the detailed route closes with
no violation and every one of the 2,508 SRAM pins reached. M6 at 91.4% in that band stays
a listed miss. Closing it needs room in the band (a wider band between the coefficient
rows, or more of the east buses on M4, which is at 64%), which the frozen outline and
macro placement do not give here.

On the RTL with the lane and fit timing changes (run ``route-4``, 80,750 synthesized
cells in the same outline) the band fell to 60% on M4 and the busiest channel became the
raw-bank channel between the two columns of raw banks. The report gives M6 at 113.2% of
its free tracks there, with one overflowing gcell after repair and none before it. The
report counts every gcell a guide covers, so it runs above the global router's own count
(one gcell over capacity), but either way the channel misses the limit and is listed.
In run ``route-5`` the same channel reads 111.8% on M6 with no overflowing gcell.

The 0.54 um gaps between the two macros of a back-to-back pair are left out of the
report: they hold no rows and no pins, and the wires over them are those that pass over
the macros on M5 to M7.

SRAM grid stacks at the pin edges (run edge-1)
----------------------------------------------

On the gated 1.5 GHz base of run gate-2 (commit fdea999) the route stage's global route
after repair left one gcell between the south-east coefficient banks over its adjusted
capacity (224.58 to 225.15 um, 27.93 to 28.50 um; capacity 4 tracks, 5 used), and the
channel target failed. The global route before repair had none in a channel. Routing the
same placement again from scratch, with 100 congestion rounds in place of the default,
left the router's own stop (GRT-9010: every edge over the adjusted capacity still has free
tracks) after the same few rounds, again with one overflowing gcell in a channel, now at
the pin edge of ``u_coef.u_bank_high_6``. More rounds are therefore no fix.

Every overflowing gcell of both routes, and of the over-capacity edges over the macros next
to them, lies within 1 um of an SRAM's pin edge, on M6: the west edges of
``u_bank_high_2``, ``u_bank_high_5`` and ``u_bank_high_6`` and the east edge of
``u_bank_low_6``. The SRAMs block M1 to M4, so M6 is the only horizontal layer over them,
and the data nets that take one coefficient bit to the four banks of a row cross the banks
on M6 at the height of their pins and step down to M4 at each pin edge. The SRAM grid
lands a stack from the SRAM's M4 supply pins to M9 on every supply pin under every M9
strap, one every 0.768 um for each net, each with a 0.28 um M6 pad. Where an M9 strap
falls within about a micron of a pin edge (the straps keep their 4 um pitch, so this
happens at some banks and not others), that column of pads takes the M6 tracks that the
pin edge needs. The guides through the gate-2 gcell were five coefficient data nets (two
of them to the high banks' ``wd_in[15]`` and ``wd_in[16]``), beside the stack column of
the VSS strap at 224.67 to 225.65 um.

The grid stage now takes out the SRAM stacks within 1.5 um of each SRAM's pin edge (780 of
6,790; the edge is the one that holds the SRAM's signal pins, found from its pins, and the
stage stops if an SRAM has signal pins on both edges). The supply pins run across the whole
SRAM on M4, so the stacks under the other straps still feed them.

.. list-table:: Route stage, channels between macros
   :header-rows: 1

   * - Run
     - 1.4 GHz: overflowing gcells, worst layer
     - 1.5 GHz: overflowing gcells, worst layer
     - Static IR drop in sign-off, 1.4 / 1.5 GHz
   * - gate-2 (commit fdea999)
     - 0, M6 at 49.6%
     - 1, M6 at 61.5%
     - 1.99% / 2.14%
   * - edge-1 (commit 3dfd6bf)
     - 0, M6 at 50.7%
     - 0, M6 at 66.7%
     - 2.28% / 2.44%

In edge-1 the 1.5 GHz route ends with no edge over the adjusted capacity anywhere, and the
1.4 GHz one with three, none in a channel. The metal-only ECO revisions of both grades
read 0 overflowing gcells as well. The cost is IR drop: the worst drop is now at VSS of
``u_coef.u_bank_high_0`` (17.1 mV at 1.5 GHz), a high bank whose VSS is fed by two strap
columns, one of which lies 1.2 um from its pin edge and lost its stacks. Both grades stay
under the specification's 2.5%, with 0.06 points left at 1.5 GHz (listed in the README).
Thinning the stacks in the strip instead of taking them out, or a strip that keeps at
least two columns of each net on a high bank, would give some of that back; neither was
run.

The congestion report of the metal-only ECO stage is now emptied before its route. The
router writes the report only when a gcell overflowed, and the first ECO run on edge-1's
1.5 GHz base read the report left by the gate-2 run (the same five gcells, to the byte) and
failed the ECO's channel target; with the report emptied the stage's DEF is unchanged and
the target passes.
