.. ==========================================================================
.. integration.rst
.. Notes for integrating the bsu block
.. ==========================================================================

===================================
Spoonsel-BSU integration notes
===================================

1 Block
=======

``bsu`` is one hard block of 2,754.32 by 1,836.21 um in sky130hd, with seven
SRAM macros inside. Signals use met1 to met4. The supply pins ``VDD`` and
``VSS`` are on met5, where the chip grid joins them. The block is placed once
on the chip. The outline was fixed when the RTL was frozen.

The block is delivered in two revisions with the same outline, pins and
pin order. The base revision ``bsu`` goes into the B-samples. The changed
revision ``bsu_eco`` adds the pulse-width window to the removal rule
(specification, section 15), made as an ECO on the base revision's routed
database, with its macros, power grid, clock tree and pins unchanged. The
revisions differ as follows.

==========================  ====================  ==============================
Item                        ``bsu``               ``bsu_eco``
==========================  ====================  ==============================
``WIDTH_WINDOW`` (0x003)    reads 0, ignores      bits 3:0, read and write,
                            writes                reset 0
Attenuated bit, stored      always 0              set on a return kept for its
word and ``pc_data``                              width
Removal of a matching       by amplitude only     by amplitude and width window
return
==========================  ====================  ==============================

2 Clocks and resets
===================

The clocks and resets are listed below.

==============  ===========  ===================================================
Signal          Frequency    Notes
==============  ===========  ===================================================
``clk``         75 MHz       Core clock. Enters at the south edge, in the
                             channel between the middle and east south
                             macros (x = 1,467 um)
``ring_clk``    20 MHz       Register ring clock, asynchronous to ``clk``
``rst_n``       async        Core reset. Held low for at least 200 ns with
                             both clocks running
``ring_rst_n``  async        Ring reset. Same minimum length
==============  ===========  ===================================================

In scan shift both clocks come from one 50 ns tester source in phase, and
``test_mode`` is held high. A capture cycle pulses ``clk`` or ``ring_clk``,
never both: the crossing between them is not timed for hold in test either.
``test_mode`` must be tied low in the application.

3 Pins
======

The pins are grouped by edge as below. Signal pins are on met2 (south
edge) and met3 (west and east edges).

=====================================  ========  ========================================
Pins                                   Edge      Place
=====================================  ========  ========================================
``pk_*`` (peak-record link)            west      between the macro rows
``pc_*`` (point-cloud link)            east      above the halo model, below the north row
``clk``                                south     x = 1,467 um, between two south macros
``ring_clk``, ``rst_n``, ring, test    south     east part, free of macros
and scan pins
``VDD``, ``VSS``                       met5      the block's met5 straps
=====================================  ========  ========================================

The DEF of the final database (``build/bsu/final.def``) gives every pin's
exact place.

4 Links
=======

The peak-record link on the west edge expects the extractor to drive
``pk_data`` and ``pk_valid`` from registers and to use ``pk_ready`` in the cycle
it arrives. Its budgets are 8.7 ns each way from the block's mean clock
arrival. The point-cloud link on the east edge has 6.0 ns each way, and its
receiver may hold ``pc_ready`` low for any time.

5 Software
==========

After a core reset the block is stopped with its defaults. Software loads the
thresholds, the amplitude table, the zone map and the halo model, then sets
the run bit. Every command is followed by polls until done is set. After a
poll shows the core-reset bit, software clears it and loads the configuration
again. A halo model word written around a core reset is read back, because it
may have been written even when the command was refused.

The receiver combines the copies of an overlap pixel by the rule of the
interface specification, section 3.3.

6 Hand-off views
================

``make handoff`` writes the views below into ``build/bsu/handoff/`` from the
final routed database. The GDS is ``build/bsu/final.gds``. ``make
eco-handoff`` writes the same views of the changed revision into
``build/bsu_eco/handoff/`` with the same script, and its GDS is
``build/bsu_eco/final.gds``. ``make signoff`` builds both.

===================================  ==================================================
File                                 Content
===================================  ==================================================
``bsu.lef``                          Abstract: outline, signal pins on met2 and met3,
                                     supply pins on met5, every used layer blocked
``bsu_<corner>.lib``                 Timing model for ss_100C_1v60, tt_025C_1v80 and
                                     ff_n40C_1v95
``bsu_<corner>.spef``                Extracted parasitics of the block
``bsu.v``                            Final netlist, without fill and tap cells
``bsu_func.sdc``, ``bsu_shift.sdc``  The constraints by mode, with ``bsu_common.sdc``
===================================  ==================================================

Each timing model is written in an OpenROAD session that loads only its own
corner, because with several corners loaded the fast model takes the slow
corner's clock-to-output and hides hold misses at the top. The models are
timed from a copy of the functional SDC without driving cells, so that the
clock port's driver is not counted into every arc. They keep the block's 5%
derates and clock uncertainty, which a top that applies its own derates to
the models would count twice.

Each SPEF is extracted with the kit's rules for its corner (maximum at
ss_100C_1v60, nominal at tt_025C_1v80, minimum at ff_n40C_1v95), as sign-off
extracts them. The SRAM has a typical view only, so its arcs are the same in
every model and are estimates, with the 10% derate that sign-off applies to
cells with only a typical view. The SDC files source ``/opt/signoff/sdc.tcl``
for the port budgets, which count from the mean clock arrival.

The views of ``bsu`` were last written from the routed block of run F17 (a
clean ``make signoff`` of commit 873523c, release 1.0), whose sign-off
passes with no pending row and whose layout equals those of runs F12, F14
and F15 (run record F17). Setup and hold slack of the block in those
views' own sessions: +0.409 ns and +0.391 ns at ss_100C_1v60, +2.298 ns and
+0.120 ns at tt_025C_1v80, +2.973 ns and +0.049 ns at ff_n40C_1v95. The
port registers of ``clk`` stand within sign-off's window around the clock's
mean arrival in both modes at every corner, and its macros' clock pins
within 0.239 ns of it at ss, so a top can time the port budgets against the
mean. The changed revision ``bsu_eco`` is not signed off: its views, written
from run F17's changed block (equal to run F15's; setup +0.201 /
+2.305 / +2.976 ns and hold +0.357 / +0.098 / +0.038 ns at ss / tt / ff in
their sessions), meet timing and clock-pin slew, and carry its slew and
capacitance misses (147 pins over the slew limit at ss, one over the
capacitance limit; README, open items), where slews reach 2.14 ns at
ss_100C_1v60.
