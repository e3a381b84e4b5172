.. ==========================================================================
.. runs.rst
.. Run table of the bsu block
.. ==========================================================================

=================
Spoonsel-BSU runs
=================

1 Run table
===========

Every run that decided something is listed below, with the stage it reached.
R1 ran on the P2 placement, R2 on P3 and R3 on P4. R4 to R11 are recorded with R1.
R11's timing is on the extracted parasitics of the routed block, before the ECO.
Sign-off rows (F) give sign-off's own figures: setup in func at ss, hold in
shift at ss (s), DRC the kit deck's markers. T rows are trials.
Setup figures are at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty, hold
figures at ff_n40C_1v95. Placement figures use ideal clocks and estimated
wires. Area is the standard-cell area without taps.

=====  =========  ===============  ========  ========  ========  ========  =====  ==========  ===========================
Run    Commit     Stage            WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area (um2)  Decided
=====  =========  ===============  ========  ========  ========  ========  =====  ==========  ===========================
S1     41dbf20    synthesis        n/a       n/a       n/a       n/a       n/a    2.27e6 *    ``LIST_DEPTH`` 64
P1     fe3aa63    placement        -2.80     -1871     n/a       n/a       n/a    n/a         balance before mapping
P2     fe3aa63    placement        +1.711    0.000     +0.165    n/a       n/a    452,788     placement target met
P3     156b400    placement        +1.001    0.000     +0.160    n/a       n/a    n/a         ring region kept
R1     ee79e7a    clock tree       +0.093    0.000     +0.094    n/a       n/a    n/a         tree structure
R1     ee79e7a    global route     n/a       n/a       n/a       419       n/a    n/a         stopped, macro edges
R2     ee79e7a    clock tree       +0.382    0.000     +0.099    n/a       n/a    n/a         tree on P3
P4     359dab2    placement        +0.752    0.000     +0.165    n/a       n/a    n/a         register names kept
R3     9dae56a    clock tree       +0.074    0.000     +0.092    n/a       n/a    n/a         tree on P4
R3     9dae56a    global route     n/a       n/a       n/a       4,262     n/a    n/a         read data over macros
R4     74d3351    global route     n/a       n/a       n/a       427       n/a    n/a         halo model east
R5     74d3351    global route     -0.385    -3.508    -0.157    0         n/a    n/a         edges 0.4 um above cells
R6     74d3351    detailed route   n/a       n/a       n/a       n/a       174k   n/a         derate met1, met2
R7     e30d332    global route     -8.853    -1333     -1.279    0         n/a    n/a         density 0.30, 0.20/0.15
R8     2f2b0da    global route     -4.521    -59.15    -1.040    0         n/a    n/a         detours, clock trunk
R9     7e04327    global route     -0.931    -1.8      -0.365    0         n/a    n/a         repair_design added
R10    7e0618a    global route     -1.124    -14.0     -0.012    0         n/a    n/a         clock repeaters
R11    7e0618a    detailed route   -2.260    -51.4     -0.048    n/a       2,362  n/a         antenna rounds worsen
R12    2dff434    ECO              -1.067    -6.8      +0.046    n/a       827    n/a         sizing only, reroute
F1     2dff434    sign-off         -1.689    -38.13    -3.994 s  n/a       147    n/a         first full pass, FAIL
F2     0035213    sign-off         -0.962    -36.62    -0.280 s  n/a       164    620,191     clean make signoff, FAIL
T1     0035213    global route     -0.258    -0.9      +0.005    0         n/a    n/a         strips kept free
F3     2c9d57c    global route     -0.258    -0.9      +0.005    0         n/a    n/a         as T1, clean build
F3     2c9d57c    ECO              -0.472    -6.1      +0.051    n/a       467    n/a         472 markers before
F3     2c9d57c    sign-off         -0.881    -40.84    -2.485 s  n/a       98     612,739     clean make signoff, FAIL
T2     2c9d57c    global route     -0.772    -22.6     +0.052    0         n/a    n/a         padding, not taken
F3b    ad85dd8    sign-off         -0.881    -40.84    -2.485 s  n/a       98     612,739     shift bounds by register
F3c    42366df    sign-off         -0.881    -40.84    -2.485 s  n/a       98     612,739     OPEN, pending matches
T3     cc77ca7    global route     -1.549    -23.9     -0.126    0         n/a    n/a         pins above halo model
T5     7e050ca    global route     -0.227    -0.5      -0.051    0         n/a    n/a         gate copies, window
T6     7e050ca    global route     -0.311    -5.8      +0.030    0         n/a    n/a         scan_en tree, in aa97ed3
F4     aa97ed3    global route     -0.311    -5.8      +0.030    0         n/a    n/a         as T6, clean build
F4     3efb24b    ECO              -0.250    -2.1      +0.054    n/a       328    n/a         ECO resumed, 427 before
F4     3efb24b    sign-off         -0.664    -25.75    +0.160 s  n/a       71     605,725     port window met, FAIL
F4b    03223c3    sign-off         -0.664    -25.75    +0.160 s  n/a       71     605,725     OPEN, pending matches
F5     03223c3    sign-off         -0.661    -26.41    n/a       n/a       n/a    n/a         hold margin, not taken
T8     1643ef2    global route     -0.095    -0.3      +0.015    0         n/a    n/a         macro pins balanced
F6     1643ef2    global route     -0.063    -0.1      +0.025    0         n/a    n/a         as T8, clean build
F6     9a41318    ECO              -0.260    -2.6      +0.049    n/a       0      n/a         25 router passes
F6     9a41318    sign-off         -0.670    -25.49    +0.248 s  n/a       0      600,597     macros balanced, FAIL
F6b    be39f2b    sign-off         -0.670    -25.49    +0.248 s  n/a       0      600,597     pending matches
T9     be39f2b    antenna round    n/a       n/a       n/a       n/a       0      n/a         349 to 25 antenna nets
T10    be39f2b    ECO              -0.244    -2.1      +0.049    n/a       1      n/a         two rounds, 6 antenna nets
T11    c82fb3e    clock tree       +0.061    0.000     +0.094    n/a       n/a    n/a         leaf drivers, 5.03 ns mean
F7     c82fb3e    clock tree       n/a       n/a       n/a       n/a       n/a    n/a         stopped, tree superseded
T12    b67ac2a    clock tree       +0.045    0.000     +0.095    n/a       n/a    n/a         clk entry, 3.54 ns mean
T12    b67ac2a    global route     n/a       n/a       n/a       n/a       n/a    n/a         stopped, rule on all clocks
T13    2fdeab6    ECO repair       -0.058    -4.1      +0.051    n/a       n/a    n/a         kit extraction, on F6
T14    cb48aa8    global route     -3.060    -669.7    +0.068    0         n/a    n/a         rule on trunk, converged
T15    b6d8fa9    ECO repair       -0.517    -7.8      n/a       n/a       n/a    n/a         buffering, no RSZ-0074
F8     cb48aa8    global route     n/a       n/a       n/a       n/a       n/a    n/a         repair stalled, rule off
T16    47e6bdc    global route     -2.232    -938.3    +0.058    0         n/a    n/a         gate enables, paths read
F8     47e6bdc    clock tree       -0.003    -0.003    +0.095    n/a       n/a    n/a         enable trees, clean build
E1     69c33e6    ECO patch        n/a       n/a       n/a       n/a       n/a    n/a         3,262 cells, over 400
F8     09157b1    global route     -1.658    -10.5     +0.080    0         n/a    n/a         enable trees, clean build
T17    94339a0    global route     -1.658    -10.5     +0.080    0         n/a    n/a         loss in antenna reroute
E2     f3829e6    ECO patch        -4.028    -40.0     -0.051    1,403     n/a    n/a         336 cells, equiv passes
E3     592eca8    ECO patch        -25.22    n/a       -0.342    874       n/a    n/a         router frees old wires
F8     2ab0f7c    ECO              +0.050    0.000     n/a       n/a       0      n/a         stage estimate, kit RC
F8     2ab0f7c    sign-off         -6.454    -226.2    +0.395 s  n/a       0      656,458     ECO route detours, OPEN
F8b    d5a236a    ECO              -0.990    -85.6     +0.090    n/a       1      n/a         router frees wires
E4     592eca8    ECO patch        -4.926    -12.5     -0.155    2,271     n/a    n/a         on F8, route not ended
F8b    d5a236a    sign-off         -0.990    -89.58    +0.394 s  n/a       0      658,408     one round, 29 antenna nets
T18    d5a236a    antenna round    n/a       n/a       n/a       n/a       0      n/a         second round, 10 nets
T19    1851d51    antenna buffers  n/a       n/a       n/a       n/a       0      n/a         10 pin buffers, 0 nets
T20    1851d51    clock tree       +0.061    0.000     +0.106    n/a       n/a    n/a         split by distance, no gain
F9     63fe227    ECO              -0.518    -87.6     +0.092    n/a       2      n/a         weak buffers kept out
T21    a781f41    global route     -0.311    -0.48     +0.084    0         n/a    n/a         setup margin 0.5 ns
F9     63fe227    sign-off         -0.520    -88.49    +0.394 s  n/a       1      658,530     round left a short, FAIL
T22    ac1ec74    antenna round    n/a       n/a       n/a       n/a       2      n/a         stopped, session end
E5     a53e6ff    ECO patch        +0.012    0.000     +0.040    0         n/a    n/a         4,599 nets planned again
E5     a53e6ff    detailed route   n/a       n/a       n/a       n/a       22.7k  n/a         stopped after 5 passes
E7     a53e6ff    ECO patch        -1.637    -2.2      -0.270    3,805     n/a    n/a         smaller set, not taken
E8     a53e6ff    detailed route   n/a       n/a       n/a       n/a       83.6k  n/a         stopped, stitch fault found
F10    1a70c6b    placement        +0.111    0.000     +0.065    n/a       n/a    n/a         scan chains in band order
T23    1a70c6b    clock tree       -0.003    -0.003    +0.095    n/a       n/a    n/a         move far leaf buffer, no
T23e   ed2d854    clock tree       +0.044    0.000     +0.098    n/a       n/a    n/a         ring-group clock drivers
F11    ed2d854    global route     +0.388    0.000     +0.087    0         n/a    n/a         4.66 m, 1,654 diodes
F11    ed2d854    ECO              +0.487    0.000     +0.073    n/a       0      n/a         2 rounds, 0 antenna nets
F11    ed2d854    sign-off         +0.490    0.000     +0.311 s  n/a       0      550,542     only slew open, 94 pins
E9     ed2d854    ECO patch        +0.191    0.000     -0.026    0         n/a    n/a         3,206 nets planned again
E9     ed2d854    sign-off         -3.422    -11.98    +0.005    n/a       0      n/a         bsu_eco routed, FAIL
T24    ed2d854    ECO              n/a       n/a       n/a       n/a       n/a    n/a         400 um wires, 1,229 cells
T25    ed2d854    ECO              n/a       n/a       n/a       n/a       n/a    n/a         30% margin, 3,830 cells
T26    67c2253    slew repair      +0.490    0.000     +0.078    n/a       0      n/a         25 nets, 94 to 13 pins
T26c   67c2253    slew repair      +0.409    0.000     +0.049    n/a       0      n/a         clock copies, 7 pins
T26d   7d983b9    slew repair      n/a       n/a       n/a       n/a       0      n/a         two passes, 0 pins
F12    7d983b9    slew repair      +0.409    0.000     +0.049    n/a       0      n/a         two passes, 0 slew pins
F12    7d983b9    sign-off         +0.409    0.000     +0.311 s  n/a       0      551,030     only stale pending rows
F12b   1423dc4    sign-off         +0.409    0.000     +0.311 s  n/a       0      551,030     SIGNOFF PASS, 29 passed
E10    7d983b9    sign-off         -3.170    -10.82    -0.0005   n/a       0      n/a         bsu_eco on F12, FAIL
E10b   26c0fd1    sign-off         -3.170    -10.82    -0.0005   n/a       0      n/a         OPEN, 27 passed
E11    (tree)     ECO repair       n/a       n/a       n/a       n/a       n/a    n/a         stopped on a port name
E12    (tree)     sign-off         -1.899    -8.09     +0.037    n/a       0      n/a         repair on extracted block
E13    4fe6cb3    sign-off         -1.831    -11.07    +0.041    n/a       0      n/a         scan enables by driver
E14    acc7c33    ECO patch        -1.386    -1.57     -0.007    0         n/a    n/a         clock leaf weighted 32
F14    9c71743    sign-off         +0.409    0.000     +0.311 s  n/a       0      551,030     SIGNOFF PASS, clean clone
F14    9c71743    release          +0.409    0.000     +0.311 s  n/a       0      551,030     --release PASS, 30 passed
F14e   4b71a1a    sign-off         -1.153    -2.12     +0.042    n/a       0      n/a         bsu_eco, 2 stale rows
F14b   4b71a1a    sign-off         -1.153    -2.12     +0.042    n/a       n/a    n/a         OPEN checks, none failed
E15    2a6205a    sign-off         -0.484    -0.48     +0.040    n/a       n/a    n/a         width rule in stage U
E16    (tree)     ECO patch        n/a       n/a       n/a       0         n/a    n/a         buffered copies; stopped
E17    370aeaf    ECO patch        -1.258    -2.75     -0.007    0         n/a    n/a         distance form of the width
E18    (tree)     sign-off         +0.312    0.000     +0.046    n/a       n/a    n/a         8-load leaves; clocks met
E19    cd900e5    ECO patch        -1.228    -3.50     -0.007    0         n/a    n/a         chains stitched again
E20    b6c41f7    ECO patch        -0.459    -0.46     -0.007    0         n/a    n/a         places out of macros
E21    (tree)     sign-off         +0.202    0.000     +0.040    n/a       n/a    n/a         one repeater a net, worse
F15    c0fdb95    sign-off         +0.409    0.000     +0.311 s  n/a       0      551,030     SIGNOFF PASS, clean clone
F15    c0fdb95    release          +0.409    0.000     +0.311 s  n/a       0      551,030     --release PASS, 30 passed
F15e   b6c41f7    sign-off         +0.201    0.000     +0.038    n/a       0      557,257     bsu_eco, 147 slew pins
F15b   b7b0ab6    sign-off         +0.204    0.000     +0.040    n/a       n/a    n/a         149 slew pins, not kept
F15e   458d3ed    release          +0.201    0.000     +0.038    n/a       0      557,257     --release FAIL: electrical
F18    cb59d9c    sign-off         +0.074    0.000     -1.008    n/a       0      n/a         clock copy on a delay cell
X1     abf3182    sign-off         +0.300    0.000     -0.125 s  n/a       0      n/a         trial; scan_in hold, 3 slew
F19    abf3182    sign-off         +0.299    0.000     +0.056    n/a       0      n/a         FAIL: 3 slew pins, die area
F19e   abf3182    sign-off         -1.386    n/a       n/a       n/a       0      n/a         bsu_eco FAIL: slack, clocks
X2     (tree)     slew repair      +0.299    0.000     +0.056    n/a       0      n/a         trial; buffer at weak pin
X3     (tree)     ECO patch        -0.053    -0.05     +0.055    0         n/a    n/a         trial; diodes move, leaf
F20    23b8ed7    base ECO stage   +0.153    0.000     +0.077    0         n/a    n/a         slew repair dropped
X4     (tree)     slew repair      n/a       n/a       n/a       n/a       0      n/a         trial; antenna buffers
F21    c73541f    sign-off         -0.058    -0.29     -0.002    n/a       0      555,115     FAIL: clock copies
F22    d3e421a    sign-off         +0.154    0.000     +0.317 s  n/a       0      555,107     SIGNOFF PASS bsu, 29 passed
F23    7d3b148    sign-off         +0.154    0.000     +0.317 s  n/a       0      555,107     SIGNOFF PASS bsu, = F22
X5     (tree)     clock tree       -0.054    -0.054    +0.095    n/a       n/a    n/a         trial; enable cone copied
F24    dcac29f    global route     +0.102    0.000     +0.068    0         n/a    n/a         enable cone of pk_valid
F24    dcac29f    sign-off         +0.190    0.000     +0.313 s  n/a       0      554,642     SIGNOFF PASS bsu, 29 passed
F24e   dcac29f    sign-off         -0.103    -0.10     +0.064    n/a       0      560,895     bsu_eco FAIL: slack, clocks, slew
X6     9a63604    base ECO stage   +0.363    0.000     +0.077    n/a       0      n/a         repeater chains thinned
F25    9a63604    sign-off         +0.365    0.000     +0.313 s  n/a       0      554,546     SIGNOFF PASS bsu, 29 passed
F25e   9a63604    sign-off         +0.299    0.000     +0.055    n/a       0      560,720     bsu_eco FAIL: frozen leaves
Z1     8e84cb3 *  sign-off         +0.386    0.000     +0.312 s  n/a       0      554,230     trial; chains to 0.45 ns
F26    8e84cb3    base ECO stage   +0.478    0.000     +0.065    n/a       0      n/a         side loads, short hops
F26    8e84cb3    sign-off         +0.481    0.000     +0.314 s  n/a       0      554,430     SIGNOFF PASS bsu, 29 passed
F26e   8e84cb3    sign-off         +0.453    0.000     +0.055    n/a       0      560,700     bsu_eco FAIL; rows: OPEN
F27    762ad3f    sign-off         +0.451    0.000     +0.313 s  n/a       0      554,322     SIGNOFF PASS bsu, clean build
T27    762ad3f    ECO patch        +0.155    0.000     +0.051    0         n/a    n/a         6 new flops on one leaf
F27e   499199d    sign-off         +0.424    0.000     +0.055    n/a       0      560,544     bsu_eco FAIL; rows: OPEN
F16    1684206    base ECO stage   n/a       n/a       n/a       n/a       n/a    n/a         stopped for new bench phases
F17    873523c    sign-off         +0.409    0.000     +0.311 s  n/a       0      551,030     SIGNOFF PASS, release run
F17    873523c    release          +0.409    0.000     +0.311 s  n/a       0      551,030     --release PASS, 30 passed
F17e   873523c    sign-off         +0.201    0.000     +0.038    n/a       0      557,257     bsu_eco OPEN: electrical
F17e   873523c    release          +0.201    0.000     +0.038    n/a       0      557,257     --release FAIL: electrical
=====  =========  ===============  ========  ========  ========  ========  =====  ==========  ===========================

The area marked * is Yosys's chip area, macros included. Z1 ran the files
of 8e84cb3 but for the thinning's slack limit (0.45 ns).

2 Records
=========

The records below give cause, fix and figures of each run.

* S1 First synthesis and list depth
* P1 First placements of the block, with P2 and P3
* B1 Testbench and mutant runs
* R1 First clock tree and global route, with R2 to R12 (detailed route and ECO)
* F1 First whole sign-off run
* F2 Sign-off runs from a clean checkout (F2, F3, F3b, F3c); trials T1 to
  T10 are in the route record, sections 15 to 21, and T11 to T17 in
  sections 22 to 25
* F4 Sign-off run with the port register window (F4, F4b, F5)
* F6 Sign-off run with the macro clock pins balanced (F6, F6b)
* E1 First functional ECO stage of the changed revision, on F6's block
* E2 Written and cut patch of the changed revision, on F6's block, with
  trial E3 and runs E4 and E5 on F8's block
* F8 Clean run with the leaf-driven clock tree, its sign-off and the ECO
  stage's routing fault, with F8b
* F9 Clean run with the ECO stage's antenna rounds, and trial T20
* F11 Clean runs with the scan chains in band order, the ring-region tree
  and the slew repair (F10 to F12, F12b signed off), trials T23 to T26, and
  the changed revision on F9's, F11's and F12's blocks (E8 to E10)
* E11 Repair of the changed revision on its extracted block (E11 to E14),
  and run F14, the clean run that signs off the base revision
* E15 The width rule in stage U and the ECO stage's places (E15 to E21),
  and run F15
* F17 Clean run of release 1.0 (F16, F17)
* F19 New layout of both revisions with the port registers' reset (F18,
  X1, F19)
* F20 Fixed outline and the ECO stages' repairs (X2 to X4, F20 to F22)
* F23 Enable cone of late inputs, and both revisions on the current RTL
  (F23, X5, F24)
* F25 Repeater chains thinned in the ECO stage, clock leaves of far new
  flops (X6, Y1, F25)
* F26 Side-loaded repeater chains and short hops, frozen clock leaves
  (F25e, Z1, F26, F26e)
* F27 Clean build of both revisions, and the leaf choice of the new flops
  (F27, T27, F27e)
