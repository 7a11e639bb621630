Munia-RX interface specification
================================

This document gives what is seen at the ports and registers of ``munia_chip`` (the core's ports carry the same names).
The arithmetic behind the results is in the specification (``doc/plan.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``clk``
     - in
     -
     - core clock, 140 MHz (25 MHz in scan)
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, low active, at least 200 ns
   * - ``afe_clk``
     - in
     -
     - AFE bus clock, 50 MHz, data on both edges
   * - ``afe_frame``
     - in
     - ``afe_clk``, both edges
     - high with the first nibble of a word
   * - ``afe_data[3:0]``
     - in
     - ``afe_clk``, both edges
     - word nibbles, most significant first
   * - ``fr_clk``
     - in
     -
     - framer bus clock, 25 MHz
   * - ``fr_valid``
     - in
     - ``fr_clk`` rising
     - a symbol on this edge
   * - ``fr_pair[1:0]``
     - in
     - ``fr_clk`` rising
     - pair of the symbol
   * - ``fr_sym[4:0]``
     - in
     - ``fr_clk`` rising
     - PAM-32 code ``c``, level ``2c - 31``
   * - ``dd_clk``
     - out
     -
     - forwarded clock, ``clk``/4 (35 MHz)
   * - ``dd_data[3:0]``
     - out
     - ``dd_clk`` rising
     - one serial line per pair: start bit, then ``u``, ``v[2]``, ``v[1]``, ``v[0]``
   * - ``spi_sclk``
     - in
     -
     - SPI clock, up to 10 MHz, runs only during a frame
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - frame select, low active
   * - ``spi_mosi``
     - in
     - ``spi_sclk`` rising
     - command and write data
   * - ``spi_miso``
     - out
     - ``spi_sclk`` rising
     - read data; driven (low outside a read's data phase), not three-state
   * - ``irq``
     - out
     - ``clk``
     - high while an enabled ``IRQ_STATUS`` bit is set
   * - ``led_sync[3:0]``
     - out
     - static
     - high once pair ``p`` has released a decoded symbol since the engine reset, while it is not erased
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - ``clk``
     - scan chains (stitched in the layout)
   * - ``scan_en``
     - in
     - ``clk``
     - scan shift enable
   * - ``test_mode``
     - in
     - static
     - scan test mode: clock muxes to ``clk``, reset synchronizers bypassed, SRAMs disabled
   * - ``bist_done``
     - out
     - ``clk``
     - the last BIST run has ended
   * - ``bist_fail``
     - out
     - ``clk``
     - the last BIST run found a fault in some macro

Timing at the pins
------------------

Each budget counts from the clock edge at its own pin, as the board sees it. The pads' delays and the core's clock
tree lie inside the budget. The board drives every input through a buffer of drive 4 at most and loads every
output with 10 pF.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Budget
   * - ``afe_data[3:0]``, ``afe_frame``
     - each edge of ``afe_clk`` (50 MHz)
     - valid from 4.5 ns after the edge until the next edge
   * - ``fr_valid``, ``fr_pair[1:0]``, ``fr_sym[4:0]``
     - rising ``fr_clk`` (25 MHz)
     - valid from 18 ns after the edge until the next rising edge
   * - ``dd_data[3:0]``
     - rising ``dd_clk`` (35 MHz, forwarded)
     - valid 12 ns before the edge, held until the edge
   * - ``spi_mosi``, ``spi_cs_n``
     - rising ``spi_sclk`` (10 MHz)
     - valid from 50 ns after the edge until the next rising edge
   * - ``spi_miso``
     - rising ``spi_sclk``
     - valid 50 ns before the next rising edge, held until that edge
   * - test pins in shift and capture
     - rising ``clk`` (25 MHz)
     - inputs valid from 10 ns after the edge, outputs valid 10 ns before the next edge

Clock arrival inside the part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For integration, not bounded by the specification: the clock's arrival at the registers behind each group of pins,
counted from the pad on the whole chip and from the core's clock pin on the core alone, with the board's drive at
the clock pin included and without OCV. ``make clock-figures`` writes the full table for both modes and corners
(``runs/clock_figures.txt``, runs pnr-11 and chip-05). In operation:

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock and edge
     - From the pad, slow / fast (ns)
     - Skew among them, slow (ns)
   * - AFE capture, rising half
     - ``afe_clk`` rising
     - 1.96 / 0.80
     - 0.001
   * - AFE capture, falling half
     - ``afe_clk`` falling
     - 2.69 / 1.11
     - 0.001
   * - framer capture
     - ``fr_clk`` rising
     - 1.11 / 0.46
     - 0.002
   * - SPI registers
     - ``spi_sclk`` rising
     - 1.24 to 1.28 / 0.52 to 0.54
     - 0.043
   * - ``dd_data`` launch
     - ``clk`` rising
     - 2.15 / 0.89
     - 0.007
   * - ``dd_clk`` at its pad
     - ``clk`` rising, divided by 4
     - 7.82 / 3.24
     - \-
   * - every ``clk`` register and SRAM
     - ``clk`` rising
     - 2.00 to 2.27 / 0.82 to 0.97
     - 0.266 (global)

The input pads pass a falling clock edge more slowly than a rising one (``afe_clk`` from pad to core pin 1.16
against 0.53 ns at the slow corner), so the AFE's falling-half registers take their clock about 0.73 ns after the
rising-half ones, where the core alone shows 0.07 ns. The AFE budget of 4.5 ns at the pins holds with this in the chip's sign-off. The
forwarded ``dd_clk`` leaves its pad about 5.7 ns after the ``dd_data`` registers are clocked (slow), most of it the
output pad into 10 pF. Each SRAM is clocked 0.10 to 0.23 ns (slow) and 0.04 to 0.11 ns (fast) before the registers
that capture its read data.

SPI frames
----------

A frame is 48 rising edges of ``spi_sclk`` with ``spi_cs_n`` low: bits 47 to 40 are the command (bit 47 is 1 for a
read, bits 46 to 40 the address), bits 39 to 32 are turnaround and ignored, bits 31 to 0 are data. ``spi_mosi`` is
sampled on each rising edge. For a read, ``spi_miso`` changes after the rising edges that sample bits 32 to 1 and the
master samples data bit ``i`` on the rising edge that samples MOSI bit ``i``. A write takes effect on the 48th edge; a
frame that ends earlier is dropped. Extra edges after the 48th are ignored until ``spi_cs_n`` goes high.
``spi_sclk`` may idle high or low between frames. The SPI logic needs ``clk`` running and ``spi_cs_n`` high for at
least 100 ns between frames. A read made while ``clk`` is stopped returns 0 if it is the first frame since ``clk``
stopped. Later frames are undefined until ``clk`` runs again: a read can return an earlier register value, and a
write can be lost or act once ``clk`` runs.

Registers
---------

32-bit registers; unlisted bits read 0 and ignore writes. Reset values are those after the chip reset; the engine
reset does not change registers (except as noted). Release 1.1 (ECO 1) adds the erasure onset bits; each row that
differs between the two releases names the ``ID`` that has it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0x4D520001 (release 1.0), 0x4D520002 (release 1.1)
     - identification
   * - 0x01
     - ``CTRL``
     - RW
     - 0x00000001
     - 0 ``SOFT_RESET`` (1 holds the engine in reset); 1 ``BIST_START`` (write 1 starts a run, reads 0)
   * - 0x02
     - ``ADAPT``
     - RW
     - 0x0000000F
     - 3:0 ``PAIR_EN`` (adaptation per pair); 4 ``FFE_EN``; 5 ``EC_EN``; 6 ``DFE_EN``
   * - 0x03
     - ``MU``
     - RW
     - 0x00000888
     - 3:0 ``MU_FFE``; 7:4 ``MU_EC``; 11:8 ``MU_DFE`` (step shifts)
   * - 0x04
     - ``SLICER``
     - RW
     - 0
     - 2 bits per pair, pair 0 in 1:0: 0 PAM-32, 1 zero, 2 two-level
   * - 0x05
     - ``FFE_REF``
     - RW
     - 0
     - 3:0 FFE tap preset to 1.0 by the reset sweep
   * - 0x06
     - ``ERASE_HI``
     - RW
     - 0x00100000
     - 21:0 upper window-sum threshold
   * - 0x07
     - ``ERASE_LO``
     - RW
     - 0x00080000
     - 21:0 lower window-sum threshold
   * - 0x08
     - ``ERASE_MAX``
     - RW
     - 0
     - 15:0 erasure length limit in symbols (0: no limit)
   * - 0x09
     - ``ERASE_WEIGHT``
     - RW
     - 0x4
     - 3:0 branch-metric weight of an erased pair, in sixteenths
   * - 0x0A
     - ``STATUS``
     - R
     -
     - 3:0 erased; 7:4 ``led_sync``; 8 BIST busy; 9 BIST done; 10 BIST fail; 11 reset sweep busy
   * - 0x0B
     - ``IRQ_STATUS``
     - R, W1C
     - 0
     - 3:0 timed release per pair; 4 BIST done; 5 input overflow (any sample or symbol dropped); 9:6 erasure onset,
       pair ``p`` in bit ``6 + p`` (ID 0x4D520002; read 0 and ignore writes at ID 0x4D520001)
   * - 0x0C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``; 9:6 only at ID 0x4D520002
   * - 0x0D
     - ``BIST_RESULT``
     - R
     - 0
     - 8:0 fail per macro: ``coef0``..``coef3``, ``hist``, ``pmet``, ``pdec``, ``psub``, ``erase``
   * - 0x0E
     - ``COEF_ADDR``
     - RW
     - 0
     - 4:0 word ``j`` (0 to 23); 9:8 pair; 14:12 lane
   * - 0x0F
     - ``COEF_DATA``
     - RW
     - 0
     - 23:0 write data; reads the data of the last completed read
   * - 0x10
     - ``COEF_CMD``
     - RW
     - 0
     - write 1 to bit 0 to read, 1 to bit 1 to write the word at ``COEF_ADDR``; bits 1:0 read 0; bit 8 reads 1
       while busy
   * - 0x11 to 0x14
     - ``COUNT0`` to ``COUNT3``
     - R, clear on write
     - 0
     - per pair: 7:0 samples dropped; 15:8 symbols missing; 23:16 symbols dropped (each saturates at 255)
   * - 0x15
     - ``AFE_ERRORS``
     - R, clear on write
     - 0
     - 7:0 framing errors (saturates)

An erasure onset of pair ``p`` is a ``clk`` cycle in which the pair's erased flag (``STATUS`` bit ``p``) goes from 0
to 1, and ``IRQ_STATUS`` bit ``6 + p`` is set in the cycle after it. The flag changes at most once per pair update
(every 96 cycles). The engine reset, which a BIST run also holds, clears the erased flags. That clear is no onset,
and a flag set in the first update after the engine reset is one. ``irq`` follows bits 9:6 and their enables one
cycle later, as it follows bits 5:0.

``CTRL.SOFT_RESET`` is 1 after the chip reset, so the engine stays in reset until software has set it up and clears
the bit. Software starts a link by writing the thresholds, step sizes and ``FFE_REF``, then clearing ``SOFT_RESET``.

Resets
------

Three resets act on the ports. The chip reset (``rst_n`` low for at least 200 ns) clears everything, registers
included. The engine reset is held while ``CTRL.SOFT_RESET`` is 1 or a BIST run is going on, and clears the DSP
path and both sides of the input FIFOs but no register. The SPI frame reset is ``spi_cs_n`` high.

.. list-table::
   :header-rows: 1

   * - Port
     - Chip reset
     - Engine reset
     - SPI frame reset
   * - ``dd_data[3:0]``
     - low
     - low at its next change point (within four ``clk`` cycles), cutting a symbol in progress
     - no effect
   * - ``dd_clk``
     - stopped low
     - keeps running
     - no effect
   * - ``led_sync[3:0]``
     - low
     - low within two ``clk`` cycles
     - no effect
   * - ``spi_miso``
     - low
     - no effect
     - low
   * - ``irq``
     - low
     - no effect (the registers keep their values)
     - no effect
   * - ``bist_done``, ``bist_fail``
     - low
     - no effect
     - no effect

After the chip reset, ``clk`` must run and ``spi_cs_n`` must stay high for at least 100 ns before the first frame.
The AFE and framer sides leave reset on the second rising edge of their own clock after ``rst_n`` rises or the engine
reset ends, and take their first nibble or symbol on the third. A word whose first nibble comes earlier is lost
without a framing error. No decoded symbol reaches ``dd_data`` until 64 symbols of the pair have been decoded after the
engine's reset sweep.

Contention and ordering
-----------------------

Requests can meet on one register, memory word or buffer place. The outcome in each case is fixed as below. Where
the order is free, the design gives no guarantee and a test must accept either result.

SPI requests reach the ``clk`` domain one at a time, because a frame waits for the previous one to end. A read takes
the register's value in one ``clk`` cycle, within four cycles after the eighth rising edge of ``spi_sclk``, so all
32 bits come from the same cycle. A write acts within four ``clk`` cycles after the 48th edge, in the same cycle
whichever register it writes. A dropped sample or symbol sets its ``COUNTn`` field and ``IRQ_STATUS`` bit 5 in the
same cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Software coefficient read while the pair's passes run
     - served at the first cycle ``j`` of the pair's slot after the request; the word returned is the one that pass
       reads, before its own LMS update
   * - Software coefficient write while the pair's passes run
     - served at the first cycle ``j`` of the pair's slot after the request and written in cycle ``j + 3`` in place
       of that word's LMS write-back, so the software value wins for that pass and adapts from the next one
   * - Coefficient command while the engine is in reset or sweeping
     - held in ``COEF_CMD`` (busy) and served after the sweep
   * - ``FFE_REF`` written during the reset sweep
     - the sweep uses the value that ``FFE_REF`` had when it began, for every pair; the new value presets the next
       sweep
   * - Engine reset during a coefficient access
     - the access is dropped and, still pending in ``COEF_CMD``, is served again after the sweep
   * - ``COEF_CMD`` written while busy
     - ignored; ``COEF_ADDR`` and ``COEF_DATA`` also ignore writes while busy, so the access in progress keeps its
       word and data
   * - ``COEF_CMD`` with bits 0 and 1 both set
     - a write
   * - ``COEF_DATA`` read while busy
     - the data of the last completed read
   * - Register changed by the design (status, counter, interrupt bit) while an SPI read of it is in its frame
     - the read returns the value of its sampling cycle; an order between the change and that cycle is free when they
       fall in the same cycle
   * - Clear-on-write of ``COUNT0`` to ``COUNT3`` or ``AFE_ERRORS`` in the cycle of an event
     - the counter restarts at 1; no event is lost
   * - Write of 1 to an ``IRQ_STATUS`` bit in the cycle of its event
     - the bit stays set (bits 9:6 at ID 0x4D520002 too: an onset in the cycle of the write of 1 to its bit)
   * - Erasure onset in the cycle in which the engine reset begins (ID 0x4D520002)
     - the onset counts and its bit is set; the engine reset's clear of the flag that follows is no onset
   * - First erased-flag update after the engine reset ends (ID 0x4D520002)
     - a flag set by it is an onset, since the engine reset left the flag at 0
   * - Chip reset (ID 0x4D520002)
     - ``IRQ_STATUS`` and ``IRQ_ENABLE`` bits 9:6 read 0 until an onset or a write
   * - Two AFE words for a pair whose two-sample buffer is full
     - the buffer keeps its two older samples in order; each newer word is dropped and counted in ``COUNTn[7:0]``
   * - AFE word for a full buffer in the cycle the engine pops it
     - the pop frees the place first, so the word is kept
   * - Two framer symbols for one pair between its passes
     - the newer replaces the older, which counts as dropped (``COUNTn[23:16]``)
   * - Framer symbol reaching its place in the cycle the pair's pass takes the place
     - the pass takes the old content (a zero level and a missing count if it was empty); the new symbol waits for
       the next pass and is not counted as dropped
   * - Soft reset during an AFE word or a framer symbol
     - the partial word, the words and symbols in the FIFOs, the sample buffers and the symbol places are discarded,
       with no framing error or drop counted
   * - Soft reset during an SPI frame
     - no effect on the frame; the write that sets ``SOFT_RESET`` acts at its own 48th edge
   * - Chip reset during an SPI frame
     - the frame is dropped; a write that had not received its 48th edge does nothing
   * - ``spi_cs_n`` high before the 48th edge
     - a write does nothing; a read has already sampled its register, which has no side effect
   * - ``CTRL`` write with ``BIST_START`` while a run is going on
     - the start is ignored; ``SOFT_RESET`` in the same write still takes its new value
   * - ``SOFT_RESET`` cleared while a run is going on
     - the engine stays in reset until the run ends, then sweeps
   * - ``SOFT_RESET`` set when a run ends
     - the engine stays in reset; the sweep follows the write that clears the bit
   * - Start of a run while a pass or a decoded symbol is in progress
     - the engine reset cuts it; the SRAMs see no functional access from one cycle before ``BIST_EN`` rises
