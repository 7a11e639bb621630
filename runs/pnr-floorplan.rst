Core floorplan trials, pnr-01 to pnr-05
======================================

These runs settled the gaps and keep-outs of the core's floorplan. Every one placed the same netlist, the
synthesis of commit 98841ef (23,370 cells, 4,222 registers), with the layout stages of ``make place`` and the
reports of ``make pnr-reports``. Each trial differs from the one before in one setting, given by the file in
``runs/trials/``; pnr-05 is the committed ``flow/settings.tcl``. The figures are in ``runs/runs.csv``.

The floorplan
-------------

The core is 2,258.9 x 1,084.9 um inside a 2,269.4 x 1,100.0 um die. The height is 287 rows, the most that the
pads' 1,100 um allows. The width is set by row B, whose three two-port macros and its gap need 2,258.5 um; the
area at 53% would give only 2,137.8 um, because the cells (437,100 um2 at scan size) are fewer than the
planned 510,000 um2. Utilization is therefore 50.2% at the floorplan and 51.4% once placed.

.. list-table::
   :header-rows: 1

   * - Band
     - From y (um)
     - Height (um)
     - Cells
     - Density (pnr-05)
   * - row A (``u_coef0`` to ``u_coef2``, R0)
     - 952.6
     - 137.0
     - none
     -
   * - street
     - 590.6
     - 362.0
     - 17,774
     - 36.1%
   * - row B (``u_coef3``, ``u_hist``, gap, ``u_pmet``, MX)
     - 453.6
     - 137.0
     - none in the gap
     -
   * - centre band
     - 220.8
     - 232.8
     - 8,816
     - 33.0%
   * - row C (``u_pdec``, gap, ``u_psub``, ``u_erase``, MX)
     - 102.1
     - 118.8
     - 985 in the gap
     - 36.3% in the gap
   * - south band
     - 7.6
     - 94.5
     - 32
     - 0.8%

The street is fullest in its middle: 57.2% and 50.8% in the two middle quarters of its width, 17.5% and 19.1%
at its ends. The south band holds only the 23 registers that take or drive the bus ports, the clock buffers
and the tie cells. The rest of the AFE, framer and serializer logic goes to row C's gap and the centre band,
where its other nets lead.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow, edges / tracks
     - In row B's gap
     - WNS (ns)
   * - pnr-01
     - rows as first planned: 120 um gap in row B with rows in it, row C's gap at its east end
     - 152 / 232
     - 50 tracks
     - 1.19
   * - pnr-02
     - rows of row B's gap removed
     - 40 / 61
     - 1
     - 1.16
   * - pnr-03
     - row C's gap between ``u_pdec`` and ``u_psub``
     - 43 / 47
     - 0
     - 1.16
   * - pnr-04
     - slits beside macros closed below Metal5
     - 26 / 48
     - 12
     - 1.16
   * - pnr-05
     - row B's gap 140 um
     - 3 / 4
     - 0
     - 1.19

We saw in pnr-01 that row B's gap holds the 267 nets between the street and the centre band on Metal2 and
Metal4 (65% of the Metal4 tracks there in pnr-05), and that the cells which the placer put into the gap took
its pin tracks and its rail vias. Removing the gap's rows (``clear_gaps``) took the gap's overflow from 50
tracks to 1.

Row C's gap first sat at the east end, under the decoded-data pads. The AFE pads are at the west end and the
framer's in the middle, so we moved the gap between ``u_pdec`` and ``u_psub``, where it lies within 800 um of
every bus pad. On an earlier netlist of the RTL in progress we had also held the whole AFE, framer and
serializer units to the south band; with the gap at the east end that put 1,407 overflowing edges into the
south band, from FIFO nets running along it. Only the port registers are held there now.

The remaining overflow of pnr-03 lay in the 5 um slits between ``u_coef3`` and ``u_hist`` and between
``u_pmet`` and the die edge (capacity 12, usage 20 on 20 edges each). Closing them below Metal5 sent those nets
to the gap, which then overflowed by 12 tracks (pnr-04). A gap of 140 um in place of 120 um (pnr-05) cured it
and widened the core by 20 um. What is left is 3 edges in the centre band::

    region                 over edges over tracks   track use from the guides,  Metal2  Metal3  Metal4  Metal5
    street                          0           0                                19.1%   25.4%   17.6%   20.7%
    centre                          3           4                                16.4%   28.5%   13.6%   19.5%
    row B gap 1416                  0           0                                32.6%    3.1%   65.6%    4.0%
    row C gap 789                   0           0                                20.5%   32.6%   18.5%    6.9%
    whole core                      3           4

The gap's own tiles, from ``scripts/overflow_map.py`` (vertical tracks of Metal2 and Metal4 taken by the
global routes in each 7.2 um gcell, in tenths, north at the top; the row of 5s and 6s at the bottom is the
centre band's edge and the top row the street's)::

    row B gap 1416: vertical track use per 7.2 um gcell, north at the top, tenths (X: overflow)
      76466655563554565644
      55554444444444555533
      55554444444444555533
      54444544444444564443
      44544564464444555433
      44544564464444555433
      44444544444445445433
      44544544444445445433
      44444544444445444443
      44444544444445444433
      44444544444445444433
      55444544444445344433
      44454544444445345533
      54555544444445345533
      44545544444445345533
      44545544444445345533
      44455444444445345533
      55555445444445445433
      65466636665555456643

No tile of the gap overflows.

Timing and scan in pnr-05
-------------------------

Setup is met at the slow corner with 5% derate and the constraints' uncertainty, with ideal clocks. The worst
path is an SRAM read into its capture register (``u_engine.u_coef0.u_mem`` to ``rd_data[15]``, 5.53 ns for
6.72 ns), so the 336 capture registers sit at their pins with no cell in front. The chains hold 972, 971, 972
and 971 registers, and ``make check-floorplan`` passes its 12 checks.

The early sign-off of the placed DEF (``signoff run signoff/munia_core.toml --early``) gives SIGNOFF PARTIAL
with lock, sdc, constrained and exceptions passing (41, 33 and 3 items). A static drop estimate on the placed
grid, with an input activity of 0.1 and no clock tree (22 mW), reads 0.26% on VDD and 0.22% on VSS against the
specification's 2%; it stands only for the strap sizes, since the sign-off's drop check needs the workload's
activity.

pnr-06 is the committed flow on a later synthesis (commit f58b1d3, 23,428 cells): WNS +1.14 ns, no global-route
overflow anywhere, chains of 972, 971, 972 and 971 registers, 12 of 12 floorplan checks and the same early
sign-off verdict, written to ``build/signoff_early_core``.

What is not checked yet
-----------------------

- Nothing here is routed, so there is no DRC count. The overflow map is the global router's.
- Hold is timed with ideal clocks. The worst hold miss, -0.62 ns, is into ``u_pmet``'s ``B_DIN``, whose hold
  time is 0.94 ns; the clock tree and its hold repair come after placement.
- The constraints' check lists five endpoints as unconstrained: the ``dd_clk`` port and the first ``SCD`` of
  each chain, which have a maximum delay from ``scan_in`` but, by the constraints, no hold check. The early
  sign-off's ``constrained`` check passes.
