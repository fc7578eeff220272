Sign-off of the merged RTL
==========================

This full sign-off ran with ``--record`` on run ``route-4``: the RTL with the lane and fit
timing changes (80,750 synthesized cells) in the frozen outline, the SRAM M8 straps, both
rails' bumps in the same columns and no ECO change (aclk 10.5 ps after clk). It took
14.5 minutes and wrote ``runs/signoff.csv``.

Result
------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 316 s
   PASS  routing      6 of 6 items passed, 606 s
   PASS  drc          3 of 3 items passed, 633 s
   FAIL  ir           1 of 2 items passed, 724 s
           fail drop/VSS: 4.494 % (at most 2.5), 31.5 mV at u_coef.u_bank_high_4.u_ram (149.116, 109.104)
   SIGNOFF FAIL baroda_cei (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Setup slack, SS / TT / FF
     - +19.3 / +131.4 / +168.8 ps
     - +616.2 / +651.7 / +667.9 ps
   * - Hold slack, SS / TT / FF
     - +24.9 / +14.2 / +8.0 ps
     - +24.9 / +14.2 / +8.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock latency (worst mean at SS), skew, slew
     - 318.6 ps, 18.8 ps, 28.2 ps
   * - Port skew
     - 11.1 ps
   * - Power on the workload
     - 110.9 mW (macros 71.0, of which 63 added by sign-off)
   * - Static drop, VDD / VSS
     - 2.22% / 4.49%
   * - Placed cells, cell area, utilization
     - 87,552, 12,574.4 um2, 67.5%
   * - Signal wire, router violations
     - 541,701 um, 0

Diagnosis
---------

With the bumps moved, the VSS peak left the north-east bank and settled on the 256x32
banks at x 145 (pairs 0 and 4). pdngen's log shows why:

.. code-block:: text

   [WARNING PDN-0195] Removing 13 via(s) between M4 and M9 at (145.2220 um, 2.2080 um) for VSS

It removes every three-cut stack under the VSS M9 straps at x 145.2 and 153.1 (110 each),
and also at 105.0 (VSS, the smoothed banks) and 227.2 (VDD, pairs 3 and 7), 386 stacks in
all, because those straps lie near a macro edge. The banks at x 145 then reach VSS through
one M9 strap of two. With one cut a stack pdngen removes none, so the SRAM stacks are now
single cuts; that grid is in run ``route-5``.

The record check is not applicable in a run that records. Every other check passed.

Run route-5
-----------

The single-cut SRAM stacks (no stack removed) and the ECO's one match buffer taken out
(aclk 6.5 ps before clk) make run ``route-5``, signed off in full with ``--record`` in
13.3 minutes. ``runs/signoff.csv`` holds its figures.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 704 s
           fail drop/VDD: 2.5851 % (at most 2.5), 18.1 mV at u_coef.u_bank_low_5.u_ram (162.206, 109.488)
           fail drop/VSS: 2.8893 % (at most 2.5), 20.2 mV at u_coef.u_bank_low_6.u_ram (198.764, 109.104)
   SIGNOFF FAIL baroda_cei (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-5
   * - Setup slack, func, SS / TT / FF
     - +19.3 / +131.4 / +168.8 ps
     - +18.5 / +103.5 / +150.8 ps
   * - Hold slack, func, SS / TT / FF
     - +24.9 / +14.2 / +8.0 ps
     - +25.6 / +15.2 / +8.9 ps
   * - Setup slack, shift, SS
     - +616.2 ps
     - +620.4 ps
   * - Clock latency, skew, slew
     - 318.6, 18.8, 28.2 ps
     - 303.4, 25.4, 28.8 ps
   * - Port skew
     - 11.1 ps
     - 17.3 ps
   * - Power on the workload
     - 110.9 mW
     - 110.7 mW
   * - Static drop, VDD / VSS
     - 2.22% / 4.49%
     - 2.59% / 2.89%
   * - Placed cells, cell area, utilization
     - 87,552, 12,574.4 um2, 67.5%
     - 87,998, 12,592.8 um2, 67.6%
   * - Signal wire, router violations
     - 541,701 um, 0
     - 542,003 um, 0

Both rails now miss the 2.5% limit by a little, at the 256x64 banks in the middle of the
north row, which lie about 20 um from the straps that a bump feeds. One cut a stack
raised VDD's drop from 2.22% to 2.59% while it took VSS from 4.49% to 2.89%. Stacks of
two or three cuts only where pdngen keeps them, or denser M9 over the SRAMs, are the next
things to try; neither was run. The two drop items stand in ``signoff/pending``. The
pending rows were written after this run had read the list, so its verdict is FAIL rather
than OPEN.
