Release 1.3's figures in the documents
======================================

Runs: the documents were read for figures that an earlier release had left
behind, and the two kinds of figure that no record of release 1.2 or 1.3
gave were read again. Nothing was laid out, signed off or simulated, and no
RTL, constraint or layout script changed.

Synthesis counts
----------------

``make synth-lane synth-top synth-top8`` on commit 934ad9d (8 threads,
17 s for the first two), on an empty build folder. The RTL is that of the
freeze, so these are the counts of release 1.3, which the targets script's
``lane_count`` item read in runs record 14.

==========  ===========  ==========  =====================================
level       logic cells  flip-flops  macros and black boxes
==========  ===========  ==========  =====================================
lane        29,168       6,900       8 SRAM macros
top         16,747       6,285       2 SRAM macros, 6 lanes
derivative  18,936       7,023       2 SRAM macros, 8 lanes
==========  ===========  ==========  =====================================

The synthesis tool's own summary counts the macros and the lanes' black
boxes as cells as well (29,176, 16,755 and 18,946). The specification's
section "Size and lane count" and its derivative's size, and the pending
text of the planned size, had given those totals, and the specification
still gave the first synthesis of the trial RTL (29,245 and 16,345 cells)
as if current. They now give the logic cells, as the targets script counts
them: six lanes and the top 191,755 (11.5% over the planned 172,000), eight
lanes 250,091, and a placed lane 4,566 cells above its synthesis (33,734
placed, runs record 15). With a top of 16,747 cells, eight lanes would come
nearer 172,000 than six only below about 22,200 cells a lane.

The derivative's unit places
----------------------------

``scripts/unit_places.py`` read the derivative's routed DEF, which is
release 1.2's layout and unchanged in release 1.3 (SHA-256 beginning
ca3179c34fc1bb20, from an earlier build folder of release 1.3), with the
prefix ``u_top.``:

.. code-block:: text

   stream capture register         337 flops  mean     9.3  90% from     6.6 to    11.7
   broadcast register              320 flops  mean   109.3  90% from    92.4 to   128.4
   sequencer                      1029 flops  mean   334.1  90% from   317.6 to   363.2
   mode-info receiver             1049 flops  mean   339.0  90% from   322.1 to   359.7
   winner selection               1343 flops  mean   390.5  90% from   350.4 to   466.5
   APB registers                   222 flops  mean   338.8  90% from   332.2 to   345.7
   column register 0               320 flops  mean   110.0  90% from    93.6 to   128.9
   column register 1               320 flops  mean   222.9  90% from   205.4 to   239.1
   column register 2               320 flops  mean   395.5  90% from   378.3 to   411.7
   column register 3               320 flops  mean   457.2  90% from   432.2 to   480.3

The specification's spine table had the places of the first layout (runs
record 12): the sequencer at 305 to 345 um, winner selection at 360 to 465
um, the fourth column's register at 455 um. It and the README now give
these. The fourth column's register still stands about 350 um east of the
broadcast register. The script stops with an error on a file that is not a
DEF and on a prefix under which a unit has no flop (both were tried: the
derivative's DEF without the prefix, and the README).

The derivative's pins were read from the same DEF and stand where the
integration notes place them, so those notes now say "the derivative's
layout" instead of its first layout.

Other figures
-------------

* The specification's section "Kit update" gave release 1.1's slack of the
  six-lane top after the ECO. It now points to the README's kit-update
  table, which gives release 1.3's figures, and says that neither level
  keeps the plan's 50 ps.
* The README's status, its introduction, the derivative's paragraph and
  the items under What is open repeated the targets tables' figures, some
  beside release 1.1's and 1.2's. They now point to the tables, and the
  open items give the two falls of hold slack by their size.
* The README's item on the derivative's input margins gave clock insertions
  (602 and 535 ps) and a trial of a stronger trunk that no runs record
  holds. Both were taken out; runs record 12 gives the insertions measured.
* The specification's power grid paragraph gave runs record 07's drop of
  the ten-pair mesh (1.6% and 1.7%) as if it were the released figure. It
  now says that mesh brought the drop under 2% and points to the targets
  table. The design review's case R12 now gives runs record 04's lane hold
  in the past tense.
