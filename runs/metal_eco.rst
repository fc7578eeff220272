Metal-only convergence ECO (runs metal-1 to metal-7)
====================================================

The convergence ECO was rebuilt as a metal-only change of the spare base of each grade
(``flow/metal_eco.tcl``, eco/README.rst). Every run below is the ECO stage on the routed
spare base, timed by the layout tool on extracted wires at both corners, and reports the
worst setup and hold path through each patch gate. No run resized, moved or added a cell;
each change was a choice of spares or of the base net that feeds them.

First edit
----------

Run metal-1 (1.4 GHz, first spare set of 73 clusters) built the patch from the base's own
copies of the RTL signals: ``commit`` from its strongest base copy, ``conv_exceeded`` from
the only inverter on its QN, a NOR2 and an inverter for the bank commit, and the
``coef_valid`` input of the bin-count AND tied high for ``last_fresh``. It routed with 0
violations and missed setup on the bank address paths::

    Startpoint: u_fit.conv_exceeded$_DFFE_PP_
    Endpoint: u_coef.bank_addr[39]$_DFFE_PP_
         2    1.5   44.4  116.3  411.5 v u_fit.conv_exceeded$_DFFE_PP_/QN (SDFHx3_ASAP7_75t_R)
         4    7.2  326.3  166.2  577.7 ^ _110979_/Y (INVxp33_ASAP7_75t_R)
         2    4.4  110.6   77.7  655.4 v spare_67_nor2/Y (NOR2x1_ASAP7_75t_L)
         1    1.8   49.0   37.2  692.6 ^ spare_66_inv_small/Y (INVx1_ASAP7_75t_L)
         1    1.7   32.7   34.5  727.1 ^ _122088_/Y (XOR2x1_ASAP7_75t_L)
    ...
                                -111.5   slack (VIOLATED)

The base's copy of ``conv_exceeded`` is an INVxp33 that took a patch load and a long wire
(326 ps slew). The bank commit feeds the XOR that toggles the active set, which starts
every bank address path. Sign-off's equivalence also failed on ``u_east.rpl_busy``:
synthesis shares the AND of ``coef_valid`` and the bin count between ``last_fresh`` and
``replay_last``, so the tie changed the replay's end too.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Run
     - Grade
     - Change
     - Worst setup through the patch
     - Limited by
   * - metal-1
     - 1.4
     - first edit
     - -111.5 ps
     - the weak base copy of ``conv_exceeded``
   * - metal-2
     - 1.4
     - ``~bank_commit`` from one NAND2 of commit's copy and the ``conv_exceeded`` flop's
       QN straight into the XOR; ``last_fresh`` rebuilt from the AND's other inputs for
       the ``words_seen`` side alone
     - patch paths meet, design worst +12.3 ps (the base's)
     - the base
   * - metal-3
     - 1.5
     - the same script
     - -60.2 ps at ``bank_addr[4]``
     - the only free NAND2 within reach stood 15 um from the XOR
   * - metal-4
     - 1.5
     - a NAND2 may be an AOI21, AOI22, OAI21 or OAI22 with its other inputs on the tie,
       and an inverter a NAND2 or NOR2
     - -57.9 ps
     - the base's copy of commit, an INVx5 with 35 loads, arrives at 479 ps
   * - metal-5
     - 1.5
     - a spare inverter on the commit flop's QN
     - -14.4 ps
     - the ``conv_exceeded`` inverse was taken from a hold buffer on QN (57 ps)
   * - metal-6
     - 1.5
     - the inverse of a register is its QN itself
     - patch paths meet, design worst +7.3 ps (the base's)
     - the base
   * - metal-7
     - both, second spare set
     - the spare set was rebuilt (all rows sampled, 79 clusters, runs/spares_base.rst) and
       the bases rerouted; the bank commit NAND2 is a real NAND2, the ``conv_exceeded``
       flop's QN drives it and one spare BUFx6f alone, the buffer takes every other load
       of QN, the base's too, and the plain-polarity bank load gets an AO22 of its own
     - +50.4 ps at 1.4 GHz, +13.7 ps at 1.5 GHz; design worst the base's
     - the base

On the second spare set the metal-2 and metal-6 scripts gave +2.1 ps at 1.4 GHz and
-37.8 ps at 1.5 GHz: the ``conv_exceeded`` flop sits on a clock leaf 40 ps later than the
bank address registers', its QN carried seven loads (9.5 fF, 141 ps), and the nearest
NAND2 function was an OAI22 (65 ps). A buffer for the patch loads alone gave -27.9 ps,
since the base's loads and the NAND2's second load, the inverter for the plain bank load,
still slowed the path. Metal-7 is the stage as committed.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Grade
     - Spares used of those available
     - Nets touched
     - Router violations
   * - 1.4 GHz
     - 23 of 1,403, 2 of them flops
     - 53
     - 0
   * - 1.5 GHz
     - 24 of 1,407, 2 of them flops
     - 52
     - 0

Sign-off
--------

Sign-off of the release run (runs/release.rst), each ECO revision beside its base. The
frozen check kept ports, pins, pin order, outline, clock tree, ``base_layers`` and the
layers M8, M9, V7 and V8 with no exception.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 GHz base
     - 1.4 GHz ECO
     - 1.5 GHz base
     - 1.5 GHz ECO
   * - setup, SS
     - +17.5 ps
     - +17.5 ps
     - +14.6 ps
     - +12.1 ps
   * - hold, FF
     - +8.4 ps
     - +8.4 ps
     - +3.2 ps
     - +3.2 ps
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 60
     -
     - 54

Each ECO's hold at FF equals its base's (review finding G1): the new registers are spare
flops that the scan stage chained with the base, so the ECO adds no scan link, and the
worst hold paths are the base's own. No patch path is among the worst setup paths of
either ECO, and none of them starts or ends at a CORDIC or determinant register (review
finding M2). At 1.5 GHz the ECO's worst setup, +12.1 ps, is a bank address path through
the bank commit NAND2, 2.5 ps below the base's.

What was not checked
--------------------

The patch's function rests on the two equivalence proofs and the ECO bench runs. The
choice of base nets by their place in neighbouring cones is checked by cell type only;
a different synthesis of those cones stops the stage rather than building a wrong patch.
