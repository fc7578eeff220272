Metal-only convergence ECO (runs metal-1 to metal-7, gated-1 to gated-4, limit-1, pipe-1, slvt-2)
=================================================================================================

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
worst hold paths are the base's own. No patch path is among the worst setup paths of the
1.4 GHz ECO. At 1.5 GHz the ECO's worst setup path, +12.1 ps, is a bank address path
through the bank commit NAND2, 2.5 ps below the base's. No patch path starts or ends at a
CORDIC or determinant register (review finding M2).

Gated bases of release 1.3
--------------------------

Release 1.3 gates the clocks of enabled registers in synthesis, and its resynthesis maps
the change points with other gates. On the first gated 1.4 GHz base the stage stopped at
its first cell type lookup::

    Error: metal_eco.tcl, 282 invalid command name "NULL"

The D input of ``u_seq.errors[4]`` is now driven by an OA331 with the clear enable on its
B2 pin, inverted. The clear mask bit 4 kept its AO32, but with ``write_data[12]`` on the
pin where the old lookup expected the strobe, so that lookup would have built a wrong
mask. ``last_fresh`` is an OR3 on the ``coef_valid`` flop's QN and no longer an AND. The
stage now finds every change point by the function that the RTL gives it and evaluates
every edited next state before routing (see Convergence ECO, section How a metal-only
change is made on this block). These are the rounds on the gated bases:

.. list-table::
   :header-rows: 1

   * - Run
     - Grade
     - Change
     - Worst setup through the patch
     - Limited by
   * - gated-1
     - 1.4
     - lookups by function
     - +20.4 ps, but the ECO's equivalence proof ended undecided
     - the proof's hints, which came from the base RTL's synthesis
   * - gated-2
     - 1.5
     - the same stage
     - -51.3 ps at ``bank_addr[48]``
     - the active set's toggle, an AO32, takes commit in both polarities, and the plain
       one came from the ``conv_exceeded`` buffer through an AO22 (126 ps after QN)
   * - gated-3
     - both
     - the plain commit of that gate from an inverter on the NAND2, ``last_fresh`` rewired
       in place, the proof with the patched RTL's hints
     - +50.0 ps at 1.4 GHz, +29.2 ps at 1.5 GHz
     - the base
   * - gated-4
     - both
     - the NAND2 serves the loads that reach the bank addresses alone, and the other
       bank-side loads get gates of their own
     - +59.3 ps at 1.4 GHz, +26.9 ps at 1.5 GHz
     - the base

Gated-4 is the stage as committed. Its log names the change points it found, for
example at 1.4 GHz::

    metal eco: clear_enable from base net _025311_, inverted
    metal eco: read data bit 13 word terms meet in _131763_ (AO21x1_ASAP7_75t_R) on 2 pins; status bit added to _025304_
    metal eco: bank-side load _096374_/B1, commit inverted, reaches 82 registers, bank addresses among them
    metal eco: last_fresh rewires _107895_ (OR3x1_ASAP7_75t_R) in place with coef_valid high
    metal eco: checked errors[5] next state, eco_errors5_next = ~$rst & (($commit & $conv) | ($errors5 & ~($mask5 & $strobe & ~$seen)))

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 GHz
     - 1.5 GHz
   * - spares used, of them flops
     - 21, 2
     - 23, 2
   * - base gates rewired in place
     - 1 (``_107895_``, an input on a spare tie)
     - 1 (``_109355_``)
   * - base gates left without a load
     - 0
     - 0
   * - nets touched by the stage, router violations
     - 48, 0
     - 51, 0
   * - setup, base and ECO
     - +13.1 ps, +13.1 ps
     - +7.2 ps, +7.2 ps
   * - hold, base and ECO
     - +7.9 ps, +7.9 ps
     - +4.6 ps, +4.7 ps
   * - worst setup through the patch
     - +59.3 ps at ``u_coef.bank_addr[53]``
     - +26.9 ps at ``u_coef.bank_addr[48]``
   * - worst hold through the patch
     - +42.2 ps at the ``errors[5]`` spare flop
     - +39.4 ps at ``u_east.coef_valid``
   * - frozen check: cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - frozen check: nets rerouted
     - 49
     - 55
   * - equivalence to the patched RTL
     - equivalent
     - equivalent

The timing is the stage's own, on extracted wires, and ``make eco-route-check`` read the
same setup and hold. None of the ten worst setup endpoints and none of the ten worst hold
endpoints of either ECO has its worst path through a patch gate or a gate rewired in
place. The worst patch paths are the bank address paths through the new NAND2, 46.2 ps
above the design's worst setup at 1.4 GHz and 19.7 ps above it at 1.5 GHz. The frozen
check passed all ten items (ports, pins, pin order, outline, clock tree, ``base_layers``,
M8, M9, V7 and V8).

The same stage ran on a second 1.4 GHz base, synthesized with a power weight, whose gates
differ again: the read word terms meet in an AO32, ``last_fresh`` is shared with
``replay_last`` through an AND4, and the active set's toggle is an XOR2xp5 that takes
commit plain. Gated-3 gave -14.6 ps there, through the AO22, and a NAND2 shared with a
far inverted load gave -37.0 ps. Gated-4 gives +3.2 ps with 27 spares, so four of that
ECO's ten worst setup endpoints (``bank_addr[2]``, ``bank_addr[4]``, ``bank_ce[0]`` and
``bank_addr[6]``) run through the bank address NAND2 and its inverter, 9.0 ps below that
base's worst. Its hold worst paths are the base's, and its netlist is equivalent to the
patched RTL. The stage also finds every change point and passes its own checks on
release 1.2's bases of both grades, where it was run without routing.

Closed gated bases
------------------

The same stage then ran on the closed gated bases of commit fdea999 (run gate-2), whose
synthesis is that of gated-4 and whose placement, tree and repairs are new. At 1.4 GHz it
took 21 spares (two of them flops) and rerouted 48 nets, with setup +11.3 ps and hold
+11.4 ps by its own extraction before and after. Sign-off then passed the ECO revision
(SIGNOFF PASS, 29 checks) with setup +17.0 ps at SS and hold +11.2 ps at FF, 0 cells
added, removed, resized or moved, and the frozen check passing with ``base_layers`` kept.
None of the ten worst setup or hold endpoints has its worst path through a patch gate.
At 1.5 GHz it took 23 spares (two of them flops) and rerouted 51 nets, with setup +5.8 ps
and hold +10.4 ps by its own extraction before and after, and sign-off passed the ECO
revision (SIGNOFF PASS, 29 checks) with setup +10.2 ps and hold +10.3 ps, 0 cells added,
removed, resized or moved.

With the SRAM grid's stacks kept off the pin edges (run edge-1, commit 3dfd6bf), whose
placement, tree and routes are new again, the stage rebuilt both ECOs unchanged in what it
does. At 1.4 GHz it took 21 spares (two flops), touched 47 nets and took up 28 wires, with
setup +17.4 ps and hold +11.8 ps by its own extraction before and after; sign-off passed
the revision (SIGNOFF PASS, 29 checks) with setup +21.5 ps at SS and hold +11.7 ps at FF,
0 cells added, removed, resized or moved. At 1.5 GHz it took 23 spares (two flops),
touched 51 nets and took up 30 wires, with setup +8.1 ps and hold +8.8 ps before and
after; sign-off passed it (SIGNOFF PASS, 29 checks) with setup +14.4 ps and hold +8.8 ps, 0
cells added, removed, resized or moved. In both grades none of the ten worst setup or hold
endpoints has its worst path through the patch, by the stage's own report of each path.

Slew and load after the route (run limit-1)
-------------------------------------------

Release 1.3's stage timed setup and hold after its route but not slew and load. On the
1.5 GHz base it tied ``spare_34_select/B2`` to the net of ``_109607_/Y``, and the
project's routed-layout check (``make GRADE=1500 eco-route-check`` in CI) read 326.4 ps on
that net's 7 pins against the library's 320 ps at SS. Sign-off's electrical check passed
the revision in the release run, and CI found the miss afterwards. The stage now checks
slew and load at every pin of each net that it routes or loads, base sinks included, at
both corners on its own extraction, and moves a patch load off a net over a limit before
it writes the layout (see Convergence ECO, section Slew and load after the route).

Run limit-1 ran the stage of commit 3d9f525 on the routed bases of release 1.3 (commit
28841e1) of both grades. At 1.5 GHz the first route gave the release's patch, and the
check found the clear mask's keep term over its limit::

    metal eco: routed, limits at slow, 51 nets, 523 pins, worst slew 326.42 ps of 320.00 ps at spare_34_select/B2 (_037409_), worst capacitance 7.20 fF of 23.04 fF at _109607_/Y (_037409_), no fanout limit set
    metal eco: routed, _037409_ over its slew limit at spare_34_select/B2, 326.42 ps against 320.00 ps at slow
    metal eco: routed, _037409_ over its slew limit at _109608_/B2, 326.39 ps against 320.00 ps at slow
    ...
    metal eco: spare_56_buf_small (BUFx2_ASAP7_75t_L) taken as buf, 7.9 um from the point
    metal eco: limit repair 1 puts spare_56_buf_small between _037409_ and spare_34_select/B2, since no other base net carries its function
    metal eco: limit repair 1, 3 nets touched, 2 wires taken up
    metal eco: limit repair 1, detailed route, 0 violations
    metal eco: limit repair 1, limits at slow, 52 nets, 524 pins, worst slew 196.87 ps of 320.00 ps at spare_56_buf_small/A (_037409_), worst capacitance 4.31 fF of 23.04 fF at _109607_/Y (_037409_), no fanout limit set

The net ``_037409_`` carries ``~(address & data & select) & ~reset``, the keep term of
``clear_mask[5]``. Its driver is a base INVxp33 whose five base sinks, the B2 pins of
``_109608_`` to ``_109612_``, sit beside it, while the AO22 that builds the new mask bit
stands 23.5 um away. The wire to the AO22 took every pin of the net over the limit, the
base sinks at 326.39 ps. No other base net carries the term in that polarity, so the stage
put the free BUFx2 of cluster 56, 7.9 um from the driver, between the net and the AO22.
The net now ends at the buffer, and its pins read 196.9 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5 GHz, first route
     - 1.5 GHz, after the repair
     - 1.4 GHz
   * - worst slew at SS, of 320 ps
     - 326.4 ps at ``spare_34_select/B2``
     - 196.9 ps at ``spare_56_buf_small/A``
     - 201.7 ps at ``spare_33_select/B2``
   * - worst slew at FF, of 320 ps
     - 144.0 ps
     - 93.5 ps
     - 92.4 ps
   * - worst load at SS, of 23.04 fF
     - 7.20 fF at ``_109607_/Y``
     - 4.31 fF at ``_109607_/Y``
     - 4.42 fF at ``_116241_/Y``
   * - pins over a limit
     - 7
     - 0
     - 0
   * - nets checked, pins
     - 51, 523
     - 52, 524
     - 47, 489
   * - spares used
     - 23
     - 24
     - 21
   * - setup, hold
     - +8.1 ps, +8.8 ps
     - +8.1 ps, +8.8 ps
     - +17.4 ps, +11.8 ps

The base's own figures are +8.1 ps and +8.8 ps at 1.5 GHz and +17.4 ps and +11.8 ps at
1.4 GHz, so neither ECO moves setup or hold. At 1.4 GHz the keep term's net
(``_047456_``) was within its limits on the first route and the stage made no change. The
stage took 34 s at 1.5 GHz and 28 s at 1.4 GHz on 4 threads.

The routed-layout check reads 0 pins over their slew limit on both ECOs. At 1.5 GHz it
now fails as designed, because ``runs/route_check_misses.txt`` still lists the miss::

    route check: FAIL max_slew: 0 pins over their slew limit, but runs/route_check_misses.txt lists it as a miss; take the row out
    route check: pass max_capacitance: 0 pins over their load limit
    route check: worst setup 8.1 ps, worst hold 8.8 ps

The row is left in until the bases are rebuilt. At 1.4 GHz every item of the check passed.
Sign-off's frozen check alone (``signoff run --only frozen``) passed the 1.5 GHz ECO with 0
cells added, removed, resized or moved and 55 nets rerouted, and the equivalence checker
found both ECO netlists equal to the patched RTL.

``make GRADE=1500 eco-slew-fails`` runs the stage with ``ECO_LIMIT_FIX=0`` in its own folder
and took 19 s. The stage stopped before it wrote any layout file::

    Error: metal_eco.tcl, 1197 metal eco: _037409_ is over its slew limit after the route at spare_34_select/B2, 326.42 ps against 320.00 ps at slow (ECO_LIMIT_FIX=0); 7 pins over a limit

That test needed the one base whose patch overloads a net. It now also sets a 150 ps slew
limit for the check (``ECO_CHECK_SLEW_LIMIT``), so that it holds on any base. On release
1.3's 1.4 GHz base, which is within the library's limits with the fix off, it stopped the
stage in 24 s::

    Error: metal_eco.tcl, 1205 metal eco: _047456_ is over its slew limit after the route at spare_33_select/B2, 201.70 ps against 150.00 ps at slow (ECO_LIMIT_FIX=0); 12 pins over a limit

The move to a nearer base net of the same function was needed on neither base. It ran
only in a probe that marked every chosen net with other carriers of its function as over
its limit: the stage moved ``spare_38_nor2/A`` from ``net3187`` to ``net5899``, 5.5 um from
its driver against 26.4 um, routed with 0 violations, and the 57 nets were then within
their limits.

Bases with held pipeline registers (run pipe-1)
-----------------------------------------------

The same stage rebuilt the ECO on the bases of run pipe-1 (runs/pipelines.rst), whose
RTL holds the fit's and the lane's pipeline registers. The patch's change points were
found as before, and the limit check passed on the first route in both grades, so no load
was moved and no spare buffer was taken.

.. list-table:: Run pipe-1
   :header-rows: 1

   * - Grade
     - Nets routed, pins checked
     - Worst slew at SS
     - Worst load
     - Spares
     - Setup, hold (base and ECO)
   * - 1.4 GHz
     - 59, 530
     - 177.6 ps of 320 ps
     - 3.56 fF of 23.04 fF
     - 27
     - +12.6 ps, +11.0 ps
   * - 1.5 GHz
     - 57, 535
     - 167.1 ps of 320 ps
     - 5.15 fF of 23.04 fF
     - 26
     - -10.1 ps, +10.2 ps

The 1.5 GHz ECO kept its base's setup miss, which no patch path is part of; both were
listed in runs/route_check_misses.txt until the base closed.

Release 1.4 bases (run slvt-2)
------------------------------

With SLVT allowed in repair (runs/pipelines.rst) both bases changed, and the same stage
rebuilt the ECO on them; the release 1.4 run rebuilt both byte for byte
(runs/release_1.4.sha256). The limit check passed on the first route in both grades, so no
load was moved and no spare buffer was taken. The worst slew at 1.4 GHz is on a port buffer
input that the ECO's new register output loads (``output4060/A``), at 1.5 GHz on a spare
select's input.

.. list-table:: Release 1.4 (run slvt-2 and the release run)
   :header-rows: 1

   * - Grade
     - Nets routed, pins checked
     - Worst slew at SS
     - Worst load
     - Spares
     - Setup, hold on the flow's extraction (base and ECO)
   * - 1.4 GHz
     - 59, 586
     - 216.4 ps of 320 ps
     - 11.75 fF of 23.04 fF
     - 26
     - +12.7 ps, +9.2 ps
   * - 1.5 GHz
     - 59, 576
     - 230.2 ps of 320 ps
     - 5.03 fF of 23.04 fF
     - 26
     - +9.0 ps, +8.1 ps

In sign-off both ECO revisions pass every check, the frozen check with ``base_layers``
frozen and no except list among them, with setup and hold as their bases' (+19.8 and
+9.0 ps at 1.4 GHz, +13.5 and +7.8 ps at 1.5 GHz). runs/route_check_misses.txt holds no
row.

What was not checked
--------------------

Run limit-1 did not run the whole sign-off, the GDS stream, the ECO bench, the scan check
or the targets check on the repaired ECO, and the frozen check was not run on the 1.4 GHz ECO, which the
stage left as it was. The failing-input test first needed release 1.3's 1.5 GHz base; with
its 150 ps limit it now holds on any base. A buffer taken beside the driver could stand farther from it than the load; the
check would then stop the stage after three rounds, but no base has shown this.

The patch's function rests on the equivalence proofs, the stage's own evaluation of every
edited next state and the ECO bench runs. On the first gated bases (gated-1 to gated-4) the ECO
bench runs, the scan check and a whole sign-off were not run; on the closed 1.4 GHz base
of gate-2 in both grades the whole sign-off, equivalence and the scan check passed. The frozen check was not run
on the second 1.4 GHz base, since no sign-off configuration reads that build. The stage's
fallback, which builds the clear enable and the clear mask terms from spares where no base
net carries them, was exercised only by a run that hid the base nets; no base needed it.
