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
