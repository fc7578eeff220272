Release 1.0
===========

Release 1.0 is commit c0bdc2c. Both revisions were signed off from a
clean clone of that commit, with an empty build folder, beside the locked limits, on 8
threads.

``make signoff SIGNOFF_ARGS=--record`` took 37 minutes 26 seconds. It rebuilt synthesis and
the base layout to GDS, ran the sign-off command on ``signoff/baroda_cei.toml``, then the
equivalence proof, the scan shift test, the targets and the four-state check, and then did
the same for the ECO revision (patched copy, resynthesis, the ECO stage on the routed base,
GDS, ``signoff/baroda_cei_eco.toml`` and the ECO's own checks)::

   SIGNOFF PASS baroda_cei: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   equiv: PASS, the netlist equals the RTL
   targets: all passed
   xcheck                       BENCH PASS
   SIGNOFF PASS baroda_cei_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   equiv: PASS, the netlist equals the RTL
   scan: chain 12, 797 flops, 64 bits compared, PASS
   targets: all passed
   xcheck                       BENCH PASS

The recording left ``runs/signoff.csv`` unchanged. ``signoff run --release`` then ran on
each configuration in the same clone, one after the other::

   SIGNOFF PASS baroda_cei: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS baroda_cei_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff`` in the same clone wrote the views of both revisions in 54 seconds.

.. list-table:: Main figures of the release run
   :header-rows: 1

   * - Figure
     - base
     - ECO
   * - setup slack, SS with 5% OCV
     - +18.2 ps
     - +14.1 ps
   * - hold slack, FF
     - +9.1 ps
     - +9.1 ps
   * - static drop, VDD / VSS
     - 2.01% / 1.95%
     - 2.01% / 1.95%
   * - power on the workload
     - 110.7 mW
     - 110.7 mW
   * - instances added, removed, resized, moved
     - (start of the ECO)
     - 176, 149, 5, 2 (178 added or moved, limit 250)
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20

The ECO's ``u_seq.sigma2[5]`` survivor is new in the ECO draw, which differs from the base's
because the patched files differ. Continuous integration (``.ci/run``) passed from a clean
clone of the same commit in 17 minutes 32 seconds, with the ECO revision's bench, coverage,
mutants, stage, routed check, equivalence and scan test included.
