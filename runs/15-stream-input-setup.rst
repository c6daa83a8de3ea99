Release 1.3: setup on the stream inputs of the six-lane top
============================================================

Runs: the six-lane top's layout after release 1.2 lost 2.2 ps of the setup
slack at SS that release 1.1 had (+18.7 against +20.9 ps), and its
kit-update ECO 1.0 ps (+17.3 against +18.3 ps). This record gives the cause,
the change to the top's hold repair (commit 1f78e13), the trials on the way
and the sign-off of the new layout. The RTL, the constraints, the lane and
the derivative's layout did not change.

The failing paths
-----------------

Release 1.2's worst setup paths at SS are the stream inputs, ``rs_data`` into
the receiver's capture register ``u_rx.u_skid.captured``. Both of their
budgets count from the clock arrival of the register nearest the registers'
mean, the maximum (650 ps) and the minimum (0 ps), so every capture register
needs hold buffers between its port buffer and its D pin. A single-corner
session on release 1.2's routed database (SS views, the top's extraction
rules, the functional mode) showed the path:

.. code-block:: text

   Startpoint: rs_data[225] (input port clocked by clk)
   Endpoint: u_rx.u_skid.captured[225]$_DFF_P_
     565.79  u_rx.u_skid.g_entry[1].stored[252]$_DFF_P_/CLK   reference, late
     650.00 1215.79 v input external delay
      49.32 1271.83 v port_buffer326/Y (BUFx2_ASAP7_75t_R)
      40.40 1315.65 v hold5621/Y (BUFx2_ASAP7_75t_R)
      28.73 1344.42 v hold5622/Y (BUFx2_ASAP7_75t_R)
      39.74 1384.22 v hold5623/Y (BUFx4_ASAP7_75t_R)
      41.68 1426.01 v hold5624/Y (BUFx4_ASAP7_75t_R)
            1481.67 ^ u_rx.u_skid.captured[225]$_DFF_P_/CLK   capture, early
             -30.00   clock uncertainty
             -11.04   library setup time
              14.49   slack (MET)

The same endpoint kept 42.7 ps of hold at FF and 99.7 ps at SS, where the
flow's hold margin is 5 ps. The four hold buffers were all put in by the
hold repair after the clock tree. Run again on a copy of the tree stage with
reports around that repair, it showed the endpoint at -49.9 ps of hold at SS
and -29.9 ps at FF before the repair, and +77.4 and +25.8 ps after it, with
+28.1 ps of setup left on the placement's estimates: two or three buffers
would have met the margin at both corners. The release 1.1 layout's worst
endpoint was padded the same way (seven buffers, +18.7 ps in the same
session, +20.9 ps at sign-off). The capture registers are where they were
meant to be, in the 12 um band behind the stream pins, and no change to the
APB block touches these paths.

The change
----------

Commit 1f78e13 gives the tree stage's hold repair two settings of the
six-lane top (``flow/top/settings.tcl``): it pads only the ends that miss
the hold margin, and it takes no end's setup slack below 40 ps. The hold
margin (5 ps) and the later hold repairs on the global and the detailed
routes are unchanged. Same session on the new routed database: the worst
setup at SS is +34.4 ps (``captured[151]``), hold +40.4 ps at SS and
+12.8 ps at FF, the top has 29,385 placed logic cells against 29,533 by
this session's count, and 7,090 hold buffers against 7,211.

Tried on the way, each a full layout of the top (50 s to 2 min at 8
threads), measured by the same session:

==========================================  =========  =======  ==========  ===========
hold repair after the tree                  setup SS   hold FF  top cells   hold buffers
==========================================  =========  =======  ==========  ===========
release 1.2                                 +14.5      +14.0    29,533      7,211
40 ps guard at all three hold repairs       +34.7      +13.0    29,581      7,301
guard at the tree stage, 30 ps              +25.1      +12.8    30,105      7,796
guard at the tree stage, 40 ps              +31.5      +13.7    29,571      7,290
guard at the tree stage, 45 ps              +41.6      +13.2    29,552      7,191
guard at the tree stage, 50 ps              +40.5      +12.2    29,410      7,118
50 ps, and 14 ps hold margin after routing  +40.4      +14.2    30,743      8,451
40 ps, hold margin 6 at the tree stage      +29.4      +11.8    29,680      7,382
**40 ps, missed ends only (taken)**         **+34.4**  +12.8    **29,385**  **7,090**
==========================================  =========  =======  ==========  ===========

The derivative was laid out with the same settings: its stream inputs
gained 2.2 ps of setup at SS (+10.3 against +8.1 ps in the same session) and
lost 0.9 ps of hold at FF (+8.1 against +8.9 ps), where release 1.2's
sign-off already read its thinnest margin (+3.1 ps). ``lfs_top8`` therefore
keeps the old repair (``flow/top/settings_lfs_top8.tcl``), and its routed
DEF is byte for byte release 1.2's (SHA-256 ca3179c34fc1bb20, as in runs
record 14), so its sign-off of record 14 stands and it was not run again.

Layouts
-------

.. code-block:: text

   88b1fda1d539f9c8  synth/lfs_top/lfs_top.v        (as in release 1.2)
   fa00c947057bfa0e  top/route.def and eco/top/lfs_top.def
   ca3179c34fc1bb20  top8/route.def                 (as in release 1.2)

The lane's files are release 1.1's, as in record 14. The kit-update ECO of
the new top changed nothing again (0 cells added, resized or removed, 0
banned instances before and after); its session read +31.9 ps of setup at
SS on the raised capacitance (release 1.2: +10.5 ps) and +12.8 ps of hold
at FF.

Sign-off
--------

The lane pair was signed off with ``--release`` first, since the tops read
its reports (14:42:48 to 14:57:46, 7 cores each): **SIGNOFF PASS**, 29 and
30 checks, with release 1.2's figures. The six-lane pair, ``--release``, 7
cores each, on commit 1f78e13 (15:01:43 to 15:40:46):

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail wire_length_um: 4.6884e+05, recorded as 4.7899e+05 (within 9.58e+03)
   SIGNOFF FAIL lfs_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL lfs_top_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Every other check passed, DRC, LVS and the mutants included (29 of 30, 18
of 20 in control logic, the three survivors of release 1.1; 99.74% of lines
and 99.76% of branches). The recorded wire length was still release 1.1's
478,991 um; release 1.2's 469,458 um had passed by 47 um.
``signoff run --only placement,routing,power,slack --record`` on both tops
(16:03:31 to 16:17:21, 7 cores each) wrote their cell area, wire length,
power and slacks into ``runs/signoff.csv`` (commit 81674a6), and the pair
was signed off again with ``--release`` on that commit (16:17:52 to
17:02:27, 7 cores each):

.. code-block:: text

   SIGNOFF PASS lfs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lfs_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The second ``lfs_top`` run's slack items in the functional mode (excerpt of
its report):

.. code-block:: text

   setup/func/SS   0.0375 ns (at least 0), rs_data[151] to u_rx.u_skid.captured[151]$_DFF_P_/D
   hold/func/SS    0.040661 ns (at least 0), u_mi.delta_header[0][64]$_DFFE_PP_/QN to u_seq.frame_delta[67]$_DFFE_PP_/SI
   setup/func/FF   0.17828 ns (at least 0), rs_data[225] to u_rx.u_skid.captured[225]$_DFF_P_/D
   hold/func/FF    0.01167 ns (at least 0), rs_data[86] to u_rx.u_skid.captured[86]$_DFF_P_/D
   min_period/func/SS  0.030752 ns (at least 0), u_lane0/clk

The next setup endpoints at SS are ``rs_data[184]``, ``[297]`` and ``[69]``
at +39.6 ps, the next hold endpoints at FF ``rs_data[234]`` and ``[213]``
at +11.8 and +12.1 ps. Every figure of the second runs equals the first's. Release 1.3 is commit
81674a6: its flow is that of commit 1f78e13, and the later commit holds
only the renewed figures.

Figures before (release 1.2, runs record 14) and after (the run above):

======================  ==========================  ===========================================
figure                  release 1.2                 release 1.3
======================  ==========================  ===========================================
top setup, SS           +18.7 ps (stream capture)   +37.5 ps (``rs_data[151]`` to its capture)
top hold, FF            +13.8 ps                    +11.7 ps (``rs_data[86]`` to its capture)
top ECO setup / hold    +17.3 / +13.9 ps            +36.3 / +10.9 ps
top cell area           4,319.0 um2                 4,305.3 um2
top wire length         469,458 um                  468,845 um
top power               338.7 mW                    338.7 mW
top IR drop             1.57% VDD, 1.61% VSS        1.57% VDD, 1.61% VSS
top placed logic cells  29,525                      29,377 (targets script)
flat timing, SS setup   +139.4 ps                   +163.4 ps
flat timing, FF hold    +55.5 ps                    +47.1 ps (lane to ``u_sel.luma_sum[125]``)
======================  ==========================  ===========================================

Hold
----

The change pads hold less, and the top's worst hold at FF fell by 2.1 ps, to
+11.7 ps on a stream input, where the same single-corner session read the
stream inputs' D pins at +14.7 ps or more. The difference is the reference
register of the port budgets, which each chooses as the register nearest
the mean clock arrival by its own reading of the tree: on this layout
sign-off's FF report counts the stream inputs from
``u_mi.neighbour_header[1][23]``, and the layout's session at FF from
``u_seq.stage_command[0][19]``. Four attempts to keep the figure at
or above +13.8 ps, each a new layout read by ``signoff run --only slack``
(85 s, 14 cores):

==============================================  =========  =======  ==========
layout                                          setup SS   hold FF  top cells
==============================================  =========  =======  ==========
taken (commit 1f78e13)                          +37.5      +11.7    29,385
hold margin 8 ps at the tree stage              +36.1      +9.5     29,684
without the missed-ends-only setting            +35.2      +9.4     29,571
stream inputs' minimum delay 4 ps earlier       +38.8      +8.8     29,573
  in every hold repair
the same, 14 ps earlier                         +21.9      +12.9    29,769
==============================================  =========  =======  ==========

The cell counts here and in the table of trials above are the routed DEF's
logic cells, taps, fill, decaps and ties left out, which on these layouts
come out 8 above the targets script's count. None kept the figure: each
came out lower than the layout taken, or paid for it in setup and cells,
so the layout of commit 1f78e13
stands and the fall of the hold figure is listed as open in the README.
Hold slack stays positive at every corner in both modes, which is the
target. The flat timing's FF hold fell by 8.4 ps, on a path from a lane
into winner selection, and stays positive; that path was not traced, so
its cause is not established here.

Own checks
----------

``make -k own-checks eco-checks``, on the first runs' outputs (16:04:05 to
16:06:43) and again on the ``--release`` runs' (17:05:52 to 17:06:35, the
same figures): four-state reset, scan shift through every chain, flat timing,
the kit-update, banned-instance and split checks pass, each negative target
fails as it must; the targets check fails on the planned size alone, which
is now 231,781 (6 x 33,734 + 29,377), still +34.8% on the planned 172,000.

``make handoff`` in the same checkout (17:06:35 to 17:09:56) wrote 80
files and ``manifest.csv``; none of its 30 Liberty views has an arc related
to ``scan_en`` or ``test_mode``. CI (``.ci/run`` on a clean clone of commit
81674a6, with an empty home folder, niced beside the second ``--release``
runs) passed in 14 min 28 s.

Not run
-------

* The derivative's sign-off: its layout is release 1.2's byte for byte.
* One ``make signoff`` from a fresh clone; the runs above are its steps.
