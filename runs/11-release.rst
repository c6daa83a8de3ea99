Release 1.0: the clean-checkout sign-off run
============================================

Runs: ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of the
release candidate with an empty build folder (a new folder under
``/var/cache``, linked as ``build/``), started with nothing else running on
the machine, under ``/usr/bin/time -v``, with every output line stamped with
the time and ``free -m`` with the four largest processes sampled every 15 s.
Then ``make handoff`` in the same checkout.

First attempt: commit aaa7e3d
-----------------------------

Started 16:29:04, ended 17:23:21 (54 min 17 s), exit status 2.

============================================  ========  ========  ===============================
step                                          start     end       result
============================================  ========  ========  ===============================
lane synthesis, layout, GDS, views, ECO lane  16:29:05  16:31:14  built
lane sign-off, ``--release``                  16:31:14  17:17:51  SIGNOFF PASS, 29 checks
lane ECO sign-off, ``--release``              16:32:01  17:18:41  SIGNOFF PASS, 30 checks
top synthesis and layout                      17:18:51  17:21:18  routing stage failed
top sign-off and top ECO sign-off                                 not started (no routed top)
own checks                                    17:21:18  17:21:30  lane parts passed; top parts
                                                                  failed on the missing top
ECO own checks                                17:21:31  17:23:21  kit update passed; the rest
                                                                  failed on the missing top
============================================  ========  ========  ===============================

Peak memory: 23.2 GB used of 47 GB (16:41, the two lane sign-offs side by
side); ``/usr/bin/time`` gives 6.6 GB as the largest single process.

The top's routing stage ended with 9,043 violations after its last
iteration (shorts on M5 and M6, end-of-line keep-outs on M6, cut spacing on
V6), where the signed-off build had 0 after six, and the stage stopped at
its extraction on nets that touch another net's metal. The top's floorplan
log shows the cause: it read ``build/lane/lfs_lane.lef``, the lane's own
abstract, where every earlier top layout read ``build/top/lfs_lane.lef``,
the top's own abstract of the lane with its pins open. The top's make
include chose between the two by whether the routed lane existed when make
read it. ``make signoff`` reads it before anything is built and exports the
choice to the makes below it, so the whole top flow ran on the lane's own
abstract. Builds before had always made the top in a make started after the
lane was routed, so they never met this. The fix (commit 86fca23) names the
top's abstract outright; a dry run of ``make top-floorplan`` on an empty
build folder now reads ``build/top/lfs_lane.lef``. The lane's synthesis
netlist, routed database, DEF and netlist, GDS, LEF and three timing views,
the ECO lane's DEF and slow view, and the top's synthesis netlist of this
attempt equal those of the build signed off in runs records 09 and 10 byte
for byte (``cmp``).

Second attempt: commit 86fca23, the release run
-----------------------------------------------

A new clean clone of commit 86fca23 on a new, empty build folder, with
nothing else running. CI (``.ci/run``) had passed on a clean clone of the
same commit just before, in 766 s, and was over when this run started.
Started 17:45:24, ended 20:53:52: **3 h 08 min 27 s**, exit status 0.

============================================  ========  ========  ======================================
step                                          start     end       result
============================================  ========  ========  ======================================
lane synthesis, layout, GDS, views, ECO lane  17:45:24  17:48:07  built
lane sign-off, ``--release``                  17:47:22  18:37:19  **SIGNOFF PASS**, 29 checks (50 min)
lane ECO sign-off, ``--release``              17:48:07  18:38:21  **SIGNOFF PASS**, 30 checks (50 min)
top synthesis, layout and GDS, ECO top        18:38:30  18:41:12  built; routing 0 violations
top sign-off, ``--release``                   18:41:12  20:52:35  **SIGNOFF PASS**, 30 checks (131 min)
top ECO sign-off, ``--release``               18:41:41  20:48:34  **SIGNOFF PASS**, 31 checks (127 min)
own checks with their negative targets        20:52:41  20:53:28  all pass
ECO own checks with their negative targets    20:53:29  20:53:52  all pass
``make handoff`` (after the run)              21:01     21:05     64 files with their manifest
============================================  ========  ========  ======================================

Each pair of sign-off runs ran side by side at ``-j 4`` each. The longest
checks were ``mutants`` (50 min), ``drc`` (46 min) and ``gatesim`` (41 min)
at the lane, and ``drc`` (131 and 127 min), ``mutants`` (89 and 88 min) and
``gatesim`` (56 and 54 min) at the top and its ECO.

The four verdicts, as the runs printed them:

.. code-block:: text

   SIGNOFF PASS lfs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lfs_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lfs_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lfs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` each run also makes the ``record`` check, which holds its
figures to the committed ``runs/signoff.csv``, so the counts are one higher
than the plain runs of records 09 and 10.

Memory
------

``free -m``, sampled every 15 s: at most 21.6 GB in use while the two lane
sign-offs ran (17:55), and at most **32.0 GB** of the 47 GB while the two
top sign-offs ran (18:57, with the two sign-off processes at 9.9 and 8.7 GB
and two router sessions at 4.6 and 4.3 GB); at least 16 GB stayed free
throughout. ``/usr/bin/time -v`` gives 11.2 GB as the largest single
process. The two top sign-offs fit side by side, so ``make signoff`` keeps
them so. The earlier failure for want of memory had four sign-offs at once.

Own checks
----------

=============================  ==================================================  =============================================
check                          result                                              negative target
=============================  ==================================================  =============================================
four-state reset               passed                                              failed on the skid buffer without its pointer
                                                                                   reset, as it must
scan shift                     passed through every chain, lane and top            failed on a chain record one short, as it must
targets                        0 failed (SLVT, utilization, aspect, layers,        failed on 40% SLVT, on the old
                               channels, summed drop, planned size)                150.012 x 142.56 um outline and on lanes of
                                                                                   20,000 cells, as it must
flat timing                    SS setup +85.8 ps, FF hold +65.6 ps                 failed on missing parasitics, as it must
kit update                     table, rules, LEF and banned list pass              each of 11 broken copies fails, as it must
banned instances               none of 397,567 (lane) and 504,592 (top)            failed on one cell made banned, as it must
split of banned cells          20 cells split into 60, proof passes                proof failed on an altered split, as it must
=============================  ==================================================  =============================================

Figures
-------

Every figure of the README's tables beside this run's. The run's layouts
are the ones signed off in records 09 and 10: the lane's and the top's
routed DEF, the ECO's DEFs, the netlists and the timing views are equal
byte for byte (``cmp``), and the top's GDS equal but for the dates in its
library and structure headers (compared record by record). So no figure
differs.

===================================  ===============================  ===============================
figure                               README (records 09 and 10)       run 11
===================================  ===============================  ===============================
lane setup, SS                       +41.3 ps                         +41.3 ps (0.041314 ns)
top setup, SS                        +20.9 ps                         +20.9 ps (0.020862 ns)
lane hold, FF                        +8.8 ps                          +8.8 ps
top hold, FF                         +12.9 ps                         +12.9 ps
flat timing, setup SS / hold FF      +85.8 / +65.6 ps                 +85.8 / +65.6 ps
superblock time and interval         2,281 / 2,281 cycles             2,281 / 2,281 cycles
SLVT share                           0% at both levels                0.0% of 33,734 and 32,984 cells
lane utilization (targets script)    52.4%                            52.4% (sign-off's figure 52.87%)
lane outline                         160.596 x 147.960 um             160.596 x 147.960 um
top outline, channels                510.3 x 340.2 um, 11.96 um       510.300 x 340.200 um, 11.964 um
static drop, lane                    0.43% VDD, 0.47% VSS             0.43057% VDD, 0.46886% VSS
static drop, top                     1.57% VDD, 1.61% VSS             1.5717% VDD, 1.6134% VSS
static drop, both levels             2.00% VDD, 2.08% VSS             2.00% VDD, 2.08% VSS
planned size                         191,713 (six), 250,049 (eight)   191,713 (six), 250,049 (eight)
lane ECO setup SS / hold FF          +35.6 / +9.3 ps                  +35.6 / +9.3 ps
top ECO setup SS / hold FF           +18.3 / +13.0 ps                 +18.3 / +13.0 ps
top ECO static drop                  1.57% VDD, 1.62% VSS             1.5737% VDD, 1.6154% VSS
ECO session, lane SS setup           +26.1 ps before and after        +26.1 ps before and after
ECO session, top SS setup            +13.9 ps before and after        +13.9 ps before and after
sign-off, checks passed              lane 28, top 29 (plain runs)     lane 29, top 30 (``--release``)
ECO sign-off, checks passed          lane 29, top 30 (plain runs)     lane 30, top 31 (``--release``)
===================================  ===============================  ===============================

Hand-off views
--------------

``make handoff`` in the same checkout after the run took 4 min 6 s and
wrote 64 files with ``build/handoff/manifest.csv``: database, DEF, GDS, LEF,
netlist, SPEF at three corners, SDC of two modes and Liberty of two modes
at three corners, for both levels, frozen and ECO. It rebuilt nothing of the
flow. A search of the 24 Liberty views for arcs of ``scan_en`` finds none;
the same search on the flow's own lane view, which leaves ``scan_en`` free,
finds its setup and hold arcs.

Release 1.0 is commit 86fca23.
