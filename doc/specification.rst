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
* the left margin blocks of valid rows, unless the left picture border flag is
  1, as they stand after the vertical pass;
* the above margin blocks of valid columns, unless the top picture border flag
  is 1, as they stand after the horizontal pass.

Left margin samples change only at the superblock's left edge, and above
margin samples only at its top edge. A full superblock counts 5,120 luma
samples and 1,280 of each chroma plane, so the luma sum needs 33 bits and each
chroma sum 31. For each plane the winner is the candidate with the least sum,
and of equal sums the lowest index.

Architecture
------------

The design has two levels. The lane ``lfs_lane`` is a hardened partition
placed ``NUM_LANES`` times (``u_lane0`` to ``u_lane5``), and the top
``lfs_top`` holds the shared logic and the lanes.

==================  ============  ==================================================================
unit                module        function
==================  ============  ==================================================================
receiver            ``lfs_rx``    capture flops at the west pins, registered ``rs_ready``, skid
                                  FIFO, beat counter, broadcast registers to the lanes
mode-info store     ``lfs_mi``    two 128x64 macros used in turn, each with its header registers
                                  and full flag
edge decision       ``lfs_edge``  length of each edge segment from the records
sequencer           ``lfs_seq``   phases, slot commands, candidate levels, start conditions
winner selection    ``lfs_sel``   least sum per plane, result FIFO, result stream
APB registers       ``lfs_apb``   registers in the ``apb_pclk`` domain and their crossings
lane inputs         ``lane_in``   input registers of every lane port
bank (x4)           ``lane_bank`` one 256x128 and one 256x32 macro, acting as one 256x160 bank
block window (x2)   ``lane_window`` the blocks across the current edge, row and column views
filter pipe (x2)    ``lane_filter`` masks, flatness, narrow and wide filters, output select
error unit          ``lane_error`` differences, squares, adder tree, three accumulators
lane control        ``lane_ctrl`` command decode, bank addresses, write-back and error timing
==================  ============  ==================================================================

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
drain and result   flush step, write-back of the last 8 blocks, sums         about 60
total                                                                        about 2,270
=================  ========================================================  =======

With the stream at full rate this is about 24% under the lane's limit of
3,000 cycles. The stream can stall for about 730 cycles of a superblock's load
before the lane's figure passes 3,000, and for about 1,810 before the 4,080-cycle
slot of 8K at 30 frames a second is lost (245,000 superblocks a second at
1.0 GHz). The testbench's sustained run measures both figures.

The mode-info store is double-buffered, so the next superblock's records
arrive while the current one is filtered. The load of superblock n + 1 starts
when every lane has finished the horizontal pass of n and the result FIFO has
room for a result. Its vertical pass starts only once its mode-info buffer is
full, and the lanes take their levels with that start.
