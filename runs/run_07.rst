..
   -------------------------------------------------------------------------
   run_07.rst   Record of run 7
   -------------------------------------------------------------------------

2.8 Run 7, first clock trees
----------------------------

Run 7 built clock trees on the placed database of run 5 (commit 1d4d659) to
find the tree settings before the RTL changes of run 8. It was stopped in
repair at global routing. Three trees were built in turn (a, b and c).

Tree a, with the stock settings, a leaf cluster of 8 and buffers every
100 um, reported setup failures on 447 endpoints at the tree stage, led by the
scan outputs:

.. code-block:: text

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -5.278 | -13.1 | -768.0 | 447 | scan_out[0]
   [INFO RSZ-0046] Found 4607 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1346 hold buffers.

The flow's SDC timed ``scan_en`` and the scan outputs at the core period,
although they move only in ``shift`` at 25 MHz, and held ``scan_en`` to a
0 ns input hold. It now skips setup on both and gives ``scan_en`` and
``scan_in`` the shift mode's 20 ns hold. Tree b then had one failing endpoint
(+0.086 ns after repair).

Arrivals at the slow corner with placement parasitics showed two faults of
the tree itself. The 670 registers behind the averager's clock gate arrived at
4.08 to 4.60 ns against 3.16 to 3.47 ns for the rest, because the builder
hangs the gate at a register leaf and builds the gated tree below it. The
SRAM clock pins arrived at 2.0 to 2.5 ns, because the builder counts the
macros' internal clock delay. Tree c built the SRAM pins without that delay
and moved the gate up the core tree (``flow/gate_branch.tcl``):

.. code-block:: text

   gate_branch: ... from clknet_8_226_0_core_clk to clknet_1_1_0_core_clk, gated mean 4.930
   gate_branch: ... gated mean arrival 3.246 ns, core 3.244 ns

==========================  =================  ==================
``clk`` at the slow corner  Tree b             Tree c
==========================  =================  ==================
Sinks, SRAM pins included   3.09 to 4.60 ns    3.09 to 3.71 ns
Skew                        2.63 ns            0.62 ns
Gated registers, mean       4.28 ns            3.25 ns
==========================  =================  ==================

The lane table on tree c showed the lane data 0.6 to 1.8 ns ahead of their
clock branches, against the 0.8 ns limit (``rxd_b[7]``, falling-edge capture,
rising data, -1.79 ns). ``flow/lane_balance.tcl`` now puts delay cells in
front of each capture flip-flop after the tree, which brought the worst
mismatch on tree c to 0.74 ns at the slow corner and 0.31 ns at the fast one.
Buffers every 200 um took the core tree's insertion below 3.5 ns in run 8.

Global routing on tree c found no overflow, but its repair of 30 slew and 16
fanout misses took 31 minutes, and its hold repair was still running after
further minutes, so the run was stopped there and run 8 skips repair at global
routing. Nothing of run 7 was routed in detail or signed off.
