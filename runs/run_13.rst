..
   -------------------------------------------------------------------------
   run_13.rst   Record of run 13
   -------------------------------------------------------------------------

2.14 Run 13, make signoff with three ECO rounds
-----------------------------------------------

Run 13 is ``make signoff`` in a clean clone. Its first start, at commit
4bdeffb with 8 threads, built synthesis, floorplan and placement and then
stopped in the clock tree stage:

.. code-block:: text

   source .../flow/post_cts.tcl
   Error: cts.tcl, 90 can't read "::leaf_trees": no such variable

The flow sources ``post_cts.tcl``, and with it ``flow/clock_leaves.tcl``,
inside a procedure, so the tree patterns that commit 694a8ae added were set
as a local variable there and read as a global. The ECO sources the same
file at the top level, which is why runs 11 and 12, whose trees were run
10's, never met it. Commit 095f27c sets the patterns as a global. The run
went on in the same clone at 095f27c from the clock tree stage, with 12
threads from there on; synthesis to placement were kept, as none of their
inputs changed between the two commits.

.. code-block:: text

   FLW-0060 clock_leaves: 78 registers on core tree branches moved under 67 new leaf buffers.
   GRT      Total 3944958 570118 14.45%   0 / 0 / 0   (no overflow)
   DRT-0199   Number of violations = 0.   ANT-0002 Found 0 net violations.

   eco round 1: func before setup -4.701 hold -0.596, after setup 0.093 hold 0.050
                eco_clock: u_sclk_mux/A1 to clknet_3_2_0_core_clk (0.734 ns earlier)
                u_fft_ram0 A_CLK 0.500 -> 0.046 ns, B_CLK 0.531 -> 0.048 ns slew behind own buffers
                220 SRAM input drivers made stronger, 347 strong buffers, 9 SRAM outputs buffered
                140 nets routed again, 186 diodes, ANT-0002 Found 3 net violations
   eco round 2: func before setup -0.121 hold 0.008, after setup 0.071 hold 0.050
                32 SRAM input drivers, 40 strong buffers, 21 nets routed again, 0 antenna violations
   eco round 3: func before setup 0.070 hold 0.008, after setup 0.070 hold 0.050
                9 strong buffers, 2 nets routed again, 0 antenna violations

Each round's "before" figures are read on parasitics extracted from the
routes of the round before it. The third round found setup met before it
repaired anything, the first time an extraction of the ECO's own routes
has.

Stage times, from the logs: synthesis to placement 10 minutes (8 threads),
clock trees 4, global routing 5, detailed routing and antenna repair 18,
the three ECO rounds 21, 14 and 11 (12 threads), finish 6, GDS 16 (14 of
them in the density deck, 0 markers), the sign-off command 52, the own
checks 5, the strict antenna deck 41 (3 threads, beside the sign-off run).
The kit's seal ring script printed ``fatal: not a git repository`` and wrote
the seal ring all the same.

Sign-off
~~~~~~~~

The sign-off command passed design, size, structure, bench, crossings,
placement, equiv, coverage, antenna, electrical, parasitics, slack, corners,
clocks, sdc, exceptions, grid, macros, power (114.1 mW), gatesim, mutants,
ir (1.22% on VDD, 1.01% on VSS), rtl, drc (main deck, extra rules left out;
615 markers where a bond pad meets its I/O cell inside the kit's black boxes
are not counted), lvs and goals: 26 checks. The worst paths per mode and
corner, as the command reports them:

.. code-block:: text

   setup/func/slow        0.113  u_carrier_loop.take_y -> g_multiplier[0].u_multiplier.high_product[23]
   setup/func/typ         1.148  rxd_b[1] -> lane_rx_b.capture_fall[1]
   setup/func/fast        1.395  rxd_a[7] -> lane_rx_a.capture_fall[7]
   hold/func/slow         0.156  spectral_avg.bin_wdata[35] -> u_bin_ram0 A_DIN[35]
   hold/func/typ          0.102  spectral_avg.bin_wdata[54] -> u_bin_ram0 A_DIN[54]
   hold/func/fast         0.010  lane_rx_b.capture_rise[3] -> lane_rx_b.next_word[3]
   setup/shift/slow      14.427  mosi -> spi_slave.word_address[15]
   output/shift/slow      0.142  spi_slave.miso -> miso
   hold/shift/fast        0.027  fft_datapath.ram_word[48] -> spectral_avg.fft_write_data[48]/SCD
   electrical  passed at every mode and corner: no slew, load or fanout over its limit
   constrained no sclk-referenced bound on cs_n into its clk synchronizer (as run 11)
   routing     34 nets above Metal5: the pads' TopMetal2, as before (tool fault)
   record      setup_slack_ns 0.11288, recorded as -0.087764 (run 11)

The verdict was ``SIGNOFF FAIL``: besides the two open rows, the record
check failed because ``runs/signoff.csv`` held run 11's setup slack. The
command ran again in full on the same build with ``--record``, which wrote
the file that is committed now. That run read the same figures and ended
``SIGNOFF OPEN`` with routing and constrained open.

The own checks: the ``clk`` tree's skew at the slow corner is 0.620 ns
against 0.6 ns, from ``u_bin_ram0`` ``A_CLK`` at 2.542 ns to
``fft_write_data[15]`` at 3.162 ns (insertion within 3.5 ns); the fast
corner passes with 0.395 ns. The lane trees pass at both corners (0.04 ns
skew at most). The lane table passes at both corners (worst mismatch
0.537 ns, ``rxd_b[1]``, falling edge, against 0.8 ns). Utilization is
52.71% and the aspect 1.097; current density passes (TopMetal2 at 5.4% of
its limit at most); the scan-shift simulation passes on all four chains of
2,075; no routed net of 99,254 lies above Metal5; the four-state check
passes.

The strict antenna deck (``make antenna-strict``) finds 12 markers, all on
one gate: its two polygons, inside ``u_fft_ram3`` 31.6 um from the pin
nearest to them (``A_CLK``), repeated under the cumulative rule of each layer
from Metal2 to TopMetal2. The cumulative ratio is 202.2 against 200 (201.3
from Metal2), with no diode, within the 220 that may stand.

Where the core tree's skew comes from, read on the routed database before
the ECO with the ECO's slow parasitics: of 7,778 ``clk`` sinks, 6,663 arrive
between 2.6 and 2.8 ns and the three earliest are SRAM clock pins
(``u_bin_ram0``, ``u_window_ram``, ``u_bin_ram1``, 2.55 to 2.60 ns), while
75 arrive from 3.2 to 3.36 ns. The 15 latest are FFT datapath registers
under the gated averager tree and ``fft_write_data`` registers, beside the
FFT SRAM block. Lowering that tail is the way to the limit; after the ECO's
clock edits and with the sign-off parasitics the spread is 0.62 ns (0.80 ns
before the ECO on the ECO's parasitics).

The hand-off views (``make views``) ran on this database at commit da2776b:
netlist, abstract, GDS, SPEF and SDC, and a timing model per corner with 95
timing arcs each (the fast one with 1.32 V and -40 C, the slow one with
1.08 V and 125 C).
