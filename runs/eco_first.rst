First convergence ECO run
=========================

Run eco-1 built the ECO revision on the routed base of run route-7 with ``make eco-route``,
from the patches ``eco/rtl.patch``, ``eco/tb.patch``, ``eco/xcheck.patch`` and
``eco/design.patch`` of commit af4372c. It then ran ``make eco-signoff``, which is the whole
sign-off of ``signoff/baroda_cei_eco.toml`` followed by the equivalence proof, the scan
shift test and the targets on the ECO netlist.

What changed
------------

The comparison of the two synthesized netlists found 98 register inputs whose logic
differs, on 98 registers, and no changed output port. Two registers are new: the sticky
bit ``u_seq.errors[5]`` (``STATUS.CONV_SUPPRESSED``) and its clear mask bit
``u_axi.clear_mask[5]``. The others are the east valid registers (``u_east.coef_valid``,
``u_east.model_valid``), the bank commit and its followers in ``u_coef`` (``active_set``,
``active_valid``, the 64 ``bank_addr`` bits, ``bank_ce``, ``fetch_access_select``,
``fetch_pending``), ``u_seq.commit`` and ``u_seq.words_seen`` (the last word no longer
waits for ``coef_valid``), and the status read bit ``u_axi.s_axi_rdata[13]``. Eight more
(six CORDIC stage bits and two determinant exponent bits) agree on every pattern but depend
on a different set of registers in the two netlists, so they were copied too. The full
list is ``build/eco/cone_changes.txt``.

.. code-block:: text

   eco cones: the layout matches the base netlist at all 13821 register inputs and outputs
   eco cones: 13725 pins unchanged, 8326 of them tried on every value
   eco cones: 98 changed pins on 98 registers, 0 changed output ports
   eco cones: 2 registers added, 0 removed, 174 gates copied, 194 layout nets reused
   conv eco: added 176, removed 149, resized 5, moved 2, limit 250 on added and moved

Of the 194 layout nets that the copied cones read, all were checked on every value of their
registers except three, which depend on more than 16 and were taken on the random patterns.
The two new flops joined ``clknet_leaf_29_clk`` (clk) and ``clknet_leaf_14_aclk`` (aclk)
and went into chains 12 and 0 ahead of ``u_east.replay_set`` and ``u_axi.clear_mask[3]``.
The two resized cells that moved are ``rebuffer3112`` and ``u_fit.conv_exceeded``.

Timing
------

After the first route the worst setup path was -189.1 ps, from ``u_east.coef_replay`` to
its port. The ECO's cones read the net of an existing ``INVxp33`` (``_102902_``), whose
load rose to 14 fF and whose slew reached 524 ps. One round of repair resized seven cells,
this inverter and the port buffer ``output4508`` among them, and the second route closed at
+6.2 ps in the layout tool.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (route-7)
     - ECO (eco-1)
   * - setup, layout tool's extraction
     - +11.9 ps
     - -189.1 ps after the edits, +6.2 ps after repair
   * - setup, sign-off, SS with OCV
     - +18.2 ps
     - +14.1 ps (a CORDIC path outside the copied cones)
   * - hold, sign-off
     - +9.1 ps
     - +9.1 ps
   * - router violations
     - 0
     - 0
   * - channel overflow, worst layer between macros
     - 0, M6 at 68.7%
     - 0, M6 at 68.7% (M7 from 28.4% to 29.7%)
   * - SRAM pins clean
     - 2,508 of 2,508
     - 2,508 of 2,508
   * - static drop, VDD and VSS
     - 2.01%, 1.95%
     - 2.01%, 1.95%
   * - clock skew, clk and aclk
     - not measured in this run
     - 18.2 ps and 3.2 ps, mean insertion 300.0 and 307.3 ps

Checks
------

Sign-off passed 29 checks and failed only ``record``, because ``runs/signoff.csv`` has no
row for ``baroda_cei_eco`` yet (``--record`` was not run). ``frozen`` passed with the two
new flops as clock tree exceptions and 151 removed or moved cells as placement exceptions,
and the goal on added and moved cells read 178. The equivalence proof of
``build/eco/final.v`` against the patched RTL ended EQUIVALENT in 30 s, the scan shift
test passed on all 16 chains (chain 0 now 252 flops, chain 12 797), and every target of
``eco-targets`` passed.

Failures on the way
-------------------

A first cut matched the cones by structure. Resynthesis of a one-line change restructured
nearly the whole netlist, so 9,044 registers came out as changed, and the comparison was
made functional.

Taking layout nets on the random patterns alone then reused a net that equals the commit
signal except when an ingest pair is accepted, an event that no pattern reached. The proof
of that netlist ended INCONCLUSIVE after 13 minutes, and an exhaustive check of the
suppression flop's cone found the difference. Reuse now also needs the same registers
behind both nets, and every value where there are 16 or fewer. The same register check
caught ``u_seq.commit``, whose change only shows when ``coef_bin`` is all ones.

The chain trace stopped at port buffers, hold buffers and at inverter pairs that repair had
put into the chains (one of them a ``CKINVDC``). It now passes buffers and inverters.

Sign-off could not read the base's database as the frozen start (schema revision 0.139
against 0.129), so the start is the base's DEF from the same stage.

What was not checked
--------------------

The four-state check was not part of the ECO rules in this run; ``make eco-xcheck`` now
runs it on the patched RTL with the patched x-check bench, and ``make eco-signoff`` calls it. The disturbance limit was seen to fail once, with the limit lowered to 100 in a
scratch copy of the stage, and the layout check of ``scripts/eco_cones.py`` was seen to
fail when the ECO netlist was given as the base.
