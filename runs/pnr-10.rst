Clocks through the tree after CTS, pnr-10
==========================================

Every layout stage after the clock tree reads the database and the constraints again. Up to run pnr-09 those
sessions left the clocks ideal: only the tree stage itself timed them through the tree. The repairs at global
route and in the ECO, the stage reports and the core's timing views therefore counted no insertion delay, while
sign-off and the flat timing check count it in full.

What it cost
------------

- The flow's own figures did not follow sign-off's: pnr-09 ended at +0.868 ns of setup in the flow and +0.620 ns in
  sign-off, and the ECO's hold margin (0.15 ns) had been raised for a gap that was in fact the missing tree.
- The core's timing views had no tree in their arcs: at the fast corner the view of pnr-09 gave ``afe_data[1]`` a
  hold constraint of -1.112 ns against ``afe_clk``, the data path alone, and at the slow corner ``dd_data[0]`` a
  clock-to-output of 0.754 ns, where the view of pnr-10 gives 2.245 ns. The chip's run of chip-03 therefore read
  hold at the AFE inputs as +0.723 ns, where flat timing across both levels read +0.061 ns. Sign-off of the chip
  times the core by its views as given, so its interface figures of chip-03 were not those of the layout; the flat
  check was.

Fix
---

- ``flow/load_corners.tcl`` sets ``set_propagated_clock [all_clocks]`` after reading the constraints in every
  session after the tree (global route, antenna repair, detailed route, fill, ECO, final reports and each timing
  view), and ``flow/cts.tcl`` does the same where it reads them again once the tree is built.
- Nothing else changed: floorplan, placement, tree, margins and the ECO's delay cells are those of pnr-09, and the
  layout rebuilt from the same synthesized netlist into an empty folder (commit 9c8db9b) gave the same DEF,
  netlist, parasitics and views byte for byte.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - pnr-09
     - pnr-10 (commit bc26660)
   * - standard-cell area, fill and decap left out
     - 482,284 um2
     - 488,934 um2 (the repairs now see the tree; 53.2% utilization)
   * - layout timing at global route, slow setup / slow hold / fast hold
     - +0.484 / +0.248 / +0.100 ns (ideal clocks)
     - +0.407 / +0.258 / +0.100 ns
   * - layout timing after the ECO, slow setup / fast hold
     - +0.868 / +0.164 ns (ideal clocks)
     - +0.720 / +0.168 ns
   * - global-route overflow, detailed-route DRC
     - 1 edge, 0
     - 0, 0
   * - sign-off timing, setup / hold
     - +0.620 / +0.087 ns
     - +0.804 / +0.142 ns

The flow's final setup now lies 0.08 ns below sign-off's and its fast hold 0.03 ns above it. At the chip (run
chip-04) the views and flat timing now agree at the interface: hold at the AFE inputs at the fast corner is
+0.464 ns by the views (``afe_frame``) and +0.44 ns flat (``afe_frame`` to ``u_afe.fall_frame_q``), and setup of
the AFE inputs at the slow corner +1.664 ns by the views and +1.68 ns flat (``afe_data[0]`` to ``rise_data_q[0]``); these flat
figures come from a session of ``scripts/flat_timing.tcl`` with reports from and to the ports added, run by hand. The core's sign-off
of pnr-10 (``signoff run signoff/munia_core.toml --record``, commit bc26660, 24 minutes on eight cores) gave
SIGNOFF PASS with 29 checks; its excerpt is in ``runs/signoff_core.txt``. The chip was laid out again round this
core as run chip-04 (``runs/chip_layout.rst``).
