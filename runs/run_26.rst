..
   -------------------------------------------------------------------------
   run_26.rst   Record of run 26
   -------------------------------------------------------------------------

2.27 Run 26, the release run of release 1.2
-------------------------------------------

Run 26 is ``make signoff FLOW_THREADS=8 THREADS=8`` in a clean clone of
commit 7b920f3, with an empty build folder, every stage at 8 threads. Against
run 25 it brings the lock detector of specification section 4.3.7 with
``LOCK_STATUS``, ``LOCK_CONTROL`` and the averager's ``HOST_UNCONFIRMED``
flag, and the antenna repair margin that acts through the layers' area
factors (``flow/antenna_margin.tcl``). Floorplan, outline, macro places and
every other flow setting are run 25's. The flow started at 06:46 and wrote
the chip GDS at 08:46 (2 h 0 min), with the full DRC deck of run 25's GDS,
model and test work sharing the machine.

The sign-off step of ``make signoff`` started at 08:53 and was ended at
about 09:17 by the kernel's out-of-memory killer (``Out of memory: Killed
process 20842 (python3)``, 12.4 GB resident), while the full DRC deck, the
strict antenna deck and mutant runs held most of the memory. Its checks up to
``routing`` had passed or stayed open as in run 25. The own checks that
followed in ``make signoff`` then failed ``current_density`` for want of the
sign-off's current files, and ``make signoff`` ended with status 2. The same
command, ``signoff run signoff/marchena_pna.toml -j 8 --record --out
build/signoff``, was run again on the unchanged build from 09:20 to 10:24,
with the full DRC deck's processes set to be the first chosen by the
out-of-memory killer, and ``make own-checks`` after it. The figures below
come from those two.

Stages
~~~~~~

The figures are from the stage logs, at the slow corner in ``func``.

.. code-block:: text

   placement      3_4_place_resized.odb: detector paths +1.666 ns in, +1.289 ns out
                  (scripts/detector_path.tcl, placement parasitics, ideal clocks)
   clock tree     clk skew 0.545 ns, 2.713 to 3.258 ns (run 23 and 25: 0.578 ns)
                  (scripts/clock_tree.tcl, placement parasitics)
   global route   no overflow, 5,749,653 um (run 25: 5,775,602)
                  setup -0.682 -> -0.083 ns (150 endpoints, the worst 15 repaired;
                  run 25: -0.990 -> -0.062, 121 endpoints), 121 hold buffers
                  antenna margin: FLW-0090 "metal and cut areas counted 1.1111
                  times"; 192 violations -> 156 jumpers -> 54 -> 114 diodes -> 3
                  -> 2 jumpers, 2 diodes -> 0 (run 25 at the kit's limits: 172)
   detailed route DRT-0199 Number of violations = 0. (17 min 8 s), then the
                  antenna hook: 10 nets within the margin, 15 diodes, 1 net,
                  1 diode, 0 (2 passes, 762 s; run 25: 5 passes, 1,439 s)
   before the ECO 5_3_pre_eco.odb on its own extraction (scripts/entry_timing.sh):
                  slow: setup +0.010 ns, tns 0.000 ns, hold -0.047 ns
                  fast: setup +1.283 ns, hold -0.095 ns
                  (run 25: slow setup +0.025 ns; fast hold -0.042 ns)
   ECO round 1    core tree 2.556 to 3.083 ns -> 2.593 to 3.083 ns (window_ram and
                  bin_ram0 clock pins lifted)
                  shift before  setup +0.712  hold -0.302 -> 33 hold buffers
                  func before   setup +0.294  hold -0.003
                  7 SRAM outputs and 2 nets buffered, 29 hold buffers, 68 nets
                  routed again; antenna hook 14 -> 1 -> 0 nets within the margin
   ECO round 2    bin_ram1 clock pin lifted, skew 0.451 ns
                  shift before  hold -0.040 -> 36 hold buffers
                  func before   setup +0.275  hold +0.027
                  2 SRAM outputs buffered, 4 nets routed again
   last ECO       1 hold miss at the fast corner (u_bin_ram1 A_DIN[16], 0.005 ns)
                  given a buffer; no setup, slew or clock pin miss; core tree
                  2.648 to 3.100 ns, skew 0.452 ns; 0 DRT violations,
                  ANT-0002 Found 0 net violations.
   finish, GDS    6_report 08:45; seal ring and fill to 08:46, density markers: 0

The routed database enters the ECO with setup met at the slow corner and
hold 0.095 ns short at the fast corner, inside the targets of -0.43 ns and
-0.1 ns. The hold figure is run 25's -0.042 ns less 0.053 ns, and 5 ps from
the target.

Lock detector
~~~~~~~~~~~~~

``scripts/utilization.tcl`` counts the cells and area below on the two final
databases. The detector's registers and logic, and the repair that they
drew, take 0.47 points of utilization.

==========================  ==============  ==============  =========
Figure                      Run 25          Run 26          Change
==========================  ==============  ==============  =========
standard cells              101,835         103,199         +1,364
cell area                   1,486,378 um2   1,509,399 um2   +1.55%
utilization                 52.32%          52.79%          +0.47
synthesized cells           167,777         170,697         +2,920
==========================  ==============  ==============  =========

``scripts/detector_path.tcl`` finds the detector's 22 registers (138
flip-flops) by name and reports the worst ``clk`` path into and out of them
on the final database with the sign-off parasitics at the slow corner:

.. code-block:: text

   into   square_q[0] -> window_sum[24]          slack +0.966 ns  (the window sum's carry)
   out of slice_modulation[0] -> slicer point_i[7] slack +0.813 ns  (the slicer's copy of MODULATION)

Both lie 0.5 ns or more above the chip's worst setup path (+0.283 ns in
``carrier_loop``'s sine table, as in run 25).

Antennas
~~~~~~~~

``make antenna-strict`` (2 threads, 1,738 s) on run 26's chip GDS finds no
marker: ``markers: 0``. ``place40036`` and its net are gone with the new
netlist, and the repair now keeps every gate 10% under the limits by the
router's reading. ``make antenna-margin``, the same deck with the Ant.b and
Ant.d limits 10% lower (``ant_b_ratio = drc_rules['Ant_b'].to_f * 0.9000``),
found no marker either in 1,830 s (run 25: 241 markers on at most 51 gate
fingers). So by the deck's own reading, the cell pins counted, no gate of run
26 ends within 10% of an antenna limit.

Sign-off
~~~~~~~~

The second sign-off run ended:

.. code-block:: text

   SIGNOFF OPEN marchena_pna (not signed off): 27 passed; open: routing; not
   applicable: lock, frozen, rebuilt, levels, faults, record
   setup_slack_ns 0.283093, hold_slack_ns 0.033925, power_mw 114.919

The worst setup path runs from ``theta[14]`` to ``cos_hold[7]`` in
``carrier_loop`` and the worst hold path from ``req_addr[13]`` to
``req_addr[4]`` in ``spi_slave`` at the fast corner (``runs/run_26_paths.txt``).
Among the 27 passes: slack (36 of 36 items; shift's ``miso`` output +0.608
ns at slow), electrical (19 of 19), clocks (19 of 19, worst clock pin 61.5 ps
at typical against 150; run 25: 138 ps), ir (1.169% on ``VDD``, 1.004% on
``VSS``), lvs (27 of 27), drc (3 of 3, the kit's extra rules not run),
antenna, gatesim (24 of 24), equiv, rtl, crossings, mutants (26 of 30 and 18
of 20 in control; the chip bench alone 26 of 30 and 14 of 20) and goals. The
routing check stays open on the pads' own TopMetal2 (34 nets), tried again
with signoff 1.6d.

Own checks (``make own-checks``), all passing:

.. code-block:: text

   clock_skew_insertion_slow    PASS   clk rise 7915 sinks, 2.645 to 3.076 ns, skew 0.432 (limit 0.6)
   clock_skew_insertion_fast    PASS   clk 1.164 to 1.404 ns, skew 0.240
   lane_table_slow              PASS   worst mismatch 0.555 ns (rxd_b[4], falling edge, falling data)
   lane_table_fast              PASS   worst mismatch 0.223 ns
   utilization                  PASS   52.79%
   current_density              PASS
   scan shift                   4 of 4 chains (2,110, 2,110, 2,110, 2,108 flip-flops)
   route_layers                 0 of 99,791 routed nets above Metal5
   xcheck                       XCHECK PASS
   reacquire                    +0.02 dB against 1 dB
   false_lock                   5 of 5 runs; false_lock: first settled pair +0.01 dB
                                against the locked run, 0 of 512 bins differ from the model

Full DRC deck
~~~~~~~~~~~~~

``make drc-full`` (``signoff/marchena_pna_full_drc.toml``, ``--only drc -j
4``, patience 8) was started on run 26's chip GDS at 08:53, beside the
sign-off run. The parts that finished show no marker beyond the Pad.fR
markers of the kit's bond pad against its pad cell, which the sign-off notes
and does not count:

==================================  =======  ==========================================
Part                                Markers  Note
==================================  =======  ==========================================
front end, wells, density           0        done by 09:54
back end                            615      Pad.fR only (bond pad against pad cell)
extra rules, parts 1, 2, 3 and 5    0        done by 09:46
extra rules, part 4                 0        latch-up rules LU.c and LU.c1, flat, one
                                             thread, 9,483 s, done at 11:39
extra rules, part 0                 n/a      flat, one thread, started at 09:00, not
                                             finished after 3 h 20 min (at 12:20)
==================================  =======  ==========================================

A run of the same deck on run 25's GDS, started at 06:45, was stopped at
09:05 with parts 0 and 4 still running, to free memory for run 26's
sign-off. ``drc_full`` stays in ``signoff/pending``.

Views
~~~~~

``make views THREADS=4``, run with the release commit's ``flow/views.tcl``
on run 26's final database, wrote and checked the 9 views, one corner to a
session, with 95 timing arcs in each model. The models are now written
without the constraints' ``set_driving_cell`` line (``views: 1
set_driving_cell line(s) left out of the model's constraints``); with it,
run 25's fast model read 0.17 ns more on ``miso``'s clock-to-output.
``scripts/pointer_slack.tcl`` passed at both corners (worst pointer path
1.520 ns at slow, 0.627 ns at fast, against 8.695 ns).
