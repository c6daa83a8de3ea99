Second review, top mesh and sign-off of both levels
===================================================

Five cases from a second review of the plan (design review R13 to R17) were
each given a directed bench run, written from the specification, and run on
the design. Three needed RTL changes in the top (commit 5b9a90f): the streams
are now paired by ``rs_tag``, header bit 38 takes the left levels from the
last result, and both resets are synchronized in both directions. The case of
the result FIFO was already handled, and the case of the lanes' power was
already handled by sign-off, which takes each lane's power from the lane's
own report. That load is what kept the top's IR drop open, and the top's
M8 and M9 mesh was redesigned for it (commit 0c25f2a).

Bench
-----

All twelve runs pass on the RTL of commit 5b9a90f (``signoff run --only
lock,design,bench``, then with coverage and mutants). The four new runs are
``tag_pairing``, ``left_previous``, ``result_stall`` and ``reset_edges``; the
five case runs share one entry, ``+test=cases``, because the command takes
twelve runs at most. Each new check was seen to fail on a broken copy of the
RTL or the bench, for example:

* ``rs_ready`` gated by the reset pin, as in the design before the change:
  ``core_reset`` at 4910.8 ns, "changed at 4910800, off a rising edge of
  clk", and ``reset_edges`` at 2380.75 ns, "went from 111 to 011 with the
  pin".
* the left levels not taken from the last result: ``left_previous`` at
  6936 ns, superblock 2's luma sum 40436 where 39281 was expected.
* TAG never set: ``tag_pairing`` at 13448 ns, ERRORS read 0 where 4 was
  expected.
* a full FIFO that drops a push, with the room check removed:
  ``result_stall`` at 14190 ns.

A few checks fire only behind another one on the same inputs and were not
seen to fail alone: the list of resumed superblocks in ``tag_pairing`` (a),
its ERRORS read of 5 in (b), and in ``reset_edges`` the APB ready at the
pin's fall and the window in which the first beats after the release are
taken.

The workload run gives 2,281 cycles a superblock and the same interval, 17
more than before, because a load now waits until the previous result is in
the FIFO. The top's mutants leave the same three survivors as before
(listed in the README).

Crossings and the reset
-----------------------

The first layout with the new reset failed the crossings check twice:

.. code-block:: text

   fail unlisted/func: 347 crossings with no [[crossing]] entry: rst_n
     (asynchronous) to u_seq.warmup[3] (clk)
   fail reset/rst_n: rst_n to u_core_reset.stage1: stage 1 of 2
     (u_core_reset.stage1) must feed one flip-flop of its own clock and
     nothing else, and feeds u_core_reset.stage2, u_mi.u_skid.ready_q,
     u_rx.u_skid.ready_q and 1 more

Synthesis had mapped the test-mode bypass of the core reset as one OA222
with a consensus term, through which a structural search sees the pin reach
every reset of the domain although ``test_mode`` = 0 blocks it. The bypass
is now built from kept AND terms. The handshake registers took the reset a
cycle ahead from the first synchronizer stage, which may still be settling,
so the synchronizer has three flops now, and the handshake registers take
the second. Both checks then passed.

The same layout failed ``electrical`` on 79 scan-enable pins at 352 ps of
slew against 320. Slew is now repaired at global route with a 15% margin.

IR drop
-------

With each lane's 53 mW on the mesh, the first top had 4.24% (VDD) and 4.45%
(VSS) against 2%, most of it spread over the whole spine: its M8 and M9
straps were one 1.6 um pair for each 54 um bump pitch, a sheet of about 13
ohms a square for each rail. Two layouts of the old netlist with denser
meshes were routed and given ``signoff run --only ir``:

==========================  ===========  ===========
M8 and M9 pairs             VDD          VSS
==========================  ===========  ===========
one a bump pitch (54 um)    4.24%        4.45%
five (10.8 um)              2.17%        2.26%
ten (5.4 um)                1.56%        1.65%
==========================  ===========  ===========

Ten pairs went in. The worst point stays at the mode-info macros, 0.8 points
above the rest of the spine, which reads about 0.7%. The V8 arrays are held
to 6 x 6 cuts a crossing, and the denser straps passed DRC.

Sign-off
--------

``signoff run signoff/lfs_lane.toml --record``: **SIGNOFF PASS**, 28 checks,
on the unchanged lane (its synthesis was rerun from the files it uses and
came out byte for byte the same, as did its layout).

The first full run of the top (``--record -j 8``) passed 27 checks. It
failed on the pending row for its IR drop, which no longer failed (1.56%
VDD, 1.64% VSS), and on ``levels``, because it read the lane's report of
the run before the bench changed. Both were put right, and the second full
run (``--record -j 10``, 59 minutes) gave **SIGNOFF PASS**, 29 checks,
DRC and mutants included:

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 112 s
   PASS  slack        36 of 36 items passed, 221 s
   PASS  clocks       16 of 16 items passed, 680 s
   PASS  ir           2 of 2 items passed, 1096 s
   PASS  mutants      2 of 2 items passed, 1254 s
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS lfs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks then passed, each with its negative target: the
four-state reset simulation, the scan shift through every chain of the
routed netlists, flat timing across both levels (setup +105.2 ps at SS,
hold +48.1 ps at FF) and the targets, whose summed drop is 1.95% on VDD and
2.20% on VSS against 3%. The rows for the top's drop and the summed drop
left ``signoff/pending``.

Routing the top again after its repair step moved into a hook of the team
tools gave the same DEF and database byte for byte, and a GDS that differs
only in its time stamps.

============================  ===============  ===============
figure                        lane             top
============================  ===============  ===============
setup slack, SS               +40.1 ps         +11.3 ps
hold slack, worst corner      +8.3 ps (FF)     +13.1 ps (FF)
static IR drop                0.56%            1.56% VDD, 1.64% VSS
power, workload at TT         53.4 mW          339.6 mW (with the lanes)
router violations             0                0
============================  ===============  ===============

The kit-update ECO and its sign-off are in record 08.
