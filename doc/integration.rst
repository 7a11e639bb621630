Munia-RX integration notes
==========================

``munia_core`` is the hardened partition of Munia-RX. It holds all clocks, resets and logic cells and the nine SRAMs,
and it is signed off by itself (run pnr-11). ``munia_chip`` places it once, as ``u_core`` with no parameter override
(so ``LANES`` is 4), inside the 72-site pad ring with seal ring and fill (run chip-05). The chip adds no logic beyond
the pads and 43 antenna diodes. Both levels gave SIGNOFF PASS with the release bars in the run of release 1.0
(commit 4dbbbe1, a clean checkout that rebuilt both layouts exactly), with ECO 1 in the run of release 1.2, and with
ECO 1 and ECO 2 in the run of release 1.3.

Release 1.1 is release 1.0 with ECO 1, which adds the erasure onset bits (``IRQ_STATUS`` and ``IRQ_ENABLE`` bits 9:6)
and the ID 0x4D520002 (see *Interface specification*, section "Registers"). It changes the inside of the core
partition only. An integrator of release 1.0 updates:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.1
   * - software
     - reads ID 0x4D520002 and may enable and clear bits 9:6; bits 5:0 behave as before
   * - ``core/munia_core.gds``, ``core/munia_core.v``
     - new (237 cells added, 82 removed, no cell of release 1.0 moved or resized)
   * - ``core/munia_core_{slow,typ,fast}.lib`` and ``.spef``
     - new; pin timing moves by a few picoseconds (``runs/eco-1.rst``)
   * - ``core/munia_core.lef``
     - unchanged: SHA-256 ``b8def4e20fe9dab8310495ed85558f5ed637c08ef76529e309e4355a153a6165``, as in release 1.0
   * - ``core/munia_core_*.sdc``
     - unchanged constraints
   * - chip database, pad ring, pinout, outline, supplies, clocks, modes
     - unchanged; the chip's GDS changes only inside the core
   * - scan chains
     - 947, 948, 947 and 947 flops (were 944, 945, 944, 944)

Release 1.2 hands over release 1.1's design again. An integrator of release 1.1 changes nothing: every view is
release 1.1's, and only the chip's ECO sign-off configuration changed (design review, ER-6). In the release 1.2
run (commit ad597a2, ``runs/release-1.2.rst``, manifest ``runs/handoff_manifest_1.2.txt``) every hand-off view has
the SHA-256 of release 1.1's manifest (``runs/handoff_manifest_1.1.txt``), but for the dates that a run stamps into
the GDS and the chip's SPEF:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.2
   * - ``core/munia_core.v``
     - SHA-256 ``b72feeaad45a65700f5b1a1996600a418029422a2908e58ecd79469daf8942af``, as in release 1.1
   * - ``core/munia_core.lef``
     - SHA-256 ``b8def4e20fe9dab8310495ed85558f5ed637c08ef76529e309e4355a153a6165``, as in releases 1.0 and 1.1
   * - ``core/munia_core_{slow,typ,fast}.lib``
     - SHA-256 ``3c82b37c...``, ``e9131a5c...``, ``d21e3045...``, as in release 1.1
   * - ``core/munia_core_{slow,typ,fast}.spef``
     - SHA-256 ``52cb5e08...``, ``6be3a4fd...``, ``307ec088...``, as in release 1.1
   * - ``chip/munia_chip.v``
     - SHA-256 ``42a88fce72e254beb463db1b24330619f986519f36c285a7e3b993d27f4f2b88``, as in release 1.1
   * - ``core/munia_core.gds``, ``chip/munia_chip.gds``
     - equal to release 1.1's under KLayout's ``strmcmp``; the SHA-256 differs by the dates in the records
   * - ``chip/munia_chip_{slow,typ,fast}.spef``
     - release 1.1's but for the ``*DATE`` line
   * - ``signoff/munia_chip_eco.toml``
     - the chip's sign-off with the ECO core's views and GDS, without the comparison of the chip database with
       itself

Release 1.3 is release 1.2 with ECO 2, a change in metal alone inside the core partition: the clock trunks without
a non-default rule and five nets of one decoder path are rerouted at twice the spacing, so that a crosstalk bound
(each coupling capacitance counted twice on late arrivals and not at all on early ones) holds at both levels
(``runs/crosstalk-1.rst``). No cell, pin or port changes. In the release 1.3 run (commit 7d7878f,
``runs/release-1.3.rst``, manifest ``runs/handoff_manifest_1.3.txt``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.3
   * - software, pinout, outline, supplies, clocks, modes, constraints, scan chains
     - unchanged
   * - ``core/munia_core.v``
     - unchanged: SHA-256 ``b72feeaad45a65700f5b1a1996600a418029422a2908e58ecd79469daf8942af``, as in release 1.1
   * - ``core/munia_core.lef``
     - new only in the antenna areas of pins ``dd_clk`` and ``fr_clk``, whose nets were rerouted: SHA-256
       ``43912583bfec619c386b9d27d3e445979912de1f3d61faa15ad515e4775c2ba3``
   * - ``core/munia_core_{slow,typ,fast}.lib``
     - new: SHA-256 ``fb679f43...``, ``2401b9a3...``, ``b0b6fc01...``; the chip's slacks at the pads move by
       7 ps or less (setup +1.659 ns, hold +0.464 ns)
   * - ``core/munia_core_{slow,typ,fast}.spef``
     - new: SHA-256 ``c13e4c88...``, ``5107869d...``, ``2186fc2f...``
   * - ``core/munia_core.gds``, ``chip/munia_chip.gds``
     - new: the core's wires of the rerouted nets and their neighbours, no cell
   * - ``chip/munia_chip.v``
     - unchanged: SHA-256 ``42a88fce72e254beb463db1b24330619f986519f36c285a7e3b993d27f4f2b88``
   * - ``chip/munia_chip_{slow,typ,fast}.spef``
     - release 1.2's but for the ``*DATE`` line
   * - ``reports/crosstalk.log``
     - new: the crosstalk bound on the released layouts, per level, mode and corner

ECO 3 is release 1.3 with two faults of the frozen RTL mended inside the core partition (``runs/eco-3.rst``): the reset
sweep takes ``FFE_REF`` once, so every pair gets exactly one FFE reference tap whatever the software writes during
the sweep (see *Interface specification*, section "Contention and ordering"), and assertions of normal operation
are off in test mode. ``make handoff`` collects its views. It is signed off at both levels but not released, since
the extended crosstalk bound fails on its layouts as on release 1.3's. Against release 1.3's views (run eco-3):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - ECO 3
   * - software
     - a write to ``FFE_REF`` that meets the reset sweep presets the next sweep; the ``ID`` stays 0x4D520002, so
       software cannot tell ECO 3 from releases 1.1 to 1.3 by it
   * - pinout, outline, supplies, clocks, modes, constraints, chip database and netlist
     - unchanged
   * - ``core/munia_core.lef``
     - unchanged: SHA-256 ``43912583bfec619c386b9d27d3e445979912de1f3d61faa15ad515e4775c2ba3``, as in release 1.3
   * - ``core/munia_core.v``, ``core/munia_core.gds``, ``chip/munia_chip.gds``
     - new: 17 cells added (four registers, their hold muxes and buffers, one fanout buffer on a reset net), none of
       release 1.3's moved, resized or removed, 35 nets routed again
   * - ``core/munia_core_{slow,typ,fast}.lib`` and ``.spef``
     - new, from the flow's own extraction as in release 1.3: the same 114 arcs, whose values move by up to 32 ps at
       the slow corner, 18 ps at the typical and 10 ps at the fast one
   * - scan chains
     - 948, 949, 948 and 948 flops (were 947, 948, 947, 947)

Implementation 2 lays release 1.3's function out again inside the core partition, with shielded clock nets
(``doc/plan.rst``, "Implementation 2"). It is set aside unfinished and no longer in ``make handoff``. Against
release 1.3's views (runs impl-2-03 and crosstalk-1):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Implementation 2
   * - software, pinout, outline, supplies, clocks, modes, constraints, chip database and netlist
     - unchanged
   * - ``core/munia_core.lef``
     - outline, pins, layers and obstructions unchanged; the antenna areas of 42 of the 45 pins follow the new
       wiring (gate area of ``clk`` 0.7254 to 1.9344 um2, of ``fr_clk`` 0.2262 to 0.9672 um2; ``make
       impl2-unchanged`` compares the rest)
   * - ``core/munia_core.v``
     - new netlist of the same function (30,218 placed cells, 4,125 registers); scan chains of 947, 948, 947 and 947
       flops, which end on other registers, so ``scan_out[1]`` to ``scan_out[3]`` are launched by other clocks than
       in release 1.3 (six arcs of the Liberty views change their clock)
   * - ``core/munia_core_{slow,typ,fast}.lib``
     - the same 114 arcs; clock insertion at the slow corner from ``clk`` 2.10 to 2.76 ns (1.58 to 2.19 in release
       1.3), from ``afe_clk`` 1.62 to 2.25 ns (1.21 to 1.96); pin constraints move by up to 1.4 ns at the slow corner
       on the framer and scan inputs. The chip's hold at ``afe_frame`` misses by 0.020 ns at the typical and fast
       corners on these views (+0.013 ns flat), which is open
   * - ``core/munia_core_{slow,typ,fast}.spef`` and the Liberty timed on them
     - from the rules' extraction (OpenROAD's OpenRCX), as sign-off's: 182.52 pF ground and 64.58 pF coupling
       (26.1%) at the typical corner, against the flow's own 124.55 and 117.92 pF (48.6%) in release 1.3
   * - ``core/munia_core.gds``, ``chip/munia_chip.gds``
     - new core layout; about 225 mm of shield and tie metal on Metal3 to Metal5 beside the clock wires

We hand over the views of both levels, the pad-order table and the reports below. Figures in these notes come from
runs pnr-11 and chip-05 unless a row names another run.

Hand-off files
--------------

``make handoff`` collects the files into ``build/handoff/`` after ``make signoff``, whose runs give the chip's
parasitics and the reports. ``build/handoff/MANIFEST`` lists each file with its size and SHA-256. The corners are
``slow`` (slow_1p08V_125C), ``typ`` (typ_1p20V_25C) and ``fast`` (fast_1p32V_m40C, with the SRAMs' view at -55 C).
The modes are those of the specification (``func``, ``bist``, ``shift``, ``capture``).

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - File under ``build/handoff/``
     - Contents and use
     - Made by
   * - ``core/munia_core.gds``
     - routed core with the kit's SRAM and cell layouts, for the chip's GDS merge
     - ``make gds``
   * - ``core/munia_core.lef``
     - abstract: outline, signal pins, supply pins on TopMetal1, input gate areas for antenna checks, and an
       obstruction on Metal1 to TopMetal1 over the whole partition
     - ``make views``
   * - ``core/munia_core_slow.lib``, ``core/munia_core_typ.lib``, ``core/munia_core_fast.lib``
     - timing model per corner for the chip's timing, clocks counted through the core's tree, written from the
       constraints' layout mode (``func`` with the BIST paths also timed and ``scan_en`` free)
     - ``make views``
   * - ``core/munia_core.v``
     - final netlist of the core, scan chains, tree and fill included, for LVS, flat timing and gate-level
       simulation
     - ``make views``
   * - ``core/munia_core_slow.spef``, ``core/munia_core_typ.spef``, ``core/munia_core_fast.spef``
     - the core's parasitics per corner, for flat timing with ``munia_core.v``
     - ``make views``
   * - ``core/munia_core_func.sdc``, ``core/munia_core_bist.sdc``, ``core/munia_core_shift.sdc``,
       ``core/munia_core_capture.sdc``
     - the core's constraints, one file per mode, with the mode resolved
     - ``make handoff``
   * - ``chip/munia_chip.gds``
     - the whole chip with the core merged in, the kit's seal ring and our fill, for tape-out
     - ``make chip-gds``
   * - ``chip/munia_chip.v``
     - the chip's netlist from its layout: pads, corners, I/O fillers, bond pads, diodes and ``u_core``
     - ``make chip-gds``
   * - ``chip/munia_chip_slow.spef``, ``chip/munia_chip_typ.spef``, ``chip/munia_chip_fast.spef``
     - parasitics of the chip's 43 port nets per corner, from its sign-off run (the core's nets are in the core's
       files)
     - ``make signoff``
   * - ``chip/munia_chip_func.sdc``, ``chip/munia_chip_bist.sdc``, ``chip/munia_chip_shift.sdc``,
       ``chip/munia_chip_capture.sdc``
     - the chip's constraints at its pads, one file per mode
     - ``make handoff``
   * - ``doc/pad_order.rst``
     - the pad-order table and the ring geometry
     - committed
   * - ``reports/timing/summary.txt`` and ``reports/timing/MODE.CORNER.rpt``
     - flat timing of both levels per mode and corner, with the worst paths of each interface
     - ``make signoff``
   * - ``reports/bist_chip.log``
     - memory BIST on the final netlists through the chip's pads, clean and with eighteen stuck read bits, two in
       each macro
     - ``make signoff``
   * - ``reports/scan_chip.log``
     - scan shift through the four chains at the chip's pads
     - ``make signoff``
   * - ``reports/capture.log``
     - scan capture on the final netlist against the synthesized netlist
     - ``make signoff``

Extraction of the hand-off parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two levels' parasitics come from two extractions of the same rules file. Release 1.3's figures, nominal where
the corner is typical:

.. list-table::
   :header-rows: 1
   :widths: 30 30 12 12 16

   * - Files
     - Extraction
     - Ground pF
     - Coupling pF
     - Coupling share
   * - ``core/munia_core_{slow,typ,fast}.spef``, and ``core/munia_core_{slow,typ,fast}.lib`` timed on them
     - the flow's own, by the place-and-route tool (``flow/final.tcl``)
     - 124.55
     - 117.92
     - 48.6%
   * - ``chip/munia_chip_{slow,typ,fast}.spef`` (43 port nets)
     - sign-off's, by OpenROAD's OpenRCX
     - 1.40
     - 0.58
     - 29.3%
   * - for comparison, sign-off's own extraction of the ECO 2 core, on which its core timing runs
     - sign-off's, by OpenROAD's OpenRCX
     - 167.05
     - 65.58
     - 28.2%

The slow and fast files are the typical one with the capacitance unit moved by 1.12 and 0.88. The flow's extraction
does not follow the rules: it counts coupling where the rules file ground, up to 31% above the rules' tables on the
pairs checked by hand, and its vias carry about a tenth of the LEF's resistance (``runs/crosstalk-2.rst``). An
integrator who times the core flat with ``munia_core.v`` and the core's SPEF therefore sees 4% more capacitance and
less resistance than the sign-off. A later release's core views come from the rules' extraction (``make
eco2-rules-views``). On ECO 2's layout they would move the core's ``clk`` insertion delay by +0.144 ns at the slow
corner, its hold constraints at the pins by up to +0.072 ns and ``irq``'s output transition at the largest load by up
to +0.246 ns.

The chip's sign-off times the core through its Liberty views. These are written with ``test_mode`` low, so in
``shift`` and ``capture`` the paths across the boundary rest on flat timing of both levels, which reads
``munia_core.v`` with its parasitics under ``u_core`` (``make own-flat-timing``, and the reports under
``reports/timing/``).

The core in the chip
--------------------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Outline
     - Size (um)
     - Origin in the die (um)
   * - die (``munia_chip``)
     - 2,990 x 1,825
     - \-
   * - chip core area, inside the 40 um gap to the pads
     - 2,270 x 1,105
     - (360, 360)
   * - partition (``munia_core``), orientation R0
     - 2,269.44 x 1,081.08
     - (360.48, 372.12)
   * - core area of the partition, inside its pin margins of 5.28 um and 7.56 um
     - 2,258.88 x 1,065.96
     - (365.76, 379.68)

The outline was fixed at RTL freeze from run pnr-09 and is a die-area goal of both levels' limits. The partition is
centred in the chip's core area with its origin on the Metal2 and Metal3 track pitches, so its pins sit on the
chip's routing tracks. The abstract blocks Metal1 to TopMetal1 over the whole partition, so the chip routes nothing
across the core but its TopMetal2 straps.

Signal pins
~~~~~~~~~~~

Positions are the pin centres from the partition's origin, from the final DEF of run pnr-11. The north edge has no
pin, because row A's macros fill it. The north test pads reach the core on its west and east edges beside the
filter street.

.. list-table::
   :header-rows: 1
   :widths: 8 10 52 30

   * - Edge
     - Layer
     - Pins, in order
     - Position (um)
   * - south
     - Metal2
     - ``afe_data[0]``, ``afe_data[1]``, ``afe_clk``, ``afe_frame``, ``afe_data[2]``, ``afe_data[3]``,
       ``fr_valid``, ``fr_pair[0]``, ``fr_pair[1]``, ``fr_sym[0]``, ``fr_clk``, ``fr_sym[1]`` to ``fr_sym[4]``,
       ``dd_data[0]``, ``dd_data[1]``, ``dd_clk``, ``dd_data[2]``, ``dd_data[3]``, west to east
     - x 18.24 to 2,251.20, one under each south pad, with no pin under the I/O supply pair
   * - west
     - Metal3
     - ``test_mode``, ``scan_en``, ``scan_in[3]`` to ``scan_in[0]``, south to north
     - y 572.88 to 593.88, beside the filter street
   * - west
     - Metal3
     - ``led_sync[0]``, ``led_sync[1]``, ``clk``, ``rst_n``, ``led_sync[2]``, ``led_sync[3]``, south to north
     - y 413.28 to 434.28, beside the centre band
   * - east
     - Metal3
     - ``bist_done``, ``bist_fail``, ``scan_out[0]`` to ``scan_out[3]``, south to north
     - y 581.28 to 602.28, beside the filter street
   * - east
     - Metal3
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``, south to north
     - y 417.48 to 434.28, beside the centre band

Pins on the east and west edges stand 4.2 um apart in the order of their pads, so the chip's wires from the pads do
not cross. The chip routes the 43 port nets on Metal2 to Metal5 and ends them on the bond pads' Metal5, from where
the bond pad cell carries them to its opening on TopMetal2. One ``sg13g2_antennanp`` diode sits beside each of the
core's 26 input pins and each of the 17 output pads' ``c2p`` pins. The core's abstract carries the gate area of its
inputs, and the chip's antenna check passed with and without the diodes.

Supplies
~~~~~~~~

The core's supply pins are its TopMetal1 straps, 4 um wide over the full height of the core area (y 6.93 to
1,073.74 um). VSS straps start at x 25.28 um and VDD straps at x 55.28 um, each net on a 60 um pitch, which gives 38
VSS and 37 VDD pin shapes. Below them the core's grid is Metal1 rails and Metal5 straps across the SRAMs' Metal4
supply pins.

The chip feeds them as follows:

- A ring of two 10 um wires round the chip's core area, VSS inside at 4 um and VDD outside at 19 um, on TopMetal2
  along the north and south and on TopMetal1 along the east and west.
- Eleven TopMetal2 straps per net, 10 um wide on a 100 um pitch (VDD at y 425 to 1,425 um in the die, each VSS
  strap 15 um below), which cross the core's TopMetal1 straps with a via array at each crossing and end on the
  ring.
- Fourteen feeds from the seven ``sg13g2_IOPadVdd`` and seven ``sg13g2_IOPadVss`` pads, each two strips of at most
  25 um, 10 um apart, to keep top metal under the kit's 30 um slit width.

The static drop limit of 3% of the supply per rail is shared between the levels, since their drops add. The core's
share is counted from its TopMetal1 pins, held ideal, and the chip's from the pads to those pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Measured, static
     - Run
   * - core, TopMetal1 pins to the cells
     - 2%
     - 0.055% (0.661 mV) on VDD, 0.036% (0.43 mV) on VSS, at 62.45 mW on the workload (typical corner)
     - pnr-11
   * - chip, core supply pads to the core's pins
     - 1%
     - 0.58% (6.97 mV) on VSS, 0.46% (5.54 mV) on VDD, at 67.25 mW for the chip
     - chip-05
   * - I/O supply, outputs charging 10 pF (own check)
     - 3%
     - 0.0039% of 3.3 V
     - chip-05
   * - grid current density against the technology LEF's DC limits (own check)
     - 100%
     - core 10.1%, chip ring and straps 8.5%
     - pnr-11, chip-05

The chip's figure leaves out the current of the pads themselves, and IOVDD and IOVSS feed no cell of the core.

Board
-----

The board drives each input through a buffer of drive 4 at most and loads each output with 10 pF. The chip's
constraints and sign-off assume this. Inputs are ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``,
which switches in about 4.2 ns with a 3.7 ns edge into 10 pF at the slow corner (*Pad order*, "Cells"). The 4 mA
pad would need 8.6 ns. Seven I/O supply pairs at 3.3 V feed the pads, and seven core pairs the ring.

Clocks and budgets
------------------

Budgets at the pins
~~~~~~~~~~~~~~~~~~~

The chip counts each budget from the clock at its pad, as the board sees it, and the core from the clock at its
pin. The clock tree, and at the chip the pads, lie inside the budget. So the core holds its inputs behind its tree,
and its Liberty views leave no hold to fix outside. All clocks have 0.214 ns of setup and 0.05 ns of hold
uncertainty and 5% OCV, early and late.

The core's budgets are the chip's moved by 0.25 ns, for unequal delays of the pads where clock and data take pads
of the same kind. ``spi_miso`` leaves through an output pad while ``spi_sclk`` enters through an input pad, so its
budget is moved by 5 ns instead.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - At the chip's pads, max / min (ns)
     - At the core's pins, max / min (ns)
   * - ``afe_data[3:0]``, ``afe_frame`` in
     - each edge of ``afe_clk``
     - 4.5 / 0
     - 4.75 / -0.25
   * - ``fr_valid``, ``fr_pair[1:0]``, ``fr_sym[4:0]`` in
     - rising ``fr_clk``
     - 18 / 0
     - 18.25 / -0.25
   * - ``spi_mosi``, ``spi_cs_n`` in
     - rising ``spi_sclk``
     - 50 / 0
     - 50.25 / -0.25
   * - ``spi_miso`` out
     - rising ``spi_sclk``
     - 50 / 0
     - 55 / 0
   * - ``dd_data[3:0]`` out
     - rising ``dd_clk`` at its pin
     - 12 / 0
     - 12.25 / 0
   * - ``scan_in[3:0]`` in, ``func`` and ``bist``
     - rising ``clk``
     - a quarter period / 0
     - a quarter period / 0
   * - ``rst_n`` in
     - none
     - at most one ``clk`` period, no hold
     - at most one ``clk`` period, no hold
   * - ``irq``, ``led_sync[3:0]``, ``bist_done``, ``bist_fail``, ``scan_out[3:0]`` out, ``func`` and ``bist``
     - none
     - at most two ``clk`` periods, no hold
     - at most two ``clk`` periods, no hold
   * - all test pins, ``shift`` and ``capture``
     - rising ``clk`` at 25 MHz
     - 10 / 0 each way
     - 10 / 0 each way

``dd_data`` has three ``clk`` cycles of setup and one of hold against ``dd_clk``, because the serializer launches it
only in the cycle after the rising edge of ``dd_clk_div``. An assertion in the serializer
(``dd_data_after_dd_clk_rise``) guards that launch, and both levels' constraints carry the matching multicycle path.
The board's side is in the interface specification, "Timing at the pins".

The core's constraints put a drive-4 buffer at each input and 0.05 pF on each output, for the pad pin and its
wire. The chip's constraints put the board's drive-4 buffer and 10 pF there.

Clock arrival
~~~~~~~~~~~~~

The clock's arrival at the registers behind each group of pins, counted from the core's clock pin on the core
alone (drive-4 buffer at the pin, no OCV), in operation. The arrival from the chip's pads is in the interface
specification, "Clock arrival inside the part". ``make clock-figures`` writes both, for ``func`` and ``shift``.

.. list-table:: Run pnr-11
   :header-rows: 1

   * - Registers
     - Clock and edge
     - From the core's pin, slow / fast (ns)
     - Skew among them, slow (ns)
   * - AFE capture, rising half
     - ``afe_clk`` rising
     - 1.52 / 0.62
     - 0.001
   * - AFE capture, falling half
     - ``afe_clk`` falling
     - 1.59 / 0.66
     - 0.001
   * - framer capture
     - ``fr_clk`` rising
     - 0.70 / 0.29
     - 0.002
   * - SPI registers
     - ``spi_sclk`` rising
     - 0.81 to 0.85 / 0.35 to 0.37
     - 0.043
   * - ``dd_data`` launch
     - ``clk`` rising
     - 1.72 to 1.73 / 0.71 to 0.72
     - 0.007
   * - status outputs
     - ``clk`` rising
     - 1.75 to 1.77 / 0.73 to 0.74
     - 0.024
   * - ``dd_clk`` at its pin
     - ``clk`` rising, divided by 4
     - 2.75 / 1.12
     - \-
   * - SRAM clock pins
     - ``clk`` rising
     - 1.57 to 1.62 / 0.65 to 0.70
     - 0.047
   * - all ``clk`` registers and SRAMs
     - ``clk`` rising
     - 1.57 to 1.84 / 0.65 to 0.80
     - 0.266 (global)

Between a pad and the core's clock pin the chip adds the input pad and its wire:

.. list-table:: Run chip-05
   :header-rows: 1

   * - Clock
     - Rising edge, slow / fast (ns)
     - Falling edge, slow / fast (ns)
   * - ``clk``
     - 0.470 / 0.182
     - 1.091 / 0.441
   * - ``afe_clk``
     - 0.531 / 0.191
     - 1.161 / 0.456
   * - ``fr_clk``
     - 0.424 / 0.169
     - 1.030 / 0.420
   * - ``spi_sclk``
     - 0.425 / 0.171
     - 1.030 / 0.424

What the chip must keep
~~~~~~~~~~~~~~~~~~~~~~~

For the core's budgets to hold at the pads:

- Each bus's clock and data enter through the same input pad cell (``sg13g2_IOPadIn``), and ``dd_clk`` leaves
  through the same output pad cell as ``dd_data`` (``sg13g2_IOPadOut16mA``), into the same load. The wires from the
  pads to the core's pins stay short (the longest runs about 1 mm along the east and west gaps).
- ``spi_sclk``'s input pad (0.43 ns at the slow corner) and ``spi_miso``'s output pad into 10 pF (see "Board")
  together stay within the 5 ns that the core leaves them, which rules out the 4 mA output pad.
- The input pads pass a falling edge about 0.6 ns more slowly than a rising one (table above), more than the
  0.25 ns that the core allows. The AFE bus, which uses both edges, has the least margin (the interface
  specification, "Clock arrival inside the part"). The chip's sign-off times each bus from its pads through the pad
  cells and passes. The worst setup is +1.666 ns (``afe_data[0]``, rising half, slow corner) and the worst hold
  +0.464 ns (``afe_frame``, falling half, fast corner), and flat timing agrees with the views at these inputs within
  0.03 ns (run chip-04, same DEF as chip-05). A chip with other pads must time the AFE bus again at its pads.
- In ``shift`` and ``capture`` the core's clock muxes select ``clk``, so the tester holds ``afe_clk``, ``fr_clk`` and
  ``spi_sclk`` low.

Timing results of the two levels:

.. list-table::
   :header-rows: 1

   * - Timing
     - Setup (ns)
     - Hold (ns)
     - Run
   * - core sign-off, four modes, three corners, budgets at its pins
     - +0.837
     - +0.142
     - pnr-11
   * - chip sign-off, the core by its Liberty views, budgets at the pads
     - +1.666
     - +0.464
     - chip-05
   * - flat timing of both levels, four modes, slow and fast corners (own check)
     - +0.837
     - +0.142
     - pnr-11, chip-05

The flat figures are the worst paths inside the core, so the chip around it costs no slack.

Start-up
--------

Power-up and reset
~~~~~~~~~~~~~~~~~~

The core runs from VDD at 1.2 V (the corners span 1.08 to 1.32 V) and the pads from IOVDD. We specify no order
between the two supplies.

1. Hold ``rst_n`` low while the supplies come up and for at least 200 ns after ``clk``, ``afe_clk`` and ``fr_clk``
   run. Each of the three domains leaves reset through a two-flop synchronizer of its clock, and 200 ns covers four
   ``fr_clk`` periods, so that each synchronizer sees two edges before the release. A stopped clock keeps its
   domain in reset until it runs, and harms no other domain.
2. Hold ``test_mode`` and ``scan_en`` low throughout operation and BIST.
3. After ``rst_n`` rises, the registers hold their reset values (the interface specification, "Registers") and
   ``CTRL.SOFT_RESET`` is 1, so the engine stays in reset. ``dd_clk`` starts to run and ``dd_data``, ``led_sync``,
   ``irq``, ``bist_done`` and ``bist_fail`` stay low.
4. Keep ``clk`` running and ``spi_cs_n`` high for at least 100 ns before the first SPI frame, and between frames.
   A frame is 48 rising edges of ``spi_sclk``, and a write takes effect on the 48th.

Link start
~~~~~~~~~~

1. Write the erasure thresholds and limit (``ERASE_HI``, ``ERASE_LO``, ``ERASE_MAX``), ``ERASE_WEIGHT``, the step
   sizes (``MU``), ``FFE_REF``, the slicer mode per pair (``SLICER``) and ``IRQ_ENABLE``. ``ADAPT`` resets to
   0x0000000F, with every pair enabled but no filter, so set ``FFE_EN``, ``EC_EN`` and ``DFE_EN`` (bits 4 to 6) for
   the filters that are to adapt.
2. Clear ``CTRL.SOFT_RESET``. The engine leaves reset and runs its reset sweep, one word a cycle for 96 words, which
   ends at the 97th ``clk`` edge (``STATUS`` bit 11 reads 1 until then). The sweep writes zero into all history
   and coefficient words except each pair's FFE reference tap (lane 0, word ``p*24 + FFE_REF``), which it presets to
   1.0. The frame counter then starts with slot 0. The AFE and framer sides leave reset on the second rising edge of
   their clock and take their first nibble or symbol on the third.
3. Train each pair with its slicer mode. Mode 1 (zero) gives ``e = y``, for echo training with a silent far end.
   Mode 2 (two-level, +16 and -16) serves start-up training with a two-level far-end signal. Mode 0 (PAM-32) is
   operation. A mode change acts from the next pass result of the pair. Coefficients can also be read and loaded
   over SPI (``COEF_ADDR``, ``COEF_DATA``, ``COEF_CMD``), each access within 101 ``clk`` cycles.
4. No decoded symbol of a pair reaches ``dd_data`` until 64 of its symbols have been decoded after the sweep.
   ``led_sync[p]`` rises once pair ``p`` has released a decoded symbol and is not marked erased.

Memory BIST
~~~~~~~~~~~

A write to ``CTRL`` with ``BIST_START`` (bit 1) set starts a run. Writing 0x00000002 also leaves ``SOFT_RESET``
clear, so the engine sweeps and runs again after the test. The run puts the engine into reset, which drops the link
on every pair and flushes the input FIFOs. It then runs March C- on all nine macros at once at 140 MHz and raises
``bist_done`` with ``bist_fail`` and ``BIST_RESULT``. The engine's reset is released once ``BIST_EN`` has fallen,
unless ``SOFT_RESET`` is 1. A start during a run is ignored. ``bist_done`` stays high until the next start or chip
reset, and ``IRQ_STATUS`` bit 4 can raise ``irq`` at the end.

.. list-table:: Run pnr-11 (core) and chip-05 (chip's pads), final netlists, ``make own-bist own-bist-chip``
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - cycles from the write's 48th ``spi_sclk`` edge to ``bist_done``
     - 3,000
     - 2,570 at both levels
   * - clean run
     - \-
     - ``bist_fail`` 0, ``BIST_RESULT`` 0x00000000
   * - one ``A_DOUT`` bit of each macro stuck at 0 and at 1 (18 runs: the design review's twelve in the two-port
       macros, six in the one-port macros)
     - \-
     - each raises ``bist_fail`` and that macro's bit alone

Release 1.0 (commit 4dbbbe1) forced faults into the two-port macros only (12 runs, the same result); the one-port
macros' six runs were added after it, in commit de0e8da, and ran on the same netlists.

``BIST_RESULT`` (address 0x0D) holds one fail bit per macro:

.. list-table::
   :header-rows: 1

   * - Bit
     - Macro
     - Instance in ``munia_core``
   * - 0 to 2
     - ``coef0`` to ``coef2``
     - ``u_engine/u_coef0`` to ``u_engine/u_coef2``
   * - 3
     - ``coef3``
     - ``u_engine/g_coef3/u_coef3``
   * - 4
     - ``hist``
     - ``u_engine/u_hist``
   * - 5
     - ``pmet``
     - ``u_decoder/u_pmet``
   * - 6, 7
     - ``pdec``, ``psub``
     - ``u_decoder/u_pdec``, ``u_decoder/u_psub``
   * - 8
     - ``erase``
     - ``u_erasure/u_erase``

The macro is the wrapper's instance ``u_mem``. Port A's write circuits and port B's read circuits of the two-port
macros are not used in operation and are not tested.

Test
----

Scan test runs on ``clk`` at 25 MHz. With ``test_mode`` high, clock muxes switch the ``afe_clk``, ``fr_clk`` and
``spi_sclk`` domains to ``clk``, the reset synchronizers are bypassed so that ``rst_n`` reaches the flops' resets
directly, and the SRAMs are held disabled. Clock gates are the test-enabled kind, opened by ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Pins
     - Shift
     - Capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``clk``
     - 25 MHz
     - 25 MHz
   * - ``afe_clk``, ``fr_clk``, ``spi_sclk``
     - 0
     - 0
   * - ``rst_n``
     - 1
     - tester input
   * - ``scan_in[3:0]``
     - chain data
     - tester input
   * - other inputs
     - held
     - pattern data

The tester drives the inputs from 10 ns after the rising edge of ``clk`` and strobes the outputs 10 ns before the
next one. Sign-off met ``shift`` and ``capture`` at 25 MHz at both levels and all three corners (pnr-11, chip-05).

.. list-table:: Run pnr-11
   :header-rows: 1

   * - Chain
     - From
     - To
     - Flops
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 944
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 945
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 944
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 944

The chains are stitched in the layout, so their order is that of the final netlist. A full load takes 945 shift
cycles. The AFE's falling-half registers come first in their chain and take ``clk`` on its falling edge in test
mode, which the 10 ns input timing covers. The 336 SRAM capture registers are on no chain, because nothing may sit
between a macro's ``DOUT`` and its capture register. A shift through all four chains on the core's final netlist
(``make own-scan``) gave the first bit out after exactly each chain's length and no wrong bit, and so did the same
shift at the chip's pads (``make own-scan-chip``). The capture test (``make own-capture``, ``own-capture-chip``)
loads a random state through the four chains, gives one capture clock with ``scan_en`` low and unloads: 32 patterns,
114,908 bits compared with the next state of the synthesized netlist before scan, none wrong. The 5,956 bits left
uncompared each depend on the unchained SRAM capture registers, shown by two of their states that give different
values; 13 bits that the simulator left unknown but that are the same for every such state are compared too
(``runs/bist_scan_results.txt``). We deliver no test patterns.

In release 1.1 the ECO put three new flops into each chain, which then hold 947, 948, 947 and 947 flops; a full load
takes 948 shift cycles. The same shift and capture tests pass on the ECO's netlists (``make eco-own-checks``,
``runs/release-1.2.rst``): 113,814 bits compared, none wrong, 7,434 left uncompared. More are left than on release
1.0 because the random states are drawn in chain order, so the longer chains give each register another state,
and the register that loads the lanes from the SRAMs was drawn active in more patterns.

Open items
----------

These are the open items of the README, "Closed and open":

- Mutants survive in both draws of sign-off: 3 in the core's (29 of 30 caught, 18 of 20 in control logic, pnr-11)
  and 4 in the chip's (27 of 30, 19 of 20, chip-05). None changes an output from a chip reset on.
- Sign-off's draw puts no mutant in ECO 1's lines. Three draws inside the register file (``make eco-mutants``) catch
  all four there, and leave ``coef_we_q`` and ``bist_done_q`` without their reset, argued unobservable.
- The bench cannot place an erasure onset in the exact cycle in which the engine reset begins.
- The capture test's patterns are random, not graded against a fault list, and the BIST runs force one stuck read
  bit a macro.
- The core has no spare cells. A set of 312 cells (5,269 um2) would take the core from 53.3% to 53.5% utilization;
  it belongs to the next revision, whose die is sized with it (``runs/eco-1.rst``, "Spare cells").
- The I/O supply drop (0.0039% of 3.3 V, chip-05) is our estimate. It counts the output pads charging 10 pF and
  leaves out the pads' pre-driver current, which the kit does not give.
- ``LANES`` of 5 and 6 do not fit the 32-bit history memory. Their cell counts (25,700 and 27,800) are estimates,
  and the hand-off is for 4 lanes.
- The chip's DRC counts no marker inside the pad cells. The kit's recommended Pad.fR rules mark the bond pads against
  their I/O cells there (969 markers, chip-05).
- The kit's deck run by hand on the core's GDS marks 1,280 Metal1 pin shapes off the grid inside the kit's one-port
  SRAM layouts (``metal1_pin_Offgrid``, pnr-11). Sign-off takes the SRAMs as black boxes and does not count them, but
  a DRC of the merged chip that opens the SRAMs will show them.
- The decap's effect on supply noise is not measured. The static drop is 0.055% with decap (pnr-11) and 0.051%
  without (pnr-10), the decap holds 2.70 nF at typical (pnr-11), and no dynamic drop analysis was run.
- Crosstalk is bounded for delay only (``runs/crosstalk-1.rst``): glitches on quiet nets are not analysed, a
  neighbour with a much faster edge than its victim's can couple more than the bound's factor of 2, and slew and
  capacitance limits are judged with each coupling counted once. The bound reads sign-off's extraction; on the
  flow's own, which counts more of the capacitance as coupling, it fails on the released core by 0.120 ns setup and
  0.075 ns hold. The ``spi_sclk`` trunk that ECO 1's ``u_erasure.erased[0]`` ran beside now has twice the spacing.
- ECO 2 lowered the core's hold margin from +0.142 to +0.068 ns and raised its clock skew from 0.137 to 0.225 ns
  (one ``clk`` trunk rerouted 158 um longer); inside the core only, since the chip's slacks at the pads moved by
  7 ps or less.
- The AFE's falling-half registers are clocked 0.73 ns after the rising-half ones at the slow corner (0.07 ns on the
  core alone), through the input pads' slower falling edge. The chip passes, but a core reused behind other pads
  needs its AFE budget checked again.
- Sign-off's mutant and coverage benches run Yosys's re-emitted Verilog in Verilator, which mishandles part-selects
  with a negative start. The branch metric unit was rewritten with constant part-selects so that every reader
  agrees.
