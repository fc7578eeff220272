First sign-off of the routed layout
===================================

The first full sign-off ran on the first routed layout (run ``route-1`` in the table),
with the bumps of each rail 40 um apart as drop sources. It took 16.5 minutes.

Result
------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 297 s
   PASS  routing      6 of 6 items passed, 846 s
   PASS  drc          3 of 3 items passed, 874 s
   FAIL  ir           1 of 2 items passed, 915 s
           fail drop/VSS: 4.6926 % (at most 2.5), 32.8 mV at u_coef.u_bank_high_7.u_ram (258.79, 109.104)
   FAIL  structure    4 of 6 items passed, 56 s
   FAIL  crossings    3 of 4 items passed, 304 s
   FAIL  mutants      1 of 2 items passed, 784 s
   SIGNOFF FAIL baroda_cei (not signed off): 23 passed; failed: mutants, structure, crossings, ir, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +12.3 / +136.4 / +176.8 ps
   * - Hold slack, func, SS / TT / FF
     - +24.6 / +14.2 / +8.9 ps
   * - Clock arrival at SS, clk / aclk
     - 298.9 / 309.6 ps
   * - Clock skew
     - 21.7 ps
   * - Power on the workload
     - 105.4 mW (macros 71.0, of which 63 added by sign-off)
   * - Static drop, VDD / VSS
     - 2.22% / 4.69%
   * - Placed cells, utilization
     - 84,970, 64.5%

Diagnosis and fixes
-------------------

The VSS drop peaks at the 256x32 bank in the north-east corner. The nearest VSS bumps
lie about 20 um west of it, and M9 runs north to south, so its current must cross to
the fed straps on M8. The M8 row straps cannot pass over the SRAMs, whose 0.6 um tall
stack pads of both nets stand every 0.384 um, so there was no path across. The SRAM
stacks now use one row of cuts (pads as thin as the pins) and each SRAM gets its own
0.48 um M8 straps on every fourth supply pin of each net. A partial sign-off on that grid
(run route-3) still read 4.68% on VSS at the same bank and 2.19% on VDD, so the straps
over the SRAMs were not what limits it. The bank's current must cross the 10.9 um pair
channel, where only the 0.36 um row straps run, to reach the straps that a VSS bump
feeds 20 um to the west. The bump plan was then changed so that both rails use the same
columns, 40 um apart, with VSS half a pitch north of VDD; a VSS bump then stands about
11 um from that bank.

``structure`` failed on the AXI response bits that are always 0 (OKAY and SLVERR only)
and the unread address bits 1:0. Both are by design and are now listed under
``[[allow]]`` with their reasons. ``crossings`` failed on the configuration's second reset
entry for the shift mode, which matches nothing because shift is not searched, and the
entry was removed. ``mutants`` (83.3%, 25 of 30, against 85%) belongs to the testbench
and stays in ``signoff/pending``. ``record`` fails until ``runs/signoff.csv`` is written
by a run with ``--record``.
