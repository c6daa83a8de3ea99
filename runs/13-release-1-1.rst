Release 1.1: one clean-checkout sign-off of all five configurations
===================================================================

Runs: ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
28849f9 with an empty build folder (a new folder under ``/var/cache``,
linked as ``build/``), started with nothing else running on the machine,
under ``/usr/bin/time -v``. Every 10 s a sampler wrote the machine's used
memory (``free -m``), the summed resident size of the run's own process
tree and its five largest processes. Then ``make handoff`` in the same
checkout.

The schedule before the run
---------------------------

``make signoff`` as it stood after record 12 paired the derivative's
sign-off with the six-lane top's and then its ECO's. From the memory
samples of records 11 and 12 its worst case was:

* the derivative (record 12, 7 cores): process tree at most 29.7 GB, between
  14 and 27 GB for most of its 3 h 51 min, in a saw-tooth as the router's
  checker sessions climbed to about 24 GB one strip after another; the
  machine reached 30.9 GB used while it ran with light work beside it;
* one six-lane run (record 11, two side by side on 4 cores each): the pair
  reached 32.0 GB used 16 min in, with sign-off processes of 9.9 and 8.7 GB
  and router sessions of 4.6 and 4.3 GB, so about 16 GB each at that point;
  the sign-off processes held 7 to 10 GB all through.

So the pair's worst case was about 31 + 16 = 47 GB, the whole machine (47 GB,
no swap). It was not a remote case: the six-lane ECO would have started
about 130 min in, just when the derivative's timing, power and drop checks
made its peak in record 12. Fewer cores would not have lowered it enough,
since most of it is the two sign-off processes and their router sessions
rather than the checks that run side by side. Commit 28849f9 therefore runs
no top-level sign-off beside the derivative: the lanes side by side on 7
cores each, the three layouts, the derivative alone on 14 cores and its own
checks, then the six-lane top and its ECO side by side on 7 each and their
own checks. Its Makefile comment gives the worst case of each phase.
``make -n signoff`` on a clean clone printed that order. The price was
time: about 6 to 6.5 h estimated, against about 5 h for the pairing.

First attempt: cut off
----------------------

The first run of commit 28849f9 started at 06:42:40 on 2026-12-21 on an
empty folder (``/var/cache/lfs-rc3``) and was cut off when the machine was
shut down within ten minutes of the six-lane pair's start; its build folder, its log
and its memory samples were lost with the machine, so the figures below are
those read while it ran. The stamping of its output lines went through a
pipe whose reader buffered its input, so its times come from the sign-off
reports and folders, not from the log.

==============================================  ========  ========  =====================================
step                                            start     end       result
==============================================  ========  ========  =====================================
lane synthesis, layout, GDS, views, ECO lane    06:42:40  06:45:55  built
lane sign-off, ``--release``, 7 cores           06:44:57  07:19:18  **SIGNOFF PASS**, 29 checks
lane ECO sign-off, ``--release``, 7 cores       06:45:55  07:20:12  **SIGNOFF PASS**, 30 checks
top, ECO top and derivative layouts             07:20:12  07:29:20  built
derivative sign-off, ``--release``, 14 cores    07:29:26  11:03:45  **SIGNOFF PASS**, 30 checks
derivative's own checks                         11:03:45  11:06:40  all pass, each negative fails
six-lane top and ECO sign-off, 7 cores each     11:06:43  --        cut off by the shutdown
==============================================  ========  ========  =====================================

What it measured before it was cut off:

* Memory (``free -m``, used): at most 25.9 GB with the lanes side by side,
  4.2 GB in the layouts, 31.2 GB in the derivative's sign-off (its main
  process 15.8 GB and a router session 11.3 GB at that sample; the largest
  process seen was the sign-off's main process at 26.0 GB).
* The derivative's longest checks: routing 214 min, IR drop 146 min, DRC
  137 min, one after another inside the run.
* Every figure of the lane, the ECO lane and the derivative equalled its
  earlier one: the lanes' those of record 11 except the simulation's
  run time, the derivative's those of record 12 (setup +4.669 ps, hold
  +10.347 ps, die 310,838 um2, wire 871,732 um, power 448.3 mW, IR drop
  1.38%, DRC 0, 2,285 cycles, lines 99.73%, branches 99.76%, mutants 29 of
  30, control 16 of 20). Its ``record`` check passed.
* Layouts: ``cmp`` against the folders of release 1.0 and record 12, still
  on the machine then, found equal byte for byte the lane's synthesis
  netlist, routed DEF, SS, TT and FF views and the top's abstract of it, the
  ECO lane's DEF and SS and FF views, the six-lane top's synthesis netlist
  and routed DEF and the ECO top's DEF (release 1.0's), and the derivative's
  synthesis netlist and routed DEF and the ECO lane's LEF, TT view and GDS
  that it reads (record 12's). Those folders went with the machine.
* The derivative's own checks: four-state reset passes and its negative
  fails; flat timing +126.4 and +184.5 ps setup at SS, +73.6 and +50.8 ps
  hold at FF, with its negatives (a missing SPEF, six lanes for eight)
  failing; floorplan check 30 passed, 0 failed.

The shutdown is not a fault of the schedule: nothing was killed for
memory, and the run was on time for its estimate. The run was started
again at 11:15:37 the same day, once the machine was back, from a fresh
clone of the same commit on a new empty folder.

The run: commit 28849f9
-----------------------

Started 11:15:37 on 2026-12-21 on a fresh clone of commit 28849f9 with an
empty build folder (``/var/cache/lfs-rc4``), nothing else on the machine,
ended 14:37:09: **3 h 21 min 31 s** (``/usr/bin/time -v``), exit status 0.
The sampler ran from the start and ended with the run's process; its file
has 1,201 samples, none more than 10 s apart.

==============================================  ========  ========  ======================================
step                                            start     end       result
==============================================  ========  ========  ======================================
lane synthesis, layout, GDS, views, ECO lane    11:15:37  11:16:58  built
lane sign-off, ``--release``, 7 cores           11:16:34  11:35:47  **SIGNOFF PASS**, 29 checks (19 min)
lane ECO sign-off, ``--release``, 7 cores       11:16:58  11:35:44  **SIGNOFF PASS**, 30 checks (19 min)
top, ECO top and derivative layouts             11:35:47  11:42:16  built (6.5 min)
derivative sign-off, ``--release``, 14 cores    11:42:16  13:46:22  **SIGNOFF PASS**, 30 checks (2 h 04 min)
derivative's own checks                         13:46:22  13:48:16  all pass, each negative fails
top sign-off, ``--release``, 7 cores            13:48:17  14:35:18  **SIGNOFF PASS**, 30 checks (47 min)
top ECO sign-off, ``--release``, 7 cores        13:48:16  14:36:16  **SIGNOFF PASS**, 31 checks (48 min)
own checks and the ECO's own checks             14:36:16  14:37:09  all pass, each negative fails
``make handoff`` (after the run)                14:55:43  14:58:55  80 files with their manifest
==============================================  ========  ========  ======================================

The times come from the build folder: the birth and change times of each
sign-off run's folder and report, and of the layouts' files.

The longest checks: at the lanes ``ir`` (19 min) and ``mutants`` (18 and
19 min); at the derivative ``routing`` (124 min), ``ir`` (111 min) and
``power`` (90 min), its router and timer sessions one after another; at
the six-lane top and its ECO ``drc`` (47 and 48 min) and ``mutants`` (33 and
34 min).

The five verdicts, as the runs printed them:

.. code-block:: text

   SIGNOFF PASS lfs_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lfs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lfs_top8: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lfs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lfs_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each run's ``record`` check held its figures to ``runs/signoff.csv``, and
every figure of that file (15 of each lane, 16 of each top) equals this
run's reports.

Time against the first attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every phase ran faster than in the first attempt of the same commit, on
the same inputs and core counts: the lanes 19 min against 34, the layouts
6.5 min against 9, the derivative 2 h 04 min against 3 h 34 (its routing
check 124 min against 214, ``ir`` 111 against 146). Every figure is the
same wherever both runs gave it, so the work was the same; the machine ran
it faster this time. The whole run took 3 h 21 min. At the first
attempt's pace it would have taken about 5.8 h: its phases up to the
six-lane pair took 4 h 24 min, and the pair, 48 min here, would at that
pace (about 1.7 times slower) have taken about 80 min. That is near the
Makefile comment's estimate of 6 to 6.5 h, and more than the plan's about
five hours.

Memory
------

Used memory of the machine (``free -m``) and the run's own process tree at
most, by phase, from the 10 s samples. The first samples of each phase
hold the end of the one before, so each phase is read from 10 s after its
start.

=========================================  ===================  =================  =====================================
phase                                      used (machine)       own process tree   estimate in the Makefile comment
=========================================  ===================  =================  =====================================
lanes side by side, 7 cores each           26.4 GB (11:18)      25.9 GB            26 GB (21.6 at 4 cores, record 11)
three layouts, one at a time               3.5 GB               2.9 GB
derivative alone, 14 cores                 27.7 GB (13:19)      27.9 GB (12:23)    36 GB (31 at 7 cores, record 12)
derivative's own checks                    3.2 GB               2.3 GB
six-lane top and ECO, 7 cores each         **35.3 GB** (13:58)  35.0 GB (13:59)    38 GB (32.0 at 4 cores, record 11)
own checks                                 2.2 GB               1.2 GB
=========================================  ===================  =================  =====================================

The machine's peak was 35.3 GB at 13:58:31, ten minutes into the six-lane
pair, with the two sign-off processes at 10.3 and 10.0 GB and router
sessions at 4.7, 4.6 and 1.9 GB; at least 11.9 GB of the 47.2 GB
(``free -m`` total 48,330 MB) stayed free all through the run. In the
derivative's phase the largest samples were its sign-off process at 16.3
GB beside a router session at 11.3 GB (13:19), and its sign-off process
alone at 23.2 GB (12:40). ``/usr/bin/time -v`` gives 25.1 GB as the largest
single process of the run, the derivative's sign-off process. The lanes
reached 26.4 GB against the estimate's 26; every other phase stayed under
its estimate, the derivative by 8 GB. Nothing was killed.

Own checks
----------

=============================  ==================================================  ================================================
check                          result                                              negative target
=============================  ==================================================  ================================================
four-state reset, six lanes    passed                                              failed on the skid buffer without its pointer
                                                                                   reset, as it must
four-state reset, derivative   passed                                              failed on the same broken copy, as it must
scan shift, six lanes          passed through every chain, lane and top            failed on a chain record one short, as it must
scan shift, derivative         passed through every chain                          failed on a lane chain and on a top chain
                                                                                   record one short, as it must
targets, six lanes             0 failed                                            failed on 40% SLVT, on the 150.012 x 142.56 um
                                                                                   outline and on lanes of 20,000 cells, as it must
targets, derivative            0 failed                                            failed on a 2:1 outline, on a 13 um channel and
                                                                                   on the six-lane settings, as it must
floorplan check, derivative    30 passed, 0 failed                                 each of 8 broken copies fails its item, as it
                                                                                   must
flat timing, six lanes         SS setup +85.8 ps, FF hold +65.6 ps                 failed on missing parasitics, as it must
flat timing, derivative        SS setup +126.4 ps, FF hold +50.8 ps                failed on missing parasitics and on six lanes
                                                                                   expected, as it must
kit update                     table, rules, LEF and banned list pass              each of 11 broken copies fails, as it must
banned instances               none of 397,567 (lane) and 504,592 (top)            failed on one cell made banned, as it must
banned instances, derivative   none of 3,404,278 in its routed DEF                 failed on one cell made banned, as it must
split of banned cells          20 cells split into 60, proof passes                proof failed on an altered split, as it must
=============================  ==================================================  ================================================

Figures
-------

Every figure below is this run's, set beside the one the README gave
before it (records 11 and 12). None differs.

===================================  ===============================  ===============================
figure                               before                           run 13
===================================  ===============================  ===============================
lane setup SS / hold FF              +41.3 / +8.8 ps (11)             +41.3 / +8.8 ps (0.041314 ns)
lane ECO setup SS / hold FF          +35.6 / +9.3 ps (11)             +35.6 / +9.3 ps
top setup SS / hold FF               +20.9 / +12.9 ps (11)            +20.9 / +12.9 ps (0.020862 ns)
top ECO setup SS / hold FF           +18.3 / +13.0 ps (11)            +18.3 / +13.0 ps
derivative setup SS / hold FF        +4.7 / +10.3 ps (12)             +4.7 / +10.3 ps (0.004669 ns)
derivative hold SS                   +40.4 ps (12)                    +40.4 ps
flat timing, six lanes (SS / FF)     +85.8 / +65.6 ps (11)            +85.8 / +65.6 ps
flat timing, derivative (SS / FF)    +126.4 / +50.8 ps (12)           +126.4 / +50.8 ps
superblock time and interval         2,281 (11), 2,285 (12) cycles    2,281 and 2,285 cycles
IR drop, lane (VDD / VSS)            0.43 / 0.47% (11)                0.43 / 0.47%
IR drop, top (VDD / VSS)             1.57 / 1.61% (11)                1.57 / 1.61%
IR drop, derivative                  1.38% (12)                       1.37% VDD, 1.38% VSS
die area, derivative                 310,838 um2 (12)                 310,838 um2
wire length, derivative              871,732 um (12)                  871,732 um
power, derivative                    448.3 mW (12)                    448.3 mW
DRC, every level                     0 (11, 12)                       0
lines / branches, derivative         99.73 / 99.76% (12)              99.73 / 99.76%
mutants / control, derivative        29 of 30 / 16 of 20 (12)         96.7% / 80%, the same survivors
synthesis cells lane / top / deriv.  29,168 / 16,705 / 18,912         29,168 / 16,705 / 18,912
===================================  ===============================  ===============================

Layouts
-------

The folders of release 1.0 and record 12 went with the machine's shutdown,
so this run's layouts could not be compared with them by ``cmp``; the first
attempt had compared its own, of the same commit, and found them equal
(above). So that a later run can be compared, the SHA-256 of this run's
layouts, first 16 digits:

.. code-block:: text

   e8bd890bb89c7576  synth/lfs_lane/lfs_lane.v
   7e9e7beb7b503af7  lane/5_route.def (and eco/lane/lfs_lane.def)
   c7de5e73c0c3010c  lane/lfs_lane_SS.lib
   ab3cf850e8f93ba4  lane/lfs_lane_TT.lib
   a22c13311508ec9b  lane/lfs_lane_FF.lib
   2c158837e3cac4b2  top/lfs_lane.lef (and eco/top/lfs_lane.lef)
   ffdbff8bba1086cb  eco/lane/lfs_lane_SS.lib
   e86567b04d6aa245  eco/lane/lfs_lane_TT.lib
   a1a9fc0cb63d23f1  eco/lane/lfs_lane_FF.lib
   639b695b2f6f828d  eco/lane/lfs_lane.gds (and lane/lfs_lane.gds)
   00b3ab6f9784f202  synth/lfs_top/lfs_top.v
   c475b24a96544cc4  top/route.def (and eco/top/lfs_top.def)
   38e01eb49fe9830c  synth/lfs_top8/lfs_top8.v
   b8cfc2a2c3e778d0  top8/route.def

Hand-off
--------

``make handoff`` in the same checkout, started 18 min after the run ended
(14:55:43 to 14:58:55, 3 min 12 s, exit status 0), wrote 80 files and
``manifest.csv`` with a row and a SHA-256 for each: for each of the five
level and variant pairs (the lane and the six-lane top, frozen and ECO, and
the derivative on the updated kit) its database, DEF, GDS, LEF, netlist, the
SPEF of SS, TT and FF, the SDC of each mode and the Liberty view of each
mode at SS, TT and FF. The last line of its output:

.. code-block:: text

   handoff: 80 files in build/handoff/manifest.csv

In the 30 Liberty views the only related pins are ``clk``, ``apb_pclk`` and
``apb_presetn``; no arc starts at ``scan_en`` or ``test_mode`` (``grep`` of
every ``related_pin`` line).
