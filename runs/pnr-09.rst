Core at 53% utilization, pnr-09
===============================

Run pnr-08 left the routed core at 52.0% against the 53% of the specification. Row B (four two-port macros and
the 140 um crossing gap) sets the core width at 2,258.9 um, wider than the 2,217 um that the cell area asks for,
and the core took the full 1,084.9 um that the pads leave. The floorplan sized the core from the scan-size estimate
of the cells (427,191 um2), while the clock tree, timing repair and the hold delay cells bring the routed core to
about 1.13 times that.

Fix
---

- ``flow/floorplan.tcl`` counts the cells at their routed size (``cell_growth`` of 1.13 in ``flow/settings.tcl``,
  measured on pnr-08) and, where the macro rows set the width, gives up whole rows down to the count that meets
  53%: 282 rows, 1,065.96 um. The south band under row C takes the 18.9 um, from 94.5 to 75.6 um.
- The chip's layout now depends on the core's abstract and GDS, so the chip was rebuilt with the new core.

The first layout of this floorplan, pnr-09a (commit d28634e), failed two checks of sign-off that pnr-08 had passed
by the chance of its placement (the run was stopped once they had failed)::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]
    fail removal/shift/slow_1p08V_125C: -0.53002 ns (at least 0), rst_n to u_spi.shift_q[9]$_DFFE_PN0P_/RESET_B; 55 of 3732 endpoints miss
    fail removal/capture/fast_1p32V_m40C: -0.28672 ns (at least 0), rst_n to u_spi.shift_q[9]$_DFFE_PN0P_/RESET_B; 79 of 3732 endpoints miss

The scan stitch connected each chain's last register straight to its ``scan_out`` port, so the port shared that
register's net with logic, and the repair had buffered only three of the four by chance. In shift and capture the
reset bypass takes ``rst_n`` straight to every register's reset, timed against ``clk`` behind the SPI test clock
mux. The layout's own timing mode does not time those muxes, so the hold repair never saw the removal check.

- ``flow/scan_stitch.tcl`` ends each chain on a buffer that drives its port alone.
- ``flow/eco.tcl`` puts two delay cells (``sg13g2_dlygate4sd3_1``) between ``rst_n`` and the reset tree, about
  1.1 ns at the slow corner and 0.5 ns at the fast one. In operation ``rst_n`` reaches only the reset
  synchronizers, which it must reach within one core cycle.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - pnr-08
     - pnr-09 (commit d54ce59)
   * - core
     - 2,258.9 x 1,084.9 um
     - 2,258.9 x 1,066.0 um
   * - utilization (cells and macros over the core)
     - 52.0%
     - 52.9%
   * - standard-cell area, fill and decap left out
     - 482,451 um2
     - 482,284 um2
   * - layout timing at global route, slow corner setup / hold
     - +0.273 / +0.249 ns
     - +0.484 / +0.248 ns
   * - layout timing after the ECO, slow setup / fast hold
     - +0.796 / +0.160 ns
     - +0.868 / +0.164 ns
   * - global-route overflow, detailed-route DRC
     - 2 edges, 0
     - 1 edge, 0
   * - sign-off timing (``--only timing``), setup / hold
     - +0.585 / +0.109 ns
     - +0.620 / +0.087 ns

The whole sign-off of pnr-09 is in ``runs/signoff_core.txt``.
