Convergence ECO
===============

The ECO revision of Baroda-CEI suppresses a set whose fit did not converge (see the
specification, section Convergence ECO revision). It is a metal-only change of the routed
base: every cell of the base keeps its master and place, fill included, and the patch
logic is wired from the spare cells that the base carries. Only signal wires and vias on
M1 to M7 change, so a chip that has the base's masks needs new masks for those layers
alone. The base revision's RTL, bench, scripts and database are never changed: the RTL
and bench changes stand as patches in this folder, and make applies them to a copy.

Building it
-----------

You build the ECO revision with ``make eco-route``, after the base layout exists in
``build/flow``. The ECO rules read ``build/flow/final.odb`` but never rebuild it, so run
``make route`` first when the base has changed. Each stage runs again only when the
content of its inputs changes, the base database included.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Output in ``build/eco``
   * - ``eco-src``
     - copies ``rtl/``, ``tb/`` and ``design.json``, applies ``rtl.patch``, ``tb.patch``,
       ``xcheck.patch`` and ``design.patch``, and points the design file at the copy
     - ``src/``
   * - ``eco-synth``
     - synthesizes the patched RTL with the base's synthesis script and settings, for the
       equivalence checks; the layout does not use this netlist
     - ``synth/baroda_cei.v``
   * - ``eco-route``
     - runs ``flow/metal_eco.tcl`` on the base database, then writes the netlist and the
       clock figures
     - ``final.odb``, ``final.def``, ``final.v``, ``clocks.txt``, ``scan_chains.txt``,
       ``spare_roles.txt``
   * - ``eco-gds``
     - streams the DEF to GDS as the base does
     - ``final.gds``
   * - ``eco-equiv``
     - proves the ECO netlist equal to the patched RTL
     - ``build/eco_equiv``
   * - ``eco-scan-check``
     - shifts a pattern through all 16 chains of the ECO netlist, spare flops included
     - ``build/eco_scan``
   * - ``eco-route-check``
     - checks the routed ECO layout as ``route-check`` does the base
     - ``route_slack.txt``
   * - ``eco-slew-fails``
     - runs the stage with its limit fix off and a 150 ps slew limit, and passes only where
       the stage stops at its limit check, before any layout file is written
     - ``build/eco_slew_fails``
   * - ``eco-frozen-check``
     - runs sign-off's frozen check alone into ``build/signoff_frozen``
     -
   * - ``eco-targets``
     - checks the targets that sign-off does not measure, channel use and SRAM pins among
       them
     -
   * - ``eco-signoff``
     - runs sign-off on ``signoff/baroda_cei_eco.toml`` into ``build/signoff_eco``, then
       ``eco-equiv``, ``eco-scan-check``, ``eco-targets`` and the four-state check;
       ``SIGNOFF_ARGS=--record`` renews the revision's rows of ``runs/signoff.csv``
     -

``make GRADE=1500 eco-route`` builds the 1.5 GHz grade's ECO revision in
``build/grade_1500/eco`` on that grade's routed base, with the same patches and the same
stage.

How a metal-only change is made on this block
---------------------------------------------

The base carries 1,401 spare cells in 79 clusters at 1.4 GHz and 1,386 in 78 at 1.5 GHz (see
the specification, section Spare cells). A late change is written at the RTL's change points, as a small netlist of NAND2,
NOR2, AOI, OAI, AO22 and inverter functions whose inputs are nets that the base already
has, and each gate is wired from the nearest free spare that can serve it. A spare is free
while every input sits on its cluster's low tie. A NAND2 can also be served by an AOI21,
AOI22, OAI21 or OAI22 whose other inputs stay on the tie, and an inverter by a NAND2 or
NOR2 with both inputs on one net, so a cluster serves more gates of one kind than it holds.
A new register takes a spare flop of its clock: the flop is already a sink of the base's
tree and a link of a scan chain, so only its D input is rewired.

The stage finds the base nets by what they compute, so that it runs unchanged on each new
synthesis of the base. It evaluates the cells' Liberty functions on every assignment of a
few named registers (19 at most), which gives the function of every net that depends on
those registers alone, and takes the nets whose function the RTL gives. A register's value
is taken from the strongest base net that carries it, or from a spare inverter where the
base has only a weak or late one, and its inverse from QN itself, because the buffers on QN
are mostly hold buffers. The clear enable (``clear_strobe & ~clear_seen``) and the clear
mask's load and keep terms come from the strongest base net of either polarity, the inverse
through a spare inverter, and where no base net carries one the stage builds it from the
registers' QN nets with spare gates. A lookup that finds nothing stops the stage with a
``metal eco:`` message that names the function it looked for.

For the convergence change the stage:

- moves the bank-side loads of ``u_seq.commit`` onto spares. A load is on the bank side
  when every register that it reaches, through logic and clock gates, belongs to
  ``u_coef``. The loads that start the bank address paths (the gate that toggles the
  active set) take ``~(commit & ~conv_exceeded)`` from a spare NAND2 of their own, or
  ``commit & ~conv_exceeded`` from a spare inverter on it where they take commit plain.
  The NAND2 takes commit from a spare inverter on the commit flop's QN and
  ``conv_exceeded`` from that flop's QN, which then drives only the NAND2 and a spare
  BUFx6f; the buffer takes every other load of that QN, the base's included. The other
  bank-side loads get a spare NAND2 or AO22 of their own from the copies. The base's sized
  logic still drives the bank address registers;
- gates the D nets of ``u_east.coef_valid`` and ``u_east.model_valid`` with a spare AO22
  each: ``base & (~conv_exceeded | replay_data_valid)`` and ``base & ~conv_exceeded``;
- rebuilds ``last_fresh`` without ``coef_valid``. The stage follows every net that is a
  function of ``coef_valid``, ``coef_replay`` and ``coef_bin`` and depends on
  ``coef_valid`` to its loads outside that logic. A load that reaches ``words_seen`` takes
  the same function with ``coef_valid`` high, while the loads that reach ``rpl_busy`` keep
  ``coef_valid``, because synthesis may share that logic with ``replay_last``. Where all
  loads of a net are on the ``words_seen`` side, its gate is rewired in place, with
  ``coef_valid`` on a spare tie. Otherwise the load takes a base net that carries the
  function, or the gate is rebuilt from spares. A load that reaches both sides stops the
  stage;
- builds the sticky status bit ``errors[5]`` (a spare ``clk`` flop near ``errors[4]``),
  its clear mask bit ``clear_mask[5]`` (a spare ``aclk`` flop near ``clear_mask[4]``) and
  the read of bit 13 of STATUS. The nets of the read data's cone that carry an OR of some
  of the register word's nine bit 13 terms, or its inverse, must all leave through one
  gate that sees them only through their OR, and together they must hold every term. The
  status term is added to one of them, with one spare AO22 where one carries a plain OR.

After the edits the stage evaluates every new next state and every moved load's net on
all assignments of its registers (the bank commit, the east valid gating, ``last_fresh``,
``errors[5]``, ``clear_mask[5]`` and the register word) and stops where one differs from
the patched RTL. Every register whose next state the RTL change leaves alone keeps its
base nets. The stage lists the base gates that the edits leave without a load, and on the
gated bases of both grades there is none. It then takes up the wires of every net whose
pins changed, and the router routes those nets incrementally. It times the result on
extracted wires at both corners, reports the worst setup and hold path through every
patch gate and every base gate rewired in place, and tells which of the layout's ten worst
setup and hold endpoints have their path through one of them. No cell is resized, moved or added, and
the stage runs no timing repair: where a patch path missed, the fix was a better choice
of spares or of the net that feeds them (runs/metal_eco.rst). Before it writes the layout,
the stage checks slew and load on the routed nets, as the next section describes.

The spare flops keep their spare names in the layout, since the frozen check counts a
renamed cell as added. ``spare_roles.txt`` lists which spare holds which new register, and
the equivalence run gives them those registers' names in its own copy of the netlist,
because its search pairs new registers by name. Sign-off's own equivalence pairs them by
behaviour and needs no list.

Slew and load after the route
-----------------------------

A patch load on a base net adds its pin and its wire to the whole net, so a base sink
just under its slew limit can pass it while the patch gate's own pins stay clean. After
the route the stage reads its own extraction at both corners and reports slew at every
pin, and load at every driver, of each net that it routed or loaded, base sinks included.
The limits are the cell library's: 320 ps of slew on the cells of these nets, and a load
limit for each output. Neither the library nor the constraints set a fanout limit, and the
log says so. Each round's reports are kept as ``metal_eco_limits_*.rpt``, and the check
stops on a report that lacks a pin or a driver or has a line that it cannot read. A tie
cell's output has no load limit and is not counted.

Where a pin is over a limit, each load that the patch put on that net moves:

- to another base net of the same function and polarity, found when the stage chose the
  net, where that net's driver is nearer the load than the first net's, or otherwise
- behind the free spare buffer nearest the net's driver, which then drives the moved
  loads alone.

The changed nets are routed, extracted and checked again, for three rounds at most. A pin
still over a limit stops the stage with a message that names the net, the pin, the value,
the limit and the corner, and no layout file is written. The buffer is a spare and the
other net is a base net, so the fix keeps the change metal-only.

``ECO_LIMIT_FIX=0`` turns the fix off. ``make eco-slew-fails`` runs the stage with the fix
off and ``ECO_CHECK_SLEW_LIMIT=150``, a design-wide slew limit of 150 ps that stands for the
library's 320 ps, and passes only when the stage stops at its check. The patch nets reach
190 to 200 ps at SS, so the test holds on the base of either grade.

Which masks change
------------------

The patch rewires signal nets on M1 to M7 with their vias V1 to V6. The cells, the fill,
the supply layers M8 and M9 and the vias V7 and V8 that reach them are those of the base.

Sign-off
--------

``signoff/baroda_cei_eco.toml`` takes the base's locked limits, uses the patched design file,
and reads the ECO files in ``build/eco``. Its ``[frozen]`` table starts from the base's DEF,
because the sign-off tools cannot read the layout tool's database, and keeps the ports, the
pin shapes and order, the outline, the clock tree and ``base_layers`` (the same cells in the
same places, fill too), with no exception. It lists M8, M9, V7 and V8 under ``layers``, so
that a wire or via on them that differs from the base fails the check. A goal bounds added
and moved cells at 250, and both read 0. The 1.5 GHz grade's configuration is the same for
its own build folder.
