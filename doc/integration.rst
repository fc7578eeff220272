Baroda-CEI integration notes
============================

Baroda-CEI is a flat hard block of 272.16 x 136.08 um in ASAP7. It takes pilot tones from
the FFT on its west edge and sends equalizer coefficients and the phase model east, with
its register interface, clocks, resets and scan on the north edge. You place two
instances, one for each optical carrier. What the block does at its ports and registers is
given in the Baroda-CEI interface, and its function in the Baroda-CEI specification.

Revisions
---------

The block is delivered in two revisions, and you build the chip with one of them:

.. list-table::
   :header-rows: 1

   * - Revision
     - Function
     - Views
   * - base
     - every completed set is committed and sent east, and ``CONV_EXCEEDED`` is status
       only
     - ``build/handoff/base/``
   * - ECO
     - a set whose convergence measure exceeds ``CONV_THRESH`` is suppressed and sets
       ``STATUS.CONV_SUPPRESSED`` (specification, section Convergence ECO revision)
     - ``build/handoff/eco/``

Both revisions have the same outline, pins, power grid, cells and cell places, fill and
clock tree included, since the ECO revision is a metal-only edit of the routed base built
from its spare cells. They differ only in signal wires and vias on M1 to M7, so a chip made
with the base can take the ECO with new masks for those layers alone. No register tells the two apart
(``CONV_SUPPRESSED`` reads 0 in the base), so your software must know which revision the
chip carries. Take every view from the same folder.

Hand-off views
--------------

``make handoff`` writes the views of both revisions, and ``make handoff-base`` or
``make handoff-eco`` those of one. Each folder holds:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - ``baroda_cei.gds``
     - the routed block with the kit's cell layouts, and the 26 SRAM cells empty, since
       the kit has no layout for its fakeram macros
   * - abstract
     - ``baroda_cei.lef``
     - the outline, every signal pin, the VDD and VSS straps on M9, and M1 to M9 blocked
       over the whole outline
   * - timing
     - ``baroda_cei_slow.lib``, ``baroda_cei_typical.lib``, ``baroda_cei_fast.lib``
     - functional mode, cell ``baroda_cei`` in library ``baroda_cei_<revision>_<corner>``
   * - netlist
     - ``baroda_cei.v``
     - the routed netlist of ASAP7 cells and SRAM macros, without fill and tap cells
   * - parasitics
     - ``baroda_cei.spef``
     - the routed wires, for every corner
   * - constraints
     - ``baroda_cei_func.sdc``, ``baroda_cei_shift.sdc``
     - the block's constraints of each mode, resolved against its layout
   * - pins
     - ``baroda_cei_pins.txt``
     - each port's edge, layers and position, read from the routed DEF
   * - scan chains
     - ``baroda_cei_scan_chains.txt``
     - each chain's clock, length, first and last flop
   * - spare cells
     - ``baroda_cei_spares.txt``
     - each spare's instance, type, cluster, position in um, clock and clock net, and
       whether the revision uses it
   * - spare registers, ECO revision only
     - ``baroda_cei_spare_registers.txt``
     - each spare flip-flop that the ECO put to use and the register of the patched RTL
       that it holds, for equivalence and debug by register name, since the flop keeps
       its spare name

The corners are those of the ASAP7 libraries. Sign-off times the block at the slow and
fast corners only, so the typical view has no sign-off behind it. The base revision is
signed off (run spare-2), and so is the ECO revision (run metal-7), both in the release
1.2 run (runs/release.rst).

.. list-table::
   :header-rows: 1

   * - Corner
     - Libraries
     - Supply, temperature
   * - slow
     - SS
     - 0.63 V, 100 C
   * - typical
     - TT
     - 0.70 V, 25 C
   * - fast
     - FF
     - 0.77 V, 0 C

Each timing view was written with its corner alone loaded, from the functional
constraints without their port drivers, so your own drivers set the slews at the inputs.
Its setup and hold arcs already hold the block's 5% on-chip variation. Its clock-to-output
arcs and its clock tree arcs (``min_clock_tree_path`` and ``max_clock_tree_path``, the
earliest and the latest clock arrival at its flip-flops and SRAMs) are nominal. Give the
block instance the same 5% early and late cell-delay derate as the rest of the chip, and
no derate on its setup and hold arcs. Timed so, the views matched flat timing of the
routed netlist within 0.5 ps at the six ports compared at all three corners in release
1.2 (0.6 ps in release 1.1, within 1.1 ps of the layout tool's own flat timing at every
data port at the slow corner, run record Hand-off Liberty check).

``scan_en`` has no arcs in the views, since it carries no data in functional mode, where
you must hold it low. The slow view gives ``clk`` a minimum period of 700.9 ps. The views
carry no power figures. Scan shift has no timing view, so time it flat with the netlist,
the SPEF and the shift constraints. Figures on paths through an SRAM rest on the kit's
typical-only abstract SRAM model, whose delays and input setup and hold checks are derated
by 10% at every corner, and are estimates.

The ASAP7 extraction rules hold a single RC set, and sign-off extracts every corner from
it, so the one SPEF serves the slow, typical and fast corners. Its names are relative to
the block: read it with the instance's path (``read_spef -path``).

The constraint files give times in ps and loads in fF. Their port delays refer to a
register clock pin inside the block (``-reference_pin``), the one nearest the mean arrival
of its tree, so they need the netlist and the SPEF. Read with both in the standalone
timer, the functional constraints of the base revision gave +13.5 ps of setup slack at the
slow corner and +8.6 ps of hold slack at the fast corner, against +17.5 ps and +8.4 ps in
sign-off, which extracts the layout again itself.

Outline and pins
----------------

The die is 272.16 x 136.08 um with its origin at the south-west corner, and the core lies
2.16 um inside it. The 433 signal pins stand on three edges. Positions are measured from
the west edge for north pins and from the south edge for west and east pins, as placed in
the routed base of run spare-2. The ECO revision is made on that layout and keeps its
pins, which its own pin list shows.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Bits
     - Edge
     - Layers
     - Position (um)
   * - ``pil_valid``, ``pil_first``, ``pil_ypol``, ``pil_data``
     - in
     - 99
     - west
     - M4, M6
     - 57.0 to 81.6
   * - ``coef_valid``, ``coef_replay``, ``coef_bin``, ``coef_data``
     - out
     - 108
     - east
     - M4, M6
     - 65.1 to 89.8
   * - ``model_valid``, ``model_data``
     - out
     - 73
     - east
     - M4, M6
     - 76.9 to 89.8
   * - ``rpl_req``
     - in
     - 1
     - east
     - M4
     - 89.1
   * - ``rpl_busy``
     - out
     - 1
     - east
     - M4
     - 88.8
   * - ``clk``, ``aclk``, ``rst_n``, ``aresetn``
     - in
     - 4
     - north
     - M5, M7
     - 116.0 to 119.9
   * - ``s_axi_*``
     - both
     - 114
     - north
     - M5, M7
     - 112.6 to 122.3, with ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` at 2.9 to
       3.1
   * - ``scan_en``
     - in
     - 1
     - north
     - M7
     - 116.9
   * - ``scan_in``
     - in
     - 16
     - north
     - M5, M7
     - 2.1 to 2.9
   * - ``scan_out``
     - out
     - 16
     - north
     - M5, M7
     - 112.8 to 114.3

The south edge has no signal pins. The block does not read address bits 1:0, so the pins
near the north-west corner carry only those bits and the scan inputs.

Clocks
------

``clk`` runs at 1.4 GHz and ``aclk`` at 700 MHz. Derive ``aclk`` from ``clk`` by dividing
by two at chip level, with its rising edges on rising edges of ``clk``. Which of the two
``clk`` edges it follows does not matter. The skew between the two clock pins of one
instance must stay within 10 ps in either direction, which the block's timing allows for
on every path between the clocks. Scan shift runs at 100 MHz on both pins. The two
instances need no relation to each other.

The block's port budgets count from the mean clock arrival at its registers, so balance
your tree to deliver each clock pin earlier than your own registers by the block's mean
insertion delay. The figures below are nominal, from the clock pin without a driver, as
measured on the routed base in the Hand-off Liberty check.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean, early / late (ps)
     - ``clk`` range (ps)
     - ``aclk`` mean, early / late (ps)
     - ``aclk`` range (ps)
   * - slow
     - 275.4 / 286.2
     - 266.5 to 295.8
     - 291.4 / 299.1
     - 289.4 to 301.4
   * - typical
     - 204.4 / 211.7
     - 196.8 to 219.2
     - 218.2 / 223.5
     - 216.3 to 225.4
   * - fast
     - 163.9 / 169.3
     - 154.0 to 175.9
     - 175.8 / 179.5
     - 173.8 to 181.2

The means are taken over the 12,085 flip-flops on ``clk`` and the 311 on ``aclk`` of the
base revision, the spare flip-flops among them. The spares moved the tree, so these figures
are 10.5 ps (slow) to 6.1 ps (fast) later on ``clk`` than those of releases 1.0.1 and 1.1,
and 12.7 to 10.7 ps later on ``aclk``; rebalance a chip tree that was built for the
earlier release. The ECO revision has the same tree, and sign-off's mean clock arrival
differs from the base's by 0.2 ps at most. The block's clock report, which counts the 26
SRAMs with the flip-flops and times the pin with the 5% late derate and a
``BUFx2_ASAP7_75t_R`` driver as sign-off does, gives a mean late arrival at the slow corner
of 315.3 ps on ``clk`` (skew 22.3 ps) and 321.3 ps on ``aclk`` (skew 6.3 ps) for run
spare-2.

Clocks in release 1.3
~~~~~~~~~~~~~~~~~~~~~

Release 1.3 gates the clocks of enabled registers and
rebuilds the trees, so the insertion delays change. The figures below come from the bases
of run edge-1 (commit 3dfd6bf), measured as in the table above, from the clock pin without
a driver, on the views that ``make handoff`` wrote from them. On ``clk`` they are 10 to
8 ps (slow) and 5 to 4 ps (fast) earlier than release 1.2's at 1.4 GHz. In sign-off, with the
pin driven and the 5% derate, the mean arrival at the port registers is 282.4, 209.3 and
167.7 ps on ``clk`` and 285.4, 212.1 and 169.0 ps on ``aclk`` at the slow, typical and fast
corners at 1.4 GHz, and 289.5, 213.0 and 169.7 ps on ``clk`` and 298.4, 220.4 and
174.9 ps on ``aclk`` at 1.5 GHz. The port budgets keep counting from the mean arrival, so a
chip tree balanced to these figures meets them.

.. list-table::
   :header-rows: 1

   * - Grade, corner
     - ``clk`` mean, early / late (ps)
     - ``clk`` range (ps)
     - ``aclk`` mean, early / late (ps)
     - ``aclk`` range (ps)
   * - 1.4 GHz, slow
     - 265.4 / 278.1
     - 254.4 to 293.3
     - 275.4 / 282.1
     - 272.3 to 284.3
   * - 1.4 GHz, typical
     - 197.6 / 206.3
     - 190.1 to 216.8
     - 205.0 / 209.6
     - 202.1 to 211.9
   * - 1.4 GHz, fast
     - 159.0 / 165.4
     - 152.0 to 174.6
     - 163.9 / 167.4
     - 160.5 to 169.7
   * - 1.5 GHz, slow
     - 271.9 / 284.2
     - 261.7 to 298.3
     - 288.7 / 295.8
     - 283.7 to 299.0
   * - 1.5 GHz, typical
     - 201.0 / 209.4
     - 193.4 to 219.8
     - 213.7 / 218.5
     - 210.0 to 221.1
   * - 1.5 GHz, fast
     - 160.7 / 166.9
     - 153.0 to 175.8
     - 170.3 / 173.7
     - 167.2 to 176.0

With the 5% derate on the instance, those views matched flat timing of the routed netlist
within 0.5 ps at 1.4 GHz and 0.7 ps at 1.5 GHz, at the six ports compared at all three
corners (``make handoff-liberty``). Read with the netlist and the SPEF, the functional
constraints gave +17.6 ps of setup at the slow corner and +11.8 ps of hold at the fast
corner at 1.4 GHz, and +8.1 and +8.8 ps at 1.5 GHz. The ECO revision's views carry
``baroda_cei_spare_registers.txt``, which pairs ``spare_38_flop_clk1`` with
``u_seq.errors[5]`` and ``spare_38_flop_aclk0`` with ``u_axi.clear_mask[5]`` at 1.4 GHz,
and ``spare_33_flop_clk0`` and ``spare_33_flop_aclk1`` with the same registers at
1.5 GHz. The views were made from run edge-1's layouts, which the release 1.3 run reproduced byte
for byte.

Clocks and port timing in release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 was laid out again, so both trees were rebuilt and the insertion delays change
again. The figures below come from the bases of the release 1.5 run (commit 5b3d17f),
measured as in the tables above, from the clock pin without a driver, on the views that
``make handoff`` wrote from them. On ``clk`` they are within 0.8 ps of release 1.4's at
1.4 GHz, and 10.1 to 14.1 ps later at 1.5 GHz; on ``aclk`` 3.7 to 7.3 ps earlier at
1.4 GHz and 8.2 to 15.1 ps later at 1.5 GHz. Rebalance a chip tree that was built for
release 1.4. In sign-off, with the pin driven and the 5% derate, the mean arrival at the
port registers is 288.8, 212.8 and 169.9 ps on ``clk`` and 284.5, 211.2 and 168.0 ps on
``aclk`` at the slow, typical and fast corners at 1.4 GHz, and 292.0, 215.4 and 172.2 ps on
``clk`` and 300.6, 223.6 and 178.9 ps on ``aclk`` at 1.5 GHz. The port budgets keep counting
from the mean arrival, so a chip tree balanced to these figures meets them.

.. list-table::
   :header-rows: 1

   * - Grade, corner
     - ``clk`` mean, early / late (ps)
     - ``clk`` range (ps)
     - ``aclk`` mean, early / late (ps)
     - ``aclk`` range (ps)
   * - 1.4 GHz, slow
     - 269.7 / 282.5
     - 262.8 to 294.2
     - 276.3 / 283.1
     - 273.9 to 286.4
   * - 1.4 GHz, typical
     - 199.6 / 208.5
     - 193.3 to 218.6
     - 205.3 / 210.1
     - 204.0 to 212.7
   * - 1.4 GHz, fast
     - 159.9 / 166.7
     - 152.8 to 176.8
     - 163.9 / 167.3
     - 162.4 to 169.3
   * - 1.5 GHz, slow
     - 272.2 / 284.8
     - 258.8 to 295.0
     - 291.8 / 299.2
     - 289.5 to 301.1
   * - 1.5 GHz, typical
     - 202.3 / 210.9
     - 192.5 to 219.8
     - 217.6 / 222.5
     - 214.9 to 224.3
   * - 1.5 GHz, fast
     - 162.8 / 169.2
     - 153.2 to 178.7
     - 174.5 / 178.0
     - 171.8 to 179.6

The means are taken over the 12,084 flip-flops on ``clk`` of the 1.4 GHz grade and 12,082
of the 1.5 GHz grade, and the 309 and 311 on ``aclk``, the spare flip-flops among them. The
port timing that follows, as the Hand-off Liberty check reads it from each grade's views
with the 5% derate, ports against the clock pin (an input's setup and hold requirement, an
output's late and early clock-to-output):

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - Slow, 1.5 GHz
     - Slow, 1.4 GHz
     - Fast, 1.5 GHz
     - Fast, 1.4 GHz
   * - ``pil_valid``
     - setup / hold (ps)
     - -66.2 / 167.3
     - -38.9 / 125.3
     - -59.8 / 106.8
     - -41.5 / 88.1
   * - ``pil_data[47]``
     - setup / hold (ps)
     - -66.3 / 157.7
     - -70.9 / 162.7
     - -64.4 / 110.8
     - -63.5 / 108.7
   * - ``s_axi_wdata[0]``
     - setup / hold (ps)
     - -125.0 / 222.5
     - -110.5 / 204.7
     - -90.2 / 142.6
     - -81.8 / 131.7
   * - ``coef_valid``
     - late / early (ps)
     - 508.3 / 434.3
     - 548.8 / 457.4
     - 267.5 / 233.4
     - 291.3 / 252.6
   * - ``coef_data[95]``
     - late / early (ps)
     - 540.0 / 463.5
     - 535.3 / 450.1
     - 293.7 / 257.3
     - 287.1 / 250.4
   * - ``s_axi_rdata[0]``
     - late / early (ps)
     - 570.4 / 488.9
     - 554.3 / 474.0
     - 307.9 / 270.3
     - 295.5 / 259.1

With the 5% derate on the instance, those views matched flat timing of the routed netlist
within 0.4 ps at 1.4 GHz and 0.6 ps at 1.5 GHz, at the six ports compared at all three
corners (``make handoff-liberty``). Read with the netlist and the SPEF in the standalone
timer, the functional constraints gave +20.8 ps of setup at the slow corner and +10.2 ps of
hold at the fast corner at 1.4 GHz, and +11.4 and +8.1 ps at 1.5 GHz (sign-off: +28.9 and
+9.9 ps, +18.7 and +8.0 ps); the shift constraints, which leave ``scan_en`` free, +545.4
and +10.2 ps, and +542.9 and +8.1 ps. The ECO revision's views carry
``baroda_cei_spare_registers.txt``, which pairs ``spare_33_flop_clk1`` with
``u_seq.errors[5]`` and ``spare_61_flop_aclk0`` with ``u_axi.clear_mask[5]`` at 1.4 GHz, and
``spare_38_flop_clk1`` and ``spare_34_flop_aclk1`` with the same registers at 1.5 GHz. The
views were written from layouts that equal the release run's byte for byte (run replay-2),
each corner's timing view in a session of its own.

Resets
------

Both resets are active low and may assert and release at any time, without regard to
either clock. Each passes a two-stage synchronizer in its own clock domain. What each
reset clears and keeps is given in the specification, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Timing from the pin
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
     - at most 714.286 ps to its synchronizer, no hold check
   * - ``aresetn``
     - ``aclk``
     - 8 ``aclk`` cycles
     - at most 1,428.571 ps to its synchronizer, no hold check

Port budgets
------------

In functional mode each port has the budget below, against which sign-off times the block.
An input delay is the time after the clock edge (at the block's mean register clock
arrival) by which your logic must bring the data to the pin. An output delay is the time
that the block leaves to your logic after its pin, your register's setup included. A
minimum of 0 means that the block holds against data that changes at that clock edge, and
that its outputs change no earlier than the edge, so your receiving registers must meet
hold from there. Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min (ps)
     - Output delay, max / min (ps)
   * - ``pil_*``
     - ``clk``
     - 290 / 0
     - 
   * - ``rpl_req``
     - ``clk``
     - 320 / 0
     - 
   * - ``coef_*``, ``model_*``, ``rpl_busy``
     - ``clk``
     - 
     - 320 / 0
   * - ``s_axi_*``
     - ``aclk``
     - 700 / 0
     - 700 / 0
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 357.143 / 0
     - 357.143 / 0

The scan pins carry no data in functional mode, where ``scan_en`` must be held low. In
scan shift mode every port but the resets, ``scan_en`` included, has 3,000 ps of input or
output delay against its own clock and a minimum of 0. The shift constraints leave
``scan_en`` free, so sign-off times its paths to every scan enable, clock gate test enable
and SRAM enable gate in both directions against that budget, and times the functional
paths at the shift clock as for a capture cycle at 100 MHz. The resets keep their
functional bounds in both modes, except that ``aresetn`` has 714.286 ps in shift mode.

Power
-----

The block has one supply, VDD, and one ground, VSS. Its grid takes M8 (horizontal) and
M9 (vertical), and the abstract blocks every layer from M1 to M9 over the outline, so no
chip wiring crosses the block. The M9 straps are the supply pins. In run spare-2 they are
0.98 um wide, with VDD at x = 3.16 + 4k um and VSS at x = 5.16 + 4k um, from y = 2.151 to
133.929 um, 67 of each.

Sign-off feeds each rail from chip bumps on a 40 um pitch, with both rails in the same
columns and VSS half a pitch north of VDD. Each bump's pad, 16 um square, must land on the
four M9 straps of its rail beneath it over its whole area, and sign-off feeds each of
those straps every 2 um along the pad. In the block's own frame (origin at its south-west
corner, orientation R0) the bumps stand at:

.. list-table::
   :header-rows: 1

   * - Rail
     - Columns, x (um)
     - Rows, y (um)
     - Feed points
   * - VDD
     - 20, 60, 100, 140, 180, 220, 260
     - 20, 60, 100
     - 756
   * - VSS
     - 20, 60, 100, 140, 180, 220, 260
     - 40, 80, 120
     - 756

Place your bumps there for each instance, mirrored with the instance if it is mirrored.
Bumps elsewhere change the static drop, which was analysed only for this arrangement.

The block's own static drop, from the bumps to its cells, has a limit of 2.5% of the
0.7 V supply (17.5 mV) on each rail. Your package and bump drop adds to it, so the chip's
budget must leave the block this share. Fill the table below from the ``ir`` check of the
latest sign-off run. The figures given are those of run spare-2 (release 1.2).

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Drop
     - Worst instance
     - Run
   * - VDD
     - 2.5% (17.5 mV)
     - 2.02% (14.1 mV)
     - ``u_coef.u_bank_high_5``
     - spare-2
   * - VSS
     - 2.5% (17.5 mV)
     - 1.95% (13.7 mV)
     - ``u_coef.u_bank_high_0``
     - spare-2

On the testbench workload sign-off computes 111.3 mW for one instance (run spare-2). The
SRAMs' part of it rests on the kit's abstract macro model and is an estimate.

With the clock gates of release 1.3 (run edge-1 of commit 3dfd6bf, released as commit
28841e1) the block draws less on the same workload. Sign-off's figures, with the standard
cells broken down by ``make power-breakdown``:

.. list-table::
   :header-rows: 1

   * - Figure, mW
     - 1.4 GHz
     - 1.5 GHz
   * - sign-off power on the workload
     - 107.8
     - 115.9
   * - macros (Liberty and the figure sign-off adds)
     - 71.0
     - 75.9
   * - standard cells
     - 36.9
     - 40.0
   * - of which flip-flops
     - 15.8
     - 17.4
   * - of which clock tree and gates
     - 7.1
     - 7.3
   * - of which logic
     - 11.2
     - 12.0
   * - of which repair cells
     - 2.6
     - 3.2

The static IR drop of these layouts is 2.28% (1.4 GHz) and 2.44% (1.5 GHz) at worst, on VSS
of ``u_coef.u_bank_high_0``, under the 2.5% limit; the SRAM grid leaves the strip along each
SRAM's pin edge without stacks (runs/channel_use.rst).

Release 1.5 (commit 5b3d17f) was laid out again with the mended replay window, the margin
on the SRAM input checks and ``scan_en`` timed in shift mode. Sign-off's figures from its
release run, with the standard cells broken down by ``make power-breakdown``:

.. list-table::
   :header-rows: 1

   * - Figure, mW
     - 1.4 GHz
     - 1.5 GHz
   * - sign-off power on the workload
     - 104.3
     - 111.6
   * - macros (Liberty and the figure sign-off adds)
     - 71.0
     - 75.9
   * - standard cells
     - 33.4
     - 35.7
   * - of which flip-flops
     - 12.9
     - 14.2
   * - of which clock tree and gates
     - 6.8
     - 6.7
   * - of which logic
     - 11.1
     - 11.9
   * - of which setup and hold repair cells
     - 2.4
     - 2.7
   * - of which port buffers, slew repair, spares and ties
     - 0.1
     - 0.1

.. list-table:: Standard-cell power by unit in release 1.5, mW
   :header-rows: 1

   * - Unit
     - 1.4 GHz
     - 1.5 GHz
   * - ``u_ingest``
     - 0.740
     - 0.696
   * - SRAM wrappers
     - 0.137
     - 0.189
   * - ``u_smoother``
     - 1.328
     - 1.384
   * - ``u_fit``
     - 4.560
     - 4.571
   * - ``u_lane_0``
     - 22.408
     - 24.383
   * - ``u_coef``
     - 1.820
     - 1.841
   * - ``u_east``
     - 0.672
     - 0.739
   * - ``u_seq``
     - 0.049
     - 0.079
   * - ``u_axi``
     - 0.382
     - 0.410
   * - reset synchronizers
     - 0.015
     - 0.015
   * - top (shared tree, spares)
     - 1.272
     - 1.362

The ECO revisions draw within 0.01 mW of their bases. The static IR drop of the release 1.5
layouts is 2.29% (1.4 GHz) and 2.43% (1.5 GHz) at worst, on VSS of
``u_coef.u_bank_high_0`` (VDD: 2.01% and 2.14%, at ``u_coef.u_bank_high_5``), under the 2.5%
limit.


Scan
----

The block is full scan with 16 chains, ``scan_in[i]`` to ``scan_out[i]``, each on one
clock, shifted at 100 MHz on both clock pins. ``scan_en`` drives every scan flip-flop's
enable and every clock gate's test enable, and holds every SRAM's chip enable low, through
the block's own buffer tree. The library's scan flip-flop has only an inverted output, so
every stage inverts and a chain of odd length returns its input inverted. The base
revision's chains are:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - Output
   * - 0
     - ``aclk``
     - 309
     - inverted
   * - 1 to 10, 12 to 14
     - ``clk``
     - 806
     - true
   * - 11
     - ``clk``
     - 807
     - inverted
   * - 15
     - ``clk``
     - 799
     - inverted

The chains include the spare flip-flops. The ECO revision keeps the base's chains as they
are, since its new registers are spare flip-flops already in them. In the 1.5 GHz grade
chain 0 holds 311 flip-flops, chain 10 807 and chain 11 806, and chain 15 797, and the
other chains are as above. Take each revision's lengths and polarities from the chain list
in its own folder.

Spare cells
-----------

Both revisions carry clusters of spare cells for later metal-only changes, about 1.6% of
the placed cells: 1,401 spares in 79 clusters at 1.4 GHz and 1,386 in 78 at 1.5 GHz. Each cluster holds two
inverters and two buffers of two strengths, one each of NAND2, NOR2, AOI21, OAI21, AOI22,
OAI22, XOR2, XNOR2 and AO22, two scan flip-flops on ``clk``, two more on ``aclk`` in the
clusters near the register interface, and a low and a high tie. The clusters cover every
row within 20 um and stand denser at the sequencer, the fit's control, the register
interface, the bank control and the east registers. Every spare input sits on its
cluster's low tie, so the spares draw only leakage, and the spare flip-flops are sinks of
the block's clock tree and links of the scan chains. ``baroda_cei_spares.txt`` in each
view folder lists every spare with its type, cluster, place, clock, clock net and use; in
the ECO revision 28 spares at 1.4 GHz and 24 at 1.5 GHz are in use.

1.5 GHz grade
-------------

The 1.5 GHz grade (``baroda_cei_1500``) is the same block for a 96 GS/s converter, with
``clk`` at 1.5 GHz and ``aclk`` at 750 MHz, divided from ``clk`` as above. Its outline,
pins, bump map, M9 straps, registers and cycle counts are those of the 1.4 GHz grade, and
it comes in the same two revisions. Its views are in ``build/grade_1500/handoff/base/`` and
``build/grade_1500/handoff/eco/`` (``make GRADE=1500 handoff-grade``; ``make handoff``
writes both grades). Take every view of a chip from one grade and one revision.

The port budgets keep their absolute values: 290 ps on ``pil_*``, 320 ps on ``coef_*``,
``model_*`` and ``rpl_*``, 700 ps on ``s_axi_*``, each with a minimum of 0. The scan pins
have 333.333 ps in functional mode. The resets are bounded by one period of their clock,
666.667 ps for ``rst_n`` and 1,333.333 ps for ``aresetn`` (666.667 ps for both in shift
mode), and keep their minimum lengths in cycles. Setup uncertainty is 20 ps on ``clk`` and
40 ps on ``aclk``, hold 8 ps, and the clock pins of one instance must again stay within
10 ps of each other.

The grade has a clock tree of its own, so your tree must deliver its clock pins earlier
by the grade's own insertion delay. Measured as above on the grade's routed base, with no
driver on the clock pin:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean, early / late (ps)
     - ``clk`` range (ps)
     - ``aclk`` mean, early / late (ps)
     - ``aclk`` range (ps)
     - 1.4 GHz ``clk`` mean, early / late (ps)
   * - slow
     - 263.0 / 274.1
     - 257.1 to 280.1
     - 280.3 / 287.1
     - 277.8 to 291.6
     - 275.4 / 286.2
   * - typical
     - 194.5 / 202.1
     - 188.8 to 207.2
     - 211.0 / 215.6
     - 208.4 to 219.5
     - 204.4 / 211.7
   * - fast
     - 155.8 / 161.3
     - 149.3 to 166.2
     - 171.3 / 174.6
     - 168.6 to 175.2
     - 163.9 / 169.3

In release 1.2 the grade's ``clk`` tree is 12.1 ps earlier than the 1.4 GHz grade's at the
slow corner and 8.0 ps earlier at the fast corner, and its ``aclk`` tree 12.0 ps and 4.9 ps
earlier. The port timing that follows from it, as the Hand-off Liberty check reads it from
each grade's views with the 5% derate and ports against the clock pin:

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - Slow, 1.5 GHz
     - Slow, 1.4 GHz
     - Fast, 1.5 GHz
     - Fast, 1.4 GHz
   * - ``pil_valid``
     - setup / hold (ps)
     - -69.1 / 149.2
     - -129.3 / 203.6
     - -58.7 / 104.0
     - -87.4 / 129.6
   * - ``pil_data[47]``
     - setup / hold (ps)
     - -50.8 / 142.1
     - -60.3 / 156.5
     - -54.8 / 102.4
     - -60.5 / 110.1
   * - ``s_axi_wdata[0]``
     - setup / hold (ps)
     - -113.6 / 209.0
     - -98.9 / 197.3
     - -87.7 / 140.6
     - -84.1 / 137.0
   * - ``coef_valid``
     - late / early (ps)
     - 487.2 / 414.4
     - 535.8 / 453.2
     - 264.1 / 230.9
     - 287.3 / 250.9
   * - ``coef_data[95]``
     - late / early (ps)
     - 489.7 / 418.7
     - 538.1 / 453.5
     - 267.5 / 234.0
     - 287.7 / 251.8
   * - ``s_axi_rdata[0]``
     - late / early (ps)
     - 557.2 / 475.2
     - 568.4 / 486.8
     - 311.5 / 269.5
     - 313.2 / 273.6

A chip balanced for the 1.4 GHz grade that takes the 1.5 GHz grade without changing its
tree therefore sees the east outputs up to 48.6 ps earlier at the slow corner, which costs
hold at the receiving registers, needs the pilot inputs up to 60.2 ps earlier, and needs
up to 11.7 ps more hold on the AXI inputs. Balance the tree to the grade that you place.
The views agree with flat timing of the grade's routed netlist within 0.6 ps at the six
ports at all three corners. Read with the netlist and the SPEF in the standalone timer, the
grade's delivered functional constraints give +9.7 ps of setup at the slow corner and +3.6
ps of hold at the fast corner, against +14.6 ps and +3.2 ps in sign-off.
The grade's own hold margin, 3.2 ps at the fast corner on an SRAM data input, is smaller
than the 4 to 6 ps by which the sign-off command's closing notes (ASAP7 at 20,000 cells
and more) report flat timing of a chip reading hold inside a block worse than the block
alone. Time the grade's instances flat at the fast corner, with the netlist and the SPEF,
before you accept the chip's hold; a miss inside the block needs a new layout revision of
the block, not a change at the chip.

The grade draws 120.2 mW on the testbench workload (111.3 mW at 1.4 GHz), 3.4 mW of it
leakage, and its static drop is 2.15% on VDD and 2.08% on VSS with the same bumps.

Physical verification
---------------------

The GDS of each revision is the one that sign-off checked, byte for byte. It is streamed
without time stamps, and ``make layout-match`` holds its sum with the netlists and DEFs
(runs/release_1.5.sha256). The hand-off folder's ``baroda_cei.gds`` is a copy of it:

.. list-table::
   :header-rows: 1

   * - Revision
     - 1.4 GHz GDS sha256
     - 1.5 GHz GDS sha256
   * - base
     - ``1fcda14a28b668b5...``
     - ``d4a51e2b866ce4f0...``
   * - ECO
     - ``a11522f31ea0c73d...``
     - ``0d813157b2be16de...``

Sign-off's DRC runs the kit's flow deck on windows of 9.72 by 9.72 um (a 28 by 14 grid over
the die), 79 of them in each run, and each ``--seed`` draws others. Each release 1.5
layout has been checked on sign-off's own draw of its release run, 79 windows, with no
violation. The whole-die draws recorded in ``runs/drc/`` are of release 1.4's layouts,
whose GDS differs (runs/drc_draws.rst, DRC of release 1.4.1): there the 1.4 GHz base had
360 of its 392 windows checked over 48 draws, its ECO revision the same 360, and the
1.5 GHz base 301 over 12 draws, all without a violation. Run your chip DRC over the whole
block.

Each window's clip holds every shape of the layout within 0.60 um of the window, on every
layer that the deck reads, so shapes that face each other across a window edge are checked
together. The deck's longest spacing rule reaches 1.0 um. The latch-up rule (ACTIVE.LUP.1,
a tap within 30 um of every device) reaches past a window, and a clip can only raise it
falsely, never hide it; your chip DRC should still run it over the whole die, since taps
of a neighbouring block count too.

Sign-off counts, and does not judge, the markers of rules that the kit's own cells and the
platform's supply grid break as well. Your chip DRC will find them in the block: in the
release 1.5 run sign-off's draw counted 50,938 such markers in 16 rules on the 1.4 GHz
base and 50,950 on its ECO revision. The table gives each such rule that marked release
1.4's layouts, whose cells and grid are built the same way, with its count over the
windows checked there, each marker counted once in the window that holds its centre and
each window from one draw:

.. list-table::
   :header-rows: 1

   * - Rule
     - ``baroda_cei`` (360 windows)
     - ``baroda_cei_eco`` (360 windows)
   * - GATE.S.1
     - 11
     - 11
   * - LIG.LISD.S.7
     - 712
     - 712
   * - LIG.S.4-5
     - 12,234
     - 12,234
   * - M1.S.2
     - 13,493
     - 13,493
   * - M4.S.3
     - 92
     - 92
   * - M4.S.4
     - 28
     - 28
   * - M4.S.5
     - 4,462
     - 4,472
   * - M5.S.5
     - 1,068
     - 1,064
   * - M8.S.6
     - 18,466
     - 18,466
   * - M8.S.7
     - 381
     - 377
   * - M8.S.8
     - 1,427
     - 1,424
   * - M8.W.2
     - 35,712
     - 35,712
   * - V0.S.1
     - 605
     - 605
   * - V4.M5.AUX.2
     - 35,184
     - 35,184
   * - V5.M6.AUX.2
     - 60,792
     - 60,845
   * - V6.M7.AUX.2
     - 4,265
     - 4,265
   * - V7.M8.AUX.2
     - 35,181
     - 35,181
   * - all
     - 224,113
     - 224,165

GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, M1.S.2 and V0.S.1 come from the kit's cells and their
abutment, the M8 rules and the via-to-wire rules (AUX.2) from the supply grid's straps and
via arrays, and M4.S.3 to M5.S.5 are line-end and run-length rules that the technology LEF
does not give the router. Sign-off's list of stock rules names more rules than these; the
others gave no marker on these layouts. The counts were formed from the marker list of
each draw. A window's count can differ by a few markers near its edges from one draw to
another (84 of the 333 windows of the base checked more than once), depending on which
neighbours the draw held, so the two revisions differ slightly even on M8, which the ECO
does not change. Take the counts as a guide, not as exact figures.

Placing the two instances
-------------------------

Place each instance with its west edge toward its carrier's FFT and its east edge toward
the equalizer. Two orientations keep that: R0 and MX (mirrored about the east-west axis).
Do not rotate the block by 90 degrees, since its wiring follows the routing direction of
each layer, and do not use MY or R180, which would swap its west and east edges.

The south edge carries no signals, so the two instances can face each other there, one in
R0 and one in MX, with their north edges outward. Keep room above each north edge for its
151 pins: the bulk lies between x = 112.6 and 122.3 um, and the scan inputs and unused
address bits lie at x = 2.1 to 3.1 um. In an MX instance every y position in this guide is
measured from the instance's top edge instead. No DRC was run on two instances side by
side, so check the gap between them in your own DRC.

Supported channel
-----------------

The phase fit supports a phase step under an eighth of a turn from one pilot to the next,
that is a delay of up to 15 samples together with any dispersion that keeps the step
within that bound (specification, section Phase fit).

The smoother filters before the phase is removed, so a delay of tau samples scales every
smoothed entry of pilots 4 to 123 by the tap set's gain at that slope, and the
coefficients grow by the inverse (design review finding D5, open in both revisions).
Pilots 0 and 127 keep a gain of 1, and pilots 1 to 3 and 124 to 126 take a gain between
the two with a phase (specification, section Phase fit), so a downstream correction of the
common gain does not fit their bins:

.. list-table::
   :header-rows: 1

   * - ``NOISE_SEL``
     - Delay (samples)
     - Common gain
   * - 3 (reset value)
     - 6
     - 0.92
   * - 3
     - 15
     - 0.59
   * - 7
     - 4
     - 0.89
   * - 7
     - 15
     - 0.05

Choose the tap set so that the gain at the largest delay you expect stays near 1, or
correct the common gain downstream of the block.
