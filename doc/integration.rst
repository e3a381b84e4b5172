.. ==========================================================================
.. integration.rst
.. Notes for integrating the bsu block
.. ==========================================================================

===================================
Spoonsel-BSU integration notes
===================================

1 Block
=======

``bsu`` is one hard block of about 2754 by 1836 um in sky130hd, with seven
SRAM macros inside. Signals use met1 to met4. The supply pins ``VDD`` and
``VSS`` are on met5, where the chip grid joins them. The block is placed once
on the chip. The outline is fixed when the RTL is frozen.

2 Clocks and resets
===================

The clocks and resets are listed below.

==============  ===========  ===================================================
Signal          Frequency    Notes
==============  ===========  ===================================================
``clk``         75 MHz       Core clock. Enters at the south edge
``ring_clk``    20 MHz       Register ring clock, asynchronous to ``clk``
``rst_n``       async        Core reset. Held low for at least 200 ns with
                             both clocks running
``ring_rst_n``  async        Ring reset. Same minimum length
==============  ===========  ===================================================

In scan shift both clocks come from one 50 ns tester source in phase, and
``test_mode`` is held high. ``test_mode`` must be tied low in the application.

3 Links
=======

The peak-record link on the west edge expects the extractor to drive
``pk_data`` and ``pk_valid`` from registers and to use ``pk_ready`` in the cycle
it arrives. Its budgets are 8.7 ns each way from the block's mean clock
arrival. The point-cloud link on the east edge has 6.0 ns each way, and its
receiver may hold ``pc_ready`` low for any time.

4 Software
==========

After a core reset the block is stopped with its defaults. Software loads the
thresholds, the amplitude table, the zone map and the halo model, then sets
the run bit. Every command is followed by polls until done is set. After a
poll shows the core-reset bit, software clears it and loads the configuration
again. A halo model word written around a core reset is read back, because it
may have been written even when the command was refused.

The receiver combines the copies of an overlap pixel by the rule of the
interface specification, section 3.3.

5 Hand-off views
================

The block's hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) are
built by the flow once the block has been routed. Until then only the placed
database exists, and no views have been written.
