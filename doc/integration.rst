Integration notes
=================

``lfs_top`` is one hard block of the encoder core, 510.3 x 340.2 um, with six
lane partitions of 160.596 x 147.960 um inside it. Its ports, stream formats
and registers are in the interface document, and its size, floorplan and
timing plan in the specification. These notes cover what the core's
integration needs beyond them. The eight-lane derivative ``lfs_top8`` is a
second block of the same design, and `Eight-lane derivative`_ gives what
differs for it.

Placement in the core
---------------------

The reconstruction stage drives the 320-bit stream from its last adder without
a flop, so ``lfs_top`` should stand with its west edge facing that stage. The
stream's ``rs_tag`` must carry the same superblock tag as the mode-info
header, because the block pairs the two streams by it. On ``lfs_top`` the
stream pins, ``clk`` and ``rst_n`` all lie on the west edge within the spine
band (y = 150.1 to 190.1 um). The mode-info pins come down the two north
channels, the result pins leave the east edge within the spine band, and the
APB and test pins lie on the south edge in the channels. The west channel runs
from x = 162.90 to 174.86 um and the east one from x = 335.46 to 347.42 um, on
both the north and the south edge.

Routing over the block is blocked on M1 to M7. M8 and M9 carry the block's
own power mesh and may not be used for signals.

Clocks and resets
-----------------

``clk`` enters at the spine's west end and feeds one tree for the top's
registers and the lanes. Every port budget counts from the mean clock
arrival at the block's registers, so the core must balance its own registers
at the stream interfaces against that arrival, which the block's timing view
states. ``apb_pclk`` is asynchronous to ``clk``. Both resets are asynchronous
and active low, and either can be asserted alone. Each is synchronized in
both directions inside the block, so it takes effect at the third rising
edge of its clock after the pin falls, and only while that clock runs.
``apb_pclk`` must run until the APB reset has taken effect, because CTRL, and
with it HOLD, is undefined before. In function mode ``rs_ready``,
``mi_ready``, ``res_valid`` and ``apb_pready`` leave flops and change only on
rising edges of their own clock, also when a reset is asserted, so the
neighbours can sample them with ordinary timing.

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

The APB domain's chain (``scan_in[13]`` and ``scan_out[13]`` on ``lfs_top``,
``scan_in[17]`` and ``scan_out[17]`` on ``lfs_top8``) takes the APB budget.
Inputs are driven by a BUFx4 and outputs see 10 fF in the block's own timing.

Power
-----

``lfs_top`` is fed on its M9 mesh at 54 bump sites on a 54 um grid, VDD and
VSS in a checkerboard, each site on the centre line of its own net's strap.
The sites are computed by the top's power-grid script from the die size, and
``make top-bump-sources`` prints them. The first sites are:

=====  ========  ========
net    x (um)    y (um)
=====  ========  ========
VDD    37.80     35.10
VSS    40.50     89.10
VDD    37.80     143.10
VSS    40.50     197.10
VDD    37.80     251.10
VSS    40.50     305.10
=====  ========  ========

The nine columns repeat every 54 um in x up to x = 472.5 um, and the next
column starts with VSS at y = 35.10 um (VSS at x = 94.50, VDD at 91.80). The M8 and M9 straps
repeat every 5.4 um, so a 16 um bump pad spans straps of both nets. The
pad lies above M9 and must connect only to its own net's strap under its
centre, over the pad's length, which is how the block's drop was computed. The block's static drop
budget is 3% of the supply in all, 2% of it at the top level and 1% inside
each lane.

Test
----

Scan is full, with ``2 * NUM_LANES + 2`` chains (14 in ``lfs_top``, 18 in
``lfs_top8``). In shift mode ``scan_en`` and ``test_mode`` are 1 and both
clocks run at 100 MHz. The kit's scan flop has only an inverted output, so a
chain inverts at every flop. In ``lfs_top``, chain 12 (the top's core domain)
is the longest, at about 6,000 flip-flops, and sets the shift time.

Software
--------

Software only needs the APB registers for monitoring. Base levels,
sharpness and the candidates' deltas travel with each superblock's mode
info, so the search runs without any register write. HOLD stops the unit
between superblocks, for example to drain it before a change of stream.
STATUS.HELD shows when filtering has stopped, and the last results may then
still wait in the result FIFO for the sink.

Hand-off views
--------------

``make handoff`` gathers the views of both levels, as frozen and after the
kit-update ECO, and of the eight-lane derivative into
``build/handoff/LEVEL/VARIANT/``. The level is ``lfs_lane``, ``lfs_top`` or
``lfs_top8``, and the variant ``frozen`` or ``eco``, or ``updated`` for the
derivative, which has only that one. It builds whatever the flow has not built
yet, and makes a view again only when the content of what it is made from
changes: the database, the constraints, the scripts, the kit files or the tool
versions. ``build/handoff/manifest.csv``
lists every file with its level, variant, view, corner or mode (both, as
``func_SS``, for a Liberty view), the stage that wrote it and its SHA-256. The target fails if a level folder holds a
file that the manifest would not list, such as a view left from an older
version of the target.

================  =========================  ==============  ===================  ============================
view              file                       corner or mode  stage                rests on the SRAMs' views
================  =========================  ==============  ===================  ============================
routed database   ``LEVEL.odb``              none            routing, copied      no
DEF               ``LEVEL.def``              none            routing, copied      no
GDS               ``LEVEL.gds``              none            streaming, copied    no
LEF, lane         ``lfs_lane.lef``           none            top's lane abstract  no
LEF, top          ``LEVEL.lef``              none            hand-off abstract    no
Liberty           ``LEVEL_MODE_CORNER.lib``  func and shift  hand-off views       no port path reaches an SRAM
                                             at SS, TT, FF
netlist           ``LEVEL.v``                none            hand-off netlist     any timing through an SRAM
SPEF              ``LEVEL_CORNER.spef``      SS, TT, FF      hand-off views       any timing through an SRAM
SDC               ``LEVEL_MODE.sdc``         func, shift     hand-off modes       derates name the SRAM cells
================  =========================  ==============  ===================  ============================

The manifest names each stage by its script, as below. Every file is also a
make target of its own, so ``make build/handoff/lfs_top/eco/lfs_top_func_FF.lib``
makes that view and what it rests on, and ``make handoff-lfs_top-eco`` (or
another level and variant) makes one folder without the manifest.

=========================  =================================================  =======================
stage in the manifest      script                                             flow target
=========================  =================================================  =======================
``lane/route``             ``flow/lane/route.tcl``                            ``make lane-route``
``lane/stream``            ``flow/lane/stream.py``                            ``make lane-gds``
``top/lane_abstract``      ``flow/top/lane_abstract.tcl``, ``pin_shapes.py``  ``make top-floorplan``
``top/route``              ``flow/top/route.tcl``                             ``make top-route``
``top/stream``             ``flow/top/stream.py``                             ``make top-gds``
``eco/lane``               ``eco/lane.tcl``                                   ``make eco-lane``
``eco/lane_stream``        ``flow/lane/stream.py``, patched technology LEF    ``make eco-lane``
``eco/top_lane_abstract``  ``flow/top/lane_abstract.tcl`` on the ECO lane     ``make eco-top``
``eco/top``                ``eco/top.tcl``                                    ``make eco-top``
``eco/top_stream``         ``flow/top/stream.py``, patched technology LEF     ``make eco-top``
``top8/route``             ``flow/top/route.tcl``, ``settings_lfs_top8.tcl``  ``make top8-route``
``top8/stream``            ``flow/top/stream.py``, patched technology LEF     ``make top8-gds``
``handoff/views``          ``flow/handoff/views.tcl``                         ``make handoff``
``handoff/modes``          ``flow/handoff/modes.tcl``                         ``make handoff``
``handoff/abstract``       ``flow/handoff/abstract.tcl``, ``pin_shapes.py``   ``make handoff``
``handoff/netlist``        ``flow/common/netlist.tcl``                        ``make handoff``
=========================  =================================================  =======================

The lane's LEF is the abstract that the top routes against, with the shapes
near its edges as drawn and its pins open. The top's LEF is made the same
way from the routed top, so the core sees every layer closed over the block
but for a 2 um band along its edges, where the pins lie. Its VDD and VSS
pins are the M9 straps.

Each Liberty view is written in a session of its own with only its corner
loaded, because with several corners loaded every view would get the slow
corner's clock to output. The constraints are read without their
``set_driving_cell`` lines, since a driving cell on the clock port would be
counted into every arc of the view, and the core's own drivers take that
place anyway. Each level has views of two modes, with ``scan_en`` (and
``test_mode`` where it has loads) held as sign-off holds them in that mode:

* ``LEVEL_func_CORNER.lib``, the function mode at the 1.0 GHz core clock,
  with ``scan_en`` and ``test_mode`` at 0. ``scan_en`` and ``test_mode``
  have no arcs in these views, so the core times the function mode without
  case analysis on a block pin.
* ``LEVEL_shift_CORNER.lib``, the shift mode at the 100 MHz shift clock,
  with ``scan_en`` and ``test_mode`` at 1.

The scan inputs and outputs keep their arcs in both modes, since the scan
flops' own checks on their scan data pins do not depend on ``scan_en``. The
top's views are made on the lane's hand-off views of the same mode and
corner. The views that the layout flow builds the top with, and that its
sign-off reads, leave ``scan_en`` free, so that shift paths get hold repair
beside the functional ones; they stay in the flow's folders and are not
handed off, because they hold a setup from ``scan_en`` to ``clk`` that only
the shift clock meets. The views leave out the bounds on the crossings
between ``clk`` and ``apb_pclk``, so a port path that crosses is timed in
them by the plain relation of the two clocks.

The SPEF files are extracted from the routed database with the kit's
extraction rules, and for the ECO and the derivative with the patched rules
that raise M2 to M5 by 10%. ASAP7 has one set of rules, so the three corners
of a level hold the same extraction. They still differ in the last digit of
some values (73 to 266 lines of about two million at the frozen top in the
first two builds), because the extraction is not repeatable to the last digit.
The ECO changed no cell at either level, so its DEF is the frozen DEF, and its
SPEF shows the raised capacitance. In the first full hand-off build the nets'
total at SS rose from 50.48 to 54.63 pF in the lane and from 87.58 to 93.52 pF
at the top.

The SDC of a mode is written by the router's timer after it has read the
level's constraints with that mode set and ``scan_en`` held, as sign-off
reads them, with the wires extracted and clocks propagated. We write it out
rather than copy the committed file, because the committed file picks its
mode from a variable and counts its port budgets through a helper of the
sign-off tool, so it does not stand alone. The written file has the mode's
clocks, case analysis and derates, and each port delay names as its
reference the register clock pin nearest the mean clock arrival on this
layout, found as sign-off finds it.

The SRAM macros (``fakeram_256x128`` and ``fakeram7_256x32`` in each lane,
``fakeram7_128x64`` at the top) have typical Liberty views only, which every
corner reads with twice the cells' derate. Every timing figure through an SRAM
is therefore an estimate. No port path of either frozen level starts or ends
at an SRAM pin without a register in between (a one-off search in the timer on
the frozen layouts, without parasitics, which is not a committed check), so
the Liberty views hold no arc through one. The search has not been made on
``lfs_top8``. Timing that the core runs on the netlist and SPEF reads the
SRAMs' own views and is an estimate wherever a path passes an SRAM.

Eight-lane derivative
---------------------

``lfs_top8`` is the same design with eight lanes, for cores that can spend the
area on a wider search. Its ports, streams and registers are those of
``lfs_top`` but for the scan width, the ID register and the candidate count
(interface document, Eight-lane derivative). Everything above holds for it
except where this section says otherwise. Software can tell the two blocks
apart by the low byte of the ID register, 6 or 8.

Outline and pins
~~~~~~~~~~~~~~~~

The block is 682.830 x 455.220 um (3:2). It holds two rows of four lanes of
160.596 x 147.960 um, with the spine between them from y = 149.960 to
305.260 um. The lane columns start at x = 2.304, 174.864, 347.424 and
519.984 um, so the channels run from x = 162.900 to 174.864 um (first),
335.460 to 347.424 um (middle) and 508.020 to 519.984 um (last), on both the
north and the south edge. Each interface keeps its side of ``lfs_top``, so
the block again stands with its west edge toward the reconstruction stage.
The places below are those of the derivative's layout.

=====  ====================================================  ==============================
edge   pins                                                  place
=====  ====================================================  ==============================
west   ``rs_*``                                              over the spine, y about 205 to 252 um
west   ``clk``, ``rst_n``                                    middle of the spine, y about 228.5 um
east   ``res_*``                                             over the spine
north  ``mi_*``                                              middle channel, x about 336 to 348 um
south  ``apb_*``, ``scan_in[17]``, ``scan_out[17]``          middle channel
south  ``scan_en``, ``test_mode``, chains 0 to 7 and 16      first channel, x about 163 to 175 um
south  chains 8 to 15                                        last channel, x about 508 to 520 um
=====  ====================================================  ==============================

A chain k has the pins ``scan_in[k]`` and ``scan_out[k]``. The lane chains come
up the channel beside their own lanes (lanes 0 to 3 in the west half, 4 to 7
in the east half). Routing over the block is blocked on M1 to M7 as on
``lfs_top``, and M8 and M9 carry the block's own mesh.

Power
~~~~~

The mesh is that of ``lfs_top``, M8 and M9 straps of 1.6 um in pairs every
5.4 um over M7 straps, and the pads connect to it in the same way. It is fed
at 96 bump sites on a 54 um grid, 12 columns by 8 rows centred on the die,
VDD and VSS in a checkerboard, each site on the centre line of its own net's
M9 strap. The power-grid stage writes the sites, sign-off reads them as its
power sources, and ``make top8-bump-sources`` prints them. The first column
is:

=====  ========  ========
net    x (um)    y (um)
=====  ========  ========
VDD    43.065    38.61
VSS    45.765    92.61
VDD    43.065    146.61
VSS    45.765    200.61
VDD    43.065    254.61
VSS    45.765    308.61
VDD    43.065    362.61
VSS    45.765    416.61
=====  ========  ========

The twelve columns repeat every 54 um in x, the last centred at
x = 638.415 um, and the next column starts with VSS at y = 38.61 um (VSS at
x = 99.765, VDD at 97.065). The static drop budget is split as on
``lfs_top``, 2% at the top level and 1% inside each lane, with each lane
counted at the power of its own sign-off run, about 53 mW.

Lanes and views
~~~~~~~~~~~~~~~

The lanes of ``lfs_top8`` are the lane after the kit-update ECO, unchanged:
the ``lfs_lane`` views of the ``eco`` variant, with its GDS, its abstract and
its timing views on the raised capacitance. The block itself is built on the
updated kit from its first synthesis, so it has one variant, ``updated``, and
``make handoff`` (or ``make handoff-lfs_top8-updated`` alone) writes its views
to ``build/handoff/lfs_top8/updated/``:

================================  ================================================================
file                              content
================================  ================================================================
``lfs_top8.odb``                  routed database
``lfs_top8.def``                  DEF of the routed database
``lfs_top8.gds``                  GDS
``lfs_top8.lef``                  abstract made from the routed database, with open pins
``lfs_top8.v``                    netlist without physical-only cells
``lfs_top8_CORNER.spef``          parasitics at SS, TT and FF on the updated extraction rules
``lfs_top8_MODE.sdc``             constraints of ``func`` and ``shift``
``lfs_top8_func_CORNER.lib``      function mode at 1.0 GHz, ``scan_en`` and ``test_mode`` at 0
``lfs_top8_shift_CORNER.lib``     shift mode at 100 MHz, ``scan_en`` and ``test_mode`` at 1
================================  ================================================================

Each Liberty view is written in a session of its own, and the block's views
read the ECO lane's hand-off views of the same mode and corner. The manifest
lists the files with the level ``lfs_top8`` and the variant ``updated``. The
lane's own views are not copied into the folder, because they are those under
``lfs_lane/eco/``.

Both tops in one chip
~~~~~~~~~~~~~~~~~~~~~

Every view of the derivative names its block ``lfs_top8``: the netlist
module, the LEF macro, the Liberty cell and the GDS top cell. A chip can
therefore hold ``lfs_top`` and ``lfs_top8`` side by side. Inside
``lfs_top8`` the flattened instance names start with ``u_top.``, and the
lanes are ``u_top.u_lane0`` to ``u_top.u_lane5``, ``u_top.g_lane6.u_lane6``
and ``u_top.g_lane7.u_lane7``.

Both blocks hold their lanes under the one name ``lfs_lane``. A chip with both
should take the ``eco`` variant of ``lfs_top``, whose lanes are the same ECO
lane as those of ``lfs_top8``, so that one set of ``lfs_lane`` views serves
both blocks and no two different lanes meet under one name.
