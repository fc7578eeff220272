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
       one inside a set, one two cycles before a Y symbol's first beat (must start at
       once), one a cycle after it (must wait for the set's end), one in the beat's own
       cycle and one a cycle before it (either outcome, reported), and one held high over
       the fall of ``rpl_busy`` (taken once).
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
       word read is compared with the active set.
     - Register interface, coefficient window
   * - ``framing``
     - Beats without ``pil_first`` after reset and after ``ENABLE`` rises, a pair while
       ``ENABLE`` is low, a short X and a short Y (the abandoned pair opens the replay
       window at once), stray beats after a symbol (``ERR_LONG`` once a symbol), an orphan
       Y, a repeated X, beats with gaps, an X 599 cycles after a pair (dropped while the set
       in progress completes unchanged, and a held request replays at the drop), a pair
       right after a dropped one, a pair at exactly 600 and 3,328 cycles, and a Y ending
       3,327 cycles after a pair (dropped, the active set stays). Each error is checked
       with its own status bit and cleared with W1C.
     - Framing table, review finding R2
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
       right word, or with SLVERR and 0, and never hangs.
     - R3, R5, resets
   * - ``reset_axi``
     - ``aresetn`` alone for 8 ``aclk`` cycles with a read in flight while a set with
       non-reset settings is in progress: the set completes with its own settings, the
       core status is kept, the registers return to their reset values, and a read in the
       first ``aclk`` cycle after release answers. A second ``aresetn`` covers the start of
       a set, which must take the reset values. Word 0 of one bin is read before the second
       reset, and word 1 of that bin after the set commits must come from the new set.
       Last, ``aresetn`` falls between the address and the data of a write, in either
       order: the half-taken write is lost, and the next write completes normally.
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
       ``extreme``) with its own settings, 26 sets in all, so that every ``NOISE_SEL``
       value is used. Random settings are written while each set is in progress
       and the next case's settings before the next pair, so every set must use the
       settings latched at its start.
     - Arithmetic corners, ``CONV_EXCEEDED``, settings latched at set start

The bench list in ``design.json`` runs ``reset_both`` with seeds 1 and 2 and every other
run once.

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

``tests/power_bench.sh`` builds the bench with that file and runs every entry of the bench
list with ``+power``. With ``+power`` a run fails unless it finds monitors on all 26
macros, 8 of them raw banks, and on exactly one fit clock gate. Without it, a run that
finds no monitor says in its log that these checks are not made and is judged on its other
checks. This is how sign-off runs the bench, because its design check rejects a bench that
binds into the design (see Not checked).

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
with ``LANES`` set to 2.

The macro checks also ran on the routed base netlist (the frozen layout of run route-7), as
sign-off's gate simulation flattens it, with the monitors bound and random initial values:
the ``workload``, ``reset_core`` and ``reset_both`` (seed 1) runs passed. That netlist keeps
no clock gate cell as an instance, so with ``+power`` those runs fail at once with "0 fit
clock gates among 0 clock gate cells, expected 1".

Arithmetic cases
----------------

The channel cases give nearly the same Gram determinant in every bin and small fit sums, so
three cases are there for the arithmetic that they leave idle:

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

The rounding channels were found by searching random delays, dispersions and seeds with
the reference model. Each property is a bound that ``model/gen_cases.py`` checks when it
writes the case, so a model change that loses one fails the generation.

Allowances
----------

The specification fixes when a replay starts relative to the window but not the pipeline
from the start to the first word on the port. The bench therefore accepts a replay that
must start at once if its first word comes within 16 cycles of the request, and a replay
that waits for a set's end if its first word comes within 64 cycles of that set's last
fresh word. A request in the cycle of a Y symbol's first beat, or one cycle before it, may
be served either before the set or after it, because the specification does not say in
which cycle the window closes relative to the request's own register. The bench reports
which outcome it saw.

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
   * - The cycle in which a window fetch reads its bank pair
     - The specification fixes the set that a fetch reads, the one active in its access
       cycle, but not that cycle. A fetch that reads a cycle early, or reads again until
       the request falls, returns the same words. It differs only when a commit falls in
       that cycle, which the bench cannot place from the ports.
   * - The power monitors in sign-off
     - Sign-off's design check fails a bench that binds into the design, so its bench,
       coverage, mutant and gate simulation checks run the bench without the monitors.
       ``tests/power_bench.sh`` runs them, and nothing in ``make ci`` calls it.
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
   * - A ``STATUS`` write while the core is in reset (review finding E3)
     - No run makes one; the outcome (OKAY, nothing cleared) rests on the register
       interface's write path, which never waits on the core.

Mutation check
--------------

The sign-off mutant check, run with ``signoff run signoff/baroda_cei.toml --only
mutants,coverage`` on the bench of commit ac042f2 and the RTL of commit 91d161d, caught 28
of the 30 mutants drawn over all modules (26 needed) and 19 of the 20 drawn in control logic
(14 needed). Its coverage check found 100% of the 1,203 lines and of the 451 branches
reached. The three survivors below were judged from the RTL, not proved, to change no port
value that the specification fixes, so no test can be written for them from the
specification:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
   * - ``cei_coef`` line 81, ``fetch_request & fetch_open & ~fetch_busy`` inverted in the
       fetch take
     - A window fetch reads its bank pair one cycle earlier, reads it again until the
       acknowledge, and the read answers one ``aclk`` cycle earlier. The words differ only
       when a commit lands in the cycle between the mutant's read and the design's.
   * - ``cei_coef`` line 164, ``~fetch_go`` stuck at 1 in the pending fetch
     - The fetch reads its pair again in every cycle until the request falls, and the
       register interface takes the word of the second read. The words differ only when a
       commit lands between the two reads.
   * - ``cei_smoother`` line 197, the bank compare stuck at 1 in the raw read select
     - Every raw bank is read in each smoother read cycle. Only the selected bank's word is
       used, and ingest writes never meet smoother reads (the RTL asserts it), so only the
       raw banks' read power changes.

A second draw (``--seed 2``), on the bench of commit 5d6ae4c, caught 28 of 30 and 18 of
20. One of its mutants, a write that also writes ``CONV_THRESH``, had shown a gap in the
bench and is now caught by the ``axi`` run. Its four survivors were judged from the RTL, not
proved, to change no port value:

- The ingest's record of a dropped X is updated in every cycle except the X's last one,
  instead of in that cycle only. It holds the same value by the time a Y can use it.
- The sequencer's record of the last word is never set. The feeder is always done before
  the last word, so the commit comes in the same cycle as in the design.
- The fit's busy flag is set by a reset. It only enables the fit's clock gate.
- The write response flag is left out of the register reset. ``bvalid`` is masked while
  the reset is asserted, and the flag clears in that time.

Mutant cases
~~~~~~~~~~~~

Three survivors of these draws and of the ECO revision's (the raw read select, the raw
chip enable and the fit's busy flag) change only power, which the specification now fixes
(section Clock gating), and the power monitors catch them. Each was seen to fail every run of
``tests/power_bench.sh`` on a copy of commit 3767b3b with the one RTL line changed, and to
pass without the change.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Case
     - Failure seen on the mutant
   * - ``cei_smoother`` line 197, ``read_bank == 3'(b)`` stuck at 1 in the raw read select
       (``u_smoother.read_select``)
     - Power monitors, raw bank reads, every run
     - ``workload``: "8 raw banks read in cycle 1995, expected 1", the first read of the
       first set (cycle 3 after its last beat)
   * - ``cei_smoother`` line 199, ``read_select[b] & ~raw_write`` stuck at 1 in the raw
       chip enable (``u_smoother.raw_ce``)
     - Power monitors, raw bank reads, every run
     - ``workload``: "8 raw banks read in cycle 40, expected 0", the first cycle checked
   * - ``cei_fit`` line 143, the value after ``if (restart) begin`` stuck at 1
       (``u_fit.busy``)
     - Power monitors, fit clock gate, every run
     - ``workload``: "fit clock edge at the end of cycle 40, with no set running and the
       core reset released"

Sign-off's mutant check was run on a copy of commit 3767b3b whose configuration adds the
power bench as an extra bench (``workload``, ``framing``, ``reset_core`` and ``reset_both``
seed 1, each with ``+power``). That copy passed sign-off's design check. Draw 1 caught 29 of
30 and 19 of 20, draw 2 (``--seed 2``) 28 of 30 and 19 of 20, and draw 3 (``--seed 3``) 28
of 30 and 20 of 20. The power bench's ``workload`` run caught the line 197 mutant in draw
1, the line 143 mutant in draw 2 and the line 199 mutant in draw 3. In draw 1 it also
caught a clock gate's test enable stuck at 1 in a coefficient bank wrapper, because the
macro's clock then runs without its chip enable. Without the monitors that mutant is set
aside as a change of scan mode only. Sign-off
counts an extra bench in its mutant check but not at a release: the design's own bench
alone caught 27 and 19, 28 and 18, and 28 and 19 of those draws.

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
     - A committed set, then ``eco/unconverged`` suppressed with a request one cycle after
       its Y symbol's first beat (held over the set), ``CONV_THRESH`` written to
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
check on the same copy reported 4.3 s of simulation for the 12 runs.

Results
~~~~~~~

On the ECO RTL all 12 runs pass, in Verilator and in the four-state simulator. Sign-off's
bench, coverage and mutant checks on the patched copy (``--only bench,coverage,mutants``)
passed: 100% of the 1,203 lines and 451 branches were reached, and the mutant check caught
27 of 30 drawn over all modules (2 more proved equivalent, 1 set aside) and 19 of 20 in
control logic. Three of the four survivors are the base revision's (see Mutation check).
The fourth, ``u_seq.sigma2[5]`` inverted in ``cei_seq``, is listed below as not checked.
Draws with ``--seed 2`` and ``--seed 3`` caught 28 of 30 each, and 18 and 19 of 20 in
control logic. Their survivors are the kinds judged under Mutation check (the ingest's
dropped-X record, the sequencer's last-word record, the fit's busy flag, the write response
flag's reset, the smoother's raw bank enables), a bit of the dropped-pair counter that only
1,024 drops reach, and the low clamp of the derotation, which no case drives. One of the 90
mutants lay in the ECO's own logic (the commit gated by the measure), and the ``axi`` run
caught it.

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
   * - The four-state check of the ECO RTL
     - ``tb/baroda_cei_xcheck_tb.sv`` has no ECO patch. Its pair has unknown pilot values,
       so m and the suppression are unknown, and on the ECO RTL it fails with unknown
       ``model_valid`` and ``coef_valid`` from cycle 1,526.
   * - Mutant ``u_seq.sigma2[5]`` inverted (``cei_seq``)
     - It survived every run, although the ``cases`` run uses ``SIGMA2`` values with bit 5
       set and clear and compares every coefficient, so no port shows it. It was not traced
       in the RTL and stays open for the RTL's owner.
