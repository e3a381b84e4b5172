.. ==========================================================================
.. E1_eco_stage.rst
.. First functional ECO stage on a routed base
.. ==========================================================================

===========================================
E1 First functional ECO stage on F6's block
===========================================

1 Method
========

The changed revision's RTL is synthesized with the base flow's script
(87 s, 42,785 cells, 5,544 flops against the base's 5,508). The ECO stage
then works on run F6's routed database, which has the frozen netlist of the
base revision. The registers whose next state the patch changes are listed
with their reasons in ``eco/changed_registers.txt``; the 36 new registers
are found by name. ``eco/eco_patch.py`` traces each changed register's
fan-in cone in the patched netlist back to register outputs, ports, macro
outputs and the D nets of unchanged registers, and writes the OpenROAD
script that copies the cone into the database, connects it, adds the new
flops on existing clock leaf nets and scan chains, and sweeps the gates
whose outputs drive nothing any more. Placement then moves only the new
cells. The run was made at 4 threads in a scratch checkout.

2 Result
========

The patch is correct but far too large. The table below gives the figures.

=======================================  =========================================
Figure                                   E1 on F6's block
=======================================  =========================================
Gates copied                             3,226 (``u_floor[0]`` 1,942, the
                                         register read-back 505, ``kill_valid``
                                         362)
Flops added                              36
Gates swept                              276
Cone boundaries                          704 (628 register outputs, 68 D nets of
                                         unchanged registers, 6 macro outputs,
                                         2 ports)
cells added / resized / moved            3,262 / 0 / 0, against 400
Equivalence, sign-off ``equiv``          6 of 6 items pass
Frozen check (``[frozen]``)              passes, with the 36 new flops listed
Scan chains 0 to 6                       770 each (764 to 765 before); chain 7
                                         154; shift intact on the patched
                                         netlist
Placement                                legal; largest move 195 um, median 10 um
Incremental global route                 20 to 24 min, overflow 23,000 to 29,000
=======================================  =========================================

The largest cone is the floor compare of the U stage. In the delay-mapped
synthesis it reads nets inside the multiplier, not the D nets of ``u_scale``,
so the whole multiplier was copied. Routing 4,170 new nets around the
engine left the global route congested, and the repair on it stopped. The
stage was not routed to GDS.

3 Next
======

The cones are to be cut as well at nets that equal a net of the start
database (found by simulating both netlists and then proved), which an
estimate with 512 random patterns puts at 496 gates, and the rest mapped for
area (about 445 gates). Each changed existing endpoint can further be built
from its own base D net, as the specification's change list suggests (for
``write_data0[1]``, the old D net and ``u_width_match[0]``), which brings the
patch near the 270 cells estimated in specification section 15.8. The stage
is then to run on the base revision's final database of the next clean
``make signoff``. The own check ``eco/eco_check.tcl`` (macros in place, met4
straps unchanged, new flops on existing leaf nets and chains) passed on E1's
database and failed on a copy with one macro moved 10 um and one new flop
on a new clock net (``make eco-check-fails``).
