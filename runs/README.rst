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
====  ===================================  ==============  =========  =======  =========  ========  =====  ===============

Records: `first synthesis <01-first-synthesis.rst>`_, `first bench runs
<02-first-bench-on-rtl.rst>`_, `first placement <03-first-placement.rst>`_.
