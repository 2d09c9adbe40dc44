..
   -------------------------------------------------------------------------
   run_23.rst   Record of run 23
   -------------------------------------------------------------------------

2.24 Run 23, the corridor through the lower FFT SRAM pair
----------------------------------------------------------

Run 23 is ``make signoff FLOW_THREADS=8 THREADS=8`` in a clean clone of
commit 1cdf125, with an empty build folder, every stage at 8 threads. Against
run 21 it changes one thing: the lower FFT SRAM pair stands 200 um apart
instead of 40 um (``flow/macro_place.tcl``). It started at 16:44 and
ended at 19:19 (2 h 35 min; GDS at 18:30), beside run 22 (12 threads) for its whole length.

Diagnosis
~~~~~~~~~

Run 21's routed database entered the ECO at -1.266 ns. Its worst path runs
from ``transform_bank`` to ``multiplicand_re[16]`` through ``place39261``
(``sg13g2_buf_2``), whose net joins a driver at (2220, 2037) um in the FFT
channel to three loads at (2220, 1667) um south of the lower SRAM pair: 375
um of pin box, 2,311 um routed, 0.565 pF extracted at the slow corner
against 0.245 pF on its global route (``scripts/rc_correlation.py`` on the
global-route SPEF of ``scripts/grt_probe.tcl`` and a nominal extraction of
``5_2_route.odb``, scaled by 1.12). Over the 1,000 nets with the largest
estimates the extraction and the global-route estimate agree (sum of
capacitances 1.08, median ratio 0.96), so the wire model is not the cause;
the detours are.

An SRAM blocks Metal1 to Metal4, and Metal5 runs east-west, so a net that
joins the channel to the datapath south of the block can cross the lower
pair only through the 40 um between its SRAMs or round its west end (its
east end meets the core edge). ``scripts/crossing_nets.py`` counts these
nets:

.. code-block:: text

   run 21, 5_2_route.odb   crossing nets 235: hpwl 140356 um, guides 322891 um, routed 276467 um

The fix gives them a corridor: ``u_fft_ram2`` moves 160 um west, so that the
lower pair stands 200 um apart, with 120 um of rows between the halos.
``scripts/check_floorplan.sh`` passes with it. It was judged at global
route before any repair, on a trial of the flow at 3 threads to the clock
tree (``scripts/grt_probe.tcl`` on each clock-tree database), and then in
the trial's flow global route, before the full run was started:

.. code-block:: text

                                   run 21 (40 um)        trial (200 um)
   placement wns / tns             -0.22 / -1.57 ns      -0.17 / -0.93 ns
   clock tree wns / tns            -0.07 / -0.24 ns      -0.28 / -1.32 ns
   clk skew at the clock tree      0.504 ns              0.578 ns   (scripts/clock_tree.tcl, placement parasitics)
   global route, no repair         -6.10 ns, tns -430.7  -1.20 ns, tns -79.8
   crossing nets, guides           236, 366,725 um       131, 121,608 um
   flow's global route step        228 failing endpoints, 121 failing endpoints,
                                   136 hold buffers,     56 hold buffers,
                                   repair 4,289 s        repair 52 s

Stages
~~~~~~

The figures are from the stage logs, at the slow corner in ``func``. Up to
the end of global routing every figure equals the 3-thread trial's.

.. code-block:: text

   placement      wns -0.17  tns -0.93                    (placement parasitics, ideal clocks)
   clock tree     wns -0.28  tns -1.32                    (placement parasitics, propagated clocks)
   global route   no overflow, 5,775,602 um (run 21: 5,865,105); step 4 min 56 s
                  repair_design: 17 slew, 19 load misses (run 21: 60, 36), 53 buffers
                  setup -0.990 -> -0.062 ns (121 endpoints, the worst 12 repaired)
                  hold +0.050 ns after 56 hold buffers (repair 42 s)
   detailed route DRT-0199 Number of violations = 0. (23 min 43 s)
                  crossing nets 131: hpwl 74,862 um, routed 103,549 um
   before the ECO 5_3_pre_eco.odb on its own extraction (scripts/entry_timing.sh):
                  slow: setup +0.025 ns, tns 0.000 ns, hold +0.078 ns
                  fast: setup +1.231 ns, hold -0.042 ns
                  (run 21: slow setup -1.266 ns, tns -24.269 ns; fast hold -0.199 ns)
   ECO round 1    core tree 2.512 to 3.061 ns -> 2.595 to 3.061 ns (2 SRAM clock pins
                  lifted; ECO extraction)
                  shift before  setup +0.731  hold -0.307 -> 50 hold buffers
                  func before   setup +0.278  hold +0.003
                  8 SRAM outputs buffered, 2 nets buffered for slew or load
                  (the test_mode pad's net among them), 25 hold buffers,
                  37 nets routed again (run 21: 28 nets buffered, 83 hold
                  buffers, 93 nets routed again)
   ECO round 2    shift before  hold -0.046 -> 8 hold buffers
                  func before   setup +0.279  hold +0.046
                  1 SRAM output and 1 net buffered, 1 hold buffer, 1 net routed again
   last ECO       1 hold miss at the fast corner (u_bin_ram1 A_DIN[4], 0.016 ns)
                  given a buffer; no setup, slew or clock pin miss; core tree
                  2.595 to 3.065 ns, skew 0.470 ns, no leaf lifted; 0 DRT
                  violations, ANT-0002 Found 0 net violations.
   finish, GDS    6_report 18:28; seal ring and fill to 18:30, density deck to 18:38, density markers: 0

The routed database now enters the ECO with setup met at the slow corner
and hold 0.042 ns short at the fast corner, against the targets of -0.43
ns and -0.1 ns, and the ECO mends only the last misses.

Sign-off
~~~~~~~~

``signoff run -j 8 --record --out build/signoff`` (signoff 1.6d) on the
chip GDS ended ``SIGNOFF OPEN marchena_pna (not signed off): 27 passed;
open: routing; not applicable: lock, frozen, rebuilt, levels, faults,
record``. The lock check is not applicable in a clone outside the project's
folder tree; ``signoff lock`` in the project folder reads ``LOCK PASS``.
The figures written to ``runs/signoff.csv``:

.. code-block:: text

   setup_slack_ns 0.279045   (func, slow: carrier_loop theta[16] to sin_hold[9])
   hold_slack_ns  0.044424   (func, fast: spi_slave req_addr[5] to req_addr[9] SCD)
   power_mw 112.118, wire_length_um 4.20236e+06, cell_area_um2 1.48638e+06, synth_cells 167777

Among the 27 passes: slack (36 of 36 items; shift's ``miso`` output +0.555
ns at slow), electrical (19 of 19, no slew, load or fanout miss), clocks
(19 of 19, worst clock pin 138.47 ps at typical against 150), ir (1.0927%
on ``VDD``, 0.95442% on ``VSS``), lvs (27 of 27), drc (3 of 3, the kit's
extra rules not run), antenna, gatesim (24 of 24), equiv, crossings,
constrained, exceptions, sdc, mutants and goals. The routing check stays
open on the pads' own TopMetal2, as in every run since run 13:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 1297 s
           fail top_layer: 34 nets above Metal5: clk on TopMetal2 at 1520.000 105.000 um, ...

The worst setup and hold path of each mode and corner are in
``runs/run_23_paths.txt`` (``scripts/worst_paths.py``).

Own checks (``make own-checks``) on the final database with the sign-off
run's parasitics, all passing:

.. code-block:: text

   clock_skew_insertion_slow    PASS   clk rise 7781 sinks, 2.593 to 3.046 ns, skew 0.453 (limit 0.6)
   clock_skew_insertion_fast    PASS   clk 1.106 to 1.369 ns, skew 0.263
   lane_table_slow              PASS   worst mismatch 0.545 ns (rxd_b[0], falling edge, falling data)
   lane_table_fast              PASS   worst mismatch 0.224 ns
   utilization                  PASS   52.32 %
   current_density              PASS
   scan shift: 4 of 4 chains pass (2,076 flip-flops each)
   routed nets: 98466, with wires above Metal5: 0
   XCHECK PASS
   first settled frame pair 15.01 dB, floor 14.99 dB over 3 frame pairs, +0.02 dB  (PASS)

After the run, on its final database: ``make views`` wrote and checked all
9 views (95 timing arcs in each model), ``scripts/pointer_slack.tcl``
passed at both corners (worst slack 7.044 ns at slow, lane ``b`` read
pointer). ``make antenna-strict FLOW_THREADS=4`` (the kit's antenna deck
with diodes counted only on the layers that reach them) read the chip GDS in
1,525 s and failed with 10 markers (run 21: none):

.. code-block:: text

   Ant.b_Metal3 2, Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2
   markers: 10

All ten lie on the two gate fingers of one input, ``place40036/A``
(``sg13g2_buf_1`` at 2,212 by 1,637 um, south of the lower SRAM pair), on
the net ``twiddle_re[14]`` (269 um routed, four loads, driven by the
register's Q): its cumulative ratio passes 200 from Metal3 up, so the metal
on the gate's side outweighs the gate before the layer that joins the
driver. The deck's markers carry no ratio. OpenROAD's ``check_antennas -net
{u_core.u_spectral_avg.u_fft_datapath.twiddle_re\[14\]} -verbose`` on the
final database reads the gate's cumulative ratio as 199.32 at Metal3 (against
200) and 217.20 at Metal4, under the 220 that may stand; the deck's own
ratio was not read. The sign-off command's antenna check, the
kit's deck and the router's own check (``ANT-0002 Found 0 net
violations``) pass on it. It is listed in ``signoff/pending`` as
``antenna_strict``.

Against run 21: setup +0.037 -> +0.279 ns, hold +0.040 -> +0.044 ns, clk
skew 0.479 -> 0.453 ns at slow and 0.373 -> 0.263 ns at fast, wire 4.281 ->
4.202 m, power 113.6 -> 112.1 mW, and the worst clock pin at typical 53 ->
138 ps (the last ECO holds clock pins to 140 ps and found none over).
