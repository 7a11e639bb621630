Port budgets from the clock pins, pnr-08
========================================

The first chip-level sign-off run read the core through its Liberty view and found hold missing on every AFE input
(worst ``afe_data[1]``, -0.95 ns at the slow corner, -0.39 ns at the fast corner) and on ``scan_in`` in shift and
capture (-0.73 ns)::

    fail hold/func/slow_1p08V_125C: -0.94628 ns (at least 0), afe_data[1] to u_core/afe_data[1]; 8 of 18 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.73496 ns (at least 0), scan_in[1] to u_core/scan_in[1]; 3 of 3 endpoints miss

The core's input budgets counted from the mean clock arrival at its registers, so the core's own timing took the
1.3 ns of clock insertion as already spent outside. At the chip the bus clock and its data enter through pads of
one kind and meet at the core's pins, so the insertion inside the core is what the data must be held behind.

Fix
---

- ``constraints/munia_core.sdc`` times the AFE, framer, SPI and tester ports from the clock at its port
  (``-clock``, no mean arrival), and ``signoff/munia_core.toml`` holds those budgets ``against = "pin"``. The hold
  repair then delays the inputs inside the core.
- Sign-off still read hold missing on ``spi_mosi`` (-0.02 ns at the fast corner in func, -0.06 ns in shift) and on
  ``fr_sym[3]`` (-0.03 ns in shift), where the test clock muxes put those flops on ``clk``, which the layout's own
  timing mode does not time. A wider hold margin in the ECO stage changed nothing on them. The ECO stage now puts a
  delay cell on each framer and SPI data input, whose budgets leave over 20 ns of setup. The AFE inputs, with under
  a nanosecond of setup to give, keep hold without one.
- A first try that widened the input hold of the layout's mode by 0.2 ns moved the scan stitching and left
  ``scan_in[2]`` 1.25 ns short of hold; it was dropped.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Sign-off of the core
     - pnr-07 (mean arrival)
     - pnr-08 (clock pins)
   * - setup, slow corner
     - +1.164 ns
     - +0.585 ns (the AFE inputs, now timed from their clock pin)
   * - hold, worst corner and mode
     - +0.072 ns
     - +0.109 ns
   * - power on the workload
     - 61.6 mW
     - 61.7 mW
   * - cell area
     - 479,294 um2
     - 482,451 um2
   * - verdict
     - SIGNOFF OPEN: mutants (and the pending rows of that time)
     - SIGNOFF OPEN: mutants only (``runs/signoff_core.txt``)

Every other check of the core passed in the run on commit 6bba186: timing in all four modes at all three corners,
routing, DRC, LVS, antennas, grid, drop (0.035% against 2%), bench, coverage, gate-level simulation and equivalence.
