First full synthesis of the core
================================

Run: ``make synth`` on the RTL as of commit ``7d0aa81``, at the slow corner, in the functional mode of
``constraints/munia_core.sdc`` (140 MHz), on four threads. The flat netlist has 23,428 cells, of them 9 SRAM macros
and 4,222 flops, and 1.17 mm2 of cell and macro area. The proof of the netlist against the RTL (``make equiv``)
passed, and the early sign-off run on it (``make sdc-check``) passed lock, sdc, constrained and exceptions in all
four modes.

Cells by unit
-------------

The count by unit comes from a second build that keeps every module while it optimises across their borders
(``build/core/synth/units/units.txt``). It has 23,692 standard cells against the flat build's 23,419, so the rows
add up to that figure rather than the flat one. Memory wrappers hold the capture registers and the BIST collar of
their macro, so they are counted with BIST.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops
     - Plan's estimate
   * - four lanes
     - ``u_engine.g_lane[0..3]``
     - 6,753
     - 886
     - 11,000
   * - history control, scheduler, coefficient access
     - ``u_engine.u_history``, ``u_scheduler``, ``u_coef_access``
     - 704
     - 190
     - 1,500
   * - lane-sum adders, slicer
     - ``u_engine.u_lane_adder``, ``u_slicer``
     - 1,380
     - 178
     - 1,000
   * - rest of the engine
     - ``u_engine``
     - 472
     - 0
     -
   * - erasure detector
     - ``u_erasure``
     - 2,008
     - 389
     - 1,500
   * - trellis decoder and output FIFOs
     - ``u_decoder``
     - 5,406
     - 1,268
     - 4,500
   * - AFE and framer receivers, FIFOs, serializer
     - ``u_afe``, ``u_fr``, ``u_dd``
     - 2,502
     - 516
     - 2,000
   * - SPI and register file
     - ``u_spi``, ``u_regs``
     - 1,586
     - 364
     - 2,000
   * - BIST sequencer and the nine memory wrappers
     - ``u_bist``, ``u_*.u_coef*``, ``u_hist``, ``u_pmet``, ``u_pdec``, ``u_psub``, ``u_erase``
     - 2,569
     - 424
     - 2,500
   * - clock muxes, reset synchronizers, top-level logic
     - ``u_*_clk_mux``, ``u_rst_*``, top
     - 312
     - 7
     - 4,000 with the layout's buffers
   * - total
     -
     - 23,692
     - 4,222
     - 30,000

The lanes come out at 1,700 cells each against the plan's 2,750, and the decoder and erasure detector at a fifth and a
third above their estimates. A trial placement of an earlier build (23,426 standard cells), with the layout scripts
as they stood and in a scratch folder, held 27,560 standard cells after timing repair and before the clock tree, so
the layout had added about 4,100 by then.

Timing estimate
---------------

Synthesis reports the clock as missed by 0.41 ns, and the paths behind that figure are of three kinds::

    Path from rst_n to u_afe.fall_data_q[0]$_DFF_NN0_/RESET_B ... slack -0.411
    Path from afe_data[2] to u_afe.fall_data_q[2]$_DFF_NN0_/D ... slack -0.034
    Path from u_engine.g_lane[3].u_lane.product_first_q$_DFF_PN0_/Q to
         u_engine.g_lane[3].u_lane.accumulator_q[39]$_DFFE_PN0P_/D ... slack 0.022

- The worst are recovery paths of the chip reset into the AFE and framer domains. The estimate times them against
  the clock edges and leaves out their ``set_max_delay`` of one core cycle, which the same run's path report applies
  (5.2 ns of slack on ``rst_n``). The layout's timer decides them.
- The double-data-rate inputs of the AFE bus are 34 ps short by the estimate, within its error.
- Register to register the worst slack is +22 ps, on the second multiplier stage and the accumulator of the lanes.

The trial placement above reported +1.19 ns of setup slack with ideal clocks after its repair, and -0.66 ns of hold,
which the clock tree and hold repair still have to take up.

Not checked
-----------

- Lane counts other than four: see the lane-count record.
- The timing of the test modes, which the early run reads but synthesis does not build for.
- Hold, which synthesis does not time.
- The proof treats an x of the RTL as any value, because ``rtl/lane.sv`` (the read of ``filter_enable``) can index
  past the end of a three-bit vector. With that read bounded the proof would say more.
