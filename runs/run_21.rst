..
   -------------------------------------------------------------------------
   run_21.rst   Record of run 21
   -------------------------------------------------------------------------

2.22 Run 21, the closing run of release 1.0
-------------------------------------------

Run 21 is ``make signoff FLOW_THREADS=12 THREADS=12`` in a clean clone of
commit f73e336, with an empty build folder, every stage at 12 threads.
Against run 19 it holds the last ECO stage (``make eco-final``, with the
lift buffers behind the leaf buffer and the hold comparison of commit
08f5a24), slew buffering of pad drivers in the ECO rounds, and a pending
list without the slack and electrical rows. It started at 10:09 and ended
at 14:17 (GDS at 13:28); the continuous-integration script ran beside it
from 10:09 to 10:39, and the global route's repair took 4,289 s against
run 19's 3,387 s.

Run 20, a clean clone of commit 268bee7, was cut off in global routing with
the machine that ran it and decided nothing.

Stages
~~~~~~

The figures are from the stage logs, at the slow corner in ``func``. Up to
the end of detailed routing every figure equals run 19's, run at the same 12
threads.

.. code-block:: text

   placement      wns -0.22  tns -1.57                    (placement parasitics, ideal clocks)
   clock tree     wns -0.07  tns -0.24                    (placement parasitics, propagated clocks)
   global route   no overflow, 5,865,105 um
                  setup -1.262 -> -0.128 ns (228 endpoints, the worst 22 repaired)
                  hold +0.051 ns after 136 hold buffers (repair 4,289 s)
   detailed route DRT-0199 Number of violations = 0.
   before the ECO 5_3_pre_eco.odb on its own extraction (slow, 1.12 x nominal):
                  setup -1.266 ns, tns -24.269 ns (as run 19); worst path
                  transform_bank to multiplicand_re[16] through place42319
                  (0.41 pF, 1.30 ns of slew) and place39261 (0.58 pF, 1.48 ns)
   ECO round 1    core tree 2.502 to 3.428 ns -> 2.788 to 3.411 ns (ECO extraction)
                  shift before  setup +0.264  hold -0.322 -> 110 hold buffers
                  func before   setup -0.949  hold -0.019
                  8 SRAM outputs buffered, 1 delay cell shortened,
                  28 nets buffered for slew or load (the test_mode pad's net among them),
                  setup repair to +0.013 ns, 83 hold buffers, 93 nets routed again
   ECO round 2    core tree 2.730 to 3.421 -> 2.752 to 3.421 ns (2 subtrees lifted)
                  func before   setup -0.033  hold +0.032
                  func after    setup +0.053  hold +0.050
                  18 nets routed again; 3 antenna passes
   last ECO       see below; 6 nets routed again, DRT-0199 Number of violations = 0.
   finish, GDS    6_report at 13:15; seal ring, fill and density deck to 13:28, density markers: 0

The last ECO
~~~~~~~~~~~~

``flow/eco_final.tcl`` after the rounds, its misses read in sessions of one
corner each on its own three-corner extraction:

.. code-block:: text

   eco_final_find: 2 misses at the fast corner (target 0.02)
   eco_final_find: 1 misses at the typ corner (target 0.140)
   eco_final: 4 endpoints under 0.02 ns of setup, 1 nets with a driver slew over 1.0 ns on them
   eco: _158472_ from _243272_ (1 loads) now driven by final_setup_0
   eco_final: hold at ...fft_write_data[55]$_DFF_P_/D -0.011 ns at fast: final_hold_0 in front, setup slack now 2.453 ns
   eco_final: hold at ...window_high[21]$_DFF_P_/SCD -0.010 ns at fast: final_hold_1 in front, setup slack now 7.559 ns
   eco_final: clock pin ...half_sum_delayed\[29\]$_DFF_P_/CLK (0.158 ns at typical) moved from clock_leaf_77_net (316 um)
              to clknet_leaf_103_u_core.u_spectral_avg.datapath_clk (27 um), setup slack 5.374 -> 5.780 ns
   eco_final: core tree 2.740 to 3.404 ns, skew 0.663 ns
   eco_final: leaf clkbuf_leaf_103_... (3 registers) 2.803 -> 2.944 ns behind 1 buffers, hold slack was 0.324 ns
   eco_final: leaf clkbuf_leaf_34_... (4 registers) 2.741 -> 2.881 ns behind 1 buffers, hold slack was 0.171 ns
   eco_final: 2 leaves lifted, core tree now 2.875 to 3.404 ns, skew 0.529 ns
   eco_final: 0 buffers for hold that the edits lowered

These are the causes of run 19's misses, found again at the same places:
the ``xor2_1`` across the lower FFT SRAM pair, the two fast-corner hold
endpoints, the clock sink 316 um from its leaf and the early leaf of four
registers. The ``test_mode`` pad's net was buffered in round 1 this time.

Sign-off
~~~~~~~~

``signoff run -j 12 --record --out build/signoff`` (signoff 1.6d) on the
chip GDS ended ``SIGNOFF OPEN marchena_pna (not signed off): 27 passed;
open: routing; not applicable: lock, frozen, rebuilt, levels, faults,
record``. The lock check is not applicable in a clone outside the project's
folder tree; ``signoff lock`` in the project folder reads ``LOCK PASS``.
The figures written to ``runs/signoff.csv``:

.. code-block:: text

   setup_slack_ns 0.036935   (func, slow: fft_control.step[2] to fft_write_data[116])
   hold_slack_ns  0.039542   (fast: half_sum_delayed[24] to fft_write_data[56])
   power_mw 113.577, wire_length_um 4.28102e+06, cell_area_um2 1.4909e+06, synth_cells 167777

Among the 27 passes: slack (36 of 36 items), electrical (19 of 19, no slew,
load or fanout miss), clocks (19 of 19, worst clock pin 53 ps at typical
against 150), ir (1.1301% on ``VDD``, 0.95825% on ``VSS``), lvs (27 of 27),
drc (3 of 3, the kit's extra rules not run), antenna, gatesim (24 of 24),
equiv, crossings, constrained, exceptions, sdc, mutants and goals. The
routing check stays open, as in every run since run 13:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 859 s
           fail top_layer: 34 nets above Metal5: clk on TopMetal2 at 1520.000 105.000 um, ...

The worst setup and hold path of each mode and corner, as the sign-off
command's timer printed them, are in ``runs/run_21_paths.txt``
(``scripts/worst_paths.py``).

Own checks (``make own-checks``) on the final database with the sign-off
run's parasitics, all passing:

.. code-block:: text

   clock_skew_insertion_slow    PASS   clk rise 7781 sinks, 2.867 to 3.346 ns, skew 0.479 (limit 0.6)
   clock_skew_insertion_fast    PASS   clk 1.255 to 1.628 ns, skew 0.373
   lane_table_slow              PASS   worst mismatch 0.523 ns (rxd_a[1], falling edge, falling data)
   lane_table_fast              PASS   worst mismatch 0.205 ns
   utilization                  PASS   52.41 %
   current_density              PASS
   scan shift: 4 of 4 chains pass (2,076 flip-flops each)
   routed nets: 98445, with wires above Metal5: 0
   XCHECK PASS
   first settled frame pair 15.01 dB, floor 14.99 dB over 3 frame pairs, +0.02 dB  (PASS)

After the run, on its final database: ``make views`` wrote and checked all
9 views (95 timing arcs in each model), and ``scripts/pointer_slack.tcl``
passed at both corners (worst slack 6.896 ns at slow, lane ``b`` read
pointer), and ``make antenna-strict`` (the kit's antenna deck with diodes
counted only on the layers that reach them) read the chip GDS in 1,878 s at
2 threads and found no marker (``markers: 0``).

Against run 19: setup -0.091 -> +0.037 ns, hold -0.003 -> +0.040 ns, slew
misses 5 -> 0, the clock pin at 157 ps -> none over (worst 53 ps), clk
skew 0.626 -> 0.479 ns at slow and 0.421 -> 0.373 ns at fast.

Sign-off at the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release commit 193e42b holds run 21's design files and its records.
``signoff run -j 12 --record --out build/signoff_release`` from a clean
clone of it, with run 21's build folder, ran from 14:38 to 15:15 and ended
with the same verdict, ``SIGNOFF OPEN marchena_pna (not signed off): 27
passed; open: routing; not applicable: lock, frozen, rebuilt, levels,
faults, record``, and wrote a ``runs/signoff.csv`` equal to run 21's. The
tag ``v1.0`` was then set on that commit. No full ``make signoff`` ran at
the release commit itself.

Routed database before the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed database still enters the ECO at -1.266 ns against the target of
-0.43 ns (5% of the period). Three attempts at its cause each moved it, and
none reached the target:

.. code-block:: text

   attempt                                                          entry (ns)
   FFT datapath in the 300 um channel between its SRAM pairs (run 15)   -3.509
   datapath south of the FFT block, 200 um channel, SPI unit at the
   east pads (runs 16 and 17; three placements tried in run 16)         -0.917
   twiddle box at placement (run 19, and run 21 unchanged)              -1.266
   (repair after global route with slew and load margins of 10%,
   at every full run since run 15)

What limits it is the repair at global route: it repairs only the worst
tenth of its failing endpoints (22 of 228 here), on global-route
estimates, and the two placement buffers of the worst path drive 0.41 and
0.58 pF on long FFT nets that their estimates held within limits. The ECO
rounds then mend them on extracted parasitics (28 nets, -1.003 to -0.867 ns
before the setup repair). The item stays in ``signoff/pending`` as
``eco_entry_setup``.
