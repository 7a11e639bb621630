ECO 1: erasure onset interrupt
==============================

ECO 1 adds an erasure onset event per pair to ``IRQ_STATUS`` and ``IRQ_ENABLE`` (bits 9:6) and the ID 0x4D520002,
as a change on release 1.0's routed core (run pnr-11). Release 1.0's RTL and scripts are unchanged: the patches in
``eco/`` go onto a copy, the copy is synthesized with the release's script, and ``flow/eco_function.tcl`` edits the
release's routed database. ``make eco`` runs it all from committed files; the release's database is rebuilt first.
The figures below come from that flow at commit 2b25f17 (run **eco-1**) and from its sign-off runs, and the same
layouts came out of the clean release 1.1 run (``runs/release-1.1.rst``).

Size of the change
------------------

The changed registers are the twelve new ones (``erased_q[3:0]``, ``irq_status_q[9:6]``, ``irq_enable_q[9:6]`` of
the register file), ``irq_q`` and the SPI read-data bits 0, 1 (the ID) and 6 to 9. ``scripts/eco_cones.py`` counted
their fan-in cones in the patched netlist before the ECO script was written
(``build/eco/core/pnr/eco_cones.txt``):

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Register
     - Cone cells
   * - ``u_regs.erased_q[0..3]``
     - 0 each (the detector's flag drives D)
   * - ``u_regs.irq_enable_q[6..9]``
     - 15, 13, 13, 14
   * - ``u_regs.irq_status_q[6..9]``
     - 13 each
   * - ``u_regs.irq_q``
     - 7
   * - ``u_spi.read_data_q[0, 1, 6, 7, 8, 9]``
     - 72, 79, 68, 67, 72, 65
   * - all cones, each cell counted once
     - 214, plus 12 registers: 226

The read-data cones copy the address decode, so the patch is near the plan's estimate of 170 to 200 cells and far
above its first guess of 12 flops and under 60 other cells. The goal on ``cells_added`` in
``signoff/munia_core_eco.toml`` is this count with the buffers that repair added (ER-3).

What the script changed
-----------------------

The record is ``build/eco/core/pnr/reports/eco_changes.txt``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Count
   * - cells added
     - 237: 214 cone cells, 12 scan flops, 11 repair buffers (6 on nets whose fanout the new loads took over the
       limit: the three SPI command bits that form the address, three scan-enable leaves; 3 for capacitance, 2 for
       slew); no hold cell
   * - cells swept
     - 82, every one in a single old cone: ``irq_q`` 4, read-data bits 0, 1, 6, 7, 8, 9: 17, 15, 12, 12, 12, 10
   * - cells resized or moved
     - 0 (every start cell locked, ``setDoNotTouch`` through the repairs)
   * - nets routed again
     - 447 by the script (pins changed or moved); sign-off counts 588 nets whose wiring differs
   * - scan chains
     - 944, 945, 944, 944 before; 947, 948, 947, 947 after, three new flops in each chain
   * - core LEF
     - byte for byte the release's (SHA-256 ``b8def4e2...``)

Each new flop hangs on the nearest ``clk`` leaf that had fewer than 8 loads and leads to the ``clk`` port through
buffers alone; eleven leaves now carry 8 loads and one carries 7. The farthest flop sits 92 um from its leaf's sinks
(``irq_status_q[9]``). Each new flop goes into a chain just ahead of the nearest register of that chain that is no
synchronizer's second stage. Chain 3 runs in the south band, so its three flops take scan wires of 414 to 443 um;
shift runs at 25 MHz and their hold was over 0.18 ns in the flow.

The release's whole-design hold repair padded about 90 of the release's endpoints (SRAM inputs mostly) on a first
try, although sign-off had passed them with 0.14 ns to spare. The script therefore adds delay cells only at the
ECO's own endpoints (new flops' data and scan inputs, changed registers' data inputs, the scan inputs it rewired)
where the flow's hold is under 0.15 ns; none was needed, the least being 0.182 ns.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0 (pnr-11)
     - ECO 1
     - Source
   * - setup, slow, flow's extraction
     - +0.742 ns
     - +0.735 ns
     - ``final_wns.rpt``
   * - hold, fast, flow's extraction
     - +0.168 ns
     - +0.168 ns
     - ``final_wns.rpt``
   * - setup, every mode, sign-off
     - +0.837 ns
     - +0.823 ns
     - sign-off of each
   * - hold, every mode and corner, sign-off
     - +0.142 ns
     - +0.142 ns
     - sign-off of each
   * - power on the workload
     - 62.45 mW
     - 62.55 mW
     - sign-off of each

Adding a flop to a leaf slows that leaf. Leaves 516 and 518 came 21 and 25 ps later at the slow corner, which moved
the skew of the status outputs (``u_bist.done_q`` and ``fail_q`` sit on them) from 0.024 to 0.048 ns and took 14 ps
of flat setup slack; the clk tree's latest arrival is unchanged. The ``spi_sclk`` registers read 12 ps later at the
slow corner, although no sink was added to that tree; the next section traces it.

The spi_sclk tree's later arrival
---------------------------------

The tree runs from ``spi_sclk`` through ``clkbuf_0_spi_sclk`` and the test clock mux to ``_00543_``, then
``clkbuf_0__00543_`` (``sg13g2_buf_8``) drives the trunk ``clknet_0__00543_`` to ``clkbuf_2_0__f__00543_``
(``sg13g2_buf_16``), and seven leaf buffers clock the 49 ``u_spi`` registers. Its cells, loads, input slew and every
sink's leaf are the same in both layouts, and the trunk's own wire is not redrawn (7 segments, 432.2 um, 206 ohm in
both DEFs and SPEFs).

The ECO rerouted ``u_erasure.erased[0]``, which gained the new flop ``u_regs.erased_q[0]`` and two gates of the new
cones and lost a swept one. Its new route puts 139 um of Metal4 on the track next to the trunk (x = 1417.92 um
against 1418.40 um, the 0.48 um pitch), a track that was empty in release 1.0. The trunk carries no non-default rule
(the tree's rule covers only the nets ahead of the clock mux), so the track was legal. Timed at the slow corner in a
session with that corner alone, on sign-off's extraction (release 1.0, then ECO; ps and fF):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Net load
     - Cell delay
     - Arrival at the output
   * - ``clkbuf_0__00543_`` driving the trunk
     - 75.4, 84.7
     - 147.9, 151.4
     - 533.2, 536.8
   * - ``clkbuf_2_0__f__00543_`` (input slew 84.0, 92.8)
     - 68.3, 69.3
     - 139.4, 144.7
     - 689.0, 700.6
   * - the 49 register clock pins
     -
     -
     - 811.4 to 854.2, 823.6 to 866.2

The trunk's wire delay to the next buffer goes from 16.5 to 19.1 ps. In the flow's slow SPEF the trunk's coupling to
``u_erasure.erased[0]`` goes from 0 to 15.0 fF, while ``net310``, now behind the new wire, couples 6.9 fF less: the
trunk goes from 75.0 to 82.8 fF. With the trunk's parasitics replaced by release 1.0's in a copy of the ECO's SPEF,
the registers' shift falls from 9.4 to 1.0 ps on average; the rest comes from new neighbours of the next net and of
leaves 2 to 5 (``eco1_03069``, ``eco1_05657``, ``eco1_05678``, ``eco1_05683``), up to 1.5 ps each, and the one
redrawn leaf, ``clknet_leaf_5__00543_``, under 1 ps. The shift is +12.0 to +13.2 ps at slow, +7.0 to +7.9 at typical
and +4.4 to +5.0 at fast on sign-off's extraction (the figures of the clock figures script), and +9.1 to +10.4,
+5.1 to +5.9 and +2.7 to +3.2 ps on the flow's SPEF. The SPI clock's period is 100 ns.

Not analysed: crosstalk. These sessions take coupling as a load to ground.
``u_erasure.erased[0]`` switches on ``clk``, asynchronous to ``spi_sclk``, so a transition beside the trunk can move a
``spi_sclk`` edge further than these figures; no run here measures by how much.

Picture
-------

``runs/eco-1_area.png`` (``scripts/eco_image.tcl``): the SRAMs, the 237 added cells and the wires of their nets,
framed around them; the release's other cells and wires are left out of the picture. The cluster in the centre band
is the register file's new logic; the wires to the south are the chain 3 scan wires and the SPI read data.

Chip
----

The chip keeps release 1.0's database; ``build/eco/chip/pnr/final.def`` is a copy of it, and the chip's GDS is
merged again with the ECO core's GDS. The ECO's frozen comparison and its goals stand at the core, which the ECO
edits. The chip's ECO configuration (``signoff/munia_chip_eco.toml``) is the chip's sign-off with the ECO core's
views and GDS, with no ``[frozen]`` table: its start would be the final layout itself, a comparison that sign-off
refuses ("frozen.start is the final layout itself"). ``make eco-chip-unchanged`` shows the DEF and netlist equal to
release 1.0's byte for byte.

Until release 1.2 the chip's configuration froze the whole chip database against release 1.0's and listed the stop
as a fault of sign-off in two ``tool:`` rows of ``signoff/pending``; that was the configuration's fault (design
review, ER-6), and release 1.2 removes the table and both rows.

Spare cells
-----------

The core has no spare cells, and none can go into this die. The die was sized at RTL freeze for the specification's
53% utilization (run pnr-09), with no spare budget, and every cell of the frozen design serves its function. A
spare set added now would itself be a change of every mask, and a fix after tape-out that uses it needs the set in
the base layers from the start. It therefore belongs to the next revision, whose die is sized with it.

A set for metal-only changes, 24 groups spread over the core, each of the cells below with one ``sg13g2_tielo`` for
their inputs, would take 312 cells and 5,269 um2 (areas from the kit's cell LEF):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - Cell
     - In a group
     - um2 each
   * - ``sg13g2_sdfrbpq_1`` (scan flop)
     - 2
     - 63.50
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - 7.26, 7.26, 5.44
   * - ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_1``
     - 1 each
     - 10.89, 9.07, 18.14, 7.26
   * - ``sg13g2_tielo``
     - 1
     - 7.26

That is 1.1% of the ECO core's 490,842 um2 of standard cells. Counted as ``scripts/core_utilization.py`` counts run
eco-1's DEF (cells and macros over the core's 2,407,876 um2, fill and decap left out), it takes the core from 53.3%
(490,842 + 792,088 um2) to 53.5%.

Not checked or left open
------------------------

- The exact cycle in which the engine reset begins cannot be seen at the pins, so the bench does not place an onset
  in that cycle (``tb/README.rst``); the RTL sets the onset's bit and the reset leaves it.
- The scan chain order now has three long hops in chain 3; no limit binds scan wire length.
