.. ==========================================================================
.. F9_signoff.rst
.. Clean run F9 with the ECO stage's antenna rounds
.. ==========================================================================

=================================================
F9 Clean run with the ECO stage's antenna rounds
=================================================

1 What changed since F8
=======================

Run F9 is ``make signoff`` from a clean clone of daa7520 at 8 threads. Three
changes to the base revision's ECO stage were pulled into the clone while
detailed routing ran, before the ECO stage started. No earlier stage reads
``flow/eco.tcl``, and global and detailed routing ended exactly as in F8
(885 router markers and 386 antenna nets after detailed routing), so the
layout up to the ECO stage is F8's. The changed revision's stage of a53e6ff
was pulled in before the base revision's steps ended.

==========  =============================================================
Commit      Change to the ECO stage
==========  =============================================================
e4cb166     No ``buf_1``, ``buf_2``, ``clkbuf_1`` or ``clkbuf_2`` in its
            repair, whose new nets have no parasitics in the session
1851d51     A second antenna round when the first leaves no router marker
63fe227     A buffer beside each gate pin whose net still breaks the
            antenna rule after the rounds
==========  =============================================================

The run record of F8 (section 13) gives the causes: the weak buffers of
F8b's repair on its worst path, and trials T18 and T19 on F8b's block.
