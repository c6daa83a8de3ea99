Integration notes
=================

``lfs_top`` is one hard block of the encoder core, 494.1 x 329.4 um, with
six lane partitions inside it. Its ports, stream formats and registers are in
the interface document, and its size, floorplan and timing plan in the
specification. These notes cover what the core's integration needs beyond
them.

Placement in the core
---------------------

The reconstruction stage drives the 320-bit stream from its last adder
without a flop, so ``lfs_top`` should stand with its west edge facing that
stage. The stream's ``rs_tag`` must carry the same superblock tag as the
mode-info header, because the block pairs the two streams by it. The stream pins, ``clk`` and ``rst_n`` all lie on the west edge within
the spine band (y = 144.7 to 184.7 um). The mode-info pins come down the two
north channels, the result pins leave the east edge within the spine band,
and the APB and test pins lie on the south edge in the channels.

Routing over the block is blocked on M1 to M7. M8 and M9 carry the block's
own power mesh and may not be used for signals.

Clocks and resets
-----------------

``clk`` enters at the spine's west end and feeds one tree for the top's
registers and the six lanes. Every port budget counts from the mean clock
arrival at the block's registers, so the core must balance its own registers
at the stream interfaces against that arrival, which the block's timing view
states. ``apb_pclk`` is asynchronous to ``clk``. Both resets are asynchronous
and active low, and either can be asserted alone. Each is synchronized in
both directions inside the block, so it takes effect at the third rising
edge of its clock after the pin falls, and only while that clock runs.
``rs_ready``, ``mi_ready``, ``res_valid`` and ``apb_pready`` leave flops and
change only on rising edges of their own clock, also when a reset is
asserted, so the neighbours can sample them with ordinary timing.

Port budgets
------------

=============================  ===========  ============  ==========
interface                      input max    output max    min
=============================  ===========  ============  ==========
``rs_*`` (west)                650 ps       650 ps        0
``mi_*`` (north)               450 ps       450 ps        0
``res_*`` (east)               400 ps       400 ps        0
``apb_*`` (south)              4 ns         4 ns          0
``scan_*``, ``test_mode``      150 ps       300 ps        0
=============================  ===========  ============  ==========

The APB domain's chain (``scan_in[13]``, ``scan_out[13]``) takes the APB
budget. Inputs are driven by a BUFx4 and outputs see 10 fF in the block's
own timing.

Power
-----

The block is fed on its M9 mesh at 54 bump sites on a 54 um grid, VDD and
VSS in a checkerboard, each site on the centre line of its own net's strap.
The sites are computed by the top's power-grid script from the die size, and
``make top-bump-sources`` prints them. The first sites are:

=====  ========  ========
net    x (um)    y (um)
=====  ========  ========
VDD    29.70     29.70
VSS    32.40     83.70
VDD    29.70     137.70
VSS    32.40     191.70
VDD    29.70     245.70
=====  ========  ========

The columns repeat every 54 um in x up to x = 461 um. The M8 and M9 straps
repeat every 5.4 um, so a 16 um bump pad spans straps of both nets. The
pad lies above M9 and must connect only to its own net's strap under its
centre, over the pad's length, which is how the block's drop was computed. The block's static drop
budget is 3% of the supply in all, 2% of it at the top level and 1% inside
each lane.

Test
----

Scan is full, with ``2 * NUM_LANES + 2`` chains (14 with six lanes). In
shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz. The kit's scan flop has only an inverted output, so a chain inverts
at every flop. Chain 12 (the top's core domain) is the longest, at about
6,000 flip-flops, and sets the shift time.

Software
--------

Software only needs the APB registers for monitoring. Base levels,
sharpness and the candidates' deltas travel with each superblock's mode
info, so the search runs without any register write. HOLD stops the unit
between superblocks, for example to drain it before a change of stream, and
STATUS.HELD shows when it has stopped.
