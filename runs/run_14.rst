..
   -------------------------------------------------------------------------
   run_14.rst   Record of run 14
   -------------------------------------------------------------------------

2.15 Run 14, trials for the closure at placement, clock tree and global route
------------------------------------------------------------------------------

Run 14 is a set of trials on a fresh build, each stopped at placement, the
clock tree or global routing, to find the causes of run 13's late tree tail
and of its routed setup of -4.70 ns before the ECO. The base trial is
``make place``, ``make cts`` and global routing in the checkout at commit
efa2f58 with the new ``cs_n`` bound, while the settling-wait counter of
``phase_cordic`` was being widened (one counter, no effect on the floorplan).
The other trials ran from its synthesis in a second work tree, with the flow
files changed as described, at 4 to 8 threads. Timing is at the slow corner
in ``func``. No trial was routed in detail, so none gives a sign-off figure.

Base: where run 13's flow puts things
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global placement put the 670 FFT datapath registers between y = 778 and
2,090 um, mostly south of the FFT SRAM block, whose pins all face the 200 um
channel between its pairs, and the SPI unit at (775, 1444) um beside the
register bank, 1.9 mm from its pads. A net's bounding box does not see the
way round an SRAM, so placement has no reason to do otherwise. On the clock
tree, a level-5 buffer of the gated datapath tree stands south of the lower
SRAM pair and drives a leaf buffer in the channel, and the channel's
registers form the late tail of the core tree.

.. code-block:: text

   placement      wns -0.09  tns -0.31  hold -0.60   (placement parasitics, ideal clocks)
   clock tree     clk skew 0.451 ns, 2.680 to 3.131 ns, 7,781 sinks (placement parasitics)
                  latest: fft_datapath.ram_word[15]  3.131 ns, channel, leaf fed from (1672, 1731) um
   global route   no overflow, 5,736,729 um
                  setup -2.751  hold -0.614  tns -80.1   (global-route parasitics, no repair)

Placement of the FFT datapath and the SPI unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The datapath, its write-back registers and the logic in front of the FFT
SRAM inputs take about 190,000 um2 of cells, so the channel was widened to
300 um (``flow/macro_place.tcl``). Four ways of putting them there were
tried:

=====================================  ==============================================
Trial                                  Result
=====================================  ==============================================
Placement regions for both units       ``GPL-0304`` at the region's first iteration
                                       (its target density became -0.0000)
Units moved, then                      ``GPL-0156``: every instance placed, so the
``global_placement -incremental``      incremental step was skipped; logic left south
                                       of the SRAMs gave wns -4.23 ns
Units and their input logic moved,     wns -3.37 ns: the moved logic kept its
no placement again                     compressed and stretched shape
Units moved, their registers held,     wns -0.62 ns, tns -3.48 ns; datapath between
global placement again                 y = 1,973 and 2,143 um, SPI unit at (2551, 1562)
=====================================  ==============================================

The last is ``flow/place_units.tcl``. Its worst paths are butterfly
multiplier paths, because the channel is long and thin and the datapath is
stretched along it; the wire length after global routing grew from 5.74 to
6.67 m (+16%).

Core clock tree
~~~~~~~~~~~~~~~

With the datapath in the channel the tail of the core tree lies there, and
the FFT SRAM clock pins, whose leaf nets run round or over the SRAMs from
buffers south of them, arrive last. Each trial below was judged with the
tree's sinks at placement parasitics, from the same placement.

=======================================  =====  ==============================================
Trial                                    Skew   Observation
=======================================  =====  ==============================================
Every SRAM clock pin on its own buffer   0.542  SRAM pins last (3.26 to 3.32 ns)
Own branch for the channel (one buffer   n/a    core tree mean rose from 2.83 to 3.46 ns, the
ahead of CTS, balanced as a gated tree)         gated datapath gate went to the root, and
                                                insertion came near its 3.5 ns limit
Late leaf buffers hung one level higher  0.915  the higher nets lie further south, so the
                                                channel leaves came later (3.62 ns)
Twin buffers in the channel for the      0.800  the twins' input wires cross the SRAMs,
loads that a southern buffer drives             and the channel came later (3.50 ns)
Late SRAM pins on their own buffer,      0.677  SRAM pins 2.70 to 2.82 ns; the tail is 37
fed from higher in the tree                     fft_write_data registers at 3.37 to 3.38 ns
=======================================  =====  ==============================================

The last stands in ``flow/clock_targets.tcl``. No trial met 0.6 ns, and
three of them made the tail later. What limits the tree is that every path
from the core tree into the channel runs round an SRAM pair, and the tree
builder places branch buffers without regard to that.

``miso`` in shift
~~~~~~~~~~~~~~~~~

With the SPI unit at the east pads and the test input of the ``sclk``
multiplexer still on a core-tree leaf, ``miso`` missed the shift mode's
output budget by 0.715 ns after the clock tree. The test input is therefore
moved up the core tree in the clock tree stage (``flow/post_cts.tcl``), as
the ECO did before.

Repair after global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A repair of the project's own after global routing (strong buffers on long
nets and SRAM pins, then slew and setup) stopped twice with ``EST-0104
inconsistent parasitics state`` at its first netlist edit on global-route
parasitics. The stock repair, limited to the worst tenth of the failing
endpoints and 10% margins on slew and load, ran on the last clock-tree trial:

.. code-block:: text

   RSZ-0034 Found 20 slew violations.  RSZ-0036 Found 59 capacitance violations.
   RSZ-0038 Inserted 99 buffers in 87 nets.      repair_design  55 s
   RSZ-0099 Repairing 20 out of 203 (10.00%) violating endpoints...
   setup  -3.504 -> -1.068 ns   tns -78.9 -> -27.1 ns   repair_timing 157 s
   RSZ-0064 Unable to repair all hold checks within margin.  hold -0.223 ns

Global routing had no overflow after its extra iterations. The remaining
worst path is a butterfly product of the stretched datapath.
