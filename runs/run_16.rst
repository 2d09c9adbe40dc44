..
   -------------------------------------------------------------------------
   run_16.rst   Record of run 16
   -------------------------------------------------------------------------

2.17 Run 16, the FFT datapath's place, and a full pass from it
--------------------------------------------------------------

Run 15 entered its ECO at -3.509 ns because the FFT datapath, moved into
the channel between its SRAM pairs, was stretched along 1,670 um of it, and
the core tree's late tail lay in that channel (skew 0.912 ns). Run 16 first
tried three other places for the datapath, each from run 15's synthesis in a
work tree of its own at commit dbe623f with the flow files changed as below,
at 4 threads, up to global routing with its repair. Timing is at the slow
corner in ``func``; skew is ``scripts/clock_tree.tcl`` on the clock tree
database with placement parasitics (run 15's method for its trials).

=====  ==========================================  =========  ======  =====================  ==========
Trial  Floorplan and placement                     Placement  Tree    Global route,          Wire
                                                   wns (ns)   skew    setup before -> after  length (m)
                                                              (ns)    repair (ns)
=====  ==========================================  =========  ======  =====================  ==========
t1     200 um channel (the plan's), datapath       -0.22      0.527   -0.951 -> -0.153       5.94
       where global placement puts it, SPI unit
       at the east pads
t2     450 um channel, datapath registers mapped   -0.21      0.953   -1.105 -> -0.245       6.36
       into a 1,000 x 350 um box in its middle,
       held there while placement runs again
t3     300 um channel (run 15's), datapath not     0.00       0.770   not reached            6.09
       moved
=====  ==========================================  =========  ======  =====================  ==========

In t2 and t3 the latest sinks of the core tree are registers of the FFT
write-back in the channel (``fft_write_addr`` at 3.646 and 3.454 ns), as in
run 15: the tree builder reaches the channel only round an SRAM pair. In t1
the datapath stays south of the block, compact, and the latest sink is an
``fft_write_data`` register at 3.229 ns against the window SRAM's clock pin
at 2.702 ns. Its setup after the repair at global route, -0.153 ns with 51
endpoints, is within the 5% of the period that the closing target sets
before the ECO (setup reads about 0.6 ns worse on global-route parasitics
than when extracted), so t1 is the flow from commit cad4c65 on.

t1's first global route was stopped during its hold repair by a mistake in
ending the other trials' processes (one process group held all three), and
t3's global route with it; t2's had ended. The work tree of t1 was then set
to commit cad4c65, whose flow files equal the trial's but for comments and
the ECO, and ``make signoff`` went on in it from the clock tree database at
12 threads.

The ECO of run 15 left one net without a wire: ``net48419``, from a new
buffer (``rebuffer48420/X``) to ``_185095_/B``, 6 um long. The routed
database after the ECO had no wire on it while every other cell net had one,
so the incremental global route gave it no guide. The ECO now also routes
again every net whose pins changed while its cells stayed (pin swaps, loads
taken over from a removed buffer), and after detailed routing looks for cell
nets without a wire (``flow/unrouted.tcl``): on run 15's database it finds
``net48419`` and no other. Such nets get guides in a second incremental
global route and a second detailed route, and the ECO stops with an error if
one is still left.

Full pass from t1
~~~~~~~~~~~~~~~~~

``make signoff`` in t1's work tree at commit cad4c65, 12 threads from
global routing on (``FLOW_THREADS``, ``THREADS`` and ``FINISH_THREADS``);
placement and the clock tree are t1's at 4 threads. The figures below are
from the stage logs.

.. code-block:: text

   placement      wns -0.22  tns -1.47                    (placement parasitics, ideal clocks)
   FLW-0027 Unit spi: 102 registers and 416 cells of logic moved into (2490 1587) (2680 1727) um.
   clock tree     wns -0.07  tns -0.07, hold +0.01        (placement parasitics, propagated clocks)
                  clk skew 0.527 ns, 2.702 to 3.229 ns, 7,780 sinks
   global route   no overflow, 5,939,460 um; GRT step 24.5 minutes at 12 threads
                  repair_design: 149 buffers in 106 nets (64 slew, 58 load misses)
                  setup -0.951 -> -0.153 ns (93 -> 51 endpoints, the worst tenth repaired)
                  RSZ-0064 hold -0.059 ns after 7 hold buffers
   detailed route DRT-0199 Number of violations = 0. (25.4 minutes, with one antenna round)
   ECO            shift before  setup +0.330  hold -0.291  (extracted, slow; hold repaired in shift)
                  func before   setup -0.917  hold -0.006  (extracted)
                  func after    setup +0.010  hold +0.050  (placement estimates for changed nets)
                  249 SRAM input drivers made stronger, 3 SRAM outputs buffered,
                  14 setup endpoints repaired, 132 nets routed again (13 for pins that changed)
                  unrouted: 0 signal nets without a wire

Against run 15, the routed database entered the ECO at -0.917 ns in place of
-3.509 ns, and against run 13 (-4.70 ns) hold before the ECO is -0.006 ns in
place of -0.60 ns. The target of -0.43 ns (5% of the period) is not met: the
remaining misses are the FFT datapath's SRAM address and multiplier paths
that the repair at global route, limited to the worst tenth of its failing
endpoints, left at -0.153 ns on global-route parasitics.

Sign-off
~~~~~~~~

``signoff run --record`` (signoff 1.6d, 12 cores) on the database after the
ECO ended ``SIGNOFF FAIL``: 21 checks passed, among them bench, coverage,
mutants, gatesim, equiv, crossings, constrained, clocks, exceptions, sdc,
grid, ir (1.09%), power (113.1 mW), macros, placement, corners and goals.
It failed or left open these:

.. code-block:: text

   FAIL  antenna      net43501 on Metal2 at fanout43499/A (ratio 222.09, at most 200.00)
   FAIL  parasitics   nothing fails under the pending row marchena_pna:parasitics: remove the row
   OPEN  electrical   slew/func/slow_1p08V_125C: 8 pins over; worst _254683_/B 4.394 ns (at most 2.507)
                      capacitance/func/slow_1p08V_125C: 3 pins over; worst _238239_/Y 361.6 fF (at most 300)
   OPEN  slack        setup/func/slow_1p08V_125C: -0.19418 ns, twiddle_index[3]$_DFF_PN0_/Q to
                      table_cos[7]$_SDFF_PP1_/D; 6 of 17187 endpoints miss, by 0.5164 ns in all
                      hold/func/fast_1p32V_m40C: -0.030266 ns, window_wdata[9]$_DFFE_PP_/Q to
                      u_window_ram.u_macro/A_DIN[9]; 1 of 17138 endpoints miss
   OPEN  routing      top_layer: 34 nets above Metal5 (the pads' own TopMetal2; tool row)
   OPEN  lvs          gds/cells: 633924 cells differ between the GDS and the database
   FAIL  drc          the same GDS; its wells deck was stopped (below)

The parasitics check passes, which mends run 15's open net, and its pending
row is removed. The slew misses lie on a net from a ``sg13g2_nand3_1`` at
(1628, 2075) um in the FFT channel to a gate at (1752, 1709) um south of the
lower SRAM pair: 370 um, across the pair. The ECO repairs nets that its
estimates show; this one it did not repair. The setup misses run from the
FFT control's twiddle index to the datapath's twiddle table, and the hold
miss is one window SRAM data input. The setup and hold misses, the slew and
load misses and the antenna ratio are left for a second ECO round, which was
not run for lack of time.

The first GDS was wrong. The work tree's build folder had been seeded with
run 15's synthesis and its ``objects`` folder, and that folder's
``klayout.lyt`` gives the LEF files as paths relative to the DEF's folder,
one level shallower in run 15's clone. The merge log then read ``Macro not
found in LEF file: sg13g2_nor4_1 - creating dummy macro`` for every cell, and
each mirrored cell was streamed one row low. The density deck in ``make gds``
spent over 25 minutes on rule ``Slt.i_M1`` at 16.5 GB on that GDS (1 minute
in run 15). lvs reported every cell misplaced. The drc decks of the sign-off
run were stopped, and so was ``make signoff``'s own sign-off run, which had
begun on the same GDS. The technology file was written again by the flow,
the GDS streamed again with no missing macro, and the seal ring, fill and
density deck and ``signoff run --only lvs,drc,routing`` were run on it
(an ``--only`` run is no sign-off):

.. code-block:: text

   density markers: 0
   OPEN  routing      5 of 6 items passed (top_layer: the pads' TopMetal2, tool row)
   PASS  drc          3 of 3 items passed, 1997 s
   FAIL  lvs          27 of 28 items passed, 2236 s
           fail pending/*: nothing fails under the pending row marchena_pna:lvs: remove the row

LVS is clean on the second GDS and its pending row is removed.

Own checks on the final database with the sign-off run's parasitics:

.. code-block:: text

   clock_skew_insertion_slow    FAIL   clk rise 7780 sinks, 2.514 to 3.263 ns, skew 0.749 (limit 0.6)
   clock_skew_insertion_fast    PASS   clk skew 0.458
   lane_table_slow              PASS
   lane_table_fast              PASS
   utilization                  PASS   52.52 %, die aspect 1.097
   current_density              PASS
   scan shift: 4 of 4 chains pass (2,076, 2,076, 2,076, 2,075 flip-flops)
   routed nets: 99382, with wires above Metal5: 0
   XCHECK PASS

The reacquisition run was not repeated: the RTL is that of run 15, whose
run read +3.85 dB.
