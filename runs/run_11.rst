..
   -------------------------------------------------------------------------
   run_11.rst   Record of run 11
   -------------------------------------------------------------------------

2.12 Run 11, a second ECO round on run 10
-----------------------------------------

Run 11 starts from run 10's routed database after its first ECO round (made
at commit ea3d65e) and runs one more round of the ECO stage at commit
a96c2ee, then the flow's finish, the chip GDS (``flow/finish_gds.sh``), the
sign-off command in full with ``--record``, ``make own-checks`` and the strict
antenna deck. The stages up to routing are run 10's. A clean ``make signoff``
of a96c2ee or later runs both ECO rounds with the new script, and builds the
clock edits below at the first round instead of the second, so it does not
rebuild this database exactly; no such run has been made yet.

New in the ECO script since run 10 (``flow/eco.tcl``, ``flow/eco_clock.tcl``):

- the ``sclk`` tree's test clock moved up the core tree, to the first tree
  net 0.7 ns earlier than its leaf (here ``clknet_3_2_0_core_clk``, 0.75 ns
  earlier), for ``miso`` in shift;
- a buffer of its own for each SRAM clock pin over 0.4 ns of slew at the slow
  corner (``u_fft_ram0`` ``A_CLK`` 0.46 ns and ``B_CLK`` 0.60 ns, 0.05 ns
  after);
- leaf buffers for registers on branch nets of the gated averager tree
  (``flow/clock_leaves.tcl`` now serves that tree too);
- a strong buffer beside an input pad whose signal net is slow
  (``test_mode``);
- unchanged cells locked around legalization, so that only new, resized or
  moved cells move, and the clock nets of changed cells routed again.

.. code-block:: text

   eco_clock: u_sclk_mux/A1 from clknet_leaf_302_core_clk (23.393 ns) to clknet_3_2_0_core_clk (0.752 ns earlier)
   eco: shift before          setup  0.180  hold -0.167
   eco: shift after           setup  0.180  hold  0.048
   eco: func before           setup -0.414  hold  0.014
   FLW-0060 clock_leaves: 30 registers on core tree branches moved under 22 new leaf buffers.
   eco: 32 SRAM input drivers made stronger    eco_drive: 38 strong buffers
   eco: func after            setup  0.059  hold  0.050
   eco: 101602 unchanged cells held in legalization
   DRT-0199   Number of violations = 0.   GRT-0015 Inserted 14 diodes.   ANT-0002 Found 0 net violations.

Stage times: extraction under a minute, the ECO round 42 minutes (half of it
in detailed routing), finish 9, GDS 23, the sign-off command 58, the own
checks 7, the strict antenna deck 47.

Sign-off
~~~~~~~~

The sign-off command passed design, size, bench, coverage, mutants, gatesim,
equiv, rtl, structure, crossings, placement, macros, grid, antenna, power
(114.1 mW), ir (1.24% on VDD, 1.03% on VSS), lvs, drc (main deck, extra rules
left out; 615 markers where a bond pad meets its I/O cell inside the kit's
black boxes are not counted), corners, parasitics, clocks, sdc, exceptions
and goals. The antenna, drc, clocks and record items failed only because
their pending rows had nothing left to cover, and the rows are gone. The
``--record`` run wrote ``runs/signoff.csv``. Still open:

.. code-block:: text

   setup/func/slow      -0.088  fft_control.twiddle_index[1] -> fft_datapath.table_sin[1]    11 miss, 0.52 in all
   setup/func/typ        1.147  rxd_b[1] -> lane_rx_b.capture_fall[1]
   setup/func/fast       1.394  rxd_a[7] -> lane_rx_a.capture_fall[7]
   hold/func/slow        0.125  spectral_avg.bin_wdata[47] -> u_bin_ram1 A_DIN[47]
   hold/func/typ         0.065  spectral_avg.bin_wdata[47] -> u_bin_ram1 A_DIN[47]
   hold/func/fast        0.015  spectral_avg.fft_write_addr[25] -> fft_datapath
   setup/shift/slow     14.296  mosi -> spi_slave.word_address[15]
   output/shift/slow     0.183  spi_slave.miso -> miso
   hold/shift           as func
   electrical  u_bin_ram0 A_DOUT[27] 70.7 fF, A_DOUT[28] 66.6 fF, u_delay_ram B_DOUT[7] 65.7 fF (limit 64), func and shift
   constrained no sclk-referenced bound on cs_n into its clk synchronizer (as run 10)
   routing     tool fault on the pads' TopMetal2, as before; 0 of 99,259 nets above Metal5 by route_layers.py

The ECO had estimated +0.06 ns of setup and +0.05 ns of hold; sign-off reads
-0.09 and +0.015 ns. The gap between the ECO's estimate and sign-off fell
from 0.44 ns in run 10 to 0.15 ns, as far fewer nets were routed again.

The own checks: the ``clk`` tree's skew is 0.70 ns at the slow corner against
0.6 ns (0.76 ns in run 10), from ``u_bin_ram0`` ``A_CLK`` at 2.50 ns to
``fft_write_data`` registers at 3.20 ns, whose leaf buffers sit at the end of
a 0.5 pF tree net that runs around the FFT SRAM block; the fast corner passes
with 0.44 ns. The lane table passes at both corners; utilization 52.7% and
aspect 1.10 pass; current density passes; the scan-shift simulation passes on
all four chains of 2,075; no net is routed above Metal5; the four-state check
passes. The strict antenna deck (``make antenna-strict``) finds no marker
(30 in run 10).
