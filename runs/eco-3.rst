ECO 3: sweep reference and test-mode assertions
===============================================

ECO 3 mends two faults of the RTL frozen at release 1.0, as a change on release 1.3's routed core (ECO 2, run
crosstalk-1). The RTL, model and benches of the release stay as they are: ``eco/eco3_rtl.patch`` and
``eco/eco3_bench.patch`` go onto ECO 1's patched copy, the copy is synthesized with the release's script, and
``flow/eco_function.tcl`` edits ECO 2's routed database. ``make eco3`` runs it all from committed files, with release
1.0, ECO 1 and ECO 2 rebuilt first. The layout came from that flow at commit 1a1d745 and stays the same through
commit f83ecfd, whose files the sign-off runs with ``--record`` read (run **eco-3**, ``runs/signoff_core_eco3.txt``,
``runs/signoff_chip_eco3.txt``).

The faults
----------

The sweep at the end of an engine reset writes every coefficient word with zero except lane 0, word
``p*24 + FFE_REF`` of each pair, which gets 1.0. ``filter_engine.sv`` compared each word's index with the live
``FFE_REF`` register, so a write that acted inside the sweep changed the tap half-way. After a BIST run started with
``SOFT_RESET`` clear the sweep starts by itself, and a write can meet it: from 2 to 14 at about word 14 of pair 0,
pair 0 ended with taps at 2 and 14; from 14 to 2 at about word 8, with none, which leaves the equalizer at ``y = 0``
where decision-directed adaptation cannot open it.

In test mode the engine reset no longer resets the write sides of the two input FIFOs, while it keeps their read
sides cleared (``SOFT_RESET`` is 1 from the chip reset). Capture patterns then fill a FIFO, and its assertion
``write_not_full``, qualified by the write side's reset alone, failed on input that the integration notes allow.

The mends
---------

- Four registers ``u_engine.sweep_ref_q[3:0]`` take ``FFE_REF`` in every cycle in which the sweep does not write
  and hold it through the 96 writes, so the sweep uses the value of its first edge out of reset; the comparator reads
  them in place of the register.
- ``async_fifo`` takes ``test_mode`` (through the AFE and framer receivers) for its assertions, and
  ``write_not_full`` is off in test mode, where a full FIFO simply refuses a write.
- The erasure detector's ``window_sum_matches`` is checked outside test mode only. The broad capture phase of the
  new bench part found it failing in the four-state simulator: with the macros bypassed, the passes read SRAM
  capture registers that keep their unknown power-up value, and the sum and its shadow copy compare as unknown. It
  is the same cause, a check of normal operation on legal capture input. No other assertion fired in that phase.

Every other register that a unit uses over several cycles of one operation was read for the first fault. The step
sizes, enables and the adaptation decision are taken once at the start of a pass, the erasure weight with each
symbol, and the coefficient access fields when the access is accepted; the slicer mode and the erasure thresholds
are used in a single cycle of each result. The sweep was the only case.

Tests
-----

The bench's patch adds a part to two of the twelve runs, since sign-off takes no more than twelve (``tb/README.rst``
in the patched copy):

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - Added part
     - Without the RTL patch (``make eco3-bench-before``)
   * - ``test=bist``
     - ``FFE_REF`` written with its 48th edge 4 to 94 cycles after ``bist_done`` (the start-to-done time measured at
       the pin first, 2,568.75 cycles), 2 to 14 and 14 to 2, so that it meets every pair's part of the sweep in both
       directions; lane 0 read back; exactly one 1.0 tap a pair at the old value, and the new one from the next sweep
     - ``BENCH FAIL bist: 63 errors, first at cycle 285365: sweep_reference: FFE_REF 2 to 14, 48th edge 12.25
       cycles after bist_done: pair 0 word 14 reads 400000, expected 000000``
   * - ``test=fifo``
     - scan capture at 25 MHz from a chip reset: a framer symbol every cycle and an AFE word every two cycles with the
       engine held in reset, then 10,000 cycles of random pattern data with ``rst_n`` pulses and SPI frames on
       ``clk`` that clear ``SOFT_RESET`` and start BIST in capture; no assertion may fail
     - ``Assertion failed in munia_tb.dut.u_core.u_fr.u_fifo.write_not_full``

With the patch all twelve runs pass in Verilator (16 s) and in the simulator (11 s), ``make eco3-bench``. The
patched bench cannot be built with ``LANES`` of 3: the chip instantiates the core with its default and the model is
set up for four lanes. Built in a scratch copy with the core's default set to 3, the first version of the two added
parts, then runs of their own, failed without the patch and passed with it as at 4 (the simulator's
``window_sum_matches`` aside, before that mend), while the existing runs failed on the model, so no figure at 3 lanes
is claimed.

Size of the change
------------------

``scripts/eco_cones.py`` copies the new registers' fan-in cones from the patched netlist, and with ``--moved`` finds
in ECO 2's netlist the loads of each ``FFE_REF`` bit that move to its new register: a load moves when every endpoint
it reaches is one of the new register's endpoints in the patched netlist and none is one of the old register's. The
record is ``build/eco3/core/pnr/eco_cones.txt``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Count
   * - new registers and their cones
     - 4 registers, 12 cone cells (the hold mux of each bit and the buffering of ``sweep_write_q``)
   * - loads moved
     - 4, the inputs of the sweep comparator (``_20746_``, ``_20747_``, ``_20748_`` and ``_20750_``), each
       reaching only ``B_DIN[22]`` of lane 0's coefficient memory
   * - loads kept on ``FFE_REF``
     - 12: each bit's own hold mux, the SPI read data and the scan chain
   * - cells added by the stage
     - 17: the 16 above and one buffer that repair put on the register file's reset net, whose fanout the new
       registers took over the limit; no delay cell
   * - cells swept, resized or moved
     - 0
   * - nets routed again
     - 35 by the script; sign-off counts 38 nets whose wiring differs
   * - scan chains
     - 947, 948, 947, 947 before; 948, 949, 948, 948 after, one new flop in each chain
   * - core LEF
     - byte for byte ECO 2's

The new flops hang on ``clk`` leaves that had 7 loads, 22 to 50 um from their sinks. Chains 3 and 2 took theirs 213
and 226 um from the register they go ahead of. The least hold at the ECO's endpoints in the flow was 0.173 ns.

Equivalence
-----------

``make eco3-equiv`` proves the routed netlist with its scan chains equal to the patched RTL, in about a minute:
``Verdict: EQUIVALENT (exit 0)``, with 89,894 instances of the candidate dropped by the checker. The same netlist
with the comparator's bit 0 put back on ``FFE_REF`` gives ``Verdict: NOT-EQUIVALENT (exit 1)`` (``make eco3-equiv-
bad``). ECO 2's own routed netlist against the patched RTL ended ``INCONCLUSIVE (exit 2)``, since its search found
no pairing of the registers; that case is not used.

Sign-off
--------

Both levels ran once with ``--record`` (``make signoff-eco3 SIGNOFF_FLAGS=--record``).

The first core run failed one check, gate-level simulation of ``test=fifo`` on the routed netlist: the capture
part required ``scan_out`` to stay low, which holds only in the RTL, where the scan ports are tied off. In the netlist
``scan_out`` is the last flop of each chain and carries its functional value with ``scan_en`` low (``scan_out is
1000`` at cycle 130,405, 7,814 strobes). The bench now requires every output, ``scan_out`` included, to be known at
the strobe and leaves its value free (commit f83ecfd). The second run:

- ``munia_core_eco3``: SIGNOFF PASS, 30 checks passed, the frozen comparison against ECO 2 (ports, pins, pin order,
  outline, placement, TopMetal1 and TopVia1 unchanged) and the goals (17 cells added, none removed, moved or
  resized) among them; rebuilt, levels, faults N/A; its figures written to ``runs/signoff.csv``
  (``runs/signoff_core_eco3.txt``). Mutants 29 of 30 and 18 of 20 in control, the same three survivors as release
  1.3's; lines 99.87%, branches 99.84%; static IR drop 0.0555%; 38 nets whose wiring differs from ECO 2's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ECO 2 (release 1.3)
     - ECO 3
     - Source
   * - placed cells, cell area
     - 29,938, 490,842 um2
     - 29,955, 491,202 um2
     - sign-off
   * - core utilization
     - 53.3%
     - 53.3%
     - sign-off
   * - signal wire
     - 1,632.7 mm
     - 1,634.9 mm
     - sign-off
   * - setup, every mode, slow
     - +0.814 ns
     - +0.817 ns
     - sign-off
   * - hold, every mode and corner
     - +0.068 ns
     - +0.068 ns
     - sign-off
   * - setup / hold, flow's extraction
     - +0.731 / +0.167 ns
     - +0.735 / +0.164 ns
     - ``final_wns.rpt``
   * - power on the workload
     - 62.57 mW
     - 62.60 mW
     - sign-off

- ``munia_chip_eco3``: SIGNOFF PASS, 30 checks passed, levels among them (the core's GDS is the one that the core's
  run judged); frozen, rebuilt, faults N/A; its figures written to ``runs/signoff.csv``
  (``runs/signoff_chip_eco3.txt``). Setup +1.659 ns and hold +0.464 ns at the pads, as in release 1.3; static IR
  drop 0.582%; mutants 27 of 30 and 19 of 20 in control.

Own checks
----------

``make eco3-own-checks`` on the layouts of both levels and sign-off's parasitics (``build/eco3/own``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - scan shift, core and chip
     - PASS: 948, 949, 948 and 948 registers, each chain's first bit out after as many cycles, 0 bits wrong
   * - scan capture, core and chip
     - PASS: 32 patterns, 114,903 bits compared, 0 wrong, 6,473 unknown in the reference and not compared
   * - unknown outputs after reset
     - PASS: 4,551 samples of the control outputs, 0 unknown
   * - BIST on the final netlist, core and chip
     - PASS: clean in 2,570 cycles, and each of the 18 stuck read bits found in its macro
   * - utilization, flat timing
     - PASS: 53.3%; worst setup +0.817 ns and hold +0.068 ns over four modes at two corners
   * - grid current density, I/O supply drop
     - PASS: 10.2% of the DC limit in the core, 8.5% in the chip; 0.0039% of 3.3 V
   * - strict antenna deck, core and chip
     - PASS: no marker
   * - clock slew (own), clock figures
     - N/A, as for the releases: no SDC limits the clock paths' slew (sign-off's clocks check does); figures only:
       ``clk`` registers 1.720 to 1.933 ns at the slow corner, skew 0.213 ns
   * - timing reports
     - PASS: 12 sessions, no negative slack
   * - crosstalk bound, core and flat chip
     - bound met: setup +0.466 ns, hold +0.036 ns, as release 1.3
   * - the same at every tabulated spacing
     - **FAIL**: setup -0.671 ns and hold -0.451 ns (core, ``func``, slow corner), 20 misses
       (``runs/crosstalk_bound_eco3.txt``); release 1.3 missed by -0.680 and -0.450 ns
   * - chip database, equivalence, bench in the simulator
     - PASS: DEF and netlist equal release 1.0's; the routed netlist equal to the patched RTL; twelve runs pass

The extended bound's miss is release 1.3's, which ECO 3 leaves as it was: ``signoff/pending`` holds it as
``eco3_own_crosstalk``, so no run with the release bars can pass and ECO 3 is not a release. The cause and the
remedy stand in ``runs/crosstalk-2.rst`` and ``runs/impl-2-03.rst``; a change in metal alone cannot close it.

Mutants in ECO 3's lines
------------------------

Sign-off's draws over the whole design put no mutant in ECO 3's lines. ``make eco3-mutants`` therefore draws with
seeds 1, 2 and 3 inside the filter engine's own code alone (``signoff/munia_core_eco3_engine.toml``: the engine's
units and the other units of the top are simulated as written) and judges the mutants on the lines that
``eco/eco3_rtl.patch`` adds (``scripts/eco_mutants.py``). Of 16 mutants there, 15 are caught: the comparator's output
inverted and stuck at either value, the hold condition inverted and stuck, and bits of the held value inverted or
stuck. One survives: ``sweep_ref_q`` without its reset (seed 1, mutant 16). No pin can show it. The registers load
``FFE_REF`` in every cycle in which the sweep does not write, and the sweep's first write comes at the second edge
after any reset, so the value that the reset would give is replaced at the first edge, before anything reads it;
while the reset is on, no coefficient write is enabled. The check therefore fails, and ``signoff/pending`` holds it
as ``eco3_mutants`` with this argument; the design and the draw stay as they are.

The same draws left survivors outside ECO 3's lines, in release 1.0's code, where these draws, unlike sign-off's,
fall densely: seed 1 ``error_valid[2]`` stuck at 1 at the scheduler, ``pass_mu_ffe[2]`` at lane 2, ``test_mode``
stuck at 0 at ``u_rst_clk``, ``rst_n`` stuck at 0 at ``u_coef0`` (an input that only assertions read) and
``~test_mode`` stuck at 1 in ``input_arst_n``; seed 2 ``op_pair[0]`` at lane 2, the same ``~test_mode`` and
``software_data[5]`` at lane 3; seed 3 ``filter_enable[2]`` at lane 2, ``pass_mu_dfe[2]`` at lane 0 and
``eng_clear_q`` without its reset. Several sit on inputs that their lane does not use, but they are not all
analysed. The two in the test-mode reset (the synchronizer's bypass and the input FIFOs' write-side reset) and
``software_data[5]`` at lane 3 may be visible at the pins and want better tests; they stay open.

Picture
-------

``runs/eco-3_area.png`` (``make eco3-image``): the 17 added cells and the wires of their nets, framed around them
(x 1081 to 1276 um, y 626 to 719 um in the core), with ECO 2's other cells and wires left out. ``runs/eco-3_routed.png``
(``make eco3-route-image``) is the whole routed core.

Not done
--------

- The ID stays 0x4D520002, as the change asks nothing else of the RTL, so software cannot tell ECO 3 from releases
  1.1 to 1.3 by reading it.
- The survivors of the engine draws outside ECO 3's lines (above) have no better test yet.
- The capture part starts from a chip reset, not from a random scan load, which the bench cannot apply.
