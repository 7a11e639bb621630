Lane count against the cell target
==================================

Run: ``make -k synth-lanes`` on the RTL as of commit ``7d0aa81``, which builds the core with ``LANES`` set to 3, 4, 5
and 6 in the build only (``build/core/synth_lanes/N``). The RTL and the layout keep their default of 4.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Standard cells
     - Flops
     - Macros
     - Result
   * - 3
     - 21,336
     - 3,984
     - 8
     - built
   * - 4
     - 23,419
     - 4,222
     - 9
     - built, the same netlist as ``make synth``
   * - 5
     - 25,700 (estimate)
     - 
     - 11
     - refused by the RTL
   * - 6
     - 27,800 (estimate)
     - 
     - 12
     - refused by the RTL

Lanes 5 and 6 stop at elaboration::

    ERROR: [SV-001] rtl/filter_engine.sv:50: filter_engine: LANES = 5 needs a 38-bit history word, wider than the
    32-bit history memory u_hist (munia_core.u_engine.g_history_too_wide)

Above four lanes the history word no longer fits one 256x32 macro, and the specification makes that a new plan of
memories, rows and die that is reviewed before layout. The two estimates add the measured step from 3 to 4 lanes
(2,083 cells, one lane with its coefficient memory's wrapper) once or twice, and about 200 cells for the second
history macro's wrapper.

Choice
------

The plan's 30,000 cells include about 4,000 that the layout adds (clock tree, repair and hold buffers). A trial
placement of four lanes already held 27,560 cells before its clock tree, so four lanes will end near 28,000 to
29,000 cells. Five lanes would come to about 30,000 by the estimate above, but only after the reviewed change of the
history memory and the floorplan. We keep ``LANES`` at 4, which is the nearest count that the RTL and the floorplan
accept; three lanes would end near 25,500.

Not run
-------

- Lanes 5 and 6 were not synthesized, so their rows are estimates.
- No lane count other than 4 was placed.
