Top back end and sign-off
=========================

Runs: ``make top-gds`` on the top netlist of the frozen RTL with the routed
lane's views, then ``signoff run signoff/lfs_top.toml`` on the routed top.

Three faults of the first routed top were found and fixed:

* The lane's abstract blocked M1 to M6 over the whole lane, 23 nm past its
  edge and over every pin, so the router left 13,285 violations at the lane
  edges. The top now writes its own lane abstract from the routed lane, with
  exact shapes within 2 um of the edge, and moves the lane's wire under each
  pin into the pin. Without that last step OpenROAD's checker found about
  4,500 end-of-line markers at the lane pins that the router's own check
  had missed.
* The first electrical check failed on six APB inputs wired straight into
  logic (``port_buffers``) and on 82 scan-enable pins at 354 ps of slew.
  Port buffers are now kept through repair, and the scan-enable tree is
  repaired for slew with the enable free.
* The first full sign-off read a static drop of 5.73% on VDD and 3.60% on
  VSS at the mode-info macros, against 2%. Each bump now feeds its M9 strap
  at nine points along its 16 um pad, and the M7 straps are at 5.4 um
  instead of 10.8 um. The drop fell to 2.41% and 2.47%, still over the
  limit (see below).

============================  ===================  =================
figure                        route (flow)         sign-off
============================  ===================  =================
setup slack, SS               +16.3 ps             +11.0 ps
hold slack, FF                +14.3 ps             +13.1 ps
top register spread, SS       36.3 ps              38.3 ps skew
port registers from the mean  18.6 ps SS           18.2 ps
lane registers from the mean  +11.6 to +23.3 ps
clock slew at TT                                   37.1 ps
router violations             0                    0
static IR drop                                     2.41% VDD, 2.47% VSS
power (workload, TT)                               18.7 mW
============================  ===================  =================

The sign-off figures are from the second full run on the same layout
(``build/topbe/signoff2``), which left out DRC and mutants. It failed on
``crossings`` (no entries yet; the configuration now has them, and a
``--only crossings`` run on this layout passes), ``ir``, ``levels`` (the lane
run it named was an older one; the lane's passing run is now named),
``goals`` (the bench was left out) and ``record``.

The DRC deck checks 330 windows of this die at about 1.7 windows a minute,
which is about 3.3 hours, so it has not been run to the end. The first run
was stopped after 78 windows of an earlier layout. Its markers were mostly
of rules that stock blocks also break, but some were not: GCUT.AUX.1 (382),
M4.S.3 (226), M4.W.5 (28), M2.A.1 (26), M5.W.5 (8) and V1.M2.EN.2 (5), near
the mode-info SRAMs in the spine. They were not analysed, and the final
layout's DRC run (record 06) found none of them.

The remaining drop is at the two mode-info macros at the die's centre. Only
those two macro nodes are above 14 mV. Denser M5 straps over the SRAMs gained
about 0.8 mV in an estimate and were not kept. Feeding the centre better
needs an extra M8 pair over the spine or bumps nearer the centre, which
changes the bump plan of the integration notes, so it is left open.
