Run impl-2-02: implementation 2's layout
========================================

``make impl2-timing`` and ``make impl2-images`` at the stages' first commit: the patched RTL's netlist in release
1.0's outline, every clock net shielded, four repair rounds on the crosstalk bound's parasitics
(``doc/plan.rst``, "Implementation 2"; the trials before it are run impl-2-01). The layout takes about seven minutes
on eight threads, the extraction and the bound's parasitics of each stage included.

.. image:: impl-2-02_routed.png
   :width: 600
   :alt: routed implementation 2 core, run impl-2-02

``impl-2-02_shields.png`` shows a window of 46 x 30 um in the filter street with only the clock nets and their
shields drawn: each clock wire on Metal3 (green), Metal4 (olive) and Metal5 (magenta) runs between two shields one
track away, broken where a via or another net's shape stands within the spacing. The wide blue bar is a top strap.

.. image:: impl-2-02_shields.png
   :width: 400
   :alt: clock wires and their shields in the filter street, run impl-2-02

Layout
------

- 29,710 cells but fill and decap, 53.2% utilization (``scripts/core_utilization.py``), design area 1,280,831 um2.
- The floorplan stage gave release 1.0's die (2,269.44 x 1,081.08 um) and 282 rows.
- 747 clock nets under ``CLOCK_SHIELD``; each SRAM hangs three levels above its capture registers' leaves, and four
  branch drivers were sized up to ``buf_8`` (``7_cts.log``)::

      cts: clkbuf_8_60_0_clk from sg13g2_buf_1 to sg13g2_buf_8 for clkbuf_macro_u_engine_g_coef3_u_coef3_u_mem

- No violation of the router's check at any stage after routing, no antenna violation.

Wire in mm, from the final DEF:

.. list-table::
   :header-rows: 1

   * - Layer
     - Signal wire
     - Clock wire
     - Shields and ties
   * - Metal2
     - 354.6
     - 3.2
     - none
   * - Metal3
     - 552.7
     - 26.0
     - 45.0
   * - Metal4
     - 284.8
     - 41.4
     - 103.4
   * - Metal5
     - 453.0
     - 38.5
     - 77.0
   * - all
     - 1,645.1
     - 109.2
     - 225.4

Shields, from the last round's report (``15_repair_routed_shields.rpt``)::

    layer     clock sides um  shielded um   share
    Metal2            1042.2          0.0    0.0%
    Metal3           50099.4      42501.8   84.8%
    Metal4           82432.7      68820.7   83.5%
    Metal5           77074.0      76618.7   99.4%
    all             210648.2     187941.2   89.2%
    pieces 20652: tied 14825 (11231 to VSS, 3594 to VDD), tied by a via to a crossing shield 653, joined to a shield
    on their track 12, left out untied 4864, left out between shields of both nets 0

Repair rounds
-------------

Each round's reading of the stage before it, under the bound (flow's constraints but round 13's, which are the test
modes'), and the nets it changed:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup slow
     - Hold slow
     - Hold fast
     - Nets changed
   * - 12, operation, interface delay cells
     - -1.072
     - -0.197
     - -0.129
     - 1,668
   * - 13, test modes
     - +5.383
     - -0.139
     - -0.128
     - 378
   * - 14, operation
     - -0.002
     - -0.067
     - -0.077
     - 465
   * - 15, operation, hold alone
     - +0.117
     - +0.072
     - -0.037
     - 188

Timing
------

On the rules' extraction of the final layout, core level, one session a mode and corner
(``scripts/crosstalk_bound.tcl``'s sessions on the flow's files). Worst slack in ns; no negative total.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Bound
     - Extended
     - Hold
     - Bound
     - Extended
   * - func, bist, slow
     - 0.762
     - 0.638
     - 0.105
     - 0.395
     - 0.394
     - 0.310
   * - func, bist, fast
     - 4.166
     - 4.165
     - 4.149
     - 0.142
     - 0.140
     - 0.102
   * - shift, capture, slow
     - 5.943
     - 5.837
     - 5.396
     - 0.395
     - 0.394
     - 0.379
   * - shift, capture, fast
     - 8.327
     - 8.294
     - 8.155
     - 0.142
     - 0.140
     - 0.134

The worst extended setup endpoint is ``u_engine.g_coef3.u_coef3.u_mem/B_DIN[0]``, the worst extended hold endpoint
``u_engine.u_coef2.u_mem/B_DIN[14]`` at the fast corner. Crosstalk-2's two worst paths now have:

- ``u_engine.g_coef3.u_coef3.u_mem/B_DIN[11]``, setup, slow: +0.218 ns (-0.680 on ECO 2). The launch clock arrives
  at 2.205 ns late and the SRAM's at 1.877 ns early, so the SRAM still leads its write data's register; the repair
  took the rest.
- ``u_engine.u_coef2.u_mem/B_DIN[19]``, hold: +0.488 ns slow, +0.214 ns fast (-0.450 and -0.250 on ECO 2).

Each SRAM's clock leads the mean of its capture registers (``final_macro_clock.rpt``), by 0.132 to 0.600 ns at the
slow corner and 0.027 to 0.249 ns at the fast one, ``u_coef3`` the least. Setup skew on ``clk`` is 1.07 ns in the
router's report (``final_skew.rpt``), against 0.54 ns on ECO 2's core.

What failed or went unchecked
-----------------------------

- The figures above are the flow's, on OpenROAD's extraction; sign-off's own extraction, its checks and our own
  checks on both levels are in the sign-off of implementation 2.
- 10.8% of the clock wire sides stay unshielded: 1.0 mm of ways into pins on Metal2, and pieces that no tie or via
  reached (4,864). The bound counts their coupling.
- The clock tree was built without the shields' capacitance; its skew doubled against ECO 2's, and the SRAMs' leads
  come from hanging them higher and sizing their branches, not from a tree balanced for shielded wires.
