Matching the aclk tree to clk
=============================

The ``aclk`` tree (251 sinks) is far smaller than the ``clk`` tree (9,021 sinks), and its
insertion delay must match clk's, so buffers go ahead of the aclk tree until the means
agree.

Runs
----

The first tree stage compared the trees on placement estimates. After routing, extracted
wires put aclk 13 ps after clk, and sign-off read 298.9 ps (clk) against 309.6 ps (aclk)
at SS. The placement estimate had clk 100 ps later than extraction:

.. code-block:: text

   cts: clk mean 331.3 ps, aclk mean 180.1 ps
   cts: 7 buffers ahead of the aclk tree, aclk mean now 338.9 ps
   clocks: clk sinks 9021 mean 317.8 min 308.0 max 325.1 skew 17.2
   clocks: aclk sinks 251 mean 330.6 min 327.2 max 332.6 skew 5.4

Comparing on global routes gave the same seven buffers, and the routed layout put aclk
17.7 ps after clk. The ECO stage now measures both trees on extracted wires and takes one
buffer out, then routes the two touched nets again:

.. code-block:: text

   eco: before, clk mean 316.2 ps, aclk mean 333.9 ps
   eco: removed 1 buffers (aclk_match_618581), clk mean 316.2 ps, aclk mean 307.5 ps
   eco: setup 9.3 ps, hold 9.2 ps
   eco: 0 router violations

.. list-table::
   :header-rows: 1

   * - Layout
     - clk mean
     - aclk mean
     - aclk minus clk
     - clk skew
   * - Placement estimate, routed
     - 317.8 ps
     - 330.6 ps
     - +12.8 ps
     - 17.2 ps
   * - Global-route estimate, routed
     - 316.2 ps
     - 333.9 ps
     - +17.7 ps
     - 15.6 ps
   * - After the ECO
     - 316.2 ps
     - 307.5 ps
     - -8.7 ps
     - 15.6 ps

The figures are the late arrivals on the layout tool's extraction at the slow corner. The buffer
that was taken out is a BUFx4 of about 26 ps, so the ECO now takes one out only where
aclk is over 13 ps late, which brings it nearer.

On the RTL with the lane and fit timing changes (run ``route-4``), aclk came out 10.5 ps
after clk, and taking a buffer out would have left it 14.8 ps early, so none was taken
out, and the target of 10 ps was missed by 0.5 ps. With single-cut SRAM stacks (run
``route-5``) the routes came out differently: aclk was 19.5 ps late, one buffer was taken
out, and it ended 6.5 ps early (clk 322.6 ps, aclk 316.1 ps), within the target. A finer
step would need a smaller delay cell in place of the last match buffer, which this ECO
does not try.
