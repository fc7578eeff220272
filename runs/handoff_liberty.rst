Hand-off Liberty check
======================

The base revision's hand-off views were written by ``make handoff-base`` from a copy of
the routed base of run route-7 (commit b9933e6), with the base folder variables of the
Makefile pointed at that copy. The copy's clock report gave the route-7 figures again
(``clk`` mean 300.0 ps and skew 18.4 ps, ``aclk`` 307.3 ps and 3.0 ps). ``make
handoff-liberty`` then compared the views with flat timing of the routed netlist. The
ECO revision's views were written and compared the same way later, from a copy of the ECO
layout as it stood then (see ECO revision).

What was run
------------

For each corner the comparison target runs the standalone timer (OpenSTA 3.1.0) twice:
once on the routed netlist with its SPEF and the kit's libraries, and once on a one-cell
wrapper around the timing view. Both sessions put the clocks on their ports, propagated,
with delays of 0 on six ports, 5 fF loads, no drivers and no uncertainty. From the worst
path at each port the script forms the figure that the view must carry. Setup is data
arrival less the capture clock's latency plus the register's setup, and hold is that
latency less data arrival plus the register's hold. Clock-to-output, late and early, is
the arrival at the output pin.

The flat netlist is timed with the functional SDC's derates (5% on cells and nets, 10%
more on the SRAMs), and the view with 5% on its delay arcs, as a chip timer would apply
it. All figures are in ps.

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - Slow, flat
     - Slow, view
     - Fast, flat
     - Fast, view
   * - ``pil_valid``
     - setup / hold
     - -104.7 / 189.4
     - -104.7 / 189.3
     - -74.6 / 119.0
     - -74.6 / 119.0
   * - ``pil_data[47]``
     - setup / hold
     - -76.7 / 161.5
     - -76.7 / 161.5
     - -67.8 / 115.9
     - -67.8 / 115.9
   * - ``s_axi_wdata[0]``
     - setup / hold
     - -127.6 / 218.1
     - -127.6 / 218.7
     - -89.9 / 137.7
     - -89.8 / 137.9
   * - ``coef_valid``
     - late / early
     - 513.1 / 435.1
     - 513.2 / 435.1
     - 276.3 / 241.4
     - 276.4 / 241.4
   * - ``coef_data[95]``
     - late / early
     - 516.5 / 437.5
     - 516.6 / 437.5
     - 280.7 / 245.9
     - 281.0 / 245.7
   * - ``s_axi_rdata[0]``
     - late / early
     - 549.5 / 470.3
     - 549.6 / 470.0
     - 295.7 / 259.6
     - 296.0 / 259.5

The largest difference is 0.6 ps at the slow corner and 0.3 ps at the fast one. The
typical view, compared the same way, is within 0.4 ps. A negative setup means that data
may reach the pin after the clock edge at the pin, since the tree takes about 270 ps at
the slow corner to reach the registers.

Difference and its reason
-------------------------

Without any derate on the view, its setup and hold arcs equal the derated flat figures,
while its clock-to-output arcs equal the flat figures without derates::

    liberty check: flat slow none pil_valid setup -123.4
    liberty check: flat slow ocv pil_valid setup -104.7
    liberty check: model slow none pil_valid setup -104.7
    liberty check: flat slow none coef_valid late 488.7
    liberty check: flat slow ocv coef_valid late 513.1
    liberty check: model slow none coef_valid late 488.8

The view writer folds the session's 5% derate into the check arcs and leaves the delay
arcs nominal. The integration notes therefore ask for the chip's own 5% cell-delay derate
on the block instance and for no derate on its setup and hold arcs. Read so, the views
agree with flat timing.

The 0.6 ps left at ``s_axi_wdata[0]`` comes from the timers, not the view. The same script
run in the layout tool's timer, which wrote the views, reads 218.7 ps of hold there on the
same netlist and SPEF, as the view does. At the slow and fast corners the views lie within
0.3 ps of that timer's flat figures at the six ports, and the two timers differ by up to
0.6 ps there. The rest lies within the views' tables (eight slews and five to eight loads,
the 5 fF load interpolated, values to 0.01 ps), which were not traced one by one.

An extra run of the same script at the slow corner, with its port lists set to every data
port (169 inputs and 221 outputs, without clocks, resets, scan pins and the constant or
unread AXI bits), gave the view against the layout tool's flat figures within -0.1 to
+1.1 ps for setup, -0.1 to +0.1 ps for hold, 0.0 to +0.5 ps late and -0.8 to -0.1 ps
early, every larger difference on the pessimistic side. Against the standalone timer the
hold at ``s_axi_wvalid`` differs by 6.1 ps, which the two timers show on the flat netlist
alike. That run used a copy of the script in a scratch folder and is not a make target.

Two traps that the views avoid were checked on the way. Each view is written with its own
corner alone, and the fast view's clock-to-output (276.4 ps at ``coef_valid``) is the fast
corner's, not the slow one's (513.2 ps). The views are written from the functional SDC
without its port drivers, so no driver delay on the clock pin sits in their arcs.

Minimum period and scan_en
--------------------------

The first views of this layout were written with ``scan_en`` held low by the functional
SDC's case analysis, and the slow view gave ``clk`` a minimum period of 717.9 ps, 3.6 ps
over the 714.286 ps period, which a chip timer reports as a violation. In scratch sessions
on the same netlist and SPEF, with the derates and no uncertainty, the worst internal
``clk`` slack was:

.. list-table::
   :header-rows: 1

   * - Timer
     - ``scan_en`` held low
     - ``scan_en`` free
   * - layout tool
     - 17.8
     - 33.3
   * - standalone
     - 33.9
     - 

With ``scan_en`` held low the layout tool's timer times the scan flip-flops' setup arcs
longer than the standalone timer and sign-off do, as the route check script already notes
for the flow. The view script now frees ``scan_en`` after reading the SDC and cuts the
paths from it, as the flow's own layout constraints do. The slow view's minimum period
then became 702.4 ps, every one of the 780 port figures of the every-port run stayed the
same to 0.1 ps, and ``scan_en`` has no arcs in the views. Sign-off read +18.2 ps of setup
at the slow corner on route-7.

Constraints, netlist and SPEF together
--------------------------------------

The same target reads the delivered netlist, SPEF and resolved SDC of each mode in the
standalone timer, one corner per session:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - functional
     - +12.4
     - +27.3
     - +178.9
     - +9.2
   * - scan shift
     - +618.5
     - +35.0
     - +669.2
     - +12.5

Sign-off read +18.2 ps of setup (slow) and +9.1 ps of hold (fast) on route-7 with its own
extraction. The 5.8 ps of setup between the two was not traced. The flow's own timing on
the layout tool's extraction read +11.9 ps at its last stage.

Insertion delay
---------------

The flat sessions also report the arrival of each clock at the flip-flops (SRAMs left
out), from the clock pin without a driver and without derates. The integration notes
quote these figures.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean, early / late
     - ``clk`` earliest to latest
     - ``aclk`` mean, early / late
     - ``aclk`` earliest to latest
   * - slow
     - 264.7 / 275.7
     - 260.0 to 280.3
     - 279.8 / 286.4
     - 278.9 to 287.7
   * - typical
     - 196.7 / 204.1
     - 190.0 to 208.3
     - 207.5 / 212.1
     - 206.1 to 213.1
   * - fast
     - 157.6 / 163.2
     - 150.3 to 168.2
     - 165.6 / 168.8
     - 163.5 to 169.9

The slow view's clock tree arcs at zero slew (``clk`` 259.98 to 285.61 ps, ``aclk`` 278.83
to 287.62 ps) match the earliest and latest flip-flop arrivals within 0.1 ps, except the
``clk`` maximum, which also counts the SRAMs' clock pins. A development run on route-6
showed that: counting the SRAMs there gave the view's maximum to 0.1 ps.

ECO revision
------------

The ECO layout in its build folder, made on route-7, was copied and its views written with
``make handoff-eco`` and the ECO folder variables pointed at the copy. Its pin list and
abstract equal the base's. Its chain list has 252 flip-flops in chain 0 and 797 in chain
12, against 251 and 796 in the base, so both chains change polarity. The comparison, run
as ``make handoff-liberty HANDOFF_COMPARED=build/handoff/eco`` with the same overrides,
put the views within 0.5 ps of flat timing at the six ports and three corners. Its
delivered constraints gave +9.6 ps of setup at the slow corner and +9.2 ps of hold at the
fast one in the functional mode, and the slow view's minimum period on ``clk`` is
708.1 ps. These figures belong to that copy, which had no sign-off run yet.

Unchecked
---------

- The ECO revision's views against a signed-off ECO layout.
- The abstract was not read into a chip floorplan, and the GDS, streamed from the copied
  DEF by the flow's own script, got no DRC run here.
- The comparison over every port at the typical and fast corners. The six ports above
  were compared at all three.
- Scan shift has no timing view, and the views carry no power figures.
- Paths through the SRAMs rest on the kit's typical-only abstract model and are
  estimates.
