..
   -------------------------------------------------------------------------
   run_19.rst   Record of run 19
   -------------------------------------------------------------------------

2.20 Run 19, the twiddle box and the ECO's clock lift in a full run
-------------------------------------------------------------------

Run 19 is ``make signoff FLOW_THREADS=12 THREADS=12`` in a clean clone of
commit 1d863fe, with an empty build folder, every stage at 12 threads. Against
run 18 it holds the twiddle box at placement, the ECO's lift of early clock
subtrees, the shortening of hold delay cells on near-critical paths, slew
buffering ahead of the ECO's timing repair, and the ECO's setup repair held
to 250 moves. It started at 05:44 and ended at 08:40 (GDS at 08:01).

Stages
~~~~~~

The figures are from the stage logs, at the slow corner in ``func``. Up to
the end of global routing every figure equals the twiddle-box trial of run
18's record, run at the same 12 threads.

.. code-block:: text

   placement      wns -0.22  tns -1.57                    (placement parasitics, ideal clocks)
   clock tree     wns -0.07  tns -0.24                    (placement parasitics, propagated clocks)
   global route   no overflow, 5,865,105 um; step 64 min
                  setup -1.262 -> -0.128 ns (228 endpoints, the worst tenth repaired)
                  hold +0.051 ns after 136 hold buffers (repair 3,387 s)
   detailed route DRT-0199 Number of violations = 0. (14 min)
   before the ECO 5_3_pre_eco.odb on its own extraction (slow, 1.12 x nominal):
                  setup -1.266 ns, 50 endpoints, tns -24.3 ns
   ECO round 1    core tree 2.502 to 3.428 ns -> 2.788 to 3.411 ns (21 subtrees and
                  8 SRAM clock pins lifted; ECO extraction)
                  shift before  setup +0.264  hold -0.322 -> 110 hold buffers
                  func before   setup -0.949  hold -0.019  (extracted)
                  27 nets buffered for slew or load, setup repair to +0.013 ns
                  (11 endpoints), 80 hold buffers, 90 nets routed again (18 min)
   ECO round 2    func before   setup -0.046  hold +0.032  (extracted from round 1's routes)
                  func after    setup +0.048  hold +0.050
                  23 nets routed again; 3 antenna passes, ANT-0002 Found 0 net
                  violations (16 min)
   finish, GDS    6_report 4 min; seal ring, fill and density deck 9 min, density markers: 0

The setup repair in the ECO converged this time (round 1 from -0.867 ns
after the slew buffering to +0.013 ns, with no stall), so the 250-move bound
was not reached.

The routed database entered the ECO at -1.266 ns against the -0.43 ns
target. Its worst path runs from ``transform_bank`` in the averager's
control to the FFT datapath's ``multiplicand_re[16]`` through two buffers
that placement put in (``place42319``, ``sg13g2_buf_2``, 0.41 pF at 1.30 ns
of slew; ``place39261``, ``sg13g2_buf_2``, 0.58 pF at 1.48 ns): on the
global routes their nets were within their limits. The ECO's slew buffering
took these nets first (``eco: ... 27 nets over their slew or load limit on
extracted parasitics buffered``, setup -1.003 -> -0.867 ns).

Sign-off
~~~~~~~~

``signoff run -j 12 --record --out build/signoff`` (signoff 1.6d) on the
chip GDS ended ``SIGNOFF FAIL marchena_pna (not signed off): 24 passed;
failed: clocks; open: routing, slack, electrical``. Among the passes are
bench, coverage, mutants (905 s of it), gatesim, equiv, rtl, crossings,
constrained, exceptions, sdc, antenna, grid, parasitics, corners, macros,
placement, power (113.58 mW), ir (1.13% on ``VDD``, 0.96% on ``VSS``),
goals, lvs (27 of 27 items) and drc (3 of 3). The lines that are not
passes:

.. code-block:: text

   FAIL  clocks       slew/func/typ_1p20V_25C: 157 ps (at most 150),
                      u_core.u_spectral_avg.u_fft_datapath.half_sum_delayed[29]$_DFF_P_/CLK; 1 of 8308 pins over
                      (the same in shift)
   OPEN  electrical   slew/func/slow_1p08V_125C: 5 pins over; worst u_pad_test_mode/p2c 1.498 ns (at most 1.2),
                      _239553_/A 2.516 ns (at most 2.507)   (the same in shift)
   OPEN  slack        setup/func/slow_1p08V_125C: -0.090646 ns, u_fft_datapath.rr_low[8]$_DFF_P_/Q to
                      fft_write_data[28]$_DFF_P_/D; 4 of 17186 endpoints miss, by 0.2731 ns in all
                      hold/func/fast_1p32V_m40C: -0.003141 ns, half_sum_delayed[23]$_DFF_P_/Q to
                      fft_write_data[55]$_DFF_P_/D; 1 of 17141 endpoints miss (the same in shift)
   OPEN  routing      top_layer: 34 nets above Metal5 (the pads' own TopMetal2; tool row)

The recorded figures (``runs/signoff.csv``): setup -0.091 ns, hold
-0.003 ns, wire 4.281 m, cell area 1.491 mm2, power 113.58 mW, 167,777
cells after synthesis.

Own checks (``make own-checks``) on the final database with the sign-off
run's parasitics:

.. code-block:: text

   clock_skew_insertion_slow    FAIL   clk rise 7781 sinks, 2.722 to 3.348 ns, skew 0.626 (limit 0.6)
   clock_skew_insertion_fast    PASS   clk skew 0.421
   lane_table_slow              PASS   worst mismatch 0.510 ns (rxd_a[1], falling edge, falling data)
   lane_table_fast              PASS
   utilization                  PASS   52.41 %
   current_density              PASS
   scan shift: 4 of 4 chains pass (2,076 flip-flops each)
   routed nets: 98438, with wires above Metal5: 0
   XCHECK PASS
   first settled frame pair 15.01 dB, floor 14.99 dB over 3 frame pairs, +0.02 dB  (PASS)

Against run 17 (old RTL): setup -0.151 -> -0.091 ns, slew misses 8 -> 5
and load misses 2 -> 0, clk skew 0.748 -> 0.626 ns at slow, and the
reacquisition run passes. Hold went from +0.030 to -0.003 ns, and one clock
pin fails the clock slew limit at the typical corner.

Causes of the misses
~~~~~~~~~~~~~~~~~~~~

Each miss was read on the final database, on an extraction with the kit's
nominal rules (typical) or 1.12 times them (slow), which gave the same
157 ps as sign-off on the clock pin:

- Setup: ``_243272_`` (``sg13g2_xor2_1``) drives 165 fF at 2.11 ns of slew
  into ``place38261``; the stage takes 1.67 ns. The ECO's repair judged the
  net on its placement estimate.
- Clock slew: ``clock_leaf_77`` (``sg13g2_buf_8``, from the leaf step after
  the tree) at (2,340, 2,041) um drives two ``ram_word`` registers beside
  it in the FFT channel and ``half_sum_delayed[29]`` at (2,341, 1,724) um,
  316 um south across the lower FFT SRAM pair: 149 fF of wire, 93 ps at the
  driver and 158 ps at the far pin. The leaf step groups registers by the
  tree net that they were left on, not by place.
- Hold: ``fft_write_data[55]`` at the fast corner. The ECO rounds load both
  corners and read +0.050 ns; a session with the fast corner alone reads
  -0.014 ns on the ECO's extraction.
- Slew: the ``test_mode`` pad drives its ten test multiplexers across the
  core directly (as in run 17, 1.42 ns), and after the ECO's three antenna
  passes 30 antenna diodes as well: 1.498 ns against 1.2. The ECO's slew
  buffering skipped nets driven by a pad. ``_239544_`` (``sg13g2_o21ai_1``)
  at y = 2,041 drives three loads at y = 1,675 um, 9 ps over its limit.
- Skew: the four earliest core registers (``half_sum[8]``,
  ``half_sum_delayed[6]``, ``half_sum_delayed[8]``, ``table_cos[3]`` at
  2.722 ns) share one leaf of four; the next are two at 2.800 ns and the
  rest from 2.864 ns. The ECO lifts only subtrees of 16 sinks or more.

The last ECO
~~~~~~~~~~~~

Each cause above is small and local, so the flow gets a last ECO stage after
the two rounds (``flow/eco_final.tcl``, ``make eco-final``): an extraction
of the rounds' routes at three corners, a session with the fast corner alone
that lists hold misses under 0.02 ns, one with the typical corner alone that
lists clock sinks over 140 ps, and an edit session that buffers slew and
load misses (pad drivers included, unless a load is dont_touch) and setup
stages over 1 ns of slew, puts one buffer in front of each listed hold
endpoint whose setup keeps 0.5 ns, moves each listed clock sink to the
nearest leaf of the same clock gate if that is 100 um nearer, and lifts the
core tree's leaves whose registers all arrive more than 0.55 ns before the
latest sink by one buffer, where their hold keeps 0.15 ns. The changed nets
are then legalized and routed as in the rounds (``flow/eco_route.tcl``).

Trials of the last ECO on run 19's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each trial ran ``make eco-final`` at 3 threads in a work tree on a copy of
run 19's build folder, starting from its routed database after the two ECO
rounds, then the flow's finish stages (``do-finish``) and ``signoff run
--only slack,clocks,electrical,parasitics`` with the own clock-tree check.
The copy's pending list was still commit 1d863fe's, so the electrical check
reports its pending row as one to remove. The sessions that read the
misses found:

.. code-block:: text

   eco_final_find: 4 misses at the fast corner (target 0.02)     fft_write_data[55]/D -0.014 ns, window_high[21]/SCD -0.006 ns,
                                                                  two more at +0.005 and +0.007 ns
   eco_final_find: 1 misses at the typ corner (target 0.140)     half_sum_delayed[29]/CLK 0.158 ns

The first trial (commit 268bee7) buffered the ``test_mode`` pad's net, the
``o21ai_1`` net and the setup path's ``xor2_1``, put one buffer in front of
each of the four hold endpoints, moved ``half_sum_delayed[29]`` to a leaf
27 um from it, and lifted two leaves by buffers ahead of their leaf buffer.
Eleven nets were routed again, with no router marker left. Against run 19
at sign-off:

.. code-block:: text

                                 run 19              first trial
   setup, func, slow             -0.091 (4 endpoints) +0.091 ns
   hold, fast                    -0.003 (1 endpoint)  -0.050 ns (2 endpoints)
   electrical                    5 slew misses        none
   clocks                        1 pin at 157 ps      passes
   clk skew, slow / fast         0.626 / 0.421        0.499 / 0.380 ns

The new hold miss is ``half_sum_delayed[16]`` to ``fft_write_data[48]``,
two gates long. Its launching register's clock came 0.23 ns earlier (1.379
to 1.147 ns at the fast corner): the lift buffer ahead of one leaf changed
the pins of the net that feeds it and the other leaves, so that net was
routed again and its leaves came earlier. The edit session had read the
endpoint at -0.027 ns on placement estimates after its edits and did not
act on it. The stage now puts the lift buffers behind the leaf buffer, so
that the feeding net keeps its route, and brings back each endpoint whose
hold the edits lowered (to its former slack or 0.1 ns, single buffers,
where setup keeps 0.5 ns).

A second trial, with the lift buffers behind the leaf buffer and the hold
comparison (commit 08f5a24), was cut off with the machine that ran it after
the edit session and before its routing had ended. The edit session had
lifted two leaves by one buffer each (2.804 to 2.946 ns and 2.735 to 2.875
ns at the slow corner on its placement estimates), needed no hold buffer,
and read the edited endpoints' hold at +0.040 ns at least with both corners
loaded. Its routing, finish and sign-off figures were not kept; the next
full run from a clean clone carries the same stage.
