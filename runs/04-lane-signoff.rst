Lane back end and sign-off
==========================

Runs: ``make lane-cts lane-route lane-gds lane-abstract`` on the lane RTL
frozen at commit 20ccc45, then ``signoff run signoff/lfs_lane.toml --record``
on the routed lane (32 minutes, 4 cores, the machine shared with the top's
runs).

The first full sign-off failed on the netlist checks (``rtl``,
``structure``, ``crossings``, ``equiv``, ``gatesim``, ``power`` and ``ir``
could not read the final netlist), all for one cause: the scan-enable tree
named each buffer and its output net alike, and the Verilog reader refused
it with ``Cannot add cell \scan_en_leaf_0_8 because a signal with the same
name was already created``. The clock-tree stage now renames such nets. The
second run failed only on ``structure`` (``test_mode`` is not read in the
lane), ``equiv`` and ``rtl`` (the layout's scan was not listed as inserted),
which the configuration now lists with their reasons, and on ``record``,
which the third run wrote.

==========================  =================  ===================
figure                      after routing      sign-off
==========================  =================  ===================
setup slack, SS             +34.0 ps (flow)    +40.1 ps
hold slack, worst corner    +8.9 ps FF (flow)  +8.3 ps
clock skew                                     22.6 ps
clock latency, SS                              231 ps
port register spread                           9.7 ps
clock slew at TT                               25.9 ps
router violations           0                  0
placed cells                                   34,095
utilization                 59%                58.7%
power (workload, TT)                           53.5 mW
static IR drop                                 0.56% (3.9 mV)
==========================  =================  ===================

Short excerpt of the report (``build/signoff/lfs_lane``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  placement    4 of 4 items passed, 156 s
   PASS  lvs          7 of 7 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 315 s
   PASS  electrical   13 of 13 items passed, 546 s
   PASS  parasitics   3 of 3 items passed, 547 s
   PASS  crossings    2 of 2 items passed, 547 s
   PASS  slack        36 of 36 items passed, 548 s
   PASS  corners      11 of 11 items passed, 548 s
   PASS  grid         7 of 7 items passed, 1098 s
   PASS  coverage     3 of 3 items passed, 1121 s
   PASS  bench        15 of 15 items passed, 1152 s
   PASS  exceptions   3 of 3 items passed, 1200 s
   PASS  constrained  19 of 19 items passed, 1201 s
   PASS  clocks       10 of 10 items passed, 1201 s
   PASS  sdc          20 of 20 items passed, 1201 s
   PASS  power        3 of 3 items passed, 1213 s
   PASS  routing      6 of 6 items passed, 1242 s
   PASS  rtl          6 of 6 items passed, 1276 s
   PASS  macros       11 of 11 items passed, 1372 s
   PASS  ir           2 of 2 items passed, 1499 s
   PASS  gatesim      24 of 24 items passed, 1642 s
   PASS  drc          3 of 3 items passed, 1742 s
   PASS  mutants      2 of 2 items passed, 1924 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lfs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The SRAM clock pins are fed from the tree ahead of the registers (38 to 69 ps
at SS), which meets the macros' 50 ps of hold without delay cells. Figures
that time paths through the SRAMs rest on their typical-only views and are
estimates.
