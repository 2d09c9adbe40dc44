..
   -------------------------------------------------------------------------
   run_17.rst   Record of run 17
   -------------------------------------------------------------------------

2.18 Run 17, a full pass from a clean clone at one commit
---------------------------------------------------------

Run 17 is ``make signoff FLOW_THREADS=12 THREADS=12`` in a clean clone of
commit 21548c1, with an empty build folder, from synthesis to the sign-off
run and the own checks. Every stage ran at 12 threads and the sign-off
command at 12 cores (``-j``, from ``THREADS``), with ``--record``. The
flow files are those of run 16 (commit cad4c65) with two changes: the ECO
runs two rounds (commit f987b93), and in each round antenna repair and
detailed routing alternate up to three times (commit 21548c1), since run
16's single repair left one net at a ratio of 222. The run started at
18:53 and reached the GDS at 21:12 (2 h 19 min).

Stages
~~~~~~

The figures below are from the stage logs. Timing is at the slow corner in
``func``.

.. code-block:: text

   synthesis      1 min 38 s (Yosys)
   placement      wns -0.22  tns -1.47                    (placement parasitics, ideal clocks)
                  global placement 10 min
   clock tree     wns -0.07  tns -0.07                    (placement parasitics, propagated clocks)
                  clk skew 0.527 ns, 2.702 to 3.229 ns, 7,780 sinks (scripts/clock_tree.tcl)
   global route   no overflow, 5,939,460 um; step 26.5 min
                  setup -0.951 -> -0.153 ns (93 -> 51 endpoints, the worst tenth repaired)
                  RSZ-0064 hold -0.059 ns after 7 hold buffers
   detailed route DRT-0199 Number of violations = 0. (26.4 min)
   ECO round 1    shift before  setup +0.330  hold -0.291  (extracted)
                  func before   setup -0.917  hold -0.006  (extracted)
                  func after    setup +0.010  hold +0.050  (placement estimates for changed nets)
                  249 SRAM input drivers made stronger, 3 SRAM outputs buffered,
                  132 nets routed again (13 for pins that changed); 3 antenna passes,
                  ANT-0002 Found 0 net violations; unrouted 0 (26 min)
   ECO round 2    shift before  setup +0.218  hold -0.033  (extracted from round 1's routes)
                  func before   setup -0.257  hold +0.026  (extracted)
                  func after    setup +0.054  hold +0.050
                  1 SRAM output buffered, 9 setup endpoints repaired,
                  15 nets routed again (10 for pins that changed); 3 antenna passes,
                  ANT-0002 Found 0 net violations; unrouted 0 (21 min)
   finish, GDS    6_report 5 min; seal ring, fill and density deck 12 min

Every figure up to the end of ECO round 1 equals run 16's, whose placement
and clock tree ran at 4 threads and the rest at 12: with the same flow
files the flow repeated exactly, whether placement and the clock tree ran
at 4 or at 12 threads. The routed
database entered the ECO at -0.917 ns, so the target of -0.43 ns (5% of
the period) before the ECO is not met in run 17 either.

Sign-off
~~~~~~~~

``signoff run -j 12 --record --out build/signoff`` (signoff 1.6d) on the
chip GDS ended ``SIGNOFF FAIL marchena_pna (not signed off): 24 passed;
failed: antenna; open: routing, slack, electrical``. Among the passes are
bench, coverage, mutants, gatesim, equiv, crossings, constrained, clocks,
exceptions, sdc, grid, parasitics, corners, macros, placement, power
(113.15 mW), ir (1.09% on ``VDD``, 0.94% on ``VSS``), goals, lvs (27 of 27
items, 2,475 s) and drc (3 of 3, 2,247 s). The lines that are not passes:

.. code-block:: text

   FAIL  antenna      fail pending/*: nothing fails under the pending row marchena_pna:antenna: remove the row
   OPEN  electrical   slew/func/slow_1p08V_125C: 8 pins over; worst _254683_/B 4.394 ns (at most 2.507)
                      capacitance/func/slow_1p08V_125C: 2 pins over; worst _238239_/Y 361.6 fF (at most 300)
                      capacitance/func/typ_1p20V_25C: 1 pins over; worst _238239_/Y 323.9 fF (at most 300)
                      (the same in shift)
   OPEN  slack        setup/func/slow_1p08V_125C: -0.15113 ns, twiddle_index[3]$_DFF_PN0_/Q to
                      table_cos[7]$_SDFF_PP1_/D; 3 of 17187 endpoints miss, by 0.3428 ns in all
   OPEN  routing      top_layer: 34 nets above Metal5 (the pads' own TopMetal2; tool row)

The antenna check passes its rule: the failure asks for run 16's pending
row to go, and it is removed. Hold passes in both modes at every corner
(worst +0.030 ns). The recorded figures (``runs/signoff.csv``): setup
-0.151 ns, hold +0.030 ns, wire 4.331 m, cell area 1.496 mm2, power
113.15 mW, 169,168 cells after synthesis.

Own checks (``make own-checks``, part of ``make signoff``) on the final
database with the sign-off run's parasitics:

.. code-block:: text

   clock_skew_insertion_slow    FAIL   clk rise 7780 sinks, 2.515 to 3.263 ns, skew 0.748 (limit 0.6)
   clock_skew_insertion_fast    PASS   clk skew 0.458
   lane_table_slow              PASS   worst mismatch 0.541 ns (rxd_b[4], falling edge)
   lane_table_fast              PASS
   utilization                  PASS   52.53 %, die aspect 1.097
   current_density              PASS
   scan shift: 4 of 4 chains pass (2,076, 2,076, 2,076, 2,075 flip-flops)
   routed nets: 99396, with wires above Metal5: 0
   XCHECK PASS
   first settled frame pair 22.33 dB, floor 18.48 dB over 3 frame pairs, +3.85 dB
   BENCH FAIL 1 errors in test reacquire

After the run, on the same database: ``make views`` wrote and checked all
9 views (``PASS  9 views in build/views``; 95 timing arcs in each Liberty
model), ``scripts/pointer_slack.tcl`` passed at both corners (worst pointer
path 1.620 ns slow, 0.659 ns fast, against 8.695 ns), and
``scripts/pinout.tcl`` and ``scripts/lane_table_doc.py`` wrote
``doc/pinout.rst`` and ``doc/lane_table.rst``. ``scripts/antenna_strict.sh``
(the kit's antenna deck with diodes counted only on the layers that reach
them) read the chip GDS in 2,013 s at 2 threads and found no marker
(``markers: 0``).

Worst paths
~~~~~~~~~~~

The setup misses are the path from the FFT control's twiddle index to the
datapath's twiddle table, as in run 16. The worst one, from the sign-off
run's ``timing/func/slow_1p08V_125C/setup.rpt`` (clock tree stages left
out, times in ns):

.. code-block:: text

   clkbuf_8_215_0_core_clk/X   339.6 fF  slew 0.131             2.562
   clkbuf_leaf_594_core_clk/X                       +0.354       2.916
   twiddle_index[3]$_DFF_PN0_/Q                                  3.272
   hold45815/X (sg13g2_dlygate4sd3_1)               +0.688       3.961
   ... 24 cells of the twiddle address decode and table ...
   hold45818/X (sg13g2_dlygate4sd3_1)               +0.623       9.914
   _285348_/Y (sg13g2_nand4_1)                                  10.388
   hold45819/X (sg13g2_dlygate4sd3_1)               +0.836      11.223
   table_cos[7]$_SDFF_PP1_/D                                    11.224  arrival
   capture: datapath_clk gate, clkbuf_leaf_27 (+0.596)          11.514  clock
   uncertainty -0.250, pessimism +0.175, setup ... slack -0.151

Three hold delay cells on the path (2.15 ns between them) were put there
by the hold repair at global route. The capture register hangs from a leaf
buffer of the gated datapath tree whose input slew is 0.68 ns: that clock
pin is late, which makes short paths into the same register miss hold,
and the hold cells then sit on the long path as well. The late leaves are
the cause of both the setup miss and the clock skew (below).

Clock tree tail
~~~~~~~~~~~~~~~

On run 16's final database with the sign-off parasitics (the tree of run
17 is the same), ``clk`` reaches its registers between 2.62 and 3.26 ns at
the slow corner: half of them by 2.70 ns and 95% by 2.80 ns, but 137 of
7,780 after 3.10 ns. Of the tree's 1,907 buffers, 24 see more than 0.5 ns
of input slew, all of them leaf buffers of the FFT write-back registers
and of the gated datapath tree. One case, read on run 17's clock tree
database:

.. code-block:: text

   clkbuf_8_222_0_core_clk at (1985, 1720) um, south of the lower FFT SRAM pair
     clkbuf_leaf_616_core_clk at (2153, 2056)   4 sinks in the channel
     clkbuf_leaf_609_core_clk at (1967, 2102)   4 sinks in the channel
     clkbuf_leaf_608_core_clk at (2062, 2102)   4 sinks in the channel
     clkbuf_leaf_589_core_clk at (1940, 1731)   3 sinks beside the parent
     clkbuf_leaf_585_core_clk at (1918, 1712)   4 sinks beside the parent

The tree builder grouped leaf buffers on both sides of the SRAM pair under
one parent: its net carries 0.54 pF (routed), its far leaves see 0.67 ns
of slew, and the wire and the slow leaf add about 0.45 ns. Routed, every
trunk stage is 10 to 15 ps faster than the placement estimate, so the SRAM
clock pins that hang high in the tree come earlier (the window SRAM from
2.702 to 2.514 ns), while the tail stays: the skew grows from 0.527 ns at
the clock tree to 0.749 ns routed.

A trial hung each leaf buffer whose registers came more than 0.25 ns after
the median from the first net up the tree that brings them near it, by the
steps that ``flow/clock_targets.tcl`` takes for SRAM clock pins, in a work
tree from run 17's placement at 3 threads. It moved 12 leaf buffers (by
0.34 to 0.47 ns each) and left 6, whose nets up the tree were at the
fanout limit or made them later. Skew at the clock tree went from 0.527 to
0.509 ns (fast 0.364 ns) with the same setup (wns -0.07 ns). That gain is
too small to be told from the routed skew, and the trial was not kept.

A second trial, from the same placement at 8 threads, leaves each leaf
buffer where it is and gives the late ones a new parent instead: the leaf
buffers of a parent whose registers come more than 0.2 ns after the median
go under a new ``sg13g2_buf_16`` at their centre, fed from the net above the
parent (or the first one up with room under the fanout limit), and a split
that leaves them later is taken back (``split_late_leaves``,
a procedure written for the trial beside ``target_sram_clocks`` in
``flow/clock_targets.tcl``). It split off 10 groups of 2 to 5 leaf buffers,
each 0.16 to 0.30 ns earlier on the flow's estimate:

.. code-block:: text

   clock_targets: 3 late leaf buffers of clkbuf_8_222_0_core_clk under late_leaf_6 on clknet_4_13_1_core_clk: 3.076 -> 2.896 ns
   clock_targets: 4 late leaf buffers of clkbuf_8_223_0_core_clk under late_leaf_7 on clknet_4_13_1_core_clk: 3.138 -> 2.961 ns
   clock_targets: 10 groups of late leaf buffers split off (median 2.807 ns)
   clk skew, slow   0.527 -> 0.455 ns  (2.702 to 3.158 ns; latest fft_write_data[62])
   clk skew, fast   0.312 ns
   timing after the tree  wns -0.07  tns -0.07 (unchanged)

At global routing (12 threads) the same trial read setup -1.465 ns before
the repair (run 17: -0.951) and -0.337 ns after it (run 17: -0.153), 110
failing endpoints before the repair against 93, the worst at the FFT
datapath's ``multiplicand_im[16]``. Hold repair had reached -0.344 ns at its
270th iteration when the run was stopped (run 17: -0.059 ns after 320). The
late datapath registers had been taking a late clock that their own input
paths needed: made earlier, those paths miss by more. The split is therefore
not in the flow. Closing the skew there needs those paths shortened first
(the FFT datapath's multiplier and twiddle-table logic), or the tail
balanced by making the rest of the tree later, not the tail earlier.

Electrical misses
~~~~~~~~~~~~~~~~~

The slew misses lie on a two-pin net from a ``sg13g2_nand3_1`` at (1628,
2075) um to a ``sg13g2_nand2_1`` at (1752, 1709) um: 370 um apart, but
routed with 0.33 pF across the lower FFT SRAM pair. ``repair_design`` in the
ECO judges each net on its placement estimate, and it reported the same 8
slew violations before and after each of its passes in both rounds.
``flow/eco.tcl`` now buffers each net that still misses on its extracted
parasitics with a ``sg13g2_buf_8`` beside the driver. A third ECO round with
it, on run 17's database in a work tree at 3 threads:

.. code-block:: text

   func before   setup -0.200  hold +0.029   (ECO extraction of run 17's final database;
                                             sign-off read -0.151 on it)
   eco: 4 nets over their slew or load limit on extracted parasitics buffered
   func after    setup +0.070  hold +0.050   (placement estimates for changed nets)
   18 nets routed again (10 for pins that changed); ANT-0002 Found 0 net violations
   after routing, extracted again (scripts/load_corner.tcl with the new SPEF):
     slow   setup -0.401 (tns -3.437)  hold +0.122
            slew: only _244021_/B1 and _244023_/C at 2.510 ns against 2.507 besides the pads
            load: none besides the miso pad
     fast   setup +1.351  hold +0.022

The buffers took the two long nets off the list: the 370 um net and the
0.36 pF net no longer miss, and two pins 3 ps over their slew limit are
left, which the ECO's own reading had not shown. Setup, however, went from
-0.200 to -0.401 ns on the twiddle-table endpoints (``table_sin[11]``,
``table_sin[9]``, ``table_cos[7]``). None of the new buffers lies on those
paths; each of them carries the hold cells above (``hold45815`` on all
three, and ``hold45818``, ``hold45819`` or ``hold45913``). A third round
therefore does not converge on these paths: each round repairs them on
placement estimates, and the routes that follow take 0.3 to 0.4 ns back.
The cause to remove is the late capture clock that made the hold cells,
not the paths' routing. The slew buffering stays in ``flow/eco.tcl`` for
the next pass; the third round stays out of the flow (``ECO_ROUNDS`` is
``1 2``).

Reacquisition
~~~~~~~~~~~~~

The RTL is that of runs 15 and 16. The own checks ran the 64QAM
reacquisition run again, and it read +3.85 dB, as in run 15 (lines above).

Outcome
~~~~~~~

Run 17 is the first pass from a clean clone at one commit and one thread
count. Against the closing target it leaves, with their causes:

- setup -0.151 ns on 3 endpoints (hold cells in front of registers on late
  clock leaves; more ECO rounds do not converge there);
- 8 slew and 2 load misses (two long nets across the lower FFT SRAM pair;
  the ECO now buffers them, tried in the third round only);
- clk skew 0.748 ns at slow (leaf buffers grouped across that SRAM pair);
- entry into the ECO at -0.917 ns against -0.43 ns;
- the 64QAM reacquisition run at +3.85 dB;
- the routing check's ``tool:`` row.

Antennas, hold, LVS, DRC, density and every other own check pass.
