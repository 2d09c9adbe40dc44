..
   -------------------------------------------------------------------------
   run_10.rst   Record of run 10
   -------------------------------------------------------------------------

2.11 Run 10, second full pass with the ECO stage
------------------------------------------------

Run 10 is ``make signoff`` from a clean clone. It started at commit 466d68b,
whose scan stitch ends no tree's part of a chain on a synchronizer's first
stage and whose tree stage gives registers on branch nets a leaf buffer of
their own (``flow/clock_leaves.tcl``). Synthesis, placement, the trees and
routing ran at that commit. The ECO stage was rewritten while they ran; the
make was stopped at the start of the first ECO session, the clone updated to
commit ea3d65e, and ``make signoff`` started again. The stages before the ECO
were up to date and did not run again, only the constraint, supply and timing
gates after them. Between the two commits the earlier stages' scripts changed
in form only (the lane procedures moved to ``flow/lane_procs.tcl``), so a
clean run of ea3d65e builds the same database up to routing.

.. code-block:: text

   FLW-0042 Chain 0: 2075 flip-flops, 0 lockup latches.   (chains 1 to 3: 1, 3, 2)
   FLW-0060 clock_leaves: 50 registers on core tree branches moved under 46 new leaf buffers.
   FLW-0061 clock_leaves: clknet_0_u_core.spi_clk drove 16 loads, now split under new buffers.
   GRT      Total 3944958 569570 14.44%   0 / 0 / 0   (no overflow)
   DRT-0199   Number of violations = 0.   GRT-0015 Inserted 7 diodes.

Stage times, from the logs: synthesis to placement 20 minutes, clock trees
7, global routing 11, detailed routing and antenna repair 57, the ECO stage
43.

The ECO stage
~~~~~~~~~~~~~

The ECO now runs in two sessions. The first extracts the routed parasitics
and writes one SPEF a corner, scaled as sign-off scales the kit's nominal
rules (1.12 for the slow corner, 0.88 for the fast one). The second repairs,
in this order:

- hold and setup in ``shift``, under the shift constraints alone, where every
  tree runs from ``clk``;
- after the shift constraints are taken off and the functional ones read:
  the lane delay cells resized until each capture pin's mean offset lies
  within 0.15 ns (``flow/lane_trim.tcl``), single-strength buffers in front of
  SRAM inputs made four times stronger, and a strong buffer beside every
  driver whose extracted output slew passes 1 ns (``flow/eco_drive.tcl``);
- slew, load and fanout, setup, hold, delay cells on any hold miss that
  repair leaves, and slew and load again;

then places the new cells, routes again every net on a new, moved or resized
cell, repairs antennas and places the fillers.

The nets that ``eco_drive.tcl`` buffers join logic on both sides of the FFT
SRAM block. Their routes run around the block, far longer than placement
estimated, and the repair commands, which buffer along the estimate, left
them (RSZ-0075): one ``o21ai_1`` drove 416 fF at 6.2 ns of slew. Before the
stage existed, the ECO's setup repair stopped at -2.74 ns on them.

.. code-block:: text

   eco: shift before          setup -1.999  hold -0.244
   eco: shift after           setup -0.396  hold  0.050   (35 hold buffers, 6 cells resized)
   eco: func before           setup -4.916  hold -0.561
   lane_trim: 25 delay cells resized
   eco: 220 SRAM input drivers made stronger
   eco_drive: 360 strong buffers               setup -0.945
   eco: func after            setup  0.088  hold  0.050
   eco: 3809 nets to route again
   DRT-0199   Number of violations = 0.   GRT-0015 Inserted 146 diodes.   ANT-0002 Found 3 net violations.

The stage was first tried on run 8's routed database, without the strong
buffers and without the delay cells for hold. The sign-off command's timing,
clock, electrical and crossing checks then read setup at -0.94 ns (30
endpoints) where the ECO had estimated +0.05 ns, the scan inputs' hold at
-1.65 ns, which repair had left (RSZ-0064), and ``miso`` in shift at
-0.13 ns; shift hold passed, and no SRAM input was over its slew limit.

Sign-off
~~~~~~~~

The sign-off command ran in full in the clone (extra DRC rules left out, as
a release does over 10,000 cells). It passed design, size, bench, coverage,
mutants, gatesim, equiv, rtl, structure, crossings (its pending row from run 9
is now stale), placement, macros, grid, power (113.9 mW), ir (1.24%), lvs,
corners, parasitics, sdc, exceptions and goals. The rest:

.. code-block:: text

   setup/func/slow      -0.353  fft_control.twiddle_index[1] -> fft_datapath.table_sin[1]    10 miss
   hold/func/fast       -0.200  fft_datapath.half_sum[14] -> fft_write_data[94]/SCD           21 miss
   hold/func/slow       -0.110  fft_datapath.ram_word[41] -> fft_write_data[42]/SCD            7 miss
   hold/shift           as func (the same scan-input paths)
   output/shift/slow    -0.446  spi_slave.miso -> miso
   clocks    clock-pin slew 419 ps at typical (6 fft_datapath pins); miso register 1.34 ns off the mean in shift
   electrical  test_mode pad output slew 1.43 ns; bin_ram0 A_DOUT 66 to 71 fF against 64; fft_ram0 B_CLK 0.42 ns at fast
   antenna   3 nets of the ECO's strong buffers over the Metal3 ratio (203, 356, 812)
   drc       M2Fil.c 788,412 and M3Fil.c 445,804 markers; every other rule passed (about 70 minutes)
   routing   tool fault on the pads' TopMetal2, as before; 0 of 99,125 nets above Metal5 by route_layers.py

The ECO had estimated +0.09 ns of setup and +0.05 ns of hold; sign-off reads
-0.35 and -0.20 ns, the rerouted nets running longer than their estimate. The
DRC markers are the free-space fill on Metal2 and Metal3, placed 0.21 um from
drawn metal where the filler rule asks 0.42 um. The fill was corrected
(commit aadb56a) and the GDS of run 10 made again from its ``6_final.gds``
with the steps of ``flow/finish_gds.sh``: the density deck then found no
marker (Metal2 41.3%, Metal3 53.3%, GatPoly 18.9%; 44.7% and 56.4% with the first fill). The
sign-off command's DRC on that GDS (``--only drc``, commit aadb56a, 2,741 s)
then passed every item of the main deck; it counted 615 markers where a bond
pad meets its I/O cell inside the kit's black boxes, as in every run, and did
not run the extra rules.

The own checks after the command: the ``clk`` tree's skew is 0.76 ns at the
slow corner against 0.6 ns (0.86 ns in run 8; the fast corner passes), with
3.26 ns of insertion; the lane table passes at both corners; utilization
52.6% and aspect 1.10 pass; current density passes; the scan-shift simulation
passes on all four chains of 2,075; no net is routed above Metal5; the
four-state check passes. The strict antenna deck (``make antenna-strict``,
54 minutes) finds 30 markers, six on each of Metal3 to TopMetal2.
