First placement of both levels
==============================

Runs: ``make lane-place`` on the lane RTL of 23:38 and ``make top-place`` on
the top netlist of 23:26, with the lanes as macros timed by the placed lane's
slow view. Timing is at SS with 5% on-chip variation, 30 ps of setup
uncertainty and ideal clocks, so it leaves out clock skew and wire delay of
the tree. Scan flops are swapped and the chains stitched before these figures.

===============================  ==============  ==============
figure                           lane            top
===============================  ==============  ==============
outline                          150.0 x 142.6   494.1 x 329.4
utilization (macros counted)     58%             82% of the die
cells after repair               31,765          about 18,900
worst setup slack                +28.6 ps        +143.8 ps
total negative slack             0               0
worst hold slack (ideal clocks)  +10.3 ps        not reported
scan chains                      4 of 1,725      2 (6,040 and 107 flops)
===============================  ==============  ==============

The lane's worst paths are all in the error unit, from the squared-difference
stage ``quarter`` to the plane addends (+28.6 to +37.9 ps), then the Cr
accumulator (+39.4 ps). Both levels are inside the 50 ps that the first
placement had to reach, so no RTL change followed.

The lane outline is 5.6 um taller than the plan's 137 um, to hold 53%
utilization on the first synthesized area, and the top grew to 494 x 329 um
to keep its 3:2 shape around it. Repeated top runs with the same inputs gave
worst slacks that differ by a few ps, because the repair step is not exactly
repeatable.

Not yet run: clock tree, routing, parasitics and hold at FF.
