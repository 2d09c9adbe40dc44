..
   -------------------------------------------------------------------------
   runs.rst   Table of implementation runs
   -------------------------------------------------------------------------

============================================
Marchena-PNA Runs
============================================

1 Table
=======

Every run that decided something is listed below with the stage it reached.
Timing of runs 1 to 6 is at the slow corner in ``func`` with placement
parasitics, 5% derates and the specification's uncertainty, before the clock
tree (ideal clocks), and hold is the worst hold slack before any hold repair.
Timing of a routed run is the sign-off command's, at the slow corner in
``func``, and its hold is the worst over both modes and all corners. Overflow
is global routing's, and DRC counts the router's markers and, after the
slash, the density deck's. Utilization counts standard cells without fill
and taps plus the SRAMs over the core area.

=====  =======  ====  ===============  ========  =========  =========  ========  =====  ======
Run    Commit   Taps  Stage reached    WNS (ns)  TNS (ns)   Hold (ns)  Overflow  DRC    Util.
=====  =======  ====  ===============  ========  =========  =========  ========  =====  ======
1      c0fa3a2  6     placement        n/a       n/a        n/a        n/a       n/a    n/a
2      068f31b  6     placement        -0.78     -98.03     -0.59      n/a       n/a    50.8%
3      6c6516d  4     placement        -0.95     -113.05    -0.61      n/a       n/a    48.4%
4      a5f6161  4     stopped in GPL   n/a       n/a        n/a        n/a       n/a    n/a
5      1d4d659  4     placement        -0.15     -0.34      -0.60      n/a       n/a    48.6%
6      5bd6916  4     placement (CI)   -0.07     -0.15      -0.59      n/a       n/a    48.5%
7      1d4d659  4     stopped in GRT   n/a       n/a        n/a        0         n/a    n/a
8      0619e54  4     GDS, sign-off    -2.71     -64.99     -1.94      0         0/19   52.1%
9      ded506e  4     ECO, timing      -0.77     -3.95      -0.15      n/a       0/n/a  n/a
10     ea3d65e  4     GDS, sign-off    -0.35     -1.13      -0.20      0         0/0    52.6%
11     a96c2ee  4     GDS, sign-off    -0.09     -0.52      0.015      n/a       0/0    52.7%
12     840d86b  4     ECO, timing      +0.06     0.00       0.008      n/a       0/n/a  n/a
13     095f27c  4     GDS, sign-off    +0.11     0.00       0.010      0         0/0    52.7%
14     efa2f58  4     trials to GRT    -3.50     -78.9      -0.57      0         n/a    n/a
15     9652c71  4     GDS, sign-off    -3.76     n/a        0.035      0         0/0    52.8%
16     cad4c65  4     GDS, sign-off    -0.19     n/a        -0.030     0         0/0    52.5%
17     21548c1  4     GDS, sign-off    -0.15     n/a        0.030      0         0/0    52.5%
18     a256e78  4     ECO, failed      -3.44     n/a        -0.316     0         0/n/a  n/a
19     1d863fe  4     GDS, sign-off    -0.09     -0.27      -0.003     0         0/0    52.4%
21     f73e336  4     GDS, sign-off    +0.04     0.00       0.040      0         0/0    52.4%
22     193e42b  4     GDS, sign-off    +0.04     0.00       0.040      0         0/0    52.4%
23     1cdf125  4     GDS, sign-off    +0.28     0.00       0.044      0         0/0    52.3%
24     eaaf977  4     trials to GRT    -1.20     -76.1      n/a        0         n/a    n/a
25     324cc29  4     GDS, sign-off    +0.28     0.00       0.044      0         0/0    52.3%
26     7b920f3  4     GDS, sign-off    +0.28     0.00       0.034      0         0/0    52.8%
27     0c78ec5  4     GDS, sign-off    +0.28     0.00       0.034      0         0/0    52.8%
28     bfd903d  4     GDS, sign-off    +0.28     0.00       0.034      0         0/0    52.8%
=====  =======  ====  ===============  ========  =========  =========  ========  =====  ======

Run 1 brought the flow up with stand-ins for the units that were not yet
written, so its figures say nothing about the design. Runs 2 and 3 are the full
RTL. The trial synthesis that chose the tap count is recorded in
``trial_synthesis.rst``. Run 6 is the continuous-integration script run from a
clean clone, with an empty home folder, on commit 5bd6916, which adds the
assertion in ``spi_slave`` to the RTL of run 5. All seven of its steps passed in
about 45 minutes, the flow to placement taking 30 of them. Run 7 built clock
trees on the placement of run 5 to find the tree settings. Run 8 is the first
full pass, from a clean clone, with the frozen RTL of commit 17a7a0f. Run 9 is
the ECO stage on the routed database of run 8, read by the sign-off command's
timing, layout and crossing checks only. Run 10 is ``make signoff`` from a
clean clone with the rewritten ECO stage; its DRC column counts the router's
markers and the density deck's, not the sign-off DRC's fill spacing markers
(see its record). Run 11 is a second round of the ECO stage on run 10's
routed database, followed by the GDS, the whole sign-off run and the own
checks; its stages before the ECO are run 10's. Run 12 is a third ECO round
on run 11's database, read by part of the sign-off run before the machine
was shut down. Run 13 is ``make signoff`` from a clean clone with three ECO
rounds (synthesis to placement at 4bdeffb, the rest at 095f27c; its record
says why). Run 14 is a set of trials from a build at efa2f58, stopped at
placement, the clock tree or global routing; its row gives the trial that
the closing flow follows, on global-route parasitics before their repair.
Run 15 is ``make signoff`` from a clean clone with the datapath in the FFT
channel; it was started six times in the same clone at later commits (its
record lists them), so its stages come from three commits.
Run 16 holds three placement trials from run 15's synthesis and a full pass
from the chosen one (t1) in its work tree at commit cad4c65, with one ECO
round; its GDS was streamed twice (its record says why).
Run 17 is ``make signoff`` from a clean clone of commit 21548c1 with an
empty build folder, every stage at 12 threads, with two ECO rounds; its
record also holds a clock-tree trial and a third ECO round in work trees.
Run 18 is ``make signoff`` from a clean clone of commit a256e78, with the
equalizer change, at 12 threads; its first ECO round stopped with an error
in the setup repair, so it has no GDS. Its WNS is the routed database's on
the ECO's own extraction before the ECO, and its hold is the shift mode's
before the ECO's hold repair. Its record also holds two ECO trials on run
17's database and one on its own.
Run 19 is ``make signoff`` from a clean clone of commit 1d863fe at 12
threads, with the twiddle box and the ECO's clock lift; its record also
holds the last ECO stage tried on its database in a work tree. Run 20, a
clean clone of commit 268bee7, was cut off in global routing with the
machine that ran it and decided nothing, so it has no row. Run 21 is
``make signoff`` from a clean clone of commit f73e336 at 12 threads with the
last ECO stage: ``SIGNOFF OPEN`` with only the routing check open, as a
fault of the command. Run 22 is ``make signoff`` from a clean clone of the
release commit 193e42b (run 21's design files) at 12 threads,
and repeats run 21's figures. Run 23 is ``make signoff`` from a clean clone
of commit 1cdf125 at 8 threads, with the lower FFT SRAM pair 200 um apart,
and the routed database entering the ECO with setup met. Run 24 is six
trials on run 23's databases, judged at the clock tree and global route: five
lift the core tree's early end in the tree step and one puts a soft blockage
over the corridor between the lower FFT SRAMs. None was kept, and its row
gives the trial whose tree step kept run 23's setup at global route before
repair. Run 25 is ``make signoff`` from a clean clone of commit 324cc29 at 8
threads, with an antenna repair margin that proved to have no effect, so it
repeats run 23's layout exactly. It is the run of release 1.1. Run 26 is
``make signoff`` from a clean clone of commit 7b920f3 at 8 threads, with the
lock detector and the antenna repair margin. Its sign-off step was ended by
the out-of-memory killer and run again with the same command on the
unchanged build, followed by the own checks. It is the run of release 1.2.
Run 27 is ``make gds`` from a clean clone of commit 0c78ec5 at 8 threads,
with every ``set_max_delay`` at one core period, and the sign-off run and own
checks in the same clone at commit 6ddd1df. It repeats run 26's layout
exactly, by every figure compared, and is the run of release 1.3.
Run 28 is ``make gds`` at 8 threads and the sign-off run, own checks, views,
bound trial, detector path, antenna decks and full DRC, all in the project's
checkout at commit bfd903d with an empty build folder. It rebuilds release
1.3 (the same design, flow and constraint files) with every figure compared
equal to run 27's, completes the checks that run 27 left undone, and is the
closing run.

Releases are marked by their commit:

=======  =========  =====================================================
Release  Commit     Run
=======  =========  =====================================================
1.0      193e42b    run 21's design files; run 22 made at the commit
1.1      4878258    run 25's design files (324cc29); run 25
1.2      bdb6e02    run 26's design files (7b920f3); run 26
1.3      02479cc    run 27's design files (0c78ec5); run 27
=======  =========  =====================================================

The design files of release commit 4878258 equal those of commit 324cc29,
at which run 25 was made, and those of release commit bdb6e02 equal those
of commit 7b920f3, at which run 26 was made. Those of release commit
02479cc equal those of commit 0c78ec5, at which run 27's flow was made. No
flow run was made from a clone of any of these release commits itself.

2 Records
=========

.. include:: trial_synthesis.rst
.. include:: run_01.rst
.. include:: run_02.rst
.. include:: run_03.rst
.. include:: run_04.rst
.. include:: run_05.rst
.. include:: run_07.rst
.. include:: run_08.rst
.. include:: run_09.rst
.. include:: run_10.rst
.. include:: run_11.rst
.. include:: run_12.rst
.. include:: run_13.rst
.. include:: run_14.rst
.. include:: run_15.rst
.. include:: run_16.rst
.. include:: run_17.rst
.. include:: run_18.rst
.. include:: run_19.rst
.. include:: run_21.rst
.. include:: run_22.rst
.. include:: run_23.rst
.. include:: run_24.rst
.. include:: run_25.rst
.. include:: run_26.rst
.. include:: run_27.rst
.. include:: run_28.rst
