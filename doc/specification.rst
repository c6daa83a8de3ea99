mottramite-lfs specification
============================

mottramite-lfs picks the AV1 deblocking filter levels for one encoder core.
For every 64x64 superblock of 10-bit 4:2:0 reconstruction it filters the
superblock once for each of ``NUM_LANES`` candidate level sets, all at the same
time in identical lanes, measures each result's squared error against the
source, and returns for each plane the candidate with the least error. It is
built on ASAP7 for a 1.0 GHz core clock at the slow corner (SS, 0.63 V,
100 C). Ports, stream formats and registers are in the interface document.

The filter follows the AV1 Bitstream and Decoding Process Specification,
section 7.14 (loop filter process), for one superblock with the neighbour
samples and levels that the streams deliver. Segmentation features and the
mode and reference level deltas (section 7.14.4) are outside this unit. The
sections below give every rule in the unit's own terms, with the figures for
10-bit samples.

Levels
------

Each candidate c has four levels, one for luma vertical edges, luma
horizontal edges, Cb and Cr. For each of them

.. code-block:: text

   level = clip(base + delta[c], 0, 63)

with ``base`` and ``delta`` from the mode-info header. Two frame rules come
first:

* if both luma base levels are 0, no edge of any plane is filtered in any lane;
* otherwise, a chroma plane whose base level is 0 is not filtered in any lane.

An unfiltered plane is handled as if every level of it, the neighbours'
included, were 0. Its sums are still measured.

Inside the superblock both sides of every edge have the candidate's level. On
the superblock's left edge (vertical pass, x = 0) and top edge (horizontal
pass, y = 0) the level used is the candidate's level, or the neighbour
superblock's final level of that plane and direction where the candidate's is
0 (section 7.14.4 takes the level of the block across the edge when the
current one is 0). The left neighbour's luma vertical level serves the left
edge, and the above neighbour's luma horizontal level the top edge. An edge
whose level is 0 is not filtered.

From a level L and the sharpness S the thresholds are

.. code-block:: text

   shift  = 2 if S > 4, 1 if S > 0, else 0
   limit  = L >> shift, then at most 9 - S when S > 0, then at least 1
   blimit = 2 * (L + 2) + limit
   thresh = L >> 4

and for 10-bit samples each is multiplied by 4: ``LIM = 4 limit``,
``BLIM = 4 blimit``, ``THR = 4 thresh``. The flatness threshold is ``F = 4``.

Edges and filter lengths
------------------------

Edges lie on the 4x4 grid of each plane. A luma edge segment is four samples
long and belongs to one luma unit (the unit on the right of a vertical edge,
below a horizontal one). A chroma edge segment is four chroma samples long and
belongs to one chroma 4x4 block (i, j), whose record is the unit (2i, 2j).

For a vertical luma segment at unit (i, j), with ``q`` the record of unit
(i, j) and ``p`` the record of unit (i, j - 1), or of left unit i when j = 0:

* it lies in the picture when j < valid columns, i < valid rows, and not
  (j = 0 and the left picture border flag is 1);
* it is a transform edge when j is a multiple of q's luma transform width in
  units;
* it is filtered when it lies in the picture, is a transform edge, and q is not
  skipped inter inside one prediction block, that is when q's left
  prediction-edge flag is 1, or q's skip is 0, or q's inter is 0;
* its length is taken from ``min(width(p), width(q))`` of the luma transform
  widths: 4 gives 4, 8 gives 8, and 16 or more gives 14.

A horizontal luma segment works the same with rows for columns, heights for
widths, the above units, the top prediction-edge flag and the top border flag.

Chroma segments of block (i, j) use the record of unit (2i, 2j) as q and of
unit (2i, 2j - 2), or of left unit 2i when j = 0, as p, the chroma transform
sizes and the same flags. A chroma segment lies in the picture when 2j < valid
columns and 2i < valid rows, with the border flag as for luma. Its length is 4
when the smaller chroma transform width is 4, and 6 otherwise. Horizontal
chroma segments use unit (2i - 2, 2j) or above unit 2j as p.

A segment that is not filtered, or whose level is 0, is left unchanged.
Lengths follow the smaller transform on the two sides, so two segments of one
row or column never touch the same sample, and the order of the edges within a
pass does not change the result. Every vertical edge of the superblock
(luma, Cb and Cr) is filtered before any horizontal one.

Sample filtering
----------------

A segment is filtered one line at a time, a line being one row across a
vertical edge or one column across a horizontal edge. The samples of a line are
p0, p1, ... going away from the edge on the left (above) side, and q0, q1, ...
on the right (below) side. All decisions are made for each line on its own,
from the values before this segment is filtered.

Masks (``|a|`` is the absolute value):

.. code-block:: text

   hev   = |p1 - p0| > THR or |q1 - q0| > THR
   base  = |p1 - p0| <= LIM and |q1 - q0| <= LIM and 2 |p0 - q0| + (|p1 - q1| >> 1) <= BLIM
   mask4 = base
   mask6 = base and |p2 - p1| <= LIM and |q2 - q1| <= LIM
   mask8 = mask6 and |p3 - p2| <= LIM and |q3 - q2| <= LIM
   flat3 = |p1 - p0| <= F and |q1 - q0| <= F and |p2 - p0| <= F and |q2 - q0| <= F
   flat4 = flat3 and |p3 - p0| <= F and |q3 - q0| <= F
   flat7 = |p4 - p0|, |p5 - p0|, |p6 - p0|, |q4 - q0|, |q5 - q0|, |q6 - q0| all <= F

Filter chosen for each line:

=======  ============  ===================================================
length   mask          filter
=======  ============  ===================================================
4        mask4         narrow
6        mask6         6-tap if flat3, else narrow
8        mask8         8-tap if flat4, else narrow
14       mask8         14-tap if flat4 and flat7, 8-tap if flat4, else narrow
=======  ============  ===================================================

A line whose mask is 0 is left unchanged.

Narrow filter, with ``c(v)`` clamping v to -512..511 and ``>>`` an arithmetic
shift:

.. code-block:: text

   ps1 = p1 - 512, ps0 = p0 - 512, qs0 = q0 - 512, qs1 = q1 - 512
   f  = c(ps1 - qs1) if hev else 0
   f  = c(f + 3 (qs0 - ps0))
   f1 = c(f + 4) >> 3
   f2 = c(f + 3) >> 3
   q0' = c(qs0 - f1) + 512
   p0' = c(ps0 + f2) + 512
   if not hev:
       g   = (f1 + 1) >> 1
       q1' = c(qs1 - g) + 512
       p1' = c(ps1 + g) + 512

Wide filters replace 2n samples, p(n-1) to q(n-1), with rounded weighted sums
of the samples p(n) to q(n):

.. code-block:: text

   6-tap  (n = 2, divide by 8):
     p1' = (3 p2 + 2 p1 + 2 p0 + q0 + 4) >> 3
     p0' = (p2 + 2 p1 + 2 p0 + 2 q0 + q1 + 4) >> 3
     q0' = (p1 + 2 p0 + 2 q0 + 2 q1 + q2 + 4) >> 3
     q1' = (p0 + 2 q0 + 2 q1 + 3 q2 + 4) >> 3

   8-tap  (n = 3, divide by 8):
     p2' = (3 p3 + 2 p2 + p1 + p0 + q0 + 4) >> 3
     p1' = (2 p3 + p2 + 2 p1 + p0 + q0 + q1 + 4) >> 3
     p0' = (p3 + p2 + p1 + 2 p0 + q0 + q1 + q2 + 4) >> 3
     q0' = (p2 + p1 + p0 + 2 q0 + q1 + q2 + q3 + 4) >> 3
     q1' = (p1 + p0 + q0 + 2 q1 + q2 + 2 q3 + 4) >> 3
     q2' = (p0 + q0 + q1 + 2 q2 + 3 q3 + 4) >> 3

   14-tap (n = 6, divide by 16):
     p5' = (7 p6 + 2 p5 + 2 p4 + p3 + p2 + p1 + p0 + q0 + 8) >> 4
     p4' = (5 p6 + 2 p5 + 2 p4 + 2 p3 + p2 + p1 + p0 + q0 + q1 + 8) >> 4
     p3' = (4 p6 + p5 + 2 p4 + 2 p3 + 2 p2 + p1 + p0 + q0 + q1 + q2 + 8) >> 4
     p2' = (3 p6 + p5 + p4 + 2 p3 + 2 p2 + 2 p1 + p0 + q0 + q1 + q2 + q3 + 8) >> 4
     p1' = (2 p6 + p5 + p4 + p3 + 2 p2 + 2 p1 + 2 p0 + q0 + q1 + q2 + q3 + q4 + 8) >> 4
     p0' = (p6 + p5 + p4 + p3 + p2 + 2 p1 + 2 p0 + 2 q0 + q1 + q2 + q3 + q4 + q5 + 8) >> 4
     q0' = (p5 + p4 + p3 + p2 + p1 + 2 p0 + 2 q0 + 2 q1 + q2 + q3 + q4 + q5 + q6 + 8) >> 4
     q1' = (p4 + p3 + p2 + p1 + p0 + 2 q0 + 2 q1 + 2 q2 + q3 + q4 + q5 + 2 q6 + 8) >> 4
     q2' = (p3 + p2 + p1 + p0 + q0 + 2 q1 + 2 q2 + 2 q3 + q4 + q5 + 3 q6 + 8) >> 4
     q3' = (p2 + p1 + p0 + q0 + q1 + 2 q2 + 2 q3 + 2 q4 + q5 + 4 q6 + 8) >> 4
     q4' = (p1 + p0 + q0 + q1 + q2 + 2 q3 + 2 q4 + 2 q5 + 5 q6 + 8) >> 4
     q5' = (p0 + q0 + q1 + q2 + q3 + 2 q4 + 2 q5 + 7 q6 + 8) >> 4

These are the 6-, 8- and 14-tap filters of the AV1 specification's wide filter
process (section 7.14.6.4) written out. The narrow filter is its section
7.14.6.3 and the masks its section 7.14.6.2, at a bit depth of 10. Results of
the wide filters stay within 0..1023 without clamping.

Squared error and winners
-------------------------

For each candidate and plane the sum of squared errors runs over every sample
of the blocks below, after the candidate's filtering, against the source:

* the superblock's own blocks in valid 4x4 rows and columns (a chroma block
  (i, j) counts when unit (2i, 2j) is valid);
* the left margin blocks of valid rows (chroma block i when unit row 2i is
  valid), unless the left picture border flag is 1, as they stand after the
  vertical pass;
* the above margin blocks of valid columns (chroma block i when unit column 2i
  is valid), unless the top picture border flag is 1, as they stand after the
  horizontal pass.

Left margin samples change only at the superblock's left edge, and above
margin samples only at its top edge. A full superblock counts 5,120 luma
samples and 1,280 of each chroma plane, so the luma sum needs 33 bits and each
chroma sum 31. For each plane the winner is the candidate with the least sum,
and of equal sums the lowest index.

Architecture
------------

The design has two levels. The lane ``lfs_lane`` is a hardened partition
placed ``NUM_LANES`` times (``u_lane0`` to ``u_lane5`` in the six-lane top),
and the top ``lfs_top`` holds the shared logic and the lanes.

==================  ================  ================================================================================================================
unit                module            function
==================  ================  ================================================================================================================
receiver            ``lfs_rx``        capture flops at the west pins, registered ``rs_ready``, skid FIFO, beat counter, broadcast registers to the lanes
mode-info store     ``lfs_mi``        two 128x64 macros used in turn, each with its header registers and full flag
edge decision       ``lfs_edge``      length of each edge segment from the records
sequencer           ``lfs_seq``       phases, slot commands, candidate levels, start conditions
winner selection    ``lfs_sel``       least sum per plane, result FIFO, result stream
APB registers       ``lfs_apb``       registers in the ``apb_pclk`` domain and their crossings
lane inputs         ``lane_in``       input registers of every lane port
bank (x4)           ``lane_bank``     one 256x128 and one 256x32 macro, acting as one 256x160 bank
block window (x2)   ``lane_window``   the blocks across the current edge, row and column views
filter pipe (x2)    ``lane_filter``   masks, flatness, narrow and wide filters, output select
error unit          ``lane_error``    differences, squares, adder tree, three accumulators
lane control        ``lane_ctrl``     command decode, bank addresses, write-back and error timing
==================  ================  ================================================================================================================

A lane holds the candidate's working copy and the source in four banks of
4x4 blocks, each a 256x160 word store:

=======  ==============  ================================================================
bank     words           content
=======  ==============  ================================================================
LW       256             luma working copy
CW       224             Cb and Cr working copy (128), luma margins (64), chroma margins (32)
LS       256             luma source
CS       224             as CW, for the source
=======  ==============  ================================================================

The margins are 8 samples deep for luma, because the 14-tap filter reads seven
samples across the superblock's left and top edges and changes six, and 4 for
chroma, where the 6-tap filter reads three and changes two. The above-left
corner is never read, so it is not sent.

Schedule
--------

The sequencer runs every lane through the same phases in lockstep. Filter
decisions that depend on sample values are taken inside the lanes, but they
never change a lane's timing, so the lanes need no handshakes.

1. Load: the 480 beats, one a cycle while the stream keeps up.
2. Vertical pass: luma, then Cb, then Cr.
3. Horizontal pass: luma, then Cb, then Cr.
4. Result: each lane's three sums go to winner selection.

Each lane has two filter pipes. Pipe 0 takes the even block rows (block
columns in the horizontal pass) and pipe 1 the odd ones. A pipe sweeps its row
edge by edge, reading one block and writing back one block every step of four
cycles, so that every bank runs a fixed four-slot frame: pipe 0 read, pipe 1
read, pipe 0 write, pipe 1 write. The lane's slot protocol is in the interface
document. A luma row takes 18 steps (two margin blocks and 16 blocks) and a
chroma row 9.

The error unit takes each block at the moment it becomes final: a left margin
block when the vertical pass writes it back, and every other block when the
horizontal pass writes it back. The source block is read from LS or CS at the
same word in the same slot. Two pipes retiring one block every four cycles
give eight samples a cycle to square and sum.

=================  ========================================================  =======
phase              work                                                      cycles
=================  ========================================================  =======
load               480 beats                                                 480
luma vertical      16 rows of 18 steps over 2 pipes, 4 cycles a step         576
chroma vertical    2 planes x 8 rows of 9 steps over 2 pipes                 288
luma horizontal    as luma vertical, by columns                              576
chroma horizontal  as chroma vertical, by columns                            288
drain and result   flush step, last 8 write-backs, sums, winner selection    about 80
total                                                                        about 2,290
=================  ========================================================  =======

With the stream at full rate this is about 24% under the lane's limit of
3,000 cycles (the testbench measures 2,281). The stream can stall for about
720 cycles of a superblock's load before the lane's figure passes 3,000, and
for about 1,800 before the 4,080-cycle slot of 8K at 30 frames a second is
lost (245,000 superblocks a second at 1.0 GHz). The testbench's sustained run measures both figures.

The mode-info store is double-buffered, so the next superblock's records
arrive while the current one is filtered. A buffer is released when its last
slot command leaves, and the sequencer keeps its own copy of the tag and
levels until the result is in the FIFO. The load of superblock n + 1 starts
once the result of n has entered the result FIFO, about 20 cycles after the
last lane's sums, and the FIFO has room for one more result. Its vertical
pass starts only once its mode-info buffer is full and the load's tag equals
the header's, and the lanes take their levels with that start. Waiting for
the result costs those 20 cycles a superblock, and it gives the next
superblock the winners' levels when its header asks for the left
superblock's levels to be taken from the last result.

Tags pair the two streams. A misplaced first beat, or a core reset while the
mode info of the next superblock is already held, would otherwise leave one
stream a superblock ahead of the other for good. Unequal tags drop the older
side, so the streams meet again at the next superblock that both carry.

Size and lane count
-------------------

Synthesis at 1.0 ns (SS corner, scan-ready flops, every register kept) gives
a lane 29,168 logic cells, 6,900 of them flip-flops, beside its eight SRAM
macros, and the top 16,747 logic cells, 6,285 of them flip-flops, beside its
two SRAM macros and the lanes as black boxes. A lane is over the 22,200
cells or so below which eight lanes would bring the design nearer its
planned 172,000 cells, so ``NUM_LANES`` stays at 6: 191,755 logic cells in
all before layout, 11.5% over the plan, where eight lanes would give
250,091. The lane is bigger than its 26,000-cell estimate mainly because its
two eight-block windows (2,560 flip-flops) and the filter pipes' line
registers are kept flat for timing. The RTL works at 8 lanes as well (the
top's own simulation ran at both counts), but the floorplan below is for
six. The eight-lane derivative has its own, in `Eight-lane derivative`_.

The requirements plan about 172,000 placed cells for the six-lane top. The
targets script counts the logic cells in the routed databases (taps, fill,
decaps and tie cells left out), six lanes and the top, and passes within 10%
of the plan either way, because "about" has to allow the spread of cell
counts that synthesis and repair give between runs of one design. The layout
of the current RTL (runs record 15) has 33,734 cells a lane and 29,377 at
the top, 231,781 in all, 34.8% over the plan, so this target is missed and
listed as open. Layout adds 4,566 cells to a lane's synthesis and nearly
doubles the top's, mostly in buffers, hold buffers and the clock tree. A
second item of the script keeps the choice of six lanes: it passes when the
lane count built brings the synthesized total (above) nearer 172,000 than
the other accepted count. The ``cells`` figure in each level's limits is a
different bar: a ceiling on that level's synthesis at twice its estimate
(52,000 for the lane and 32,000 for the six-lane top), because synthesis
settings alone move the count by half.

Clocks, resets and modes
------------------------

=========  ============  ===========  ==============  =================================
clock      port          func         shift           domain
=========  ============  ===========  ==============  =================================
core       ``clk``       1.0 ns       10 ns           everything but the APB registers
APB        ``apb_pclk``  10 ns        10 ns           APB registers, asynchronous to core
=========  ============  ===========  ==============  =================================

In ``shift`` mode both clocks run at 100 MHz, ``scan_en`` is 1 and
``test_mode`` is 1. Timing is closed at the SS corner (0.63 V, 100 C) with 5%
on-chip variation on cells and nets, 10% on the SRAM macros, whose views are
typical-only, 30 ps of setup and 8 ps of hold uncertainty, and for hold also
at the FF corner.

The crossings between the two clocks are single-bit level signals through
two-flop synchronizers: the CTRL bits into the core domain, and the STATUS
and ERRORS flags, the Gray-coded counters and a zeroing flag into the APB
domain. Each crossing is bounded by a maximum delay of one core period, so the
bits arrive within one core cycle of each other. A core reset raises the
zeroing flag, which makes the counters read 0, clears their codes at least
three core cycles later, and lowers the flag four cycles after that.

Both resets are synchronized in both directions, so the whole design is
synchronous: a reset takes effect at the third clock edge after its pin
falls, and the handshake outputs, gated by the synchronized reset, change only
on clock edges. The synchronizer has three flops. The handshake registers
take the reset a cycle ahead from the second, so that their pins are driven
straight from a flop and still fall at the same edge as the reset, while the
first flop, which may still be settling, feeds only the second.

Scan is full. The kit's scan flop has no asynchronous reset, and no flop
needs one. The six reset-synchronizer flops stay off the chains, because
test mode bypasses them. Clock gates are the kit's ICG
behind a wrapper, with the test enable on ``scan_en``. Each lane has four
chains on its own test ports, and the top joins them two by two, with one
chain for the top's core domain and one for the APB domain.

Timing plan
-----------

Port budgets count from the mean clock arrival at each level's own registers.
The stream arrives 650 ps into the cycle, so its capture flops sit right
behind the west pins, and ``rs_ready`` leaves a flop beside its pin. The load
reaches the lanes through three registers: the receiver's broadcast register
at the spine's west end, one register for each lane column, and the lane's
input register, so in the six-lane top no hop is longer than about 200 um. The
edge commands have exactly two registers, the sequencer's and the lane's input
register, and the top wire between them gets the whole cycle. The lane's bank
address register follows, so every SRAM address is three cycles from the
sequencer.

The lane's ports are timed as follows. Every lane input is launched by a top
register one cycle earlier, and the longest hop of the six-lane top, from the
sequencer at the spine's centre to the far end of an outer lane column, is
about 260 um:

====================================================  =========
item                                                  ps
====================================================  =========
top register clock to output, SS, 5% derate           60
260 um of buffered wire on M4 and M5                  about 390
margin                                                100
input arrival at the lane pin                         550
====================================================  =========

This leaves the lane 420 ps, less setup, from its pin to its input register.
Every lane output leaves a flop. In the six-lane top winner selection at the
spine's east end is up to about 400 um from an outer lane's pins, so the lane
gets 300 ps for its clock to output and pin buffer (output delay 700 ps), and
the top keeps 670 ps for the wire. Minimum delays are 0 on both sides.

Inside a lane the 218 ps SRAM read goes into the window registers through one
AND-OR select of bank and orientation. The filter pipe has four stages: the
line register, tests and tap sums as carry-save trees, the filter choice, and
the masked output that is merged into the window. The error unit has
differences, squares and an adder tree ahead of one adder for each
accumulator.

Floorplan
---------

The lane's outline comes from the routed lane's own area. Its cells after
scan, the clock tree and repair cover 5,442 um2, and its macros and taps
7,120 um2, 12,562 um2 in all (lane sign-off of the first outline). At the
plan's 53% utilization that needs 23,702 um2. The top must come out exactly
3:2 around three columns and two rows of lanes with 12 um channels, the 40 um
spine and 2 um at the die edges, so 3 W + 28 = 1.5 (2 H + 44), which gives
W = H + 12.67 um. With that area this is 160.4 x 147.7 um. Rounded up to
whole sites and an even number of rows, the lane is 160.596 x 147.960 um
(23,762 um2), and the routed lane's cells, taps and macros fill 52.9% of it.

The six-lane top is the smallest 3:2 rectangle on the site grid that holds the
lane array, 510.3 x 340.2 um. The lanes stand in three columns and two rows
with 11.96 um channels (the column pitch is rounded down to the M5 track) and
a 40 um spine between the rows. The north row is mirrored, so every lane's pin
edge faces the spine. Lane i stands in column i / 2, beside the receiver's
column register that feeds it. Standard cells of the top stand only in the
spine.

=========  ======================  ===========  ==========================================
level      outline (um)            area (um2)   utilization
=========  ======================  ===========  ==========================================
lane       160.596 x 147.960       23,762       52.9% (cells, taps and macros, routed)
top        510.3 x 340.2 (3:2)     173,604      six lanes, 11.96 um channels and the 40 um spine
=========  ======================  ===========  ==========================================

These are the goals on ``die_area_um2`` in the limits (23,250 to 24,200 um2
for the lane, at most 186,000 um2 for the six-lane top).

==========================  ========================================================
item                        place
==========================  ========================================================
lanes, south row            ``u_lane0``, ``u_lane2``, ``u_lane4`` at x = 2.304, 174.864, 347.424 um, y = 2.14 um
lanes, north row (MX)       ``u_lane1``, ``u_lane3``, ``u_lane5`` at the same x, y = 190.1 um
spine                       y = 150.1 to 190.1 um
mode-info macros            back to back at the die's centre, pins facing outward
receiver capture register   a 12 um band at the spine's west end, behind the stream pins
winner selection            spine's east half, toward the result pins
APB registers               where the APB pins come up the west channel
==========================  ========================================================

The stream's capture register is held to the spine's west end by a fence.
Left free, the placer drew it 100 to 300 um east toward the lanes and the
sequencer, and the stream's input paths missed setup by 37 ps after the clock
tree (runs record 09). The skid FIFO behind it is left free, because the
spine's west end also carries the load broadcast into the first lane column,
and fences that held the FIFO too overflowed global routing there.

============  ============================================================
edge          pins
============  ============================================================
west          ``rs_*`` within the spine, ``clk`` and ``rst_n`` at its middle
east          ``res_*`` within the spine
north         ``mi_*``, down the two channels
south         ``apb_*`` and the APB chain in the west channel, the other test pins in the east channel
============  ============================================================

In a lane the eight macros stand in a row along the south edge, away from
the spine: the working banks LW and CW in the middle, nearest the filter
pipes, and the source banks LS and CS toward the sides, nearest the error
unit. The 256x32 macros stand beside their 256x128 partners, and every
macro's pin edge faces a channel of 14.26 um that holds its bank's
registers. The pipes, windows and error unit fill the 64 um band along the
north edge, where all signal pins lie. The first outline (150.0 x 142.6 um,
58.7%) had 11.6 um bank channels and a 58.6 um band.

RTL freeze
----------

The RTL was first frozen at commit 20ccc45 (the sequencer's empty step
between the passes and its stream restart at every superblock). The second
review (design review R13 to R17) then gave cases that the bench showed
failing, and the RTL changed in the top and its reset synchronizer alone:
``rs_tag`` and the pairing of the streams by tag, header bit 38 with the
levels of the last result, the next load waiting for the result, and the
reset synchronized in both directions by three flops (commit 5b9a90f). The
sign-off crossings check then asked for the select of the synchronizer's
test bypass to be kept as gates of its own. One more change followed a
failing bench run (design review R18, commit be80ad0): winner selection is
held in reset until the lanes are, so a one-edge core reset in test mode
lets no result of a killed superblock out. The last change is in the APB
block alone (commit e9434ff): a core reset clears the counters' Gray copies
only behind a flag that crosses with them and reads them as 0. The lane's
RTL is unchanged since the first freeze. Commit e9434ff is the freeze point
now, and a later RTL change needs a reason from a report, a review or a
failing test.

Power grid
----------

Lanes route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
power. A lane's grid is M1 and M2 rails with M5 and M6 straps, and its supply
pins are on M6. The top adds M5 and M6 straps in the spine, M7 straps over
everything, and an M8 and M9 mesh of 1.6 um strap pairs every 5.4 um, fed in
the six-lane top at 54 bump sites on M9 at a 54 um pitch, VDD and VSS in a
checkerboard. The integration notes list the bump sites. The 3% static drop is
shared as 1% in the lane and 2% at the top, with each macro counted at its
stated power (4 mW for a 256x128, 1.5 mW for a 256x32 and 2 mW for a 128x64
macro) and each lane at the power of its own sign-off run (about 53 mW, SRAMs
included), which the top's sign-off takes from the lane's report.

The mesh was first one pair for every 54 um bump pitch. With the lanes'
current on it the top's drop was 4.2% on VDD and 4.5% on VSS, most of it
spread over the whole mesh rather than at the worst point, because a 1.6 um
M9 strap at 54 um gives each rail a sheet resistance of about 13 ohms a
square. Five pairs a pitch gave 2.2% and 2.3%, and ten pairs (every 5.4 um,
about 1.2 ohms a square), the grid built, brought the drop under 2%, with
the worst point at the mode-info macros in the middle of the spine (runs
record 07; the README's section Targets gives the released figures). The via
arrays between M8 and M9 are held to 6 x 6 cuts at each crossing, which
keeps the grid's resistor count near 0.85 million a net.

Kit update
----------

After sign-off of the frozen design the kit is updated by a script, applied to
a copy of the installed platform outside the repository. It raises the
capacitance per unit length of M2 to M5 by 10% in the technology LEF, in the
extraction rules and in the platform's layer RC table, from which placement,
the clock tree and repair take their estimates. It also bans two groups of
cells, after a pin-access defect:

* every SLVT cell at the smallest drive strength of its family, and
* every AOI or OAI cell with a three-input stage, at every threshold voltage
  and drive strength.

A family is a cell name without its drive suffix, so ``NAND2xp33``,
``NAND2xp5`` and ``NAND2x2`` are one family, while the ``f`` buffers and the
``DC`` clock cells form families of their own. Fill, decap and tap cells have
no signal pin and stay allowed. A stage of an AOI or OAI cell is one digit of
its name, the number of inputs of one AND or OR group, so ``AOI31`` is banned
and ``AOI211`` is not. From the installed libraries this gives 96 SLVT cells
and 80 AOI and OAI cells (18 stage patterns in four flavours):

===========  =============================================================================
group        cells (``_ASAP7_75t_SL`` or every flavour)
===========  =============================================================================
SLVT         A2O1A1Ixp33, A2O1A1O1Ixp25, AND2x2, AND3x1, AND4x1, AND5x1, AO211x2, AO21x1,
             AO221x1, AO222x2, AO22x1, AO31x2, AO322x2, AO32x1, AO331x1, AO332x1, AO333x1,
             AO33x2, AOI211xp5, AOI21xp33, AOI221xp5, AOI222xp33, AOI22xp33, AOI311xp33,
             AOI31xp33, AOI321xp33, AOI322xp5, AOI32xp33, AOI331xp33, AOI332xp33,
             AOI333xp33, AOI33xp33, BUFx2, BUFx4f, CKINVDCx5p33, DFFASRHQNx1, DFFHQNx1,
             DFFHQx4, DFFLQNx1, DFFLQx4, DHLx1, DLLx1, FAx1, HAxp5, HB1xp67, HB2xp67,
             HB3xp67, HB4xp67, ICGx1, ICGx2p67DC, INVxp33, MAJIxp5, MAJx2, NAND2xp33,
             NAND3xp33, NAND4xp25, NAND5xp2, NOR2xp33, NOR3xp33, NOR4xp25, NOR5xp2,
             O2A1O1Ixp33, OA211x2, OA21x2, OA221x2, OA222x2, OA22x2, OA31x2, OA331x1,
             OA332x1, OA333x1, OA33x2, OAI211xp5, OAI21xp33, OAI221xp5, OAI222xp33,
             OAI22xp33, OAI311xp33, OAI31xp33, OAI321xp33, OAI322xp33, OAI32xp33,
             OAI331xp33, OAI332xp33, OAI333xp33, OAI33xp33, OR2x2, OR3x1, OR4x1, OR5x1,
             SDFHx1, SDFLx1, TIEHIx1, TIELOx1, XNOR2xp5, XOR2xp5
AOI, OAI     AOI31, AOI311, AOI32, AOI321, AOI322, AOI33, AOI331, AOI332, AOI333, OAI31,
             OAI311, OAI32, OAI321, OAI322, OAI33, OAI331, OAI332, OAI333, each at every
             drive (xp33, xp5, xp67 where it exists) in the L, R, SL and SRAM flavours
===========  =============================================================================

Both groups are banned because of a pin-access defect that the kit update
reports for them. The kit-update script derives the same list from the
installed libraries, so a kit with other cells gives its own list. The ECO
works on the frozen routed databases by cell swaps, timing repair and
incremental routing, with no new synthesis or floorplan. An AOI or OAI cell
with a three-input stage has no allowed twin, so it would be split into AND
or OR gates and a NOR or NAND, and an SLVT cell would take the next drive or
the LVT flavour.

On this design the ECO had nothing to change. Synthesis never offered SLVT
or the fractional drives, and every banned AOI or OAI cell is a fractional
drive, so neither level holds a banned instance. With M2 to M5 raised by 10%
(the lane's wire capacitance in sign-off went from 47.0 to 50.8 pF) both
levels keep every target, and the README's section Kit-update ECO gives
each level's setup and hold slack before and after. Neither level keeps the
plan's 5% setup margin for the kit update (50 ps): the lane's worst paths
run inside the filter pipe and the error unit, and the top's are the stream
inputs, both with short wires, so the raised capacitance costs them little
and the margin was short before the update. The ECO's layouts are those of
the frozen design, and each level has its own sign-off configuration on the
raised extraction.

Eight-lane derivative
---------------------

``lfs_top8`` searches eight candidate level sets a superblock in eight lanes,
for encoder cores that can spend the area on a wider search. It holds
``lfs_top`` with ``NUM_LANES`` = 8 as its instance ``u_top`` and adds no logic
of its own (commit 516861f), so the released RTL and the six-lane build stay
as they are. The filter rules, the lane and its schedule are those of the
sections above. The netlist, the LEF macro, the Liberty cell and the hand-off
views all carry the name ``lfs_top8``, so that one chip can hold both tops.

What changes with eight lanes is small:

* Every delta set of the mode-info header is used. The header carries eight
  candidates and the six-lane top ignores candidates 6 and 7. The winner
  fields of the result are four bits wide and carry candidates 0 to 7.
* The ID register reads ``0x4C465308``, with the lane count in its low byte
  (``0x4C465306`` in the six-lane top).
* Scan has 18 chains. Chains 2k and 2k + 1 are in lane k (chains 0 to 15),
  chain 16 is the top's core domain and chain 17 the APB domain, which takes
  the APB budgets.
* Winner selection scans one candidate every two cycles, so the result phase
  is four cycles longer than with six lanes.

Flattened instance names start with ``u_top.``. The lanes are
``u_top.u_lane0`` to ``u_top.u_lane5``, then ``u_top.g_lane6.u_lane6`` and
``u_top.g_lane7.u_lane7``, because the last two stand in generate blocks of
``lfs_top``. The testbench runs on ``lfs_top8`` with the lane count taken from
its design file, and its cases include superblocks in which candidates 6 and
7 win each plane (design review R20).

Size
~~~~

The top synthesizes to 18,936 logic cells beside its two mode-info macros
and the eight lanes as black boxes. Its
limits set the ceiling at 38,000 cells, twice the estimate of about 19,000
for the six-lane top with winner selection, levels and broadcast for two
more lanes. Eight lanes of about 29,200 cells bring the derivative to about
252,000 cells and 66 SRAM macros (eight in each lane and two at the top).
That is its planned size, and the targets script holds the placed design to
it within 10%, as it does the six-lane top. The layout of runs record 14 has
eight lanes of 33,734 placed cells and 36,739 at the top, 306,611 in all,
21.7% over the plan, so this target is missed too and listed as open.

Outline
~~~~~~~

The derivative keeps every target of the six-lane top: a 3:2 die, channels of
at most 12 um and 2 um at the die edges, around the unchanged 160.596 x
147.960 um lane. With two rows of four lanes, the four columns set the width:

.. code-block:: text

   W = 4 x 160.596 + 3 x 12 + 2 x 2 = 682.384 um

The site grid gives exactly 3:2 in steps of 15 sites by 2 rows (0.81 x
0.54 um), so W is rounded up to 682.830 um and the height is 455.220 um
(310,838 um2, under the 315,000 um2 of the goal on ``die_area_um2`` in the
derivative's limits). The two lane rows and their edge margins take 299.920 um
of the height, and the spine between the rows takes the 155.300 um that is
left. The column pitch is rounded down to the M5 track as in the six-lane top,
172.560 um, which leaves channels of 11.964 um.

==========================  =========================================================================
item                        place
==========================  =========================================================================
lanes, south row            ``u_lane0``, ``u_lane2``, ``u_lane4``, ``g_lane6.u_lane6`` at x = 2.304, 174.864, 347.424, 519.984 um, y = 2.000 um
lanes, north row (MX)       ``u_lane1``, ``u_lane3``, ``u_lane5``, ``g_lane7.u_lane7`` at the same x, y = 305.260 um
spine                       y = 149.960 to 305.260 um
mode-info macros            back to back at the die's centre (x = 341.4 um), pins facing outward
==========================  =========================================================================

Lane i stands in column i / 2, counted from the west, even lanes in the south
row. The north row is mirrored, so every lane's pin edge faces the spine.

Spine
~~~~~

The spine is about 106,000 um2, five times the six-lane top's 20,400 um2, for a
top only about 13% larger. The 3:2 die sets its height, not the logic. The
top's logic is placed in it along the data flow from west to east. The
positions below are read from the flops of the derivative's routed layout
(runs record 16): a mean, or the range that holds 90% of a unit's flops.

=================================================  ===================================================  ==================
unit                                               place                                                x (um)
=================================================  ===================================================  ==================
stream capture register                            12 um band at the spine's west end, behind the       about 9
                                                   stream pins, held by a fence as in the six-lane top
broadcast register                                 behind the capture register                          about 109
column registers                                   one register bank for each lane column               about 110, 223,
                                                                                                        396 and 457
sequencer, mode-info receiver and edge decision    around the mode-info macros at the centre            318 to 363
                                                                                                        (sequencer)
winner selection                                   east of the centre, toward the result pins           350 to 466
APB registers                                      south side of the centre, at the spine's south edge  about 339
=================================================  ===================================================  ==================

The load passes the same three registers on its way to every lane: the
broadcast register, its column's register and the lane's input register.
Every column has the same stages, so all eight lanes write a beat in the same
cycle, as the lockstep schedule needs. The hops are longer than the six-lane
top's 200 um. In the layout the fourth column's register stands about
350 um east of the broadcast register, and west of its own column
(x = 520 to 681 um).

The edge commands keep their two registers, the sequencer's at the spine's
centre and the lane's input register, and the top wire between them still
gets the whole cycle. The farthest lane is about 300 um away, along the spine
and up to the lane's pin edge, against 260 um in the six-lane top. At the
timing plan's rate for buffered wire on M4 and M5 (390 ps for 260 um) that is
about 450 ps, so a command reaches the lane's pin at about 510 ps, 40 ps
ahead of the lane's 550 ps where the six-lane plan keeps 100 ps. This is an
estimate, and the derivative's sign-off timing judges the path itself.

Mode info comes down the middle channel, which stands at the die's centre, to
the macros there, and the APB pins with the APB chain come up the same channel
on the south edge. Chains 0 to 7 go up the first channel with ``scan_en``,
``test_mode`` and the core chain 16, and chains 8 to 15 up the last, so each
lane's chains stay beside it. With every chain in the middle channel, those of
the outer columns ran about 400 um each way and missed their budgets by 15 to
37 ps at placement (the derivative's first layout). The integration notes list
the pins.

Power
~~~~~

The grid is the six-lane top's, drawn over the larger die. M1 and M2 rails and
M5 and M6 straps cover the spine, M7 straps of 0.544 um in pairs every 5.4 um
run over the lanes and the spine, and the M8 and M9 mesh has 1.6 um straps in
pairs every 5.4 um. The mesh is fed at 96 bump sites on M9, 12 columns by 8
rows at a 54 um pitch, centred on the die, with VDD and VSS in a checkerboard
and each site on its own net's M9 strap. The power-grid stage writes the list
of sites, and sign-off takes it as the power sources.

The drop is shared as in the six-lane top, 1% in the lane and 2% at the top,
at most 3% per rail summed. The top's check counts each lane at the power of
its own sign-off run (about 53 mW) and each 128x64 macro at 2 mW. Eight lanes
draw about 424 mW over 96 sites, about 4.4 mW of lane power a site against
5.9 mW in the six-lane top.

Kit and sign-off
~~~~~~~~~~~~~~~~

The derivative is built on the updated kit from its first synthesis, not by
an ECO. Synthesis and repair are never offered a banned cell, and placement,
the clock tree, repair and extraction use the raised M2 to M5 capacitance of
the kit-update script's copy of the platform. Its lanes are the released lane
after the kit-update ECO, unchanged: its GDS, its abstract for the top and its
timing views on the raised capacitance.

The derivative therefore has no ECO configuration. Its sign-off configuration
times SS, TT and FF on the updated extraction rules, reads the top's
constraints in the ``func`` and ``shift`` modes, and adds port budgets for 18
chains, with chain 17 on the APB budgets. It takes the 96 bump sites as power
sources and the lane's figures from the lane's ECO sign-off run. The top's
constraints serve both tops unchanged, because they count the chains from the
ports and give the last one the APB budgets.
