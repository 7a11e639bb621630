Munia-RX specification
======================

Munia-RX receives four SHDSL pairs with TC-PAM32 line coding. Each pair's receive samples pass through a 16-tap
feedforward equalizer (FFE), a 64-tap echo canceller (EC) and a 16-tap decision-feedback equalizer (DFE), all adapted
by sign-error LMS. A slicer makes the tentative decision, an erasure detector watches the squared slicer error for
impulse noise, and a 32-state trellis decoder delivers four decoded bits per symbol on one serial line per pair. The
four pairs share one filter engine of ``LANES`` multiply-accumulate lanes (4 by default), one pair-symbol every 24
cycles of the 140 MHz core clock. The design is implemented in IHP SG13G2 as a hardened core partition
(``munia_core``) inside a 72-site pad ring (``munia_chip``).

This document is the specification that the RTL, the reference model and the testbenches follow. The register map
and the port-level protocols are in the interface specification (``doc/interface.rst``).

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
   * - ``munia_chip``
     - 71 pad cells and one unconnected site, corners, I/O fillers, bond pads, core power ring, seal ring and fill,
       one instance ``u_core`` with no parameter override
   * - ``munia_core``
     - every clock, reset, logic cell and all nine SRAMs; hardened once, placed once

The static IR-drop budget of 3% per rail is split as 2% inside the core (from its TopMetal1 pins to the cells) and
1% at the chip (from the pads to the core's pins), because the drops of the two levels add.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Use
   * - ``clk``
     - pad ``clk``
     - 140 MHz (7.142 ns); 25 MHz in shift and capture
     - engine, decoder, register file, BIST; the test clock of every flop
   * - ``afe_clk``
     - pad ``afe_clk``
     - 50 MHz, both edges
     - AFE capture and the write side of the AFE FIFO
   * - ``fr_clk``
     - pad ``fr_clk``
     - 25 MHz
     - framer capture and the write side of the framer FIFO
   * - ``spi_sclk``
     - pad ``spi_sclk``
     - 10 MHz, runs only during a frame
     - SPI frame logic
   * - ``dd_clk_div``
     - clock buffer after the divide-by-4 register
     - ``clk``/4
     - source of the forwarded clock
   * - ``dd_clk``
     - core output ``dd_clk``
     - 35 MHz
     - forwarded clock of the decoded-data bus

``afe_clk``, ``fr_clk`` and ``spi_sclk`` are asynchronous to ``clk`` and to each other. With ``test_mode`` high, a
clock mux in front of each of these three domains selects ``clk``, so every flop shifts on one clock.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - Purpose
   * - ``func``
     - 0
     - 0
     - 140 MHz
     - operation
   * - ``bist``
     - 0
     - 0
     - 140 MHz
     - memory BIST engaged (the BIST enable register is 1)
   * - ``shift``
     - 1
     - 1
     - 25 MHz
     - scan shift
   * - ``capture``
     - 1
     - 0
     - 25 MHz
     - stuck-at capture on the tester's scan clock

Number formats
--------------

All arithmetic is two's complement. Shifts written ``>>>`` are arithmetic (they round toward minus infinity).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Notes
   * - receive sample ``s``
     - 14-bit signed integer
     - one PAM level step of 1 is 256 sample units, so level 31 is 7,936
   * - symbol level
     - 6-bit signed integer, odd values -31 to 31, or 0
     - framer code ``c`` (0 to 31) maps to level ``2c - 31``; 0 marks a missing symbol or a cleared history
   * - operand ``x``
     - 14-bit signed
     - a sample as received, or a symbol level times 256 (``level << 8``)
   * - coefficient ``c``
     - 24-bit signed, 22 fraction bits
     - 1.0 is ``0x400000``; a coefficient word stores ``c`` in bits 23:0 and zero in bits 31:24
   * - product
     - 38-bit signed
     - ``c * x``, exact
   * - lane accumulator
     - 40-bit signed, wrapping
     - sum of a lane's 24 products modulo 2\ :sup:`40`
   * - equalized sample ``y``
     - 16-bit signed, sample units
     - ``sat16((A0 + A1 + ... + A(LANES-1)) >>> 22)``, the lane sums sign-extended and added exactly
   * - decision ``d``
     - 6-bit signed level
     - see the slicer
   * - slicer error ``e``
     - 17-bit signed, sample units
     - ``y - 256 * d``, exact
   * - squared error ``q``
     - 16-bit unsigned
     - ``min(e * e, 65535)``
   * - window sum ``S``
     - 22-bit unsigned
     - sum of the pair's last 64 squared errors
   * - branch metric
     - 10-bit unsigned
     - see the decoder
   * - path metric
     - 16-bit unsigned, modulo 2\ :sup:`16`
     - compared by the sign of the 16-bit difference

``sat16`` clamps to -32,768 and 32,767.

Filter engine
-------------

Frame and slots
~~~~~~~~~~~~~~~

The engine runs a 96-cycle frame of four 24-cycle slots. Slot ``p`` belongs to pair ``p`` (slot 0 first). At cycle 0
of its slot, a pair runs a pass if its AFE sample buffer holds a sample; otherwise the slot is idle and the engine
reads and writes nothing for that pair in it. Starting a pass pops one sample and takes the pair's transmitted
symbol (see the framer receiver). The frame counter runs free from the end of the engine's reset sweep, so the slots
are fixed in time and one pass of each pair fits every 96 cycles.

The engine decides one edge before cycle 0, from ``smp_valid`` at that edge. ``smp_pop`` and ``sym_take`` are then
high until the cycle-0 edge, at which the receivers act on them and the engine takes ``smp_data``, ``sym_valid`` and
``sym_level``.

A pass is 24 cycles, numbered ``j = 0`` to ``23``. In cycle ``j`` every lane ``L`` reads word ``p*24 + j`` of its own
coefficient memory and the history memory reads word ``p*24 + j``. Each lane performs one multiply-accumulate per
cycle, so a pass computes ``24 * LANES`` taps.

History word
~~~~~~~~~~~~

A history word holds one 14-bit column and ``LANES - 1`` six-bit columns: column 0 in bits 13:0, column ``k`` (k >= 1)
in bits ``14 + 6k - 1`` to ``14 + 6(k - 1)``. With four lanes that is 14 + 3 x 6 = 32 bits. Lane ``L`` takes column
``L`` as its operand (a six-bit column is scaled by 256). With three lanes the word is 26 bits and bits 31:26 are
written with zero. Above four lanes the word no longer fits the 32-bit history memory, so the engine stops its
elaboration with an error that names ``u_hist``. Such a lane count needs a wider history memory and a new floorplan
first.

.. list-table:: Taps by column and cycle, ``LANES`` = 4
   :header-rows: 1

   * - Column
     - Cycles 0 to 7
     - Cycles 8 to 15
     - Cycles 16 to 23
   * - 0 (14 bits)
     - FFE taps 0 to 7
     - FFE taps 8 to 15
     - EC taps 0 to 7
   * - 1 (6 bits)
     - EC taps 8 to 15
     - EC taps 16 to 23
     - EC taps 24 to 31
   * - 2 (6 bits)
     - EC taps 32 to 39
     - EC taps 40 to 47
     - EC taps 48 to 55
   * - 3 (6 bits)
     - EC taps 56 to 63
     - DFE taps 1 to 8
     - DFE taps 9 to 16

In general the FFE has 16 taps, the DFE 16 and the EC ``24 * LANES - 32``: EC taps 0 to 7 in column 0, 24 taps in each
of columns 1 to ``LANES - 2``, and 8 taps in cycles 0 to 7 of the last column, whose cycles 8 to 23 hold the DFE.

For pass ``m`` of a pair, the operand of FFE tap ``k`` is the sample ``s[m-k]``, of EC tap ``k`` the transmitted
level ``t[m-k]`` times 256, and of DFE tap ``k`` the decision ``d[m-k]`` times 256. The newest entry of each line is
not read from memory:

- FFE tap 0 (lane 0, cycle 0) is the sample popped at the start of the pass.
- EC tap 0 (lane 0, cycle 16) is the pass's transmitted level.
- DFE tap 1 (lane ``LANES - 1``, cycle 8) is the pair's last decision, from a register.

History rewrite
~~~~~~~~~~~~~~~

During a pass the engine rewrites every history word it reads, shifted by one tap, so that the next pass finds each
operand one place further down its line. Port A reads word ``j`` in cycle ``j``; port B writes word ``j`` in cycle
``j + 1`` for ``j = 1`` to ``23``, and word 0 in cycle 25 (cycle 1 of the next slot). The written word ``j`` holds,
in each column, the operand that the same column used in cycle ``j - 1`` of this pass (after the newest entries were
substituted). Word 0 holds, in column ``k`` (k >= 1), the operand of column ``k - 1`` in cycle 23, as a six-bit level
(bits 13:8 of column 0). The newest-entry places (word 0 column 0, word 16 column 0, word 8 of the last column) are
written with zero and never read. No address is read and written in the same cycle, since port A is then at word
``j + 1`` or at the next pair.

Latency
~~~~~~~

Cycle numbers count from the clock edge at which the memories sample the pass's first address (cycle 0).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - coefficient and history memories sample word ``p*24``
   * - 1
     - read data in the capture registers, with no cell between the macro's ``DOUT`` and the register
   * - 2, 3
     - multiplier stages (the operand select is in cycle 2, ahead of the first stage)
   * - 4 to 27
     - accumulation of taps 0 to 23
   * - 28, 29
     - lane sums added into ``y``
   * - 30
     - decision ``d`` and error ``e`` registered

The result of a pass starting at edge ``t`` is held in the result registers from edge ``t + 30`` on. The budget is
33 cycles; cycles 31 to 33 are left for transport stages that the floorplan may need. The result is ready 66 cycles
before the pair's next pass.

LMS update
~~~~~~~~~~

Sign-error LMS runs one pass late. During pass ``m`` of pair ``p``, lane ``L`` reads ``c_k``, uses it as read, and
writes back through port B, three cycles after the read (cycle ``j + 3``, so cycles 3 to 26):

    c_k' = sat24(c_k + D),  D = -sgn(e[m-1]) * (x_k[m-1] >>> mu)

where ``e[m-1]`` is the pair's error from pass ``m - 1``, ``x_k[m-1]`` is the operand that tap ``k`` had in pass
``m - 1`` (14-bit, sign-extended to 24 bits before the shift), ``sgn`` is +1, 0 or -1, and ``mu`` is the step shift of
the tap's filter (``MU_FFE``, ``MU_EC``, ``MU_DFE``, 0 to 15). ``sat24`` clamps to -2\ :sup:`23` and
2\ :sup:`23` - 1.

The old operand ``x_k[m-1]`` is the operand of tap ``k + 1`` in pass ``m``. Within a column that is the next cycle's
operand. Three places differ:

- the last tap of a line that goes on in the next column (EC taps 7, 31 and 55 with four lanes, the cycle-23 tap of
  lanes 0 to ``LANES - 2``): lane ``L`` latches column ``L + 1`` of the pass's first history word in cycle 0 and uses
  it in cycle 23;
- the last tap of each line (FFE tap 15, lane 0 cycle 15; EC's last tap, lane ``LANES - 1`` cycle 7; DFE tap 16, lane
  ``LANES - 1`` cycle 23): the lane keeps, for each pair, the operand that tap had in the previous pass;
- FFE tap 0 and the other newest entries need nothing special: their old operand is the next tap's current one.

No coefficient is written in pass ``m`` when the pair is marked erased (after the window update of ``e[m-1]``), when
its adaptation is disabled (``ADAPT.PAIR_EN``), or when the tap's filter is disabled (``ADAPT.FFE_EN``, ``EC_EN``,
``DFE_EN``). The first pass after the engine's reset has no previous error, and writes nothing. A pass samples the
step sizes, the enables and the pair's erased flag once, at its cycle-1 edge, and keeps them for all its write-backs.

The kept operands, the cycle-0 latches and each pair's last-decision register are reset to zero with the engine.

Slicer
~~~~~~

The slicer mode is set per pair (``SLICER``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Decision ``d``
     - Use
   * - 0, PAM-32
     - ``clamp(2 * (y >>> 9) + 1, -31, 31)``, the nearest odd level
     - operation
   * - 1, zero
     - 0
     - echo training with a silent far end: ``e = y``
   * - 2, two-level
     - 16 if ``y >= 0``, else -16
     - start-up training with a two-level far-end signal at levels +16 and -16
   * - 3
     - as mode 0
     - reserved

The error is ``e = y - 256 * d``. The slicer mode of the pair is read at the cycle-30 edge, where ``d`` and ``e`` are
registered.

Coefficient start state
~~~~~~~~~~~~~~~~~~~~~~~

At the end of every engine reset (power-up, soft reset, BIST), a sweep of 96 cycles writes through port B every
history word with zero and every coefficient word with zero, except the FFE reference tap of each pair (lane 0, word
``p*24 + FFE_REF``), which is written with 1.0. Word ``w`` (0 to 95) is written at the ``(w + 2)``-th edge at which the
engine is out of reset, ``sweep_busy`` is high from the engine reset until that last write, and the frame counter
starts at the next edge with cycle 0 of slot 0. The sweep takes ``FFE_REF`` at the first edge at which the engine is
out of reset and uses that value for all 96 words, so every pair gets exactly one reference tap; a write that acts at
that edge or later presets the next sweep. So the receiver starts from
an open FFE and cancels nothing until it adapts; software can load coefficients over SPI and train with the slicer
modes above. The sweep and a BIST march are the only writes that reach all coefficients at once.

Software coefficient access
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A coefficient access names a lane, a pair and a word index ``j`` (0 to 23). It is served at the first cycle ``j`` of
the pair's slot after the request, or after the sweep when it waits for one. A read takes the word from the capture
register: when a pass runs, the value that the pass reads; when the slot is idle, port A reads it in that cycle. A
write goes through port B in cycle ``j + 3``: when a pass runs, it replaces that word's LMS write-back; when the slot
is idle, it is written alone. Either way the access is done within
101 cycles of the request (up to one frame to reach cycle ``j``, three cycles to the write and one for the done
strobe), and a write takes effect from the pair's next pass on. Access during the reset sweep waits for the sweep to
end.

At the engine's ports a request (``coef_req`` with ``coef_we``, lane, pair, word and data) is held until
``coef_done``, a one-cycle strobe with ``coef_rdata`` valid, and is lowered before the next edge. An access to a lane
or word that does not exist completes at once, reads 0 and writes nothing.

Erasure detector
----------------

For each pass result of pair ``p``, the detector computes ``q = min(e * e, 65535)`` and updates the pair's window,
whose last 64 values are kept at addresses ``p*64 + w`` of the erasure memory (``w`` a six-bit pointer per pair):

1. read the old entry at the pointer, write ``q`` there, advance the pointer;
2. ``S' = S + q - (F == 64 ? old : 0)``, and ``F' = min(F + 1, 64)``.

The fill count ``F`` makes the sum subtract an entry only once 64 entries have been written since the last clear,
because the memory is not cleared. ``S``, ``F``, the pointer and the flags below are cleared by every engine reset
and at the end of a BIST run.

The erased flag has hysteresis and a length limit (registers ``ERASE_HI``, ``ERASE_LO``, ``ERASE_MAX``):

- a clear pair is marked erased when ``S' > ERASE_HI``, unless it is held off;
- an erased pair is cleared when ``S' < ERASE_LO``, and its erased-symbol count restarts;
- an erased pair whose erased-symbol count reaches ``ERASE_MAX`` (1 to 65,535; 0 turns the limit off) is released:
  the flag clears, the pair's release bit in ``IRQ_STATUS`` is set in the cycle after, and the pair is held off;
- a held-off pair is not marked erased again until ``S'`` has fallen below ``ERASE_LO``, which ends the hold-off;
  the update that ends it marks the pair when ``S'`` is also above ``ERASE_HI`` (possible only with ``ERASE_LO``
  above ``ERASE_HI``).

The erased-symbol count is the number of symbols that have left the pair erased since the flag was last set, so the
update that sets the flag counts 1. At each later update that does not clear the pair, a count equal to or above
``ERASE_MAX`` releases it and any other count grows by one. A pair therefore carries the flag for at most
``ERASE_MAX`` consecutive symbols, and lowering ``ERASE_MAX`` below the count of an erased pair releases it at its
next symbol. For the result of a pass that starts at edge ``t``, the detector compares with ``ERASE_HI``,
``ERASE_LO`` and ``ERASE_MAX`` at edge ``t + 36``.

The hold-off keeps adaptation running after a timed release, so that a pair whose error comes from the filters
themselves can converge rather than being frozen again at the next symbol.

The flag as it stands after a symbol's update goes with that symbol to the decoder (``out_erased``), which scales
that symbol's branch metrics by the erasure weight. The engine's next pass of the pair sees the same flag and freezes
its LMS while it is set.

Trellis decoder
---------------

Code
~~~~

The code is a rate-1/2, 32-state convolutional code on the subset label of one-dimensional PAM-32, with Ungerboeck's
parity-check polynomials ``h0 = 45`` and ``h1 = 10`` (octal). We implement it as the equivalent feedforward encoder,
with input bit ``u`` and state ``s = {u[n-5], u[n-4], u[n-3], u[n-2], u[n-1]}`` (``s[0]`` is ``u[n-1]``):

    z1 = u ^ s[1] ^ s[4],  z0 = s[2],  next state = {s[3:0], u}

so that ``z0 * h0 + z1 * h1 = 0`` for every code sequence. The subset is ``D = 2 * z1 + z0``. A symbol carries four
bits, ``u`` and three uncoded bits ``v[2:0]``, and its level index is ``i = 4 * v + D`` (0 to 31), level
``2i - 31``. The points of subset ``D`` are eight levels apart.

Branch metrics
~~~~~~~~~~~~~~

For each subset ``D`` and result ``y``:

- nearest point ``v_D = clamp((y + 256 * (31 - 2D) + 1024) >>> 11, 0, 7)``, at level ``P = 8 v_D + 2D - 31``;
- distance ``g = min(|y - 256 P| >> 4, 127)``;
- metric ``b_D = (g * g) >> 4`` (at most 1,008), and when the pair is erased ``b_D = (b_D * ERASE_WEIGHT) >> 4``.

For the result of a pass that starts at edge ``t``, the decoder takes ``ERASE_WEIGHT`` at edge ``t + 38``.

Add-compare-select
~~~~~~~~~~~~~~~~~~

States ``j`` and ``j + 16`` (``j`` = 0 to 15) lead to states ``2j`` and ``2j + 1``. For each target ``t`` (input
``u = t[0]``) the two candidates are ``M_b = PM[s_b] + b_D(s_b, u)`` modulo 2\ :sup:`16`, with ``s_0 = t >> 1`` and
``s_1 = (t >> 1) + 16``. The new metric is ``M_1`` when the 16-bit difference ``M_1 - M_0`` is negative, else
``M_0``; the decision bit of ``t`` is 1 when ``M_1`` is taken. The 32 decision bits of a symbol form its survivor
word (bit ``t`` for state ``t``).

The metric spread of this code stays below 6 x 1,008, well inside the 2\ :sup:`15` that the modulo compare allows, so
metrics are never normalized. The first symbol after an engine reset takes every old metric as 0. The best state of
a symbol is the one with the smallest metric by the modulo compare, the lowest state number on a tie.

Metric storage: the path-metric memory holds, per pair, two banks of 16 words (``p*32 + bank*16 + w``), word ``w``
holding ``PM[w]`` in bits 15:0 and ``PM[w + 16]`` in bits 31:16. Each symbol reads one bank and writes the other, one
word a cycle. Butterflies ``j`` and ``j + 8`` together produce words ``2j`` and ``2j + 1``.

Survivor and subset storage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Symbol ``n`` of pair ``p`` (counted from 0 after the engine's reset) is stored at word ``p*64 + ((n mod 128) >> 1)``
of both 256x64 memories, in bits 31:0 when ``n`` is even and 63:32 when odd, by a masked write. The survivor memory
takes the 32 decision bits; the subset memory takes ``v_0`` in bits 2:0, ``v_1`` in 5:3, ``v_2`` in 8:6 and ``v_3``
in 11:9 of the half-word, the rest zero.

Traceback
~~~~~~~~~

After symbol ``n`` of a pair, when ``n + 1`` is a multiple of 16 and at least 64, the decoder traces back from the
best state of symbol ``n`` over symbols ``n`` down to ``n - 63``. At symbol ``k`` in state ``st``: the decision bit is
``b = dec_k[st]``, the input is ``u = st[0]``, the previous state is ``{b, st[4:1]}``, the branch's subset ``D``
follows from that state and ``u``, and the decoded nibble is ``{u, v_D}`` with ``v_D`` from symbol ``k``'s subset word.
The nibbles of symbols ``n - 63`` to ``n - 48`` (the oldest 16) are released in order to the pair's output FIFO; the
newest 48 are the traceback depth. Nothing is released before 64 symbols have been written since the pair's last
reset, so survivor words from before the reset never reach ``dd_data``. A traceback ends within 16 symbols of its
start, before its words are overwritten.

The 16 nibbles of a release become visible in the output FIFO together, once the oldest has been traced. A release
that finds fewer than 16 free places is dropped whole and pulses ``ofifo_overflow``. This does not happen in operation,
because a pair releases 16 nibbles every 1,536 cycles and the serializer takes one every 20.

Decoded-data output
~~~~~~~~~~~~~~~~~~~

``dd_clk`` is ``clk`` divided by 4 and forwarded, high for two ``clk`` cycles and low for two. Each ``dd_data[p]`` idles
low and sends a symbol as a start bit (1) followed by its four bits, most significant first (``u``, ``v[2]``, ``v[1]``,
``v[0]``), one bit per ``dd_clk`` cycle, back to back while the pair's output FIFO (32 nibbles) holds data. Data on
``dd_data`` changes one ``clk`` cycle after the rising edge of ``dd_clk`` at the divider, so a receiver samples on the
next rising edge with most of a period of setup and one ``clk`` cycle of hold. Only the chip reset stops the divider. An
engine reset leaves ``dd_clk`` running and each line falls at its next change point, so ``dd_data`` never changes at
another edge.

Link indication
~~~~~~~~~~~~~~~

``led_sync[p]`` is high while pair ``p`` has released at least one decoded symbol since the engine's reset and is not
marked erased.

Input receivers
---------------

AFE bus
~~~~~~~

An AFE word is 16 bits, ``{pair[1:0], sample[13:0]}``, sent as four nibbles on ``afe_data[3:0]``, most significant
nibble first, on a rising, a falling, a rising and a falling edge of ``afe_clk``. ``afe_frame`` is high with the first
nibble and low with the other three. A new ``afe_frame`` before the fourth nibble drops the partial word, counts a
framing error and starts a new word. ``afe_frame`` high on a falling edge also drops the partial word and counts a
framing error, whether or not a word is in progress, but starts no word, because a word begins on a rising edge.
Words cross to ``clk`` through an asynchronous FIFO of 8 words with Gray-coded pointers; the read side moves each word
at once into its pair's sample buffer (2 samples). A word is in its pair's sample buffer at most five ``clk`` cycles
after the second rising ``afe_clk`` edge that follows its fourth nibble. A word for a pair whose buffer is full is
dropped and counted (``SAMPLE_DROPS``).

Framer bus
~~~~~~~~~~

A framer symbol is one rising edge of ``fr_clk`` with ``fr_valid`` high, carrying ``fr_pair[1:0]`` and the code
``fr_sym[4:0]``. Symbols cross through an asynchronous FIFO of 8 entries; the read side keeps, per pair, the newest
symbol that arrived since the pair's last pass. A symbol is in its place at most five ``clk`` cycles after the next
rising ``fr_clk`` edge after its own. A pass takes that symbol and empties the place; with no symbol it takes level 0
and counts a missing symbol. A symbol that replaces one not yet used counts as dropped. So the sample-to-symbol offset
is fixed: each pass uses the newest symbol that arrived since the pair's previous pass. A symbol that arrives just after
its pass has taken a zero is used by the next pass only if no newer one arrives, and a backlog built while samples pause
is discarded down to the newest symbol.

Register port
-------------

SPI slave on ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, with full-cycle timing: ``spi_mosi`` is sampled
and ``spi_miso`` launched on rising edges, and the master samples ``spi_miso`` on the next rising edge. A frame is 48
bits: an 8-bit command (bit 7 is 1 for a read, bits 6:0 the register address), 8 turnaround bits, and 32 data bits,
most significant bit first. ``irq`` is high while any enabled bit of ``IRQ_STATUS`` is set. The register map is in the
interface specification.

Memory BIST
-----------

One March C- sequencer drives all nine macros at once through a collar at each macro:
``up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)``, with all-zero and all-one words. Every operation
takes one cycle, so the march takes 10 x 256 = 2,560 cycles, plus the guard and compare cycles, within 3,000. The
single-port macros read and write through their BIST ports. The two-port macros keep their functional roles: every
read is on port A into the capture register, and every write on port B. Port A's write circuits and port B's read
circuits are not used in operation and are not tested.

The collar drives the macro's BIST pins from the sequencer's address, operation and background bit, and compares the
capture register's output with the expected word two cycles after each read; a mismatch sets the macro's sticky fail
bit. No BIST logic sits between ``DOUT`` and the capture register.

Sequence of a run, started by writing ``CTRL.BIST_START``:

1. the engine is put into reset (soft reset), which also flushes the input FIFOs;
2. one guard cycle with ``MEN`` and ``BIST_MEN`` low, then ``BIST_EN`` rises, then one more guard cycle;
3. the march;
4. one guard cycle, ``BIST_EN`` falls, one more guard cycle;
5. ``BIST_DONE`` and ``BIST_RESULT`` are set, ``bist_done`` and ``bist_fail`` follow them, the engine's reset is
   released, and the reset sweep clears the histories, presets the coefficients and clears the erasure windows.

A start request while a run is going on is ignored. The link drops on every pair during BIST. ``bist_done`` stays high
until the next start or reset; ``bist_fail`` is high when any macro failed.

Scan
----

Every flop is on one of four scan chains from ``scan_in[i]`` to ``scan_out[i]``, within 10 flops of each other in
length, except the SRAM capture registers, which take ``DOUT`` with no cell in front. No scan path runs through an
SRAM; the macros are held disabled (``MEN`` and ``BIST_MEN`` low) while ``test_mode`` is high. No chain ends on a
synchronizer's first stage. Clock gates are the test-enabled kind (``sg13g2_slgcp_1``, ``GATE`` from the enable and
``SCE`` from ``scan_en``). In test mode the reset synchronizers are bypassed, so ``rst_n`` reaches every flop's reset
directly. The scan ports stand in the RTL (``scan_out`` driven low there) and the chains are stitched in the layout.
Flops clocked on the falling edge of ``afe_clk`` come first in their chain.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Clears
     - Minimum length
   * - chip reset
     - ``rst_n`` low (asynchronous in every domain)
     - everything, registers included
     - 200 ns
   * - engine reset
     - ``CTRL.SOFT_RESET``, a BIST run, the chip reset
     - scheduler, lanes, slicer, erasure detector, decoder, output FIFOs, serializer, both sides of the input FIFOs;
       not the register file or the SPI logic
     - one register write; the reset sweep follows it
   * - SPI frame reset
     - ``spi_cs_n`` high, or ``rst_n`` low
     - the SPI frame logic only
     - 100 ns (one ``spi_sclk`` period)

``rst_n`` is released through a two-flop synchronizer in each of the ``clk``, ``afe_clk`` and ``fr_clk`` domains. The
200 ns minimum covers four ``fr_clk`` periods, so that each synchronizer and every Gray-pointer synchronizer has seen
two edges of its clock before the release; a clock that is stopped keeps its domain in reset until it runs, which
harms no other domain.

The engine reset reaches the write sides of the AFE and framer FIFOs asynchronously, through each write domain's own
reset synchronizer, and waits for no acknowledgement. While a write clock is stopped, its side stays in reset and its
FIFO reads as empty, so the engine, the other FIFO and BIST go on. A write domain leaves reset on the second edge of
its clock after the engine reset ends.

What each reset alone does at the ports:

- chip reset: every output goes to its reset value (``dd_data`` low, ``dd_clk`` stopped low, ``spi_miso`` low,
  ``irq`` low, ``led_sync`` low, ``bist_done`` and ``bist_fail`` low); no port accepts a transfer until its domain
  leaves reset.
- engine reset: ``dd_data`` goes low at its next change point (within four ``clk`` cycles), cutting a symbol in
  progress, while ``dd_clk`` runs on; ``led_sync`` goes low; AFE words and framer symbols are discarded until the
  write side leaves reset; registers keep their values and SPI access goes on.
  No decoded symbol reaches ``dd_data`` until 64 symbols of the pair have been decoded after the sweep.
- SPI frame reset: the frame in progress is dropped (a write that had not received its 48th bit does nothing);
  ``spi_miso`` goes low.

Floorplan and budgets
---------------------

Die and core
~~~~~~~~~~~~

The die height comes from the pad ring. The east and west edges hold 14 pads of 80 um between two 180 um corners,
with a 5 um I/O filler between neighbouring pads, inside 70 um bond pads and a 70 um seal-ring offset on each side:
140 + 140 + 360 + 1,120 + 65 = 1,825 um. With the pad cells, a 40 um gap to the core ring and the core's own margin,
the core partition may be up to 1,100 um tall.

The core's size follows from the area at 53% utilization, counting standard cells and macros over the core. The nine
macros take 792,088 um2 (six 702.83 x 136.97 um, two 784.48 x 118.78 um, one 236.8 x 118.78 um). Row B sets the
width: its three 702.83 um macros and the 140 um gap that carries the nets between the street and the centre band
take 2,258.5 um, more than the cell area asks for. The floorplan counts the cells at their routed size (1.13 times
the scan-size estimate, as the clock tree, timing repair and hold delay cells measured in run pnr-08) and takes the
number of rows nearest to 53%. The south band gives up those rows, since it holds only the bus port registers
(1% of its area in run pnr-09), so it is 76 um rather than the 100 um first planned.

The outline was fixed at RTL freeze from the routed core of run pnr-09: 482,284 um2 of standard cells and
792,088 um2 of macros in a core of 2,258.88 x 1,065.96 um (282 rows), 52.9%. The partition is 2,269.44 x 1,081.08 um
and the die 2,990 x 1,825 um.

Rows
~~~~

Rows run east to west. No macro is turned, since their pins are on one long edge.

.. list-table::
   :header-rows: 1

   * - Band, north to south
     - Contents
     - Height (run pnr-09)
   * - Row A
     - ``u_coef0``, ``u_coef1``, ``u_coef2``, pins facing south (R0)
     - 137 um
   * - filter street
     - lanes, history control, lane sums, slicer, branch metrics, add-compare-select
     - 362 um
   * - Row B
     - ``u_coef3``, ``u_hist`` together, ``u_pmet`` after a 140 um gap, pins facing north (MX)
     - 137 um
   * - centre band
     - erasure detector, traceback, scheduler, register file, SPI, BIST, FIFO read sides
     - 233 um
   * - Row C
     - ``u_pdec``, a 443 um gap, ``u_psub``, ``u_erase``, pins facing north (MX)
     - 119 um
   * - south band
     - the bus port registers, under their pads
     - 76 um

Macros block Metal1 to Metal4 and Metal5 runs east to west, so nets cross a macro row only in its gaps. The 5 um
slits between neighbouring macros are closed to routing below Metal5, because they overflowed.

SRAM read path
~~~~~~~~~~~~~~

Clock to ``DOUT`` of the macros is about 5.3 ns at the slow corner. With a 7.142 ns period, 214 ps of setup
uncertainty and a 5% late derate on the macro's delay, about 1.1 ns remains for the wire to the capture register and
its setup, so each capture register is placed at its macro's ``DOUT`` pin with no cell in front of it. The address and
write side has about 5 ns to spare. The clock to a macro may run ahead of its capture registers by up to a few hundred
picoseconds to give the read path more room.

Power
~~~~~

The core grid is Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply pins, and TopMetal1 straps over the whole
core, which are the core's supply pins. The chip joins them with TopMetal2 straps and a TopMetal1/TopMetal2 ring fed by
the seven core supply pairs. The static drop budget of 3% of the supply per rail is shared as 2% in the core and 1% at
the chip.

Implementation names
--------------------

Constraints and scan scripts rely on these instance names inside ``munia_core``. Every SRAM, clock gate, clock mux,
clock buffer and synchronizer stands behind its wrapper; a wrapper's kit cell is its instance ``u_cell``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Purpose
   * - ``u_afe_clk_mux``, ``u_fr_clk_mux``, ``u_spi_clk_mux``
     - ``clock_mux``
     - test-mode clock selects (``sg13g2_mux2_2``; select is ``test_mode``)
   * - ``u_rst_clk``, ``u_rst_afe``, ``u_rst_fr``
     - ``reset_sync``
     - reset synchronizers (one two-stage ``sync_cell``, and a ``clock_mux`` ``u_bypass`` for test mode)
   * - ``u_engine/u_coef0`` to ``u_engine/u_coef2``, ``u_engine/g_coef3/u_coef3``
     - ``sram_2p_256x32``
     - coefficient memory of lane 0 to 3; the macro is the wrapper's instance ``u_mem``; the fourth sits in a generate
       block because it exists only with four lanes
   * - ``u_engine/u_hist``
     - ``sram_2p_256x32``
     - history memory
   * - ``u_decoder/u_pmet``
     - ``sram_2p_256x32``
     - path metrics
   * - ``u_decoder/u_pdec``, ``u_decoder/u_psub``
     - ``sram_1p_256x64``
     - survivor decisions, subset points
   * - ``u_erasure/u_erase``
     - ``sram_1p_256x16``
     - erasure window
   * - ``u_dd/div_q``
     - register
     - divide-by-4 counter
   * - ``u_dd/u_div_buf``
     - ``clock_buffer``
     - source of ``dd_clk_div`` (its ``u_cell`` output); drives the ``dd_clk`` port
   * - ``u_bist/bist_en_q``
     - register
     - the BIST enable register (``BIST_EN`` of every macro)

The macros keep the plan's names ``u_coef0`` to ``u_coef3``, ``u_hist``, ``u_pmet``, ``u_erase``, ``u_pdec``,
``u_psub`` as the last part of their wrapper's path, so that layout scripts find them by master and by that name.

Units
-----

The core is built from these units. Module ports between units are listed so that each unit can be written and
tested on its own; ``rst_n`` is the synchronized chip reset of the unit's domain (asynchronous assertion) and
``eng_clear`` the engine reset, a synchronous, active-high level from a ``clk`` register.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_engine``
     - ``filter_engine``
     - scheduler, history control and ``u_hist``, ``LANES`` lanes with ``u_coef0..``, lane-sum adders, slicer, reset
       sweep, software coefficient access
   * - ``u_erasure``
     - ``erasure_detector``
     - squared error, window memory ``u_erase``, sums, hysteresis, length limit and hold-off
   * - ``u_decoder``
     - ``trellis_decoder``
     - branch metrics, add-compare-select with ``u_pmet``, survivor and subset memories, traceback, output FIFOs
   * - ``u_dd``
     - ``dd_serializer``
     - divide-by-4, ``dd_clk`` forwarding, four serial lines
   * - ``u_afe``
     - ``afe_receiver``
     - both-edge capture, word assembly, asynchronous FIFO, sample buffers
   * - ``u_fr``
     - ``framer_receiver``
     - capture, asynchronous FIFO, newest-symbol places
   * - ``u_spi``, ``u_regs``
     - ``spi_slave``, ``register_file``
     - SPI frames and their crossing, registers, status counters, interrupt
   * - ``u_bist``
     - ``bist_sequencer``
     - March C- sequencer; the collars sit in the SRAM wrappers

Wrappers
~~~~~~~~

.. code-block:: systemverilog

   module sram_2p_256x32 (input clk, rst_n, test_mode,    // rst_n serves the assertions only
                          input rd_en, input [7:0] rd_addr, output [31:0] rd_data,   // port A, capture register
                          input wr_en, input [7:0] wr_addr, input [31:0] wr_data, input [31:0] wr_mask,  // port B
                          input [15:0] bist_bus, output bist_fail);
   module sram_1p_256x64 (input clk, rst_n, test_mode, input en, we, input [7:0] addr,
                          input [63:0] wr_data, wr_mask, output [63:0] rd_data, input [15:0] bist_bus, output bist_fail);
   module sram_1p_256x16 (... as sram_1p_256x64 with 16-bit data);
   module clock_mux (input clk0, clk1, sel, output clk_out);         // sel = 1 selects clk1
   module clock_buffer (input clk_in, output clk_out);
   module clock_gate (input clk, enable, test_enable, output gclk);
   module sync_cell (input clk, rst_n, d, output q);                  // two-flop synchronizer
   module reset_sync (input clk, arst_n, test_mode, output rst_n);   // test_mode passes arst_n through

A read on port A (or a 1P read) presented before clock edge ``k`` is sampled by the macro at edge ``k``; the capture
register holds the word from edge ``k + 1`` until the next read's data arrives. A write presented before edge ``k`` is
done at edge ``k``. ``wr_mask`` bit 1 writes that data bit. While ``test_mode`` is high the wrapper holds ``MEN`` and
``BIST_MEN`` low. Every wrapper ties ``A_DLY`` and ``B_DLY`` (or ``DLY``) high.

The wrappers have no reset input. The capture register is a plain flop on ``DOUT`` without reset, and the collar's
compare flops are cleared by ``clear``, which the sequencer holds high from the chip reset until a march starts and
again once it has ended, so the collar is known shortly after the chip reset while ``clk`` runs.

The BIST bus, driven from registers of the sequencer:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - ``en``
     - ``BIST_EN`` of every port
   * - 1
     - ``block``
     - holds the functional ``MEN`` low (from one cycle before ``en`` rises to one cycle after it falls)
   * - 2
     - ``men``
     - ``BIST_MEN`` strobe
   * - 3
     - ``wen``
     - write the background word (two-port: on port B)
   * - 4
     - ``ren``
     - read (two-port: on port A); the collar compares two edges later
   * - 5
     - ``wdata``
     - background bit, written to every data bit with a full mask
   * - 6
     - ``exp``
     - expected bit of this read
   * - 7
     - ``clear``
     - clears the collar's sticky fail bit
   * - 15:8
     - ``addr``
     - word address

Unit ports
~~~~~~~~~~

Pair ``p``'s field of a packed vector is the ``p``-th slice from bit 0 (``smp_data[14p+13:14p]``).

.. code-block:: systemverilog

   module filter_engine #(parameter int LANES = 4) (
     input clk, rst_n, eng_clear, test_mode,
     input [3:0] adapt_pair_en, input [2:0] adapt_filt_en,            // {DFE, EC, FFE}
     input [3:0] mu_ffe, mu_ec, mu_dfe, input [7:0] slicer_mode, input [3:0] ffe_ref,
     input [3:0] erased,
     input [3:0] smp_valid, input [55:0] smp_data, output [3:0] smp_pop,   // pop in cycle 0 of a pass
     input [3:0] sym_valid, input [23:0] sym_level, output [3:0] sym_take, // take in cycle 0 of a pass
     output res_valid, output [1:0] res_pair, output [15:0] res_y, output [5:0] res_dec, output [16:0] res_err,
     input coef_req, coef_we, input [2:0] coef_lane, input [1:0] coef_pair, input [4:0] coef_word,
     input [23:0] coef_wdata, output coef_done, output [23:0] coef_rdata,
     output sweep_busy,
     input [15:0] bist_bus, output [4:0] bist_fail);                  // {hist, coef3..coef0}

   module erasure_detector (
     input clk, rst_n, eng_clear, test_mode,
     input res_valid, input [1:0] res_pair, input [15:0] res_y, input [16:0] res_err,
     input [21:0] erase_hi, erase_lo, input [15:0] erase_max,
     output [3:0] erased, output [3:0] release_pulse,
     output out_valid, output [1:0] out_pair, output [15:0] out_y, output out_erased,  // to the decoder
     input [15:0] bist_bus, output bist_fail);

   module trellis_decoder (
     input clk, rst_n, eng_clear, test_mode,
     input in_valid, input [1:0] in_pair, input [15:0] in_y, input in_erased, input [3:0] erase_weight,
     output [3:0] ofifo_empty, output [15:0] ofifo_data, input [3:0] ofifo_pop,
     output [3:0] released, output [3:0] ofifo_overflow,
     input [15:0] bist_bus, output [2:0] bist_fail);                  // {psub, pdec, pmet}

   module dd_serializer (input clk, rst_n, eng_clear,
     input [3:0] ofifo_empty, input [15:0] ofifo_data, output [3:0] ofifo_pop,
     output dd_clk, output [3:0] dd_data);

   module afe_receiver (input afe_clk, afe_rst_n, afe_frame, input [3:0] afe_data,
     input clk, rst_n, eng_clear,
     output [3:0] smp_valid, output [55:0] smp_data, input [3:0] smp_pop,
     output framing_error, output [3:0] sample_drop);                  // pulses in the clk domain

   module framer_receiver (input fr_clk, fr_rst_n, fr_valid, input [1:0] fr_pair, input [4:0] fr_sym,
     input clk, rst_n, eng_clear,
     output [3:0] sym_valid, output [23:0] sym_level, input [3:0] sym_take,
     output [3:0] sym_missing, output [3:0] sym_dropped);              // pulses in the clk domain

   module bist_sequencer (input clk, rst_n, start, input [8:0] fail_flags,
     output [15:0] bist_bus, output busy, output done, output fail, output [8:0] result,
     output hold_engine);

``fail_flags`` order: ``coef0``, ``coef1``, ``coef2``, ``coef3``, ``hist``, ``pmet``, ``pdec``, ``psub``, ``erase``
(bit 0 first); ``BIST_RESULT`` uses the same order. The engine reset is
``eng_clear = CTRL.SOFT_RESET | hold_engine`` registered in the ``clk`` domain, and the write-side resets of the input
FIFOs are ``u_rst_afe`` and ``u_rst_fr`` fed with ``rst_n & ~(eng_clear & ~test_mode)``, so that in test mode
``rst_n`` alone resets the write sides.

``smp_pop`` is raised only for a pair whose ``smp_valid`` is high. ``sym_take`` is raised at every pass, with or
without ``sym_valid``, and a take while ``sym_valid`` is low counts a missing symbol in the framer receiver. A symbol
that reaches its place in the cycle of a take is kept for the next pass.

``res_valid``, ``out_valid`` and ``in_valid`` are one-cycle strobes, at most one in any 24 cycles, and their fields are
valid in that cycle. The erasure detector raises ``out_valid`` 7 cycles after ``res_valid``. Pair ``p``'s output FIFO
shows its oldest nibble on ``ofifo_data[4p+3:4p]`` while ``ofifo_empty[p]`` is low, and ``ofifo_pop[p]`` high for one
cycle removes it, the next nibble showing from the next cycle. ``released[p]`` is high from the pair's first release
after the engine reset, and ``release_pulse[p]`` and ``ofifo_overflow[p]`` are one-cycle pulses.

Implementation 2
----------------

Implementation 2 lays out release 1.3's function again so that the core passes our crosstalk bound with coupling at
every spacing that the extraction rules tabulate. The RTL is release 1.0's with ECO 1's patch, synthesized by the
same script and constraints as ECO 1's netlist. Up to placement the stages are release 1.0's scripts with release
1.0's settings, so the outline (2,269.44 x 1,081.08 um), rows, macros, pins and grid are unchanged; the floorplan stage
fails if the die differs. From the clock tree on, the implementation has stages and settings of its own
(``flow/impl2/``). The chip places the new core in release 1.0's ring.

Run crosstalk-2 found three causes on ECO 2's core, which the plan takes in turn:

- the clock nets' coupling at every spacing spreads the late launch clock from the early capture clock, by up to
  0.9 ns between a launching register and an SRAM, of which the common path gave back 0.156 ns;
- the data nets' coupling slows the coefficient memories' write data (``u_coef3``, ``u_coef2`` ``B_DIN``);
- at SRAM inputs the early data carries only its floor, and the SRAM's hold time (about 1.0 ns at ``B_DIN`` at the
  slow corner) rises as that data's slew sharpens.

Under the bound a neighbour at the rules' last distance (2.52 um on Metal2 to Metal5) still adds 0.046 to
0.053 fF/um, against 0.059 fF/um at 0.64 um. Spacing therefore gains at most a fifth of a clock wire's coupling,
while a supply wire as the nearest shape on each side removes it. Every clock net is shielded. Data nets get no
shield, since the worst paths' nets alone number in the hundreds, and their paths are repaired on the bound's own
parasitics.

Clock structure
~~~~~~~~~~~~~~~

The tree is built as in release 1.0: clusters of eight sinks, a skew bound of 0.1 ns, and each SRAM's clock pins
taken off the tree for the build and hung on a buffer of their own above the leaves of the SRAM's read-side capture
registers. So each SRAM leaves the tree at the net that feeds those registers' leaves, and runs ahead of them, which
the read path needs (see "SRAM read path"). Its write-side launch registers are the engine's registers on other
leaves, and they share the tree with the SRAM down to the level where the two branches part.

The shields about double a clock wire's capacitance (0.109 to 0.232 fF/um in the rules' extraction of a trial),
which the tree builder does not see: it takes neither the platform's clock wire values nor a changed value for them.
Two changes keep each SRAM ahead of its capture registers:

- The SRAM's buffer hangs three levels above the leaves, not two. At two, ``u_coef3``'s clock came 0.23 ns after its
  capture registers at the slow corner.
- The tree builder sized the driver of the net that the SRAM's buffer hangs on for the leaves alone. Where that
  driver is weaker than the SRAM's buffer (``buf_8``), it takes that size: one ``buf_1`` drove 0.077 pF of shielded
  wire to ``u_coef3``'s buffer at 0.49 ns slew.

The stage that times the final layout fails if any SRAM's clock comes after the mean of its capture registers at
either corner.

With shields the spread on the parts that launch and capture do not share comes from the 5% derate and the coupling
of the clock wire that is left unshielded. In ECO 2 the clock nets carried 7.10 pF of added coupling at the slow
corner on about 203 mm of wire sides, so 0.035 fF for each um of side. Shields that cover 89% of the sides leave
about a ninth of it (0.65 pF on a trial), and the common path no longer has to give back the rest.

Every net of the clock network as the timer sees it gets the rule ``CLOCK_SHIELD`` after the tree is built: the tree's
nets, the SRAMs' own nets, the test clock muxes' trees and the forwarded ``dd_clk`` (747 nets in the first trial).

Shields
~~~~~~~

The rule's spacing keeps the first track beside a clock wire free on each signal layer, and on the horizontal layers
it also keeps other nets' vias off the second track, whose pads would come within the minimum spacing (0.21 um) of a
shield on the first.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - First track's wire
     - First track's via pad
     - Second track's via pad, wire
     - Rule's spacing
     - Shield to clock wire
   * - Metal2, Metal4 (vertical)
     - 0.48 um
     - 0.28 um
     - 0.235 um
     - 0.715, 0.76 um
     - 0.44 um
     - 0.28 um
   * - Metal3, Metal5 (horizontal)
     - 0.42 um
     - 0.22 um
     - 0.175 um
     - 0.595, 0.64 um
     - 0.60 um
     - 0.22 um

Distances are from the clock wire's edge, wires 0.20 um wide, single-cut via pads 0.29 um across.

After detailed routing a script of ours (``scripts/clock_shields.py``) draws a 0.20 um wire of the supply grid on the
first track on each side of every clock wire on Metal3, Metal4 and Metal5, stopping short of any other shape by the
layer's spacing (0.24 um beside wide shapes). Pieces shorter than the least area allows (0.72 um) are left out. Each
piece is tied to a Metal1 rail, ground where it can be, else supply:

- on Metal4 by a stack of single-cut vias where it crosses a rail, under the shield, or up to three tracks beside it
  with a Metal3 stub along the rail from a stack that ends on Metal3;
- on Metal3 and Metal5 by a Metal4 stub from the shield to one of the two nearest rails, and the same stack there;
- where neither fits, by one via to a tied shield that crosses it on the layer above or below.

The stacks use the vias whose upper pad is stretched to the least area, so that no Metal2 wire is drawn. Every shape
of a tie keeps the layer's spacing to all other shapes but for the pads that lie inside the shield itself. A piece
that can't be tied is left out. The stage that draws the shields, each repair round and the final stage stop on any
violation of the router's check. Metal2 gets no shield, because a special wire on Metal2 over a cell whose pins lie on
Metal1 fails the placement check (sign-off's too). The clock nets are therefore kept to Metal3 to Metal5 but for their
ways into pins, which leaves 1 mm of clock wire sides on Metal2 in the first trial.

Tracks and metal
~~~~~~~~~~~~~~~~

Capacity is counted as tracks over the core less the macros, which block Metal1 to Metal4. Figures in mm.

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks
     - ECO 2 signal wire (clock)
     - First trial signal wire (clock)
     - First trial shields and ties
   * - Metal2
     - 3,366
     - 371.1 (22.2)
     - 354.4 (3.2)
     - none
   * - Metal3
     - 3,847
     - 572.5 (23.4)
     - 547.4 (25.9)
     - 45.6
   * - Metal4
     - 3,366
     - 274.1 (24.6)
     - 281.4 (41.2)
     - 102.8
   * - Metal5
     - 5,733
     - 472.4 (31.2)
     - 449.0 (38.0)
     - 75.7

The shields and their ties take 224 mm, and the rule keeps about as many track lengths free beside the clock wires.
Together with the wires they stay under 20% of each layer's tracks over the core, against the global router's limits
of 35% (Metal2), 50% (Metal3) and 85% (Metal4, Metal5) of them. Metal4 carries the most, since the clock nets leave
Metal2 for it and the stubs of the ties run on it. The tight place is row B's crossing gap: there Metal2 runs at 91%
of the router's limit (87% in ECO 2) and Metal4 at 62%, of which the shields and the rule take 10.8% of the tracks,
and three gcells at the gap's south mouth go 3 tracks over the adjusted capacity (one in release 1.0). The global
route's overflow report of each run shows them.

Write data and SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The coefficient memories' write data come from the LMS update, which starts at the history memory's capture
registers (``u_engine.u_hist.rd_data``). These registers stay at ``u_hist``'s output pins, where the read path needs
them, and ``u_hist`` sits beside ``u_coef3`` in row B. In ECO 2 the worst write path ended on a 0.099 pF net driven by
a ``buf_1`` and a hold delay cell in front of ``B_DIN[11]``. No placement constraint is added. The repair after
routing reads the bound's parasitics, so it sizes and buffers such nets for coupling counted twice on late arrivals,
and pads the SRAM inputs for hold with the early data at its floor. If the write data still limit after the repair,
the next step is to pull the LMS update's last stage towards the coefficient memories with a region, and the record
says so.

Extraction and repair
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stages
     - Parasitics
   * - floorplan to detailed route
     - estimates from placement or global routes, as in release 1.0
   * - after detailed routing (shields and fill, each repair round, final)
     - OpenROAD's extractor on the stage's DEF by the platform's rules, each corner's capacitance scaled as the
       flow's own files are; this is sign-off's extraction
   * - each repair round
     - the bound's parasitics made from that extraction by ``scripts/coupling_bound.py``, read for late timing with
       coupling twice and for early timing with none
   * - final reports and timing views
     - the rules' extraction of the final layout, and the bound's parasitics for the bound's report

The router's timer reads the bound's files with the same factors as our check: on one trial layout it gave -1.0965 ns
setup, -0.4372 ns hold at the slow corner and -0.177 ns hold at the fast one, where the check's timer gave -1.097,
-0.438 and -0.175 ns.

Each repair round reads the stage before it, takes the shields out, repairs setup with a margin of 0.35 ns and hold
with 0.10 ns on the bound's parasitics, leaves the clock tree's nets untouched, routes the changed nets under their
rules, draws the shields again on the new routes and fills again. A round times the nets that it changes on
estimates, which know no coupling, and in the trials the next round's extraction read about 0.2 to 0.3 ns less setup
and up to 0.09 ns less hold than the round had aimed for; hence the margins. Giving the estimates the bound's
factors through the layers' capacitance changed nothing in the repair's choices (run impl-2-03). Five rounds:

- the operation modes' constraints, with the interface delay cells of release 1.0's eco stage and a buffer at every
  output port that a register or a gate drives;
- the test modes' constraints, since in shift and capture the clock muxes move the framer, AFE and SPI registers
  onto ``clk``, which the operation modes do not time;
- the operation modes twice more, on the routes of the rounds before, whose new cells had only estimated wires;
- the operation modes for hold alone, with a margin of 0.05 ns. Its delay cells land on the coefficient memories'
  write paths, which are also the closest to setup, and with 0.10 ns they took 0.14 ns of setup there.

Before each round repairs, the clock tree's buffers and inverters whose sinks see an edge slower than 0.22 ns at the
slow corner take the next size of their kind. Sign-off limits the clock slew to 0.15 ns at the typical corner, about
1.7 times faster, and the shields had left seven register clock pins at 0.288 ns there. The wrappers' kit cells,
which the constraints name, keep their size.

The stage that times the final layout fails on any negative slack at either corner, on the rules' extraction or under
the bound.
