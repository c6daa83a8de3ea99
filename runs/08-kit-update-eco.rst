Kit-update ECO
==============

Runs: ``make eco-top`` (which makes the patched kit and the lane's ECO
first) on the frozen routed databases of commit 0c25f2a, the ECO's own checks
with their negative targets, and ``signoff run`` on
``signoff/lfs_lane_eco.toml`` and ``signoff/lfs_top_eco.toml``.

The kit-update script raised M2 to M5 capacitance by exactly 10% in copies
of the layer RC table, the extraction rules and the technology LEF, and
derived 96 SLVT and 80 AOI or OAI cells from the installed Liberty files
(158 cells, since the groups overlap). Its own check passed, and each of 11
wrong copies (M3 raised 11%, M6 raised, a clock value left as it was, an M4
rule entry left out, a resistance changed, a LEF statement missing, a banned
cell missing or added, and others) made it fail on the item it breaks.

Neither level held a banned instance (0 of 316,356 lane instances and 0 of
489,932 at the top), because synthesis never offered the xp cells or SLVT.
The check was seen to fail on a copy of the lane's DEF with one gate turned
into ``OAI331xp33_ASAP7_75t_R``. On the raised capacitance every slack stayed
above the ECO's repair margins (8 ps setup and 4 ps hold in the lane, 10 ps
and 5 ps at the top), so the ECO changed nothing and its layouts are the
frozen ones byte for byte. The split of banned AOI and OAI cells, which this
design never needed, was tried on one instance of each banned R cell and
proved equal to it; an OR3 put in for a NOR3 failed the proof. The repair
path with incremental routing was tried only on scratch copies with forced
margins (938 hold buffers in the lane and 37 cells at the top, both routed
with no violation), not on the real ECO, which needed none.

==========================  ===============  ===============
figure                      lane             top
==========================  ===============  ===============
setup slack, SS, frozen     +40.1 ps         +11.3 ps
setup slack, SS, ECO        +37.1 ps         +10.1 ps
hold slack, FF, frozen      +8.3 ps          +13.1 ps
hold slack, FF, ECO         +8.6 ps          +13.0 ps
cells changed               0                0
banned instances            0                0
==========================  ===============  ===============

The lane's wire capacitance rose from 46.97 to 50.86 pF, which shows that
sign-off used the patched rules. The ECO top's static drop is 1.65%.

The ECO's ``[frozen]`` start is the frozen routed netlist, kept on ports,
logic and clock tree, because sign-off refuses a start that is the final
layout itself. The patched LEF is not given as ``platform.lef``, since it
states no resistance and sign-off would then take the drop's resistances
from it.

Sign-off
--------

``signoff run signoff/lfs_lane_eco.toml --record`` (55 minutes at -j 4):
**SIGNOFF PASS**, 29 checks, with ``frozen`` among them:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 3014 s
   SIGNOFF PASS lfs_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first run of the top's ECO sign-off, started beside the lane's, stopped on
``power`` and ``ir`` because the lane's report did not yet exist (``there is
no file build/eco/signoff_lane/report.json``); it was stopped and run again
once the lane's run had ended. That second run (``--record -j 14``, 47
minutes) gave **SIGNOFF PASS**, 30 checks:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 164 s
   PASS  slack        36 of 36 items passed, 232 s
   PASS  ir           2 of 2 items passed, 1223 s
   PASS  routing      6 of 6 items passed, 2015 s
   SIGNOFF PASS lfs_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
