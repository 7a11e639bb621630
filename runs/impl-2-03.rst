Run impl-2-03: implementation 2 after its first sign-off
========================================================

The first core sign-off of run impl-2-02's layout (``signoff/munia_core_v2.toml``, with ``--record``) failed two
checks and passed the other 27, the kit's DRC and LVS, antennas, placement and slack among them:

- clocks: ``slew/func/typ_1p20V_25C: 288.25 ps (at most 150), u_afe.fall_frame_q$_DFF_NN0_/CLK; 7 of 4125 pins
  over``, the same in the other modes. The shields about double a clock wire's load, and the drivers of the inverted
  ``afe_clk`` leaves and of ``clone_1__30173_`` (an ``inv_4``) were sized for the wire without them.
- electrical: ``port_buffers: 1 ports meet logic with no buffer or pad between: dd_data[0]``. The placement stage of
  this netlist left ``u_dd.dd_data[0]`` driving its port and a scan input, where release 1.0's had a buffer there by
  chance of its repairs.

Our own grid current check also failed on the same layout, with 47,104 supply segments matching no shape: it did not
read the technology's own vias, which the shields' ties use. The check now reads them; on ECO 2's layout its figure
stays 10.2%.

The repair rounds now size up clock tree cells whose sinks see more than 0.22 ns at the slow corner and buffer every
output port that a register or gate drives (``doc/plan.rst``, "Extraction and repair"). The rounds that followed,
each a full rebuild of the stages after routing, in this order:

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - Trial
     - Change
     - Result, flow's figures under the bound: setup / hold slow / hold fast (ns)
     - Decided
   * - L
     - clock driver sizing and output buffers in each round
     - stopped in the second round: ``ODB-0368``, a clone inverter held by the first round's hold on the tree
     - the hold lifted for the resize, the wrappers' kit cells kept
   * - M
     - as L, four rounds
     - -0.038 / +0.301 / +0.065; ``make impl2-timing`` failed as it must
     - a further setup round
   * - N
     - five rounds
     - the fourth round left -0.186 ns of setup for the hold round
     - the drift is the estimates'
   * - O
     - the estimates' layer capacitance scaled as the bound scales a typical net (1.6 for setup rounds, 0.4 for the
       hold round; 96 pF ground and 150 pF coupling in a trial's bound files)
     - the first three rounds came out exactly as before: the repair's estimates for the nets it changes do not
       follow the layers' values
     - dropped; setup margin raised
   * - P
     - setup margin 0.35 ns, four rounds
     - -0.008 / +0.378 / +0.111; ``make impl2-timing`` failed as it must, on ``u_coef3``'s write data
     - a fifth round
   * - Q
     - five rounds, the last for hold alone at 0.10 ns
     - the last round took setup from +0.052 to -0.088 ns: its delay cells land on ``u_coef3``'s write paths
     - 0.05 ns for the last round
   * - R
     - the last round's hold margin 0.05 ns
     - +0.044 / +0.353 / +0.102
     - this layout

Trials P and R were built twice at the same time, in ``build/`` and in a second build folder, on eight threads each;
both gave the same figures, and R's ``final.def`` and ``final.v`` have the same SHA-256 in both.

Layout
------

.. image:: impl-2-03_routed.png
   :width: 600
   :alt: routed implementation 2 core, run impl-2-03

``impl-2-03_shields.png`` shows the clock nets and their shields in a window of the filter street, as in run
impl-2-02.

- 30,199 cells but fill and decap, 495,199 um2 of them; 53.5% utilization against the specification's 53% within
  0.5 point (``scripts/core_utilization.py``). ECO 2's core had 490,842 um2 (53.3%); the repairs' margins cost the
  difference, and the utilization is at the edge of the tolerance.
- 16 sizings of clock cells and a buffer at ``dd_data[0]`` in the repair rounds (``12_repair.log`` to
  ``17_repair.log``); nets changed in the five rounds: 1,839, 464, 1,452, 156, 56 and 26.
- Shields on 89.0% of the clock wire sides (Metal3 85.0%, Metal4 82.9%, Metal5 99.4%, Metal2 none of 1.0 mm), 225.7 mm
  of shield and tie metal, 109.4 mm of clock wire, 1,658.7 mm of signal wire in all.
- Each SRAM's clock leads its capture registers, ``u_coef3`` the least (0.036 ns at the fast corner).

Timing on the rules' extraction, core level, ``scripts/crosstalk_bound.tcl``'s sessions on the flow's files, worst
slack in ns (bist and capture read as func and shift in run impl-2-02):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Bound
     - Extended
     - Hold
     - Bound
     - Extended
   * - func, slow
     - 0.700
     - 0.584
     - 0.044
     - 0.402
     - 0.398
     - 0.352
   * - func, fast
     - 4.155
     - 4.154
     - 4.126
     - 0.116
     - 0.116
     - 0.106
   * - shift, slow
     - 6.391
     - 6.258
     - 5.873
     - 0.402
     - 0.398
     - 0.378
   * - shift, fast
     - 8.505
     - 8.464
     - 8.344
     - 0.141
     - 0.140
     - 0.128

The worst extended endpoints are ``u_engine.g_coef3.u_coef3.u_mem/B_DIN[17]`` (setup) and ``B_DIN[2]`` of the same
SRAM (hold at the fast corner).

Sign-off
--------

``signoff run -j 6 signoff/munia_core_v2.toml --record`` on this layout (1,857 s before, about 35 minutes here), the
first run of the configuration, so its figures went to ``runs/signoff.csv`` and were not compared (excerpt
``runs/signoff_core_v2.txt``; the chip's is ``runs/signoff_chip_v2.txt`` and the bound's
``runs/crosstalk_bound_impl2.txt``)::

    SIGNOFF FAIL munia_core_v2 (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels,
    faults, record
    fail slew/func/typ_1p20V_25C: 245.01 ps (at most 150), u_afe.rise_data_q[3]$_DFF_PN0_/CLK; 5 of 4125 pins over

The same item fails in bist, shift and capture. Every other check passed, among them the kit's DRC (862 rules), LVS,
antennas, placement, routing, equivalence with the RTL, slack (+0.700 ns setup at the slow corner, +0.116 ns hold at
the fast one, every mode), electrical limits (``port_buffers`` among them) and IR drop (0.071% on VDD).

The pins over are the AFE capture registers of ``afe_clk``'s rising half, on two leaf nets
(``clknet_leaf_19__00544_`` and ``clknet_leaf_20__00544_``) that each join registers under different AFE pads. With
the shields such a net carries 0.21 pF of wire behind an ``inv_16``, whose edge leaves it at 41 ps and reaches the far
register at 245 ps. The clock sizing of the repair rounds had already taken both inverters to the largest size. A
trial that moved a cell at the largest size to the middle of its sinks made the trunk worse (``clkbuf_3_0_0_clk`` at
1.3 ns) and was dropped. Mending it needs the tree to split those leaves, or to be built for the shields' load; the
item stands in ``signoff/pending``.

Sign-off's other figures against release 1.3's core (run crosstalk-1):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Implementation 2
   * - placed cells, cell area
     - 29,938, 490,842 um2
     - 30,218, 495,199 um2
   * - utilization
     - 53.3%
     - 53.5%
   * - signal wire
     - 1,632.7 mm
     - 1,597.4 mm
   * - clock insertion (mean, ``clk``, slow), skew, port skew
     - 1.78, 0.225, 0.152 ns
     - 2.08, 0.426, 0.265 ns
   * - clock slew, typical corner
     - 88 ps
     - 245 ps
   * - power on the workload (clock share)
     - 62.6 mW (10.1)
     - 64.0 mW (11.5)
   * - static IR drop, VDD
     - 0.056%
     - 0.071%

Our own checks at the core on this layout: scan shift through the four chains (947, 948, 947 and 947 flops), capture
(114,712 bits compared, none wrong), unknown outputs after reset, BIST with stuck bits, utilization (53.5%), grid
current (19.1% of the DC limit), and the strict antenna deck all passed.

Correlation
-----------

Sign-off's parasitics of this layout equal the flow's rules' extraction (``rules/final_*.spef``): 30,574 nets,
182.52 pF ground and 64.58 pF coupling at the typical corner in both, the files differing only in their header. The
flow's files timed one mode and corner a session (``scripts/crosstalk_bound.tcl``'s ordinary analysis) give sign-off's
worst slacks to the picosecond; the router's own timer read the bound's files within 2 ps of that session on a trial
layout (run impl-2-01, trial A).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow, flow / sign-off
     - Hold slow
     - Setup fast
     - Hold fast
   * - func, bist
     - 0.700 / 0.700
     - 0.402 / 0.402
     - 4.155 / 4.155
     - 0.116 / 0.116
   * - shift, capture
     - 6.391 / 6.391
     - 0.402 / 0.402
     - 8.505 / 8.505
     - 0.141 / 0.141

Sign-off's typical corner, which the flow does not time, gives +2.872 ns setup and +0.241 ns hold.

Crosstalk bound
---------------

``make own-crosstalk`` with implementation 2's layouts and sign-off's parasitics of both levels (``build/impl2/own/
crosstalk/bound.log``)::

    PASS crosstalk bound: worst setup 0.584 ns, worst hold 0.116 ns with coupling x2.0 late and x0.0 early; at every
    tabulated spacing, worst setup 0.044 ns, worst hold 0.106 ns; 2 levels, 4 modes, 2 corners

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup
     - Bound
     - Extended
     - Hold
     - Bound
     - Extended
   * - core func, bist, slow
     - 0.700
     - 0.584
     - 0.044
     - 0.402
     - 0.398
     - 0.352
   * - core func, bist, fast
     - 4.155
     - 4.154
     - 4.126
     - 0.116
     - 0.116
     - 0.106
   * - core shift, capture, slow
     - 6.391
     - 6.258
     - 5.873
     - 0.402
     - 0.398
     - 0.378
   * - core shift, capture, fast
     - 8.505
     - 8.464
     - 8.344
     - 0.141
     - 0.140
     - 0.128
   * - chip func, bist, slow
     - 0.700
     - 0.584
     - 0.044
     - 0.164
     - 0.398
     - 0.352
   * - chip func, bist, fast
     - 3.776
     - 3.815
     - 3.803
     - 0.013
     - 0.140
     - 0.106
   * - chip shift, capture, slow
     - 6.900
     - 6.779
     - 6.394
     - 0.402
     - 0.398
     - 0.378
   * - chip shift, capture, fast
     - 8.718
     - 8.678
     - 8.558
     - 0.141
     - 0.140
     - 0.128

At the flat chip the ordinary analysis reads less hold in func and bist (+0.013 ns at the fast corner) than the bound
(+0.140 ns), and less setup at the fast corner, which the bound should not give; the core reads alike in all three.
We have not found the cause; the bound's own figures pass either way, and sign-off's chip timing is in the chip's
report.

The chip
--------

The chip is release 1.0's database with this core's GDS merged in; ``make impl2-unchanged`` compares the core's
abstract with release 1.0's but for the pins' antenna areas, which follow the new wiring. ``signoff run
signoff/munia_chip_v2.toml -j 4 --record``, started on the layout above:

- ``slack``: hold misses at one endpoint, ``hold/func/fast_1p32V_m40C: -0.02022 ns (at least 0), afe_frame to
  u_core/afe_frame``, the same at the typical corner and in bist. The chip times the core through its Liberty views;
  flat (``make own-flat-timing``) the same path keeps +0.013 ns, from the ``afe_frame`` pad to
  ``u_core/u_afe.fall_frame_q``, whose clock comes 1.574 ns after the pad's edge at the fast corner. The shielded
  ``afe_clk`` tree reaches the AFE's falling-half register later than release 1.3's, and the core's repairs keep its
  own budget at the pin, not the chip's.
- ``lvs``: ``error inside/munia_core: nothing shows that this macro is clean``, since the core's own sign-off is
  open.
- ``ir`` passed with 0.00% drop: the run drew no current into the core, where release 1.3's chip dropped 6.98 mV at
  ``u_core``. Our grid current check then printed PASS at 0.0% of the limit, which we do not take as a pass.
- ``drc``: ``rule/metal1_pin_Offgrid: 2304`` Metal1 pin shapes off the 5 nm grid, from (2599.77, 540.46) in
  ``munia_chip``. The core's own deck passed on its GDS and release 1.3's chip had no such marker; not yet traced.
- ``levels``: ``munia_core: no run of its own has judged this GDS``. The core's GDS was streamed again after its
  sign-off (the same layout, new stamped dates); in ``make signoff``'s order the core's run judges the GDS that the
  chip merges.
- Routing, antennas, placement, electrical limits, clocks, bench, gate-level simulation, coverage and mutants
  passed::

      SIGNOFF FAIL munia_chip_v2 (not signed off): 26 passed; failed: drc, lvs, slack, levels; not applicable:
      frozen, rebuilt, faults, record

Our own checks at the chip: scan shift, capture and BIST at the pads, flat timing (+0.700 ns setup, +0.013 ns hold
over 4 modes at 2 corners), I/O supply drop (0.0039%), timing reports and the strict antenna deck passed; clock slew
is N/A (no limit in the constraints) and clock figures print figures only. The rows of ``signoff/pending`` hold the
open items of both levels.
