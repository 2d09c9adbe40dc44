..
   -------------------------------------------------------------------------
   run_15.rst   Record of run 15
   -------------------------------------------------------------------------

2.16 Run 15, make signoff with the FFT datapath in its channel
--------------------------------------------------------------

Run 15 is ``make signoff`` in a clean clone with 12 threads in every stage
(``FLOW_THREADS``, ``THREADS`` and ``FINISH_THREADS``), started four times.
Each later start went on in the same clone at a commit that changed only a
stage after the one that had stopped, so the stages before it were kept:

=====  =======  ==========================================================
Start  Commit   Stopped in, and the change that followed
=====  =======  ==========================================================
1      9c5ee12  global placement: ``RSZ-2008 buffering pin u_pad_scan_en/p2c:
                wire step options empty``; the scan enable net is left alone
                during global placement (4866676), and the run began again
                from synthesis
2      4866676  global routing, after its repair: ``GRT-0116``, Metal3 one
                track over capacity across 190 um of the FFT channel; a region
                adjustment for the channel (3d33b09)
3      3d33b09  global routing, first routing: ``GRT-0116`` with 18 overflows;
                Metal3 reserve from 50% to 40% over the core (dd78b78)
4      dd78b78  the ECO's first round: ``GRT-0703 No segment was found in the
                routing that connects to the pin position`` in the setup repair;
                the ECO repairs without gate cloning (556e5ee)
5      556e5ee  the same ``GRT-0703`` at the same move (580); the setup repair
                is held to 400 moves and the ECO to one round (9652c71)
6      9652c71  the end: GDS, the whole sign-off run and the own checks
=====  =======  ==========================================================

Synthesis to the clock tree therefore come from commit 4866676, global and
detailed routing from dd78b78, and the ECO onward from 9652c71. This is not
one run at one commit, as a closing run must be. The commits
between them change no input of the earlier stages.

.. code-block:: text

   placement      wns -1.17  tns -35.53                   (placement parasitics, ideal clocks)
   FLW-0027 Unit fft_datapath: 1721 registers and 13917 cells of logic moved into (1012 1948) (2680 2146) um.
   FLW-0027 Unit spi: 102 registers and 419 cells of logic moved into (2490 1488) (2680 1628) um.
   clock tree     clock_targets: 6 SRAM clock pins on buffers of their own
                  eco_clock: u_sclk_mux/A1 from clock_leaf_7_net to clknet_2_3_1_core_clk (0.918 ns earlier)
   global route   no overflow, 6,970,190 um; repair 5 + 6 minutes (GRT step 16 minutes)
                  setup -3.335 -> -2.533 ns, tns -117.9 -> -67.6 ns, 108 hold buffers, hold +0.051 ns
   detailed route DRT-0199 Number of violations = 0.
   ECO            func before setup -3.509  hold 0.005 (extracted, slow)
                  func after  setup -2.462  hold 0.050; 18 SRAM outputs buffered, 257 nets routed again
                  setup repair at -2.470 ns from its 100th move on

Sign-off
~~~~~~~~

``make signoff`` ended ``SIGNOFF FAIL``: 23 checks passed, among them bench,
coverage, mutants (26 of 30, 18 of 20 with the extra bench), gatesim, equiv,
crossings, constrained (the ``cs_n`` bound now holds), clocks, grid, ir
(1.09%), power (113.6 mW), drc and goals (die area at the frozen outline).
It failed these:

.. code-block:: text

   slack       setup/func/slow -3.7647 ns, multiplicand_im[5] -> ii_high[9] in the FFT datapath, 77 of 17181 endpoints
               hold +0.035 ns (fast); shift setup +0.366 ns; miso meets its budget without an ECO clock edit
   electrical  29 pins over their slew limit (worst 3.353 ns against 2.507), 4 over their load (443.7 fF against 300)
   parasitics  net48419 has no full parasitics at any corner
   lvs         opens: net48419 is in 2 pieces (rebuffer48420/X on Metal1 does not reach _185095_/B)
   record      run 13's figures (a second whole run with --record wrote runs/signoff.csv; same verdict)
   routing     open, tool: the pads' TopMetal2 (34 nets); route_layers.py: 0 of 101,131 nets above Metal5

The own checks: the ``clk`` tree's skew is 0.912 ns at the slow corner
(2.496 to 3.408 ns, first ``u_bin_ram0`` ``A_CLK``) and 0.545 ns at the fast
corner; the lane trees, the lane table, utilization (52.83%, aspect 1.097),
current density, the scan-shift simulation (chains of 2,075 and 2,076) and
the four-state check pass; the 64QAM reacquisition run fails at +3.85 dB. The
strict antenna deck, run beside the second sign-off run, reports 10 markers;
their ratios were not read. ``make views`` was not run on this database.

Diagnosis
~~~~~~~~~

Run 15 is worse than run 13 in setup, slew and skew, and the cause is the
placement of the FFT datapath. Held along a channel 1,670 um long and 200 um
high, the butterfly multipliers are stretched, and single nets inside them
load their drivers with 0.39 to 0.47 pF (the worst path runs through a
``nand2_2`` at 2.33 ns of slew). Neither the repair after global routing nor
the ECO shortens such a net. The open net is an ECO buffer whose route did not
reach one of its loads. The better database remains run 13's, whose datapath
sat south of the SRAMs. The next step is a placement that keeps the
datapath's own arrangement (a shorter, deeper channel, or the datapath west
of the FFT block with the SRAM pins facing it) rather than a stretch along
the channel.
