Integration notes
=================

Colfax-L2C is a complete chip with its own pad ring, so you integrate it on a
board, not inside another die. This page lists what you need for that, and
which parts of the hand-off exist today.

Pins and timing
---------------

The pins, the link and SPI timing, the register map and the reset and test
behaviour are in the interface page. Every output drives 10 pF through a
16 mA pad (``sg13g2_IOPadOut16mA``), and every input is an
``sg13g2_IOPadIn``. The pad order on each side is set by
``flow/settings.tcl`` and checked on every placed database by
``flow/check_targets.py``.

Constraints
-----------

========================= ==============================================================
File                      Use
========================= ==============================================================
``constraints/func.sdc``  functional mode: ``test_mode``, ``scan_en`` and ``mbist_en`` low
``constraints/mbist.sdc`` memory BIST at the core clock, ``mbist_en`` high
``constraints/shift.sdc`` scan shift at 20 MHz on each domain's own clock pin
``clocks.sdc``            clocks and their uncertainty, shared by the three modes
``board.sdc``             board loads, input transitions and derates
``link.sdc``              link port budgets against ``rx_clk`` and the forwarded ``tx_clk``
``spi.sdc``               SPI port budgets and the ``spi_cs_n`` recovery check
``crossings.sdc``         bounds on every crossing between the asynchronous clocks
========================= ==============================================================

Each mode file sets its clock periods and case analysis and then sources the
shared files. The three clocks are asynchronous, so every crossing is bounded
by ``set_max_delay -ignore_clock_latency`` with hold removed, each with its
reason in the file. There is no multicycle path and no clock group.

In ``func`` and ``mbist`` the scan-in pins ``rx_data[7:0]`` are bounded
through the scan flops' ``SCD`` pins at one link period, and hold is removed
on those paths. For the link chain this is a hold exception inside one
clock. It holds because both modes set ``scan_en`` to 0 by case analysis,
every scan flop's ``SCE`` pin is on the ``scan_en`` pad's net, and the
cell's next state is ``(SCE*SCD)+(SCE'*D)`` in its Liberty, so with
``SCE`` at 0 no value on ``SCD`` reaches the flop.

Supplies
--------

The core runs from 1.2 V on six VDD and six VSS pads, which alone feed the
core ring and grid. The I/O ring has four IOVDD and four IOVSS pads. The
supply pads stand at the middle of each side.

Hand-off views
--------------

The flow through placement is ``make place``. The routed database, GDS with
seal ring and fill, LEF, Liberty, final netlist and SPEF are not built yet;
they come from the stages after placement, which are still being brought up,
and the README lists them as open.
