Baroda-CEI verification
=======================

The top-level testbench ``baroda_cei_tb`` (``tb/baroda_cei_tb.sv``) drives Baroda-CEI at its
ports only and checks every output against the Baroda-CEI specification and the reference
model. It instantiates the block once as ``dut``, with ``LANES`` taken from ``cei_pkg``, and
reads the expected words from the cases in ``tests/cases``, which ``model/gen_cases.py``
writes from the reference model. It overrides no parameter, reaches into no instance and
writes no file. Only the power monitors (see Power monitors) reach into instances, from a
file of their own that the bench list of ``design.json`` does not build.

You choose a run with ``+test=NAME``. ``+seed=N`` seeds the random choices (default 1) and
``+period_ns=P`` sets the ``clk`` period (default 0.714286 ns). ``+cases=DIR`` reads the
cases from another folder, which is useful to see a check fail on a corrupted case.
``tools/bench.sh`` builds the bench and runs every entry of the bench list in
``design.json``, and also runs the four-state check described below.

The 1.5 GHz grade runs the same bench, unchanged, at its own period: its design file
(``designs/baroda_cei_1500.json``) gives ``clk`` 0.666667 ns, which sign-off passes as
``+period_ns``, and ``make GRADE=1500 bench`` and ``make GRADE=1500 power-bench`` take it
from there. Every cycle count of the bench holds at either period, and the workload run
prints the same figures (1,175 and 3,221 cycles). The grade's sign-off configurations run
the design's bench list, the extra bench with the power monitors and invariant checkers,
coverage and mutants as the 1.4 GHz ones do.

Clocks, cycles and sampling
---------------------------

``aclk`` toggles on every rising edge of ``clk``, so its rising edges fall on every other
rising edge of ``clk``, as at the block pins. Cycle N starts at the N-th rising edge of
``clk``. The bench changes every input a quarter period after a rising edge and samples
every output at the falling edge of ``clk`` (the register interface at the last falling edge
before a rising edge of ``aclk``). A beat driven in cycle N is taken by the block at the
start of cycle N + 1, and a word in the east output register during cycle M is seen in
cycle M. Latencies below are M - N, with N the cycle of the pair's last beat.

Checks in every run
-------------------

A monitor on the east port and one on the register interface run in every run and report
each mismatch with ``$error``. A run ends with ``BENCH PASS``, or with ``BENCH FAIL``, the
number of mismatches and the first one. A watchdog ends a run that hangs.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Fresh words come for each accepted pair only, in bin order 0 to 1,023, on
       consecutive cycles at two lanes and every other cycle at one lane, and equal
       ``coef.hex`` bit for bit.
     - Coefficient stream, bin lanes
   * - The first fresh word comes at most 1,250 cycles after the pair's last beat, the last
       at most 1,250 + 2,048 / ``LANES``.
     - Schedule
   * - ``model_valid`` is one cycle long, comes before the set's first fresh word, and
       ``model_data`` equals ``model.hex``.
     - Phase fit, coefficient stream
   * - Every replay follows a taken request, starts at bin 0 after a commit, sends 1,024
       words on consecutive cycles with ``coef_replay`` high, and equals the set that was
       active when it started.
     - Replay
   * - No fresh word comes while a replay runs and no replay word while a fresh set is
       leaving, so every replay ends before the next set's first fresh word.
     - Replay, review finding R1
   * - ``rpl_busy`` is high from the cycle after a taken request until the last replay
       word, and low by the second cycle after it. Requests while ``rpl_busy`` is high are
       not counted as taken.
     - Replay requests
   * - From the third cycle of a core reset until the cycle after its release,
       ``coef_valid``, ``model_valid`` and ``rpl_busy`` are low.
     - Resets, review finding R3
   * - From the third ``aclk`` cycle of a register reset until the cycle after its release,
       every ready and valid output of the slave is low.
     - Resets
   * - No control output is unknown after reset, and every transfer completes within 400
       ``aclk`` cycles.
     - Register interface
   * - After each commit, ``COUNTS``, ``STATUS`` (``ACTIVE_VALID``, a toggled ``ACTIVE_SET``,
       ``CONV_EXCEEDED``), ``LAST_CORRECTION`` and ``MODEL_C0`` to ``MODEL_C2`` equal the
       case's ``status.hex`` and ``model.hex``.
     - Registers

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Covers
   * - ``workload``
     - The six pairs of the workload case at the maximum pair rate: pairs 3,328 cycles
       apart, symbols 1,664 cycles apart, with the commit status of each set read back.
       Prints ``FIGURE lanes``, ``FIGURE first_coef_cycles`` and ``FIGURE set_cycles``
       (the largest latencies over the sets). Its activity is the one used for power.
     - Throughput, schedule, every output bit
   * - ``replay``
     - Workload pairs at the maximum rate with replay requests: one before the first commit
       (held over the first set), requests held high during the wait and during a replay,
       one inside a set, one in cycle L - 1 of a pair (its first word must come in cycle
       L + 4, from the active set), one in cycle L (its first word must come in cycle
       M + 6, from the pair's set), and one held high over the fall of ``rpl_busy`` (taken
       once). Last, an accepted pair and three pairs at the maximum rate whose Y symbols
       have their first beat 800 cycles after the pair before and their other 63 beats
       spread evenly to the last, with a request inside each Y: each replay must start in
       cycle M + 2 of the set before, at most 3,223 cycles after its request, and send
       that set. On the release 1.4 RTL, which closed the window at a Y symbol's first
       beat, no replay started for these requests.
     - R1, the base-revision part of R4 (the window opens at the end of every set)
   * - ``axi``
     - Reset values of every register, SLVERR for unmapped reads and writes, SLVERR and 0
       for the window before the first commit, RW fields and byte strobes, writes to each RW
       register in two orders with every register read back after them, address and data
       in either order with slow ready, a read beside a write, W1C of single bits, writes
       to RO registers and bits (OKAY, no change), writes to the window (SLVERR), window
       reads during a fresh set, the three-word read of one bin whose word 0 is fetched
       before a commit and words 1 and 2 after it, and window reads beside a replay. Each
       read beside the replay names a new bin a few bins ahead of it and the next bank
       pair in turn, so that some fetches meet the replay's read of their pair, and every
       word read is compared with the active set. The run ends with the window reads
       against commits of ``fetch_commit``.
     - Register interface, coefficient window
   * - ``fetch_commit``
     - One window read in each of 42 workload sets that alternate pairs 0 and 1, after a
       first set that commits and gives the latency, with no replay. Pairs come 3,329
       cycles apart, so the set's last fresh word falls in the other ``aclk`` phase from one
       set to the next. The offset of a read is the cycle that the ``aclk`` edge taking its
       address starts, minus the cycle of the set's last fresh word. Every offset from -8 to
       5 is used once with word 0, once with word 1 and once with word 2, each time on a bin
       that the held copy does not hold and whose word differs in the two sets. A read must
       return the new set at offset -2 and later and the old set before, as the interface's
       "Where requests meet" table and the specification's coefficient banks section give
       it. The run prints, for each word, the last offset that returned the old set and the
       first that returned the new one.
     - Commit against a window fetch, in both ``aclk`` phases
   * - ``framing``
     - Beats without ``pil_first`` after reset and after ``ENABLE`` rises, a pair while
       ``ENABLE`` is low, a short X and a short Y (a request inside the abandoned pair starts
       a replay at once), stray beats after a symbol (``ERR_LONG`` once a symbol), an orphan
       Y, a repeated X, beats with gaps, an X 599 cycles after a pair (dropped while the set
       in progress completes unchanged, and a held request replays at the drop), a pair
       right after a dropped one, a pair at exactly 600 and 3,328 cycles, and a Y ending
       3,327 cycles after a pair (dropped, the active set stays). Each error is checked
       with its own status bit and cleared with W1C. Last, 1,063 workload pairs back to
       back, of which every 26th (41 in all) is accepted and the others are dropped.
       ``COUNTS`` bits 31:16 are read at 1,023 and at 1,024 dropped pairs, and the whole
       register after the last commit.
     - Framing table, review finding R2, the dropped-pair count up to bit 10
   * - ``reset_core``
     - ``rst_n`` alone for 16 cycles while a set's words leave, with a STATUS read during
       it (SLVERR). In the first cycle after its synchronizer releases (cycle R + 2 for a
       release in cycle R) a pair starts, a replay request is made and a STATUS read is
       issued. It then checks ``ACTIVE_VALID``, the sticky bits, ``COUNTS`` and model
       readback cleared, the register file kept and the window answering SLVERR until the
       new pair's set commits and is replayed. Word 0 of one bin is read before the reset,
       and word 1 of that bin after the new commit must come from the new set, because the
       reset discards the held copy. Last, ``rst_n`` is asserted in each cycle of a window
       read, with a new set committed before each one: the read ends with OKAY and the
       right word, or with SLVERR and 0, and never hangs. Then ``STATUS`` is written with
       all ones in each of 20 core resets of 48 cycles, starting at each ``aclk`` edge from
       the reset's first to the last one whose write ends before the release, and two
       ``pil_first`` beats in the first two cycles after the synchronizer releases cut a
       symbol short. Every write must end with OKAY before the release, in no more ``clk``
       cycles than a ``STATUS`` write that the run times outside the reset, and
       ``ERR_SHORT`` must then read set.
     - R3, R5, review finding E3, resets
   * - ``reset_axi``
     - ``aresetn`` alone for 8 ``aclk`` cycles with a read in flight while a set with
       non-reset settings is in progress: the set completes with its own settings, the
       core status is kept, the registers return to their reset values, and a read in the
       first ``aclk`` cycle after release answers. A second ``aresetn`` covers the start of
       a set, which must take the reset values. Word 0 of one bin is read before the second
       reset, and word 1 of that bin after the set commits must come from the new set.
       Then ``aresetn`` falls between the address and the data of a write, in either
       order: the half-taken write is lost, and the next write completes normally. Last,
       ``aresetn`` is asserted for 8 ``aclk`` cycles while a write's response waits with
       ``s_axi_bready`` low. With ``s_axi_bready`` high, ``s_axi_bvalid`` must stay low for
       24 ``aclk`` cycles after the release, the written register must read its reset
       value, and the next write must complete normally.
     - Resets, settings latched at set start
   * - ``reset_both``
     - From the start state, both resets at minimum length, together and offset each way
       (offsets from ``+seed``), asserted between clock edges. Then both resets in each
       cycle of a W1C write, after which the bus must answer with reset values, and in
       each cycle of a window read, with a set committed before each and a checked pair
       after each.
     - Resets
   * - ``cases``
     - Every set of each other case (``delay_one``, ``edge_phase``, ``high_noise``,
       ``no_converge``, ``ripple``, ``rounding``, ``full_scale``, ``taps_2``, ``taps_5``,
       ``extreme``, ``reciprocal``) with its own settings, 27 sets in all, so that every
       ``NOISE_SEL`` value is used. Random settings are written while each set is in
       progress and the next case's settings before the next pair, so every set must use
       the settings latched at its start.
     - Arithmetic corners, ``CONV_EXCEEDED``, settings latched at set start

The bench list in ``design.json`` runs ``reset_both`` with seeds 1 and 2, ``fetch_commit``
only as the last part of ``axi``, and every other run once. Sign-off takes at most twelve
runs, and the ECO revision's list already holds twelve. The reads against commits add 1.3 s
to the ``axi`` run, which then takes 1.6 s of the 5.5 s of all nine runs
(``tools/bench.sh verilator`` on the bench of commit 76751e0).

The drop stream makes the framing run 157,935 cycles long instead of 21,321. On the bench
of commit bbdf651 the nine runs take 5.6 s in Verilator (``tools/bench.sh verilator``),
1.6 s of it in the framing run, and sign-off's bench check reported 4.6 s of simulation,
against 3.7 s and 3.1 s before the stream was added.

The workload run's figures are taken at the ports. ``make bin-depth`` (``GRADE=1500`` for
the grade) runs it again with ``tests/bench/bin_depth.sv`` bound into the block, which
measures each fresh word from the smoothed-bank reads of the pilot matrices that its bin
uses to its cycle in the east output register. It takes the read cycles from the fit's
feeder read strobe and the banks' address, the pilot that each of the lane's pilot
registers holds from its ``pilot_valid`` and ``pilot_index``, and the two pilots of a bin
from the lane's slot selects; bins 1016 to 1023 hold pilot 127 alone. It prints the worst
depth counting the earlier pilot's read, the worst counting the later pilot's only, and the
best, each with its bin. ``tests/bin_depth.sh`` judges the worst against the requirements'
28 cycles with the ``bin_depth`` row of ``signoff/pending``, and ``make bin-depth-fails``
shows it failing without the row and with the limit at or above the figure. On commit
4505c71 both grades read 62 cycles (bin 15 from the read of pilot 1, and likewise the last
bin that uses each pilot from 1 to 127), 46 from the later pilot over the bins between two
pilots (bin 7) and 62 at bin 1023, and best 32 (bin 0 from pilot 1). The specification's 26
cycles, ``FEED_DEPTH + LANE_DEPTH + 1``, leave out the time that a pilot matrix waits in
the lane's pilot register, 36 cycles from its ``pilot_valid`` to the issue of the last bin
that uses it.

Power monitors
--------------

The clock gating rules of the specification (section Clock gating) change only power, so
no port shows them. ``tb/baroda_cei_tb_power.sv`` binds a monitor into every SRAM macro,
which counts the macro's clock edges and the raw banks' reads and writes, and one into
every ``ICGx1_ASAP7_75t_R`` cell, which counts the edges of the fit's gated clock. The
fit's gate is the one whose instance path contains ``u_fit.u_clock_gate``. A monitor
samples its pins on its own gated clock, as the macro model does. The bench judges each
cycle's counts half a cycle later, against the cycles that it derives from the last beat
of every pair that it expects to be accepted and from the rising edges of ``clk`` that take
``rst_n``. The checks start with the east port monitor, 8 cycles after both resets are
first released.

``tests/power_bench.sh`` builds the bench with that file and the invariant checkers (see
Mutation check) and runs every entry of the bench list with ``+power``. With ``+power`` a
run fails unless it finds monitors on all 26 macros, 8 of them raw banks, and on exactly one
fit clock gate. Without it, a run that finds no monitor says in its log that these checks
are not made and is judged on its other checks. Both sign-off configurations run the same
files as an extra bench, with every entry of their own bench list and ``+power`` (9 runs in
the base and 12 in the ECO revision), because the design check rejects a bench that binds
into the design (see Not checked). For the ECO revision, ``make eco-power-bench`` runs the
script with ``DESIGN``, ``SOURCE`` and ``OUT`` set to the patched copy's design file, the
folder that holds its ``tb``, and a build folder of its own.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Every clock edge of an SRAM macro comes with its chip enable high.
     - Data flow, review finding R6
   * - A cycle with a raw bank write writes exactly four banks and reads none.
     - Clock gating
   * - Any other cycle reads exactly one raw bank if it lies in cycles 3 to 550 after the
       last beat of an accepted pair, and none otherwise. A core reset ends those cycles at
       A + 1.
     - Clock gating, schedule
   * - The fit's gated clock has an edge at the end of each of cycles 2 to 3,201 after the
       last beat of an accepted pair (2 to 2,175 at ``LANES = 2``) and of cycles A + 1 to B
       of each core reset, and at the end of no other cycle. A core reset ends a set's
       cycles at A.
     - Clock gating

A and B are the cycles at whose start ``clk`` first takes ``rst_n`` low and then high
again, as in the specification. Each run ends with the number of raw bank writes and reads
and of fit clock edges that it saw. The workload run sees 3,072 writes, 3,288 reads and
19,200 fit clock edges, which are 512, 548 and 3,200 for each of its six sets.

On commit 3767b3b all nine runs pass with the monitors, and so do all 12 runs of the ECO
revision in a copy with its three patches applied. The nine runs took 4.3 s (median of
seven) with the monitors and 4.0 s without them, against 3.9 s for the bench before the
monitors were added. The 2,175 cycles at ``LANES = 2`` come from one workload run on a copy
with ``LANES`` set to 2. On commit 2f62102 with the invariant checkers added, the nine runs
took 4.4 s (median of seven) with the monitors and checkers and 4.1 s with the monitors
alone, the two benches run in turn on a machine with other work on it. All 12 runs of the
ECO revision pass with both (``make eco-power-bench``).

The macro checks also ran on the routed base netlist (the frozen layout of run route-7), as
sign-off's gate simulation flattens it, with the monitors bound and random initial values:
the ``workload``, ``reset_core`` and ``reset_both`` (seed 1) runs passed. That netlist keeps
no clock gate cell as an instance, so with ``+power`` those runs fail at once with "0 fit
clock gates among 0 clock gate cells, expected 1".

Enable activity
---------------

``tests/bench/enable_activity.sv`` binds a counter to each group of registers that holds
its value behind an enable, 146 groups with one lane. A group is a register whose always
block leaves it unassigned on some path, and its enable is the RTL's own load condition,
written from the unit's signals. Each counter samples the enable and the pin of its unit's
wrapper clock gate at every edge of the unit's free-running clock (``aclk`` for the
register interface), from the first edge after the reset releases. At the end of the run it
prints one tab-separated line with the cycles counted, the cycles with the enable high and
the cycles with the gate open.

You run it with ``make enable-activity`` (``GRADE=1500`` for the grade). The script
``tests/enable_activity.sh`` runs the ``workload`` test in Verilator and in the simulator,
writes the table to ``enable_activity/enable_activity.tsv`` under the grade's build folder,
and fails unless both tables agree. A run fails when a counter is not bound, when a group's
value changes across an edge whose enable was low, when an enable or gate pin is unknown,
or when a group counts no cycle. ``make enable-activity-fails`` builds the monitors with
``ENABLE_ACTIVITY_FAULT``, which breaks three groups' references, and passes only when each
of them fails its check. The figures of the workload run are in the run record Enable
activity of the workload run.

Arithmetic cases
----------------

The channel cases give nearly the same Gram determinant in every bin and small fit sums, so
four cases are there for the arithmetic that they leave idle:

.. list-table::
   :header-rows: 1

   * - Case
     - Sets
     - What it reaches
   * - ``ripple``
     - 8
     - Gain ripple and a Y column loss, so that almost every bin has its own reciprocal
       mantissa (about 1,000 distinct values a set), pass 1 sums S2 of 2^35 to 2^39, in
       set 6 a 40 dB fade with ``SIGMA2`` 1 that takes the determinant exponent from 1 to
       29, and in set 7 coefficient parts that round up to 2048 just before they saturate
   * - ``rounding``
     - 6
     - Pass 1 products within one step of a correction's rounding point, so that the
       lowest Booth digit of C11 (sets 0 to 2), C20 (sets 3 and 4) or C00 (set 5)
       decides the rounding
   * - ``full_scale``
     - 1
     - Inputs far past full scale with ``SIGMA2`` at 0xFFFF, so that the determinant
       exponent reaches 35
   * - ``reciprocal``
     - 1
     - Bins 90 and 876 with the reciprocal mantissa M = 0x8ea3, the one mantissa whose
       quotient changes when 11 M loses its low bit in the step unit of the last two
       digits. In both bins that change of Q = 0xe5ba by 1 moves the rounding of one
       coefficient part.

The rounding channels were found by searching random delays, dispersions and seeds with
the reference model. The ``reciprocal`` channel and its ``SIGMA2`` of 0x02b5 were found by
a search over random channels with gain ripple for bins at M = 0x8ea3. That this is the
only such mantissa was found by running the digit recurrence, with and without the low bit
of 11 M, over all 32,768 mantissas. Each property is a bound that ``model/gen_cases.py``
checks when it writes the case, so a model change that loses one fails the generation. The
``reciprocal`` bound counts the words that the planted digit fault changes, and it failed
(0 words) with ``SIGMA2`` set to 0x02b4 in a copy of the generator.

``high_noise`` (``SIGMA2`` 0x19E9) and ``taps_5`` (0x0682) also carry a bound on
``SIGMA2`` bit 5, which is set in one and clear in the other. The model's lanes are run
again with the bit flipped, and at least 900 of the 1,024 words of each set must change.
The generation that wrote the committed files found 999 and 994 in ``high_noise`` and
1,019 in ``taps_5``.

Allowances
----------

The replay run checks the start of a replay to the cycle at the window's edge (requests in
cycles L - 1 and L of a pair) and after each pair with a gapped Y symbol. Elsewhere the
bench accepts a replay that must start at once if its first word comes within 16 cycles of
the request, and a replay that waits for a set's end if its first word comes within 64
cycles of that set's last fresh word.

The interface says that ``rpl_busy`` is high "until the cycle after the replay's last
word", which can mean that it is still high in that cycle or that it falls in it. The bench
accepts both and prints which it saw.

Outputs of the core are required quiet from the third cycle of a core reset, because the
reset passes two synchronizer stages and one register before it acts.

Random start state
------------------

Sign-off runs the bench on the netlists from random starts and from all ones. For the RTL,
``tools/bench.sh random`` runs ``reset_both`` from randomized initial values with three
seeds, and the four-state runs start every register unknown.

Four-state check
----------------

``baroda_cei_xcheck_tb`` (``tb/baroda_cei_xcheck_tb.sv``) runs in the four-state simulator
only. It holds both resets for 32 cycles with every other input unknown, releases them with
the valids, readies and ``scan_en`` low and every data input still unknown, then issues a
register read, a pair with known framing and unknown pilot values, and a replay request.
From the eighth cycle of reset on, ``coef_valid``, ``model_valid``, ``rpl_busy``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and
``s_axi_rvalid`` must never be unknown, and the pair must give 2,048 words (its set and the
replay) and one model.

Not checked
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - A status event in the same cycle as the W1C write that clears its bit
     - The cycle in which the write reaches the core is not visible at the ports.
   * - A window fetch waiting at most one cycle behind a replay
     - Only the data of fetches beside a replay is checked, not their latency.
   * - The power monitors in the design's own bench
     - Sign-off's design check fails a bench that binds into the design, so the monitors
       run as an extra bench (``signoff/*.toml``) and in ``make power-bench``. Sign-off
       counts the extra bench in its coverage and mutant checks but not at a release, and
       its gate simulation runs the bench without the monitors.
   * - The invariant checkers in sign-off's mutant check and gate simulation
     - The mutant check runs the extra bench on the design flattened into one module, which
       keeps no unit to bind into, and the gate simulation runs the design's own bench only
       (see Mutation check).
   * - The fit's clock gate on the gate netlists
     - Sign-off's gate simulation writes every cell as logic in one module, so no clock
       gate instance is left to bind to. The routed netlist's fit gate is also an
       ``ICGx2_ASAP7_75t_L`` cell, not the RTL's ``ICGx1_ASAP7_75t_R``. Only the macro
       checks ran there.
   * - Which raw bank a smoother read enables, and the address it reads
     - Only one read a cycle is counted. A read of the wrong bank or word would change the
       coefficients, which every run compares.
   * - The clock gates of the smoother, the lane and the SRAM wrappers
     - The specification gives a cycle window for the fit's gate only. The wrappers' gates
       are covered by the check that every macro clock edge comes with its chip enable.
   * - ``wstrb`` on the W1C bits of ``STATUS``, and bits outside the defined fields
     - The specification defines ``wstrb`` for RW registers only, and no value for the
       other bits. RW registers are compared on their fields alone.
   * - ``ENABLE`` falling or rising inside a symbol
     - The specification gives no outcome.
   * - The ECO part of review finding R4 (a suppressed set with a pending request)
     - It belongs to the ECO revision's bench, run ``eco_suppress`` (see ECO revision).
   * - Scan shift
     - ``scan_en`` is held low, as in functional mode. Scan has its own check.
   * - The saturation of the derotated parts in the pilot feeder
     - No input reaches it. The specification bounds every part within 16,391 of 0 (Pilot
       feeder).
   * - The wrap of the dropped-pair count at 65,536
     - It takes about 2,620 accepted pairs and 8.7 million cycles. The framing run checks
       the count up to 1,024.
   * - A clear from a ``STATUS`` write in core reset that acts at the start of cycle R + 5
       or earlier, for a release in cycle R (review finding E3)
     - No sticky bit can be set before then. The earliest event, ``ERR_SHORT`` from
       ``pil_first`` beats in cycles R + 2 and R + 3, sets its bit at the start of cycle
       R + 5, and an event wins over a clear in the same cycle.

Mutation check
--------------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and
needs 26 and 14 of them caught. Draw 1 is its own draw, which sign-off uses in every whole
run, and draws 2 and 3 come from ``--seed 2`` and ``--seed 3``. The power monitors run as
an extra bench in both sign-off configurations, so the check counts them too, except at a
release. The invariant checkers of the same bench do not run in this check (see Survivors
that no port shows). The table gives each draw on the bench of commit bb890a1, whose extra
bench had four runs (``workload``, ``framing``, ``reset_core``, ``reset_both`` seed 1), from
``signoff run CONFIG --only mutants [--seed N]``. Caught counts are over all modules and in
control logic.

.. list-table::
   :header-rows: 1

   * - Draw
     - Base revision
     - ECO revision
     - Survivors
   * - 1
     - 30 of 30 (2 proved equivalent), 20 of 20
     - 29 of 30 (2 proved equivalent), 20 of 20
     - ECO: ``u_seq.sigma2[5]``
   * - 2 (``--seed 2``)
     - 28 of 30 (1 proved equivalent, 2 set aside), 19 of 20
     - 28 of 30 (1 proved equivalent, 2 set aside), 19 of 20
     - both: ``cei_ingest`` line 204, ``cei_seq`` line 105 (108 in the ECO revision),
       ``cei_axi`` line 168
   * - 3 (``--seed 3``)
     - 29 of 30 (1 set aside), 20 of 20
     - 29 of 30 (1 set aside), 20 of 20
     - both: ``cei_fit_derotate`` line 28

Set aside are an SRAM wrapper's enable or address changed only in scan mode or inverted at
every access, which sign-off replaces by rule. With all nine runs in the extra bench
(commit 2f62102 with the invariant checkers added), draw 1 of the base revision again
caught 30 of 30 (2 proved equivalent) and 20 of 20, 28 of the 30 by the design's own bench
alone. The other draws and the ECO revision were not run again. A fourth draw
(``--seed 1``) is reported under Fourth draw.

Every survivor of these draws and of the earlier draws on the bench of release 1.0 has
either a case that fails on it, listed below, or a reason why no port value can change,
listed after it.

Mutant cases
~~~~~~~~~~~~

Each case was seen to fail on a copy of the RTL with the mutant's one line changed, running
the bench list (``tools/bench.sh verilator``, or ``tests/power_bench.sh`` for the power
monitors). Each copy passed again without the change. The same line changed in the ECO RTL
fails in the same way.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Case
     - Failure seen on the mutant
   * - ``cei_coef`` line 81, ``fetch_request & fetch_open & ~fetch_busy`` inverted in the
       fetch take (``u_coef.fetch_take``)
     - ``axi``, reads against commits. A read at offset -2 must return the new set.
     - read 6: bin 139 word 0 at offset -2 returned the old set's 0x2eee6df8, expected the
       new set's 0x87f16038. Words 1 and 2 fail at offset -2 too, since the mutant reads
       its pair one cycle early.
   * - ``cei_coef`` line 164, ``~fetch_go`` stuck at 1 in the pending fetch
       (``u_coef.fetch_pending``)
     - ``axi``, reads against commits. A read at offset -3 must return the old set.
     - read 5: bin 802 word 0 at offset -3 returned the new set's 0x8afa1f5a, expected the
       old set's 0x12094ffc. Words 1 and 2 fail at offset -3 too, since the word returned
       comes from the mutant's second read, one cycle late.
   * - ``cei_smoother`` line 197, ``read_bank == 3'(b)`` stuck at 1 in the raw read select
       (``u_smoother.read_select``)
     - Power monitors, raw bank reads, every run
     - ``workload``: "8 raw banks read in cycle 1995, expected 1", the first read of the
       first set
   * - ``cei_smoother`` line 199, ``read_select[b] & ~raw_write`` stuck at 1 in the raw
       chip enable (``u_smoother.raw_ce``), and ``raw_we[7]`` stuck at 1 there
     - Power monitors, raw bank reads, every run
     - ``workload``: "8 raw banks read in cycle 40, expected 0", the first cycle checked
   * - ``cei_fit`` line 143, the value after ``if (restart) begin`` stuck at 1
       (``u_fit.busy``)
     - Power monitors, fit clock gate, every run
     - ``workload``: "fit clock edge at the end of cycle 40, with no set running and the
       core reset released"
   * - ``cei_seq`` line 133 (line 142 in the ECO revision), ``u_seq.drop_count[10]`` stuck
       at 0 in the count's hold path, so the bit clears in the first cycle without a drop
     - ``framing``, the drop stream, with ``COUNTS`` read at 1,023 and 1,024 dropped pairs
     - "1,024 dropped pairs read of 0x0018: 0x0000002e, expected 0x04000000 under mask
       0xffff0000", then "set 2: COUNTS reports 0 dropped pairs, expected 1024"
   * - ``cei_lane_reciprocal`` line 84, bit 0 of 11 M in the second step unit
       (``odd_b[100]``) stuck at 0, from the ``--seed 1`` draw
     - ``reciprocal``, in the ``cases`` run
     - set 32 bin 90: 0x3bf2060f11320daedbc331e3, expected 0x3bf2060f11310daedbc331e3,
       and one more mismatch in bin 876

Survivors that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The survivors below were traced in the RTL. Two are proved equal to the design at their
module's ports (see Mutant proofs), and the others were judged from the RTL, not proved, to
change no port value for any input that the specification allows. No test can be written
for them from the specification.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``cei_ingest`` line 204, ``x_end`` inverted for the record of a dropped X
       (``x_doomed``), draw 2
     - Proved. The record is loaded from the write flag of the last symbol started, in every
       cycle except a first beat and an X's last beat, instead of at the X's last beat. It
       matters only at the first and last beat of a Y after a completed X, and the write
       flag changes only at a first beat. An X takes at least 63 cycles, so at the X's end
       and at the Y's first beat the mutant holds the design's value, and during the Y it
       reloads the same value.
   * - ``cei_axi`` line 168, the write response flag (``response_valid``) left out of the
       register reset, draw 2
     - Proved for register resets of two ``aclk`` cycles or more. While the synchronized
       reset is high ``bvalid`` is masked and the flag loads ``write_now``, which clears at
       the first reset edge, so the flag differs only in the reset's second cycle. Only a
       reset of one ``aclk`` cycle at the synchronizer output shows it, and the
       specification requires 8. The ``reset_axi`` case of a response held over
       ``aresetn`` passes on this mutant.
   * - ``cei_seq`` line 105, ``set_busy & ~commit`` stuck at 0 for the record of the last
       word (``words_seen``), draw 2
     - The commit then needs the feeder's done record and the last fresh word in one cycle.
       The feeder's record is set 19 cycles before the last word, because that bin leaves
       east LANE_DEPTH + 1 = 21 cycles after its issue (the RTL asserts the depth). A core
       reset clears the set, the feeder and the lanes together. The ECO revision (line 108)
       finds the last word from its bin alone, in the same order.
   * - ``cei_seq`` line 75, ``u_seq.sigma2[5]`` inverted at the register's output, ECO
       draw 1 (the base register is the same)
     - The inverted output also feeds the register's hold path, so the stored bit toggles
       in every cycle between set starts. The lane adds ``SIGMA2`` in one cycle of each bin,
       and at one lane the bins issue every other cycle on a schedule fixed from the set
       start, so that cycle always holds the right value. A copy of the RTL with the mutant
       in this form passed every run, and one that inverts only the bit that the lane
       receives failed ``workload`` and ``cases``. The cases do reach the bit: flipping it in
       the model changes most words of every set (see Arithmetic cases).
   * - ``cei_fit_derotate`` line 28, the low clamp's condition stuck at 0, draw 3
     - No input drives a derotated part below -32,768, because the specification bounds
       every part within 16,391 of 0 (Pilot feeder). The high clamp is out of reach too.
   * - ``cei_lane_coefficient`` line 60, bit 3 of the exponent stuck at 1 in the limit of
       bit 31 of the saturation check, ``--seed 1``
     - The limit moves only at det exponents 20 to 23, where bit 31 of Vr Q drops out of
       the check, and there ``|Vr Q|`` stays below 2^30.7. The bound follows from
       ``|V|^2 <= 2^12 (det g + 5 g^2)``, with g the other column's Gram diagonal, below
       2^18 + ``SIGMA2`` because a smoothed part cannot pass 2^14 from 12-bit inputs, and
       from ``Q det <= 2^(16 + e) (1 + 2^-15)``. A random search of extreme pilot matrices
       through the reference model found no product above 2^30 at those exponents.
   * - ``cei_lane`` line 275, bit 94 of ``residual_7`` inverted on its load, ``--seed 1``
     - The register takes the inverted bit two cycles before ``residual_9`` reads it and
       inverts it again in the cycle between, because one lane takes a bin at most every
       other cycle and its clock runs while a bin is in flight (the RTL asserts both).
   * - ``cei_seq`` line 104, ``set_busy`` stuck at 1 in the update of ``feed_seen``,
       ``--seed 1``
     - ``feed_done`` pulses once in each set, after its start and before its commit, and
       ``feed_seen`` clears at the commit, so the flag takes the design's values.
   * - ``cei_fit`` line 156, ``streaming && entry_valid`` stuck at 1 in the stream count,
       ``--seed 1``
     - The smoother's entry index moves only with a valid entry, its 512 entries come on
       consecutive cycles inside the fit's stream, and it wraps to 0 at the last one, so
       the index is 3 only on such an entry.
   * - ``cei_fit`` line 347, ``start`` stuck at 0 in the update of ``conv_measure``,
       ``--seed 1``
     - Corrections finish only inside a set, and a start comes only while the fit is idle
       (the RTL asserts it), so the two never meet.

The arguments for the last five rest on an invariant each.
``tests/bench/baroda_cei_tb_invariants.sv`` binds a checker into every ``cei_seq``,
``cei_fit`` and ``cei_lane`` instance, which asserts them on ``clk`` while the unit's own
``rst`` is low. The lane's checker keeps its own record of the bins in flight, so that it
does not rely on the lane's registers, and repeats the lane's two assertions. The file runs
in every run of ``tests/power_bench.sh`` and of the extra bench in both sign-off
configurations (see Power monitors). After the bench's census each run prints
``invariant checkers bound: 3 (sequencer 1, fit 1, lanes 1), expected 3`` and fails with
``$error`` if a count differs, because Verilator compiles a bind to a missing module
without a warning. With the lane's bind pointed at a missing module, the ``workload`` run
failed with "invariant checkers: 1 sequencer, 1 fit and 0 lanes bound, expected 1, 1 and
1".

Sign-off's mutant check runs the extra bench on the design flattened into one module, where
no unit is left to bind into. A marker bound into ``cei_clock_gate`` tells such a design
apart: a run that finds no ``cei_clock_gate`` instance expects no checker and prints
``expected 0 in a flattened design``. The invariants are therefore checked in sign-off's
coverage check, which runs the RTL as written, but not in its mutant check, where they catch
no mutant.

Each check failed in the ``cases`` run when its condition was inverted in a copy of the
file, in Verilator and in the four-state simulator. The table gives the first failure and
its simulated time in Verilator.

.. list-table::
   :header-rows: 1

   * - Invariant
     - Checker, bound into
     - First failure with the condition inverted
   * - ``feed_done`` or ``feed_seen`` implies ``set_busy``
     - ``feed_in_set``, ``cei_seq``
     - 2,439 ns, the first set's feeder done: "feed_done 1 or feed_seen 0 with set_busy low"
   * - An ``entry_index`` of 3 implies ``streaming`` and ``entry_valid``
     - ``last_entry_in_stream``, ``cei_fit``
     - 189 ns, the first entry with index 3: "entry_index 3 with streaming 1 and
       entry_valid 1"
   * - ``start`` and ``correction_done`` are never high in one cycle
     - ``start_apart_from_correction``, ``cei_fit``
     - With ``correction_done`` inverted, 155 ns, the first start: "fit start in the cycle
       of correction_done"
   * - Vr Q lies in [-2^31, 2^31) in the two cycles in which the output word takes a bin's
       coefficients, where the det exponent is 20 to 23
     - ``product_in_range``, one for each of the four units, ``cei_lane``, reading
       ``u_coefficient.product``
     - 13,481 ns, in set 11 (``no_converge``): "lane 0 unit 0 Vr Q 0x7fffd3b98f1 at
       exponent 23 is outside 32 bits"
   * - One lane takes a bin at most every other cycle
     - ``issue_spacing``, ``cei_lane``
     - 979 ns, the first bin: "lane 0 takes bins in consecutive cycles"
   * - ``active`` is high while the lane takes a bin or a pilot, and for ``LANE_DEPTH``
       cycles after it takes a bin
     - ``enabled_in_use``, ``cei_lane``
     - 972 ns, the first pilot: "lane 0 has a bin or pilot in flight while active is low"

The bench reaches det exponents 20 to 23 only in the ``cases`` run, in 517 bins, where
``|Vr Q|`` is at most 2^28.2 (counted in a copy of the file on the bench of commit
2f62102). The checks show the invariants over the bench's stimulus only, not for every
input.

Fourth draw
~~~~~~~~~~~

A fourth draw (``--seed 1``) on the bench of commit bb890a1 misses the bar over all
modules in both revisions: 25 of 30 caught (1 proved equivalent, 2 set aside; 26 needed)
and 20 of 20 in control logic. On the bench of release 1.0 it caught 24 of 30 and 19 of
20. The ``reciprocal`` case now catches its quotient mutant, and the power monitors its
raw chip enable (``raw_we[7]`` stuck at 1). Its five other survivors are the last five
rows of the table above, none of which a port can show, so this draw stays under its bar
with tests alone. Sign-off judges draw 1, which passes in both revisions.

Mutant proofs
~~~~~~~~~~~~~

``tests/formal/mutant_proofs.py`` proves two survivors equal to the design at the ports of
their module. For each proof it copies the module and a copy with the mutant's change into
``build/formal``, puts both under a miter (``tests/formal/*_miter.sv``) that resets them,
then compares every output in every cycle (the register interface's data outputs under
their valid), and runs SymbiYosys with ABC's PDR engine. Undefined values, such as the
ingest's pilot lookup past a symbol's last beat, are taken as 0 in both copies. Two proofs
are expected to fail, to show that each miter finds a real difference. You run it with
``python3 tests/formal/mutant_proofs.py``. It fails when ``sby`` is missing, a change does
not match the RTL, or a verdict differs from the expected one, including a time-out.

.. list-table::
   :header-rows: 1

   * - Proof
     - Change
     - Inputs
     - Expected
     - Seen
   * - ``ingest_x_doomed``
     - the ``cei_ingest`` line 204 mutant
     - any, after three cycles of reset
     - PASS
     - PASS, 490 s
   * - ``ingest_x_doomed_cleared``
     - the record of a dropped X written with 0 (a real fault)
     - any, after three cycles of reset
     - FAIL
     - FAIL at step 197
   * - ``axi_response_reset``
     - the ``cei_axi`` line 168 mutant
     - any, with every synchronized register reset two ``aclk`` cycles or longer
     - PASS
     - PASS, 3 s
   * - ``axi_response_reset_one_cycle``
     - the ``cei_axi`` line 168 mutant
     - any, with register resets of one cycle allowed
     - FAIL
     - FAIL at step 16

The times are those of one run of the script on the RTL of release 1.0, with a mutant
check running beside it. Apart from the reset rules, every input of the module is left
free, which covers more than the block's ports can drive.

Earlier draws
~~~~~~~~~~~~~

On the bench of release 1.0 (commit 28b511c) draw 1 caught 28 of 30 and 19 of 20, draw 2
28 of 30 and 18 of 20, draw 3 28 of 30 and 19 of 20, and the ``--seed 1`` draw 24 of 30 and
19 of 20, below the bar. Its coverage check found 100% of the 1,203 lines and of the 451
branches reached.

Bad inputs
----------

Each check was seen to fail on a bad input. Missing, short or malformed case files stop the
run with ``BENCH FAIL``. A behavioural model of the ports, kept outside the repository and
used while the RTL was not yet complete, was given one fault at a time: a flipped
coefficient bit, a missing word, a late or wrong model, a first word after 1,300 cycles, a
replay outside the window, ``rpl_busy`` that does not rise, requests taken while busy, a
window read that ignores the held copy, OKAY from a core-backed read in core reset, outputs
active in reset, ``ACTIVE_VALID`` kept over a core reset, both spacing rules off by one,
``ERR_LONG`` set by every stray beat, a W1C write that clears nothing, ignored byte strobes,
registers kept over a register reset, ``arready`` high in register reset, a wrong
``CONV_EXCEEDED`` and an uncounted dropped pair. Every fault failed the run that covers it.
A copy of the cases whose workload pairs 0 and 1 have the same ``coef.hex`` stops
``fetch_commit`` with "read 0: no bin tells set 0 from set 1 in word 0". The check that
each read's offset is the one planned has not been seen to fail, because no input moves the
set's latency.

The checks below were seen to fail on a copy of the RTL with one planted fault at a time:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Result
   * - held copy kept over a core reset
     - ``reset_core``
     - word 1 returns the old set
   * - held copy kept over a register reset
     - ``reset_axi``
     - word 1 returns the old set
   * - fetch ignores the replay's read of its pair
     - ``axi``
     - 12 reads beside the replay return a wrong word
   * - C11 lowered by 1
     - ``cases``
     - wrong model in ``rounding`` set 0
   * - C20 lowered by 1
     - ``cases``
     - wrong model in ``rounding`` set 3
   * - C00 lowered by 16
     - ``cases``
     - wrong model in ``rounding`` set 5
   * - ``ENABLE`` written by a write to any register
     - ``axi``
     - ``CTRL`` reads 0
   * - ``CONV_THRESH`` written by a write to any register
     - ``axi``
     - ``CONV_THRESH`` reads the last value written to ``CTRL``
   * - write channel not reset by ``aresetn``
     - ``reset_axi``
     - the write after the half-taken one never gets ``awready``
   * - ``awready`` held low while the core is in reset
     - ``reset_core``
     - "STATUS write 2 cycles into a core reset took 54 clk cycles, 8 outside the reset",
       then that it ended after the release and that ``ERR_SHORT`` was cleared
   * - SLVERR for a ``STATUS`` write while the core is in reset
     - ``reset_core``
     - "STATUS write 2 cycles into a core reset: bresp 10, expected OKAY"
   * - write response flag kept over a register reset
     - ``reset_axi``
     - "bvalid 1 in aclk cycle 1 after the register reset, for a lost write"
   * - a raw bank wrapper's clock gate enabled in every cycle
     - ``workload`` with the power monitors
     - "8 SRAM macro clock edges without chip enable at the end of cycle 40"
   * - the fit's clock gate enabled by the set start and the reset only
     - ``workload`` with the power monitors
     - "no fit clock edge at the end of cycle 1995, in a set or the core reset"
   * - every raw bank written on each ingest write
     - ``workload`` with the power monitors
     - "raw bank write in cycle 267: 8 banks written and 0 read, expected 4 and 0"

The power monitors' own count was seen to fail on a copy of the bench: with one macro type
left unbound, a ``+power`` run fails with "24 SRAM macros watched, 8 of them raw banks,
expected 26 and 8", and with the fit gate's path misspelled with "0 fit clock gates among
29 clock gate cells, expected 1".

Held pipeline registers
-----------------------

The fit and the lane load their datapath pipeline registers only when the stage takes a
valid item (the specification, Pipeline registers held between items). Because nothing
may differ at the ports, you check the change against the last release's RTL, and the
load conditions against the registers' values:

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
   * - ``sh tests/port_identity.sh REFERENCE RUN...``
     - Builds the bench with a port dump for a reference tree (an export of the release
       commit) and for this one, runs the given bench runs in both and compares the value
       changes of the block's scope (ports and top-level nets). All nine runs were equal
       against release 1.3 (runs/pipelines.rst). A dump with one ``model_data`` bit
       inverted fails it, which the script shows on every call.
   * - ``make enable-activity``
     - Each new group has a monitor (183 in all), which fails when the group's value
       changes across an edge at which its load condition was low.
   * - ``tests/unit/fit/run.sh``
     - Fills every fit register that holds no item with random values and checks that
       each held group keeps its value while its load condition is low. Each of the ten
       load conditions forced high fails on its own group.
   * - ``tests/unit/lane/enable_mutants.sh``
     - Forces each of the lane's four load conditions high and low. The low ones fail the
       bench, three high ones fail the monitors, and the adjugate y gains' forced high
       survives, listed in ``enable_mutants_survivors.txt`` with its reason. The script
       fails on an unlisted survivor and on a listed mutant that is caught.
   * - ``make xcheck``
     - No control output is unknown after reset, although the held registers have no
       reset.

A mutant that forces a new load condition high changes no port, so in sign-off's draw it
is replaced only when its proof decides. One survivor of sign-off's draw on the fit change,
the reset of ``u_normalize``'s valid bits stuck at 0, passes the full bench on release
1.3's RTL as well: a reset of two or more cycles clears those bits through
``partial_valid``, and the core reset lasts at least 16 cycles.

ECO revision
------------

The convergence ECO revision is checked by the same testbench with ``eco/tb.patch``
applied, on the RTL with ``eco/rtl.patch`` applied. ``eco/design.patch`` adds the three runs
below to the bench list, which then holds 12 runs. The build applies the patches to a copy
under ``build/``, so the base revision's bench and RTL stay as they are. To run the ECO bench
yourself, copy the tree into a scratch folder, apply the three patches there with
``patch -p1`` (RTL, bench, design file) and run ``tools/bench.sh`` from that folder.

The patched bench keeps the nine base runs and their stimulus. It reads six more cases from
``tests/cases/eco``, which ``model/gen_eco_cases.py`` writes with the reference model's ECO
switch (``run_set(..., eco=True)`` and ``Sequence(eco=True)`` in ``model/cei_model.py``).
Each holds one pair whose measure m lies on a chosen side of its ``CONV_THRESH``, and one
more file, ``east.hex``, gives the model's outcome. Their README (ECO revision cases) lists
m and the threshold of each, and ``python3 model/gen_eco_cases.py --check`` compares the
files with a fresh generation. The base cases carry no outcome file, so the bench suppresses
those of their sets whose ``CONV_EXCEEDED`` digit in ``status.hex`` is 1, which is the same
comparison. Among the base cases this holds for ``no_converge`` sets 0 and 1 only, so the
``cases`` run also checks two suppressed sets, and ``no_converge`` set 2 (m = 0 at
``CONV_THRESH`` 0) checks that a measure equal to the threshold commits.

Checks added to every run
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - A suppressed set gives no ``model_valid`` and no fresh word. Its end is taken as its
       last beat plus the latency of the last committed set. Only a committed set's last
       word changes the set that replays are compared with.
     - Convergence ECO revision
   * - After a suppressed set, ``COUNTS``, ``CONV_EXCEEDED``, ``LAST_CORRECTION`` and the
       model readback are those of the set, ``ACTIVE_VALID`` and ``ACTIVE_SET`` keep their
       values (both 0 when no set has been committed since the core reset), and
       ``CONV_SUPPRESSED`` is set.
     - Convergence ECO revision, registers
   * - After a committed set, ``CONV_SUPPRESSED`` equals the bench's own copy of the bit,
       which a suppression sets and the core reset or a W1C write of bit 13 clears.
     - Registers
   * - Every ECO case has ``east.hex`` with one line of 0 or 1 for each pair.
     - Case files

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Covers
   * - ``eco_suppress``
     - A committed set, then ``eco/unconverged`` suppressed with a request in the cycle of
       its pair's last beat (held over the set), ``CONV_THRESH`` written to
       0xFFFFFFFF in mid-set, and ``STATUS`` and a window read in mid-set. The request
       must replay the kept set and the window must return it. Then ``eco/high_above``
       suppressed with a request in mid-set, and a committed set with a request in
       mid-set. The three replays must start at the same offset from their pair's last
       beat, because the window opens at a suppressed set's end as after a commit.
       ``ACTIVE_SET`` must toggle over that commit and ``CONV_SUPPRESSED`` must stay set.
       Last, after a plain clear, ``eco/equal`` (m at ``CONV_THRESH``, 0 written in
       mid-set) commits, ``eco/above`` (m one above it, 0xFFFFFFFF written in mid-set) is
       suppressed and a replay and window reads return ``eco/equal``, then
       ``eco/high_equal`` and ``eco/top_bit`` commit.
     - Suppressed set between committed ones, a request held over a suppressed set, m at
       and one above ``CONV_THRESH``, the set's own copy of ``CONV_THRESH``, review
       finding R4
   * - ``eco_reset``
     - A committed and a suppressed set, then ``rst_n`` alone for 16 cycles in mid-set of
       a suppressed set. In the first cycle after the release a pair starts, a request is
       made and ``STATUS`` is read (0, so ``CONV_SUPPRESSED`` is cleared). That first set
       is suppressed: the request waits with ``rpl_busy`` high past the set's end, a second
       request is ignored, window reads answer SLVERR, and ``ACTIVE_VALID`` and
       ``ACTIVE_SET`` stay 0 while ``CONV_SUPPRESSED`` rises. A committed set then releases
       the request. Next, ``aresetn`` alone for 8 ``aclk`` cycles twice in one suppressed
       set, once before its fit ends and once over its end, each followed by a read in
       the first ``aclk`` cycle: the set keeps its own ``CONV_THRESH`` against the reset
       value and is still suppressed, the ``CONV_SUPPRESSED`` that it sets during the
       register reset is kept, and a request held over both resets replays the kept set.
       Last, both resets in mid-set of a suppressed set, with a pair and a request in the
       first core cycle and a ``STATUS`` read in the first ``aclk`` cycle after them.
     - Suppressed first set after a core reset, each reset alone and both together in a
       suppressed set, review finding S3 in the ECO revision
   * - ``eco_clear``
     - Plain clears of ``CONV_SUPPRESSED``: a W1C write of every bit without byte strobe 1
       (nothing clears), one of every bit but 13, one of bit 13 alone beside
       ``ERR_ORPHAN_Y``, and one of bit 13 while it is clear. Then ``STATUS`` reads sent
       at each cycle from 24 cycles before to 15 cycles after the end of a set, one read a
       set, over 40 committed and then 40 suppressed sets: the first offset at which a read
       sees the suppression must be the one at which it sees the commit. Last, a W1C write
       of bit 13 sent at each cycle from 32 cycles before to 15 cycles after the end of
       48 suppressed sets, with the bit set beforehand: the bit must stay set after every
       write up to some offset and be clear after every later one.
     - W1C of ``CONV_SUPPRESSED`` against a suppression, the cycle of the suppression

The three runs take 2.9 s of the 5.7 s that all 12 runs take in Verilator
(``tools/bench.sh verilator`` on the patched copy of commit 0662359). Sign-off's bench
check on the same copy reported 4.3 s of simulation for the 12 runs. With the reads against
commits in ``axi``, the 12 runs took 10.0 s on the patched copy of commit 76751e0, where
``eco/tb.patch`` applies unchanged, and every read saw the new set from offset -2 on.

Results
~~~~~~~

On the ECO RTL all 12 runs pass, in Verilator and in the four-state simulator. Sign-off's
bench, coverage and mutant checks on the patched copy pass. The mutant check's draws are in
the table under Mutation check. One mutant of the earlier draws lay in the ECO's own logic
(the commit gated by the measure), and the ``axi`` run caught it.

Each new check was seen to fail on the base RTL, with the patched bench and no RTL patch.
The base runs still pass there, and the unpatched bench passes every base run on the base
RTL.

.. list-table::
   :header-rows: 1

   * - Part
     - Run
     - First failures on the base RTL
   * - Base cases with m above ``CONV_THRESH``
     - ``cases``
     - set 10 is suppressed, but model_valid rose for it; set 10 is suppressed, but its
       fresh words leave east; set 10: ACTIVE_SET 1 after the suppressed set, expected 0
       kept; set 12: CONV_SUPPRESSED 0 after the commit, expected 1
   * - Suppressed set between committed ones, request held over it
     - ``eco_suppress``
     - set 36 is suppressed, but model_valid rose for it; set 36: CONV_SUPPRESSED low
       after the suppressed set; window after a suppressed set: window bin 0 word 0:
       0x3b0182f7, expected 0xc6ebadce (set 0)
   * - m at and one above ``CONV_THRESH``
     - ``eco_suppress``
     - set 33 (``eco/above``) is suppressed, but model_valid rose for it
   * - Suppressed first set after a core reset
     - ``eco_reset``
     - replay before the first commit; set 33: ACTIVE_VALID 1 after the suppressed set,
       expected 0 kept; window after a suppressed first set read of 0xa948: rresp 00 data
       0xdd117122, expected SLVERR and 0
   * - ``aresetn`` and both resets in a suppressed set
     - ``eco_reset``
     - set 33 is suppressed, but model_valid rose for it; set 36 is suppressed, but
       model_valid rose for it
   * - Plain clears
     - ``eco_clear``
     - W1C of every bit without byte strobe 1 read of 0x0010: 0x00000209, expected
       0x0000220b under mask 0xfffffffb
   * - Reads and W1C writes near the suppression
     - ``eco_clear``
     - STATUS reads against a suppression: no step between offsets 3197 and 3236; W1C
       writes against a suppression: no step between offsets 3189 and 3236

The committed cases (``eco/equal``, ``eco/high_equal``, ``eco/top_bit``) commit in both
revisions, so they pass on the base RTL. With their ``east.hex`` set to 0 in a copy of the
cases (``+cases=DIR``), which is what a design that suppresses at m = ``CONV_THRESH`` or
compares signed would show, the run fails with "set 32 is suppressed, but model_valid
rose for it" and the same for sets 34 and 37. A missing ``east.hex`` and a line of 2 in it
each stop the run with ``BENCH FAIL``.

On the ECO RTL, reads see the commit and the suppression from the same offset, 3,220
cycles after the last beat. W1C writes sent up to 3,218 cycles after the last beat leave
the bit set and those from 3,219 on clear it. All replays held over a set, suppressed or
committed, started 3,227 cycles after its last beat.

The metal-only layout
~~~~~~~~~~~~~~~~~~~~~

The ECO layout is wired from the base's spare cells, so its checks are those of a netlist
that no synthesis wrote:

- Equivalence to the patched RTL, twice: sign-off's ``equiv`` and ``rtl`` checks, which
  pair the two spare flops that hold ``u_seq.errors[5]`` and ``u_axi.clear_mask[5]`` with
  those registers by behaviour, and the project's ``make eco-equiv``, whose copy of the
  netlist gives the two spares the synthesized names from the stage's role list. Without
  the names its search found no partner for them and ended without an answer (exit 2),
  which fails. A first patch that tied the ``coef_valid`` input of the bin-count AND
  failed sign-off's equivalence on ``u_east.rpl_busy``, because that AND also serves the
  end of a replay.
- Sign-off's ``frozen`` check with ``base_layers``, the clock tree and the supply layers
  kept and no exception, in CI too (``make eco-frozen-check``).
- The scan shift test through the 16 chains of the ECO netlist, whose chains are the
  base's with the spare flops in them, and the four-state check of the patched RTL with
  ``eco/xcheck.patch`` applied to its bench (``make eco-xcheck``).
- The floorplan check on each base holds the spare count, the cluster sizes, the reach
  from every row, the ties and the spare flops' clocks. It failed, as it must, on a copy
  of the placed DEF with one spare NAND2 input taken off its tie (``make
  check-floorplan-fails``, ``floating_spare``).

Not checked in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - That the suppression wins over a W1C write in the same cycle
     - The ports do not show in which cycle a write reaches the status bit. The sweep
       makes sure that one write lands in the suppression's cycle, and checks that the
       outcomes form one step, but a design in which the clear wins in that cycle gives
       the same step one cycle earlier.
   * - ``model_data`` of a suppressed set
     - It is defined only while ``model_valid`` is high.
   * - A spare flop whose D is not on its tie
     - The spare flops take part in the scan shift test only, and no run loads a
       functional value into an unused one.
   * - Mutant ``u_seq.sigma2[5]`` inverted (``cei_seq``)
     - No port shows it at one lane. The inverted bit toggles in every cycle between set
       starts, and the lane reads it only in every second cycle after the set start, where
       it is right (see Mutation check).
