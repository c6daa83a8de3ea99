Closure at the specified outlines
=================================

The lane was first closed at 58.7% utilization on the outline of its first
placement. It is now re-floorplanned at 53%, the top is derived again around
it, and both levels are closed and signed off on the new layouts. The RTL
changed once, in the top (commit be80ad0, design review R18).

Lane outline
------------

The outline comes from the routed lane of the first outline: 5,442 um2 of
cells after scan, tree and repair, and 7,120 um2 of macros and taps. At 53%
that is 23,702 um2. For the top to come out exactly 3:2 around the lane
array, its 12 um channels, the 40 um spine and 2 um edges, the lane must be
12.67 um wider than it is high, which gives 160.4 x 147.7 um. Rounded up to
whole sites and an even row count it is 160.596 x 147.960 um (23,762 um2).
The macros, pins, chains and grid are placed by query as before, so the bank
channels grew from 11.6 to 14.3 um and the band along the pin edge from 58.6
to 64.0 um.

===========================  ===================  ===================
lane figure (flow reports)   58.7% outline        53% outline
===========================  ===================  ===================
die                          150.012 x 142.560    160.596 x 147.960
cells, taps and macros       12,562 um2 (58.7%)   12,562 um2 (52.9%)
setup at SS, placed          not kept             +37.8 ps
setup at SS, routed          not kept             +30.8 ps
hold at FF, routed           not kept             +9.4 ps
routing violations           0                    0
===========================  ===================  ===================

The targets script now holds the lane to 53% within one point. It was seen
to fail on the lane's figures with the old outline put in
(``targets-negative``: 58.7% against 53% within 1%).

Top
---

The top's floorplan is derived from the lane's LEF, so the die followed on
its own: the smallest 3:2 rectangle on the site grid that holds the array is
510.3 x 340.2 um (173,604 um2), with 11.96 um channels and edges of 2.30 and
2.14 um. The bump sites and the mesh follow the die.

The floorplan sorted the lanes as objects, not by name, which had put
``u_lane2`` in the south-west corner. They are sorted by name now, so lane i
stands in column i / 2 next to the receiver's column register that feeds it.

Four top layouts were made on the new lane. Each was judged at placement,
after the tree and at global route, and only the last was routed in detail
to the end:

====  ===============================================  ==========  ==========  ===================  =========
run   change                                           placed      tree        global route         routed
====  ===============================================  ==========  ==========  ===================  =========
a     new outline, lanes by name                       +15.2 ps    -36.9 ps    no overflow          +3.6 ps
b     fence of 40 um: capture register and skid FIFO   +107.8 ps   +0.5 ps     2% over, 409% peak   not run
c     fence of 64 um: the above and the broadcast      +84.7 ps    -0.0 ps     5% over, 669% peak   not run
d     fence of 12 um: capture register and ready       +89.1 ps    -0.4 ps     no overflow          +19.9 ps
====  ===============================================  ==========  ==========  ===================  =========

Slack is setup at SS by the flow's own reports; placement uses ideal
clocks. In run a the 16 worst paths after the tree were the stream's
``rs_tag`` inputs, from the west pins to capture flops that the placer had
drawn 100 to 300 um east toward the sequencer and the lane columns
(``rs_tag[7]`` to ``u_rx.u_skid.captured[328]`` at x = 305 um, through
four BUFx12f repeaters: -36.9 ps). A fence at the spine's west end cured
that, but fencing the skid FIFO with it (runs b and c) put its four entries'
wires across the narrow spine next to the load broadcast into the first lane
column, and global routing overflowed there (``GRT-1285: 2367 nets must
cross the edge of the area from (0.0, 0.0) to (42.2, 340.2) um ... 2055
tracks``). Run d fences only the capture register and the registered ready,
and routes clean.

Worst paths
-----------

From sign-off's timing of the routed layouts (run d at the top, read by
``signoff run --only slack,...`` on the same layout as the full run).
Group names say what sets each path; "scan shift" is the hold of a flop's
scan input, which the function mode times as well.

Top, setup at SS:

=======  ========================================  ========================================  ==============================
slack    from                                      to                                        group
=======  ========================================  ========================================  ==============================
  +20.9  rs_data[288]                              u_rx.u_skid.captured[288]/D               port register (stream input)
  +21.1  rs_data[101]                              u_rx.u_skid.captured[101]/D               port register (stream input)
  +21.2  rs_data[75]                               u_rx.u_skid.captured[75]/D                port register (stream input)
  +22.2  rs_data[231]                              u_rx.u_skid.captured[231]/D               port register (stream input)
  +22.4  rs_data[67]                               u_rx.u_skid.captured[67]/D                port register (stream input)
  +22.5  rs_data[27]                               u_rx.u_skid.captured[27]/D                port register (stream input)
  +22.7  rs_data[278]                              u_rx.u_skid.captured[278]/D               port register (stream input)
  +23.3  rs_data[266]                              u_rx.u_skid.captured[266]/D               port register (stream input)
  +23.9  rs_data[311]                              u_rx.u_skid.captured[311]/D               port register (stream input)
  +24.4  rs_data[50]                               u_rx.u_skid.captured[50]/D                port register (stream input)
=======  ========================================  ========================================  ==============================

Top, hold at FF:

=======  ========================================  ========================================  ==============================
slack    from                                      to                                        group
=======  ========================================  ========================================  ==============================
  +12.9  u_seq.frame_delta[99]/QN                  u_seq.frame_delta[98]/SI                  scan shift
  +13.1  u_mi.delta_header[1][99]/QN               u_mi.delta_header[0][99]/SI               scan shift
  +13.1  u_rx.u_skid.g_entry[1].stored[79]/QN      u_rx.column_data[310]/SI                  scan shift
  +13.3  u_rx.u_skid.captured[314]/QN              u_rx.u_skid.captured[77]/SI               scan shift
  +13.5  u_apb.loaded_count[1]/QN                  u_apb.loaded_next[2]/SI                   scan shift
  +13.5  u_rx.u_skid.captured[110]/QN              u_rx.u_skid.captured[38]/SI               scan shift
  +13.8  u_mi.u_skid.g_entry[2].stored[50]/QN      u_mi.u_skid.g_entry[3].stored[54]/SI      scan shift
  +13.9  u_apb.done_gray[3]/QN                     u_apb.done_gray[2]/SI                     scan shift
  +14.1  rs_data[233]                              u_rx.u_skid.captured[233]/D               port register (stream input)
  +14.2  u_rx.u_skid.g_entry[1].stored[71]/QN      u_rx.broadcast_data[79]/SI                scan shift
=======  ========================================  ========================================  ==============================

Lane, setup at SS:

=======  ========================================  ========================================  ==============================
slack    from                                      to                                        group
=======  ========================================  ========================================  ==============================
  +41.3  g_pipe[0].u_filter.sample1[6][1]/QN       g_pipe[0].u_filter.narrow_b2[10]/D        filter pipe
  +44.9  u_error.sum_cr[0]/QN                      u_error.sum_cr[28]/D                      error unit
  +45.6  u_error.difference[1][0]/QN               u_error.square[1][19]/D                   error unit
  +47.7  u_error.difference[10][1]/QN              u_error.square[10][19]/D                  error unit
  +47.8  u_error.difference[11][0]/QN              u_error.square[11][19]/D                  error unit
  +48.6  u_error.difference[12][3]/QN              u_error.square[12][19]/D                  error unit
  +51.0  u_error.sum_cr[0]/QN                      u_error.sum_cr[27]/D                      error unit
  +54.1  g_pipe[1].u_filter.sample1[6][0]/QN       g_pipe[1].u_filter.narrow_b2[10]/D        filter pipe
  +56.7  u_error.difference[6][0]/QN               u_error.square[6][18]/D                   error unit
  +57.0  u_error.difference[3][1]/QN               u_error.square[3][19]/D                   error unit
=======  ========================================  ========================================  ==============================

Lane, hold at FF:

=======  ========================================  ========================================  ==============================
slack    from                                      to                                        group
=======  ========================================  ========================================  ==============================
   +8.8  u_ctrl.edge_lim[4]/QN                     g_pipe[1].u_filter.lim1[5]/SI             scan shift
   +9.9  u_ctrl.source_wdata[124]/QN               g_pipe[1].u_filter.base2[1]/SI            scan shift
  +10.8  u_ctrl.limit[1][3]/QN                     g_pipe[0].u_window.far_block[1][109]/SI   scan shift
  +11.1  g_pipe[1].u_window.near_block[5][158]/QN  g_pipe[1].u_window.far_block[1][24]/SI    scan shift
  +11.3  g_pipe[0].u_window.near_block[5][6]/QN    g_pipe[0].u_window.far_block[0][9]/SI     scan shift
  +11.4  g_pipe[0].u_window.near_block[5][8]/QN    g_pipe[0].u_window.far_block[0][4]/SI     scan shift
  +11.4  g_pipe[1].u_window.near_block[5][157]/QN  g_pipe[1].u_window.far_block[1][22]/SI    scan shift
  +11.4  u_ctrl.work_wdata[150]/QN                 g_pipe[0].u_window.far_block[0][94]/SI    scan shift
  +11.5  u_in.ld_data_q[104]/QN                    u_ctrl.source_wdata[41]/SI                scan shift
  +11.6  u_ctrl.work_wdata[151]/QN                 g_pipe[0].u_window.far_block[0][24]/SI    scan shift
=======  ========================================  ========================================  ==============================

The worst of each group at the top, setup at SS: stream inputs (port
register) +20.9 ps, sequencer +33.6 ps (``u_seq.result_tag[0]`` to
``u_seq.settle[4]``), receiver +58.2 ps, lane sums into winner selection
+85.3 ps, ``rs_ready`` (port register, output) +92.3 ps, broadcast and
command hop into a lane +184.0 ps, mode-info SRAM address +199.6 ps. In the
lane: filter pipe +41.3 ps, error unit +44.9 ps, SRAM read into the error
unit +98.5 ps, sums out +103.6 ps, block window +148.4 ps, load inputs
+159.1 ps. Hold at FF is +8 to +13 ps on scan-shift paths at both levels,
set by the flow's hold margin.

The stream inputs set the top's margin. Their window is fixed by the
budget: data arrives 650 ps after the mean clock arrival and may change 0 ps
after it, and 5% on-chip variation on the top's 530 ps of clock insertion
moves the launch reference and the capture clock apart by about 78 ps at
SS. At FF each input then needs a few hold buffers, which cost about twice
their FF delay at SS. Over the 338 stream inputs the setup slack at SS runs
from +20.9 to +69.4 ps and the hold slack at FF from +14.1 to +37.8 ps, so
at most about 28 ps more setup could be had by trimming hold buffers down to
no hold margin. The insertion itself is set by the lanes: the top's
registers are balanced with the lanes' registers, 238 ps inside the lane
behind 284 to 289 ps of top tree. These paths have short wires, so the
kit update's M2 to M5 capacitance moves them little; the long-wire groups
that it does move (broadcast hop, sums into selection) have 85 ps or more.
The fence recovered what the placement had lost (from +3.6 to +20.9 ps), and
no further cause allows more without a change to the budget or the lane's
clock tree.

Sign-off
--------

``signoff run signoff/lfs_lane.toml --record`` (-j 4, about an hour, the
lane's own bench among its extra benches): **SIGNOFF PASS**, 28 checks.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 910 s
   PASS  ir           2 of 2 items passed, 2318 s
   PASS  drc          3 of 3 items passed, 3058 s
   PASS  mutants      2 of 2 items passed, 3272 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS lfs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane's mutants: all 30 drawn caught, and 19 of 20 in control logic; the
survivor is ``lane_filter.sv:311``. Its goals: die area 23,762 um2 (23,250
to 24,200) and 2,281 cycles a superblock (at most 3,000). An earlier run on
the same layout, before the lane bench was added, failed only ``record``
(``die_area_um2: 23762, recorded as 21386``), since the recorded figures
were still the old outline's.

``signoff run signoff/lfs_top.toml --record`` (-j 6, 115 minutes, beside the
top ECO's run): **SIGNOFF PASS**, 29 checks, with ``levels`` on the lane's
run above. A first attempt, started beside three other sign-off runs, was
killed by the machine running out of memory after 6 minutes and was started
again with one run fewer beside it.

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 136 s
   PASS  slack        36 of 36 items passed, 422 s
   PASS  ir           2 of 2 items passed, 2067 s
   PASS  mutants      2 of 2 items passed, 4437 s
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS lfs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Static drop: lane 0.43% on VDD and 0.47% on VSS (limit 1%), top 1.57% and
1.61% (limit 2%), together 2.00% and 2.08% (limit 3%). The top's goal: die
area 173,604 um2 (at most 186,000).

The project's own checks passed, each negative target failing as it must:
four-state reset (``reset-x``), scan shift through every chain of the routed
lane and top (``scan-shift``), the targets (utilization 52.4% by cell and
macro area, aspect 1.085, channels 11.964 um, 3:2 within 0.00%, SLVT 0%,
layers, summed drop, and 191,713 cells with six lanes against 250,049 with
eight) and flat timing across both levels:

.. code-block:: text

   flat SS lane_to_top setup: slack 85.8 ps at u_sel.cb_sum[104]$_DFFE_PP_/D
   flat SS top_to_lane setup: slack 158.9 ps at u_lane2/u_in.ld_valid_q$_SDFF_PP0_/D
   flat FF lane_to_top hold: slack 65.6 ps at u_sel.reported[3]$_DFFE_PP_/D
   flat FF top_to_lane hold: slack 74.1 ps at u_lane2/u_in.ld_data_q[274]$_DFF_P_/D
   FLAT-TIMING PASS

Bench
-----

The lane now has a bench of its own, ``tb/lane/lfs_lane_tb.sv``, written
from the interface's slot protocol and checked against sums that the
reference model computes (``model/gen_lane_cases.py``). It runs as an extra
bench of the lane's sign-off, twelve runs. Before it, the lane's mutant
check left five survivors; with it, four are caught:

=====================================  ================================================
survivor                               caught by
=====================================  ================================================
``lane_window.sv:105``, merge place    ``+test=pause +case=lengths +seed=7``
``lane_ctrl.sv:87``, source read       ``+test=loose +case=blocks +seed=4``
``lane_ctrl.sv:119``, stale chroma     ``+test=chroma +case=workload +seed=9``
``lane_error.sv:33``, last_pipe reset  ``+test=reset +case=workload +seed=11``
``lane_filter.sv:311``, merge_valid    not caught; no lane port can see it (README)
=====================================  ================================================

Each of the lane bench's checks was seen to fail on a bad input: one digit
changed in a copy of the expected sums, an extra ``cmd_last`` in a copy of
the commands, an RTL copy whose sums never come, and mutant 21 in the
four-state simulator for an unknown ``err_valid``.

The top's ``core_reset`` run gained a last phase in test mode: one
superblock is timed to its result, then 24 superblocks in a row are killed
by core resets held for one rising edge, on each of the 24 edges before the
result would appear. On the RTL before the fix it fails:

.. code-block:: text

   BENCH FAIL in run core_reset at cycle 35658 (35658450)
   %Error: lfs_tb.sv:256: ... run core_reset: result beat first=1 data
   00028c088004a0fe (tag a0fe, winners luma 4 Cb 0 Cr 0, luma sum 333841,
   bits 30:28 0) with no paired superblock left in the bench model

With winner selection held in reset until the lanes are, it passes.

The checks that had been seen to fail only behind another one were each made
to fail alone, on a broken copy of the bench or the RTL, with every other
check of the run passing:

=================================  ======================================  =============================================
check (run)                        broken copy                             failing message
=================================  ======================================  =============================================
resumed superblocks (tag_pairing)  expected list with superblocks 5 and 6  result mismatch on case workload superblock
                                   swapped (bench)                         6 beat 0, and beats 5 to 7
ERRORS reads 5 (tag_pairing)       ERRORS cleared by a non-zero read       ERRORS after the misplaced rs_first reads
                                   (RTL)                                   00000000, expected 00000005
apb_pready at the pin's fall       apb_pready low for one idle cycle two   apb_pready went from 0 to 0 with the pin
(reset_edges)                      edges after an access (RTL)
first-beat window (reset_edges)    skid ready held off 30 cycles after     taken 35 (rs) and 35 (mi) cycles after it,
                                   the reset (RTL)                         expected 4 to 32
=================================  ======================================  =============================================

The resumed-list check was broken only on the bench side: the pairing
model judges every result first and predicts the same sequence on this
input, so no RTL fault was found that trips the list alone.

Not run
-------

The repair of routed timing was not needed at either level and was not
run. The top's fences were judged at global route, and runs b and c were
not routed in detail. Hold at FF inside the lane is read from the lane's own
sign-off; the flat run times only the paths between the levels.
