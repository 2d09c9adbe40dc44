..
   -------------------------------------------------------------------------
   specification.rst   Marchena-PNA design specification
   -------------------------------------------------------------------------

============================================
Marchena-PNA Specification
============================================

1 Design
========

Marchena-PNA measures the phase noise of a transmitter while it sends live
QPSK, 16QAM or 64QAM. A digitizer forwards complex baseband samples at 50 MS/s
over two source-synchronous lanes. The chip recovers symbol timing at 12.5 MBd,
equalizes, tracks the carrier and decides each symbol. It rebuilds the ideal
waveform from the decisions, takes the phase of the received samples against
it, and averages the spectrum of that phase over many frames. A host reads the
averaged spectrum and its peak hold over SPI.

The chip is one flat level, ``marchena_pna``, in IHP SG13G2. The top holds the
pad ring and one core module, ``pna_core``. Ports, registers and the host
protocol are specified in the interface document. This document gives the
architecture, the number formats, the clocking and the floorplan.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The constraints create the four clocks below, each named after its port. All
four are asynchronous to each other. The two lane clocks share a source in the
digitizer, so their frequencies are equal and their phase is unknown.

===========  ============  ==================  ======================  ======  ==============
Clock        Port          Functional period   Uncertainty setup/hold  Skew    Insertion
===========  ============  ==================  ======================  ======  ==============
``clk``      ``clk``       8.695 ns (115 MHz)  0.25 / 0.05 ns          0.6 ns  3.5 ns at most
``rxclk_a``  ``rxclk_a``   20 ns, both edges   0.4 / 0.4 ns            0.5 ns  3.5 ns at most
``rxclk_b``  ``rxclk_b``   20 ns, both edges   0.4 / 0.4 ns            0.5 ns  3.5 ns at most
``sclk``     ``sclk``      40 ns               0.8 / 0.8 ns
===========  ============  ==================  ======================  ======  ==============

Falling-edge capture uses the same clock with ``-clock_fall``. No generated
clocks are declared.

2.2 Modes
---------

In ``func`` every clock runs as above with ``test_mode`` and ``scan_en`` at 0.
In ``shift`` only ``clk`` is created, at 40 ns, with ``test_mode`` and
``scan_en`` at 1. A test multiplexer at the root of the ``rxclk_a``,
``rxclk_b`` and ``sclk`` trees then selects ``clk``, so every register is
clocked from the ``clk`` pad. Every clock gate is ``sg13g2_slgcp_1`` with its
test enable driven by ``scan_en``.

2.3 Resets
----------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in the ``clk``, ``rxclk_a`` and ``rxclk_b`` domains. The soft
resets of the interface document are held by the register bank for 16 core
cycles. That covers three lane clock periods (60 ns) for the lane
synchronizers plus the two-cycle release, and the longest pipeline of any unit
that they reset.

The ``sclk`` domain has no synchronizer, because ``sclk`` runs only inside a
frame. The shifter is cleared while ``cs_n`` is high or ``spi_enable`` is 0,
and leaves reset on the fall of ``cs_n``. That fall comes at least 10 ns
before the first ``sclk`` rise and is timed as a recovery check. The core
reset clears ``spi_enable``, which returns once a ``clk`` synchronizer has
seen ``cs_n`` high, so a frame interrupted by the core reset is ignored until
``cs_n`` rises. The request toggle and its held command, address and data are
cleared by the core reset alone, because the core may still be serving them
after ``cs_n`` rises.

In ``shift`` the reset synchronizers are bypassed, so ``rst_n`` controls every
flip-flop directly.

3 Data path
===========

3.1 Units
---------

Samples flow through the units below.

===================  ===========  ============================================
Unit                 Clock        Function
===================  ===========  ============================================
``lane_rx`` (x2)     lane         DDR capture, word alignment on training
``lane_fifo`` (x2)   lane, clk    eight-word elastic buffer, Gray pointers
``lane_pair``        clk          pops both buffers together, flush on overflow
``farrow``           clk          cubic Farrow interpolator, two-symbol queue
``gardner``          clk          Gardner timing error and loop filter
``equalizer``        clk          T/2-spaced complex LMS equalizer
``carrier_loop``     clk          rotator, phase detector, PI filter, NCO
``slicer``           clk          QPSK, 16QAM and 64QAM decisions
``rrc_regen``        clk          root-raised-cosine reference from decisions
``delay_line``       clk          256x32 SRAM, recovered samples by index
``phase_cordic``     clk          conjugate product, CORDIC angle, ramp removal
``spectral_avg``     clk          window, FFT, power, sum and peak per bin
``spi_slave``        sclk         SPI shifter and request handshake
``reg_bank``         clk          registers, soft resets, counters
``clock_reset``      all          test clock multiplexers, reset synchronizers
===================  ===========  ============================================

3.2 Streams between units
-------------------------

The units pass the streams below. A stream is a ``valid`` strobe of one core
cycle with its data. Only the queue ahead of the equalizer has a ``ready``.
Samples are two's complement Q1.15 unless the table says otherwise.

==================  ==============================  ==================================================
Stream              From, to                        Content
==================  ==============================  ==================================================
``sample``          ``lane_pair`` to ``farrow``     ``i``, ``q``: one lane pair, at most one a cycle
``x``               ``farrow`` to ``gardner``       ``index`` [15:0], ``i``, ``q``: recovered sample
                    and ``delay_line``              ``x[index]``, two a symbol
``timing``          ``gardner`` to ``farrow``       ``step`` [23:0]: correction from one symbol
``eq``              ``farrow`` to ``equalizer``     ``on``, ``mid``: ``x[2n]`` and ``x[2n+1]``,
                                                    with ``valid`` and ``ready``
``y``               ``equalizer`` to                equalizer output ``y(n)``, one a symbol
                    ``carrier_loop``
``err``             ``carrier_loop`` to             de-rotated decision error of ``y(n)``
                    ``equalizer``
``z``, ``slice``    ``carrier_loop`` and            rotated ``y(n)``, and its decision as levels
                    ``slicer``                      and as a Q1.15 point
``dec``             ``carrier_loop`` to             ``index`` [15:0] ``m``, level ``i`` and
                    ``rrc_regen``                   ``q`` [3:0], ``freq`` [23:0], ``restart``
``ref``             ``rrc_regen`` to                ``index`` [15:0], ``i``, ``q``, ``freq``,
                    ``phase_cordic``                ``restart``: reference ``r[index]``
``phase``           ``phase_cordic`` to             ``index`` [15:0], ``phase`` [15:0]:
                    ``spectral_avg``                residual phase, pi = 2**15, and
                                                    ``settled``
==================  ==============================  ==================================================

The recovered sample ``x[2n]`` is the on-time sample of symbol ``n`` and
``x[2n+1]`` lies midway between symbols ``n`` and ``n+1``. The index counts
from 0 at the first sample after a symbol-path reset and wraps at 2**16. A
decision with index ``m`` is the decided value of the symbol whose on-time
sample is ``x[2m]``. Decision levels are the odd integers -7 to 7, of which
QPSK uses 1 and -1, and 16QAM also 3 and -3. The ``freq`` field is the carrier
loop's frequency term ``freq(n)`` within ``theta(n) - theta(n-1)``, the phase
step of the NCO into that symbol, in units of 2 pi / 2**24 a symbol. The
``restart`` bit of a decision marks the first decision of a new carrier-loop
attempt, and every decision while the lock detector holds ``FALSE_LOCK``
(section 4.3.7). In ``FALSE_LOCK`` it is a marker only, and the loop runs on
decision-directed. ``rrc_regen`` passes it on with the first of the
decision's two reference samples, and it sets the settling anchor of
``phase_cordic`` (section 4.4.5).

The reference and the recovered samples meet by index. ``farrow`` writes
``x[index]`` into the delay SRAM at address ``index[7:0]``, and
``phase_cordic`` reads it back when ``rrc_regen`` produces ``r[index]``.

3.3 Symbol levels
-----------------

The slicer and the reference regenerator scale a level by the unit ``D`` of the
modulation, chosen so that the mean symbol power is 0.25 of full scale.

==========  ============  ===========  ========
Modulation  Code          ``D``        Q1.15
==========  ============  ===========  ========
QPSK        0             0.35355      11585
16QAM       1             0.15811      5181
64QAM       2 and 3       0.07715      2528
==========  ============  ===========  ========

4 Units
=======

.. include:: units/lanes.rst
.. include:: units/timing.rst
.. include:: units/equalizer.rst
.. include:: units/reference.rst
.. include:: units/averager.rst
.. include:: units/control.rst

5 Memories
==========

The eight SRAMs are kit macros behind one wrapper module per type. The
instance names below are fixed, and the floorplan finds the macros by them.

===================  ===================================  =============  =============================================
Instance             Macro                                Size (um)      Use
===================  ===================================  =============  =============================================
``u_delay_ram``      ``RM_IHPSG13_2P_256x32_c2_bm_bist``  702.8 x 137.0  recovered samples by index, A writes, B reads
``u_window_ram``     ``RM_IHPSG13_1P_512x16_c2_bm_bist``  236.8 x 191.3  half window, host access while stopped
``u_fft_ram0`` to 3  ``RM_IHPSG13_2P_512x32_c2_bm_bist``  685.5 x 219.8  two transform banks of two, A reads, B writes
``u_bin_ram0``, 1    ``RM_IHPSG13_1P_512x64_c2_bm_bist``  784.5 x 191.3  power sum and peak per bin, one per owner
===================  ===================================  =============  =============================================

At the slow corner the macros' clock-to-output is 6.25 to 6.86 ns of the
8.695 ns period and their input hold is 0.87 to 1.05 ns. Every SRAM output is
therefore captured by a flip-flop at the macro's pins with no logic in between,
and every SRAM input comes straight from a flip-flop, with a delay cell where
hold needs it. The read path then has about 1.1 ns of slack with no clock
advance. The delay pins are tied to 1 and the BIST ports are held off.

6 Floorplan
===========

6.1 Die and pads
----------------

The die is a pad ring on four sides around one core. The west side keeps the
previous chip's lane order of 22 pads, listed from north to south.

=========  =====================================================================
Position   Pads
=========  =====================================================================
1 to 4     ``rxd_a[7]``, ``rxd_a[6]``, ``rxd_a[5]``, ``rxd_a[4]``
5          ``rxclk_a``
6 to 9     ``rxd_a[3]``, ``rxd_a[2]``, ``rxd_a[1]``, ``rxd_a[0]``
10 to 13   core ``VDD``, core ``VSS``, ``IOVDD``, ``IOVSS``
14 to 17   ``rxd_b[7]``, ``rxd_b[6]``, ``rxd_b[5]``, ``rxd_b[4]``
18         ``rxclk_b``
19 to 22   ``rxd_b[3]``, ``rxd_b[2]``, ``rxd_b[1]``, ``rxd_b[0]``
=========  =====================================================================

Each lane clock sits in the middle of its own eight data pads, and the supplies
separate the two lanes. At 80 um a pad the row takes 1,760 um of the 2,130 um
between the west corners. ``clk`` enters in the middle of the south side with
``rst_n`` beside it. The host port and the test pads sit on the east side.
Every other side carries a core ``VDD``/``VSS`` pair and an
``IOVDD``/``IOVSS`` pair.

6.2 Core size
-------------

The core is sized from the cell area after scan, clock tree and repair, plus
the SRAMs, at 53% utilization. Utilization counts standard cells (without
fill, decap and taps) and macros over the core area.

The trial synthesis with 6 taps gave 1.11 mm2 of logic. Scan flip-flops raise
that to about 1.31 mm2, and the clock tree and repair add about 17.5%, so about
1.54 mm2 of cells is expected after routing. With 1.044 mm2 of SRAM, 53%
utilization needs a core of about 4.87 mm2. The core below (aspect 1.13) and the
die around it stand until the outline is frozen.

==========  ======================  =============
Outline     Size (um)               Area (mm2)
==========  ======================  =============
Die         3,040 x 2,770           8.42
Core        2,340 x 2,070           4.84
==========  ======================  =============

With 4 taps, run 5 placed 1.304 mm2 of cells, scan flip-flops included, which
gives 48.6%. The first routed run (run 8, commit 0619e54) holds 101,641
standard cells of 1.478 mm2 besides fill and taps, with the 1.044 mm2 of SRAM,
which gives 52.1% of the core, within 1 point of the 53% target. The die
aspect is 1.10. The outline is therefore frozen as below at RTL freeze, and
the RTL changes after it need a reason from a report, a review finding or a
failing test.

==========  ======================  =============
Frozen      Size (um)               Area (um2)
==========  ======================  =============
Die         3,040.0 x 2,770.0       8,420,800
Core        2,339.5 x 2,067.7       4,837,384
==========  ======================  =============

The pad ring takes 350 um on each side, the 180 um pad, the 70 um bond pad and
the 70 um seal-ring offset with a 30 um margin to the core ring. The 22 west pads
need 1,760 um of the 2,130 um between the west corners.

6.3 Fill and seal ring
----------------------

The kit's seal ring and the density fill go into the GDS's top cell only, so
the layout database stays as routed. Activ and GatPoly fill boxes go wherever
no cell lies within 1.2 um, the GatPoly box covering the Activ box. Metal1,
Metal4 and Metal5 take boxes on a pitch, and TopMetal1 and TopMetal2 larger
ones. On Metal2 and Metal3, which carry most of the routing in the logic, the
free space 0.42 um off every wire becomes the fill itself, cut by 0.42 um
slots every 3 um and kept to pieces of at least 1 um. Nothing is filled over
the SRAMs and pad cells.

6.4 Macro rows
--------------

Macros sit in rows with their pins facing the logic, in orientation R0 where
the pins face south and MX where they face north. They are never rotated,
because their pins lie on Metal2 along the bottom edge.

- The four FFT SRAMs form a face-to-face block in the north-east.
  ``u_fft_ram0`` and ``u_fft_ram1`` sit on the north edge (R0), and
  ``u_fft_ram2`` and ``u_fft_ram3`` under them (MX) and 200 um apart, with a
  channel of about 200 um between the pairs for the butterfly and address
  logic.
- ``u_window_ram`` sits on the north edge west of the FFT block.
- ``u_delay_ram`` sits below the FFT block in the middle of the core (R0),
  between the carrier loop and ``phase_cordic``.
- ``u_bin_ram0`` and ``u_bin_ram1`` sit on the south edge (MX), with a gap of
  about 160 um at the middle for the ``clk`` pad and the root of the core tree.
- A band of at least 150 um along the west edge holds no macro. The lane
  capture flip-flops sit within 100 um of their pads.

Every macro keeps a hard placement halo of 40 um. Each space between macros
holds the logic given in the table below, and a soft blockage, which admits
only buffers, is placed where that logic is clock buffering alone.

==========================================  ======  ====================================  ==============
Space                                       Width   Contents                              Blockage
==========================================  ======  ====================================  ==============
FFT channel, between the two FFT pairs      200 um  butterfly and address logic at the    none
                                                    SRAM pins
Corridor, ``u_fft_ram2`` to ``u_fft_ram3``  200 um  logic that joins the FFT channel to   none
                                                    the datapath south of the block
``u_fft_ram0`` to ``u_fft_ram1``            40 um   none                                  the halos
``u_window_ram`` to ``u_fft_ram0``          40 um   none                                  the halos
``u_bin_ram0`` to ``u_bin_ram1``            160 um  root of the core tree at the ``clk``  soft
                                                    pad
==========================================  ======  ====================================  ==============

An SRAM blocks Metal1 to Metal4 and leaves only east-west Metal5 above it, so
the about 240 nets between the FFT channel and the datapath cross the lower
pair through the corridor. They are kept short by the logic that they join,
which the placer puts into the corridor (about 1,000 cells). With a soft
blockage over the corridor, that logic moved out to both sides of the pair,
and at global route before repair 244 nets crossed the pair with 217,001 um of
guides and setup was -1.74 ns, against 131 nets, 121,608 um and -1.20 ns
without it (runs 23 and 24, in the runs table). The FFT channel keeps its
logic for the same reason, because every SRAM pin's net starts there.

The grid is a TopMetal1 and TopMetal2 ring and mesh fed from every core supply
pad, with Metal1 rails and Metal5 straps across each SRAM's Metal4 supply pins.
Signals route on Metal1 to Metal5 only.

7 Clock trees
=============

The core tree starts at the ``clk`` pad in the middle of the south side and
reaches every core flip-flop and the eight SRAM clock pins within 3.5 ns of the
pad at the slow corner, with 0.6 ns of skew over all its sinks. The kit's
fanout limit of 8 binds the tree, so a leaf cluster holds 8 sinks at most.

Each lane tree starts at its clock pad in the middle of its eight data pads.
The test multiplexer sits next to the pad. The 16 capture flip-flops, 8 on the
rising edge and 8 on the falling edge through a local inverter, hang on a
short first branch. The input pad is slow to fall (about 0.7 ns at the slow
corner against 0.15 ns to rise), so the falling-edge capture flip-flops see
the clock about 0.6 ns later than the rising-edge ones, and each data bit
arrives about 0.6 ns later when it falls. Each data path from pad to capture
flip-flop is matched to its branch's insertion within 0.8 ns at both corners,
for both data transitions. The plan puts the ``sclk`` tree at the east pads,
but in run 10 the placer put the SPI unit left of the core's middle (test
multiplexer at x = 772 um, ``sclk`` and ``miso`` pads at the east edge), so
``sclk`` and ``miso`` each cross about 1.9 mm of the core. No placement
region holds the unit at the east pads yet; this stays open.

The tree builder balances the SRAM clock pins with the registers at the
pins, without the macros' internal clock delay. It hangs the averager's clock
gate at a register leaf and builds the gated tree below it, which put the
gated registers about 1 ns after the rest, so the gate is then moved up the
core tree to the branch whose arrival is earlier by the gated tree's depth.
Each lane capture flip-flop gets delay cells in front of its data pin until
the mean of its rising and falling data delay lines up with its clock branch
at the slow corner, within 0.1 ns. After routing, the ECO stage resizes those
delay cells on extracted parasitics until each mean offset lies within
0.15 ns.

The tree builder leaves some core registers on a branch net that otherwise
feeds leaf buffers, at the end of a long branch wire. Each such group of
registers gets a leaf buffer of its own beside it, so that it sits one buffer
down like its neighbours. A tree net that drives more than 8 loads, as the
``sclk`` root did with 16, gets its loads split by location under new buffers
of the driver's kind, which adds the same stage to every load. The gated
averager tree gets the same leaf rule as the core tree; the lane and ``sclk``
trees do not, because their capture flip-flops belong on the short first
branch.

The ECO stage makes three more clock edits on the routed design, each on
extracted parasitics:

- In shift the ``sclk`` tree hangs from the core tree through the test
  multiplexer, whose test input the tree builder treats as one more core sink.
  The ``miso`` register then sees the whole core tree before its falling edge
  and the pad drives the tester's 10 pF for about 5 ns, which missed the shift
  mode's output budget by 0.45 ns in run 10. The test input is moved up the
  core tree to the first tree net at least 0.7 ns earlier than its leaf.
- An SRAM clock pin whose slew passes 0.4 ns at the slow corner, at the end
  of a tree wire that runs around the FFT SRAM block, gets a strong buffer of
  its own beside it (run 10: ``u_fft_ram0`` ``B_CLK`` at 0.42 ns against the
  macro's 0.38 ns at the fast corner).
- Registers on branch nets are given leaf buffers again, which serves a tree
  that was built before the gated tree had the rule.

Skew is the spread of arrivals over the sinks that share an active edge.
Skew, insertion and lane mismatch are measured on the routed design at the
slow and fast corners.

8 Test
======

Scan uses ``sg13g2_sdfrbp_1`` in four chains of about equal length, stitched
by location after placement. A ``sg13g2_dllrq_1`` lockup latch sits wherever a
chain passes from one clock tree to another. Within one tree, falling-edge
flip-flops come before rising-edge ones, so every flip-flop is one shift stage.
No tree's part of a chain ends on a synchronizer's first stage, since the
chain leaves it through a lockup latch or the scan output, and either would
then read the first stage outside its synchronizer. The scan ports stand in the
RTL, and each ``scan_out`` is forced to 0 while ``scan_en`` is 0 by a kit AND
gate, so no functional path reaches a test pad.

9 Timing budgets
================

The port budgets below are given at the pads against the clock at its own pad.

====================  =====  ===============================================================
Ports                 Mode   Budget
====================  =====  ===============================================================
``rxd_a``, ``rxd_b``  func   input delay 2.25 ns min, 7.75 ns max, both edges
``cs_n``, ``mosi``    func   input delay 3 ns min, 30 ns max, ``sclk`` rising
``miso``              func   output delay 9 ns max after the next ``sclk`` rise, 10 pF
other ports           func   input and output delay 0 ns min, 2 ns max, ``clk``
every port            shift  input delay 20 ns, output delay 0 ns min and 10 ns max, ``clk``
====================  =====  ===============================================================

In ``shift`` the tester changes inputs half a period after the clock edge and
strobes outputs 10 ns before the next edge. The lane margin left at the slow
corner is the 2.25 ns window less the data-to-clock mismatch (0.8 ns at most),
the pad's rise and fall difference, setup and 0.4 ns of uncertainty, about
0.9 ns.

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one
core period, 8.695 ns, with ``set_false_path -hold``, and no bound is longer.
No clock groups are declared. ``cs_n`` into its ``clk`` synchronizer is
bounded from a ``clk``-referenced copy of its arrival, 2 ns outside the chip,
like ``rst_n``. Its ``sclk``-referenced arrival, which counts 30 ns of host
timing, is not timed into ``clk``, because it has no relation to that clock
and the ``clk`` copy already bounds the same wire. The sign-off command's
crossing check asks for a bound on the ``sclk`` copy as well, which no bound
of one core period can meet, so that item stays in the pending list and
``scripts/cs_n_bound.tcl`` checks the ``clk``-referenced bound at both corners
in its place. The only multicycle paths are the two from the fall of ``cs_n`` to the falling-edge ``miso`` register, whose
first edge an assertion in ``spi_slave`` covers.

10 Size
=======

10.1 Tap count
--------------

``EQ_TAPS`` sets the size of the equalizer and is chosen at the trial
synthesis as the value whose cell count lies nearest the planned 31,000. The
table gives the chip's cell count after the flow's synthesis for each value
tried, with the buffers that ABC inserts and the flow removes before placement
left out. The SRAMs and pads are not counted.

========  ===========  ===========  ====================
Taps      Logic cells  Flip-flops   Logic area (mm2)
========  ===========  ===========  ====================
4         78,457       7,574        1.024
6         85,887       8,051        1.112
8         93,290       8,526        1.199
========  ===========  ===========  ====================

Every value lies well above the estimate, so ``EQ_TAPS`` is 4. The units that
outgrew their estimates most are the interpolator (two multipliers in each of
the I and Q paths, to keep up with bursts of input), the equalizer (about 2,200
cells for each 18x18 multiplier) and the carrier loop. With 8 taps the count
would also pass one and a half times the specification's cell limit of 62,000.

The smaller equalizer has a cost. In the model, an echo of 0.1 half a symbol
late leaves a decision error of -27 to -30 dB with 4 taps, against about
-30 dB with 6 or 8. The cases of the chip testbench have no echo.

11 Verification
===============

The sign-off command judges the RTL, the testbench, coverage, mutants and,
once a layout exists, everything after it. The project's own checks cover the
rest. Each was seen to fail once on a bad input, as the table gives.

=======================================  ==================================  ============================================================================
Check                                    Command                             Seen to fail on
=======================================  ==================================  ============================================================================
Unit testbenches                         ``make unit``                       a corrupted expected value and altered copies of each unit
Core streams against the model           ``tests/integration/run.sh``        a dump with one recovered sample changed
Four-state reset check                   ``make xcheck``                     copies of ``lane_pair``, ``spi_slave`` and ``clock_reset`` with one reset removed
Constraint gate of the flow              ``make place``                      a misspelled port and missing ``rxd_b`` delays
Supply and macro gates of the flow       ``make place``                      tie cells over the SRAMs and unconnected repair buffers
Floorplan and scan targets               ``make check-floorplan``            a copy with ``u_bin_ram0`` moved west, and in R0
Scan-shift simulation                    ``make scan``                       a netlist with two chain inputs swapped, and one with a scan enable tied low
Clock skew and insertion                 ``make own-checks``                 a placed database without a tree, and a skew limit tightened to 0.01 ns
Lane table                               ``make own-checks``                 a mismatch limit tightened to 0.1 ns
Crossing bounds                          ``make own-checks``                 lane ``a``'s write pointer, and ``cs_n``, bounded at two core periods (``make bound-trial``)
Utilization and die aspect               ``make own-checks``                 the placed database of run 5 (48.55%, outside 53% by more than 2 points)
Current density                          ``make own-checks``                 a current file from an unrouted grid with default activity (Metal1 over)
Density after fill                       ``make gds``                        the unfilled stand-in of the die (placed cells, no routing)
Strict antenna deck                      ``make antenna-strict``             an inverter whose Metal1 plate reaches its diode only through Metal2
Routed signal layers                     ``make own-checks``                 ``tests/cases/route_layers``, a net routed on TopMetal1
Lock and first pair, 64QAM run sets      ``make lock``                       the design set without the lock detector (``--no-check``)
Directed lock cases                      ``make lock``                       models without one rule each (``lock_cases.py --break``)
No false detection on locked loops       ``make lock``                       every level set to 100 (``--level 100``)
=======================================  ==================================  ============================================================================

The chip testbench has twelve runs, listed in ``design.json``. Its
spectrum runs compare every bin of the host bank with the model bit for bit,
and four runs compare the symbol, phase and frame-pair counters exactly after
the lanes stop. The core stream comparison runs the core without pads and
compares the recovered samples, the decisions and the phase samples with the
model one by one, which locates a mismatch that the spectrum alone would not.
