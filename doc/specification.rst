Baroda-CEI specification
========================

Baroda-CEI is the pilot-aided 2x2 MMSE channel estimator and interpolator of one optical
carrier in the coherent DSP. From a pair of pilot symbols (one sent on the X polarization,
one on Y) it estimates the 2x2 channel matrix at 128 pilot tones, smooths it across pilots,
fits a common dispersion-and-delay phase model, and turns each of the 1,024 bins into a
regularized MMSE equalizer coefficient set. The coefficients leave on the east edge, the
phase model goes east to the bulk dispersion compensator, and both coefficient sets stay
readable over AXI4-Lite. The chip carries two instances, one for each carrier.

The block is one flat hard macro in ASAP7, clocked at 1.4 GHz. The ports, registers and
their timing are given in the interface document (Baroda-CEI interface). This document
gives the function, the arithmetic that every output follows bit for bit, the schedule,
the resets, the clocking and the floorplan.

Data flow
---------

The units, in data-flow order, all on ``clk`` except the register interface:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``cei_ingest``
     - Checks symbol and pair framing, forms the least-squares (LS) matrix columns,
       writes them into the eight raw banks.
   * - ``cei_smoother``
     - Symmetric 9-tap filter across pilots, one matrix entry a cycle, into the two
       smoothed banks.
   * - ``cei_fit``
     - Four least-squares passes of the phase model, then the pilot feeder that reads,
       derotates and hands each smoothed pilot matrix to the lanes.
   * - ``cei_lane`` (``LANES`` copies)
     - Interpolates one bin's residual matrix between pilots and forms its MMSE
       inverse, one bin every other cycle.
   * - ``cei_coef``
     - Coefficient banks (active and next set), commit, replay and register reads.
   * - ``cei_east``
     - East output registers and the replay arbiter.
   * - ``cei_seq``
     - Set sequencer (smoother start, fit passes, lane start, commit) and status.
   * - ``cei_axi``
     - AXI4-Lite slave and register file on ``aclk``.

The memories are 26 SRAM macros:

.. list-table::
   :header-rows: 1

   * - Bank
     - Macro
     - Count
     - Contents
   * - raw
     - ``fakeram7_64x28``
     - 8
     - LS entries, 14-bit complex, address = pilot / 2
   * - smoothed
     - ``fakeram7_128x64``
     - 2
     - one matrix column of each pilot, 16-bit complex, address = pilot
   * - coefficient, low
     - ``fakeram_256x64``
     - 8
     - coefficient bits 63:0, address = bin / 4
   * - coefficient, high
     - ``fakeram7_256x32``
     - 8
     - coefficient bits 95:64, address = bin / 4

Every SRAM sits behind its wrapper (``cei_sram_64x28``, ``cei_sram_128x64``,
``cei_sram_256x64``, ``cei_sram_256x32``), which gates the macro clock with its own clock
gate on access cycles only. The macro's Liberty model charges 1.345 pJ on every clock edge,
so a free-running macro clock would cost about 100 mW for the block.

Number formats
--------------

All values are two's complement integers. ``>>>`` is an arithmetic shift right (floor).
``sat_n(v)`` clamps v to the signed n-bit range. ``wrap16(v)`` takes v modulo 2^16 into
[-32768, 32767]. A complex value is written ``{im, re}``, with the real part in the low
bits of its field.

Angles are measured in angle units (AU) of 2^-16 turn, so a 16-bit angle wraps at one turn.

Pilots
------

Pilot p (0 to 127) sits at bin 8p. Its position in the phase model is k = 2p - 127 (the odd
integers from -127 to 127). A pilot symbol is 64 beats; beat n carries pilots 2n (tone 0,
``pil_data[47:0]``) and 2n+1 (tone 1, ``pil_data[95:48]``). Each tone holds, from its low
bits, the received x-polarization real and imaginary parts and then the y-polarization
real and imaginary parts, 12 bits each.

The known pilot of pilot p is s_p = a_p + j q_p with a_p, q_p in {+1, -1}, the same for
X and Y symbols. They come from the PRBS7 sequence x^7 + x^6 + 1: the state starts at all
ones, each step computes ``new = state[6] ^ state[5]``, shifts it in at bit 0 and outputs
it as b_0, b_1 and so on. Then a_p = 1 - 2 b_(2p) and q_p = 1 - 2 b_(2p+1).

A symbol whose first beat has ``pil_ypol`` low is an X symbol and carries matrix column X
(H_xX and H_yX, written H_xx and H_yx); one with ``pil_ypol`` high carries column Y
(H_xy and H_yy). An X symbol followed by a Y symbol is a pair.

Ingest
------

For each received value r = {r_im, r_re} (12 bits) of pilot p, the LS entry is
L = r conj(s_p), which needs only additions::

    L_re = r_re a_p + r_im q_p
    L_im = r_im a_p - r_re q_p

L is 14-bit complex and is stored as the 28-bit word {L_im, L_re}. Raw bank
``4c + 2r + e`` holds matrix entry row r (0 = x, 1 = y), column c (0 = X, 1 = Y) of the
pilots with parity e = p mod 2, at address p / 2 = n. Each beat writes four banks.

Smoother
--------

The smoother filters each of the four matrix entries separately across pilots, for the
real and imaginary parts alike. It emits pilot-major order: for each pilot p from 0 to 127,
entries H_xx, H_yx, H_xy, H_yy on four consecutive cycles.

The input sequence x_q of one entry is extended by odd reflection about the edge pilots,
which keeps a linear phase ramp straight to the band edge to first order::

    x_q = 2 x_0 - x_(-q)            for q = -4 .. -1
    x_q = L(q)                      for q = 0 .. 127
    x_q = 2 x_127 - x_(254-q)       for q = 128 .. 131

The extended values fit 16 bits. The output is::

    acc  = t0 x_p + t1 (x_(p+1) + x_(p-1)) + t2 (x_(p+2) + x_(p-2))
         + t3 (x_(p+3) + x_(p-3)) + t4 (x_(p+4) + x_(p-4))
    y_p  = sat16((acc + 128) >>> 8)

The taps sum to 1,024 (t0 + 2(t1 + t2 + t3 + t4)), so y_p carries two fraction bits over
the LS scale. The tap set is selected by the ``NOISE_SEL`` register (latched at set start):

.. list-table::
   :header-rows: 1

   * - NOISE_SEL
     - t0
     - t1
     - t2
     - t3
     - t4
   * - 0
     - 1024
     - 0
     - 0
     - 0
     - 0
   * - 1
     - 584
     - 210
     - 10
     - 0
     - 0
   * - 2
     - 408
     - 248
     - 55
     - 5
     - 0
   * - 3
     - 294
     - 226
     - 105
     - 29
     - 5
   * - 4
     - 230
     - 197
     - 124
     - 57
     - 19
   * - 5
     - 186
     - 170
     - 128
     - 80
     - 41
   * - 6
     - 158
     - 148
     - 126
     - 95
     - 64
   * - 7
     - 134
     - 130
     - 120
     - 106
     - 89

Set 0 passes the LS estimate unfiltered; set 7 is the widest, for the lowest SNR. The sets
are sampled Gaussian windows. Note that with odd reflection the edge pilots (0 and 127)
come out unfiltered whatever the set, and pilots 1 to 3 and 124 to 126 are filtered
partly across the reflection.

Smoothed bank 0 holds column X: at address p, bits 31:0 are H_xx and bits 63:32 are H_yx.
Smoothed bank 1 holds column Y: bits 31:0 are H_xy and bits 63:32 are H_yy. Each entry is
{im[15:0], re[15:0]}.

Phase fit
---------

The phase model is phi(k) = c0 + c1 k + c2 k^2. A common phase on every matrix entry
turns det(H) by 2 phi, and a polarization rotation leaves det(H) unchanged, so the fit
observes the phase of the determinant of each smoothed pilot matrix.

Coefficient formats (each 24-bit signed):

.. list-table::
   :header-rows: 1

   * - Coefficient
     - Unit
     - Update
   * - c0
     - 2^-8 AU
     - wraps modulo 2^24 (one turn)
   * - c1
     - 2^-8 AU per k
     - saturates
   * - c2
     - 2^-16 AU per k^2
     - saturates

The model's phase at k, in 2^-16 AU and modulo 2^32, is
``P(k) = c0 * 2^8 + c1 * k * 2^8 + c2 * k^2``, and its 16-bit angle is
``phi16(k) = ((P(k) + 2^15) >>> 16) mod 2^16``.

Every set starts from the zero model and runs exactly four passes over pilots 0 to 127.
Pass 1 takes the smoother's output stream; passes 2 to 4 read both smoothed banks at
address p. Each pass, with the model as it stands at the start of the pass:

1. Form ``det_p = H_xx H_yy - H_xy H_yx`` exactly (34-bit complex).
2. Normalize: let h be the position of the highest set bit of ``|det_re| | |det_im|``
   (bitwise OR of the magnitudes), and s = max(0, h - 15). The CORDIC input is
   ``(x, y) = (det_re >>> s, det_im >>> s)``, so ``|x|`` and ``|y|`` are at most 2^16.
3. Take the angle a_p by the vectoring CORDIC below.
4. Residual: ``theta_p = wrap16(a_p - 2 phi16(k_p))``.
5. Pass 1 unwraps the residual from pilot to pilot:
   ``u_0 = theta_0``, ``u_p = u_(p-1) + wrap16(theta_p - theta_(p-1))``.
   Passes 2 to 4 use ``u_p = theta_p``. u_p is 24-bit.
6. Sum exactly: ``S0 = sum u_p``, ``S1 = sum u_p k_p``, ``S2 = sum u_p k_p^2``.
7. Correct (each result floors after adding half, then wraps or saturates to 24 bits)::

       dc0 = wrap24((S0 * 2474152882191 - S2 * 251719695 + 2^39) >>> 40)
       dc1 = sat24((S1 * 201338881 + 2^39) >>> 40)
       dc2 = sat24((S2 * 11800081 - S0 * 64440241921 + 2^39) >>> 40)

   then ``c0 = (c0 + dc0) mod 2^24``, ``c1 = sat24(c1 + dc1)``, ``c2 = sat24(c2 + dc2)``.
   ``wrap24`` takes its value modulo 2^24 into the signed range. The constant phase c0 is
   a phase, so its correction wraps like c0 itself: a saturated dc0 would leave passes 2
   to 4 a residual near half a turn, where they fit a wrong curve.

The constants are the inverse normal matrix of the odd abscissae (sums of k^0, k^2 and k^4
over the 128 pilots are 128, 699,008 and 6,870,549,632), halved because the determinant
carries twice the phase, and scaled to the coefficient units by 2^40.

After pass 4 the convergence measure is
``m = |dc0| + 128 |dc1| + 64 |dc2|`` (32-bit unsigned, from pass 4's corrections). It
bounds the change of the model's phase at the band edge, in 2^-8 AU. The set's
``CONV_EXCEEDED`` status is ``m > CONV_THRESH``. In the base revision the result is status
only, and the ECO revision suppresses the set (see Convergence ECO revision).

The vectoring CORDIC runs 16 iterations on 20-bit x and y and a 16-bit angle z, with the
angle table T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0 (AU)::

    if x < 0: (x, y, z) = (-x, -y, 32768) else z = 0
    for i in 0..15:
        if y >= 0: (x, y, z) = (x + (y >>> i), y - (x >>> i), z + T[i])
        else:      (x, y, z) = (x - (y >>> i), y + (x >>> i), z - T[i])
    a = z mod 2^16

A zero determinant gives the angle that these steps give from (0, 0); it is not an error.

The unwrap is correct while the determinant phase moves by less than half a turn from
one pilot to the next, that is while phi changes by less than a quarter turn a pilot. The
fit supports a phase step under an eighth of a turn a pilot, which leaves margin for noise:
a delay of up to 15 samples (phi's slope is 256 AU per k for each sample of delay, 1/128
turn a pilot), together with any dispersion that keeps the total step within that bound.

The smoother acts before the phase is removed, so a delay of tau samples scales every
smoothed entry by the tap set's gain at that slope, sum(t_i cos(2 pi tau i / 128)) / 1024
over the nine taps, and the coefficients grow by the inverse. This common gain is 0.92 at
tau = 6 and 0.59 at tau = 15 with ``NOISE_SEL`` 3, and 0.89 at tau = 4 with ``NOISE_SEL``
7. Choose the tap set so that the gain at the largest expected delay stays near 1, or
correct the common gain downstream.

The common gain holds for pilots 4 to 123, whose taps stay inside the band. Pilots 0 and
127 keep a gain of 1, since they come out unfiltered, and pilots 1 to 3 and 124 to 126 take
a gain between the two with a phase, because the reflection keeps the ramp straight to
first order only: at ``NOISE_SEL`` 3 and tau = 15, pilot 1 has a gain of 0.68 at about
0.12 rad against 0.59 inside the band. A downstream correction of the common gain does not
fit the bins that these pilots serve.

The model goes east on ``model_data`` = {c2, c1, c0} (c0 in bits 23:0) with a
one-cycle ``model_valid`` after pass 4, and to the pilot feeder.

Pilot feeder
------------

After pass 4 the fit reads the smoothed banks once for each pilot, in order 0 to 127, and
derotates the matrix by the model's phase at that pilot. The phasor is computed by the
rotation CORDIC from ``alpha = (-phi16(k_p)) mod 2^16``::

    if 16384 <= alpha < 49152: z = alpha - 32768, flip = 1 else z = wrap16(alpha), flip = 0
    (x, y) = (19898, 0)
    for i in 0..15:
        if z >= 0: (x, y, z) = (x - (y >>> i), y + (x >>> i), z - T[i])
        else:      (x, y, z) = (x + (y >>> i), y - (x >>> i), z + T[i])
    if flip: (x, y) = (-x, -y)
    cos = sat16(x), sin = sat16(y)

Each entry h = {h_im, h_re} of the pilot matrix becomes::

    P_re = sat16((h_re cos - h_im sin + 2^14) >>> 15)
    P_im = sat16((h_re sin + h_im cos + 2^14) >>> 15)

This saturation never acts, and it is kept only as a guard. A received part has 12 bits and
a pilot symbol is (+-1, +-1), so an LS entry has a magnitude of at most 4,096. With the
reflection folded back onto pilots 0 to 127, every tap set gives each pilot a weight of 0 or
more, and the weights sum to 1,024, so a smoothed entry has a magnitude of at most 16,385
after rounding. The phasor's magnitude is at most 32,776, so each part of P lies within
16,391 of 0, about half of the sat16 range.

The feeder delivers pilot matrices at one every 8 cycles with two lanes (16 with one), at
least as fast as the lanes consume them.

Bin lanes
---------

Lane l takes the bins b with b mod LANES = l, one bin every other cycle, so together the
lanes finish one bin a cycle at ``LANES = 2`` and one every other cycle at ``LANES = 1``.
For bin b, p = b / 8 and f = b mod 8. Each real component of the residual matrix is
interpolated between the derotated pilots::

    R = P_p + (((P_(p+1) - P_p) * f) >>> 3)     for p < 127
    R = P_127                                   for p = 127 (bins 1016 to 1023)

With R = [[a, b], [c, d]] = [[H_xx, H_xy], [H_yx, H_yy]], the Gram matrix is formed
exactly and scaled::

    g11 = ((|a|^2 + |c|^2) >>> 12) + SIGMA2
    g22 = ((|b|^2 + |d|^2) >>> 12) + SIGMA2
    g12 = (conj(a) b + conj(c) d) >>> 12        (each part separately)
    det = g11 g22 - |g12|^2,  then det = max(det, 1)

SIGMA2 is the 16-bit register, latched at set start. The adjugate product, exact and then
scaled, is::

    V11 = g22 conj(a) - g12 conj(b)       V12 = g22 conj(c) - g12 conj(d)
    V21 = g11 conj(b) - conj(g12) conj(a) V22 = g11 conj(d) - conj(g12) conj(c)
    Vr  = V >>> 12                        (each part separately)

The reciprocal of the determinant: e is the position of det's highest set bit;
``M = det >>> (e - 15)`` if e >= 15, else ``det << (15 - e)``, so M lies in
[2^15, 2^16); ``Q = floor(2^31 / M)``, 17 bits. With ``t = e - 7``, each real part of each
coefficient is::

    w = sat12((Vr * Q + 2^(t-1)) >>> t)     for t >= 1
    w = sat12(Vr * Q * 2^(-t))              for t <= 0

This is the MMSE equalizer W = (R^H R + sigma^2 I)^-1 R^H, whose coefficient LSB is
2^-23 of the reciprocal of a smoothed-bank LSB. A channel whose smoothed entries lie near
2^13 therefore gives coefficients near 2^10.

The 96-bit coefficient word is {w_yy, w_yx, w_xy, w_xx} with w_xx in bits 23:0, each
{im[11:0], re[11:0]}; w_xx = V11, w_xy = V12, w_yx = V21, w_yy = V22 after scaling.

The requirements limit one bin, from the smoothed-bank read to the east output register,
to 28 cycles, and the block misses it. Measured from the read of a bin's earlier pilot
matrix to the bin's word in the east output register, a bin takes 34 to 62 cycles at one
lane. From the read of its later pilot matrix it takes 32 to 46 cycles, or 62 for bins
1,016 to 1,023, which hold pilot 127 alone. The depth is the feeder's 5 cycles from the
read to the lane's pilot register, the time that the matrix waits there for the bin's
issue, and 21 cycles from the issue to the east output register. A matrix reaches the
pilot register 6 cycles before the first of the 16 bins that use it issues and stays 30
cycles more, so its last bin comes 5 + 36 + 21 = 62 cycles after the read. The lane reads
each pilot matrix once for all 16 bins, so the wait is part of the schedule. ``make
bin-depth`` measures the depth of every fresh word in the workload run, and assertions in
the RTL check the feeder's and the lane's parts.

Coefficient banks
-----------------

Set s (0 or 1) uses bank pairs 4s to 4s+3. Bin b is stored in pair 4s + (b mod 4) at
address b / 4, bits 63:0 in the 256x64 macro and bits 95:64 in the 256x32 macro. Each set
of lanes writes the set that is not active. The commit at the end of a set, after the last
bin is written, makes that set active and sets ``ACTIVE_VALID``.

The commit comes in the cycle after the set's last fresh word (bin 1,023) is in the east
output register, and the set is active from the cycle after the commit. For a last fresh
word in cycle M, the commit is in cycle M + 1 and the set is active from cycle M + 2, so a
bank read in cycle M + 1 still reads the old set. Both counts are exact. In the ECO
revision they hold for every set that is committed.

Schedule
--------

Counted in ``clk`` cycles from the last beat of a pair (cycle 0), at ``LANES = 1``, the
size that the block is built at:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - pair accepted, smoother and fit started
     - 2
   * - last raw entries written
     - 2
   * - smoother's last of 548 reads, with fit pass 1 running on its output
     - 550
   * - smoother done, raw banks released
     - 558
   * - fit passes 2 to 4 done (``fit_done``)
     - about 1,124
   * - first bin issued to the lane
     - about 1,155
   * - first fresh coefficient in the east output register (limit 1,250)
     - 1,175
   * - last fresh coefficient, 2 x 1,023 cycles later (limit 1,250 + 2,048)
     - 3,221

The first and last counts are those that the testbench's workload run prints as ``FIGURE
first_coef_cycles`` and ``FIGURE set_cycles``; the others come from the unit testbenches. Fresh coefficients of a set leave in bin
order, on consecutive cycles at ``LANES = 2`` and every other cycle at ``LANES = 1``.

A set takes 3,221 cycles at one lane (the limit is 3,298), so a pair whose last beat comes
3,328 cycles after the last beat of the pair before finds the lane, the smoothed banks and
the commit of that set finished. The smoother releases the raw banks at cycle 558, so the
next pair may begin 600 cycles after the last beat.

Framing and overrun
-------------------

A beat is a cycle with ``pil_valid`` high. A beat with ``pil_first`` high opens a symbol
whose polarization is ``pil_ypol`` of that beat. The symbol completes at its 64th beat.
After reset, and after any cycle in which ``CTRL.ENABLE`` is low, beats up to the next
``pil_first`` are ignored without error. A beat in cycle B is taken or ignored by
``CTRL.ENABLE`` as it stood in cycle B - 1, and a set whose pair's last beat is in cycle L
latches ``NOISE_SEL``, ``SIGMA2`` and ``CONV_THRESH`` as they stand in cycle L + 1. A
register write takes effect at the ``aclk`` edge at which ``s_axi_bvalid`` rises for it.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Status bit
   * - ``pil_first`` before the 64th beat of the open symbol
     - The partial symbol and any pair in progress are abandoned; the new symbol opens.
     - ``ERR_SHORT``
   * - a beat without ``pil_first`` after a completed symbol
     - Ignored up to the next ``pil_first`` (the bit is set once a symbol).
     - ``ERR_LONG``
   * - a Y symbol completes with no completed X pending
     - The Y symbol is ignored.
     - ``ERR_ORPHAN_Y``
   * - an X symbol completes while a completed X is pending
     - The newer X replaces the older one.
     - ``ERR_REPEATED_X``
   * - the X's first beat is less than 600 cycles after the last beat of the last accepted pair
     - The X is not written to the raw banks; its pair is dropped at completion.
     - ``ERR_OVERRUN``
   * - the Y's last beat is less than 3,328 cycles after the last beat of the last accepted pair
     - The pair is dropped at completion; the set in progress and the active set are untouched.
     - ``ERR_OVERRUN``

Spacing exactly at 600 or 3,328 cycles is accepted. A dropped pair does not count as the
last accepted pair. Before the first accepted pair after reset, both spacing rules are
met. ``CTRL.ENABLE`` does not stop the spacing count, which follows bank use.

Each dropped pair adds one to the dropped-pair count in ``COUNTS`` when it completes. A pair
takes at least 128 cycles, and a dropped pair does not restart the spacing count. Pairs sent
back to back are therefore dropped 25 at a time: the 25 pairs after an accepted pair end
less than 3,328 cycles after it, and the 26th ends exactly 3,328 cycles after it and is
accepted.

Only symbols that can form a pair reach the raw banks: an X that keeps the 600-cycle rule,
and a Y behind such a pending X. An orphan Y is never written, so it cannot disturb a
smoother that is still reading. When a newer X is cut short, its partial writes have
already replaced the pending X, so the pending X is abandoned with it. A symbol that is
open when ``CTRL.ENABLE`` falls is abandoned without an error, together with any pending X.

Replay
------

A replay sends the active set east in bin order, one word a cycle for 1,024 cycles, with
``coef_replay`` high. It reads from the set that was active when it started, so a later
commit does not change it.

For a pair that is accepted, with its last beat in cycle L, the replay window is closed
from cycle L + 1 to cycle M + 1, the commit of that pair's set (M is the cycle of the
set's last fresh word), and it is open at all other times. A pair that is abandoned or
dropped does not close it. A request (``rpl_req`` high
in a cycle with ``rpl_busy`` low) is held one deep, and ``rpl_busy`` rises the next cycle.
A held request starts a replay in the first cycle in which the window is open and
``ACTIVE_VALID`` is set. A request taken in cycle L - 1 therefore starts a replay of the
active set in cycle L, and one taken in cycle L waits for the commit and starts a replay of
the new set in cycle M + 2. A request before the first commit waits for it. ``rpl_busy`` is
low in the cycle after the last replay word is presented. Requests while ``rpl_busy`` is
high are ignored.

At one lane M is L + 3,221, so once ``ACTIVE_VALID`` is set a taken request starts a replay
at most 3,223 cycles later, whatever the pilot traffic. The gaps that a symbol may have
between its beats do not delay it.

No replay starts from cycle L + 1 to cycle M + 1, so one that runs while a set is in
progress started by cycle L. Its first word is on the east port four cycles after its
start and its last by cycle L + 1,027, and the set's first fresh word follows in cycle
L + 1,175 at one lane (L + 1,172 at two). Fresh and replay words therefore never meet on
the east port. Such a replay
reads the active set, which the set's lanes do not write, and it ends long before that
set's commit. The testbench asserts that fresh and replay words never meet.

Register reads of coefficients
------------------------------

The register interface reads the active set through a window (see the interface
document). A read of word 0 of bin b fetches all 96 bits of that bin from one read of its
bank pair, holds them, and returns bits 31:0. A read of word 1 or 2 of bin b returns bits
63:32 or 95:64 of the held copy when it holds bin b, and otherwise fetches and holds bin b
first. The three words of one bin are therefore always from one set when read in the order
0, 1, 2. A fetch shares the active set's pairs with a replay: the replay keeps its slot and
the fetch takes the next cycle in which its pair is free, at most one cycle later. Lane
writes go to the other set and never meet a fetch.

Convergence ECO revision
------------------------

The block is delivered in two revisions. The base revision treats ``CONV_EXCEEDED`` as
status only and commits every completed set. The ECO revision suppresses a set whose fit
did not converge: when pass 4's measure m exceeds the set's copy of ``CONV_THRESH``, the
set is completed but not used. Everything else, including the schedule, is the same in
both revisions.

A suppressed set behaves as follows:

* No fresh coefficient of the set leaves east. ``coef_valid`` stays low for all of its
  1,024 bins, while the lanes still run and write the set that is not active.
* ``model_valid`` is not raised for the set. ``model_data`` still takes the set's model,
  which the east side must ignore without ``model_valid``.
* The commit is skipped. The active set, ``ACTIVE_SET`` and ``ACTIVE_VALID`` keep their
  values, so replays and register reads of coefficients keep returning the last committed
  set, and return SLVERR as before when no set has been committed since the core reset.
* ``STATUS.CONV_SUPPRESSED`` (W1C) is set at the end of the set, in the cycle in which the
  commit would have happened. The core reset clears it, and the rule of the other W1C bits
  applies: a suppression in the same cycle as a clearing write wins.
* ``CONV_EXCEEDED``, ``LAST_CORRECTION``, the model readback (``MODEL_C0`` to ``MODEL_C2``)
  and the set count in ``COUNTS`` are updated at the end of the set as for a committed set,
  so software can read the measure and the model that caused the suppression.
* The replay window opens in the cycle after the skipped commit, as after a commit. A
  held request is then served from the kept active set, or waits for the next commit when
  ``ACTIVE_VALID`` is low.

``model_valid`` is suppressed with the set because the bulk dispersion compensator and the
equalizer must work from the same model. The lanes remove the model's phase from every bin
before they form the coefficients, so the active coefficients are matched to the model
that was sent with them. A new model without new coefficients would leave the equalizer
correcting a phase that the compensator already took out.

A measure equal to ``CONV_THRESH`` does not suppress the set, and ``CONV_THRESH`` =
0xFFFFFFFF never suppresses one. The decision costs no cycle. The fit registers ``m >
CONV_THRESH`` when pass 4's model is complete, in the same cycle in which it signals the
model to the east output register, and before the first bin enters the lane. So
``model_valid`` and the first fresh word leave at the cycles of the schedule above in both
revisions, and no word or model of a suppressed set reaches the east port with its valid
high.

The ECO revision is built as a metal-only change of the routed base from its spare cells,
so both revisions have the same cells in the same places and differ only in signal wires
and vias on M1 to M7 (eco/README.rst).

After a suppressed set the model readback and ``LAST_CORRECTION`` show the model that was
rejected, not the one in force. Software that needs the model in force reads it after each
set that ends with ``CONV_SUPPRESSED`` unchanged and ``CONV_EXCEEDED`` low.

Clocks
------

``clk`` runs at 1.4 GHz (0.714286 ns). ``aclk`` runs at 700 MHz and is ``clk`` divided by
two at chip level, with its rising edges on every other rising edge of ``clk`` at the block
pins. Both are defined on their ports with aligned waveforms and the crossings between them
are ordinary synchronous paths timed in a single cycle of ``clk``. Every signal that
crosses is either a register setting, a status level, or part of a four-phase request and
acknowledge pair, so neither side needs to know the ``aclk`` phase. The ``aclk`` tree is
balanced to the insertion delay of the ``clk`` tree.

Integration must keep the skew between the ``clk`` and ``aclk`` pins within 10 ps in either
direction. Block timing adds these 10 ps to the setup and hold uncertainty of every path
between the two clocks.

Scan shift runs at 100 MHz on both clocks. No clock is asynchronous to another.

Clock gating
------------

Clock gates (``cei_clock_gate``, an ICG cell with its test enable on ``scan_en``) stop the
smoother, the fit and each lane between sets. Each gate is enabled while its unit works on
a set, and also while the core reset is asserted, so that gated registers see the reset.
A gate that is enabled in a cycle passes the rising edge of ``clk`` that ends the cycle.

An SRAM macro's clock pulses only at the end of a cycle in which the macro's chip enable is
high, because its wrapper gates the clock with that enable (see Data flow). Each pulse
costs 2.69 pJ in the macro's Liberty model (1.345 pJ on each edge), so an enable that is
high when no word is needed costs power and changes nothing else. In functional mode the
fit's clock gate and the raw banks' chip enables must therefore follow the table below.
Cycles are counted from the last beat of an accepted pair (cycle 0) at ``LANES = 1``, as in
the schedule.

.. list-table::
   :header-rows: 1

   * - Enable
     - High
     - Low
   * - fit clock gate
     - in cycles 2 to 3,201 of every set (2 to 2,175 at ``LANES = 2``), from the set's start
       until the feeder has issued its last bin, 20 cycles before the set's last fresh
       word, and in every cycle in which the synchronized core reset is asserted
     - in every other cycle
   * - raw bank chip enable for a read
     - for one bank in each of cycles 3 to 550 of every set, the bank whose word the
       smoother takes in that cycle
     - for the other seven banks in those cycles, and for every bank in any other cycle
       without a write
   * - raw bank chip enable for a write
     - for the four banks of the written column, in each cycle in which the ingest writes
       a beat
     - for the other four banks in that cycle, which is never a read cycle

The synchronized core reset is asserted in cycles A + 1 to B, where A is the cycle at whose
start ``clk`` first takes ``rst_n`` low and B the cycle at whose start it first takes it
high again. A set that the core reset stops keeps the fit's gate enabled into the reset,
and its smoother reads end in cycle A + 1, when the smoother's registers take the reset.
From cycle B + 1 on, the fit's gate stays closed until the next set starts, whatever state
the reset found.

A set's smoother reads each raw word that its filter needs, 548 reads, and its pair writes
512 bank words (128 beats of four banks). These 1,060 macro clock pulses cost 1.2 mW at the
maximum rate of one pair every 3,328 cycles. Enabling all eight raw banks on every
smoother read would add 3,836 pulses a set (4.3 mW), and a raw bank chip enable held high
would clock all eight raw banks in every cycle (30 mW), against the block's 110.6 mW (see
Power). The fit's gate closes between sets because the block may wait for the next pair
for any length of time. It closes after the core reset for the same reason: a gate held
open from the reset until the end of the first set would clock the fit's registers for as
long as no pair arrives.

Inferred clock gates
~~~~~~~~~~~~~~~~~~~~

ASAP7 has no flip-flop with an enable, so a register that holds its value is clocked in
every cycle behind a select that feeds its output back. Synthesis replaces that select
with a clock gate wherever at least 8 register bits share one load condition: an
``ICGx2_ASAP7_75t_L`` whose enable is the condition under which the RTL assigns the
register, its synchronous reset included, so the gate opens for the reset. The layout
moves the gate's test enable, which synthesis ties low, to ``scan_en``, so that scan shift
clocks every flip-flop. A gate inside the smoother, the fit or a lane stands in series
behind that unit's gate, and the tree balances the pair: on the routed bases the mean
arrival of the leaves behind inferred gates is within 2.4 ps of the free leaves' at
1.4 GHz and within 0.4 ps at 1.5 GHz, at every corner (``make clock-skew`` on the bases of
run edge-1; the skew report now also gives each depth of gates in series), and the
whole range of ``clk`` stays within 30 ps. The gate's enable path is timed to the gate's own clock pin, a subtree ahead
of its flip-flops, and ``make paths`` reports it as a class of its own.

.. list-table:: Inferred gates, 1.4 GHz base of run pipe-1
   :header-rows: 1

   * - Unit
     - Gates
     - Bits
     - Register groups
   * - ``u_fit``
     - 205
     - 2,875
     - operands, multiplier products, determinant, CORDIC stages, derotated pilot,
       residual angle and sums, correction digits, pairs and accumulators, phase position
       and difference, model terms, feeder counters
   * - ``u_lane_0``
     - 169
     - 2,389
     - issue decode, pilot select and pilot registers, interpolation inputs, residuals,
       Gram terms, normalized determinant, adjugate y gains, reciprocal operands and
       digits, exponents, output word and bin numbers, loaded once a bin or a pilot
   * - ``u_seq``
     - 15
     - 188
     - latched settings, model and correction readback, set and drop counts
   * - ``u_coef``
     - 7
     - 96
     - register-read fetch word
   * - ``u_ingest``
     - 2
     - 22
     - beat count, pilot index, pair gap count
   * - ``u_smoother``
     - 1
     - 9
     - entry pilot and index

Two kinds of register keep their selects:

.. list-table::
   :header-rows: 1

   * - Registers
     - Reason
   * - ``u_seq.commit``, ``u_seq.errors``, ``u_seq.words_seen``, ``u_fit.conv_exceeded``,
       ``u_coef.active_*``, ``u_coef.bank_addr``, ``u_east.coef_valid``,
       ``u_east.model_valid``, ``u_axi.clear_mask``, ``u_axi.s_axi_rdata``,
       ``u_axi.read_select``, ``u_axi.write_data``
     - The convergence ECO taps them or its patch paths run through them. A gated register
       would lose the hold term that the ECO stage finds, and a patch path into it would
       end at a gate enable, captured a gate delay earlier, which a metal-only change
       cannot recover.
   * - every register of ``u_east`` and ``u_axi``, and the ingest's input registers
       (``u_ingest.beat_*``)
     - They launch or capture at the ports, whose budgets count from the mean clock
       arrival. Behind a gate they would sit a gate delay off the mean.

Registers whose condition covers fewer than 8 bits keep their selects too (70 bits), and
so do 10 bits whose condition arrives late.

Pipeline registers held between items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the fit and the lane, a datapath pipeline register loads only in a cycle in which its
stage takes a valid item, so synthesis gates it behind its unit's gate like any other
enabled register. Its value between items is the last item's, which nothing reads. The
table gives the load condition of each such group.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Loads on
   * - fit multiplier products (``g_multiply[].u_multiply.high``, ``low``)
     - 384
     - ``operand_valid``, ``feed_first`` or ``feed_second``
   * - fit determinant sums (``u_normalize.sum_re``, ``sum_im``)
     - 68
     - ``partial_valid``
   * - fit determinant and shift (``u_normalize.det_re``, ``det_im``, ``shift``)
     - 73
     - ``u_normalize.sum_valid``
   * - CORDIC input (``u_cordic.shifted_*``)
     - 41
     - ``det_valid``
   * - CORDIC stage 0 vector, turn and fold flag
     - 60
     - the stage's start valid, ``phase_valid`` in rotation and the shifted input's valid
       otherwise
   * - CORDIC stages 1 to 15, the same
     - 899
     - ``stage_valid`` of the stage before
   * - CORDIC tail (``tail_x_raw``, ``tail_y_raw``, ``tail_flip``)
     - 41
     - ``shared_done``
   * - fit residual angle (``u_residual.theta``)
     - 16
     - ``angle_valid``
   * - correction digits (``u_correct.digit``)
     - 30
     - the accumulators' clear or a running step
   * - correction digit pairs (``u_correct.pair_c*``)
     - 224
     - a running step
   * - lane issue decode and pilot select (``bin_1``, ``here_select_1``,
       ``next_select_1``, ``fraction_1``)
     - 61
     - a bin taken by the lane
   * - lane interpolation inputs (``here_2``, ``step_2``, ``fraction_2``)
     - 288
     - ``issued[1]``
   * - lane normalized determinant (``u_determinant.exponent``, ``mantissa``)
     - 22
     - ``issued[10]``
   * - lane adjugate y gains (``u_adjugate.y_gain``)
     - 88
     - ``issued[11]``

The valid bits, the fit's CORDIC stage modes (``stage_rotation``) and the lane's issue bits
and their phase copies load in every cycle of their open unit gate and are reset. They
must clear when no item follows, and ``angle_valid``, ``shared_done`` and ``tail_valid``
are formed from the stage modes. A datapath register without a reset holds an unknown
value until its first item, so no control output and no valid bit depends on one, which
the four-state check after reset shows.

A register whose value is read after the cycle of its item keeps the load condition it
had. These are the fit's operands, which the feeder holds over two cycles, the residual,
its sums and the correction accumulators, which clear at a pass start, and the phase model
and coefficients, which the next pass and the feeder read. The lane's multiplicands,
partial products, sums and divider remainders take a new value in each of a bin's two
cycles, which is 97.6% of the lane gate's open cycles on the workload, so they load in
every open cycle. On one layout each, gating them drew 0.16 mW more standard-cell power
than leaving them ungated, because their gates cost more than the few idle cycles save.
The smoother's pipeline keeps its loads too, since its gate is open only while it reads.

Resets
------

``rst_n`` resets the core and ``aresetn`` the register interface. Both are active low and
may assert and release at any time. Each passes a two-stage ``cei_reset_sync`` in its own
domain and then acts synchronously, because no scan flip-flop in the library has an
asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Resets
     - Kept
   * - ``rst_n``
     - 16 ``clk`` cycles
     - framing, the set in progress, the lanes, the replay and any held request,
       ``ACTIVE_VALID``, the sticky status bits, the set counters and model readback
     - bank contents (not readable until the next commit), the register file
   * - ``aresetn``
     - 8 ``aclk`` cycles
     - the AXI slave and the register file, which return to their reset values
     - the core and every set in progress, which keeps the settings it latched

The 16-cycle minimum of ``rst_n`` covers the two synchronizer stages, the extra cycle of
the clock gates and the reset of every control register, with margin. The 8 ``aclk``
cycles of ``aresetn`` cover its synchronizer and the slave's handshake registers.

From the third ``clk`` edge after ``rst_n`` asserts (its two synchronizer stages) until
the synchronizer releases, no port behind the core accepts a transfer: pilot beats are ignored, ``rpl_req`` is ignored, ``coef_valid``,
``model_valid`` and ``rpl_busy`` are low. The register interface reads the core's reset
state from its synchronizer: a read of a core-backed address returns SLVERR at once, and a
core-backed read in flight when the core reset asserts ends with SLVERR, so the bus never
waits on logic in reset. From the second ``aclk`` edge after ``aresetn`` asserts until
the synchronizer releases, the slave holds every ready and valid output low, so a
handshake can still complete at the first two ``aclk`` edges after the assertion. The
register file takes its reset values at the third ``aclk`` edge after ``aresetn`` asserts,
and a set takes them as it takes written values, as they stand in cycle L + 1 (see
Framing and overrun).

Scan
----

The design is full scan with 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``), each chain
on one clock, stitched by location after the first global placement. ``scan_en`` drives
every flip-flop's scan enable and every clock gate's test enable, and holds every SRAM's
chip enable low. The scan ports stand in the RTL with ``scan_out`` tied low; chains are
inserted in layout.

Spare cells
-----------

The base carries spare cells, so that a change after the base masks are made can be built
in metal alone (the ECO revision is one, see eco/README.rst). The spares are placed after
the first global placement, legalized with the rest, and then stay in place through the
tree, repair and routing.

They stand in clusters. A cluster sits on each point of a 24 um grid over the rows, three
more sit around the registers of each control unit (the sequencer, the fit's control and
correction, the register interface, the coefficient bank control and the east registers),
and further clusters fill every place where a row lies more than 20 um from a cluster.
This gives 79 clusters in both grades and about 1.6% of the placed cells. Each cluster
holds:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``INVx1``, ``INVx4``
     - 1 each
     - inverters in two strengths
   * - ``BUFx2``, ``BUFx6f``
     - 1 each
     - buffers in two strengths, to split a fanout
   * - ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``,
       ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - logic
   * - ``AO22x1``
     - 1
     - 2:1 select or AND
   * - ``SDFHx1`` on ``clk``
     - 2
     - registers
   * - ``SDFHx1`` on ``aclk``
     - 2, in clusters within 30 um of a register interface register
     - registers of the register interface
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the low tie holds every spare input, the high tie is for a patch

All spares are LVT. Every combinational spare input and every spare flop's D sits on the
cluster's low tie, so no spare input floats and no spare switches. Combinational spares and
ties are don't-touch for repair. Spare flops are clock sinks of the base's tree on
their clock's root, and the scan stage stitches them into the 16 chains by place like any
other flop, with ``scan_en`` on their scan enable.

The spare stage writes ``spares.rpt`` beside the layout: the count by type and by cluster,
the farthest row from a cluster, the area, and the spares within 20 um of each register
that the convergence ECO changes or taps. The floorplan check holds the count to 1.2 to
1.8% of the placed cells, clusters to 16 to 24 cells, every row within reach, every spare
input tied and every spare flop on its clock.

Floorplan
---------

The outline is a 2:1 rectangle, long axis west to east, sized for 60% starting
utilization and fixed at RTL freeze. The RTL is frozen from the lane and fit timing
changes on, and later RTL changes need a reason from a report, a review or a failing test.
Its synthesis gives 11,289.5 um2 of cells and the macros take 9,851.4 um2, so the die is
272.16 x 136.08 um (37,036 um2) and the core, 2.16 um inside it, 267.84 x 131.76 um, at
59.91%. Pilots enter on the west edge, coefficients, the
model and replay requests on the east; AXI, clocks, resets and scan sit on the north.
The south edge carries no signals. Signals route on M1 to M7, power on M8 and M9.

Every fakeram has its pins on its left edge on M4, so a macro is placed R0 (pins west) or
MY (pins east), never rotated, and faces a channel that holds its drivers and receivers.
The raw banks form two columns of four in the west, facing one channel, with the ingest
between them and the west pins. The smoothed banks stand near the centre with their pins
east, toward the feeder and the lanes. The coefficient banks form two rows along the north
and south core edges in the east, four pairs each, each pair a 256x64 (MY) and a 256x32
(R0) facing one channel. The band between the rows holds bank control, the lanes' output
stage and the east registers.

Power
-----

One VDD and one VSS. M1 and M2 rails follow the rows, M9 straps run south to north and M8
straps west to east, and via stacks join the rails and the macros' M4 supply pins to them.
On the testbench workload sign-off computes 110.6 mW in all (47.6 mW of cells and SRAM
Liberty power, and 3 mW for each 256-word macro and 1.5 mW for each smaller one), 158 mA
a rail. Static drop must stay within 2.5% per rail (17.5 mV at 0.7 V).

The chip feeds each rail at bumps on a 40 um pitch, both rails in the same columns, VSS
half a pitch north of VDD, with the first VDD bump 20 um from the block's south-west
corner in both directions. Each bump's pad, 16 um square, lands on the block's M9 straps
of its net beneath it over its whole area. The integration notes state this as a
requirement on the chip's bump map.

The straps are sized from that current. Between the pads of one rail lie 24 um of straps
that no bump reaches, and the banks of the coefficient rows stand there, so most of the
current travels sideways in M9 and M8:

* M9: 0.98 um straps of each net on a 4 um pitch, the widest that keeps the 0.5 um spacing
  of straps narrower than 1 um, 0.41 ohm/um at 0.4 ohm a square. The pitch puts straps of
  both nets over the narrowest macro and into every channel.
* M8: over the rows, 0.40 um straps on every third rail, alternating nets; over the
  SRAMs, 0.58 um straps on every third supply pin. Each strap clears the other net's
  stacks on the neighbouring rails or pins, which limits M8 to a quarter of the area for
  each net.
* An array of up to nine V8 cuts wherever an M8 strap crosses an M9 strap of its net.
* Single-cut stacks from the rails to M9, and three-cut stacks from the SRAM pins to M9
  wherever the strap covers three cuts.

Sign-off of run route-7 gives the drop of each rail. The worst points lie in coefficient
banks between the bumps' pads, where about half of the drop is M9 and a quarter the SRAM
stacks and pins.

1.5 GHz grade
-------------

A second speed grade of the block serves a 96 GS/s converter. Its sign-off level is
``baroda_cei_1500``, with the convergence ECO revision ``baroda_cei_1500_eco``. It runs
``clk`` at 1.5 GHz (0.666667 ns) and ``aclk`` at 750 MHz, ``clk`` divided by two at chip
level, and everything else in this specification holds for it unchanged: the function and
its arithmetic, the registers, the ports and their positions, the outline, the 26 macros
and their placement, the bump map and the M9 straps, scan shift at 100 MHz, and every
cycle count at the ports and registers. The same testbench therefore passes at either
period, and a set, the first coefficient and the resets keep their counts in cycles. In
time the first coefficient comes 783.3 ns after the last beat instead of 839.3 ns.

The grade's timing limits follow the 1.4 GHz grade's rules at its own period:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.4 GHz
     - 1.5 GHz
   * - ``clk`` period, setup uncertainty
     - 714.286 ps, 21.429 ps
     - 666.667 ps, 20 ps
   * - ``aclk`` period, setup uncertainty
     - 1,428.571 ps, 42.857 ps
     - 1,333.333 ps, 40 ps
   * - hold uncertainty, OCV derate
     - 8 ps, 5% (10% on SRAM delays and on the setup and hold checks at SRAM inputs)
     - 8 ps, 5% (10% on SRAM delays and on the setup and hold checks at SRAM inputs)
   * - west pilot stream, input delay
     - 290 ps
     - 290 ps
   * - east coefficient, model and replay interface
     - 320 ps
     - 320 ps
   * - AXI4-Lite
     - 700 ps
     - 700 ps
   * - scan pins in functional mode
     - 357.143 ps
     - 333.333 ps
   * - SRAM power added for drop, 256-word and smaller macros
     - 3 mW and 1.5 mW
     - 3.22 mW and 1.61 mW

The port budgets keep their absolute delays, so the block keeps less of each period at its
ports: 376.7 ps of ``clk`` after a pilot input instead of 424.3 ps, 346.7 ps before an
east output instead of 394.3 ps, and 633.3 ps of ``aclk`` on the AXI ports instead of
728.6 ps. The static drop limit stays at 2.5% per rail, SLVT at 28% of the cells, and
signals on M1 to M7.

The grade is synthesized for its own clock and has its own clock tree, so its insertion
delay differs from the 1.4 GHz grade's; the integration notes give both. Its layout
settings differ from the 1.4 GHz grade's in three points, set in the grade's settings file
(``flow/grade_1500.tcl``): hold repair on the global routes stops 10 ps above zero (8 ps at
1.4 GHz), those routes are timed by the extraction rules, and repair keeps 10% of each slew
and load limit in hand.

Release 1.5 figures
-------------------

Both grades were laid out again for release 1.5 (commit 5b3d17f), which closes the replay
window at a pair's acceptance (section Replay), margins the SRAM input checks and times
``scan_en`` in shift mode. The clock insertion delays, the port timing and the power
therefore change; the integration notes give the same figures with their method.

Clock insertion delay, mean over the flip-flops, from the clock pin without a driver on
the hand-off views (early / late, ps), and sign-off's mean arrival at the port registers
with the pin driven and the 5% derate:

.. list-table::
   :header-rows: 1

   * - Grade, corner
     - ``clk``, views
     - ``aclk``, views
     - ``clk`` / ``aclk``, sign-off
   * - 1.4 GHz, slow
     - 269.7 / 282.5
     - 276.3 / 283.1
     - 288.8 / 284.5
   * - 1.4 GHz, typical
     - 199.6 / 208.5
     - 205.3 / 210.1
     - 212.8 / 211.2
   * - 1.4 GHz, fast
     - 159.9 / 166.7
     - 163.9 / 167.3
     - 169.9 / 168.0
   * - 1.5 GHz, slow
     - 272.2 / 284.8
     - 291.8 / 299.2
     - 292.0 / 300.6
   * - 1.5 GHz, typical
     - 202.3 / 210.9
     - 217.6 / 222.5
     - 215.4 / 223.6
   * - 1.5 GHz, fast
     - 162.8 / 169.2
     - 174.5 / 178.0
     - 172.2 / 178.9

The port budgets count from the mean arrival and keep their values, so the port timing
follows from these delays. Against the clock pin, with the 5% derate, ``pil_valid`` needs
-38.9 ps of setup and 125.3 ps of hold at the slow corner at 1.4 GHz (-66.2 and 167.3 ps
at 1.5 GHz), and ``coef_data[95]`` leaves the block 535.3 ps (late) and 450.1 ps (early)
after the clock pin's edge (540.0 and 463.5 ps at 1.5 GHz); the integration notes list the
other ports compared. Sign-off's functional slack is +28.9 ps of setup at SS and +9.9 ps
of hold at FF at 1.4 GHz, and +18.7 and +8.0 ps at 1.5 GHz.

Power on the testbench workload, from sign-off with the standard cells broken down by kind
and by unit (mW; SRAM figures are estimates from the kit's abstract model):

.. list-table::
   :header-rows: 1

   * - Part
     - 1.4 GHz
     - 1.5 GHz
   * - all, sign-off
     - 104.35
     - 111.60
   * - macros (Liberty and sign-off's adder)
     - 70.97
     - 75.93
   * - standard cells (release 1.4 target)
     - 33.38 (34.25)
     - 35.67 (37.63)
   * - flip-flops
     - 12.89
     - 14.22
   * - clock tree buffers and clock gates
     - 6.83
     - 6.74
   * - logic
     - 11.15
     - 11.88
   * - setup and hold repair
     - 2.43
     - 2.72
   * - port buffers, slew repair, spares and ties
     - 0.09
     - 0.11
   * - of the standard cells, ``u_lane_0``
     - 22.41
     - 24.38
   * - of the standard cells, ``u_fit``
     - 4.56
     - 4.57

Internal interfaces
-------------------

The units pass one-cycle pulses and registered levels on ``clk``. Each unit's own clock
gate sits inside it. ``rst`` is the synchronized core reset, active high.

The ingest writes four raw banks a beat (``raw_wdata[j]`` goes to bank
``4 * raw_column + j``, j = 2 row + parity). It pulses ``pair_accept`` in the cycle after
the last beat of an accepted pair and ``pair_drop`` for a dropped one.

The smoother streams ``entry_*`` in pilot-major order and requests smoothed-bank writes;
the fit owns the smoothed banks' ports and grants the smoother's writes. ``pilot_data``
carries the derotated matrix as a (H_xx) in bits 31:0, b (H_xy) in 63:32, c (H_yx) in 95:64
and d (H_yy) in 127:96, each {im, re}.

The feeder issues bins in order, ``bin_valid`` every cycle at two lanes and every other
cycle at one lane, and delivers pilot q with ``pilot_valid`` at least one cycle before
issuing bin 8(q - 1) (bin 0 for q = 0), and not before issuing bin 8q - 14. A lane keeps
three pilot registers, indexed by pilot mod 3. ``FEED_DEPTH`` (in ``cei_pkg``) is the number
of cycles from a smoothed-bank read to the pilot's ``pilot_valid``, and ``LANE_DEPTH`` the
number from a bin's issue to its lane's ``out_valid``. The east register adds one cycle, so
the pipeline parts of a bin's depth come to ``FEED_DEPTH + LANE_DEPTH + 1``, 26 cycles; the
time that the pilot matrix waits in its register comes on top (section Bin lanes).
