Convergence ECO
===============

The ECO revision of Baroda-CEI suppresses a set whose fit did not converge (see the
specification, section Convergence ECO revision). It is built as a change of the routed
base database, so that macro placement, the clock tree and almost every cell stay where
the signed-off base put them. The base revision's RTL, bench, scripts and database are
never changed: the RTL and bench changes stand as patches in this folder, and make applies
them to a copy.

Building it
-----------

You build the ECO revision with ``make eco-route``, after the base layout exists in
``build/flow``. The ECO rules read ``build/flow/final.odb`` and ``build/synth/baroda_cei.v``
but never rebuild them, so run ``make route`` first when the base has changed. Each stage
runs again only when the content of its inputs changes, the base database included.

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
     - synthesizes the patched RTL with the base's synthesis script and settings
     - ``synth/baroda_cei.v``
   * - ``eco-route``
     - runs the ECO stage ``flow/conv_eco.tcl`` on the base database, then writes the
       netlist, clock figures and parasitics
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``clocks.txt``,
       ``scan_chains.txt``, ``conv_eco_changes.rpt``
   * - ``eco-gds``
     - streams the DEF to GDS as the base does
     - ``final.gds``
   * - ``eco-equiv``
     - proves the ECO netlist equal to the patched RTL
     - ``build/eco_equiv``
   * - ``eco-scan-check``
     - shifts a pattern through all 16 chains of the ECO netlist
     - ``build/eco_scan``
   * - ``eco-route-check``
     - checks the routed ECO layout as ``route-check`` does the base
     - ``route_slack.txt``
   * - ``eco-targets``
     - checks the targets that sign-off does not measure, channel use and SRAM pins among
       them
     -
   * - ``eco-frozen``
     - writes the frozen exceptions of ``signoff/baroda_cei_eco.toml`` from the change report
     -
   * - ``eco-signoff``
     - runs sign-off on ``signoff/baroda_cei_eco.toml`` into ``build/signoff_eco``, then
       ``eco-equiv``, ``eco-scan-check`` and ``eco-targets``; ``SIGNOFF_ARGS=--record``
       renews the revision's rows of ``runs/signoff.csv``
     -

After an ECO run that changes the cells, run ``make eco-frozen`` and commit the
configuration with it, because sign-off compares the layout with the base by cell name.

The 1.5 GHz grade
~~~~~~~~~~~~~~~~~

``make GRADE=1500 eco-route`` builds the grade's ECO revision in ``build/grade_1500/eco``
on the grade's routed base, with the same patches, and ``make GRADE=1500 eco-frozen``
writes ``signoff/baroda_cei_1500_eco.toml``. The grade's settings change two things in the
stage's repair. Its first round only sizes cells, since at 1.5 GHz buffering the new
commit logic's fanout to the bank address registers took 198 buffers and broke the limit
of 250 (337 added and 27 moved). It also repairs slew and load in the same rounds, because
a base gate that takes a new load across the die passed its slew limit at sign-off while
its paths met timing. The grade's ECO adds 140 cells and moves 4. The 1.4 GHz ECO keeps the
release's repair and comes out byte for byte as released (``runs/grade_1500_closure.rst``).

How the stage works
-------------------

The stage decides which registers changed by comparing the two synthesized netlists, the
base's and the ECO's, in ``scripts/eco_cones.py``. Every register input, clock-gate
enable, SRAM input and output port is simulated in both netlists on the same 4,096 random
patterns, in batches weighted towards all ones and all zeros, with registers, ports and
SRAM outputs as free variables matched by name and ``scan_en`` held at 0. A pin is taken as
unchanged when its values agree, when it depends on the same variables in both netlists,
and, where it depends on 16 variables or fewer, when it agrees on every value of them. Any
other pin is changed. The same simulation first checks that the layout still matches the
base netlist at every pin, so that a stale base netlist stops the stage. The equivalence
proof of the ECO netlist against the patched RTL (``eco-equiv``) then confirms the choice,
because a changed register that was missed would fail it.

Gate and net names differ between the two synthesis runs, so the cones are matched by
function. For each changed pin the stage copies the ECO netlist's gates back from the pin
towards registers, ports and constants, and stops wherever the layout already has a net of
the same function. Such a net must depend on the same variables and, with 16 or fewer,
agree on every value; nets with more variables are taken on the patterns alone, and the
report counts them. Buffers of the ECO netlist are not copied. Gates that no longer drive
anything are swept.

New flops take the scan twin of their synthesized flop. Each joins the clock leaf net of the
nearest register with the same clock and clock gate, and its scan enable net, and enters
that register's chain just ahead of it. A synchronizer's second stage is never chosen, so
both stages stay together. The chains are then traced from ``scan_in`` to ``scan_out``
through buffers and inverter pairs and written to ``scan_chains.txt``.

The new cells are placed at the middle of the cells they connect to and legalized with every
other cell locked. Only the nets whose pins or cells changed lose their wires, and the
router then routes those incrementally. If setup or hold slack is negative after
extraction, timing repair runs with no cell moves and no clock tree changes, aiming 5 ps
past zero for setup and repairing hold only at the ends that miss. Up to three such rounds
are run.

The stage reports the added, removed, resized and moved cells against the base, with fill
and taps left out, in the log line ``conv eco: added ...`` and in
``conv_eco_changes.rpt``. It fails when added and moved cells together exceed 250. A
resized cell whose origin changed counts as moved.

Sign-off
--------

``signoff/baroda_cei_eco.toml`` takes the base's locked limits, uses the patched design file,
and reads the ECO files in ``build/eco``. Its ``[frozen]`` table starts from the base's DEF,
because the sign-off tools cannot read the layout tool's database, and keeps ports, pin
shapes and order, the outline, the clock tree and the placement. The new flops, the swept
gates and the moved cells are listed as exceptions. A goal bounds added and moved cells at
250.

The figures of the first run are in ``runs/eco_first.rst``.
