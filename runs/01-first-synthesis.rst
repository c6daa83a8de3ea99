First synthesis and the lane count
==================================

Run: ``make synth-lane synth-top`` on the first complete RTL, at 1.0 ns, SS
corner, with every register kept for scan and for the netlist check against
the RTL. The lane's first figures come from the RTL of 22:51, the top's from
that of 23:05. The same targets were repeated on the RTL of 23:38.

==============================  ==========  ==========  ==========  ==========
figure                          lane first  lane final  top first   top final
==============================  ==========  ==========  ==========  ==========
cells                           29,388      29,168      15,135      16,402
flip-flops                      6,822       6,900       5,712       6,152
clock gates                     10          10          8           9
SLVT share                      0%          0%          0%          0%
slack by the layout estimate    -11 ps      -8 ps       -42 ps      -10 ps
==============================  ==========  ==========  ==========  ==========

Eight lanes would bring the design nearer its planned 172,000 cells only if a
lane synthesized under about 22,300 cells. At 29,000 cells a lane we keep six:
about 191,000 cells in all before layout, 12% over the plan. The lane is over
its 26,000-cell estimate mainly because every register is kept (the RTL's own
trial synthesis, which let the tool merge equal registers, gave 25,924) and
because the two eight-block windows hold 2,560 flip-flops.

The top's worst estimated path in the first run was the ``rs_ready`` output
(-42 ps). The reset gating of the handshake outputs was moved from the
synchronized reset to the ``rst_n`` pin, which removed the synchronizer's
flop from that path, and the final run's worst estimate is -10 ps on the same
port, which placement then met (see the placement record).
