..
   -------------------------------------------------------------------------
   interface.rst   Ports, host protocol and registers
   -------------------------------------------------------------------------

============================================
Marchena-PNA Interface
============================================

1 Ports
=======

The chip has the ports below. Every signal port has its own pad. Input pads
are ``sg13g2_IOPadIn`` and output pads ``sg13g2_IOPadOut16mA``.

================  ====  =====  ===============================================
Port              Dir   Width  Function
================  ====  =====  ===============================================
``rxclk_a``       in    1      lane A forwarded clock, 50 MHz
``rxd_a``         in    8      lane A data, double data rate, I samples
``rxclk_b``       in    1      lane B forwarded clock, 50 MHz
``rxd_b``         in    8      lane B data, double data rate, Q samples
``clk``           in    1      core clock, 115 MHz
``rst_n``         in    1      chip reset, active low, asynchronous
``sclk``          in    1      SPI clock, 25 MHz at most
``cs_n``          in    1      SPI chip select, active low
``mosi``          in    1      SPI data in
``miso``          out   1      SPI data out
``test_mode``     in    1      0 in functional use, 1 in scan
``scan_en``       in    1      scan shift enable
``scan_in``       in    4      scan chain inputs
``scan_out``      out   4      scan chain outputs, 0 while ``scan_en`` is 0
================  ====  =====  ===============================================

In functional use ``test_mode`` and ``scan_en`` are held at 0.

2 Lanes
=======

2.1 Signalling
--------------

Each lane carries one byte on each edge of its forwarded clock, so one 16-bit
sample per clock period. The data is center-aligned: every byte is valid from
2.25 ns before to 2.25 ns after the clock edge that captures it. A sample is
sent as two bytes, the more significant first. A word may start on either edge,
and the receiver finds the boundary from the training pattern.

Lane A carries the in-phase sample and lane B the quadrature sample of the same
instant. Both are two's complement, full scale 1.0 (Q1.15).

2.2 Training
------------

The digitizer sends the training word ``0xA5C3`` on both lanes, then the
samples, starting on both lanes with the same sample. A lane is aligned once it
has received 16 training words in a row at one byte boundary. The first word
after that which is not the training word is sample 0, and every word from then
on is a sample, whatever its value.

The core compares the lengths of the two lanes' training bursts, modulo 16. If
they differ, because the first sample of one lane equals the training word, no
pair is taken, ``TRAINING_MISMATCH`` is set and a lane-pair reset follows,
after which the lanes wait for another burst. If sample 0 equals the training
word on both lanes, pairing starts with sample 1. The check applies only to
bursts that both lanes receive whole, so the digitizer must start a burst at
least 100 ns after the ``LANE`` reset ends.

The two lanes share a source in the digitizer but may arrive with any phase
relation. The core takes samples only in pairs, lane A and lane B of the same
index, and only once both lanes have passed training.

2.3 Elastic buffers and overflow
--------------------------------

Each lane writes its samples into an eight-word elastic buffer, and the core
removes one pair whenever both buffers hold a sample. The high-water mark of
each buffer, seen from its write side, is readable in ``LANE_HIGH_WATER``.

A write into a full buffer is an overflow. It sets the lane's sticky overflow
flag in ``STATUS``, adds one to ``DROP_COUNT`` and starts a lane-pair reset
(section 5), which empties both buffers. The lanes then wait for the training
pattern again.

3 Host port
===========

3.1 Frames
----------

The host port is an SPI slave in mode 0. ``mosi`` is sampled on the rising
edge of ``sclk`` and ``miso`` changes after the falling edge, most significant
bit first. ``sclk`` is low while ``cs_n`` is high. Every frame starts with an
8-bit command and a 16-bit word address.

==========  =====  ============================================================
Command     Code   Rest of the frame
==========  =====  ============================================================
``WRITE``   0x02   32-bit words, written to the address and the ones after it
``READ``    0x03   8 dummy clocks, then 32-bit words from the address onwards
==========  =====  ============================================================

A frame with any other command is ignored. A read fetches up to two words
ahead of the word being shifted out, so a read that ends just below the window
still counts as a window access. On a read, ``miso`` carries bit 31
of the first word after the falling edge that follows the 32nd rising edge of
the frame, and the host samples it on the 33rd rising edge. ``miso`` is 0
outside the data words of a read and while ``cs_n`` is high.

A write takes effect after the 32nd bit of its word. A frame that ends inside a
word discards that word. Each word of a frame goes to the next address, with no
wrap other than the 16-bit address counter's own.

3.2 Timing
----------

The timing below holds at the pads.

============================================  =========  =========
Parameter                                     Min        Max
============================================  =========  =========
``sclk`` period                               40 ns
``mosi``, ``cs_n`` setup to ``sclk`` rise     10 ns
``mosi``, ``cs_n`` hold after ``sclk`` rise   3 ns
``miso`` valid after ``sclk`` fall                       11 ns
``miso`` load                                            10 pF
``cs_n`` fall to first ``sclk`` rise          10 ns
``cs_n`` high between frames                  45 ns
``rst_n`` rise to ``cs_n`` fall               45 ns
============================================  =========  =========

``cs_n`` must not fall while ``rst_n`` is low. A frame that ``rst_n``
interrupts is ignored from the start of the reset to the rise of ``cs_n``,
and the next frame is received normally.

The eight dummy clocks of a read give the core time to fetch the word. With
``sclk`` at 25 MHz and ``clk`` at 115 MHz the fetch is done with at least four
dummy clocks to spare.

4 Registers
===========

4.1 Map
-------

Registers are 32 bits wide and addressed by word. Bits that the table does not
name read 0 and ignore writes, and so do addresses that it does not list. RO
registers ignore writes. W1C bits are cleared by writing 1. Every register is
reset by ``rst_n`` alone, unless the table says otherwise.

=======  ============================  ======  ==========  =========================================================================
Address  Name                          Access  Reset       Fields
=======  ============================  ======  ==========  =========================================================================
0x0000   ``CHIP_ID``                   RO      0x504E4131  identifier
0x0001   ``CONTROL``                   RW      0           [1:0] ``MODULATION``, [4] ``AVG_RUN``
0x0002   ``SOFT_RESET``                W1S     0           [0] ``LANE``, [1] ``SYMBOL``, [2] ``AVG``
0x0003   ``STATUS``                    RO/W1C  0           see 4.2
0x0004   ``LANE_HIGH_WATER``           RO      0           [3:0] lane A, [11:8] lane B
0x0005   ``SYMBOL_START``              RO      0           lane sample index, 32 bits
0x0006   ``CAPTURE_ARM``               W/RO    0           write: arm; read: [0] ``VALID``
0x0007   ``CAPTURE_DATA``              RO      0           [31:16] I, [15:0] Q
0x0008   ``CAPTURE_INDEX``             RO      0           lane sample index, 32 bits
0x0009   ``LOCK_STATUS``               RO      0           [1:0] ``STATE``, [15:8] ``REACQUISITIONS``, see 4.7
0x000A   ``LOCK_CONTROL``              RW      0x1         [0] ``ENABLE``, see 4.7
0x0010   ``TIMING_GAIN``               RW      see 4.4     [3:0] ``KP``, [11:8] ``KI``
0x0011   ``CARRIER_GAIN``              RW      see 4.4     [3:0] ``KP``, [11:8] ``KI``
0x0012   ``EQ_STEP``                   RW      see 4.4     [3:0] ``MU``
0x0013   ``REF_THRESHOLD``             RW      see 4.4     [15:0]
0x0020   ``AVG_FRAME_PAIRS``           RW      4           [15:0] frame pairs per average
0x0021   ``AVG_RELEASE``               W1S     1           [0] ``RELEASE``
0x0022   ``AVG_STATUS``                RO      0x3         [0] ``HOST_BANK``, [1] ``RELEASED``, [2] ``HOST_SATURATED``, [3] ``BUSY``,
                                                           [4] ``HOST_UNCONFIRMED``
0x0023   ``HOST_FRAME_PAIRS``          RO      0           [15:0]
0x0024   ``HOST_FIRST_INDEX``          RO      0           [15:0] phase sample index
0x0025   ``AVG_FRAME_PAIRS_DONE``      RO      0           [15:0]
0x0030   ``SYMBOL_COUNT``              RO/clr  0           32 bits
0x0031   ``PHASE_COUNT``               RO/clr  0           32 bits
0x0032   ``FRAME_PAIR_COUNT``          RO/clr  0           32 bits
0x0033   ``SYMBOL_CYCLES_MAX``         RO      0           [7:0]
0x0034   ``FRAME_PAIR_CYCLES_MAX``     RO      0           [15:0]
0x0035   ``DROP_COUNT``                RO/clr  0           32 bits
0x1000   ``WINDOW[0..511]``            RW      undefined   [15:0] half window
0x2000   ``BINS[0..1023]``             RO      undefined   host bank, two words a bin
=======  ============================  ======  ==========  =========================================================================

Writing any value to a register marked RO/clr sets it to 0.
``SYMBOL_COUNT`` counts equalizer output symbols, ``PHASE_COUNT`` every phase
sample, settled or not, and ``FRAME_PAIR_COUNT`` the frame pairs added to a
bank.
``SYMBOL_CYCLES_MAX`` is the most core cycles the equalizer has spent on one
symbol since the symbol-path reset, and ``FRAME_PAIR_CYCLES_MAX`` the most
cycles from the last sample of a frame pair to the end of its accumulation
since the averager reset. The counters at
0x0030 to 0x0032 and 0x0035 stop at their largest value.

4.2 Status
----------

``STATUS`` holds live state in its low byte and sticky flags above it.

=====  =====================  ======  =========================================
Bit    Name                   Access  Set when
=====  =====================  ======  =========================================
0      ``LANE_A_ALIGNED``     RO      lane A has passed training
1      ``LANE_B_ALIGNED``     RO      lane B has passed training
2      ``PAIR_RUNNING``       RO      both lanes aligned and pairs flowing
8      ``LANE_A_OVERFLOW``    W1C     lane A's buffer overflowed
9      ``LANE_B_OVERFLOW``    W1C     lane B's buffer overflowed
10     ``SYMBOL_DROP``        W1C     a recovered symbol found its queue full
11     ``AVG_DROP``           W1C     a phase sample found no free bank
12     ``WINDOW_ERROR``       W1C     the window was accessed while in use
13     ``TRAINING_MISMATCH``  W1C     the lanes' whole training bursts differed
                                      in length, and the pair was refused
14     ``FALSE_LOCK``         W1C     the carrier loop's lock detector judged a
                                      window false (section 4.7)
=====  =====================  ======  =========================================

4.3 Sample capture
------------------

A write to ``CAPTURE_ARM`` clears ``VALID`` and arms the capture. The next pair
that the core takes from the lanes is stored in ``CAPTURE_DATA`` with its lane
sample index in ``CAPTURE_INDEX``, and ``VALID`` is set. The lane sample index
counts pairs from 0 at sample 0 and restarts at every lane-pair reset.
``SYMBOL_START`` holds the lane sample index of the first pair that entered the
symbol path after its last reset.

4.4 Loop settings
-----------------

The gain fields are shifts: a field value of ``k`` gives a gain of ``2**-k``.
Their meaning and reset values are given in the specification with each loop.
``MU`` is the equalizer's step size shift. ``REF_THRESHOLD`` is compared with
``|r|**2 >> 16``, where ``r`` is the reference sample in Q1.15.

Each loop uses its register at the next use after the write reaches the core.
A new ``TIMING_GAIN`` or ``CARRIER_GAIN`` acts from the next symbol, and
``REF_THRESHOLD`` from the next phase sample. ``MU`` is applied to each of
the four products of a tap's weight update in its own cycle, so an update in
progress when ``EQ_STEP`` changes can mix the old and the new value, and
every later update uses the new value. The host cannot choose the symbol at
which a setting acts.

4.5 Half window
---------------

``WINDOW[n]`` for ``n`` from 0 to 511 holds the first half of a symmetric
1,024-point window as an unsigned fraction (0xFFFF is 65535/65536). Sample
``n`` of a frame is weighted by ``WINDOW[n]`` for ``n < 512`` and by
``WINDOW[1023 - n]`` above. The contents after power-up are undefined, so the
host writes the window before it first sets ``AVG_RUN``.

The window can be written or read only while the averager is stopped, that is
with ``AVG_RUN`` at 0 and ``BUSY`` in ``AVG_STATUS`` at 0. ``BUSY`` is 1 while
a frame pair is collected, transformed or added. An access at any other time is ignored, a read
returns 0, and ``WINDOW_ERROR`` is set.

4.6 Bins
--------

``BINS`` shows the bank that the host owns. Bin ``k`` (0 to 511) is at
``0x2000 + 2k`` and ``0x2001 + 2k``.

=============  =========  =====================================================
Address        Bits       Content
=============  =========  =====================================================
0x2000 + 2k    [31:0]     ``SUM[31:0]``, power summed over the bank's frame pairs
0x2001 + 2k    [15:0]     ``SUM[47:32]``
0x2001 + 2k    [31:16]    ``PEAK``, the largest frame-pair power of the bin
=============  =========  =====================================================

The power and its scaling are defined in the specification. Bin ``k`` is at
``k`` times the phase sample rate divided by 1,024.

4.7 Lock state
--------------

The carrier loop judges its own lock from the power of its decision error,
over windows of 1,024 symbols. The loop runs in attempts, each with an
acquisition of 4,096 symbols, and the window that ends 6,144 decisions into
an attempt is the first that is judged (decision 6,143 after a symbol-path
reset). Every later window is judged too. A window whose error power is at
the level of random decisions is a false lock, and the loop then begins a
new attempt from a different frequency, up to three times in a row and
eight times in all. A lane-pair reset, a change of ``MODULATION`` and the
setting of ``ENABLE`` also begin an attempt. The levels and the timing are
given in the specification with the carrier loop. ``LOCK_STATUS`` shows the
result, and ``LOCK_CONTROL`` holds the detector's enable.

=========  ======================  ======  ===================================================
Bits       Field                   Reset   Content
=========  ======================  ======  ===================================================
[1:0]      ``STATE``               0       0 acquiring, 1 locked, 2 false lock found with no
                                           restart left, 3 detector off
[15:8]     ``REACQUISITIONS``      0       restarts after a failed window since the last
                                           ``SYMBOL`` reset or ``rst_n``, stopping at 255
=========  ======================  ======  ===================================================

``STATE`` is 0 from reset and from the start of every attempt until a window
passes, and 1 after a passing window. It becomes 2 when a window fails after
three restarts in a row, or after eight restarts since the last ``SYMBOL``
or ``LANE`` reset, ``MODULATION`` change or ``ENABLE`` set, and then stays 2
until one of those events. No phase sample is settled in state 2. Every
failed window sets ``FALSE_LOCK`` in ``STATUS``, including one that moves the
state to 2. After a lane-pair reset ``STATE`` keeps its value until the new
stream's first decision and then becomes 0, and ``REACQUISITIONS`` is kept.

``LOCK_CONTROL`` holds the field below.

=========  ======================  ======  ===================================================
Bits       Field                   Reset   Content
=========  ======================  ======  ===================================================
[0]        ``ENABLE``              1       1 judges windows, 0 turns the detector off
=========  ======================  ======  ===================================================

``ENABLE`` at 0 turns the judging off. ``STATE`` reads 3, no window is judged
and no restart begins, and phase samples settle 12,288 samples after the
start of the attempt in progress (or the last mark in state 2), as they do
without the detector. Writing 1 again begins an attempt with a full
acquisition.

A verdict changes ``STATE`` and ``REACQUISITIONS`` in one core cycle, and
``FALSE_LOCK`` in ``STATUS`` one cycle later. A register read returns the
values of its access cycle (specification, section 4.6.2), so a host that
reads ``LOCK_STATUS`` before ``STATUS`` never sees a state left by a failed
window without its flag. ``LOCK_STATUS`` reads 0 in every cycle of the
16-cycle ``SYMBOL`` reset, from the cycle after the write, and ``STATE``
stays 0 until the first verdict (3 with ``ENABLE`` at 0). ``FALSE_LOCK`` is
kept through the ``SYMBOL`` reset. A new attempt also ends the settled
stream. Its first decision carries a mark, and the 12,296 phase samples from
the mark's sample on are not settled (section 6.2). A frame pair being
collected when the mark comes is discarded.

5 Resets
========

``rst_n`` resets the whole chip. Three soft resets in ``SOFT_RESET`` reset one
part alone. Writing 1 to a bit holds that reset for 16 core cycles, and the bit
reads 1 until the core-side reset that it drives ends. Writing 0 has no
effect. The registers of section 4 are
kept through every soft reset, except the ones named below, which return to
their reset values.

The ``LANE`` reset clears ``CAPTURE_ARM`` (``VALID``), ``CAPTURE_DATA``,
``CAPTURE_INDEX`` and ``SYMBOL_START``, because the lane sample index
restarts. It also clears ``LANE_HIGH_WATER``, because the mark is the elastic
buffers' own count. Every lane flush clears it in the same way, so after an
overflow the mark starts again from 0. The ``SYMBOL`` reset clears
``LOCK_STATUS``, which shows the carrier loop, and ``SYMBOL_CYCLES_MAX``. The
``AVG`` reset clears ``FRAME_PAIR_CYCLES_MAX``. ``LOCK_CONTROL`` is kept. A
capture armed before a lane-pair reset is dropped and must be armed again.

=============  ================================================================
Reset          Effect
=============  ================================================================
``LANE``       Both lane receivers and both elastic buffers. The lanes lose
               alignment and wait for training, the buffers are emptied, and
               the lane sample index restarts. An overflow starts the same
               reset.
``SYMBOL``     The symbol path from interpolator to residual phase. Its loops
               return to their start values, the lock state to acquiring with
               no restarts, and the sample index restarts at 0. Pairs that
               arrive meanwhile are taken from the lanes and discarded.
``AVG``        The spectral averager. Collection, transform and accumulation
               stop, the banks return to their reset state (host bank 1,
               released, no frame pairs) and phase samples are discarded.
=============  ================================================================

No interface accepts a transfer while the logic behind it is in reset. While
``AVG`` is active, window and bin accesses are ignored and reads return 0.
While ``LANE`` is active, the lanes take no words. The host port is reset only
by ``rst_n``, and it takes the next frame that begins after the wait of
section 3.2.

6 Ordering rules
================

6.1 Host and averager
---------------------

The host owns one bin bank until it writes ``RELEASE``. The averaging bank
adds each finished frame pair. When a frame pair finishes and the averaging
bank holds at least ``AVG_FRAME_PAIRS`` frame pairs while ``RELEASED`` is 1,
the banks swap: the averaging bank becomes the host bank, with its frame-pair
count in ``HOST_FRAME_PAIRS``, the phase sample index of its first sample in
``HOST_FIRST_INDEX`` and its saturation flag in ``HOST_SATURATED``, and
``RELEASED`` returns to 0. The released bank becomes the averaging bank, and
its first frame pair overwrites the old sums instead of adding to them. A
``RELEASE`` written in the cycle that ends a frame pair takes part in that
frame pair's swap decision.

Until the host releases its bank, the averaging bank keeps adding frame pairs.
A sum that would pass ``2**48 - 1`` stays there, and the bank's saturation flag
is set. The frame-pair count stops at 65,535.

A read of ``BINS`` between ``RELEASE`` and the swap returns the released bank,
which is not written until the swap. A read after the swap returns the new host
bank. Each 32-bit word comes whole from one bank, but the host must not read
after its release if it needs one average.

A frame pair that has been added waits in the averaging bank until the
carrier loop has judged the window after it, and the swap waits with it.
The swap is therefore decided when that verdict comes rather than when the
pair ends, at most 1,024 symbols later. ``HOST_UNCONFIRMED`` is 1 when the
host bank holds a frame pair on which no passing verdict followed, because
a window failed after it or the stream ended first (``SYMBOL`` or ``LANE``
reset, lane flush, ``MODULATION`` change or ``ENABLE`` set). The flag is final at the
swap and does not change while the host owns the bank, so it may be read
before or after the bins. The bank contents are the same as without the
wait, because the next pair always ends after the verdict. A pair that no
verdict follows, such as the last one before the lanes stop, stays in the
averaging bank until one of those events flags it.

6.2 Collection
--------------

Setting ``AVG_RUN`` starts collection at the next phase sample whose index is a
multiple of 2,048. Samples 0 to 1,023 of a frame pair are frame A and 1,024 to
2,047 frame B. Clearing ``AVG_RUN`` stops collection at once and discards the
frame pair being collected, but a transform already started finishes and is
added.

Phase sample indices count settled samples only. After ``rst_n``, a
``SYMBOL`` reset or the start of any attempt of the carrier loop (section
4.7), the first 12,288 phase samples counted from the sample centred on the
attempt's first decision (6,144 symbols, 492 us at 12.5 MBd) are not settled
while the loops acquire and settle again, and the averager ignores them. A
``LANE`` reset or lane flush ends settling at once and begins an attempt on
the new stream's first decision. While ``STATE`` in ``LOCK_STATUS`` is 2, no
sample is settled. The first settled sample has
index 0, so a frame pair that an event interrupts is discarded and never
reaches the sums, the peak hold or the frame-pair count.
``PHASE_COUNT`` counts every phase sample, settled or not.

A frame pair is transformed and added within 8,000 core cycles, while the next
one is collected. If both banks of the transform memory are busy when a phase
sample arrives, the sample is dropped, ``AVG_DROP`` is set and ``DROP_COUNT``
counts it. The rest of that frame pair is dropped too, each sample counted,
and collection restarts at the next multiple of 2,048.

6.3 Symbol path
---------------

The equalizer takes at most one symbol every 8 core cycles. A recovered symbol
that finds the two-symbol queue ahead of the equalizer full is dropped,
``SYMBOL_DROP`` is set, and ``DROP_COUNT`` grows by 2, one for each of its
samples.
