..
   -------------------------------------------------------------------------
   control.rst   Host port and register bank
   -------------------------------------------------------------------------

4.6 Host port and registers
---------------------------

The host port is built from two units. ``spi_slave`` runs on ``sclk``. It
decodes each frame and turns every data word into one request to the core.
``reg_bank`` runs on ``clk``. It holds the registers of the interface
document, section 4, serves the requests and passes window and bin accesses
to the spectral averager. A request crosses to ``clk`` as a toggle with its
fields held beside it, and the answer returns the same way, so no multi-bit
value crosses without a qualifier.

4.6.1 Frame decoder
~~~~~~~~~~~~~~~~~~~

``spi_slave`` shifts ``mosi`` into a 32-bit shifter on every rising edge of
``sclk``. A 5-bit bit counter runs from the start of the frame and is never
cleared within it. Every phase therefore ends on a fixed count, and a write
word ends on the same count as the address. The frame states are listed
below, with the rising edges of the frame that they cover.

=================  ==============  ===========================================
State              Rising edges    Action at the last edge
=================  ==============  ===========================================
``COMMAND``        1 to 8          0x02 to ``WRITE_ADDRESS``, 0x03 to
                                   ``READ_ADDRESS``, any other to ``IGNORE``
``WRITE_ADDRESS``  9 to 24         load the word address, go to ``WRITE_DATA``
``READ_ADDRESS``   9 to 24         request address a, go to ``DUMMY``
``DUMMY``          25 to 32        load word a, request a+1, go to
                                   ``READ_DATA``
``WRITE_DATA``     25 on           request a write every 32 edges
``READ_DATA``      33 on           load the next word and request the one
                                   after it every 32 edges
``IGNORE``         9 on            none
=================  ==============  ===========================================

``miso`` comes from a flip-flop on the falling edge of ``sclk``. It takes
bit 31 of the shifter in ``READ_DATA`` and 0 in every other state, so bit 31
of the first word appears after the falling edge that follows the 32nd rising
edge. The shifter moves one place on each rising edge and is loaded at the
last edge of every read word.

A write word is requested on its 32nd rising edge with ``mosi`` taken
directly into the write data, so a frame may end right after that edge. A
word cut short by ``cs_n`` is discarded, because the frame state is cleared
before its last edge comes.

A read frame requests each word one word ahead of the host. When the host
stops after word n, the words n+1 and n+2 have also been fetched and are not
sent. These fetches have no effect on the registers. A fetch across 0x1000
reaches the window and is subject to its rules.

4.6.2 Request handshake
~~~~~~~~~~~~~~~~~~~~~~~

The two units exchange the signals below. The request fields are held until
the next request, and the read data is held until the next read is served.

================  ==========  ================================================
Signal            Direction   Meaning
================  ==========  ================================================
``req_toggle``    to core     changes once for each request
``req_write``     to core     1 for a write word, 0 for a read
``req_addr``      to core     word address of the request
``req_wdata``     to core     write data, valid with ``req_write``
``ack_toggle``    to port     changes once for each request served
``ack_rdata``     to port     read data of the last read served
================  ==========  ================================================

``reg_bank`` synchronizes ``req_toggle`` with ``pna_sync``. When the
synchronized toggle differs from the last one served, the fields are copied
into ``request_*`` registers and the access takes the next cycle. A register
access ends in that cycle. A window or bin access issues a one-cycle
``host_req`` and ends on ``host_ack``. When an access ends, ``ack_rdata`` is
loaded for a read and ``ack_toggle`` changes. Only one request is ever
outstanding, because a read frame asks for word a+1 only after word a has
arrived, and write words are 32 ``sclk`` periods apart.

``spi_slave`` synchronizes ``ack_toggle`` with ``pna_sync``. A request has
been answered when the synchronized acknowledge equals ``req_toggle``. At
the last edge of the dummy clocks and of every read word, the shifter is
loaded with ``ack_rdata`` and the next address is requested. If the answer
has not arrived by then, the word is sent as 0, no request is made, and the
same address is tried at the next word boundary. This happens only with a
host-port answer later than the budget of section 4.6.4.

While ``avg_in_reset`` is 1 no ``host_req`` is issued. A window or bin write
is then dropped and a read returns 0. An averager reset that begins while an
access waits for ``host_ack`` ends that access with 0, so that the host port
never waits for an answer that will not come.

4.6.3 Register behaviour
~~~~~~~~~~~~~~~~~~~~~~~~

The register map and access types are those of the interface document,
section 4. The table below gives the behaviour that the map leaves open.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Behaviour
   * - W1C flag and its event
     - An event in the cycle of its clear leaves the flag set.
   * - RO/clr counter and event
     - An event in the cycle of a clear is counted from 0.
   * - ``DROP_COUNT``
     - Grows by 2 for ``symbol_drop``, by 1 for ``avg_drop`` and by 1 for
       each rising edge of ``a_overflow`` and ``b_overflow``, all in one
       cycle if they coincide.
   * - Lane overflow flags
     - Set on the rising edge of ``a_overflow`` or ``b_overflow``, so a held
       overflow is one event.
   * - ``SOFT_RESET``
     - A bit reads 1 while its 16-cycle level or the core-side reset that
       it drives is asserted. The lane domains leave reset later, on their
       own clocks. ``lane_flush`` starts the lane level as a write of bit 0
       does, and a new start restarts the 16 cycles.
   * - ``SYMBOL_CYCLES_MAX``, ``FRAME_PAIR_CYCLES_MAX``
     - The register keeps the largest value seen on its input since the
       symbol-path reset (``SYMBOL_CYCLES_MAX``) or the averager reset
       (``FRAME_PAIR_CYCLES_MAX``). Writes are ignored.
   * - ``CAPTURE_ARM``
     - Any write gives one ``capture_arm`` pulse.
   * - ``AVG_RELEASE``
     - Writing 1 to bit 0 gives one ``avg_release`` pulse. Bit 0 reads
       ``host_released``.
   * - Gain registers
     - Bits 7 to 4 of ``timing_gain`` and ``carrier_gain`` are always 0.
   * - ``LOCK_STATUS``
     - Read straight from ``lock_state`` and ``reacquisitions`` of
       ``carrier_loop``, which are loaded at the end of detector cycle 9
       and read new from cycle 10 (section 4.3.7), so one read never mixes
       two verdicts. The symbol-path reset clears both at their source, so
       an access in any of its 16 cycles reads 0.
   * - ``FALSE_LOCK`` in ``STATUS``
     - Set at the end of the cycle in which ``false_lock`` is high (detector
       cycle 10), so it reads 1 from cycle 11, one cycle after the state.
       Cleared like the other W1C flags, by ``rst_n`` and by a write of 1
       only.
   * - ``LOCK_CONTROL``
     - ``ENABLE`` goes straight to ``carrier_loop``, which takes it in cycle
       2 of each symbol. Reset to 1 by ``rst_n`` alone.
   * - ``HOST_UNCONFIRMED`` in ``AVG_STATUS``
     - Read straight from ``host_unconfirmed`` of ``spectral_avg``.

The soft reset levels come straight from flip-flops, because they drive
asynchronous resets. Each counter saturates at 0xFFFFFFFF. It adds the
increment to its low three bits and passes only a carry to the upper 29
bits, so the counter does not need a 32-bit adder.

4.6.4 Handshake timing
~~~~~~~~~~~~~~~~~~~~~~

The first read word is requested at rising edge 24 and loaded at rising
edge 32. The answer must reach the first stage of the ``sclk`` synchronizer
before rising edge 29, so that it has passed both stages by edge 31 even if
edge 29 is metastable. That leaves 5 ``sclk`` periods. Each crossing path is
bounded at one core period. The worst case for a register read at 25 MHz and
115 MHz is derived below.

=====================================================  ========  ==========
Step                                                   Cycles    Time (ns)
=====================================================  ========  ==========
Request toggle to the ``clk`` synchronizer             bound     8.7
Both synchronizer stages, worst phase                  2 clk     17.4
Field capture                                          1 clk     8.7
Register access, ``ack_toggle`` changes                1 clk     8.7
Acknowledge to the ``sclk`` synchronizer               bound     8.7
Answer arrives at the ``sclk`` synchronizer                      52.2
Latest arrival, rising edge 29                         5 sclk    200.0
Margin                                                           147.8
=====================================================  ========  ==========

The margin is 3.7 ``sclk`` periods. The answer arrives before rising edge 26
and has passed the synchronizer at edge 27, four dummy clocks before it is
needed. A window or bin read adds the cycles from ``host_req`` to
``host_ack``. It keeps the four spare dummy clocks for up to 2 such cycles
and is still in time for up to 16. Every later word has 32 ``sclk`` periods
for the same path.

4.6.5 Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host port has the crossings below. The synchronized paths are bounded at
one core period (8.695 ns) and have no hold check.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Signals
     - From, to
     - Scheme
   * - ``req_toggle``
     - sclk, clk
     - ``pna_sync`` in ``reg_bank``
   * - ``req_write``, ``req_addr``, ``req_wdata``
     - sclk, clk
     - Copied once the synchronized toggle differs. Stable from before the
       toggle changes until the next request.
   * - ``ack_toggle``
     - clk, sclk
     - ``pna_sync`` in ``spi_slave``, reset by ``hold_rst_n``
   * - ``ack_rdata``
     - clk, sclk
     - Loaded into the shifter only when the synchronized acknowledge equals
       ``req_toggle``.
   * - ``cs_n``
     - pad, clk
     - ``pna_sync`` in ``clock_reset``, kept out of the core reset.
   * - ``rst_n`` of ``spi_slave``
     - ``cs_n`` and ``spi_enable``, sclk
     - Asynchronous clear, released by the fall of ``cs_n`` at least 10 ns
       before the first rise and timed as a recovery check. ``spi_enable``
       changes only while ``cs_n`` is high.
   * - ``hold_rst_n`` of ``spi_slave``
     - core reset, sclk
     - Released while ``rst_n`` of ``spi_slave`` is low, when every flip-flop
       that it clears loads its reset value.

4.6.6 Resets
~~~~~~~~~~~~

``spi_slave`` has two resets. ``rst_n`` clears the shifter, the bit counter,
the frame state, the address counter and ``miso``. ``hold_rst_n`` is the core
reset alone. It clears ``req_toggle``, the held request fields and the
acknowledge synchronizer, which must keep their state between frames because
the core may still be serving a request when ``cs_n`` rises. ``reg_bank`` is
reset by the core reset and by no soft reset, so the registers keep their
values through every soft reset. After reset both toggles are 0 and no
request is outstanding.

``clock_reset`` drives ``rst_n`` of ``spi_slave`` low while ``cs_n`` is high
or ``spi_enable`` is 0. The core reset clears ``spi_enable``, which is set
again once a synchronizer on ``clk`` has seen ``cs_n`` high. That
synchronizer has no reset, so it shows the level of ``cs_n`` when the core
reset ends. A reset that ends inside a frame therefore keeps the decoder
cleared until ``cs_n`` rises, and the rest of that frame is ignored. Because
``spi_enable`` rises only while ``cs_n`` is high, every release of the
decoder comes from a fall of ``cs_n``, when ``sclk`` is idle. In scan the
clear follows the pad reset through a kit multiplexer.

``hold_rst_n`` leaves reset on ``clk``, so its release is asynchronous to
``sclk`` and may fall inside a frame. The decoder is still cleared then, so
no request is made and both synchronizer stages see an ``ack_toggle`` of 0.
Every flip-flop on ``hold_rst_n`` loads its reset value on every ``sclk``
edge until the next frame, and its recovery time needs no margin.

The host rules of the interface document, section 3.2, follow from the
chain below at 115 MHz. Both rules cover the same chain, from the rise of
``rst_n`` and from the rise of ``cs_n``. Each step that crosses into a new
domain is bounded at one core period, and a two-stage synchronizer passes a
change within two periods of its arrival.

==================================================  ========  ==========
Step                                                Cycles    Time (ns)
==================================================  ========  ==========
Pad to the first synchronizer stage                 bound     8.7
Core reset or ``cs_n`` synchronizer, both stages    2 clk     17.4
``spi_enable`` set                                  1 clk     8.7
``spi_enable`` to the clear of ``spi_slave``        bound     8.7
Total, rounded up to 45 ns in the interface         5 clk     43.5
==================================================  ========  ==========

4.6.7 Verification and size
4.6.7 Verification and size
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit testbench drives both units together with SPI frames at 25 MHz
against a 115 MHz ``clk``, with a responder on the averager's host port. It
checks the reset value of every register, every access type, the W1C flags,
the counters with their clear and saturation, the 16-cycle soft resets and
their readback, auto-increment reads and writes over registers, window and
bins, a frame in the first cycle after reset, partial words, unknown
commands, averager resets before and during an access, a late answer,
``LOCK_CONTROL`` with its ``lock_enable`` output, and ``HOST_UNCONFIRMED``. A
core reset is swept over the first 16 core cycles after a read request, and
a read in the next frame must return the reset values.
Monitors check that the request fields move only with the toggle, that
``ack_rdata`` moves only with the acknowledge, that ``miso`` is 0 outside
read data, and that command outputs last one cycle. It runs in Verilator
and Icarus (``make -C tests/unit/control``).

A second testbench (``host_cases_tb``) adds ``clock_reset`` and runs the cases
below. Each access that reaches the register bank is compared with the
expected writes, so a lost, repeated or extra access fails.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Pass condition
   * - One-word writes with ``cs_n`` rising 3, 5, 10, 20, 100 and 400 ns
       after the 56th rise, at random phases of ``clk``
     - Exactly one access per frame, with the written address and data,
       and the value reads back.
   * - ``rst_n`` pulsed in the third word of a burst write, with ``sclk``
       running, 12 phases. After the reset the host sends a complete write
       to ``CARRIER_GAIN``.
     - No access until the next frame, ``TIMING_GAIN`` and ``CARRIER_GAIN``
       read their reset values, and a write in the next frame executes.
   * - ``rst_n`` pulsed while ``cs_n`` is high, then a write 45 ns after the
       rise, 12 phases
     - The write executes once and reads back.

The figures below come from the unit timing script (Yosys and OpenSTA, slow
corner, 1.08 V and 125 C, ideal clocks at 8.695 ns).

==============  =====  ===========  ==================
Unit            Cells  Area (um2)   Longest path (ns)
==============  =====  ===========  ==================
``reg_bank``    1627   29,192       4.65
``spi_slave``   369    8,564        4.94
==============  =====  ===========  ==================
