..
   -------------------------------------------------------------------------
   run_18.rst   Record of run 18
   -------------------------------------------------------------------------

2.19 Run 18, the equalizer change and two new ECO steps
-------------------------------------------------------

Run 18 is ``make signoff FLOW_THREADS=12 THREADS=12`` in a clean clone of
commit a256e78, with an empty build folder. Against run 17 it holds one RTL
change and two new steps in the ECO, each tried first in a third ECO round
on run 17's final database in a work tree at 4 threads. The run started at
01:21 and stopped in its first ECO round at 02:38, so it has no GDS and no
sign-off figures of a layout.

The trials below are read on the ECO's own extraction
(``flow/eco_extract.tcl``) with ``scripts/load_corner.tcl`` and
``scripts/clock_tree.tcl``, which gives other figures than the sign-off
command's extraction. Run 17's final database read this way is the
baseline:

.. code-block:: text

   run 17 final, ECO extraction   slow  setup -0.383 ns (18 endpoints)  hold +0.119
                                  fast  hold +0.022
                                  clk skew slow 0.797 ns (2.543 to 3.341), fast 0.416 ns

Equalizer centre tap
~~~~~~~~~~~~~~~~~~~~

The chip reacquisition run read +3.85 dB in run 17. Run from the same lane
sample as the chip's reset, the model gave the same first pair (22.33 dB),
the same floor (18.48 dB) and the same +3.85 dB. At the first settled pair,
the model was loaded with one loop's state from the same place in the
stimulus 65,536 phase samples later:

.. code-block:: text

   state loaded          first settled pair
   none                  22.64 dB
   equalizer weights     16.83 dB (at the floor)
   carrier loop          22.87 dB
   timing loop           22.65 dB

The equalizer was still converging. With 4 taps its centre was its oldest
tap, so it converged along the slowest mode of its update, with a time
constant of about 52,000 symbols at the reset step, and the 64QAM symbol
errors fell from about 5% to 0.1% only some 60,000 symbols after
acquisition. The centre tap now keeps two taps (one symbol) behind it, tap 1
in place of tap 3 with 4 taps, in ``equalizer.sv``, ``carrier_loop.sv`` and the
model (commit 55fbb44, review entry 19). The chip reacquisition run then
reads +0.02 dB (15.01 dB against a floor of 14.99 dB), and the sign-off
command's bench, coverage and mutant checks pass on the new RTL
(``--only lock,design,bench,coverage,mutants``: 18 of 18 bench items,
mutants 905 s).

Delay cells on setup paths
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 17's three failing endpoints carried hold delay cells that the hold
repair at global route had put there. On its final database with the
sign-off parasitics, the hold slack through each of them at the fast
corner was 0.56 ns or more, against 0.24 to 0.32 ns of delay each:

.. code-block:: text

   hold45815  min slack 0.564 through it  twiddle_index[3] to table_sin[2]
   hold45818  min slack 0.848             twiddle_index[0] to table_cos[7]
   hold45819  min slack 0.572             twiddle_index[5] to table_cos[7]

``trim_hold_cells`` in ``flow/eco.tcl`` now takes every delay cell on a path
within 0.3 ns of setup and gives it the shortest smaller size (down to
``sg13g2_buf_1``) that leaves its hold slack at both corners at 0.15 ns or
more. In the trial it shortened all 11 such cells:

.. code-block:: text

   eco: hold45815 sg13g2_dlygate4sd3_1 -> sg13g2_buf_1, setup -0.200 -> 0.342 ns, hold 0.433 ns
   eco: 11 delay cells on paths within 0.3 ns of setup, 11 made shorter
   after routing, ECO extraction   slow  setup -0.327 ns (16 endpoints)  hold +0.122
                                   fast  hold +0.022

Setup gained only 0.056 ns, because the next paths carry no delay cell. The
worst is now ``twiddle_index[1]`` to ``table_sin[11]``, 24 gates of the twiddle
address decode and table between two nets of 0.35 and 0.32 pF, each driven
by a ``sg13g2_buf_8``: the table logic lies far from both the FFT control and
the table registers. That is a placement cause, not touched in run 18.

Early subtrees of the core tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On run 17's final database the two halves of the core tree below the root
split differ. Under ``clkbuf_1_0_0`` the 3,518 sinks arrive between 2.515
and 2.688 ns (the window and bin SRAM pins first), and under
``clkbuf_1_1_0`` the 4,262 sinks between 2.597 and 3.263 ns, where the FFT
datapath tail lies. That tail cannot come earlier (run 17's tree trial), but
the early subtrees can come later. ``lift_early_clocks`` in
``flow/eco_clock.tcl`` walks the tree from the root. A subtree whose latest
sink lies more than a guard before the tree's latest gets ``sg13g2_buf_4``
cells at its input, one at a time, until its earliest register lies within
0.5 ns of the tree's latest. A subtree that reaches the tail is searched
below, and an SRAM clock pin still early after that gets buffers of its
own. It runs before the shift mode's hold repair, so that both modes' hold
repair mends what the later clocks shorten.

The trial (guard 0.3 ns, subtrees of 50 sinks or more, every test clock
multiplexer kept) lifted 15 subtrees and two SRAM pins:

.. code-block:: text

   eco_clock: core tree 2.525 to 3.318 ns over 7783 sinks
   eco_clock: clkbuf_2_0_0_core_clk, 1716 sinks: 2 buffers, registers from 2.621 to 2.886 ns
   eco_clock: core tree now 2.655 to 3.315 ns, skew 0.660 ns
   RSZ-0046 Found 62 endpoints with hold violations.   (shift, mended with 61 buffers)
   eco: 14 delay cells on paths within 0.3 ns of setup, 14 made shorter
   after routing, ECO extraction   slow  setup -0.314 ns (15 endpoints)  hold +0.121
                                   fast  hold +0.008
                                   clk skew slow 0.674 ns (2.646 to 3.320), fast 0.373 ns

Skew came down by 0.123 ns. The earliest registers left (the Farrow
interpolator's ``u_path_q.store`` at 2.646 ns) hang under a subtree that also
feeds the two lane test multiplexers, which the trial kept. Only the sclk
test multiplexer bears on a tight budget (``miso`` in shift), so run 18 keeps
that one alone, with a guard of 0.2 ns and subtrees down to 16 sinks. On
the trial's database, with the sign-off parasitics left on the unchanged
nets, that setting read 0.602 ns, which is not a routed figure. Hold at the
fast corner fell from +0.022 to +0.008 ns in the trial, which leaves little
margin.

Stages
~~~~~~

The figures are from the stage logs, at the slow corner in ``func``.

.. code-block:: text

   synthesis      1 min 35 s
   placement      wns -0.68  tns -6.36    (run 17: -0.22, -1.47)
                  global placement 11 min
   clock tree     wns -0.10  tns -0.37    (run 17: -0.07, -0.07)
                  clk skew 0.556 ns, 2.697 to 3.253 ns, 7,781 sinks (placement parasitics)
   global route   no overflow, 5,963,904 um; step 33 min
                  setup -3.080 -> -0.205 ns (151 endpoints, the worst tenth repaired)
                  RSZ-0064 hold +0.036 ns after 12 hold buffers
   detailed route DRT-0199 Number of violations = 0. (17 min)
   ECO round 1    before the ECO, ECO extraction: setup -3.440 ns (86 endpoints)
                  shift before  setup +0.386  hold -0.316
                  func before   setup -3.359  hold -0.095
                  RSZ setup repair: -0.672 ns from the 270th move on, then
                  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The equalizer change moved synthesis and placement: setup after placement
is -0.68 ns against -0.22, and global routing read -3.080 ns before its
repair against -0.951. The routed database then read -3.440 ns before the
ECO. Its worst path is a single net:

.. code-block:: text

   transform_bank$_DFFE_PN0P_/Q                                   3.110
   ... 19 cells ...
   _249707_/X (sg13g2_xor2_1)   0.521 pF  slew 6.662   +4.811    13.045
   u_fft_datapath.half_sum[8]$_DFF_P_/D                          13.544  arrival
   slack -3.440

An ``xor2_1`` drives 0.52 pF of routed wire to the FFT datapath. At global
route, on its estimate, the net was not over its limits. The step that
buffers such nets on extracted parasitics (``mend_slew``) came after the
setup repair in the ECO, and the setup repair, working on the next
endpoints at -1.38 ns and below, held -0.672 ns from its 270th move and
stopped with GRT-0703 after its 340th, as in run 15's fourth and fifth starts.
``make signoff`` went on to the sign-off run, which found no final database:
of its checks, bench (18 of 18), coverage, mutants, design and size passed,
and gate simulation of the synthesized netlist passed all 12 runs.

The first steps of the round ran. The tree lift found a later tail than on
run 17 (3.497 ns in the ECO's view), lifted 21 subtrees by one to three
buffers and six SRAM pins by one, and the shift mode's hold repair put 102
buffers in after it:

.. code-block:: text

   eco_clock: core tree 2.522 to 3.497 ns over 7782 sinks
   eco_clock: clkbuf_1_0_0_core_clk, 3453 sinks: 3 buffers, registers from 2.629 to 3.045 ns
   eco_clock: core tree now 2.733 to 3.523 ns, skew 0.790 ns
   eco: 7 delay cells on paths within 0.3 ns of setup, 6 made shorter

The subtree that holds the sclk test multiplexer, and subtrees of fewer
than 16 sinks, kept the earliest registers at 2.733 ns, so the lift left
0.790 ns in the ECO's own view, against 0.975 ns before it.

The next endpoints are the twiddle-table paths again. On the routed
database before the ECO the worst of them runs from the FFT control's
``twiddle_index[0]``, on a clock leaf at 3.074 ns, to the datapath's
``table_cos[4]``, on a leaf at 2.356 ns, through four wires of 0.16 to 0.42
pF (``_281188_`` nor2_2, ``wire47301``, ``place38686``, ``_282241_`` or4_2): 0.72 ns
of clock skew stands against the path before its wires do (slack -1.361
ns).

Slew buffering ahead of the repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mend_slew`` now runs before the ECO's timing repair. A first ECO round
with it, from run 18's routed database in a work tree at 12 threads,
buffered 21 nets, the 0.52 pF net among them, and the setup repair started
at -0.960 ns in place of -3.44 ns:

.. code-block:: text

   eco: 21 nets over their slew or load limit on extracted parasitics buffered
   repair_timing -setup, move 0      WNS -0.960   58 endpoints
   repair_timing -setup, move 377    WNS -0.696   u_fft_datapath.table_cos[4]
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The repair stalled on the twiddle-table path and stopped with the same
error after its 377th move, so this round has no routed result either.

Other checks on run 18's placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The CI steps after placement ran on run 18's placed database in its clone:
``make early`` passed sdc (25 of 25), constrained (19 of 19) and exceptions
(3 of 3), ``make check-floorplan`` met the floorplan and scan targets (4
chains of 2,076 flip-flops), and ``make scan`` passed 4 of 4 chains.

Twiddle table beside the datapath
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On run 18's routed database the twiddle index sat in the channel with the
FFT control, most table registers south of the lower FFT SRAM pair, and
the decode between them: the path to ``table_cos[4]`` ran from
``twiddle_index[0]`` at y = 2,121 um to ``_281188_`` at y = 2,041, a repeater
at x = 1,226 um round the west end of the pair, ``place38686`` at y = 1,727
south of it and ``_282241_`` at y = 2,049 in the channel again. A trial from
run 18's floorplan in a work tree at 12 threads holds the twiddle index,
the table registers and the decode logic that feeds them in a box south of
the pair, beside the datapath (``flow/place_units.tcl``), and places the rest
again around them. It was judged at global routing:

.. code-block:: text

   FLW-0027 Unit twiddle: 105 registers and 1180 cells of logic moved into (1800 1577) (2150 1727) um.

                              run 17     run 18     trial
   placement wns, tns         -0.22      -0.68      -0.22   -1.57
   clock tree wns             -0.07      -0.10      -0.07
   clk skew at the tree       0.527      0.556      0.504 ns (placement parasitics)
   global route wire          5.94 m     5.96 m     5.87 m
   setup before its repair    -0.951     -3.080     -1.262 ns (228 endpoints)
   setup after its repair     -0.153     -0.205     -0.128 ns (worst: carrier loop multiplier)
   hold after its repair      -0.059     +0.036     +0.051 ns (136 hold buffers; run 18: 12)
   global route overflow      0          0          0
   global route step          26.5 min   33 min     66 min

Setup at global routing is the best of the three runs, and the worst path
after the repair is no longer in the FFT block. The timing repair, however,
took 58 minutes against 26 in run 18, since the scan inputs of the FFT
datapath's ``ram_word`` registers held its hold pass at -0.270 ns from its
110th to at least its 200th iteration, and it put in 136 hold buffers
against 12.

The CI steps after placement pass on the trial's placed database as well
(early: sdc, constrained and exceptions; floorplan and scan targets; scan
shift through 4 of 4 chains). The box is kept in the flow for the next full
run. It was not routed in
detail, so it gives no figure before the ECO.

Outcome
~~~~~~~

Run 18 has no GDS, and run 17 stays the best routed database. It shows
that the ECO cannot close from where the flow now leaves the FFT twiddle
table: its control and table registers sit on clock leaves 0.72 ns apart,
with the decode logic spread between them, and the setup repair stops with
``GRT-0703`` before it ends, which no other ECO step can follow. That path
needs its fix at placement, and the twiddle box above is the one judged at
global routing. The equalizer change, the tree lift, the shorter delay
cells, the slew buffering ahead of the repair and the twiddle box are in
the flow for the next full run. What was not run: the routing, GDS, sign-off layout
checks and own checks of a layout with the new RTL.
