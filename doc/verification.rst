Baroda-CEI verification
=======================

The top-level testbench ``baroda_cei_tb`` (``tb/baroda_cei_tb.sv``) drives Baroda-CEI at its
ports only and checks every output against the Baroda-CEI specification and the reference
model. It instantiates the block once as ``dut``, with ``LANES`` taken from ``cei_pkg``, and
reads the expected words from the cases in ``tests/cases``, which ``model/gen_cases.py``
writes from the reference model. It overrides no parameter, reaches into no instance and
writes no file.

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
   * - Which raw banks the smoother clocks on a read
     - Only power shows it. The data of banks other than the one selected is never used,
       and the pair spacing keeps ingest writes away from smoother reads.
   * - ``wstrb`` on the W1C bits of ``STATUS``, and bits outside the defined fields
     - The specification defines ``wstrb`` for RW registers only, and no value for the
       other bits. RW registers are compared on their fields alone.
   * - ``ENABLE`` falling or rising inside a symbol
     - The specification gives no outcome.
   * - The ECO part of review finding R4 (a suppressed set with a pending request)
     - It belongs to the ECO revision's own bench.
   * - Scan shift
     - ``scan_en`` is held low, as in functional mode. Scan has its own check.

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

