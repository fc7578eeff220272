Spare bases (runs spare-1 and spare-2)
======================================

Release 1.2 adds spare cells to the base of both grades (``flow/spares.tcl``, the
specification's section Spare cells) and closes both bases again. The stage runs after the
first global placement. It puts a cluster on each point of a grid over the rows, three more
at the registers of each control unit, and further clusters on the row farthest from any
cluster until every row is within 20 um. The detailed placer legalizes the spares with the
rest, and the scan stage stitches the spare flops into the chains.

First spare set
---------------

Run spare-1 sampled every eighth row object for the reach and put the grid at 22 um: 73
clusters, 1,299 spares at 1.4 GHz. Both bases routed and met timing, and the 1.4 GHz base
passed every sign-off check but ``record``, whose cell area moved with the spares. The
change point report showed the fault at 1.5 GHz: ``u_seq.commit``, ``u_seq.errors[4]``,
``u_axi.clear_mask[4]`` and the bank control registers had no spare within 20 um, and the
nearest cluster to ``u_coef.active_valid`` stood 43 um away after placement::

    change point u_seq.commit$_DFF_P_ at 217.3 114.5: 0 spares within 20.0 um
    change point u_seq.errors[4]$_DFF_P_ at 149.9 130.1: 0 spares within 20.0 um
    change point u_coef.active_valid$_DFF_P_ at 186.0 133.0: 0 spares within 20.0 um

The macros cut the rows into several row objects, and the rows of the channel along the
north coefficient banks were never sampled, so the reach figure (17.7 um) left them out.
A first net-to-cell name clash (a tie net named as its tie cell) had also stopped the gate
simulation's netlist reader, and was fixed by naming the nets ``spare_NN_low``.

Second spare set
----------------

Run spare-2 samples every row object every 2 um (43,318 samples) and keeps each sample's
distance to its nearest cluster as clusters are added. A 22 um grid then gave 85 clusters
(1.77%), 26 um gave 66 (1.39%), and 24 um gives 79 clusters in both grades, 1,403 spares at
1.4 GHz (1.65% of the placed cells before repair) and 1,407 at 1.5 GHz. The farthest row is
19.8 um and 18.4 um from a cluster, and every change point of the ECO has 19 to 209 spares
within 20 um. The floorplan check measures the reach again on the placed layout from each
cluster's legalized centre (19.7 um and 19.1 um).

At 1.5 GHz the rerouted base met hold in the layout tool by 1.2 ps, and sign-off found one
SRAM data input (``u_east.coef_data[73]`` to ``u_coef.u_bank_high_2.u_ram/wd_in[9]``) short
by 0.21 ps at FF. The grade's hold repair on the global routes now aims 10 ps past zero
(``route_hold_margin``, 5 ps at 1.4 GHz, which builds as before); sign-off then gave +3.2
ps.

Before and after
----------------

Sign-off figures of release 1.1 (runs/release.rst) against release 1.2, with the project's
clock and channel figures (``make targets``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 GHz, release 1.1
     - 1.4 GHz, release 1.2
     - 1.5 GHz, release 1.1
     - 1.5 GHz, release 1.2
   * - setup, SS
     - +18.2 ps
     - +17.5 ps
     - +13.9 ps
     - +14.6 ps
   * - hold, FF
     - +9.1 ps
     - +8.4 ps
     - +9.0 ps
     - +3.2 ps
   * - clk skew, aclk skew
     - 18.4 ps, 3.0 ps
     - 22.3 ps, 6.3 ps
     - 14.8 ps, 7.3 ps
     - 17.7 ps, 8.1 ps
   * - mean insertion, SS, clk and aclk
     - 300.0 ps, 307.3 ps
     - 315.3 ps, 321.3 ps
     - 322.6 ps, 316.4 ps
     - 300.1 ps, 307.5 ps
   * - static drop, VDD and VSS
     - 2.01%, 1.95%
     - 2.02%, 1.95%
     - 2.15%, 2.08%
     - 2.15%, 2.08%
   * - power on the workload, leakage
     - 110.7 mW
     - 111.3 mW, 3.4 mW
     - 119.1 mW, 3.4 mW
     - 120.2 mW, 3.4 mW
   * - placed cells, cell area
     - 86,850, 12,473 um2
     - 88,974, 12,710 um2
     - 90,125, 12,771 um2
     - 91,320, 12,984 um2
   * - SLVT share
     - 3.1%
     - 2.5%
     - 3.0%
     - 3.2%
   * - worst channel layer, overflow
     - M6 68.7%, none
     - M6 75.4%, none
     - M6 67.0%, none
     - M6 68.7%, none
   * - SRAM pins clean
     - 2,508 of 2,508
     - 2,508 of 2,508
     - 2,508 of 2,508
     - 2,508 of 2,508

The spares add 207 um2 at 1.4 GHz and 209 um2 at 1.5 GHz. The tree's mean insertion moved
15.3 ps later at 1.4 GHz and 22.5 ps earlier at 1.5 GHz, since each base was placed and its
tree built again around the clusters. The
integration notes publish the new insertion delays and the port timing that follows.

Cells by origin
---------------

``make cell-origins`` counts the cells of the placed, routed and final layouts by their
names: synthesized cells keep synthesis names, and each flow step names what it adds
(``input``/``output`` port buffers, ``spare_``, ``clkbuf`` and ``aclk_match`` for the
tree, ``rebuffer``, ``split``, ``remap`` and cloned gates for setup repair, ``hold`` for
hold repair, ``load_slew`` and the like for slew and load repair). Fill, taps and end
caps are left out. Final layouts of the base:

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.4 GHz, release 1.1
     - 1.4 GHz, release 1.2
     - 1.5 GHz, release 1.1
     - 1.5 GHz, release 1.2
   * - synthesized cells kept
     - 78,985
     - 77,708
     - 78,544
     - 79,000
   * - synthesized cells removed by repair
     - 1,780
     - 3,057
     - 3,735
     - 3,279
   * - tie cells
     - 11
     - 11
     - 11
     - 11
   * - port buffers
     - 422
     - 422
     - 422
     - 423
   * - spares
     - 0
     - 1,403
     - 0
     - 1,407
   * - clock tree
     - 814
     - 798
     - 715
     - 827
   * - setup repair, placement and after the tree
     - 4,393
     - 6,332
     - 8,250
     - 7,400
   * - hold repair
     - 2,169
     - 2,260
     - 2,145
     - 2,212
   * - slew and load repair
     - 56
     - 66
     - 38
     - 66
   * - placed cells
     - 86,850
     - 89,000
     - 90,125
     - 91,346

Setup repair adds the most cells: at 1.5 GHz 5,337 of its 8,250 in release 1.1 come at
placement, before the tree, and it restructures synthesized gates (``remap``) where it
removes 3,735 of them. Hold repair adds about 2,200 cells in every layout, mostly on scan
paths between neighbouring flops and on SRAM inputs, which need about 50 ps of hold. At
1.4 GHz the route stage's setup repair on the spare base added 1,900 cells and took out
1,200 synthesized ones, where the released base needed none there.

What was not checked
--------------------

The spares' leakage is inside the power figure and not given apart. The spare flops'
scan paths are timed and repaired with the base, and the scan shift test runs through
them, but no test sets a spare flop's D to anything but the tie.
