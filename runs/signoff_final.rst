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
