..
   -------------------------------------------------------------------------
   equalizer.rst   Equalizer, carrier loop and slicer
   -------------------------------------------------------------------------

4.3 Equalizer, carrier loop and slicer
--------------------------------------

``equalizer`` filters the recovered samples with a T/2-spaced complex LMS
filter of ``TAPS`` taps (``EQ_TAPS``, 4 to 8). ``carrier_loop`` rotates each
output by the phase of a decision-directed loop, asks ``slicer`` for the
decision and returns the decision error to the equalizer. Both loops are
defined in symbols, so the decisions depend on the packet sequence alone and
never on the gaps between packets. The bit-exact definition is the reference
model ``Decider`` in ``model/decider.py``.

4.3.1 Formats
~~~~~~~~~~~~~

The table below gives the number formats. Shifts are arithmetic and round
towards minus infinity unless a rounding constant is named.

=======================  ===========  =============================================
Quantity                 Format       Note
=======================  ===========  =============================================
``x``, ``y``, ``z``      Q1.15        samples, equalizer output, rotated output
``err``                  Q1.15        saturated
weight ``w``             28 bits      Q3.25, saturated; multiplier takes ``w >> 10``
cosine, sine             Q1.15        magnitude at most 32767
``theta``, ``freq``      24 bits      units of 2 pi / 2**24, wrapping
detector ``pd``          26 bits
=======================  ===========  =============================================

4.3.2 Equalizer
~~~~~~~~~~~~~~~

Packet ``n`` carries ``x[2n]`` and ``x[2n+1]``. With ``x_k = x[2n+1-k]`` and
``t_k = w_k >> 10``, the output is

* ``y_i = sat((sum((t_ik x_ik) >> 10) - sum((t_qk x_qk) >> 10) + 16) >> 5)``
* ``y_q = sat((sum((t_ik x_qk) >> 10) + sum((t_qk x_ik) >> 10) + 16) >> 5)``

The centre tap ``k_c = 2 floor((TAPS-3)/2) + 1`` (1, 3 and 5 for 4, 6 and 8
taps) starts at 1.0 and every other weight at 0. It keeps two taps (one
symbol) behind it for every tap count. Without them, the 4-tap equalizer
converges along the slowest mode of its update, with a time constant of about
52,000 symbols at ``MU`` = 6 on the chip's input, and the 64QAM floor after a
reset falls for tens of thousands of symbols (section 4.4.5).

The update of packet ``n`` uses the error ``e`` of symbol ``n - 2`` and the
samples ``u_k = x[2n-3-k]`` of that symbol, with ``s = 5 + MU``:

* ``w_ik += ((e_i u_ik) >> s) + ((e_q u_qk) >> s)``
* ``w_qk += ((e_q u_ik) >> s) - ((e_i u_qk) >> s)``

It is applied after ``y(n)`` is formed, so the error of symbol ``n`` acts
from ``y(n+3)`` on. The errors of symbols -2 and -1 are 0.

Each tap has one multiplier, 18 bits by 16 bits because its second operand is
always a sample, pipelined over two stages behind an operand register. It
makes all eight products of its tap in the eight cycles of one symbol, in the
order below. Cycle 1 is the first cycle after the packet is taken, and a
product made in cycle ``c`` is available in cycle ``c + 3``.

=====  ==============  =============================================
Cycle  Product         Use
=====  ==============  =============================================
1      ``w_i x_i``     ``y_i``, summed over the taps in cycle 4
2      ``w_i x_q``     ``y_q``, summed in cycle 5
3      ``e_i u_i``     weight step of ``w_i``
4      ``e_q u_q``     weight step of ``w_i``, written in cycle 8
5      ``w_q x_q``     ``y_i`` complete in cycle 9
6      ``w_q x_i``     ``y_q`` complete in cycle 10, ``y_valid`` in 11
7      ``e_q u_i``     weight step of ``w_q``
8      ``e_i u_q``     weight step of ``w_q``, written in cycle 12
=====  ==============  =============================================

``in_ready`` is high from cycle 8 on, so packets are taken at least 8 cycles
apart for any tap count. Every read of ``w_i`` in the next symbol (cycle 9 at
the earliest) sees the write of cycle 8, and every read of ``w_q`` (cycle 13)
the write of cycle 12. Each weight half loads in its write cycle alone. The
weights use a load enable rather than a clock gate, because a gated register
with a non-zero reset value (the centre tap) is loaded in simulation only if
its reset has an edge or its clock runs during reset. ``symbol_cycles_max``
holds the most cycles from a packet taken to ``in_ready`` high again, which is
8.

The error of symbol ``n`` arrives 18 cycles after packet ``n`` is taken and is
first read in cycle 3 of packet ``n + 2``, at least 19 cycles after it. Errors
are held in two registers by symbol parity, so a late packet still finds its
own error.

4.3.3 Carrier loop
~~~~~~~~~~~~~~~~~~

With ``c`` and ``s`` the cosine and sine of ``theta(n)``, and
``pair(a, b) = ((a >> 8) + (b >> 8) + 64) >> 7``:

* ``z_i = sat(pair(y_i c, y_q s))``, ``z_q = sat(pair(y_q c, -(y_i s)))``
* ``err_i = sat(pair(p_i c, -(p_q s)) - y_i)``,
  ``err_q = sat(pair(p_q c, p_i s) - y_q)``
* ``pd = ((z_q p_i) >> 7) - ((z_i p_q) >> 7)``
* ``freq(n+2) = freq(n+1) + (pd >> KI)``
* ``theta(n+2) = theta(n+1) + freq(n+2) + (pd >> KP)``

``p`` is the slicer's point. During the first 4,096 symbols of an attempt
(section 4.3.7) it is ``R sign(z)`` per component instead, with ``R`` = 13107
(0.4) and ``sign(0) = 1``. That target pulls the gain and phase to the right
place for every modulation, where plain decisions would hold a 16QAM or 64QAM
signal at 0.25 FS input at half its level. All loop state starts at 0, and
symbols 0 and 1 are rotated by cosine 32767 and sine 0. The first attempt
begins at symbol 0 after reset and keeps its integral path. Every later
attempt, which begins at symbol ``n0`` with a start value ``f0`` (section
4.3.7), differs in two ways. ``freq(n0+1)`` is taken as ``f0`` in the update
of symbol ``n0``, and ``pd >> KI`` is taken as 0 for symbols ``n0`` to
``n0 + 4,095``, so ``freq`` is ``f0`` from ``freq(n0+2)`` to
``freq(n0+4,097)``. ``theta`` and the equalizer carry on.

The cosine and sine come from a 256-entry quarter-wave table of
``round(32767 sin(2 pi (i + 1/2) / 1024))``, addressed by ``theta[21:14]`` and
its complement, with ``theta[23:22]`` choosing signs and order. The table is
generated by the model into ``rtl/carrier_sine_table.sv``.

The loop runs on four shared 16-bit by 16-bit multipliers. The table below
gives its stages, counted from the cycle in which ``y_valid`` is high. The
phase of symbol ``n + 2`` is ready 10 cycles after ``y(n)``, before
``y(n + 2)`` can arrive 16 cycles later. It is stored in one of two registers
by symbol parity, so ``y(n + 1)`` always uses ``theta(n + 1)``. The parity
of the phase in use turns over in cycle 7, which is always before the next
``y_valid``. Every multiplier input is taken from registers that do not depend
on ``y_valid`` in the same cycle. The cosine, sine and target operands are
registered a cycle before their products start, and the other operand is
chosen by one-hot flags set a cycle ahead, with ``y`` taken in every cycle
outside cycles 4 and 5.

=====  ==========================================================
Cycle  Work
=====  ==========================================================
0      rotator products of ``y`` and ``theta(n)`` start
2      ``z`` formed, ``z_valid`` in cycle 3
3      slicer decides, ``slice_valid`` in cycle 4
4      target ``p`` chosen, products ``p c`` and ``p s`` start
5      detector products start, decision out (``dec_valid``)
6      error formed, ``err_valid`` in cycle 7
7      ``pd``, ``pd >> KP`` and ``pd >> KI`` formed
8      ``freq`` and ``theta`` updated
9      cosine and sine of ``theta(n + 2)`` stored, usable from cycle 10
=====  ==========================================================

4.3.4 Slicer
~~~~~~~~~~~~

Each component is decided alone. With ``D`` and the largest level ``L`` of the
modulation (1, 3 and 7), the level is ``2 c - L``, where ``c`` counts the
thresholds ``2 j D`` with ``|2 j| < L`` that are at or below the sample. A
sample on a threshold thus takes the level above it. The point is the level
times ``D``. Code 3 decides as 64QAM. The decision is registered one cycle
after ``z_valid``.

4.3.5 Decisions
~~~~~~~~~~~~~~~

``y(n)`` estimates symbol ``m = n - floor((TAPS-3)/2)``, whose on-time sample is
``x[2m]``. Decisions are sent for ``m >= 0`` only, with ``dec_index = m`` wrapping
at 2**16. ``dec_freq`` is ``freq(n)``, the frequency term inside
``theta(n) - theta(n-1)``, in units of 2 pi / 2**24 a symbol.

4.3.6 Gains
~~~~~~~~~~~

The loop settings and the reset values that they need are given below.

================  =============  =====  =================================
Register          Field          Reset  Effect
================  =============  =====  =================================
``EQ_STEP``       ``MU``         6      LMS step 2**-6
``CARRIER_GAIN``  ``KP`` [3:0]   3      proportional gain 2**-3 on ``pd``
``CARRIER_GAIN``  ``KI`` [11:8]  8      integral gain 2**-8 on ``pd``
================  =============  =====  =================================

With these values the model reaches a decision error level of -30 dB and no
symbol errors after about 5,000 symbols for QPSK, 16QAM and 64QAM, at 0.25 and
0.5 FS rms input, a carrier offset of plus and minus 1e-4 cycles a symbol, 1
degree rms phase noise, 30 dB SNR and a 0.1 echo half a symbol late, with 6
and 8 taps. With 4 taps that echo leaves -27 to -30 dB. ``freq`` settles at
the offset (1,678 units) with about 800 units rms of wander from the phase
noise.

4.3.7 Lock detector
~~~~~~~~~~~~~~~~~~~

At the reset gains the loop can settle on a false lock once the acquisition
target is dropped. During acquisition the sign target gives the integral
path little frequency information with 64QAM, so ``freq`` wanders by more
than 10**5 units, and the decisions take over from wherever it lies. In 9 of
the 32 64QAM model runs of section 4.4.5 the loop then holds a point where
the decisions are nearly random, and the measured floor is 12 to 15 dB high
in bins 16 to 511. ``carrier_loop`` therefore measures the power of its own
decision error and starts acquisition again when that power stays at the
level of random decisions.

**Attempts.** The loop runs in attempts. An attempt begins at symbol ``n0``,
and its first decision is ``m0 = n0 - floor((TAPS-3)/2)``. The first attempt
after a symbol-path reset is the exception. It has ``n0 = 0`` and ``m0 = 0``
for every tap count, so its acquisition covers symbols 0 to 4,095 and its
window ``k`` holds decisions ``1,024 k`` to ``1,024 k + 1,023``, which leave
as symbols ``floor((TAPS-3)/2)`` later. A later attempt begins for one of the
causes below, and its first decision leaves with ``dec_restart`` at 1 (the
mark). Every later attempt holds ``freq`` at its start value ``f0`` through
its acquisition (section 4.3.3).

==========================  ===========================================  ==================  ==========================
Cause                       ``n0``                                       Counts              ``f0``
==========================  ===========================================  ==================  ==========================
failed window (restart)     the symbol after the window's last decision  both incremented    0, +4,096, -4,096 for the
                                                                                             1st, 2nd, 3rd in a row
lane-pair reset             the first symbol whose decision ``m``        both cleared        0
                            has ``(2m - A) mod 2**16 < 2**15``
``MODULATION`` changed      the first symbol that takes the new value    both cleared        0
``ENABLE`` set              the first symbol that takes the new value    both cleared        0
==========================  ===========================================  ==================  ==========================

A symbol-path reset cancels a lane-pair attempt that has not begun. A
lane-pair reset that is still asserted when the symbol-path reset ends is
not cancelled, and its attempt begins by the rule of the table.

The counts are the restarts in a row (2 bits) and the restarts since the
last symbol-path reset, lane-pair reset, ``MODULATION`` change or ``ENABLE``
set (4 bits). ``A`` is the ``x_index`` of the first ``x_valid`` after
``lane_reset`` returns to 0, which ``carrier_loop`` latches from the ``x``
stream. ``MODULATION`` and ``ENABLE`` (``LOCK_CONTROL``, interface section
4.7) are taken into the loop in cycle 2 of every symbol, and the slicer uses
that copy. No attempt begins before decision 4, the first decision that
gives a reference sample. A change taken earlier acts at once without an
attempt, because the first attempt is still acquiring then.

From the rise of ``lane_reset`` until the new stream's attempt begins, no
window is judged and ``STATE`` keeps its value. The decisions of the old
stream that still leave the pipeline meanwhile carry no mark other than
that of a restart already due, and a ``MODULATION`` or ``ENABLE`` change
taken meanwhile begins no attempt of its own. Causes that meet in one symbol
begin one attempt, with the counts cleared if any cause other than a failed
window is among them.

The start values make every restart in a row begin from its own point, so a
later attempt does not repeat an earlier one, as it could if all started
from 0 with ``theta`` and the equalizer carried on. In the 8 design-set runs
tried (seeds 0, 1, 3 and 6 over the four groups of section 4.4.5), a start
held through acquisition locked 64QAM whenever it lay within 8,192 units
(6.1 kHz at 12.5 MBd) of the carrier offset, and QPSK and 16QAM within
16,384 units.
4,096 units (3.05 kHz) is the largest step for which every start stays
within 8,192 units of any offset within the specified 3 kHz (4,027 units).
An offset beyond that range can still be taken by the attempt whose start
lies nearest to it (section 4.3.8, case ``far_offset``).

**Windows.** For every decision the detector forms, per component,
``e = clamp(err >> 6, -127, 127)`` from the decision error of section 4.3.3
and adds ``e_i**2 + e_q**2`` to a 25-bit window sum. Window ``k`` of an
attempt holds decisions ``m0 + 1,024 k`` to ``m0 + 1,024 k + 1,023``, and the
sum starts again at 0 with every window. A 3-bit window count stops at 5, so
windows 0 to 4, which hold the acquisition and 1,024 symbols of settling,
are not judged and every later window is. Window 5 of the first attempt ends
at decision 6,143, which is symbol 6,143 + ``floor((TAPS-3)/2)``, and each
later attempt's window 5 ends at decision ``m0 + 6,143``. The phase samples
centred on the decisions of window ``k`` are exactly frame pair ``k - 6`` of
the attempt (section 4.4.5).

A window passes when its mean, ``sum >> 10``, is below the level of the
modulation in force at the window's first decision, given in the table
below. Each level is about half the mean that the model measured with the
loop forced off lock by a frequency error of 2**20 units a symbol (section
4.3.8, cases ``forced_*``), rounded to a power of two, so only the upper bits
of the mean are compared. The mean for an error spread evenly over a
decision cell is given as well. For QPSK the clamp cuts it from 21,843 to
17,168, and a rotating point does not fill the square cell, so the measured
mean is lower still. The locked means are the worst windows of
``tests/lock/lock_soak.py``. The margins are the ratios of the level to the
worst locked mean and of the forced mean to the level. Against the signal
power at the slicer, 65,536 in these units, the levels lie at -12.0, -15.1
and -21.1 dB.

==========  ====  =====  ============  ===========  ==============  ===================
Modulation  Code  Level  Even in cell  Forced off   Worst locked    Margins, locked /
                         (clamped)     lock                         false
==========  ====  =====  ============  ===========  ==============  ===================
QPSK        0     4096   17,168        10,841       119             15.4 / 4.2 dB
16QAM       1     2048   4,369         3,848        194             10.2 / 2.7 dB
64QAM       2, 3  512    1,040         1,085        255             3.0 / 3.3 dB
==========  ====  =====  ============  ===========  ==============  ===================

The false locks that the 64QAM run sets found for themselves had window means
of 1,013 to 1,163, 3.0 to 3.6 dB above the level.

**States.** The detector keeps the state below, which the host reads in
``LOCK_STATUS`` (interface, section 4.7).

==============  ====  =============================================================
State           Code  Meaning
==============  ====  =============================================================
``ACQUIRING``   0     after reset and after each attempt begins, until a window passes
``LOCKED``      1     the last judged window passed
``FALSE_LOCK``  2     a window failed and no restart was allowed
``OFF``         3     ``ENABLE`` is 0, no window is judged
==============  ====  =============================================================

A passing window sets ``LOCKED`` and clears the restarts in a row. A failed
window gives one ``false_lock`` event to the register bank. It then starts a
restart if fewer than 3 restarts in a row and fewer than 8 restarts since the
last clearing event have been made, incrementing both counts and the 8-bit
``reacquisitions``, which stops at 255 and is cleared only by the
symbol-path reset and ``rst_n``. Otherwise the state becomes ``FALSE_LOCK``
and stays there until a symbol-path reset, a lane-pair reset, a
``MODULATION`` change or an ``ENABLE`` change. So a signal that alternates
between passing and failing windows stops after 8 restarts, and at most 4
attempts fail in a row.

In ``FALSE_LOCK`` no window is judged and every decision leaves with the mark,
so that no phase sample settles. The mark is then only a marker. The loop
runs on decision-directed, with the slicer's target and its integral path,
and no start value is applied.

Clearing ``ENABLE`` sets ``OFF`` from the first symbol that takes it. The
windows run on unjudged, no restart begins and ``FALSE_LOCK`` is left, so
the marks stop. Phase samples then settle by the wait of section 4.4.5
alone, counted from the last mark, as they did before the detector existed.
A lane-pair reset or a ``MODULATION`` change still begins an attempt in
``OFF``. Setting ``ENABLE`` again begins an attempt with a full acquisition.

**Verdicts to the averager.** ``carrier_loop`` gives the averager two
one-cycle pulses, which hold a frame pair back from the host until the
window after it has been judged (section 4.5.7). ``lock_confirm`` comes with
every passing window, and with every window from window 5 on that ends in
``OFF``. ``lock_doubt`` comes with every failed window and with the first
symbol of an attempt begun by a lane-pair reset, a ``MODULATION`` change or
``ENABLE``, because no verdict will come on the pairs of the stream that
ended.

**Cycle slips.** The detector does not find a slip onto another valid point.
A phase jump of the transmitter, or a noise burst, can move the loop by 90
degrees (any multiple for QPSK and the QAM grids). The decisions are then
valid again, and the window passes unless the transient fills about a third
of it. The residual phase steps by the slip inside one frame, and that frame
pair is averaged with no flag.

**Timing.** The detector reads ``err`` in the cycle of ``err_valid`` and
writes only its own registers, which the loop reads as mode bits of the next
symbol. It adds no stage to the 10-cycle loop of section 4.3.3. Its timing is
counted from ``y_valid`` of the symbol that carries the decision.

=====  ==============================================================
Cycle  Work
=====  ==============================================================
2      ``MODULATION`` and ``ENABLE`` taken, attempt begun, and
       ``lock_doubt`` for an attempt of a lane-pair reset or the host
7      ``e_i``, ``e_q`` clamped and squared
8      squares added to the window sum, decision count advanced, the
       level taken at a window's first decision
9      at a window's last decision, mean compared with the level
10     state, counts, ``false_lock``, ``lock_confirm``, ``lock_doubt``
       and a due restart visible
=====  ==============================================================

``y(n + 1)`` comes at least 8 cycles after ``y(n)``, so its cycle 2 is cycle
10 or later of ``y(n)`` and always sees a restart due from it. The detector
needs the registers below, two 7-bit squarers and a 25-bit adder, about 500
cells by estimate.

=========================  =====  ==============================================
Register                   Bits   Content
=========================  =====  ==============================================
window sum                 25     at most 1,024 x 2 x 127**2 = 33,032,192
decision count             10     position in the window
window count               3      0 to 5, stops at 5
window level               2      modulation at the window's first decision
state                      2      table above
restarts in a row          2      0 to 3
restarts since clearing    4      0 to 8
``reacquisitions``         8      stops at 255
stream start ``A``         16     with a 1-bit wait flag
modulation, ``ENABLE``     3      copies taken in cycle 2
start of stream            3      decisions since reset, stops at 4
=========================  =====  ==============================================

4.3.8 Verification
~~~~~~~~~~~~~~~~~~

The unit testbench in ``tests/unit/decider`` wires the three units as in
``pna_core`` and compares every ``y`` and every decision, ``dec_freq``
included, with the model. Its packets come from the model's channel, with
4 to 30 cycles from one packet taken to the next offered, so the equalizer
runs at its 8-cycle limit and well below it. It also compares every
``dec_restart``, ``lock_state``, ``reacquisitions``, ``false_lock``,
``lock_confirm`` and ``lock_doubt`` with the model. The events of a symbol
(``MODULATION``, ``ENABLE``, ``lane_reset`` and ``x_index``) are applied
in cycle 9 of the symbol before, and a script can force the verdict of a
window, as the directed model cases below do. The cases are given in the
table below.

==========================  =====  ====  =======  =================================================
Case                        Code   Taps  Symbols  Content
==========================  =====  ====  =======  =================================================
``qpsk_taps6``              0      6     5,000    acquisition only
``qam64_taps6``             2      6     5,000    acquisition only
``qam16_taps4``             1      4     5,000    acquisition only
``qam64_taps8``             3      8     5,000    acquisition only
``qam64_restart_taps4``     2      4     14,000   seed 4, a false lock, one restart, locked
``qam64_restart_taps6``     2      6     14,000   the same with 6 taps
``qam64_false_lock_taps4``  2      4     26,000   15 dB, restarts from 0, +4,096 and -4,096,
                                                  ``FALSE_LOCK``
``qam64_restarts_taps4``    2      4     26,500   every window forced to fail, as ``restarts``
``qam64_bound_taps6``       2      6     64,500   forced fail and pass in turn, ``FALSE_LOCK``
                                                  at the ninth failure
``qam64_enable_taps4``      2      4     34,000   ``ENABLE`` cleared in ``FALSE_LOCK`` and set
                                                  2,500 symbols later, locked
``qam64_modulation_taps6``  2      6     16,500   16QAM, then QPSK before decision 4 (no
                                                  attempt), one restart, 64QAM at symbol 9,000
``qam64_lane_taps4``        2      4     13,500   a lane-pair reset with the restart of a forced
                                                  failure, ``MODULATION`` 3 while the new
                                                  stream is awaited, locked
==========================  =====  ====  =======  =================================================

Each scripted case fails on a ``carrier_loop`` without its rule: one start
value, no restart bound, no attempt on the new stream, ``ENABLE`` ignored,
no attempt on a ``MODULATION`` change, and no ``lock_doubt`` for an attempt
of the host or a new stream. The slicer's use of the copy taken in cycle 2
is not covered, because the testbench changes ``MODULATION`` only between
cycle 9 of one symbol and cycle 2 of the next.

``tests/lock/lock_cases.py`` runs the bit-exact model from reset through the
directed cases below, 64QAM at the reset gains with 4 taps unless the table
says otherwise, and fails when an event differs from the rules above. A
forced window fails at level 0 and passes at level 2**30, and a forced
frequency error holds ``freq`` at the carrier offset plus 2**20 units.

======================  ===============================================  ===============================================
Case                    Stimulus                                         Result
======================  ===============================================  ===============================================
``restarts``            every window forced to fail                      restarts at symbols 6,144, 12,288 and 18,432
                                                                         from 0, +4,096 and -4,096, each held through
                                                                         its acquisition, ``FALSE_LOCK`` at 24,575,
                                                                         every later decision marked, nothing settled
``far_offset``          seed 3, -12 kHz, first attempt forced off lock   the starts from 0 and +4,096 fail (means 852
                                                                         and 1,134), the one from -4,096 locks (144)
``forced_qpsk``,        forced frequency error until the first verdict   window 5 fails (10,841, 3,848 and 1,085), one
``forced_qam16``,                                                        restart, ``LOCKED`` at decision 12,287, first
``forced_qam64``                                                         settled sample 24,576
``bound``               windows forced to fail and pass in turn          ``FALSE_LOCK`` at the ninth failed window,
                                                                         ``REACQUISITIONS`` 8
``lane``                lane-pair reset at decision 11,143 of a locked   attempt at the first decision with ``2m``
                        stream, 3,000 lane samples dropped               at or after ``A``, ``STATE`` 0, counts
                                                                         cleared, verdict at ``m0 + 6,143``, first
                                                                         settled sample ``2 m0 + 12,288``, every later
                                                                         pair the pair of one window
``lane_after_restart``  lane-pair reset 40 symbols after a failed        the stream's attempt follows the restart and
                        window                                           its mark sets the anchor
``modulation``          64QAM signal with ``MODULATION`` 0, corrected    QPSK windows fail (about 13,800), ``FALSE_LOCK``,
                        to 2 in ``FALSE_LOCK``                           the write begins an attempt that locks
``enable``              ``ENABLE`` cleared in ``FALSE_LOCK``, set again  ``OFF``, samples settle 12,296 after the last
                        18,432 symbols later                             mark, setting it begins an attempt that locks
``bank``                frequency error forced from 200 decisions        window 9 passes (399), window 10 fails, the
                        before the end of window 9, ``AVG_FRAME_PAIRS``  bank with the pair of window 9 reaches the host
                        1, host releasing at once                        with ``HOST_UNCONFIRMED``, no clean bank has it,
                                                                         windows 5 to 10 all judged
======================  ===============================================  ===============================================

Every case was seen to fail on a model without one of its rules
(``--break``). The same start for every restart fails ``restarts`` and
``far_offset``. Levels of 2**20 fail the ``forced_*`` cases, ``far_offset``,
``modulation`` and ``bank``. No bound fails ``bound``, no attempt on a new
stream fails both lane cases, an ``ENABLE`` that is ignored fails ``enable``,
and a swap that does not wait for the verdict or a window count that wraps
at 8 fails ``bank``.

``tests/lock/lock_soak.py`` runs the model's decider at the reset gains with
4 taps on the impairments of section 4.3.6, at 0.25 and 0.5 FS rms, a carrier
offset of plus and minus 1e-4 cycles a symbol, and with and without the echo,
100,000 symbols in each of the 8 runs of a modulation. It compares each judged
window's decisions with the sent symbols, over the four turns and a few
symbols of lag. A window with at most 1% of wrong decisions was locked, so a
failed verdict on it is a false detection. The script fails on any false
detection and on any run that does not end locked. Its results are given
below.

==========  =========  ======  ================  ===========================
Modulation  Symbols    Runs    False detections  Worst locked mean, level
==========  =========  ======  ================  ===========================
QPSK        800,000    8       0                 119, 4096
16QAM       800,000    8       0                 194, 2048
64QAM       800,000    8       0                 255, 512
==========  =========  ======  ================  ===========================

One 64QAM run (seed 517) found a false lock in its first attempt and locked
after one restart, a correct detection. ``make lock`` runs this script, the
directed cases and both run sets of section 4.4.5 in about 4 minutes on 3
processes. With every level at 100
(``--level 100``) the script found 34 false detections in 11 runs and
failed.
