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
