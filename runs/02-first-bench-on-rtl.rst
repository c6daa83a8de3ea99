First bench runs on the integrated RTL
======================================

Run: ``signoff run signoff/lfs_top.toml --only design,bench`` on the first
integrated RTL. Eleven of the twelve runs failed, each on one luma sum, for
example:

.. code-block:: text

   run lengths: result mismatch on case lengths superblock 1 beat 0
     expected ... luma sum 244359
     received ... luma sum 244355

Both failures were in the sequencer, not in the lane's filter. The lane
stores a block transposed when the read that fetches it has
``cmd_horizontal`` = 1, and the same bit names the direction of the edge that
the read carries. Two reads got the wrong bit:

* The first read of the horizontal pass carried the last vertical edge, so
  its above-margin block was stored as a row. A 14-tap line at the top edge
  then saw wrong p4 to p6 samples, failed its flatness test and fell back to
  8 taps (luma columns 0 and 1 only).
* The first read of every superblock after the first took the previous
  superblock's last direction, because that register was cleared only by
  reset. The first left-margin block of pipe 1 was stored transposed, its
  14-tap line fell back to 8 taps, and block (4, -8) was counted unfiltered.

The fix puts one empty step between the passes, which carries the last
vertical edge, and restarts the stream's direction at every superblock. The
interface now states the orientation rule.

======================  ==============  ==============
figure                  before          after
======================  ==============  ==============
bench runs passing      1 of 12         12 of 12
``sb_cycles``           (failed)        2,279
``sb_interval_cycles``  (failed)        2,264
simulated time          about 4 s       5.0 s
======================  ==============  ==============
