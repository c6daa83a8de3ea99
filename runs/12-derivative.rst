The eight-lane derivative: first synthesis, layout and sign-off
===============================================================

Runs: the derivative ``lfs_top8`` from its first synthesis to its first
full sign-off, on a copy of the release 1.0 build (lanes, ECO lane and kit
update as signed off in record 11), 8 threads a layout stage, and the check
that the six-lane design still rebuilds to release 1.0's layouts.

Synthesis
---------

``make synth-top8``: 18,912 cells (7,017 flops, 9 clock gates, 5,915
inverters), 10 macros (8 lanes, 2 mode-info SRAMs), RVT 18,449 and LVT 463,
no SLVT, in 18 s. Synthesis was offered no banned cell of the kit update.
Its layout estimate missed the clock by 1 ps on the path from a lane's scan
output to the top's scan output; the ideal-clock report gave -32.9 ps. The
plan's estimate for the top was about 19,000 cells; the locked ceiling is
38,000.

The six-lane top and the lane, synthesized again after the synthesis script
learnt the banned list: both netlists equal release 1.0's byte for byte
(``cmp`` against the release build).

Placement
---------

Floorplan from the configuration (``flow/top/settings_lfs_top8.tcl``): die
682.830 x 455.220 um, exactly 3:2, lanes at 2.304 um from the west and
2.000 um from the south and north edges, column pitch 172.560 um (channels
11.964 um), spine from 149.960 to 305.260 um (155.3 um).

=====  ===========================================  ==========  ===============================
try    pins of the lane chains                      WNS (ps)    worst paths
=====  ===========================================  ==========  ===============================
a      last channel, as the six-lane top            -81.5       scan_out of lanes 1 and 0, a
                                                                port buffer 150 um from its pin
b      middle channel, mode info there too          -36.5       scan_out of lanes 7 and 1, about
                                                                400 um each way
c      each lane's chains up the channel on its     +62.5       mi_ready, res_data registers
       side, mode info and APB through the middle
=====  ===========================================  ==========  ===============================

Placement with ideal clocks at SS, TNS 0 in try c. In try c the design area
is 195,440 um2 (63%, counting the lanes), 562 port buffers, the capture
fence holds 339 cells in the west 12 um of the spine, scan swap made 7,011
scan flops, chain 16 has 6,902 flops and chain 17 has 109.

Flop placement (means of x in um, try c): capture register 9, skid FIFO
and broadcast register 109 to 114, column banks 110, 223, 396 and 455,
sequencer 305 to 345, mode-info receiver 336 to 340 around the macros at
the die's centre (x 323.6 to 359.4), winner selection 360 to 403 with its
result register at 392, APB at 338 on the spine's south edge.

Stream inputs on the first clock tree
-------------------------------------

After the tree (flow estimate on placed wires) setup was +0.1 ps at SS and
hold -4.1 ps at FF. The worst setup endpoints were the stream's capture
register, ``u_top.u_rx.u_skid.captured[119]`` at +1.5 ps and the next 24
within 4 ps, and the worst hold endpoints the same register at FF (-2.6 ps).
The path is the port, five hold buffers put in by the tree stage's hold
repair, the port buffer and the flop. The port budget counts from the mean
register arrival, which is the input's launch, derated late, while the
capture flop's own arrival is derated early, so 5% OCV takes about a tenth
of the insertion delay from setup and from hold alike: the register mean
was 777 ps at SS by the tree stage's estimate, against 554 ps in the
six-lane top, because the tree balances the top's registers with the lanes'
registers and the farthest lanes' clock pins are about 170 um further from
the clock pin. Moving the capture flops' clock either way trades setup for
hold one for one, and hold buffers cost about 2.2 ps at SS for each ps at
FF, so neither the tree's skew nor the capture placement has room to give;
only a shorter tree would.

After routing the flow read the register mean at 651.9 ps at SS (six-lane
top: 530.0 ps) and the stream inputs at +7.8 ps (six-lane top: +19.9 ps in
its flow, +20.9 ps at sign-off): the 122 ps of extra insertion account for
the 12 ps, within the derivative review's estimate of +2 to +11 ps. The
stream inputs keep positive slack at both corners, so the tree was left as
it is; the margin is recorded as open in the README.

Routing
-------

``make top8-route`` (8 threads, 2 min 01 s): 0 violations, SS setup
+7.8 ps, SS hold +40.6 ps, FF setup +163.4 ps, FF hold +9.1 ps, TNS 0.
Clock at SS: 6,905 registers from 630.5 to 671.8 ps (mean 651.9, spread
41.3), port registers within 19.2 ps of the mean, lanes' registers within
23.8 ps, the mode-info macros' clock pins 43.9 and 32.4 ps before the mean.
Design area 196,120 um2 (64%, with the lanes). GDS 2 min 15 s.

The six-lane design with these scripts
---------------------------------------

With the top's scripts taking design, lane count, outline, pins and kit
from their configuration, ``make top-route eco-top`` rebuilt the six-lane
top and its ECO (4 min 18 s). ``cmp`` against the release 1.0 build:

.. code-block:: text

   $ cmp build/synth/lfs_top/lfs_top.v  <release 1.0>/synth/lfs_top/lfs_top.v    # equal
   $ cmp build/synth/lfs_lane/lfs_lane.v <release 1.0>/synth/lfs_lane/lfs_lane.v  # equal
   $ cmp build/top/route.def            <release 1.0>/top/route.def              # equal
   $ cmp build/eco/top/lfs_top.def      <release 1.0>/eco/top/lfs_top.def        # equal

(``cmp`` prints nothing and exits 0 on equal files.)

A shorter tree, tried and not taken
-----------------------------------

One trial on a scratch copy of the placed derivative: the tree stage with
``BUFx24`` as the root buffer and ``BUFx16f`` and ``BUFx24`` added to its
buffers, since the trunk's stages are wire-bound. The register mean came
out at 759.3 ps by the tree stage's estimate, 17.7 ps below the 777.0 ps of
the run above, which would give the stream inputs about 2 ps. That is less
than the spread between the flow's and sign-off's readings, so the trial
was not taken into the flow.

First sign-off
--------------

``signoff run signoff/lfs_top8.toml -j 7`` on the routed derivative, under
``/usr/bin/time -v``, with ``free -m`` and the summed resident size of the
run's own process tree sampled every 10 s. Other work shared the machine:
the bench and mutant runs of the derivative's bench (4 threads), the own
checks' trials (4 threads), the hand-off views of the derivative for 5
minutes, and from 03:11 a second, partial run of the derivative (below).
So the times are upper bounds for a run alone on 7 cores.

Started 00:24:05, ended 04:14:46: **3 h 50 min 41 s**. Verdict:

.. code-block:: text

   SIGNOFF FAIL lfs_top8 (not signed off): 28 passed; failed: mutants, record;
   not applicable: frozen, antenna, rebuilt, faults

Each check's end, in seconds from the start (checks run side by side):

==============================================  ==========  ===============================
check                                           ended (s)   result
==============================================  ==========  ===============================
lock, size, structure, design, equiv, rtl       0 to 389    pass
bench, coverage, crossings, gatesim             393 to 602  pass
mutants                                         1,801       fail: 25 of 30 caught, 83.3%
                                                            (85% needed); control 14 of 20
grid, placement, lvs                            1,981       pass
                                                to 2,663
macros, power                                   4,835,      pass
                                                6,312
electrical, parasitics, corners, slack          8,011       pass
                                                to 8,020
ir                                              8,944       pass, 1.38%
drc                                             9,645       pass, 635 windows, 0 violations
exceptions, constrained, clocks, sdc            10,154      pass
routing                                         13,812      pass, 0 violations
record                                          0           error: no row for lfs_top8 in
                                                            ``runs/signoff.csv``
==============================================  ==========  ===============================

The drc windows ran from about 01:04 to 03:05 at 4 to 6 a minute. The
routing check ran last and alone for its final hour: the router's checker
on tiles of 17 and then 21 um, each strip about 5 minutes on 4 threads, one
at a time.

Memory: the run's own processes peaked at **29.7 GB** (02:28, with the
timing, power and drop checks and drc windows); its largest process reached 24.1 GB
(``/usr/bin/time``). While the partial run below ran beside it the machine
reached 44.8 GB used of 47 GB. The two six-lane top sign-offs side by
side peaked at 32.0 GB in record 11.

Figures of the run (SS with 5% OCV unless named):

==========================  ============================================
figure                      value
==========================  ============================================
setup, function mode, SS    +4.7 ps (the stream's capture register)
hold, FF                    +10.3 ps (function and shift mode)
hold, SS                    +40.4 ps
setup, function mode, FF    +160.5 ps
register mean arrival, SS   656.5 ps
static IR drop              1.38% (top's share, limit 2%)
power                       448.3 mW, of it 436.8 mW in the eight lanes'
                            and two macros' stated power
cells                       18,909 logic cells, 7,017 registers,
                            35,921 placed with taps and fill;
                            252,213 with the lanes
die                         682.830 x 455.220 um (310,838 um2)
wire                        871,732 um, 0 router violations, 0 drc
workload                    2,285 cycles a superblock and between them
coverage                    lines 99.73%, branches 99.76%
==========================  ============================================

Mutants: the first draw on the derivative caught 25 of 30 (survivors in
``lane_filter_wide.sv:72``, ``lane_error.sv:168``, ``lane_filter.sv:150``,
``lfs_reset_sync.sv:33``, ``lane_window.sv:154``) and 14 of 20 in control
logic. The bench then gained tests for them (commit 462162d): a superblock
whose sums reach the top bit of each field, pictures sent once per lane so
that every lane wins every plane, a one-edge APB reset in test mode and
mode infos that the sequencer discards after a reset. With them the draw
catches 29 of 30 and 16 of 20; the five survivors left have a reason each in
the README's "What is open".

Second run: the functional checks after the bench's new tests, with --record
----------------------------------------------------------------------------

``signoff run signoff/lfs_top8.toml -j 10 --record --only
lock,design,size,bench,coverage,mutants,gatesim,placement,routing,power,slack,parasitics,corners,electrical,clocks,sdc,constrained,exceptions``
on the same layout after commit 462162d, from 03:10:21 to 05:54:33 (2 h
44 min; it waited for memory beside the first run until 04:14):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 965 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL lfs_top8 (not signed off): 18 passed; not applicable: record;
   not run: equiv, rtl, structure, crossings, frozen, macros, grid, antenna, ir,
   drc, lvs, rebuilt, levels, goals, faults

All 18 checks passed, ``mutants`` among them (29 of 30, control 16 of 20),
and every figure equals the first run's (setup 0.004669 ns, hold
0.010347 ns, 310,838 um2, 871,732 um of wire, 448.3 mW, 2,285 cycles). The
16 figures are the derivative's rows of ``runs/signoff.csv``. With these two
runs every check of the configuration has passed on this layout; one run
that passes them all together is the release run's.

Own checks
----------

``make -k own-checks-top8`` on the layout and sign-off outputs above
(4 min 35 s): every check passes, and every negative target fails as it
must.

=========================  ============================================  ==========================================
check                      result                                        negative target
=========================  ============================================  ==========================================
four-state reset           passed on ``lfs_top8``                        fails on the skid FIFO without its pointer
                                                                         reset
scan shift                 passed through all 18 chains: 3,450 flops a   fails on lane chain 1 one short, and on
                           lane chain, 6,902 (chain 16), 109 (chain 17)  chain 17 one short
targets                    0 failed: 3:2 at 682.830 x 455.220 um,        fails on a 2:1 outline (aspect), on a
                           channels 11.964 um, summed drop 1.81% VDD     13 um channel (channels) and on the
                           and 1.85% VSS, planned size 252,256 cells     six-lane settings (channels)
floorplan and scan         ``lfs_top8``: 30 passed, 0 failed             each of 8 altered DEFs fails on its item
flat timing                SS: top to lane setup +126.4 ps, lane to      stops on missing parasitics, and on a
                           top setup +184.5 ps; FF: hold +73.6 and       lane count of 6
                           +50.8 ps
banned instances           none of 3,404,278 instances                   fails on a gate swapped for a banned
                                                                         OAI331xp33
=========================  ============================================  ==========================================

Hand-off and CI
---------------

``make handoff-lfs_top8-updated`` (2 threads, beside the sign-off): the 16
views of the derivative in 5 min 15 s, none with an arc of ``scan_en`` or
``test_mode``. ``make handoff`` afterwards (8 threads): 80 files with their
manifest in 5 min 44 s, the 64 of the six-lane levels and the 16 of the
derivative.

CI (``.ci/run``) on clean clones: commit f1e7d7c passed in 842 s and commit
63916e2 in 869 s, each beside the second sign-off run above. The first try
on d49c099 stopped at once: the derivative's configuration names the
updated kit's extraction rules, which a clean build does not have until the
kit update has run, so its CI target now starts after it.

Schedule of ``make signoff``
----------------------------

The run's router and timer sessions went one at a time, each waiting for
the last: the layout export and placement survey, the crossings' two SDC
sessions, the routing shapes, the two grid sessions (7 and 8 min), the
extraction, the six timing sessions (6 to 7 min each), the clock and power
sessions, the two drop sessions (14 min each), two audits (9 and 7 min)
and the routing check's 16 tile strips (3 to 6 min each), from 00:24 to
04:14 with few gaps. The drc windows ran beside that chain in the other
cores. So the derivative's run takes close to 4 h however many cores it
has, and after the six-lane pair it would end near 6 h from the start.

``make signoff`` therefore runs it beside the six-lane tops: the lanes side
by side on 7 cores each (record 11: 50 min on 4 each), the three tops laid
out one at a time (about 10 min), then the derivative on 8 cores beside the
six-lane top and then its ECO on 7 (record 11: 131 min each on 4 cores),
then the own checks: about 5 h in all. Never more than two top-level runs
go at once. Memory: the derivative's processes stayed between 17 and 27 GB
and peaked at 29.7 GB, and a six-lane top's sign-off peaked at about
14.5 GB in record 11 (its main process and a router session), so a pair
comes to about 44 GB if both peak together, under the 47 GB, while the
derivative beside both six-lane tops would not fit. The release run will measure the schedule.
