..
   -------------------------------------------------------------------------
   run_27.rst   Record of run 27
   -------------------------------------------------------------------------

2.28 Run 27, the release run of release 1.3
-------------------------------------------

Run 27 signs off the design with the delivered constraints, in which every
``set_max_delay`` is one core period. Run 26 had passed the sign-off's
``sdc`` check only because the limits file then allowed a longest
``set_max_delay`` of 38.695 ns, for the ``sclk``-referenced arrival of
``cs_n`` into its ``clk`` synchronizer (30 ns of host timing plus one core
period). With ``max_delay_ns`` back at 8.695 ns, that copy of the arrival is
now taken out of the ``clk`` timing by a cross-clock false path, and the
``clk``-referenced copy, which was already the tighter of the two, bounds the
wire from the pad at one core period.

.. code-block:: tcl

   set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -through [get_ports cs_n] -to [get_clocks clk]
   set_false_path -from [get_clocks sclk] -through [get_ports cs_n] -to [get_clocks clk]
   set_false_path -hold -from [get_ports cs_n] -to [get_clocks clk]

Since the removed copy never set a required time that the ``clk`` copy did
not beat by 2 ns, no path's timing should change. The flow was therefore run
again unchanged: ``make gds FLOW_THREADS=8 THREADS=8`` in a clean clone of
commit 0c78ec5 with an empty build folder, from 22:50 to 02:10 (3 h 22 min,
with a CI run sharing the machine until 00:22). The clone was then brought
to commit 6ddd1df, which adds the crossing bound checks and the pending rows
and changes no design or flow file, and ``signoff run
signoff/marchena_pna.toml -j 8 --record --out build/signoff``, ``make
own-checks``, ``make bound-trial``, ``make detector-path`` and ``make views``
were run in it.

Same layout as run 26
~~~~~~~~~~~~~~~~~~~~~

Every stage figure that was compared equals run 26's, so the flow rebuilt
run 26's layout from the same design files at the same thread count.

==========================================  =============================  ==========
Figure                                      Run 27                         Run 26
==========================================  =============================  ==========
global route wire length                    5,749,653 um                   same
setup after repair at global route          -0.083 ns, 121 hold buffers    same
entry into the ECO, slow setup / fast hold  +0.010 ns / -0.095 ns          same
ECO round 1 core tree                       2.593 to 3.083 ns              same
ECO round 2 core tree                       2.649 to 3.100 ns              same
worst path of each mode and corner          ``runs/run_27_paths.txt``      same slacks and paths
Gray pointer paths, slow and fast           table below                    same
==========================================  =============================  ==========

The entry figures come from ``scripts/entry_timing.sh`` on
``5_3_pre_eco.odb`` (2 threads); the others from the stage logs and the
sign-off's timing reports. ``runs/run_27_paths.txt`` differs from
``runs/run_26_paths.txt`` only in its title line.

Crossing bounds
~~~~~~~~~~~~~~~

An early sign-off run on the floorplan database (``--early``) showed what the
command makes of the new form before the layout was done:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed, 90 s
           fail crossings/func: sclk to clk: no bound on the paths to
           u_core.u_clock_reset.u_cs_sync.stage1$_DFF_P_/D
   PASS  sdc          25 of 25 items passed, 90 s
   figures: ... max_delays_ns=8.695

The check asks for a ``set_max_delay`` on the ``sclk``-launched copy, and any
such bound within 8.695 ns fails the slack check by the 30 ns of host budget
that the arrival counts. The item is therefore listed in ``signoff/pending``
as a ``tool:`` row (and as ``early/...`` for the early run), and
``scripts/cs_n_bound.tcl`` stands in at both corners in ``make own-checks``.

``scripts/pointer_slack.tcl`` now reads each path's own bound from the timer
(required time plus the first stage's setup) instead of assuming one core
period, fails on any bound above one core period, and takes each path's time
as that bound less its slack. On run 27's final database with the sign-off
parasitics:

.. code-block:: text

   pointer_slack_slow   a read 1.504  a write 0.801  b read 1.520  b write 0.744 ns, bound 8.695   PASS
   pointer_slack_fast   a read 0.622  a write 0.312  b read 0.627  b write 0.300 ns, bound 8.695   PASS
   cs_n_bound_slow      u_cs_sync.stage1 from clk: bound 8.695, taken 3.444, slack 5.251     PASS
   cs_n_bound_fast      u_cs_sync.stage1 from clk: bound 8.695, taken 2.580, slack 6.115     PASS

The cs_n figure counts the 2 ns outside the chip, so the wire from the pad to
the first stage takes 1.444 ns at the slow corner. ``make bound-trial`` adds
one line to a copy of ``func.sdc`` for each check and runs it at the slow
corner on the same database. Both checks fail as they must:

.. code-block:: text

   pointer: FAIL  the bound of 17.390 ns to u_core.u_lane_fifo_a.g_pointer_sync[0].u_write_sync.stage1$_DFF_PN0_ is above one core period (8.695 ns)
   ... the same for bits 1 to 3, and nothing else
   cs_n: FAIL  the bound of 17.390 ns is above one core period (8.695 ns)
   PASS

Under the two-period trial the pointer check still reads lane ``a``'s
write path as 0.801 ns. By the earlier formula, the clock period less the
slack, the same path would read 8.695 - 16.589 = -7.894 ns (worked out, not
run).

Antennas
~~~~~~~~

``make antenna-strict`` and ``make antenna-margin`` (2 threads each, one
after the other, beside the sign-off run) on run 27's chip GDS both end with
``markers: 0``, in 2,915 s and 2,906 s. The margin deck holds Ant.b and Ant.d
10% lower (``ant_b_ratio = drc_rules['Ant_b'].to_f * 0.9000``).

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` from a clean clone of commit 6ddd1df with an empty home folder,
started at 22:53 beside run 27's flow, passed all 7 steps in 5,488 s. The
sign-off early step now reads ``SIGNOFF PARTIAL`` with ``constrained`` open
on the ``early/`` pending row. The bench, coverage and mutant step took
3,071 s against 417 s in the last CI run, with the flow's detailed routing
on 8 cores beside it.

Sign-off
~~~~~~~~

``signoff run -j 8 --record`` ran from 02:10 to 04:24 (2 h 14 min, with the
antenna decks beside it) and ended:

.. code-block:: text

   OPEN  constrained  18 of 19 items passed
           fail crossings/func: sclk to clk: no bound on the paths to
           u_core.u_clock_reset.u_cs_sync.stage1$_DFF_P_/D [open: tool: ...]
   OPEN  routing      5 of 6 items passed
           fail top_layer: 34 nets above Metal5: clk on TopMetal2 ...
   SIGNOFF OPEN marchena_pna (not signed off): 26 passed; open: routing,
   constrained; not applicable: lock, frozen, rebuilt, levels, faults, record

Both modes were timed at all three corners with the delivered
constraints. ``sdc`` (25 of 25) reads ``max_delays_ns=8.695`` (run 26:
47.39), and slack (36 of 36), clocks, electrical, exceptions, crossings,
equiv, lvs, drc, antenna, ir, gatesim, bench, coverage and mutants pass as in
run 26. The mutants now give the chip bench alone 26 of 30 and 18 of 20 in
control (run 26: 14 of 20), with the chip bench's checks added after release
1.2. ``runs/signoff.csv`` equals run 26's except ``max_delays_ns`` and
``power_mw`` (114.915 against 114.919 mW, with the changed chip bench
driving the workload). The routing item was tried again with signoff 1.6d and
still counts the pads' own TopMetal2 (34 nets).

Not done
~~~~~~~~

``make drc-full`` was not started on run 27's GDS, because its part 0 had
needed more than the time left in this run's session on run 26's GDS.
``drc_full`` stays in ``signoff/pending``. The cs_n stand-in checks the
``clk``-referenced bound only; a bound on the ``sclk`` copy is not checked
by anything, because none can be met.

Own checks
~~~~~~~~~~

``make own-checks`` in the clone, after the sign-off run:

.. code-block:: text

   clock_skew_insertion_slow    PASS   clk 7915 sinks, 2.645 to 3.076 ns, skew 0.432 (limit 0.6)
   clock_skew_insertion_fast    PASS
   lane_table_slow              PASS   worst mismatch 0.555 ns (rxd_b[4], falling edge, falling data)
   lane_table_fast              PASS
   utilization                  PASS
   current_density              PASS
   pointer_slack_slow           PASS
   pointer_slack_fast           PASS
   cs_n_bound_slow              PASS
   cs_n_bound_fast              PASS
   scan shift                   4 of 4 chains (2,110, 2,110, 2,110, 2,108 flip-flops)
   route_layers                 0 of 99,791 routed nets above Metal5
   xcheck                       XCHECK PASS
   reacquire                    +0.02 dB against 1 dB

The five lock detector runs (``tests/false_lock/run.sh``), the last part of
``make own-checks``, were still building when this record was written, and
``make bound-trial``, ``make detector-path`` and ``make views`` were queued
after them. The trial figures above come from ``tests/bound_trial/run.sh``,
the script that ``make bound-trial`` runs, started by hand on the same
database before the sign-off run ended.
