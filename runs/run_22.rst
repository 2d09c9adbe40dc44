..
   -------------------------------------------------------------------------
   run_22.rst   Record of run 22
   -------------------------------------------------------------------------

2.23 Run 22, ``make signoff`` at the release commit
---------------------------------------------------

Run 22 is ``make signoff FLOW_THREADS=12 THREADS=12`` in a clean clone of
commit 193e42b, the release commit tagged ``v1.0``, with an empty build
folder, every stage at 12 threads. That commit holds run 21's design files
(RTL, constraints, flow, sign-off configuration and checking scripts) and
run 21's records. It started at 15:51 and ended at 19:36 (3 h 44 min; GDS at 18:46); run 23
(8 threads) ran beside it from 16:44 to 19:19.

Every stage figure equals run 21's: global route 5,865,105 um with 136 hold
buffers, no detailed-routing violation, and the routed database before the
ECO at -1.266 ns setup (tns -24.269 ns) at the slow corner and -0.199 ns
hold at the fast corner on its own extraction (``scripts/entry_timing.sh``).
The final DEF, ``6_final.def``, is byte for byte run 21's (MD5
6527eae928eefced3274431c5b29358d for both).

``signoff run -j 12 --record --out build/signoff`` (signoff 1.6d) ended
``SIGNOFF OPEN marchena_pna (not signed off): 27 passed; open: routing; not
applicable: lock, frozen, rebuilt, levels, faults, record``, and the
``runs/signoff.csv`` that it wrote equals run 21's, the one committed at the
release commit (setup +0.036935 ns, hold +0.039542 ns, power 113.58 mW).
The own checks passed with run 21's figures: clk skew 0.479 ns at slow
(2.867 to 3.346 ns) and 0.373 ns at fast, utilization 52.41%, 4 of 4 scan
chains, 0 of 98,445 routed nets above Metal5, the four-state check and the
reacquisition run (+0.02 dB).

So the README, pending list, records and hand-off documents of ``v1.0``
match a ``make signoff`` run from a clean clone of the tagged commit.
