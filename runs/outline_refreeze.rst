Outline frozen from the frozen RTL (route-6)
============================================

The outline had been frozen at the first full synthesis, 10,140.7 um2 of cells. The lane
and fit timing changes that followed added 1,148.8 um2, so the same die started at 63.20%
against the specification's 60%, and the raw-bank channel's M6 reached 111.8% of its
free tracks against the 90% limit of requirement 9.

The outline was computed once more from the frozen RTL (11,289.5 um2 of cells and
9,851.4 um2 of macros) and fixed in the floorplan stage as a 272.16 x 136.08 um die. The
bump feed points were written again for the new straps by the bump script.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5 (old outline)
     - route-6 (new outline)
   * - starting utilization
     - 63.20%
     - 59.91%
   * - setup, SS, sign-off
     - +18.5 ps
     - +16.3 ps
   * - hold, FF, sign-off
     - +8.9 ps
     - +8.4 ps
   * - worst macro-channel layer
     - M6 at 111.8%
     - M6 at 71.5%
   * - router violations
     - 0
     - 0
   * - static drop VDD / VSS
     - 2.59% / 2.89%
     - 4.55% / 2.90%
   * - clk skew / aclk skew
     - 29.0 ps / not recorded
     - 18.6 ps / 5.8 ps

Lines from the sign-off report of route-6::

    PASS  slack        36 of 36 items passed, 394 s
    PASS  routing      6 of 6 items passed, 615 s
    PASS  drc          3 of 3 items passed, 590 s
    OPEN  ir           0 of 2 items passed, 797 s
            fail drop/VDD: 4.553 % (at most 2.5), 31.9 mV at u_coef.u_bank_high_5.u_ram (192.694, 112.992)
            fail drop/VSS: 2.899 % (at most 2.5), 20.3 mV at u_coef.u_bank_high_1.u_ram (192.694, 22.944)

The record check failed in that run only because the die and core areas had moved; the
figures were recorded again with the placement check. Every other check passed, and the
project's own targets all passed (utilization, SLVT 3.1%, skew, insertion match 1.9 ps,
channel use, SRAM pins). The drop is still open: with the wider die the north-row banks
lie between the VDD bump row at y = 100 um and the die edge, and the grid over them is fed
through single-cut stacks. A denser M9 over the banks or a bump arrangement that follows
the bank rows was not tried.

Power of the SRAMs (design review R6)
-------------------------------------

The workload run gives 110.6 mW in all. From the run's power/instances.tsv, each SRAM
draws its Liberty power on top of the figure that sign-off adds (3 mW for each 256-word
macro, 1.5 mW for each smaller one, 63 mW together). With the wrapper clock gates, a
coefficient bank draws 0.264 mW (0.134 mW internal, of which the gated clock edges are
nearly all, and 0.129 mW leakage), a raw bank 0.266 mW, and each smoothed bank 0.80 mW,
since the fit and the feeder read them five times a set. The 26 macros together draw
8.0 mW of Liberty power, against about 100 mW that free-running macro clocks would cost.
These SRAM figures rest on the kit's abstract macro models and are estimates.
