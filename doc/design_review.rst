Design review
=============

The plan was reviewed once before design work, by reviewers who had only the
requirements and the plan and who worked concrete cases through it. Each
finding below was shown with a failing case, and the plan was changed before
the RTL was written. The last column names the bench run (``+test=NAME``) or
the flow run that covers the finding. R10 is covered by the kit-update ECO.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The next superblock's header arrives during a vertical pass and
       overwrites the current deltas, border flags and valid counts, because
       there was one header register set. With mode info late, a pass could
       read a buffer still holding older records.
     - high
     - Header registers for each mode-info buffer, swapped with it. A full
       flag per buffer, set by its last record and cleared at the end of its
       horizontal pass. The vertical pass waits for the flag, and the lanes
       hold their levels from that start.
     - bench ``mi_order`` (mode info a whole superblock early, then late)
   * - R2
     - ``rst_n`` asserted mid-superblock with the senders not reset. After the
       release the beat counters restart at 0, so every later superblock is
       shifted and wrong, with nothing flagged.
     - high
     - First-beat flags on every stream. After a reset a receiver drops beats
       to the next first beat. A first beat out of place sets a sticky flag
       and restarts the count.
     - bench ``core_reset`` and ``first_errors``
   * - R3
     - A candidate's luma vertical level is 0 while the left superblock's is
       8. AV1 filters x = 0 at 8, the plan left it unfiltered. The frame rules
       for chroma base level 0 and for both luma base levels 0 were missing.
     - medium
     - The header carries the neighbours' final levels, which a lane uses on
       the superblock edge where its own level is 0. The frame rules hold in
       every lane.
     - bench ``levels`` (each of the four levels at 0 with a non-zero
       neighbour, Cb base 0, Cr base 0, both luma bases 0)
   * - R4
     - The superblock above has a vertical edge at x = 4 in its last rows. AV1
       filters it before this superblock's top edge, but the above margin was
       raw reconstruction.
     - medium
     - The above margins carry the row above after its own deblocking. The
       left margins stay reconstruction, which is exact for the samples that
       the left edge reads.
     - specification and model; bench ``blocks`` (an all-4x4 superblock)
   * - R5
     - Software writes a base level while a superblock is in its vertical
       pass, so rows before and after the crossing use different levels.
     - medium
     - Base levels and sharpness travel in the mode-info header. No level
       comes from the APB domain.
     - bench ``apb`` (every register accessed during a pass); the crossings
       check of the top's sign-off (passed, runs record 06)
   * - R6
     - ``rst_n`` falls just before an edge with a beat pending. Handshake
       outputs reset synchronously still read 1, so a beat is taken and lost.
       An APB access in the first cycle after ``apb_presetn`` rises completes
       while the registers are still in reset.
     - medium
     - ``rs_ready``, ``mi_ready``, ``res_valid`` and ``apb_pready`` are 0
       while their own domain's synchronized reset is asserted. The first fix
       asserted that reset without a clock, which R17 replaced: a beat taken
       before the reset takes effect is now lost with its superblock, as
       every superblock in flight is.
     - bench ``core_reset``, ``apb_reset`` and ``reset_edges``
   * - R7
     - A clock gate's enable flop is unknown at power-up and clears at the
       first reset edge, so the gate stays closed and the flops behind it
       never see the reset.
     - medium
     - The clock-gate wrapper opens the gate while its domain is in reset.
     - four-state reset simulation ``make reset-x`` (passed, runs record 06)
   * - R8
     - Budgets taken from the clock pin leave ``rs_ready`` 65 to 250 ps short,
       and a clock pin in a channel gives a long, unbalanced trunk.
     - medium
     - ``clk`` enters at the spine's west end. Port registers are balanced
       with the top's other registers, and the top's tree takes the lanes'
       insertion delay from their timing views.
     - sign-off port skew and port budgets (18.2 ps at the top); ``make
       flat-timing`` at SS and FF (passed, runs record 06)
   * - R9
     - With eight lanes a 4 x 2 array of near-square lanes makes the top 2:1,
       with 66 macros and 224,000 cells.
     - medium
     - Eight lanes only if the first synthesis gives under about 22,300 cells
       a lane, with the floorplan reviewed again.
     - cell count of the first synthesis (29,388 a lane), recorded with the
       choice of six lanes in the specification (runs record 01)
   * - R10
     - The installed technology LEF states no capacitance, so raising it
       alone changes nothing that placement, the tree or repair read.
     - medium
     - The kit-update script raises M2 to M5 in the platform's layer RC table
       as well as in the extraction rules and the LEF copy.
     - the kit-update ECO's sign-off on the raised extraction, and the own
       check that the patched table and rules differ from the installed ones
       by exactly 10% on M2 to M5 and nowhere else (runs record 08)
   * - R11
     - Stream stalls add to the lane's time. The quoted stall room of 1,770
       cycles holds only against the 4,080-cycle slot. Against the lane's
       3,000 it is 690.
     - low
     - Both margins are stated. The lane's figure is measured with the stream
       at full rate.
     - bench ``workload`` (FIGURE lines) and ``stalls``
   * - R12
     - The SRAMs' views are typical-only with a flat 50 ps hold, so every macro
       input misses hold at FF by 16 to 25 ps, about 1,000 buffers a lane.
     - low
     - The SRAM clock pins are tapped about 50 ps early, or the hold buffers
       are counted in the lane's estimate. Figures resting on these views are
       marked as estimates.
     - hold at FF in sign-off: in runs record 04 the lane's worst hold was
       +8.3 ps with no delay cell on an SRAM pin, and the SRAM clocks landed
       38 to 69 ps early; the README's section Targets gives the released
       lane's hold

Second review
-------------

A second review worked cases through the plan and the requirements after the
first layouts, again without running anything. Each case below held for the
plan as it was written. The bench runs named in the last column were written
from the specification and run on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - Superblock n is filtered and the mode info of n + 1 is already held.
       A core reset clears both buffers, and each receiver waits for its own
       next first beat: n + 1 on the reconstruction stream, n + 2 on the
       mode-info stream. Every later superblock is then filtered with the
       next one's records and levels and returned under its tag, with no
       flag. A misplaced ``rs_first`` shifts the streams the same way.
     - high
     - ``rs_tag`` beside ``rs_first``. Before the vertical pass the load's
       tag is compared with the header's, and the older side is dropped,
       with the sticky flag TAG.
     - bench ``tag_pairing`` (reset with the next mode info held, misplaced
       first beat)
   * - R14
     - The top's limits give power only for the 128x64 macros, so the top's
       drop check would see 4 of the lanes' 136 mW of SRAM power, and the
       lane's check starts at its M6 pins. Both levels could pass with the
       M7 to M9 mesh never loaded with the lanes' current.
     - high
     - Sign-off takes each lane's power from the lane's own sign-off report
       (its logic, clock and SRAMs, 53 mW a lane), so the top's check carries
       all six lanes. With that load the first mesh missed (4.45%), and the
       M8 and M9 mesh was made five times denser.
     - top sign-off, ir (runs record 07)
   * - R15
     - The header of n + 1 must carry the left superblock's final levels,
       which are known only from n's result. An encoder that prefetches has
       to guess, and a wrong guess filters the left edge at the wrong level
       and can pick the wrong winner.
     - medium
     - Header bit 38: the left superblock is the last one whose result the
       unit produced, and its levels come from that result's winners. The
       next load waits for the result, which costs about 20 cycles a
       superblock.
     - bench ``left_previous`` (generated case with wrong beat-1 levels)
   * - R16
     - The end of the horizontal pass tests the result FIFO for room before
       n's result is in it, so with ``res_ready`` low a later result can be
       lost, and it releases n's header, whose tag the next header can then
       overwrite before n's result leaves.
     - medium
     - Already handled in the RTL: a result's FIFO place is held from its
       load's start until it is sent, and the sequencer keeps its own copy of
       the tag and levels. The next load now also waits until the result is
       in the FIFO (R15).
     - bench ``result_stall`` with its no-loss assertion
   * - R17
     - The core reset asserted asynchronously and gated ``rs_ready``,
       ``mi_ready`` and ``res_valid`` without a clock, so they could fall
       inside the encoder's setup and hold window while it keeps running,
       which no timing check sees.
     - medium
     - Both resets are synchronized in both directions, by three flops. The
       handshake registers take the reset a cycle ahead from the second flop
       and drive their pins straight from flops, so the pins change only on
       clock edges.
     - bench ``reset_edges``; the top's sign-off port timing and crossings
   * - R18
     - In test mode the reset synchronizers are bypassed, and the lanes
       register their reset once, so they enter reset a cycle after the top.
       A core reset held for one rising edge at the end of a superblock's
       horizontal pass leaves the lanes' sums to leave in the cycle after the
       top's reset, and winner selection, already out of reset, takes them:
       the killed superblock's result appears.
     - medium
     - Winner selection stays in reset until the lanes are, by a flop that
       delays the top's reset the way the lanes' input register does.
     - bench ``core_reset``, last phase: 24 one-edge resets in test mode on
       the edges before the result, failing on the RTL before the fix


Review of the eight-lane derivative
-----------------------------------

The findings below come from the review of the plan for the eight-lane
derivative ``lfs_top8`` against the requirements and the six-lane build. Each
case held for the plan as it was written, and the fix is the change to the
plan. The last column names the
check or run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - The first plan took a 2:1 outline (682.9 x 340.2 um) with a die-area
       limit of its own, 250,000 um2. The requirements' top is a 3:2
       rectangle, and the targets script, which hard-coded six lanes in three
       columns, would fail the aspect, the channels and the planned size on
       it.
     - high
     - The derivative keeps every target of the six-lane top: a 3:2 outline
       of about 682.9 x 455.2 um with a spine of about 155 um, a die area of
       at most 315,000 um2 in the locked limits, and a planned size of about
       252,000 cells and 66 macros. The targets script takes the lane count,
       columns, aspect and planned size from the configuration it checks.
     - ``make targets-top8`` and ``targets-top8-negative`` (a 2:1 outline, a
       13 um channel); the sign-off goal on ``die_area_um2``
   * - R20
     - The plan built "the same RTL with ``NUM_LANES`` = 8" under the name
       ``lfs_top``. The bench fixed six lanes, 14 chains and the ID
       0x4C465306 and rejected winners 6 and 7, so gate simulation and
       equivalence would fail on the eight-lane netlist. Two hard blocks
       named ``lfs_top`` with different sizes and 14 or 18 chains would
       collide in LEF, Liberty and netlist, and ``make handoff`` would write
       both to one folder. The APB chain moves from ``scan_in[13]`` to
       ``scan_in[17]``, so the six-lane port budgets would give lane 6's
       chain the APB budget.
     - high
     - Module ``lfs_top8`` in its own file, holding ``lfs_top`` with
       ``NUM_LANES`` = 8, with its own design file. A bench configuration
       takes the lane count from the design, with cases in which candidates
       6 and 7 win each plane. Hand-off views under its own name, and port
       budgets for 18 chains (16 the core chain, 17 the APB chain). The
       interface document and the integration notes state the chains and the
       ID. The RTL of ``lfs_top`` and the six-lane build are left as they
       are.
     - every bench run on the ``lfs_top8`` RTL and netlists; equivalence;
       the constraint checks; the comparison of the six-lane routed DEFs
       with those of release 1.0
   * - R21
     - Running the derivative's sign-off beside the two six-lane top
       sign-offs needs about 32 + 19 = 51 GB of the machine's 47 GB. Two at a
       time, with the lane runs first, ends near 5 h 12 min, so the plan's
       4.5 h and 42 GB could not both hold.
     - medium
     - ``make`` never runs more than two top-level sign-offs at once and
       splits the cores between them. The derivative's sign-off is measured
       alone first, and the release run's length is set from the
       measurements, to end within about five hours.
     - the runs record of the derivative's first sign-off (time per check,
       peak memory) and the release run's record. Release 1.1's run (runs
       record 13) signs the derivative off alone, since beside a six-lane
       sign-off the pair could fill the machine; it took 3 h 21 min with
       35.3 GB at most, and its first attempt, at a slower pace of the
       machine, was on course for about 5.8 h.
