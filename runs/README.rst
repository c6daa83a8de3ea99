Runs
====

One row for each run that decided something. Timing is at SS with 5% on-chip
variation and 30 ps of setup uncertainty. Placement figures use ideal clocks.

====  ===================================  ==============  =========  =======  =========  ========  =====  ===============
run   what                                 stage reached   WNS (ps)   TNS      hold (ps)  overflow  DRC    cells (area)
====  ===================================  ==============  =========  =======  =========  ========  =====  ===============
01    first synthesis, lane                synthesis       -11 (est)  n/a      n/a        n/a       n/a    29,388
01    first synthesis, top                 synthesis       -42 (est)  n/a      n/a        n/a       n/a    15,135
02    first bench on the RTL               simulation      n/a        n/a      n/a        n/a       n/a    1 of 12 runs
02    bench after the sequencer fix        simulation      n/a        n/a      n/a        n/a       n/a    12 of 12 runs
03    lane placement                       detailed place  +28.6      0        +10.3      n/a       n/a    31,765 (58%)
03    top placement                        detailed place  +143.8     0        n/a        n/a       n/a    about 18,900
04    lane, first full sign-off            sign-off        +40.1      0        +8.3 FF    0         0      netlist ERROR
04    lane, final full sign-off (PASS)     sign-off        +40.1      0        +8.3 FF    0         0      34,095 (58.7%)
05    top, first routed (flow)             route           +16.3      0        +14.3 FF   0         n/a    18.7 mW
05    top, second sign-off (no DRC)        sign-off        +11.0      0        +13.1 FF   0         n/a    IR 2.47%
06    top, final sign-off (no DRC)         sign-off        +11.0      0        +13.1 FF   0         n/a    IR 4.45%
06    top, DRC alone                       sign-off        n/a        n/a      n/a        n/a       0      330 windows
07    top, mesh with five pairs (old RTL)  sign-off, ir    n/a        n/a      n/a        0         n/a    IR 2.26%
07    top, mesh with ten pairs (old RTL)   sign-off, ir    n/a        n/a      n/a        0         n/a    IR 1.65%
07    top, new reset, first layout         sign-off        n/a        n/a      n/a        0         n/a    crossings FAIL
07    lane, bench of the second review     sign-off        +40.1      0        +8.3 FF    0         0      PASS, 28 checks
07    top, second review, final            sign-off        +11.3      0        +13.1 FF   0         0      PASS, 29 checks
08    lane, kit-update ECO                 sign-off        +37.1      0        +8.6 FF    0         0      0 cells changed
08    top, kit-update ECO                  sign-off        +10.1      0        +13.0 FF   0         0      0 cells changed
09    lane, 53% outline (flow)             route           +30.8      0        +9.4 FF    0         0      12,562 (52.9%)
09    lane, 53% outline, sign-off          sign-off        +41.3      0        +8.8 FF    0         0      PASS, 28 checks
09    top a, lanes by name, no fence       route           +3.6       0        +13.8 FF   0         0      stream inputs
09    top b, 40 um fence with the FIFO     global route    +0.5 tree  n/a      n/a        2%        n/a    409% peak
09    top c, 64 um fence with broadcast    global route    -0.0 tree  n/a      n/a        5%        n/a    669% peak
09    top d, 12 um capture fence (flow)    route           +19.9      0        +11.4 FF   0         0      173,604 die
09    top d, sign-off                      sign-off        +20.9      0        +12.9 FF   0         0      PASS, 29 checks
10    lane, kit-update ECO                 sign-off        +35.6      0        +9.3 FF    0         0      PASS, 0 changed
10    top, kit-update ECO, first run       sign-off        +18.3      0        +13.0 FF   0         0      FAIL on ir sites
10    top, kit-update ECO, new sites       sign-off        +18.3      0        +13.0 FF   0         0      PASS, 0 changed
10    lane --release, lane ECO --release   sign-off        +41.3      0        +8.8 FF    0         0      PASS, PASS
11    make signoff --release, first        sign-off        n/a        n/a      n/a        n/a       n/a    top routing FAIL
11    make signoff --release, lane         sign-off        +41.3      0        +8.8 FF    0         0      PASS, 29 checks
11    make signoff --release, lane ECO     sign-off        +35.6      0        +9.3 FF    0         0      PASS, 30 checks
11    make signoff --release, top          sign-off        +20.9      0        +12.9 FF   0         0      PASS, 30 checks
11    make signoff --release, top ECO      sign-off        +18.3      0        +13.0 FF   0         0      PASS, 31 checks
12    lfs_top8 synthesis                   synthesis       -1 (est)   n/a      n/a        n/a       n/a    18,912
12    lfs_top8 a, chains last channel      detailed place  -81.5      -307.1   n/a        n/a       n/a    scan_out paths
12    lfs_top8 b, chains middle channel    detailed place  -36.5      -82.4    n/a        n/a       n/a    scan_out paths
12    lfs_top8 c, chains by side (flow)    route           +7.8       0        +9.1 FF    0         0      196,120 (64%)
12    lfs_top8, first sign-off             sign-off        +4.7       0        +10.3 FF   0         0      FAIL: mutants, record
12    lfs_top8, second run, --record       sign-off, part  +4.7       0        +10.3 FF   0         n/a    18 PASS, mutants
13    make signoff --release, first try    sign-off        n/a        n/a      n/a        n/a       n/a    cut off, shutdown
13    make signoff --release, lane         sign-off        +41.3      0        +8.8 FF    0         0      PASS, 29 checks
13    make signoff --release, lane ECO     sign-off        +35.6      0        +9.3 FF    0         0      PASS, 30 checks
13    make signoff --release, lfs_top8     sign-off        +4.7       0        +10.3 FF   0         0      PASS, 30 checks
13    make signoff --release, top          sign-off        +20.9      0        +12.9 FF   0         0      PASS, 30 checks
13    make signoff --release, top ECO      sign-off        +18.3      0        +13.0 FF   0         0      PASS, 31 checks
14    lane and ECO --release, first        sign-off        +41.3      0        +8.8 FF    0         0      gatesim FAIL
14    lane --release                       sign-off        +41.3      0        +8.8 FF    0         0      PASS, 29 checks
14    lane ECO --release                   sign-off        +35.6      0        +9.3 FF    0         0      PASS, 30 checks
14    top, APB change, --release, first    sign-off        +18.7      0        +13.8 FF   0         0      record FAIL
14    top ECO, --release, first            sign-off        +17.3      0        +13.9 FF   0         0      record FAIL
14    three tops, two checks, --record     sign-off, part  n/a        n/a      n/a        n/a       n/a    6 figures each
14    top --release                        sign-off        +18.7      0        +13.8 FF   0         0      PASS, 30 checks
14    top ECO --release                    sign-off        +17.3      0        +13.9 FF   0         0      PASS, 31 checks
14    lfs_top8 --release                   sign-off        +9.2       0        +2.3 SS    0         0      PASS, 30 checks
15    top, release 1.2's layout (session)  route           +14.5      0        +14.0 FF   n/a       n/a    29,533 cells
15    top, hold repair guarded (session)   route           +34.4      0        +12.8 FF   n/a       n/a    29,385 cells
15    lane --release                       sign-off        +41.3      0        +8.8 FF    0         0      PASS, 29 checks
15    lane ECO --release                   sign-off        +35.6      0        +9.3 FF    0         0      PASS, 30 checks
15    top --release, first                 sign-off        +37.5      0        +11.7 FF   0         0      record FAIL
15    top ECO --release, first             sign-off        +36.3      0        +10.9 FF   0         0      record FAIL
15    top, tree hold margin 8, slack only  sign-off, part  +36.1      0        +9.5 FF    n/a       n/a    29,684 cells
15    top, port hold 4 ps, slack only      sign-off, part  +38.8      0        +8.8 FF    n/a       n/a    29,573 cells
15    top, pad all ends, slack only        sign-off, part  +35.2      0        +9.4 FF    n/a       n/a    29,571 cells
15    top, port hold 14 ps, slack only     sign-off, part  +21.9      0        +12.9 FF   n/a       n/a    29,769 cells
15    two tops, four checks, --record      sign-off, part  +37.5      0        +11.7 FF   0         n/a    8 figures each
15    top --release                        sign-off        +37.5      0        +11.7 FF   0         0      PASS, 30 checks
15    top ECO --release                    sign-off        +36.3      0        +10.9 FF   0         0      PASS, 31 checks
16    synthesis of three levels, counts    synthesis       n/a        n/a      n/a        n/a       n/a    29,168 / 16,747 / 18,936
====  ===================================  ==============  =========  =======  =========  ========  =====  ===============

Records: `first synthesis <01-first-synthesis.rst>`_, `first bench runs
<02-first-bench-on-rtl.rst>`_, `first placement <03-first-placement.rst>`_, `lane sign-off <04-lane-signoff.rst>`_,
`top back end <05-top-backend.rst>`_, `final sign-off and own checks <06-final-signoff.rst>`_,
`second review, top mesh and sign-off <07-second-review-and-mesh.rst>`_, `kit-update ECO <08-kit-update-eco.rst>`_,
`closure at the specified outlines <09-closure-at-53.rst>`_, `kit-update ECO on the re-closed design and
hand-off <10-kit-update-eco-and-hand-off.rst>`_, `release 1.0: the clean-checkout sign-off run
<11-release.rst>`_, `the eight-lane derivative: first layout and sign-off <12-derivative.rst>`_,
`release 1.1: the clean-checkout sign-off of all five configurations
<13-release-1-1.rst>`_, `release 1.2: the counters' crossing at a core reset
<14-counter-crossing.rst>`_, `release 1.3: setup on the stream inputs of the
six-lane top <15-stream-input-setup.rst>`_, `release 1.3's figures in the documents
<16-document-figures.rst>`_.
