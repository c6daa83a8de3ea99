Interface
=========

This document gives everything that is seen at the ports and registers of
``lfs_top`` and of the lane partition ``lfs_lane``. A testbench can be written
from it and from the filter rules in the specification. The eight-lane
derivative ``lfs_top8`` differs from ``lfs_top`` only as its own section below
says.

Parameters
----------

=============  =======  ==================================================
name           default  meaning
=============  =======  ==================================================
``NUM_LANES``  6        lanes and candidates per superblock (6 or 8)
=============  =======  ==================================================

The six-lane top ``lfs_top`` takes the default. The derivative ``lfs_top8``
holds ``lfs_top`` with ``NUM_LANES`` = 8, and no other value is built. The
number of scan chains at the top follows from it (``SCAN_CHAINS`` below).

Top-level ports
---------------

All ports except the APB group and ``apb_pclk`` are in the ``clk`` domain.
Every bus is little-endian (``[N-1:0]``).

=====================  =========  =====  =====================================================
port                   direction  width  function
=====================  =========  =====  =====================================================
``clk``                in         1      core clock, 1.0 GHz in function, 100 MHz in scan shift
``rst_n``              in         1      core reset, asynchronous, active low
``rs_valid``           in         1      reconstruction and source beat valid
``rs_ready``           out        1      receiver accepts the beat
``rs_first``           in         1      first beat of a superblock
``rs_tag``             in         16     superblock tag, read with the first beat
``rs_data``            in         320    reconstruction block (159:0) and source block (319:160)
``mi_valid``           in         1      mode-info beat valid
``mi_ready``           out        1      mode-info receiver accepts the beat
``mi_first``           in         1      first header beat of a superblock
``mi_data``            in         64     mode-info beat
``res_valid``          out        1      result beat valid
``res_ready``          in         1      result sink accepts the beat
``res_first``          out        1      first beat of a result
``res_data``           out        64     result beat
``apb_pclk``           in         1      APB clock, 100 MHz, asynchronous to ``clk``
``apb_presetn``        in         1      APB reset, asynchronous, active low
``apb_psel``           in         1      APB select
``apb_penable``        in         1      APB enable (access phase)
``apb_pwrite``         in         1      APB write
``apb_paddr``          in         12     APB byte address
``apb_pwdata``         in         32     APB write data
``apb_prdata``         out        32     APB read data
``apb_pready``         out        1      APB ready
``apb_pslverr``        out        1      APB error response
``scan_en``            in         1      scan shift enable
``test_mode``          in         1      test mode: reset synchronizers bypassed
``scan_in``            in         SC     scan chain inputs, SC = SCAN_CHAINS = 2 * NUM_LANES + 2
``scan_out``           out        SC     scan chain outputs
=====================  =========  =====  =====================================================

A transfer on ``rs_``, ``mi_`` or ``res_`` takes place on a rising edge of
``clk`` at which both valid and ready are 1. A sender may not drop valid or
change the beat while valid is 1 and ready is 0. The receivers may drop ready
at any time.

Reconstruction and source stream
--------------------------------

A superblock is 480 beats. Each beat is one 4x4 block: reconstruction in
``rs_data[159:0]`` and the source block at the same position in
``rs_data[319:160]``. Sample (r, c) of the block (row r, column c, both 0 to 3)
is the 10-bit field starting at bit ``10 * (4 * r + c)`` of each half.

``rs_tag`` carries the superblock's tag, the same value as in its mode-info
header. It is read only on the beat with ``rs_first`` = 1.

Beat k (0 to 479) writes word k of the luma banks when k < 256, and word
k - 256 of the chroma banks otherwise. ``rs_first`` is 1 on beat 0 and 0 on the
others. The words hold:

================  ===============================  ======================================================================
words             content                          word for block row i, block column j
================  ===============================  ======================================================================
luma 0-255        luma 64x64                       16 i + j (i, j = 0..15)
chroma 0-63       Cb 32x32                         8 i + j (i, j = 0..7)
chroma 64-127     Cr 32x32                         64 + 8 i + j
chroma 128-159    luma left margin, x = -8..-1     128 + 2 i + j (i = 0..15, j = 0 for x = -8..-5, 1 for x = -4..-1)
chroma 160-191    luma above margin, y = -8..-1    160 + 16 i + j (i = 0 for y = -8..-5, 1 for y = -4..-1; j = 0..15)
chroma 192-199    Cb left margin, x = -4..-1       192 + i (i = 0..7)
chroma 200-207    Cb above margin, y = -4..-1      200 + j (j = 0..7)
chroma 208-215    Cr left margin                   208 + i
chroma 216-223    Cr above margin                  216 + j
================  ===============================  ======================================================================

The left margins carry reconstruction of the superblock to the left. The above
margins carry the superblock row above after its own deblocking at its chosen
levels (vertical and horizontal edges), because AV1 filters every vertical edge
of a frame before the top edge of this superblock. At a picture border the
margin beats are still sent. Their content is then not used and does not
enter any sum.

Mode-info stream
----------------

A superblock is 78 beats: six header beats, then 72 record beats.
``mi_first`` is 1 on header beat 0. Bits not listed are ignored.

=====  =========  ==========================================================
beat   bits       field
=====  =========  ==========================================================
0      5:0        base level, luma vertical edges
0      13:8       base level, luma horizontal edges
0      21:16      base level, Cb
0      29:24      base level, Cr
0      34:32      sharpness (0 to 7)
0      36         left picture border: the superblock's left edge is the picture's
0      37         top picture border
0      38         left is previous: the superblock to the left is the last one whose
                  result this unit returned, and its levels are taken from that result
0      43:40      valid 4x4 columns minus one (0 to 15)
0      47:44      valid 4x4 rows minus one (0 to 15)
0      63:48      superblock tag
1      5:0 ...    final levels of the superblock to the left: luma vertical (5:0),
                  luma horizontal (13:8), Cb (21:16), Cr (29:24)
1      37:32 ...  final levels of the superblock above: luma vertical (37:32),
                  luma horizontal (45:40), Cb (53:48), Cr (61:56)
2-5    ...        level deltas, candidate c in beat 2 + c / 2, byte offset 4 (c mod 2):
                  luma vertical in byte 0, luma horizontal in byte 1, Cb in byte 2,
                  Cr in byte 3, each a 7-bit two's complement value in bits 6:0
                  of its byte (-64 to 63)
6-77   ...        mode-info words 0 to 71, one a beat
=====  =========  ==========================================================

Eight candidates fit the header. With ``NUM_LANES`` = 6, candidates 6 and 7 are
ignored, and with 8 (``lfs_top8``) every candidate is used.

With bit 38 of beat 0 set, the left levels of beat 1 (bits 29:0) are ignored.
The unit takes them from the last result it put into the result FIFO: luma
vertical and luma horizontal are the luma winner's levels, Cb the Cb winner's
and Cr the Cr winner's, each as the lanes applied it (after the clip and the
frame rules). An encoder that sends superblocks of a row in order can
therefore send a header before the left superblock's result is back. If no
result has been produced since the last core reset, the levels of beat 1 are
used. For example, with base 20 and deltas +12 and -4 in candidates 0 and 1,
a luma winner of candidate 0 gives the next superblock a left luma vertical
level of 32.

A mode-info word holds four 16-bit records, unit 4w + n in bits 16n+15:16n of
word w. Words 0 to 63 hold the superblock's 256 units of 4x4 luma samples in
raster order (unit 16 i + j is block row i, block column j). Words 64 to 67
hold the 16 units left of the superblock (unit 256 + i is row i, column -1), and
words 68 to 71 the 16 units above it (unit 272 + j is row -1, column j).

======  ==================================================================
bits    record field
======  ==================================================================
2:0     luma transform width, log2 minus 2 (0: 4, 1: 8, 2: 16, 3: 32, 4: 64)
5:3     luma transform height, log2 minus 2
7:6     chroma transform width, log2 minus 2 (0: 4 to 3: 32, in chroma samples)
9:8     chroma transform height, log2 minus 2
10      skip (no residual)
11      inter prediction
12      the unit's left edge is a prediction-block edge
13      the unit's top edge is a prediction-block edge
15:14   ignored
======  ==================================================================

The chroma fields, and the skip, inter and prediction-edge flags used for
chroma, are read from the unit at even row and even column (2i, 2j) for the
chroma 4x4 block (i, j). The sender fills them with the values of the block
that owns those chroma samples.

Result stream
-------------

Two beats a superblock, in the order the superblocks were loaded.
``res_first`` is 1 on the first.

=====  =======  ====================================================
beat   bits     field
=====  =======  ====================================================
0      15:0     superblock tag, from mode-info header beat 0
0      19:16    winning candidate, luma
0      23:20    winning candidate, Cb
0      27:24    winning candidate, Cr
0      30:28    zero
0      63:31    luma sum of squared errors of the luma winner (33 bits)
1      30:0     Cb sum of the Cb winner (31 bits)
1      61:31    Cr sum of the Cr winner (31 bits)
1      63:62    zero
=====  =======  ====================================================

The sums and the winners follow the specification's rules. A tie goes to the
lowest candidate index.

Ordering between the streams
----------------------------

Superblock n's mode info may arrive before, during or after its load. Its
vertical pass starts when both its load and its mode info are complete and
their tags match. The mode-info receiver holds two superblocks: while
superblock n is filtered, the mode info of n + 1 can be taken in full, and
``mi_ready`` falls only when both buffers hold a superblock that has not
finished its horizontal pass. A buffer is released when its superblock's last
slot command has been sent. The header fields that are still needed after
that (the tag and the levels) are held by the sequencer until the result has
entered the result FIFO.

The load of superblock n + 1 starts once the result of n has entered the
result FIFO, the FIFO has room for the result of n + 1, and HOLD is 0. A
result's place in the FIFO is taken when its load starts and freed when its
second beat is sent, so a result always finds room and is never dropped, even
with ``res_ready`` held at 0 for any time. Until the load starts ``rs_ready``
falls once the receiver's skid FIFO is full.

Loads and mode info are paired by their tags. When a load and a mode info are
both complete, the sequencer compares the load's ``rs_tag`` with the header's
tag. If they differ, the older one is discarded and TAG is set in ERRORS. The
mode info is the older one when (load tag - header tag) mod 65536 is 1 to
32767, and the load is the older one otherwise. Each superblock's tag must be
1 to 32767 ahead (mod 65536) of the one before it. A discarded mode info
releases its buffer, and the next complete mode info is compared. A discarded
load is overwritten by the next load. No result is sent for a discarded
superblock. After a core reset, or a first beat in the wrong place, the two
streams therefore find each other again at the first superblock that both
still carry, if its tag is 1 to 32767 ahead (mod 65536) of every load and
mode info still held. For example, a core reset that hits while superblock n is
filtered and the mode info of n + 1 is held loses n and n + 1. The results
continue with the first superblock whose first beats reach both receivers
after the reset, n + 2 if the sender had not yet passed a first beat of n + 2
on either stream, or a later one. Beats of the next superblock that the
receivers had already taken when the reset came are lost with it.

The receiver's skid FIFO holds four beats, so up to four beats of the next
superblock can be taken while the current one is filtered, and they wait
there. The mode-info receiver has the same four-beat skid FIFO, so up to four
beats of a third mode info are taken while both buffers are held. The result
FIFO holds two results (four beats) behind its output register. HOLD stops
the next load from starting, but the beats already in the skid FIFO stay
there until HOLD is released.

A load beat counts as the superblock's first beat when it is written to the
lanes, not when it enters the skid FIFO. The testbench's figure for a
superblock runs from that beat, or from the first cycle at which the load
could have started, to the superblock's first result beat.

Registers
---------

The APB slave is always ready outside reset and completes every access in its
access phase, without wait states. Addresses are byte addresses of 32-bit
registers. Bits not listed read 0.

========  ============  ======  =====  =========================================================
address   name          access  reset  content
========  ============  ======  =====  =========================================================
0x000     ID            RO      see    31:8 ``0x4C4653``, 7:0 ``NUM_LANES``
0x004     CTRL          RW      0      0 HOLD: no new superblock load starts;
                                       1 CLEAR_ERRORS: ERRORS bits are held at 0 while it is 1
0x008     STATUS        RO      0      0 BUSY: a superblock is between its first beat written
                                       to the lanes and its result entering the FIFO;
                                       1 HELD: HOLD is 1 and BUSY is 0 (results may still
                                       wait in the result FIFO)
0x00C     ERRORS        RO      0      0 RS_FIRST: ``rs_first`` in the wrong place;
                                       1 MI_FIRST: ``mi_first`` in the wrong place;
                                       2 TAG: a load or a mode info discarded.
                                       Each bit is sticky until CLEAR_ERRORS or a core reset.
0x010     SB_LOADED     RO      0      15:0 superblocks whose load completed, modulo 65536
0x014     SB_DONE       RO      0      15:0 results sent on the result stream, modulo 65536
========  ============  ======  =====  =========================================================

A write to a RO register, and any access to another address, completes with
``apb_pslverr`` = 1 and changes nothing. Such a read returns 0. ``apb_prdata``
is 0 outside a read access phase.

STATUS, ERRORS, SB_LOADED and SB_DONE are kept in the core domain and reach the
APB domain through synchronizers, so a read shows their value from three to
five APB cycles before the rising edge of ``apb_pclk`` that completes the read.
The two counters are Gray-coded across the crossing. A core reset makes them
read 0 through a flag that crosses with them before their codes are cleared,
so a read always returns a value that the counter held. CTRL reaches the core
domain through synchronizers within four core cycles after the access.

Streams in the wrong order
--------------------------

Each receiver counts the beats of a superblock. A beat with ``rs_first`` = 1
while the count is not 0 sets RS_FIRST, and the count restarts with that beat
as beat 0. A beat with ``rs_first`` = 0 while the count is 0 sets RS_FIRST and is
dropped. ``mi_`` works the same way with MI_FIRST. A load that restarts
overwrites the words already written, so the superblock whose first beat came
late is filtered with its own data.

Resets
------

``rst_n`` and ``apb_presetn`` are asynchronous, active low, and independent.
Each passes a three-flop synchronizer in its own domain, in both directions: the
domain enters reset at the third rising clock edge after the pin falls, and
leaves it at the third rising edge after the pin rises. A reset therefore
takes effect only while its clock runs. The synchronized reset drives the
domain's synchronous resets and gates its handshake outputs, so these outputs
change only on a rising edge of their own clock, never at the moment the pin
changes.

While the synchronized core reset is asserted, ``rs_ready``, ``mi_ready`` and
``res_valid`` are 0, so no beat is accepted or offered. Beats transferred
between the pin's fall and the third edge are taken normally, and they are
lost with the rest of the superblocks in flight. A core reset alone clears the
receivers, both mode-info buffers, the sequencer, the lanes and the result
FIFO: every superblock in flight, and every result not yet taken, is lost.
After it, each receiver drops beats until it sees a first beat, with no error
flag, and the tags pair the two streams again. The APB registers keep their
values, and STATUS, ERRORS and the counters read 0 once the crossing has
passed them.

While the synchronized APB reset is asserted, ``apb_pready`` is 0, so an
access that starts then waits and completes after the release with the values
after reset. Such a write is performed when it completes. An APB reset alone
clears CTRL, which releases HOLD and CLEAR_ERRORS. The core domain and the
streams carry on.

Test mode
---------

``test_mode`` = 1 bypasses both reset synchronizers, so ``rst_n`` and
``apb_presetn`` reach the flip-flops directly. ``rs_ready``, ``mi_ready`` and
``res_valid`` then fall at the first rising edge of ``clk`` with ``rst_n`` low,
and a beat transferred at that edge is lost with the reset. ``apb_pready``
follows ``apb_presetn`` at once. The lanes register their reset once, so
they enter and leave reset one ``clk`` cycle after the top. Winner selection
therefore stays in reset for one more cycle than the rest of the top, until
the lanes are in reset too, so a core reset held for a single rising edge of
``clk`` also kills every superblock in flight and no result of one appears.
``scan_en`` = 1 shifts every chain by one flip-flop a rising clock edge and
opens every clock gate. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``:

=========================  ==========================================================
chains                     flip-flops
=========================  ==========================================================
2 i and 2 i + 1            lane i's chains 0 and 1, then lane i's chains 2 and 3
2 NUM_LANES                the top's ``clk`` domain
2 NUM_LANES + 1            the APB domain, clocked by ``apb_pclk``
=========================  ==========================================================

Eight-lane derivative
---------------------

``lfs_top8`` behaves as ``lfs_top`` with ``NUM_LANES`` = 8. Its ports are those
of ``lfs_top``, with the same names, clocks, modes and budgets, and its
streams, registers, resets and test mode work as described above. Only the
following differ:

======================================  =============  =============
item                                    ``lfs_top``    ``lfs_top8``
======================================  =============  =============
``scan_in``, ``scan_out`` width         14             18
ID register                             0x4C465306     0x4C465308
candidates used (header beats 2 to 5)   0 to 5         0 to 7
winner fields (result beat 0)           0 to 5         0 to 7
======================================  =============  =============

The winner fields are four bits wide in both tops, so a result of
``lfs_top8`` has the same layout. Its chains are numbered as follows:

===============  ====================================================================  ==========
chains           flip-flops                                                            budget
===============  ====================================================================  ==========
2 k and 2 k + 1  lane k's chains 0 and 1, then lane k's chains 2 and 3 (k = 0 to 7)    test ports
16               the top's ``clk`` domain                                              test ports
17               the APB domain, clocked by ``apb_pclk``                               APB ports
===============  ====================================================================  ==========

The budgets are those of the integration notes (Port budgets). Note that
``scan_in[13]`` and ``scan_out[13]``, the APB chain of ``lfs_top``, belong to
lane 6 in ``lfs_top8`` and take the test budgets there.

Lane partition ports
--------------------

The lane ``lfs_lane`` has no parameter. Every input is registered once inside
it before use, and every output leaves a flip-flop.

=====================  =========  =====  =====================================================
port                   direction  width  function
=====================  =========  =====  =====================================================
``clk``                in         1      core clock
``rst_n``              in         1      synchronous reset from the top, active low
``scan_en``            in         1      scan shift enable
``test_mode``          in         1      test mode
``scan_in``            in         4      lane scan chain inputs
``scan_out``           out        4      lane scan chain outputs
``ld_valid``           in         1      load beat valid
``ld_chroma``          in         1      0: luma banks (LW, LS), 1: chroma banks (CW, CS)
``ld_addr``            in         8      bank word
``ld_data``            in         320    reconstruction (159:0) for LW or CW, source (319:160) for LS or CS
``cmd_valid``          in         1      a slot command is present
``cmd_slot``           in         2      0 pipe 0 read, 1 pipe 1 read, 2 pipe 0 write, 3 pipe 1 write
``cmd_chroma``         in         1      bank pair, as ``ld_chroma``
``cmd_addr``           in         8      bank word
``cmd_enable``         in         1      read: fetch the word (0: the pipe takes a don't-care block);
                                         write: write the block back (0: no write)
``cmd_error``          in         1      write slots: the block is final; read the source word at
                                         the same address and add the squared errors
``cmd_plane``          in         2      0 luma, 1 Cb, 2 Cr: the edge's plane (read) or the sum (write)
``cmd_horizontal``     in         1      read slots: the edge is horizontal (column view)
``cmd_length``         in         3      read slots: filter length of the edge, 0: none, 1: 4,
                                         2: 6, 3: 8, 4: 14
``cmd_sb_edge``        in         1      read slots: the edge is the superblock's left or top edge
``cmd_last``           in         1      the superblock's last command; the sums follow
``lvl_luma_v``         in         6      candidate's luma vertical level
``lvl_luma_h``         in         6      candidate's luma horizontal level
``lvl_cb``             in         6      candidate's Cb level
``lvl_cr``             in         6      candidate's Cr level
``lvl_left_luma``      in         6      left superblock's luma vertical level
``lvl_left_cb``        in         6      left superblock's Cb level
``lvl_left_cr``        in         6      left superblock's Cr level
``lvl_above_luma``     in         6      above superblock's luma horizontal level
``lvl_above_cb``       in         6      above superblock's Cb level
``lvl_above_cr``       in         6      above superblock's Cr level
``lvl_sharpness``      in         3      sharpness
``err_valid``          out        1      the sums of the superblock, for one cycle
``err_luma``           out        33     luma sum of squared errors
``err_cb``             out        31     Cb sum
``err_cr``             out        31     Cr sum
=====================  =========  =====  =====================================================

The ``lvl_`` inputs are static for a superblock: the top changes them at least
16 cycles before a superblock's first read command, and not again before its
``cmd_last``. The top has already applied the base-level rules: a plane that is
not filtered arrives with its own and its neighbours' levels at 0.

Load beats (``ld_valid`` = 1) and slot commands never come in the same cycle
and never while an earlier superblock's commands are still in the lane.

Slot commands
~~~~~~~~~~~~~

Each of the two filter pipes works through a stream of steps. A step is four
consecutive slot commands, in the order pipe 0 read, pipe 1 read, pipe 0
write, pipe 1 write, one a cycle, so step t of both pipes occupies cycles
4t to 4t + 3 of the command stream. The frame never changes phase while
commands flow. Between superblocks the stream stops, and it restarts with
slot 0.

Read (slots 0 and 1). The pipe fetches one block from LW (``cmd_chroma`` = 0)
or CW at ``cmd_addr`` and appends it to its block window. Let the blocks of a
pipe be numbered in the order they were read, block s in step s. After step s
the window holds blocks s - 3, s - 2, s - 1 and s in that order, two on each
side of the edge between blocks s - 2 and s - 1. The read command of step s
gives that edge's ``cmd_length``, ``cmd_plane``, ``cmd_horizontal`` and
``cmd_sb_edge``. In the vertical pass the blocks lie left to right and the edge
is vertical, in the horizontal pass they lie top to bottom and the edge is
horizontal. The pipe filters the edge's four rows (columns) with the
specification's rules for that length and level. Samples of the edge's
neighbourhood that the filter neither modifies nor reads are left as they are.

``cmd_horizontal`` also sets how the block read in that step is stored, so a
read and the edge it carries must belong to the same pass. The sequencer
therefore ends the vertical pass with one step whose read has
``cmd_enable`` = 0 and carries the last vertical edge, and it starts every
superblock with ``cmd_horizontal`` = 0.

Write (slots 2 and 3). In step s the pipe writes back block s - 8, with every
filter result that touches it, to the bank pair and word that the command
gives (normally the word from which block s - 8 was read). With
``cmd_error`` = 1 the lane also reads LS or CS at the same word and adds the
squared differences of the 16 samples into the sum of ``cmd_plane``.

Rules for the sender. A block may be written back only in the step eight after
its read. An edge must have ``cmd_length`` = 0 unless blocks s - 2 and s - 1
are left-to-right (top-to-bottom) neighbours in one row (column) of one plane.
Where block s - 3 or block s lies outside that row, as for the last edge of a
row, which rides on the next row's first read, the length must be 4, which
reads and changes only p1 to q1. The two edges that a window sees in
consecutive steps of one pipe never touch the same sample (true of AV1 lengths
taken from the smaller transform).
The sequencer ends every pass stream with enough steps that each block read is
also written back. ``cmd_error`` is 0 whenever ``cmd_enable`` is 0.
``cmd_plane`` = 3 and lengths 5 to 7 are never sent.

Sums. ``cmd_last`` = 1 on the last slot command of the superblock. At most 32
cycles later the lane raises ``err_valid`` for one cycle with the three sums of
every ``cmd_error`` write of that superblock, and then starts again from 0. A
reset also clears the sums.
