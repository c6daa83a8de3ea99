Design review
=============

The plan was reviewed once before design work, by reviewers who had only the
requirements and the plan and who worked concrete cases through it. Each
finding below was shown with a failing case, and the plan was changed before
the RTL was written. The last column names the bench run (``+test=NAME``) or
the flow run that covers the finding. R10 is covered by the kit-update ECO,
which has not been made yet.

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
     - ``rs_ready``, ``mi_ready``, ``res_valid`` and ``apb_pready`` are gated
       by their own domain's synchronized reset, which asserts asynchronously.
     - bench ``core_reset`` and ``apb_reset``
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
     - the kit-update ECO (open)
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
     - hold at FF in sign-off: the lane's worst hold is +8.3 ps with no
       delay cell on an SRAM pin, and the SRAM clocks land 38 to 69 ps early
       (runs record 04)
