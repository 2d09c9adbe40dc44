..
   -------------------------------------------------------------------------
   run_28.rst   Record of run 28
   -------------------------------------------------------------------------

2.29 Run 28, release 1.3 rebuilt and its hand-off completed
-----------------------------------------------------------

Run 28 rebuilds release 1.3 from committed files on a machine with an empty
build folder, and runs on that build the checks and views that run 27 left
undone: the lock detector's chip runs in ``make own-checks``, ``make views``
with the delivered constraints, ``make detector-path``, ``make
bound-trial``, the strict antenna decks and the full DRC. It changes no
design, flow or constraint file.

Every step was run in the project's checkout at commit bfd903d, whose design,
flow and constraint files equal those of commit 0c78ec5 (run 27's flow) and
whose scripts equal those of commit 6ddd1df (run 27's sign-off):

==============================================================  ==============  ======================
Step                                                            Time            Threads
==============================================================  ==============  ======================
``make gds FLOW_THREADS=8 THREADS=8``                           06:00 to 08:10  8
``signoff run signoff/marchena_pna.toml -j 8 --record``         08:11 to 09:47  8
``make drc-full THREADS=4``                                     08:11 to 11:41  4, stopped
``.ci/run`` in a clean clone, empty home folder                 08:16 to 09:26  up to 8
``make views THREADS=2``, ``make detector-path THREADS=2``,     08:23 to 08:38  2
``make bound-trial``, on the sign-off parasitics
``make own-checks``                                             09:47 to 10:13  1 to 3
``make antenna-strict``, ``make antenna-margin``                09:48 to 10:29  2 each
==============================================================  ==============  ======================

The views, the detector path and the bound trial started once the sign-off
run had written its parasitics, before it ended.

Same layout as run 27
~~~~~~~~~~~~~~~~~~~~~

==========================================  ==========================  ==========
Figure                                      Run 28                      Run 27
==========================================  ==========================  ==========
global route wire length                    5,749,653 um                same
hold buffers at global route                121                         same
entry into the ECO, slow setup / fast hold  +0.010 ns / -0.095 ns       same
flow time, alone on the machine             2 h 10 min                  3 h 22 min beside CI
``runs/signoff.csv``                        unchanged                   (committed)
worst path of each mode and corner          equal, title line apart     ``runs/run_27_paths.txt``
own checks (skew, lanes, pointers, cs_n)    equal                       run 27's record
==========================================  ==========================  ==========

``doc/lane_table.rst`` (``scripts/lane_table_doc.py`` on the own checks'
logs), ``doc/pinout.rst`` (``scripts/pinout.tcl``) and
``doc/images/routed.png`` (``make picture``), written again from run 28's
build with their run 27 title, equal their committed copies byte for byte.

The entry figures come from ``scripts/entry_timing.sh`` on
``5_3_pre_eco.odb`` (2 threads). ``scripts/worst_paths.py --run 28`` on the
sign-off reports differs from ``runs/run_27_paths.txt`` only in its title
line, so no paths file is kept for this run.

Sign-off
~~~~~~~~

.. code-block:: text

   OPEN  constrained  18 of 19 items passed
           fail crossings/func: sclk to clk: no bound on the paths to
           u_core.u_clock_reset.u_cs_sync.stage1$_DFF_P_/D [open: tool: ...]
   OPEN  routing      5 of 6 items passed
           fail top_layer: 34 nets above Metal5: clk on TopMetal2 ...
   SIGNOFF OPEN marchena_pna (not signed off): 27 passed; open: routing,
   constrained; not applicable: frozen, rebuilt, levels, faults, record

Both ``tool:`` rows were tried again with signoff 1.6d and read as in run 27.
Run in the project's folder tree, the ``lock`` check passes (2 of 2), which
makes 27 passed against run 27's 26. Every figure that ``--record`` writes
equals run 27's: setup +0.283093 ns, hold +0.033925 ns, ``max_delays_ns``
8.695, power 114.915 mW. Coverage reads 98.1% of lines and 96.9% of branches
by the chip bench alone, and the mutants 86.7% (26 of 30) by the chip bench
alone.

Own checks
~~~~~~~~~~

.. code-block:: text

   clock_skew_insertion_slow    PASS   clk 7915 sinks, 2.645 to 3.076 ns, skew 0.432 (limit 0.6)
   clock_skew_insertion_fast    PASS   clk 1.164 to 1.404 ns, skew 0.240
   lane_table_slow              PASS   worst mismatch 0.555 ns (rxd_b[4], falling edge, falling data)
   lane_table_fast              PASS
   utilization                  PASS   52.79 %
   current_density              PASS
   pointer_slack_slow           PASS   a read 1.504  a write 0.801  b read 1.520  b write 0.744 ns, bound 8.695
   pointer_slack_fast           PASS   a read 0.622  a write 0.312  b read 0.627  b write 0.300 ns, bound 8.695
   cs_n_bound_slow              PASS   bound 8.695, taken 3.444, slack 5.251
   cs_n_bound_fast              PASS   bound 8.695, taken 2.580, slack 6.115
   scan shift                   4 of 4 chains (2,110, 2,110, 2,110, 2,108 flip-flops)
   route_layers                 0 of 99,791 routed nets above Metal5
   xcheck                       XCHECK PASS
   reacquire                    +0.02 dB against 1 dB
   false_lock                   5 of 5 runs; false_lock: first settled pair +0.01 dB against the locked run

``make own-checks`` ended with status 0 at 10:13. ``make false-lock`` had
also been run alone in the checkout at 06:00, beside the flow, with the same
5 of 5 (15 min 21 s).

Bound trial and detector path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bound-trial`` ends with ``PASS``: on trial copies of ``func.sdc`` with
lane A's write pointer or ``cs_n`` at two core periods, the pointer check
fails on bits 0 to 3 of lane A's write pointer (``the bound of 17.390 ns ...
is above one core period (8.695 ns)``) and the ``cs_n`` check fails on its
bound of 17.390 ns, each as it must.

``make detector-path`` reads the lock detector's worst setup slack at the
slow corner as +0.966 ns into its registers and +0.813 ns out of them
(``slice_modulation[0]`` to the slicer's ``point_i[7]``), as on run 26's
database.

Views
~~~~~

``make views`` wrote all nine views from the final database, the sign-off
parasitics and the delivered ``func.sdc`` (``scripts/check_views.sh``:
``PASS  9 views``). Each timing model was written in an OpenROAD session of
its own corner and has 95 timing arcs, in the groups of the integration
notes, section 8.2. The ``cs_n`` pin carries setup and hold against both
``sclk`` edges and setup against ``clk`` rising: -1.948 ns (slow) and
-0.915 ns (fast) for its rising transition against ``clk``.

Antennas
~~~~~~~~

``make antenna-strict`` and ``make antenna-margin`` (2 threads each, side
by side from 09:48) on run 28's chip GDS both end with ``markers: 0``, in
2,460 s and 2,325 s.

Full DRC
~~~~~~~~

``make drc-full THREADS=4`` started at 08:11. The main deck (615 Pad.fR
markers inside the kit's pad cells, which the command does not count), the
wells, density and extra parts 1, 2, 3 and 5 ended by 09:19 with no marker.
Part 4, the latch-up rules LU.c and LU.c1, flat on one thread, ended at 11:07
with no marker (10,078 s). Part 0, also flat on one thread, had not finished
after 3 h 22 min, and the run was stopped at 11:41 to end the session between
runs, so the command gave no verdict and ``drc_full`` stays in
``signoff/pending``.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` from a clean clone of commit bfd903d with an empty home folder
passed all 7 steps in 4,183 s, beside the sign-off run and the full DRC: the
sign-off command's bench, coverage and mutant checks 2,481 s, the unit tests
303 s, the flow to global placement 1,152 s, the early sign-off 58 s
(``SIGNOFF PARTIAL`` with ``constrained`` open on its ``early/`` pending
row) and the scan-shift simulation 183 s.
