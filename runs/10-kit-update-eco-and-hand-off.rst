Kit-update ECO on the re-closed design, and the hand-off views
==============================================================

Runs: ``make eco-top eco-lane-views`` on the frozen routed databases of the
53% lane and the re-derived top (commit 6c3fb3a and later, whose layouts
are those of commit 792acef), ``signoff run --record`` on
``signoff/lfs_lane_eco.toml`` and ``signoff/lfs_top_eco.toml``, the ECO's own
checks with their negative targets, and ``make handoff``. Nothing was
synthesized or floorplanned again for the ECO.

The kit-update script patched copies of the layer RC table (6 capacitance
values), the extraction rules (1,240 table rows) and the technology LEF
(capacitance added on M2 to M5), and derived 96 SLVT and 80 AOI or OAI cells
from the installed Liberty files, as before.

Banned instances and timing
---------------------------

Neither level holds a banned instance, before or after. Synthesis and
repair were offered RVT and LVT cells only, never SLVT, and never the
fractional drive strengths (``*xp*``, which the platform bars too). Every
banned AOI or OAI cell is a fractional drive (xp33, xp5 or xp67), so none
could appear. So the ECO met every
target on the raised capacitance without a change, and its layouts are the
frozen ones.

The ECO's own timing, in its session on the patched extraction (``before``
is the frozen layout on the raised capacitance, ``after`` the ECO's
result), with the frozen design's sign-off on the installed kit beside it.
TNS is 0 in every row, because no path fails.

=====  ======  ===============  ===================  ==================  =======
level  corner  figure           frozen, sign-off     ECO before / after  banned
=====  ======  ===============  ===================  ==================  =======
lane   SS      setup WNS        +41.3 ps             +26.1 / +26.1 ps    0 / 0
lane   SS      hold             +28.8 ps             +29.3 / +29.3 ps
lane   FF      setup WNS        +186.1 ps            +166.6 / +166.6 ps
lane   FF      hold             +8.8 ps              +9.9 / +9.9 ps
top    SS      setup WNS        +20.9 ps             +13.9 / +13.9 ps    0 / 0
top    SS      hold             +20.4 ps             +25.7 / +25.7 ps
top    FF      setup WNS        +161.4 ps            +161.2 / +161.2 ps
top    FF      hold             +12.9 ps             +11.1 / +11.1 ps
=====  ======  ===============  ===================  ==================  =======

The ECO session's extraction reads less setup slack than sign-off's on the
same layout (the lane's ECO sign-off reads +35.6 ps where the session reads
+26.1 ps), so its repair margins of 8 ps and 10 ps of setup sit well inside
what sign-off sees. The lane's wire capacitance in sign-off rose from 46.98
to 50.79 pF, which shows that sign-off used the patched rules.

``signoff run signoff/lfs_lane_eco.toml --record`` (-j 4): **SIGNOFF PASS**,
29 checks with ``frozen`` among them; setup +35.6 ps at SS and hold +9.3 ps
at FF, the lane's wire capacitance 50.79 pF against 46.98 pF frozen.

The first ``signoff run signoff/lfs_top_eco.toml --record`` (-j 7) passed 29
checks, ``frozen``, ``slack``, ``drc``, ``mutants`` and ``levels`` among them,
with setup +18.3 ps at SS and hold +13.0 ps at FF, and failed the drop check
alone:

.. code-block:: text

   ERROR ir           0 of 2 items passed, 1376 s
           error drop/VDD: power.sources: ['M9', 29.7, 21.7] lies on no wire of VDD
           error drop/VSS: power.sources: ['M9', 32.4, 75.7] lies on no wire of VSS
   SIGNOFF FAIL lfs_top_eco (not signed off): 29 passed; failed: ir

The ECO configuration keeps its own copy of the bump sites, and it still
named the old die's. With the new die's sites (commit dc5fcfd) the run was
started again (``--record``, -j 6, 95 minutes): **SIGNOFF PASS**, 30
checks, with the same slack (+18.3 ps at SS, +13.0 ps hold at FF) and a
static drop of 1.57% on VDD and 1.62% on VSS.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 172 s
   PASS  slack        36 of 36 items passed, 893 s
   PASS  ir           2 of 2 items passed, 2142 s
   PASS  mutants      2 of 2 items passed, 3993 s
   PASS  drc          3 of 3 items passed, 5498 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS lfs_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Had a banned cell been there, the ECO would have split each banned AOI or
OAI cell into allowed AND or OR gates and a NOR or NAND (``eco/swap_test.tcl``
proves that split on one instance of each banned cell, and fails on an OR3
put in for a NOR3), swapped each banned SLVT cell for the next drive or the
LVT flavour, and then repaired timing and routed the changed nets again
incrementally. That repair path was exercised only on scratch copies of the
layouts of the 58.7% lane and the old top, with forced margins (938 hold
buffers in the lane and 37 cells at the top, both routed without a
violation; runs record 08). It was not run again on these layouts, because
the ECO needed no change.

Own checks
----------

``make eco-checks`` passed with each negative target failing as it must:

* kit update: the patched table (6 values), extraction rules (1,111 rows of
  M2 to M5) and LEF (4 layers) differ from the installed ones by exactly
  10% on M2 to M5 and nowhere else, and the banned list holds the 96 SLVT
  and 80 AOI and OAI cells of the specification. Each wrong copy (M3 raised
  11%, M6 raised, the clock wire left as it was, an M4 or M5 rule row wrong,
  a layer's LEF statement missing, a banned cell missing or added) failed on
  the item it breaks.
* banned instances: none of 397,567 lane instances and none of 504,592 top
  instances in the ECO layouts is of a banned cell. A copy of the lane's DEF
  with one gate turned into ``OAI331xp33_ASAP7_75t_R`` failed.
* split proof: 20 banned cells split into 60 allowed ones were proved equal
  to them (56 equivalence cells proven, none unproven); an OR3 put in for a
  NOR3 failed the proof with 2 unproven cells.

Hand-off views
--------------

``make handoff`` (new in ``mk/handoff.mk``, scripts in ``flow/handoff/``)
gathered 52 files in ``build/handoff/``, thirteen for each level and
variant: the routed database and DEF, GDS, LEF, Liberty at SS, TT and FF,
the netlist, SPEF at SS, TT and FF and the SDC of ``func`` and ``shift``, and
``manifest.csv`` with each file's view, corner or mode, the stage that wrote
it and its SHA-256. Every session that wrote a view ended with the router's
end checks passing. It was run on the layouts above after both levels had
been signed off. The integration notes' Hand-off views section lists the
views, their stages and how to rebuild them.

A file in a level folder that the manifest would not list fails the target,
and paths copied from the ECO's make include that drift from it fail
``handoff-eco-paths``; each was seen to fail once (a stray file, a wrong
``ECO_LANE_DEF``). The views were not read back by another tool, and the
top's Liberty was not compared with flat timing. The top's Liberty is
written in function mode with ``scan_en`` free, so it holds a setup from
``scan_en`` to ``clk`` longer than a core period, which only the shift clock
meets; the integration notes ask the core to hold ``scan_en`` at 0 when it
times the function mode.

Release
-------

``signoff run --release`` on the lane and on the lane's ECO (-j 3 each, on
the layouts above): **SIGNOFF PASS** for both, 29 and 30 checks, ``record``
among them.

.. code-block:: text

   SIGNOFF PASS lfs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lfs_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

A first ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
711b6cf, on an empty build folder, rebuilt synthesis, the lane's layout,
GDS and views and the lane's ECO in 6 minutes (12:47 to 12:53); the routed lane's DEF, its
GDS, its netlist and the ECO lane's DEF came out byte for byte equal to the
ones signed off above. Its two lane sign-off runs had started when the top's
frozen sign-off, running beside them and the top ECO's, was killed for want
of memory, and the clean-checkout run was stopped after 19 minutes to let
the top's run start again.

Not run: ``signoff run --release`` on the top and on its ECO, and one whole
``make signoff`` from a clean checkout. A top sign-off run took 115 minutes
here beside another one, so the two could not be fitted with the closure
runs. Release 1.0 is therefore not made.
