Baroda-CEI interface
====================

This is what you see at the block's ports and registers. The function behind them, and
every number format, is in the Baroda-CEI specification.

The block comes in a 1.4 GHz grade and a 1.5 GHz grade (specification, section 1.5 GHz
grade). Everything below holds for both, and every latency and spacing is counted in
cycles of ``clk`` or ``aclk``, so it is the same count at either period. Only the clock
periods differ, and with them the time that a count of cycles takes.

Ports
-----

All signals are sampled and driven on the rising edge of their clock. Every port except
the clocks and resets is synchronous to ``clk``, except ``s_axi_*``, which are synchronous
to ``aclk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 1.4 GHz
   * - ``aclk``
     - in
     - 1
     - north
     - register clock, 700 MHz, ``clk`` divided by two, edges aligned
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, active low, asynchronous, at least 16 ``clk`` cycles
   * - ``aresetn``
     - in
     - 1
     - north
     - register interface reset, active low, asynchronous, at least 8 ``aclk`` cycles
   * - ``pil_valid``
     - in
     - 1
     - west
     - a pilot beat is present
   * - ``pil_first``
     - in
     - 1
     - west
     - the beat is beat 0 of a symbol
   * - ``pil_ypol``
     - in
     - 1
     - west
     - on beat 0, the symbol was sent on the Y polarization
   * - ``pil_data``
     - in
     - 96
     - west
     - two pilot tones, each {y_im, y_re, x_im, x_re}, 12 bits each; tone 0 in bits 47:0
   * - ``coef_valid``
     - out
     - 1
     - east
     - a coefficient word is present
   * - ``coef_replay``
     - out
     - 1
     - east
     - the word belongs to a replay of the active set, not to a fresh set
   * - ``coef_bin``
     - out
     - 10
     - east
     - the word's bin
   * - ``coef_data``
     - out
     - 96
     - east
     - {w_yy, w_yx, w_xy, w_xx}, each {im, re} of 12 bits
   * - ``model_valid``
     - out
     - 1
     - east
     - a new phase model is present, one cycle per set
   * - ``model_data``
     - out
     - 72
     - east
     - {c2, c1, c0}, 24 bits each
   * - ``rpl_req``
     - in
     - 1
     - east
     - replay request, taken in a cycle with ``rpl_busy`` low
   * - ``rpl_busy``
     - out
     - 1
     - east
     - a request is held or a replay runs
   * - ``s_axi_*``
     - 
     - 
     - north
     - AXI4-Lite slave, 16-bit address, 32-bit data, with ``wstrb``; no ``prot``
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable; low in functional mode
   * - ``scan_in``
     - in
     - 16
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - north
     - scan chain outputs (tied low before chain insertion)

``coef_bin``, ``coef_data``, ``coef_replay`` and ``model_data`` are defined only while
their valid is high. ``coef_valid``, ``model_valid`` and ``rpl_busy`` are low while the
core is in reset.

Pilot stream
~~~~~~~~~~~~

The stream has no ready: every beat is taken or dropped as the specification's framing
rules say. Beats of a symbol may have gaps. Pairs must come at least 3,328 cycles apart,
counted from last beat to last beat, and the first beat of a pair at least 600 cycles
after the last beat of the pair before. A pair that breaks either rule is dropped whole
and sets ``ERR_OVERRUN``.

Coefficient stream
~~~~~~~~~~~~~~~~~~

Fresh words of a set come in bin order 0 to 1,023 with ``coef_replay`` low, one a cycle
at two lanes and one every other cycle at one lane. The first comes at most 1,250 cycles
after the pair's last beat and the last at most 1,250 + 2,048 / LANES cycles after it.
``model_valid`` comes before the set's first fresh word. A replay sends 1,024 words in bin
order on consecutive cycles with ``coef_replay`` high. Fresh and replay words never share
a cycle.

In the ECO revision a set whose measure m exceeds ``CONV_THRESH`` is suppressed: neither
its model nor any of its fresh words is sent (``model_valid`` and ``coef_valid`` stay low
for it), the active set is kept, and ``STATUS.CONV_SUPPRESSED`` is set. The
specification's section on the convergence ECO revision gives the full behaviour.

Replay requests
~~~~~~~~~~~~~~~

``rpl_req`` is sampled every cycle. With ``rpl_busy`` low a high ``rpl_req`` is taken, and
``rpl_busy`` is high from the next cycle and low again in the cycle after the replay's
last word. While ``rpl_busy`` is high, ``rpl_req`` is ignored. A taken request waits until
the replay window is open and ``ACTIVE_VALID`` is set. The window is closed from cycle
L + 1 of an accepted pair whose last beat is in cycle L to cycle M + 1, the commit of that
pair's set, where M is the cycle of the set's last fresh word, and open at all other
times. A request taken in cycle L - 1 starts a replay of the active set in cycle L, and a
request taken in cycle L waits and starts a replay of the new set in cycle M + 2. At one
lane M is L + 3,221, so once ``ACTIVE_VALID`` is set a replay starts at most 3,223 cycles
after its request is taken, however the pilot beats are spaced (see the specification's
replay section). The first replay word is on the east port four cycles after the replay
starts: in cycle R + 5 for ``rpl_req`` high in cycle R when the window is open and
``ACTIVE_VALID`` is set in cycle R + 1, and in cycle W + 4 for a held request and a window
that opens in cycle W.

Register interface
~~~~~~~~~~~~~~~~~~

The slave takes one write and one read at a time. A write completes when both its address
and its data have been taken, in either order; ``wstrb`` selects bytes of RW registers. A
read of a core-backed register (marked C below) or of the coefficient window while the core
is in reset completes at once with SLVERR and data 0. A core-backed read in flight when the
core reset asserts ends with SLVERR. An address outside the map gives SLVERR for reads and
writes. A write to a read-only register is ignored with OKAY. Writes to the coefficient
window give SLVERR. Writes never wait on the core: a write of ``STATUS`` while the core is
in reset completes with OKAY in as many ``aclk`` cycles as a write outside the reset, and
clears nothing, since the core reset has cleared the sticky bits already. Its clear acts
inside the reset, so a bit that an event sets after the release stays set.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 ``ENABLE``: accept pilot symbols
   * - 0x0004
     - ``NOISE_SEL``
     - RW
     - 0x00000003
     - bits 2:0: smoother tap set
   * - 0x0008
     - ``SIGMA2``
     - RW
     - 0x00000100
     - bits 15:0: regularization added to the Gram diagonal
   * - 0x000C
     - ``CONV_THRESH``
     - RW
     - 0x00001000
     - bits 31:0: convergence threshold, 2^-8 AU
   * - 0x0010
     - ``STATUS``
     - RO, W1C (C)
     - 0x00000000
     - see below
   * - 0x0014
     - ``AXI_STATUS``
     - RO
     - 0x00000000
     - bit 0 ``CORE_RESET``: the core is in reset
   * - 0x0018
     - ``COUNTS``
     - RO (C)
     - 0x00000000
     - bits 15:0 completed sets, bits 31:16 dropped pairs (both wrap)
   * - 0x0020
     - ``MODEL_C0``
     - RO (C)
     - 0x00000000
     - c0 of the last completed set, sign-extended
   * - 0x0024
     - ``MODEL_C1``
     - RO (C)
     - 0x00000000
     - c1, sign-extended
   * - 0x0028
     - ``MODEL_C2``
     - RO (C)
     - 0x00000000
     - c2, sign-extended
   * - 0x002C
     - ``LAST_CORRECTION``
     - RO (C)
     - 0x00000000
     - convergence measure m of the last completed set
   * - 0x8000 to 0xBFFC
     - ``COEF``
     - RO (C)
     - 
     - coefficient window: bin b, word w at 0x8000 + 16 b + 4 w

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - ``ACTIVE_VALID``
     - RO
     - a set has been committed since the core reset
   * - 1
     - ``ACTIVE_SET``
     - RO
     - the active set (0 or 1)
   * - 2
     - ``SET_BUSY``
     - RO
     - a set is in progress
   * - 3
     - ``CONV_EXCEEDED``
     - RO
     - the last completed set's measure m exceeded ``CONV_THRESH``
   * - 8
     - ``ERR_SHORT``
     - W1C
     - a symbol was cut short
   * - 9
     - ``ERR_LONG``
     - W1C
     - a beat came after a completed symbol without ``pil_first``
   * - 10
     - ``ERR_ORPHAN_Y``
     - W1C
     - a Y symbol came without an X
   * - 11
     - ``ERR_REPEATED_X``
     - W1C
     - an X symbol replaced a pending X
   * - 12
     - ``ERR_OVERRUN``
     - W1C
     - a pair was dropped for its spacing
   * - 13
     - ``CONV_SUPPRESSED``
     - W1C
     - ECO revision: a set was suppressed because its measure m exceeded ``CONV_THRESH``
       (reads 0 in the base revision)

The W1C bits are sticky: an event sets them, and a write of 1 with byte strobe 1 set
clears them. An event sets its bit at the second ``clk`` edge after the beat that decides
it (a beat in cycle B sets it from cycle B + 2): the cutting beat for ``ERR_SHORT``, the
extra beat for ``ERR_LONG``, and the 64th beat of the symbol for ``ERR_ORPHAN_Y``,
``ERR_REPEATED_X`` and ``ERR_OVERRUN``. ``CONV_SUPPRESSED`` is set from cycle M + 2. The
clear acts at the ``clk`` edge one ``clk`` period after the ``aclk`` edge at which
``s_axi_bvalid`` rises for the write. An event that sets the bit at that same ``clk`` edge
wins, so the bit stays set.
Every read-only status bit, ``ACTIVE_SET`` included, is 0 after a core reset. Bits outside
the fields of any register read 0.

``SET_BUSY`` is high from cycle L + 2 to cycle M + 1. The commit, or the skipped commit in
the ECO revision, changes ``ACTIVE_SET``, ``ACTIVE_VALID``, ``CONV_EXCEEDED``, the set
count, ``MODEL_C0`` to ``MODEL_C2`` and ``LAST_CORRECTION`` from cycle M + 2, and a dropped
pair adds to the dropped-pair count from cycle L + 2. ``AXI_STATUS.CORE_RESET`` is the
synchronized core reset, high in cycles A + 1 to B of the specification's clock gating
section. A register read returns each value as it stands in the ``clk`` cycle that ends at
the ``aclk`` edge at which ``s_axi_rvalid`` rises.

Coefficient window
~~~~~~~~~~~~~~~~~~

Word 0 returns bits 31:0 of bin b, word 1 bits 63:32 and word 2 bits 95:64; word 3 reads
0. Word 0 always fetches the bin afresh and holds all 96 bits; words 1 and 2 return the held
copy when it holds bin b and otherwise fetch it first. Either reset discards the held copy.
Address bits 1:0 are ignored throughout the map. Before the first commit after a
core reset (``ACTIVE_VALID`` low) a window read gives SLVERR and data 0; the row "commit
against a window fetch" below gives the cycle at which the first commit takes effect.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - fresh set against replay on the east port
     - cannot meet: a replay that runs while a set is in progress started by cycle L of
       that set's pair, and its last word (by cycle L + 1,027) comes at least 148 cycles
       before the set's first fresh word (cycle L + 1,175 at one lane; L + 1,172 and 145
       cycles at two); the testbench asserts it
   * - replay request against an accepted pair
     - a request taken in cycle L - 1 or earlier, with the window open and ``ACTIVE_VALID``
       set, starts a replay of the active set by cycle L; a request taken in cycle L or
       later waits for the commit and starts a replay of the new set in cycle M + 2
   * - window fetch against replay on one bank pair
     - the replay reads first; the fetch takes the next free cycle of that pair
   * - window fetch against lane writes
     - never meet: lanes write the set that is not active
   * - commit against replay
     - the replay reads the set it latched at its start; the commit changes the active
       set for later replays and fetches only
   * - commit against a window fetch
     - a fetch reads all 96 bits in one cycle, from the set active in that cycle. For a
       read whose address is taken at the ``aclk`` edge that starts ``clk`` cycle H, that
       cycle is H + 4 whenever the read fetches (word 0 always, word 1 or 2 when the held
       copy does not hold the bin) and no replay reads the same pair. A set is active from
       the second cycle after its last fresh word (see the specification's coefficient
       banks section), so with that word on the east port in cycle M the read returns the
       new set exactly when H is M - 2 or later, and the old set otherwise. After a core
       reset, the first commit answers SLVERR for H up to M and the new set from
       H = M + 1. The outcome is exact, and the testbench checks it.
   * - overrun against a set in progress
     - the late pair is dropped and the set in progress completes unchanged
   * - ingest writes against smoother reads on the raw banks
     - never meet: the 600-cycle rule keeps the next X's writes after the smoother's last
       read, in cycle 550 after the pair's last beat; the RTL asserts it, and a write
       enables only the four banks that it writes
   * - two replay requests
     - the second is ignored while ``rpl_busy`` is high
   * - status event against a W1C write
     - the event wins
   * - suppressed set against a held replay request (ECO revision)
     - the window opens at the end of the suppressed set and the replay sends the kept
       active set; with ``ACTIVE_VALID`` low the request waits for the next commit
   * - suppressed set against a window fetch (ECO revision)
     - the fetch reads the kept active set, or answers SLVERR while ``ACTIVE_VALID`` is low
   * - register reset against a write response that waits for ``s_axi_bready``
     - the response is lost: ``s_axi_bvalid`` is low from the release on and never rises
       for that write, and the next write completes normally. A write whose address and
       data were both taken by the first ``aclk`` edge after ``aresetn`` asserts takes
       effect, though its response is lost; one whose last handshake comes later does not.
   * - register write against set start
     - A write takes effect at the ``aclk`` edge at which ``s_axi_bvalid`` rises for it. A
       set whose pair's last beat is in cycle L latches ``NOISE_SEL``, ``SIGMA2`` and
       ``CONV_THRESH`` as they stand in cycle L + 1, and a beat in cycle B is taken or
       ignored by ``CTRL.ENABLE`` as it stood in cycle B - 1.
