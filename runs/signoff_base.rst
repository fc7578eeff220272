Base revision sign-off (route-7)
================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit b9933e6 with an
empty build folder, on 8 threads, in 17 minutes 52 seconds: synthesis, the flow to GDS,
the sign-off command, equivalence, the scan shift test and the project's targets. It
gave::

   SIGNOFF PASS baroda_cei: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed, 750 s
         drop/VDD: 2.0134 % (at most 2.5), 14.1 mV at u_coef.u_bank_high_5.u_ram
         drop/VSS: 1.9501 % (at most 2.5), 13.7 mV at u_coef.u_bank_high_0.u_ram
   equiv: PASS, the netlist equals the RTL
   scan: chain 15, 782 flops, 79 bits compared, PASS
   targets: all passed

The clone lay outside the folder that holds the locked limits, so the lock check had
nothing to compare there (not applicable). In the working checkout ``signoff lock`` passes
at this commit. The release run repeats the whole sign-off from a clean clone beside the
locked limits.

The grid change of ``ir_grid.rst`` went into the layout together with one change to the
last routed stage. With the new grid the aclk tree came out 15.0 ps later than clk, and
removing one 25 ps match buffer left it 10.8 ps early, over the 10 ps target. The stage
now first turns match buffers from LVT to SLVT, one at a time; two of them brought aclk to
7.3 ps late, without new wires.

.. list-table:: Route-6 against route-7
   :header-rows: 1

   * - Figure
     - route-6 (efd3d5c)
     - route-7 (b9933e6)
   * - static drop, VDD / VSS
     - 4.55% / 2.90%
     - 2.01% / 1.95%
   * - global-route overflow
     - 0
     - 0
   * - worst layer between macros
     - M6 at 71.5%
     - M6 at 68.7% (M2 25%, M3 37%, M4 52%, M5 28%, M7 28%)
   * - SRAM pins routed clean
     - 2,508 of 2,508
     - 2,508 of 2,508
   * - router violations
     - 0
     - 0
   * - setup, SS, sign-off
     - +16.3 ps
     - +18.2 ps
   * - hold, FF, sign-off
     - +8.4 ps
     - +9.1 ps
   * - power on the workload
     - 110.6 mW
     - 110.7 mW
   * - clk skew, aclk skew, insertion apart
     - 18.6, 5.8, 1.9 ps
     - 18.4, 3.0, 7.3 ps

The wider M9 straps and the three-cut SRAM stacks took no routing resource that the
channels needed: the stacks' pads on M5 to M7 are 0.27 um wide over the macros only, and
M8 and M9 carry no signals. The figures were written to ``runs/signoff.csv`` by this run.

Mutants caught 28 of 30 overall and 19 of 20 in control logic. The survivors are listed in
the README with the other known weaknesses.
