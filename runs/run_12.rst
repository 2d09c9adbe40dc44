..
   -------------------------------------------------------------------------
   run_12.rst   Record of run 12
   -------------------------------------------------------------------------

2.13 Run 12, a third ECO round on run 11
----------------------------------------

Run 12 starts from run 11's routed database and runs one more round of the
ECO stage at commit 840d86b, which adds ``drive_sram_outputs``: an SRAM
output pin loaded within 10% of its 64 fF limit gets a buffer beside the pin.
The sign-off command then ran on the routed database with ``--only`` slack,
electrical, clocks, antenna, constrained, crossings, equiv and routing. The
machine was shut down during the GDS and the whole sign-off run that
followed, and the logs went with it; the figures below were read from the
logs before that, and no file of this run remains.

.. code-block:: text

   eco: func before           setup -0.147
   eco: func after            setup  0.060
   6 SRAM outputs buffered, 12 nets routed again, DRT 0 violations, 0 antenna violations

   slack       passed: setup +0.062 ns (func, slow), hold +0.0078 ns
   electrical  passed
   clocks, antenna, crossings, equiv   passed
   constrained as run 11 (cs_n)
   routing     tool fault on the pads' TopMetal2, as run 11

Not run on this database: the GDS, DRC, LVS, density, power, IR drop, gate
simulation and the own checks. Its figures decided that a clean
``make signoff`` runs three ECO rounds (``ECO_ROUNDS``), which run 13 is.
