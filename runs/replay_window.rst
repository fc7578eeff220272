Replay window and release 1.5 layouts
=====================================

Release 1.5 mends the replay window, margins the SRAM input checks and times ``scan_en`` in
shift mode, and lays out all four configurations again. This record covers the cause of
each change, the runs that decided them, and the figures before and after.

Replay starvation
-----------------

The window opened when ``~y_open & ~set_busy & ~pair_accept``, where ``y_open`` was high
from two cycles after the first beat of a Y symbol behind a pending X until that Y's last
beat. Pairs may come every 3,328 cycles, last beat to last beat, and the beats of a symbol
may have gaps. With the next pair's Y symbol open before the last set's commit (cycle
3,222 after its pair), the window could not open between sets: ``set_busy`` fell while
``y_open`` was high, and the pair's acceptance raised ``set_busy`` again as ``y_open``
fell. At the maximum pair rate any Y whose first beat comes 107 or more cycles before its
last beat kept a taken request waiting for as long as such traffic lasted.

The window now closes in cycle L + 1 of an accepted pair (L its last beat, when the
ingest's ``pair_accept`` is high) and opens in cycle M + 2 after that set's last fresh
word M. ``y_open`` is gone from the ingest, the east unit and the top. A replay that starts
as late as cycle L sends its last word by cycle L + 1,027, and the set's first fresh word
comes in cycle L + 1,175, so fresh and replay words still never meet; the bench's
assertion on every run holds. A taken request waits at most 3,223 cycles for its start
once ``ACTIVE_VALID`` is set.

The replay run gained exact checks at the edge (a request in cycle L - 1 starts in cycle L,
one in cycle L in cycle M + 2) and a last phase of three pairs at the maximum rate whose Y
symbols spread their 63 later beats evenly from cycle 800 after the pair before to cycle
3,328. On the release 1.4 RTL (``cei_east``, ``cei_ingest`` and the top of commit
cc8d473) the run failed with 6 mismatches, the first two::

    request in cycle L - 1 of pair 3: replay of set 3 started at 16003, expected set 2 at 12780
    gapped pair 1: request in cycle 32054, no replay started by cycle 35277 (3223 cycles later)

With only the gapped phase added to the old bench, the held request's replay started
12,397 cycles after the request, after the last gapped pair's set, and sent set 3 instead
of set 0. On the mended RTL the three requests waited 2,413, 2,223 and 2,223 cycles and
sent sets 0, 1 and 2. The ECO bench's two requests held over a suppressed set and over
register resets were taken one cycle after the Y symbol's first beat, which now starts a
replay at once; they are now taken in cycle L, and the first words of their replays come
3,227 cycles after the last beat, as after a commit. The control unit bench fails 3 checks with the window
ignoring ``pair_accept``.

SRAM check margin and ``scan_en``
---------------------------------

The SRAMs' Liberty view is typical only, and the constraints derated it with
``-cell_delay`` alone, which scales the macros' clock-to-output arcs but no timing check.
The 50 ps setup and hold checks at the SRAM inputs were used as they are at the slow and
fast corners. Both modes of both grades now add ``set_timing_derate -cell_check`` on the
SRAMs, late 1.10 for setup and early 1.10 for hold. Both the layout tool and the sign-off
timer apply the late factor to setup checks and the early factor to hold checks: on a
one-flop, one-SRAM netlist the setup check read 55.00 ps and the hold check 45.00 ps with
early 0.90, and 55.00 ps with early 1.10.

The shift constraints held ``scan_en`` at 1 by case analysis, so its 3,000 ps budget timed
nothing, and the layout put a false path on it. The shift constraints now leave it free:
sign-off times it to every scan enable, clock gate test enable and SRAM enable gate, and
the functional paths at the shift clock.

Runs
----

Run replay-1 (commit 60a9ca8) laid out both grades with the three changes. The route stage
met setup at 18.8 ps (1.4 GHz) and 10.2 ps (1.5 GHz) on extracted wires, and the clock ECO
stage added 711 hold cells at 1.4 GHz, where hold on the extracted wires read 1.4 ps
before it. Sign-off's timing of the 1.4 GHz base then failed hold in shift mode only::

    FAIL  slack        33 of 36 items passed, 238 s
            fail hold/shift/SS: -0.006887 ns (at least 0), scan_en to spare_72_flop_aclk0/SE; 2 of 39160 endpoints miss
            fail hold/shift/FF: -0.010879 ns (at least 0), scan_en to spare_72_flop_aclk0/SE; 7 of 39160 endpoints miss

The layout had left ``scan_en`` wholly untimed, so no repair had seen these paths. Its
functional session has the same zero minimum input delay and hold uncertainty, so run
replay-2 (commit f6ceca4) keeps only the setup false path on ``scan_en`` and lets hold
repair treat it. Sign-off's timing checks then passed on both bases (slack 36 of 36 items,
clocks, sdc, constrained and exceptions).

.. list-table:: Layout figures, flow's own timing (SS, extracted wires)
   :header-rows: 1

   * - Run
     - Setup, 1.4 GHz
     - Hold, 1.4 GHz
     - Setup, 1.5 GHz
     - Hold, 1.5 GHz
     - Hold cells of the clock ECO stage, 1.4 GHz
   * - replay-1
     - +18.8 ps
     - +10.3 ps
     - +10.2 ps
     - +9.5 ps
     - 711
   * - replay-2
     - +20.7 ps
     - +10.2 ps
     - +11.3 ps
     - +8.1 ps
     - 655

The testbench changes after replay-2 left both synthesized netlists byte for byte the
same, so the four layouts of replay-2 are those of release 1.5 (runs/release.rst).
