Design review
=============

The architecture was reviewed before design work by reviewers who had only the requirements and the plan, and who
reported faults they could show with a failing case. A second round of cases came later from a reading of the plan
and the requirements. Each finding below is fixed in the specification unless the row says otherwise, and each names
the test or run that covers it. The identifiers are used by the testbench runs and scripts.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-01
     - high
     - The last tap of lanes 0 to 2 (EC taps 7, 31 and 55) had no correct old operand for LMS, because the line goes on
       in the next column; those coefficients would random-walk.
     - Lane ``L`` latches column ``L + 1`` of the pass's first history word in cycle 0 and uses it in cycle 23.
     - Unit bench of the filter engine: random independent data on four pairs, adaptation on, every coefficient word
       compared with the model after every pass.
   * - DR-02
     - high
     - The erasure and survivor memories are never cleared, so after power-up or a soft reset the window sum carries
       a random offset and traceback releases stale symbols.
     - Fill count per pair, subtract only after 64 entries; no release before 64 symbols a pair.
     - Window-sum assertion in the erasure detector; top-level runs from random SRAM contents with a soft reset inside
       an impulse burst and a check that no symbol reaches ``dd_data`` early.
   * - DR-03
     - high
     - Swapping two-port roles inside the march reads only one data value on port A, so a stuck ``A_DOUT`` bit passes.
     - Reads on port A into the capture register, writes on port B, in every element; the untested circuits are listed.
     - Final-netlist BIST runs with one ``A_DOUT`` bit forced stuck at 0 and at 1 on each two-port macro (not run yet).
   * - DR-04
     - medium
     - A zero level has no five-bit PAM-32 code, so an empty framer FIFO turns into a real level in the history.
     - Six-bit signed levels in the symbol columns.
     - Unit bench cases withholding one framer symbol for one pass and for 100 passes, ``y`` and EC coefficients
       compared with the model.
   * - DR-05
     - medium
     - A pair whose error comes from the filters stays erased for good, since LMS is frozen.
     - Erasure length limit with a status bit and ``irq``.
     - Top-level run with one extra framer symbol for pair 3 in steady traffic.
   * - DR-06
     - medium
     - BIST started in traffic changes ``BIST_EN`` with ``MEN`` high and leaves stale engine state.
     - BIST first resets the engine; guard cycles around each ``BIST_EN`` change; the reset ends after ``BIST_EN``
       falls.
     - Top-level run starting BIST at each of the 24 cycle offsets of a slot; guard-cycle assertions in every SRAM
       wrapper.
   * - DR-07
     - high
     - A 220 um filter street between two macro rows was 83 to 95% dense.
     - Band heights follow the cell area (street about 360 um); density per band reported from placement.
     - Placement density per band and the global-route overflow map of the street.
   * - DR-08
     - medium
     - Five or six lanes give 11 or 12 macros, which the floorplan can't hold.
     - The floorplan is for four lanes and nine macros; another lane count is re-planned and reviewed.
     - Floorplan check in CI that counts the macros against ``LANES``.
   * - DR-09
     - low
     - No north-south net can cross a macro row on Metal5.
     - Rows are crossed only in their gaps on Metal2 and Metal4; row B keeps one gap of about 120 um.
     - Global route of the placed core with overflow in row B's gap tiles.
   * - DR-10
     - low
     - 14 pads of 80 um fill the east and west edges with no room for I/O fillers.
     - A 5 um filler between every two east and west pads; die about 1,825 um tall.
     - Kit DRC on a ring-only chip GDS at the planned height.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-11
     - high
     - Coefficients start random (or as the march background) and only decision-directed LMS exists; with all
       coefficients zero the slicer always decides one level and the DFE locks falsely.
     - The reset sweep after every engine reset presets every coefficient (FFE reference tap 1.0, the rest 0); software
       coefficient access over SPI; training slicer modes (zero, two-level).
     - Top-level runs that start from the reset sweep with no coefficient loaded and check decoded bits; SPI
       coefficient access run; unit bench slicer-mode cases.
   * - DR-12
     - high
     - A pause in samples while the framer runs builds a backlog of symbols, and a late symbol shifts the echo
       history for good.
     - Each pass takes the newest framer symbol that arrived since the pair's previous pass, or a zero level; older
       symbols are dropped and counted.
     - Top-level run with an AFE pause while the framer runs, and with a late symbol, comparing results with the
       model.
   * - DR-13
     - medium
     - After a timed release the window sum still covers 64 bad symbols, so the pair is erased again at once and LMS
       stays frozen.
     - Hold-off after a timed release until the sum falls below the lower threshold.
     - Top-level impulse run with the length limit: the pair adapts after the release.
   * - DR-14
     - medium
     - Soft reset and BIST wait for a handshake from the AFE or framer clock domain, and hang when that clock is
       stopped.
     - The engine reset reaches the FIFO write sides asynchronously through their own reset synchronizers, with no
       acknowledgement; a stopped clock keeps only its FIFO empty.
     - Top-level run with ``afe_clk`` or ``fr_clk`` stopped, starting a soft reset and BIST.
