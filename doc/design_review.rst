Baroda-CEI design review
========================

The plan was reviewed before design work by readers who had only the requirements and the
plan, and who reported only faults that they could show with a concrete case. A second
reading added five more cases. The table keeps each fault, its severity, the fix that the
specification now carries, and the test or run that covers it. Severity is serious where a
wrong output, a hang or a missed limit follows, and moderate where a margin or an
integration figure is missing.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A replay window from a commit to the next pair's first beat is empty at the
       sustained rate (the next X comes at cycle 1,600, the commit at 2,136). Read the
       other way, a request at 4,000 replays until 5,023 over the next set's fresh words
       from 4,440.
     - serious
     - The window opens at the end of every set and closes in cycle L + 1 of the next
       accepted pair (L its last beat). A replay latches its set. A replay that starts by
       cycle L sends its last word by L + 1,027, and the set's first fresh word comes at
       L + 1,175. Closing at the first beat of a Y symbol, as first planned, let a Y
       whose beats are spread over more than about 107 cycles keep a request waiting
       for good at the maximum pair rate.
     - bench run ``replay`` (requests at the window's edges and inside a set, assertion
       that fresh and replay words never share a cycle)
   * - R2
     - A pair whose X and Y follow 600 to 727 cycles after the previous pair rewrites the
       smoothed banks while the previous fit and lanes still read them. At one lane a
       compact pair ending at 1,728 overwrites pilots 54 to 127 before use.
     - serious
     - Pairs at least 3,328 cycles apart last beat to last beat, and 600 cycles from a
       last beat to the next first beat. A pair that breaks either rule is dropped whole
       with ``ERR_OVERRUN``. Settings are latched for each set.
     - bench run ``framing`` (exact minimum spacing and one cycle under, both rules)
   * - R3
     - Units behind clock gates never see the synchronous reset, because the sequencer
       in reset holds every gate enable low. After a mid-set reset the last lane stage
       keeps its valid and the east register resends a bin every cycle.
     - serious
     - The synchronized reset is ORed into every clock gate's enable, and the reset's
       minimum length counts the gate's extra cycle.
     - bench run ``reset_core``; the four-state check of control outputs after reset
   * - R4
     - In the convergence ECO a suppressed set opens no window, so a held request waits
       while the fit keeps failing.
     - serious
     - The window opens at the end of every set, committed or not, in the base revision
       already.
     - bench run ``replay`` (base revision); ECO bench run ``eco_suppress``
   * - R5
     - A coefficient read in flight when ``rst_n`` asserts never returns ``rvalid`` and
       the master hangs. The slave also accepts core-backed reads while the core is in
       reset.
     - serious
     - The core's synchronized reset reaches the slave: core-backed reads complete at
       once with SLVERR, and a read in flight when it asserts ends with SLVERR.
     - bench run ``reset_core`` (``rst_n`` in each cycle of a coefficient read)
   * - R6
     - 26 free-running macros add about 100 mW of Liberty clock power to the 63 mW that
       sign-off adds, near 5.8 W/mm2 and twice the drop limit on a grid sized for 3 W/mm2.
     - serious
     - Each SRAM wrapper gates its macro's clock to access cycles. The grid is sized from
       the power that sign-off computes on the workload.
     - the power and drop checks of the whole sign-off run route-6 (110.6 mW, 8.0 mW of it
       SRAM Liberty power; the drop is still over its limit)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With one sample of delay the determinant's phase runs from -2 pi to +2 pi across
       the band and wraps at +/- pi. A least-squares line through the sawtooth has the
       wrong sign: from a zero model the four passes end at -0.51 pi instead of +2 pi at
       the band edge, with a small last correction that looks converged.
     - serious
     - Pass 1 unwraps the residual phase from pilot to pilot. Every set starts from the
       zero model. The supported channel keeps the phase step under an eighth of a turn a
       pilot (delay up to 15 samples).
     - the model's check against the known channel (case ``delay_one``); bench run
       ``cases``
   * - S2
     - ``clk`` and ``aclk`` enter on separate pins and their crossings are same-edge
       paths. With 25 ps of skew at the pins a path signed off with zero hold slack misses
       hold by 17 ps, and the integrator has no figure to meet.
     - moderate
     - The specification requires at most 10 ps of skew between the two clock pins in
       either direction, and the constraints add 10 ps to the setup and hold uncertainty
       of every path between the clocks.
     - the functional-mode constraints; timing of the routed design
   * - S3
     - A replay requested after reset and before any set sends 1,024 words of uninitialized
       SRAM east as valid coefficients. A suppressed first set in the ECO revision does the
       same.
     - serious
     - ``ACTIVE_VALID`` is cleared by the core reset and set by a commit. A replay waits
       for it, and coefficient window reads give SLVERR until it is set.
     - bench runs ``replay`` and ``axi``; ECO bench run ``eco_reset`` (suppressed first set)
   * - S4
     - Mirroring the smoother window at pilots 0 and 127 uses pilots 1 to 4 twice, so with
       one sample of delay and flat taps the edge pilot's phase is off by 0.11 rad, about
       -19 dB with no noise.
     - serious
     - The window is extended by odd reflection about the edge pilot (2 H_edge minus the
       mirrored pilot), which keeps a linear phase and needs no more multipliers.
     - the model's check against the known channel (case ``edge_phase``); bench run
       ``cases``
   * - S5
     - A bin's 96 bits take three 32-bit reads, and a commit between them returns a word
       that belongs to neither set, with OKAY responses.
     - serious
     - A read of word 0 fetches and holds all 96 bits; words 1 and 2 come from the held
       copy of that bin.
     - bench run ``axi`` (a three-word read across a commit)

Review of the convergence ECO
-----------------------------

The ECO revision's change was reviewed before its RTL by a reader who had only the
requirements, the specification and the interface document. The specification carries
each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The schedule gives no cycle for the suppression decision against ``model_valid``.
       Gating ``model_valid`` with a measure formed from the same correction takes three
       absolute values, a sum and a compare in one cycle; registering it first would move
       ``model_valid`` a cycle later.
     - serious
     - The fit already registers ``m > CONV_THRESH`` in the cycle in which it signals the
       model east, so the east register gates ``model_valid`` with a register and the
       schedule is the same in both revisions.
     - ECO bench runs ``eco_suppress`` and ``cases`` (no ``model_valid`` for a
       suppressed set, first word at the base latency)
   * - E2
     - The "same cycle" of a W1C clear and a suppression is internal: two correct designs
       could apply the clear three cycles apart and differ in the outcome.
     - minor
     - The clear acts at the ``clk`` edge one period after the ``aclk`` edge at which
       ``s_axi_bvalid`` rises; an event at that edge wins.
     - ECO bench run ``eco_clear`` (a sweep of write offsets against the suppression
       must form one step)
   * - E3
     - A W1C write of ``STATUS`` while the core is in reset has no stated response, and
       must not wait on logic in reset.
     - minor
     - Writes never wait on the core: such a write completes with OKAY and clears
       nothing.
     - bench run ``reset_core`` (``STATUS`` written with all ones in 20 core resets, each
       answered OKAY, and ``ERR_SHORT`` from beats right after the release kept)
   * - E4
     - A set that starts one cycle after ``aresetn`` asserts latches the written
       ``CONV_THRESH``, not the reset value that the specification named.
     - minor
     - The rule counts from the third ``aclk`` edge after ``aresetn`` asserts, when the
       synchronizer acts.
     - ECO bench run ``eco_reset`` (``aresetn`` alone during a suppressed set)
   * - E5
     - ``CONV_THRESH`` had no field width, so 0x80000000 might turn suppression off or
       suppress every set.
     - minor
     - Bits 31:0, all read back; 0xFFFFFFFF never suppresses.
     - ECO bench run ``eco_suppress`` (case ``top_bit``)
   * - E6
     - After a suppressed set no register gives the model in force.
     - minor
     - Stated: the readback shows the rejected model, and software reads the model after
       a set that ends without suppression.
     - the specification's convergence ECO section (no test)
   * - E7
     - A replay that starts in the commit cycle could send the old set or the new one.
     - minor
     - The window opens in the cycle after the commit or the skipped commit.
     - ECO bench run ``eco_suppress`` (replays after a suppressed and a committed set
       start at the same offset)
   * - E8
     - A pair dropped while another set runs "opens the window at once", so a replay
       could meet that set's fresh words.
     - minor
     - Only an accepted pair closes the window, from the cycle after its last beat to
       its set's commit; a dropped or abandoned pair leaves it as it is.
     - bench run ``replay`` and the bench assertion that fresh and replay words never
       share a cycle

Findings during design
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The 28-cycle bin limit, read as the time from the smoothed read of a pilot to the
       last bin that uses it, includes the wait of 7 bins (two lanes) or 15 bin slots (one
       lane) in the pilot register, and leaves 13 cycles for the whole inversion at one
       lane.
     - moderate
     - None in the design: the lane reads each pilot matrix once for the 16 bins that
       use it. The limit as written is missed, 62 cycles at one lane for the last bin
       of each pilot, and listed as a miss. The feeder's and the lane's depths (5 and 21
       cycles) are asserted.
     - ``make bin-depth`` on the workload run, and the ``bin_depth`` row of the pending
       list
   * - D2
     - The kit's behavioural model of the 256x64 macro ORs a write into the old word, so
       a bank that holds one set and is rewritten two sets later returns a mix.
     - serious for the testbench
     - The project's own models of all four macros write the new word. They also serve
       the two macros that the kit ships with no model.
     - every bench run (each bank is rewritten every other set)
   * - D3
     - The plan has the core learn the ``aclk`` phase from a toggling register, but a
       toggle that stops in the register interface's reset leaves the core reading a
       stale phase.
     - moderate
     - No crossing needs the phase: settings and status are levels, the coefficient fetch
       is a four-phase handshake, and a status clear (two ``clk`` cycles long) acts in its
       first ``clk`` cycle only, so that an event in the second cycle is kept.
     - bench runs ``reset_axi`` and ``reset_both``
   * - D4
     - The first fit correction dc0 saturated at half a turn while c0 wraps. A supported
       channel (delay -12.99 samples, dispersion -1.05 rad, 20 dB) then left passes 2 to 4
       with residuals at the angle's wrap, and the fit ended at c2 = 120,511 against about
       -44,500, with m = 2,825,153.
     - serious
     - dc0 wraps modulo 2^24 like c0. The same set now converges (m = 0).
     - the model's known-channel check and the testbench case ``no_converge`` set 2
   * - D5
     - The smoother filters before the phase is removed, so a delay scales every smoothed
       entry by the tap set's gain at the phase slope: 0.59 at 15 samples with
       ``NOISE_SEL`` 3, 0.05 with ``NOISE_SEL`` 7. The coefficients carry the inverse
       gain, and a set at 14 samples of delay measured -5.4 dB of EVM.
     - moderate, open
     - None in this revision. The specification states the gain and that the tap set must
       suit the delay. Derotating by the previous set's model before smoothing would
       remove it, at the cost of a rotator ahead of the smoother.
     - the model's figures of merit (workload cases keep the delay at 6.25 samples or less)

Review of release 1.0
---------------------

Release 1.0 was rebuilt from a clean checkout of main and reviewed.
Its layouts stay as released, so each fix is a test, a document or a record.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Mutants survived with no better test: the two window fetch mutants of
       ``cei_coef`` change the word that a read returns when a commit lands between the
       design's bank read and the mutant's, and the interface did not state that cycle.
       Others change only power, a counter bit that 1,024 drops reach, or nothing at the
       ports.
     - moderate
     - The interface states the fetch's bank read at H + 4 from the read's address
       handshake and the specification the commit at M + 1 from the last fresh word. The
       specification's Clock gating section states the raw banks' chip enables and the
       fit's clock window as power rules. Each survivor has a case, or a traced reason why
       no port shows it.
     - the mutant check on draws 1 to 3 of both revisions (verification guide, Mutation
       check)
   * - V2
     - Review finding E3 had no test.
     - minor
     - A bench case in both revisions.
     - bench run ``reset_core``
   * - V3
     - The README and the release record named a tag that the repository does not carry.
     - minor
     - Releases are named by their commit.
     - the README and the release record
   * - V4
     - Sign-off DRC checks a sample of the die's 392 windows (79 a run), and the release
       ran one draw.
     - moderate
     - More draws of both revisions with sign-off's ``--seed``, and the distinct windows
       counted by ``scripts/drc_windows.py``.
     - the release 1.0.1 record, and the DRC draws for release 1.2 (five draws of each
       1.4 GHz revision, two of each 1.5 GHz revision; no draw covers the whole die)
   * - V5
     - The placement by unit splits the fit across the die, and the worst setup paths
       (+18.2 ps) are CORDIC stage paths of about 630 ps in 18 cells, bound by logic and
       not by wire.
     - moderate, closed for the 1.5 GHz grade
     - None in this revision, whose layout is frozen. At 1.5 GHz synthesis builds the
       CORDIC stage in 13.5 logic cells and 513 ps, with 11.8 ps to spare after the tree,
       so no stage is split. Placement regions that kept the fit together were tried and
       lost slack elsewhere, because the worst paths carry about 4 ps of wire.
     - runs grade-0 and region-1 to region-3 (``runs/grade_1500_baseline.rst``,
       ``runs/grade_1500_closure.rst``)


Review of release 1.0.1
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Five survivor arguments rest on invariants that ran as assertions only in a scratch
       copy of the RTL, so an RTL change for a faster grade that breaks one would pass every
       bench run.
     - moderate
     - A bind file of the extra bench (``tests/bench/baroda_cei_tb_invariants.sv``) checks
       all five in every run of every sign-off configuration, and counts its checkers.
     - every extra-bench run of the four configurations; each invariant failed once with
       its condition inverted (verification guide)
   * - W2
     - The ECO release run crashed when the build disk filled beside DRC draws, and a
       second grade doubles the build.
     - minor
     - ``make signoff`` checks free space under the build folder first (``space-check``,
       40 GB), and the release procedure clears stale build folders.
     - the release 1.1 record

Review of the 1.5 GHz grade plan
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Grade settings in files that the 1.4 GHz build reads would rebuild the released
       base with other cell names, and the released ECO's frozen list would no longer
       match.
     - serious
     - Grade changes live in the grade's own files (design file, constraints, settings
       ``flow/grade_1500.tcl`` and ``flow/grade_1500.mk``) and build folder
       (``build/grade_1500``). Shared scripts read grade variables whose 1.4 GHz values
       are the release's.
     - ``make release-match`` in CI: the 1.4 GHz synthesized netlist and both final DEFs
       equal release 1.0.1's byte for byte; SIGNOFF PASS on both 1.4 GHz configurations.
       Release 1.2 gives this up for the spare cells, and the check now names release
       1.2's files.
   * - S2
     - One design file carries one period, so either the grade's bench, power and drop
       run at the 1.4 GHz clock or the 1.4 GHz grade misses its target.
     - serious
     - The grade's own design file (``designs/baroda_cei_1500.json``, clk 0.666667 ns,
       aclk 1.333333 ns), named by ``design =`` in both grade configurations.
     - the grade's design, bench, power and drop checks
   * - S3
     - One added CORDIC stage costs 5 cycles and breaks the fit clock window and raw read
       cycles that the locked bench checks.
     - serious
     - The grade keeps every cycle count. No path needed retiming: the baseline met setup.
     - the locked bench, extra bench and mutants on both grade configurations
   * - S4
     - A new clock tree moves the insertion delay that the chip balances against, which
       costs input hold or output setup at the ports.
     - moderate
     - The integration notes give the grade's insertion delay at each corner beside the
       release's, with the port timing that follows.
     - the grade's sign-off clock figures and the Hand-off Liberty check of its views

Review of release 1.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The 1.5 GHz ECO met hold by 1.9 ps against 9.0 ps in its base, on the scan input
       of its new flop ``u_seq.errors[5]``: the ECO's stitch put the flop after a lane
       register on a later clock leaf.
     - moderate
     - The ECO adds no flop and no chain link. Its new registers are spare flops that
       the scan stage stitched with the base by place, so their scan paths were timed and
       repaired with the base.
     - each ECO revision's hold at FF beside its base's (``runs/metal_eco.rst``)
   * - G2
     - The grade's cell count grew from 82,264 synthesized to 90,099 placed, and no record
       said which stage added what, so a repair blow-up would hide in that number.
     - minor
     - ``make cell-origins`` counts the cells of the placed, routed and final layouts by
       origin: synthesized, port buffers, ties, spares, tree, setup, hold, and slew and
       load repair.
     - the counts in ``runs/spares_base.rst``

Review of the spare-cell and metal-only ECO plan
------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A patch copied from the resynthesized cones is 137 gates into the 40 bank address
       registers and missed setup by 189 to 254 ps until weak base gates were resized,
       which a metal-only change can't do.
     - serious
     - The patch is written at the RTL's change points: the bank-side loads of
       ``commit`` move to one spare NAND2 of ``commit`` and ``conv_exceeded``, the east
       valid D nets are gated, ``last_fresh`` is rebuilt without ``coef_valid``, and the
       status bit, its mask bit and its read are built from spares, 23 and 24 spares in
       the two grades. The base's sized logic keeps driving the address registers.
     - the metal-only ECO's first routed timing and its rounds (``runs/metal_eco.rst``),
       and SIGNOFF PASS of both ECO configurations with ``base_layers`` kept
   * - M2
     - Copying cones also copies registers whose function did not change but whose cones
       the two syntheses build from other registers, among them the tightest CORDIC and
       determinant paths, where spares are sparse.
     - serious
     - Only the registers whose RTL next state changed get new logic. Every other pin
       keeps its base net.
     - equivalence of each ECO netlist to the patched RTL, and the patch paths' timing,
       which names no CORDIC or determinant register (``runs/metal_eco.rst``)
   * - M3
     - In a fallback to the all-layer ECO, a configuration that still keeps
       ``base_layers`` and the clock tree with no exception fails ``frozen``.
     - serious
     - A grade that falls back returns its configuration to the released form. Neither
       grade fell back.
     - SIGNOFF PASS of both ECO configurations in their metal-only form

Review of release 1.2
---------------------

Release 1.2 was reviewed after its release run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The 1.5 GHz grade's hold at FF fell from +9.0 ps to +3.2 ps in both revisions, on
       the SRAM data input ``u_coef.u_bank_high_2.u_ram/wd_in[9]`` from
       ``u_east.coef_data[73]``, while the route stage's repair aimed 10 ps past zero.
       Flat chip timing reads hold inside a block 4 to 6 ps worse than the block alone.
     - serious
     - The cause is the route stage's global-route estimate, which prices every signal
       wire at the platform's mean resistance whatever its layer: the 148 um coefficient
       nets into four banks on M6 and M7 got twice the resistance that extraction finds,
       and that input read +23.5 ps against sign-off's +3.2 ps (``runs/hold_gap.rst``).
       The 1.5 GHz route stage now estimates with the extraction rules and repairs again
       while the new cells' routes break setup or hold. ``make hold-gap`` measures the
       gap on any layout.
     - sign-off hold at FF of at least 6 ps in all four configurations of release 1.3
   * - H2
     - With the spares, setup repair at 1.4 GHz grew from 4,393 to 6,332 cells, because
       clusters inserted after global placement land inside datapath regions.
     - moderate
     - Clusters fixed before a second global placement raised the placed slack from
       +0.6 to +6.9 ps, but setup repair after the tree then added 8,213 cells against
       6,586, and power moved by 0.15 mW (run reserve in ``runs/power_recovery.rst``).
       The clusters stay where the spare stage puts them.
     - the cells by stage of the gated base against release 1.2's
       (``runs/power_recovery.rst``); the finding stays open
   * - H3
     - ``runs/metal_eco.rst`` said that no patch path was among the worst setup paths of
       either ECO, and then named the 1.5 GHz ECO's worst path, which runs through the
       bank commit NAND2, a patch gate.
     - minor
     - The record of the ECO rounds names, for each grade, which of the ECO's worst setup
       and hold paths run through a patch pin.
     - ``runs/metal_eco.rst``
   * - H4
     - The ECO revisions' hand-off netlists carry the two new registers under spare flop
       names, and the spare list says only "used", so the chip team cannot pair them with
       the changed RTL.
     - moderate
     - ``make handoff`` writes ``baroda_cei_spare_registers.txt`` into the ECO revision's
       views: each used spare flop and the register of the patched RTL that it holds.
     - the file list of ``make handoff`` in the integration notes

Review of the power recovery plan
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The metal-only ECO stage finds its change points by enable flops and the hold terms
       of their D cones. Gated, those registers lose the hold term and the stage stops at
       its first lookup, and a patch path that ends at a gate enable is captured a gate
       delay earlier, which metal cannot recover.
     - serious
     - The registers that the patch taps or whose paths run through it keep their
       selects. The ECO stage ran on the first gated routed base of each grade before the
       base was closed, and stopped there at its first lookup, because the resynthesis
       had mapped the status bit's cone to other gates; the stage now finds its change
       points by what they compute.
     - the metal-only ECO of both grades on the gated bases: 0 cells added or moved,
       setup and hold met, ``base_layers`` frozen
   * - K2
     - Each inferred gate adds its delay to its flops, and the tree builder balances gated
       against free branches coarsely, so port registers behind gates would fall outside
       sign-off's rule that holds them within 30 ps of the mean clock.
     - serious
     - Port registers keep their selects. After the tree, the flow times each corner in
       a session of its own, reports the mean arrival of free, unit-gated and
       inferred-gated leaves, and stops above 30 ps of skew; ``make clock-skew-fails``
       shows the stop on a 5 ps limit.
     - sign-off's ``clocks`` check and the skew report at every corner in all four
       configurations
   * - K3
     - A separate synthesis of the patched RTL chooses gates of its own, so its hints do
       not describe the ECO netlist, which carries the base's gates, and
       ``set_clock_gating -auto`` writes no hints.
     - serious
     - Gating uses an explicit minimum of 8 bits. The fix that the plan named, proving
       each ECO netlist with its base synthesis run's hints, left 51,156 points undecided
       on the first gated base (exit 2), because those hints start from the base RTL. The
       patched RTL is synthesized with the base's script and gating settings, the ECO's
       registers keep their selects, and the proof takes the clock gates as enables, so
       the ECO netlist is proved with the hints of that synthesis (``eco/eco.mk``).
     - the equivalence run of each ECO revision in CI and at the release, ending with
       exit 0

Review of release 1.3
---------------------

Release 1.3 was reviewed after its release run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The power target is missed by 2.62 mW at 1.4 GHz and 2.34 mW at 1.5 GHz, because
       about 8,060 pipeline flops of the lane, the fit and the smoother load in every cycle
       that their unit's gate is open.
     - serious
     - The fit and the lane load a pipeline register only when its stage takes a valid
       item (runs/pipelines.rst). The estimate came first (runs/power_recovery.rst).
     - sign-off's power on the workload with ``make power-breakdown``, against release
       1.3's breakdown
   * - J2
     - The 1.5 GHz ECO revision's metal-only stage tied a spare select to a base net 11 um
       away, whose pins reached 326.4 ps of slew against 320 ps on the flow's extraction.
     - serious
     - The stage checks slew and load at every pin of each net it routes or loads, at both
       corners, relieves a net over a limit through a nearer base net of the same function
       or a spare buffer, and stops before writing the layout while a pin is over
       (eco/README.rst). ``make eco-slew-fails`` shows the stop.
     - the routed-layout check of both ECO revisions with no slew row listed, and
       ``make eco-slew-fails`` in CI
   * - J3
     - Taking the SRAM stacks off the pin edges left the 1.5 GHz grade 0.06 points under
       the 2.5% IR drop limit.
     - minor
     - No change to the grid. The lower power lowers the drop.
     - sign-off's ``ir`` check of each base against release 1.3's 2.28% and 2.44%

Review of the plan for power at the pipelines
---------------------------------------------

The plan for release 1.4 was reviewed before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A series gate enabled by the busy or valid bits of the registers behind it closes
       for good, and a valid bit loaded under its own data's enable sticks at 1.
     - serious
     - No series gate was added. Every valid bit loads in every cycle of its unit's open
       gate and is reset; only datapath registers take the new load conditions.
     - the locked bench's back-to-back workload in both grades and the gate simulation of
       each netlist in sign-off
   * - L2
     - The CORDIC serves the passes and the feeder, so a gate that closes after pass 4
       would hold the feeder's pilots, and counting the idle cycles of both twice
       overstates the saving.
     - serious
     - Each CORDIC stage loads on its own input valid, behind no gate of its own sub-unit.
       The estimate counts each stage's valid items once, and only in cycles with the
       fit's gate open.
     - the estimate table in runs/power_recovery.rst (``make stage-activity``) and the
       breakdown by unit after the change
   * - L3
     - A stop on the mean of gated against free leaves misses a late group behind two gates
       in series.
     - serious
     - The stop stays on the whole range of each clock's leaves at every corner. The skew
       report adds each depth of gates in series against the free leaves.
     - the tree stage's skew report and stop, and ``make clock-skew-fails`` in CI
   * - L4
     - A mutant that forces a new load condition high only reloads a held value, which no
       test sees.
     - minor
     - The 14 new sites and release 1.3's survivors were counted against the bars
       (runs/pipelines.rst). The fit unit test fills idle registers with random values,
       so that each forced-high mutant fails it, and the lane's mutant script lists its one
       survivor with the reason.
     - sign-off's ``mutants`` check at the design's own draw
   * - L5
     - Moving a spare tap to a nearer base net adds its load to that net, whose base sinks
       may then pass the slew limit while the tap's own route checks clean.
     - serious
     - The ECO stage's limit check covers every pin of each net it routes or loads, base
       sinks included.
     - the routed-layout check of both ECO revisions and sign-off's ``electrical`` check

Review of release 1.4
---------------------

Release 1.4 was reviewed after its release run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Sign-off DRC had checked one draw of 79 of the die's 392 windows on each release
       1.4 layout, and the ECO revisions' rerouted nets lie mostly in windows that no draw
       of release 1.4 reached, so a spacing or via violation in an ECO route or over a
       macro could pass every release run.
     - serious
     - Release 1.4.1 draws each layout again, up to 48 draws for a base and 24 for an ECO
       revision, keeps a record of every draw and pools them by layout
       (runs/drc_draws.rst, DRC of release 1.4.1).
     - the draw records and coverage of each layout in ``runs/drc/``
   * - N2
     - The hand-off netlist, SPEF and constraints read +12.8 ps and +9.0 ps of setup in the
       standalone timer against sign-off's +19.8 and +13.5 ps.
     - recorded
     - No change. The integration notes give both figures, and the difference is not
       traced.
     - the integration notes, section Hand-off views
   * - N3
     - The targets check lists the utilization of release 1.4's RTL (61.06% without clock
       gates) as a miss of the 60% starting utilization, since the outline was sized at the
       freeze on an RTL that filled 59.91%.
     - recorded
     - No change. The miss stays listed in runs/target_misses.txt.
     - ``make targets`` and ``make eco-targets``, which print it as LISTED

Review of the plan for whole-die DRC
------------------------------------

The plan for release 1.4.1 was reviewed before its draws.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The byte check held no GDS, and the stream wrote the time into the file, so no sum
       tied a draw to the handed-off GDS.
     - serious
     - The GDS is streamed without time stamps (``scripts/def_to_gds.py``), and the stream
       logs its KLayout version and the sums of the platform files it reads and of the GDS
       it writes. The four GDS sums join the byte check in runs/release_1.4.1.sha256. Each
       draw record carries its GDS sum, the platform sums and the KLayout version, and the
       coverage pools records of one GDS sum only.
     - ``make layout-match`` in CI, and the ``gds`` line of every record in ``runs/drc/``
   * - Q2
     - The window counter credited the windows of a draw whose drc check failed or
       crashed.
     - serious
     - ``scripts/drc_windows.py`` refuses a draw unless its drc check passed with both
       figures, the deck ran on as many windows as the run's note gives and every window
       left its marker database. A refused draw gets no record and is run again. The free
       space is checked before each draw.
     - ``make drc-windows-fails`` in CI (nine faulty draws refused) and the ``verdict``
       line of every record
   * - Q3
     - A stop rule projected from a few draws is undefined for a window drawn zero times,
       and the draw differs between layouts.
     - serious
     - A fixed budget of up to 48 draws for a base and 24 for an ECO revision, each layout
       judged by its own coverage curve, and the windows left unchecked listed with what
       they hold.
     - the coverage curves, tables and pictures in runs/drc_draws.rst and ``runs/drc/``
   * - Q4
     - If a clip held only the shapes that touch its window, two line ends facing each
       other across a window edge would never share a clip.
     - serious
     - The clips of one draw were measured against the whole layout first. Every shape of
       the layout within 0.60 um of a window is in its clip on every layer that the deck
       reads, so the window-edge item is covered by the clip and no stand-in check was
       needed.
     - ``make drc-clip-reach`` (runs/drc/baroda_cei/clip_reach.txt), seen to fail on a clip
       cut of its M2 wires past the edge

Three minor findings were taken in as well. The XOR of an ECO revision against its base
(``scripts/gds_xor.py``) compares the shapes flattened through every via and standard cell,
and ``make gds-xor-fails`` shows it failing on one M3 wire and on one V2 via moved by 20 nm.
A stock marker is counted once, in the window that holds its centre, and each window's
markers come from one draw. A window of an ECO revision that differs from its base is
credited only from the ECO revision's own draws.

Review of the replay window change
----------------------------------

Release 1.5's window rule was reviewed after its RTL and documents were written. One reader
had the requirements, the specification, the interface, the RTL and the ECO patch, and
worked by reading, cycle by cycle, without a simulation. It found the rule sound: the start
in cycle L for a request in cycle L - 1, the start in cycle M + 2 for one in cycle L, the
first word four cycles after a start, the longest wait of 3,223 cycles, the 148 cycles
between a replay's last word and the next set's first fresh word at one lane, and no
meeting of replay reads with lane writes, window fetches, the commit, a core reset,
dropped or abandoned pairs, ``CTRL.ENABLE`` falling, pairs at the minimum spacing or a
suppressed set. It found four minor faults, now fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - For a request in cycle L the interface promised the first word in cycle L + 5,
       since the window is still open in L; the RTL starts it in M + 2. A request in
       cycle L - 1 before the first commit after a core reset waits for that commit. The
       specification called the window open whenever no set is in progress, which is false
       in cycle L + 1.
     - minor
     - The interface ties the start to the window and ``ACTIVE_VALID`` in cycle R + 1,
       the row on requests against an accepted pair names ``ACTIVE_VALID``, and the
       specification gives the window as closed from cycle L + 1 to M + 1.
     - bench run ``replay`` (requests in cycles L - 1 and L, checked to the cycle)
   * - X2
     - At two lanes the first fresh word comes in cycle L + 1,172, so the margin is 145
       cycles, not 148.
     - minor
     - Both documents give the figures of both sizes.
     - reasoning from the feeder's first issue (no two-lane build)
   * - X3
     - The specification still named ``y_open``, the enable activity bench still bound a
       group to it (an undriven net, counted in its census), and the verification notes
       gave the ECO bench's request as one cycle after a Y symbol's first beat.
     - minor
     - The sentence and the group are gone (129 other groups), and the notes give the
       request in the cycle of the pair's last beat.
     - ``make enable-activity``
   * - X4
     - The enable activity count of 147 groups included that group.
     - minor
     - 146.
     - the verification notes
