Release 1.2: the counters' crossing at a core reset, and the three tops signed off again
=========================================================================================

Runs: the APB block's mend and its test, then every level rebuilt from an
empty build folder (a new folder under ``/var/cache``, linked as
``build/``) and the five configurations signed off with ``--release``. The
passing runs read the sources of release 1.2 (commit 2b1e4c2): its RTL,
bench, constraints and flow are those of commit a15bf75, and the later
commits change documents, the targets script and ``runs/signoff.csv``,
whose renewed rows were in place before the passing runs of the tops
began. The lane's RTL and scripts did not change.

The defect
----------

SB_LOADED and SB_DONE cross from ``clk`` to ``apb_pclk`` as Gray codes, a
two-flop synchronizer a bit. A core reset cleared both Gray copies at one
edge, so at a count of 5 (Gray 0111) three bits fell together, and an APB
edge inside the one-core-period window of the crossing could take a mixed
code such as 0101, which reads 6. An increment changes one bit and was
never affected.

The mend (commit e9434ff) keeps the Gray copies through the reset and
raises a flag, ``zeroing``, that crosses beside them and makes the APB side
read both counters as 0. The copies are cleared at the third core edge after
the reset, at least three core cycles after the flag rose, and the flag
falls four cycles later. The crossing is bounded to one core period, so an
APB edge that takes a changed Gray bit takes the flag as 1, and one that
takes the flag as 0 takes settled codes. The crossing lists of the three
top-level configurations name the flag.

The test
--------

A zero-delay simulation samples every bit of a crossing at the same edge,
so no read can show a mixed code. Two immediate assertions in the APB block
check the rule instead: from one core cycle to the next a Gray copy changes
in at most one bit, and in none while the flag changes, unless the flag is
1 in both cycles. The bench's ``core_reset`` run (commit a15bf75) now takes
core resets with both counters at multi-bit codes and reads them before,
in and after each reset:

=======  ================  ================  =======================
reset    SB_LOADED (Gray)  SB_DONE (Gray)    reads before, in, after
=======  ================  ================  =======================
first    2 (0011)          1 (0001)          2 and 1, 0, 0
second   5 (0111)          4 (0110)          5 and 4, 0, 0
third    2 (0011)          2 (0011)          2 and 2, 0, 0
=======  ================  ================  =======================

On a scratch copy with the released APB block and the same assertions (the
flag read as 0), ``signoff run --only design,bench`` failed four runs:

.. code-block:: text

   fail run/test=core_reset: ... SB_LOADED's Gray copy went from 0003 to 0000 at one edge
   fail run/test=tag_pairing: ... SB_DONE's Gray copy went from 0003 to 0000 at one edge
   fail run/test=left_previous: ... SB_LOADED's Gray copy went from 0005 to 0000 at one edge
   fail run/test=reset_edges: ... SB_DONE's Gray copy went from 0003 to 0000 at one edge

The simulator stops a run at its first error; ``core_reset`` run again with
a higher error limit showed both counters failing at the second and third
resets (0007 and 0006 to 0000, and 0003 to 0000). On the mended RTL all
twelve runs pass (16 of 16 bench items, 7.2 s for the twelve runs).

The first sign-off of the lane (4 cores each, beside the layouts) failed
``gatesim`` with 0 of 24: the lane's gate-level runs simulate the top's RTL
around the lane's netlist from random and all-ones starts, and there the
assertion compared the first edge's power-up values with the empty history
of ``$past`` (96 of 102 runs, for example "went from 0000 to 8437 at one
edge, zeroing 0 to 1", at 1 ns). The assertion now judges from the ninth
core edge, after the reset has passed its three synchronizer stages
(commit 80145a7, no change to the netlist); ``--only gatesim`` then passed
24 of 24 and the four-state reset check passed.

Mutants of the new logic: the top's draw took none in the APB block's new
lines, and its survivors are the three of release 1.1 (below). Reasoned on
a scratch copy, not drawn by sign-off: a clear moved to the step at which
the flag falls (constant 2 to 6), or the flag's fall moved to the clear's
step (6 to 2), breaks the crossing without changing any read in a
zero-delay simulation, so only the assertions catch it, and sign-off's
mutants run without assertions.

Layouts
-------

The lane's synthesis netlist, routed DEF, GDS, timing views and LEF, and
the ECO lane's views, are equal to release 1.1's (SHA-256, first 16 digits,
as listed in runs record 13). The tops are new:

.. code-block:: text

   88b1fda1d539f9c8  synth/lfs_top/lfs_top.v
   56df3939308384fd  top/route.def (and eco/top/lfs_top.def)
   c22e11de88f7beae  synth/lfs_top8/lfs_top8.v
   ca3179c34fc1bb20  top8/route.def

The layouts took 4 min 38 s for the top, its ECO and the derivative
(02:49:11 to 02:53:50). After commit 80145a7 they were built again
(03:20:38 to 03:26:28): both synthesis netlists and both routed DEFs came
out equal byte for byte. The kit-update ECO of the new top changed nothing
(0 cells added, resized or removed, 0 banned instances before and after;
its session read +10.5 ps setup at SS on the raised capacitance).

Sign-off
--------

All runs used 7 cores each side by side, the derivative 14, with
``SIGNOFF_FLAGS=--release``.

==========================================  ========  ========  ====================================
step                                        start     end       result
==========================================  ========  ========  ====================================
lane synthesis, layout, views, ECO lane     02:46:46  02:48:13  built, equal to release 1.1
top, ECO top and derivative layouts         02:49:11  02:53:50  built
lane and ECO lane, first (4 cores each)     02:49:09  03:12:07  FAIL, gatesim 0 of 24 (above)
lane and ECO lane                           03:20:32  03:38:11  **SIGNOFF PASS**, 29 and 30 checks
top and ECO top, first                      03:41:42  04:22:10  FAIL on ``record`` alone, 29 of 30
                                                                and 30 of 31
``--only placement,exceptions --record``    04:30:27  05:19:44  six figures renewed for each top
top and ECO top                             04:41:57  05:27:55  **SIGNOFF PASS**, 30 and 31 checks
derivative                                  05:27:59  07:19:15  **SIGNOFF PASS**, 30 checks
derivative's own checks                     07:19:15  07:20:46  all pass but the targets check
``make handoff``                            07:21:31  07:24:16  80 views and the manifest
==========================================  ========  ========  ====================================

The verdict lines:

.. code-block:: text

   SIGNOFF PASS lfs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lfs_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lfs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lfs_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lfs_top8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's mutants were 29 of 30 and 18 of 20 in control logic, with the
three survivors of release 1.1 (record bit 23 into the second mode-info
macro, lane 3's ``last_pipe`` reset, the plane of the disabled tail reads);
the derivative's 29 of 30 and 16 of 20, with its four survivors of release
1.1. Coverage is 99.74% of lines and 99.76% of branches at the top.

The first ``--release`` run of the six-lane pair passed every check but
``record``, which held two figures of the new layout to release 1.1's
``runs/signoff.csv``:

.. code-block:: text

   FAIL  record       16 of 18 items passed, 0 s
           fail cell_area_um2: 4319, recorded as 4617.2 (within 92.3)
           fail excepted_endpoints: 928, recorded as 916 (within 0.02)

The top's cells are 6.5% smaller in area and the two synchronizer flops of
the flag add 12 endpoints to the crossings' maximum delays. ``signoff run
--only placement,exceptions --record`` on ``lfs_top``, ``lfs_top_eco`` and
``lfs_top8`` renewed those checks' six figures in ``runs/signoff.csv``
(die, core and cell area, exceptions, excepted endpoints, maximum delays),
and the ``--release`` runs were made again. The other figures were within
2% of the record already; the derivative's wire length, which no earlier run
could show, was read from its routed DEF beforehand (878,106 um against
871,732 recorded, +0.7%), by the same sum of wire segments that gives the
six-lane top's 469,457.605 um exactly.

Figures before (release 1.1, runs record 13, whose figures equal records
11 and 12) and after (this record's ``--release`` runs):

======================  ===========================  ===========================
figure                  release 1.1                  release 1.2
======================  ===========================  ===========================
top setup, SS           +20.9 ps                     +18.7 ps (stream capture)
top hold, FF            +12.9 ps                     +13.8 ps
top ECO setup / hold    +18.3 / +13.0 ps             +17.3 / +13.9 ps
top cell area           4,617.2 um2                  4,319.0 um2
top wire length         478,991 um                   469,458 um
top power               339.0 mW                     338.7 mW
top IR drop             1.57% VDD, 1.61% VSS         1.57% VDD, 1.61% VSS
top synthesis           16,705 cells                 16,747 cells
top placed logic cells  32,984                       29,525
derivative setup, SS    +4.7 ps                      +9.2 ps (stream capture)
derivative hold         +10.3 ps (FF), +40.4 (SS)    +3.1 ps (FF), +2.3 ps (SS)
derivative cell area    5,044.6 um2                  5,138.9 um2
derivative wire length  871,732 um                   878,106 um
derivative power        448.3 mW                     448.4 mW
derivative IR drop      1.38%                        1.37% VDD, 1.38% VSS
derivative synthesis    18,912 cells                 18,936 cells
======================  ===========================  ===========================

The derivative's worst hold is now +2.3 ps at SS, from ``mi_data[60]`` to
the mode-info receiver's capture register, where release 1.1's layout had
+40.4 ps at SS; it passes, and it is the thinnest margin of any level.

Own checks
----------

``make -k own-checks eco-checks`` (05:55 to 05:56, on the second runs' outputs)
and ``make -k own-checks-top8``:

=============================  ==========================================  ===========================
check                          lfs_top and its ECO                         lfs_top8
=============================  ==========================================  ===========================
four-state reset               pass; the broken copy fails                 pass; the broken copy fails
scan shift, every chain        pass; a wrong chain record fails            pass; each wrong record fails
flat timing, SS setup          +139.4 ps                                   +117.7 ps
flat timing, FF hold           +55.5 ps                                    +50.5 ps
flat timing negatives          fail on missing parasitics                  fail on missing parasitics
                                                                           and on six lanes
floorplan and scan check       (in CI)                                     30 passed, 0 failed
kit update, banned instances   pass; negatives fail                        0 banned; negative fails
targets                        FAIL on ``planned_size`` alone              FAIL on ``planned_size`` alone
targets negatives              every case as required                      every case as required
=============================  ==========================================  ===========================

.. code-block:: text

   FAIL  planned_size: 6 lanes of 33,734 and a top of 29,525 placed logic cells give 231,929,
         +34.8% on the planned 172,000 (within 10%, so 154,800 to 189,200)
   PASS  lane_count: 6 lanes of 29,168 and a top of 16,747 synthesized cells give 191,755
         (+11.5% on the planned 172,000), 8 lanes would give 250,091 (+45.4%)
   FAIL  planned_size: 8 lanes of 33,734 and a top of 36,739 placed logic cells give 306,611,
         +21.7% on the planned 252,000 (within 10%, so 226,800 to 277,200)

The planned-size item is new in this release (commit 4d437cf). It fails on
both tops, as the released layouts would have too, and is the one row of
``signoff/pending``. Its negative targets show it failing on lanes of 60,000
placed cells and passing on totals equal to the plans.

Time and memory
---------------

The runs above took 4 h 34 min from the lane's synthesis to the
derivative's own checks (02:46:46 to 07:20:46), of which about 30 minutes
went to the first lane and six-lane runs that failed and about 8 minutes
to idle gaps between steps. A sampler wrote the machine's used memory every 10 s from
03:26:37: at most 33.5 GB in the first six-lane pair (03:51), 41.9 GB at
04:50:44, when the derivative's ``--record`` run of two checks (8 cores)
ran beside the second six-lane pair, 6 GB short of the machine's 47 GB
and a pairing that ``make signoff`` never makes, and 32.0 GB in the
derivative's run, with CI (``.ci/run`` on a clean clone, niced) beside its
first 16 minutes.

Not run
-------

* One ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone. The runs
  above are its steps, made one by one in ``/work/main`` on an empty build
  folder at the commits named, with the six-lane pair ahead of the
  derivative.
* A byte-for-byte comparison of the tops' layouts with an earlier build:
  they are new, and only this record's own second build (after commit
  80145a7) was compared with its first.

``make handoff`` in the same checkout after the runs wrote 80 files and
``manifest.csv`` (2 min 45 s); its 30 Liberty views have no arc related to
``scan_en`` or ``test_mode``.
