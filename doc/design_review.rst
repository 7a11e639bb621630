Design review
=============

The architecture was reviewed before design work by reviewers who had only the requirements and the plan, and who
reported faults they could show with a failing case. A second round of cases came later from a reading of the plan
and the requirements. Each finding below is fixed in the specification unless the row says otherwise, and each names
the test or run that covers it. The identifiers are used by the testbench runs and scripts.

The last runs behind the table are those of the final layouts, pnr-11 (core, made on commit 948492a) and chip-05
(chip). A row that names a bench run (``test=...``) rests on the top-level bench, whose runs passed in sign-off's
bench check on the RTL and in its gate-level simulation of the routed netlists, in the sign-off of both layouts.
``make engine-bench`` and the own checks named below were run again with those layouts, the RTL unchanged since its
freeze.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-01
     - high
     - The last tap of lanes 0 to 2 (EC taps 7, 31 and 55) had no correct old operand for LMS, because the line goes on
       in the next column; those coefficients would random-walk.
     - Lane ``L`` latches column ``L + 1`` of the pass's first history word in cycle 0 and uses it in cycle 23.
     - Engine unit bench (``make engine-bench``): random independent data on four pairs, adaptation on, every
       coefficient word compared with the model after every pass; passes (seeds 1 to 4, run with the layouts of pnr-11).
   * - DR-02
     - high
     - The erasure and survivor memories are never cleared, so after power-up or a soft reset the window sum carries
       a random offset and traceback releases stale symbols.
     - Fill count per pair, subtract only after 64 entries; no release before 64 symbols a pair.
     - Assertion ``window_sum_matches`` in the erasure detector; bench runs ``test=random_start`` (random SRAM
       contents, soft reset inside impulse bursts, nothing early on ``dd_data``), ``test=resets``,
       ``test=reset_all`` and ``test=reset_sweep``; pass.
   * - DR-03
     - high
     - Swapping two-port roles inside the march reads only one data value on port A, so a stuck ``A_DOUT`` bit passes.
     - Reads on port A into the capture register, writes on port B, in every element; the untested circuits are listed.
     - ``make own-bist``: BIST on the routed core's netlist of pnr-11, then one ``A_DOUT`` bit forced stuck at 0 and
       at 1 on each two-port macro; all 12 raise ``bist_fail`` and only that macro's bit. ``make own-bist-chip``: the
       same 13 runs at the pads of chip-05, on the chip's netlist with the core's; same result. Since release 1.0
       both benches also force one bit of each one-port macro at 0 and at 1 (19 runs); each of the six raises
       ``bist_fail`` and that macro's bit alone.
   * - DR-04
     - medium
     - A zero level has no five-bit PAM-32 code, so an empty framer FIFO turns into a real level in the history.
     - Six-bit signed levels in the symbol columns.
     - Engine unit bench cases withholding one framer symbol for one pass and for 100 passes, ``y`` and EC
       coefficients compared with the model; bench run ``test=fifo``; pass.
   * - DR-05
     - medium
     - A pair whose error comes from the filters stays erased for good, since LMS is frozen.
     - Erasure length limit with a status bit and ``irq``.
     - Bench run ``test=slip`` (one extra framer symbol for pair 3, the others undisturbed) and ``test=impulse``;
       pass.
   * - DR-06
     - medium
     - BIST started in traffic changes ``BIST_EN`` with ``MEN`` high and leaves stale engine state.
     - BIST first resets the engine; guard cycles around each ``BIST_EN`` change; the reset ends after ``BIST_EN``
       falls.
     - Bench run ``test=bist_slots`` (BIST started at each of the 24 cycle offsets of a slot) with the guard-cycle
       assertion ``bist_en_guard`` in every SRAM wrapper; pass.
   * - DR-07
     - high
     - A 220 um filter street between two macro rows was 83 to 95% dense.
     - Band heights follow the cell area (street about 360 um); density per band reported from placement.
     - ``make pnr-reports``: street 34.5%, centre band 33.8% in run pnr-11, no global-route overflow (first in
       run pnr-06, ``runs/pnr-floorplan.rst``).
   * - DR-08
     - medium
     - Five or six lanes give 11 or 12 macros, which the floorplan can't hold.
     - The floorplan is for four lanes and nine macros; another lane count is re-planned and reviewed.
     - ``scripts/check_floorplan.py`` in CI (``make pnr-ci``), which fails on a bad case with five lanes; 12 of 12
       checks pass on the placement of pnr-11 (``make check-floorplan``).
   * - DR-09
     - low
     - No north-south net can cross a macro row on Metal5.
     - Rows are crossed only in their gaps on Metal2 and Metal4; row B keeps one gap of about 120 um.
     - Overflow map of row B's gap from the global route (``make pnr-reports``): none since run pnr-06, where the
       gap was cleared of rows and widened to 140 um; none in run pnr-11.
   * - DR-10
     - low
     - 14 pads of 80 um fill the east and west edges with no room for I/O fillers.
     - A 5 um filler between every two east and west pads; die about 1,825 um tall.
     - Kit DRC on a ring-only chip GDS (``make chip-ring-drc``, run record "Ring-only DRC of the pad ring"): the
       abutted supply pads break Cnt.b, the 5 um filler clears it. Sign-off's DRC of the whole chip, chip-05: clean.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-11
     - high
     - Coefficients start random (or as the march background) and only decision-directed LMS exists; with all
       coefficients zero the slicer always decides one level and the DFE locks falsely.
     - The reset sweep after every engine reset presets every coefficient (FFE reference tap 1.0, the rest 0); software
       coefficient access over SPI; training slicer modes (zero, two-level).
     - Bench run ``test=workload`` from the sweep with no coefficient loaded, decoded bits checked; ``test=spi``
       (coefficient access, the zero and two-level training modes); engine unit bench slicer-mode cases; pass.
   * - DR-12
     - high
     - A pause in samples while the framer runs builds a backlog of symbols, and a late symbol shifts the echo
       history for good.
     - Each pass takes the newest framer symbol that arrived since the pair's previous pass, or a zero level; older
       symbols are dropped and counted.
     - Bench run ``test=fifo`` (an AFE pause with the framer running, late and missing symbols) against the model;
       pass.
   * - DR-13
     - medium
     - After a timed release the window sum still covers 64 bad symbols, so the pair is erased again at once and LMS
       stays frozen.
     - Hold-off after a timed release until the sum falls below the lower threshold.
     - Bench runs ``test=impulse`` (length limit, the FFE tap moving during the hold-off) and ``test=slip``; pass.
   * - DR-14
     - medium
     - Soft reset and BIST wait for a handshake from the AFE or framer clock domain, and hang when that clock is
       stopped.
     - The engine reset reaches the FIFO write sides asynchronously through their own reset synchronizers, with no
       acknowledgement; a stopped clock keeps only its FIFO empty.
     - Bench run ``test=bist``: soft reset and BIST with ``afe_clk`` and with ``fr_clk`` stopped, then traffic;
       pass.

ECO 1: erasure onset interrupt
------------------------------

The ECO that adds the erasure onset bits to release 1.0 (release 1.1) was read by one reviewer with the requirements,
the ECO's plan and the released project, looking for faults between the function, the test logic, the layout
change and sign-off's comparison with the frozen database. The rows keep the reviewer's identifiers. ER-1 to ER-5
name the runs of release 1.1 (``runs/eco-1.rst``, ``runs/release-1.1.rst``). ER-6 was found afterwards, in release
1.1's records, and its fix is release 1.2's (``runs/release-1.2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - ER-1
     - high
     - The frozen comparison counts only cells with signal pins, so an exception for fill or decap matches no change
       and fails. The dead gates of the old cones of ``irq_q`` and the read-data bits are the real removals: swept,
       they fail the placement item unless listed, and kept, the layout carries dead logic.
     - The ECO script sweeps every gate left without a load and records it with its cone. Exactly those gates are
       the exceptions (``signoff/munia_core_eco_swept.toml``, written from the record); no fill or decap is listed.
     - 82 gates swept (``irq_q`` 4, read-data bits 0, 1, 6, 7, 8, 9: 17, 15, 12, 12, 12, 10); the ECO sign-off's
       ``frozen`` check passes with the list, and ``make eco-swept-bad`` fails a list short of one gate.
   * - ER-2
     - high
     - Freezing the grid layers takes in Metal1 and Metal5, which carry signal wires and every Via1, so the rerouted
       nets change them and the layer items fail.
     - Only TopMetal1 and TopVia1 are frozen at the core; they carry supply alone there.
     - The ECO sign-off's ``frozen`` layer items (TopMetal1, TopVia1: no change).
   * - ER-3
     - high
     - Copying the changed registers' cones duplicates the address decode, so the ECO comes out near 200 cells, and
       a goal at the planned 12 flops and under 60 other cells fails.
     - The cones are counted in the patched netlist first (``scripts/eco_cones.py``: 214 cone cells and 12
       registers, 226 in all); the goal on ``cells_added`` is that count with the buffers that repair adds.
     - ``cells_added`` 237 (226 of the patch, 11 repair buffers, no hold cell) against the goal of 237 in the ECO
       sign-off.
   * - ER-4
     - high
     - Twelve flops on the nearest clock leaf break the kit's fanout of 8, which repair does not mend, and the
       nearest leaf in the centre band may belong to the ``spi_sclk`` tree.
     - Each new flop goes on the nearest ``clk`` leaf that has fewer than 8 loads and reaches the ``clk`` port
       through buffers alone, so no leaf behind a test clock mux or of another clock is taken.
     - The ECO sign-off's ``electrical`` and ``clocks`` checks (pass); the ECO record's clock table (eleven leaves at
       8 loads, one at 7, all on ``clk``); the clock figures of the ECO layout, each new flop within 2 ps of its
       leaf's other sinks.
   * - ER-5
     - low
     - The record check has no row for the new configuration names, so a clean ``make signoff`` fails.
     - Both ECO configurations ran once with ``--record`` and their rows are in ``runs/signoff.csv``.
     - The release 1.1 run from a clean checkout.
   * - ER-6
     - high
     - Found after release 1.1, in its records. The chip's ECO configuration froze the whole chip database against
       release 1.0's, which the ECO leaves exactly as it was, so the comparison had nothing to judge. Sign-off stops a
       comparison whose start equals the final layout ("frozen.start is the final layout itself"), the chip's ECO
       run failed with the release bars, and the stop was listed as a fault of the command.
     - The frozen comparison and the ECO's goals stand at the level that the ECO edits, the core
       (``signoff/munia_core_eco.toml``, unchanged). ``signoff/munia_chip_eco.toml`` is the chip's sign-off with the
       ECO core's views and GDS, with no ``[frozen]`` table and no goal on cell changes. ``make eco-chip-unchanged``
       stays and shows the chip's DEF and netlist equal to release 1.0's byte for byte; its failing case
       (``make eco-chip-unchanged-bad``, one pad moved in a copy of the DEF) must fail.
     - The chip's ECO sign-off with the release bars in the release 1.2 run from a clean checkout
       (``runs/release-1.2.rst``); ``make eco-chip-unchanged`` and its failing case in the same run.

ECO 2: crosstalk
----------------

The metal-only change that mends the crosstalk bound's failure (``runs/crosstalk-1.rst``) was read before its stage
went into make by one reviewer with no part in its plan, with the requirements, the bound and its scripts, the stage
script, the router's hooks and the net list, and a trial of the script on a copy of ECO 1's database. The rows keep
the reviewer's identifiers.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - XR-1
     - must fix
     - The list took only the three test clock muxes' trees, while 758 of 781 clock nets have no rule: the ``clk``
       tree's levels 5 to 8 (134 nets, 34.5 mm), ``fr_clk`` from its port, the inverted ``afe_clk`` (``_11262_``)
       and ``dd_clk`` are trunks without one.
     - The stage takes every ``clknet_<level>_`` net without a rule by itself (148 nets); the list names the muxes'
       outputs, ``fr_clk``, ``_11262_`` and ``dd_clk`` and the five victims.
     - ``make eco2``: 159 nets rerouted with the rule.
   * - XR-2
     - must fix
     - A hook that returns nothing passes as no fault, since Tcl compares ``"" > 0`` as strings.
     - Every count from a command or hook must be an integer, else the stage stops.
     - ``make eco2-bad``, case ``empty_count``.
   * - XR-3
     - must fix
     - Antenna violations were only printed, though a change in metal alone can add no diode to mend one.
     - Any antenna violation stops the stage.
     - ``flow/final.tcl``'s antenna check and sign-off's ``antenna`` on the ECO 2 core; no failing case could be
       made for the stage (listed as open).
   * - XR-4
     - should fix
     - The bound had not been run on the trial, and hold under the bound is +0.036 ns with no delay cell allowed.
     - The bound runs on ECO 2's sign-off parasitics before the release, at both levels.
     - ``runs/crosstalk-1.rst``.
   * - XR-5
     - should fix
     - The neighbours that the router moved were not recorded.
     - The stage writes every net whose wire changed to ``reports/eco_crosstalk_changed.txt`` (159 listed, 317
       neighbours); the bound times them all. Glitch on quiet nets, slew and capacitance with doubled coupling, and
       neighbours off the worst paths in the coupling table stay unchecked and are listed as open.
     - ``runs/crosstalk-1.rst``.
   * - XR-6
     - should fix
     - The DRC count could read an old report, and its cross-check was skipped without markers.
     - The report is deleted before each check; no DRC marker category stops the stage.
     - ``make eco2``.
   * - XR-7
     - should fix
     - Connectivity was not compared inside the stage.
     - The pins of every net are compared before and after; ``make eco2-unchanged`` compares the netlist with
       ECO 1's and the chip's database with release 1.0's.
     - ``make eco2-unchanged``.
   * - XR-8
     - should fix
     - Missing hooks were caught only after routing, and missing metal-bridge antennas never.
     - Both hooks are checked right after they are read, before the route.
     - ``make eco2-bad``, case ``no_hooks``.
   * - XR-9
     - should fix
     - The trial's failing cases were not in the repository.
     - ``tests/cases/eco_crosstalk`` and ``make eco2-bad``: a cell moved, a listed wire deleted, an empty wiring
       count, no hooks.
     - ``make eco2-bad``.
   * - XR-10
     - should fix
     - The tools' notes did not name the stage's hooks.
     - ``tools/README.rst`` names them and the step that uses them.
     - The notes.
   * - XR-11
     - note
     - Near pins 76.5 um of wire on 2 nets could not keep the rule (taper), and the stage did not check that each
       listed net keeps its rule.
     - The stage stops when a listed net has lost its rule; the taper is quoted in ``tools/README.rst``.
     - ``make eco2``.
   * - XR-12
     - note
     - The rule check covered spacing only.
     - It checks the width too.
     - ``make eco2``.
   * - XR-13
     - note
     - The incremental global route's congestion report holds an earlier route's data.
     - The option is dropped.
     - ``make eco2``.
   * - XR-14
     - note
     - Runs at 1, 2 and 4 threads gave the same DEF; make's 8 threads were not tried.
     - The stage with the committed list at 4 and at 8 threads gave the same ``12_eco.def`` byte for byte.
     - ``runs/crosstalk-1.rst``.
   * - XR-15
     - note
     - A net named twice failed late, at the second wire deletion.
     - A repeated name stops the stage before the route.
     - The stage's start.
   * - XR-16
     - note
     - Nothing in the stage can change a cell; sign-off's frozen check does not compare fill, so the stage's check of
       every instance, fill and decap included, is the only guard on them.
     - The stage keeps its instance check over all instances.
     - ``make eco2-bad``, case ``moved``.
   * - XR-17
     - note
     - Release 1.0's and ECO 1's sign-off configurations were rewritten into shared include files.
     - Kept: the shared sections stand once in ``signoff/munia_core_common.toml`` and
       ``signoff/munia_chip_common.toml``, and each configuration keeps its own files, vars and frozen table. The
       release run reruns both with the record check against their earlier figures.
     - ``runs/release-1.3.rst``.

Crosstalk bound at every tabulated spacing
------------------------------------------

The extended bound and the record of run crosstalk-2 were read after the runs by one reviewer with no part in their
writing, with the scripts, the rules file, the run logs and trials of the extraction on small layouts. The reviewer
confirmed the per-side bookkeeping of the rules on a two-wire layout and every figure of the ECO 2 tables; sixteen
findings, of which these changed something.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - CX-1
     - must-fix
     - The record gave sign-off's coupling as within 0.6% of the rules on every checked pair; it lies 0.65% below
       the lowest context on one pair and 1.2% above it on another.
     - Figures corrected in the record and the README.
     - ``make extraction-correlation``
   * - CX-2
     - must-fix
     - The record said the flat chip gives release 1.0's and ECO 1's slacks to 1 ps; only hold and the slow func
       and bist rows agree.
     - Sentence corrected.
     - ``make own-crosstalk-bad``
   * - CX-3
     - must-fix
     - Coupling to wires on the layers above and below stays ground, as the rules file it, so the bound is an upper
       bound for side coupling on one layer only; the record called it an upper bound for the rules' physics.
     - The record and the README say so and list it among what the bound leaves out. Not bounded.
     - none
   * - CX-4
     - should-fix
     - A DEF without signal wires, a layer without rules, a virtual segment or a point with an extension passed
       the generator silently.
     - Each stops it with a message.
     - the generator on ECO 2's files
   * - CX-5
     - should-fix
     - The generator did not read ``*C_UNIT``; a file in FF would have taken a thousandth of the added coupling.
     - It stops unless the unit is PF.
     - the generator on ECO 2's files
   * - CX-6
     - should-fix
     - The hand check of pairs matched the other net by its id only, and missed couplings tied to its pins: the
       flow's figures on two pairs were 3.36 and 4.16 fF, in truth 6.73 and 6.25 fF.
     - Pins and ports of the other net's ``*CONN`` count; the record, README and tool notes now say that the flow's
       figures are 11% and 31% above the rules there, not below.
     - ``make extraction-correlation``
   * - CX-7
     - should-fix
     - The failing case's release_nibble grep read the whole log, which also lists the extended endpoints.
     - It reads the bound's own session log.
     - ``make own-crosstalk-bad``
   * - CX-8
     - should-fix
     - A parasitics line that the timer cannot place is only a warning.
     - A SPEF warning in any session log fails the bound.
     - the bound on ECO 2's layouts
   * - CX-9
     - should-fix
     - The record named clock shares, an SRAM and the experiments' commands wrongly or not at all; the hand check's
       tool shares the formula with the generator.
     - Corrected and stated in the record.
     - none

Not changed: the largest table over-counts against the wire's own context (0.0588 against 0.0503 fF/um on Metal3 at
0.64 um over the substrate); where the extraction lists less coupling at the smallest distance than the rules, the
shortfall (0.67 pF over the core) is not added; the made-up case has no RECT or TAPER routes. The reviewer's
suggestion, an extraction by a rules file derived so that coupling stands at every distance, places the coupling by
the wire's own context and along the net; tried as ``make crosstalk-derived-rules``, it still misses by 0.411 ns
setup and 0.261 ns hold on ECO 2's core (``runs/crosstalk-2.rst``).

Implementation 2
----------------

The plan of implementation 2 (``doc/plan.rst``, "Implementation 2") was read before its stages were committed by one
reviewer with no part in it, with the requirements, run crosstalk-2 and the stages' scripts, on a copy of a trial
layout. The reviewer worked a clock trunk and a leaf net under the bound, the worst write-data and hold paths of
crosstalk-2, and the routing capacity through the plan. On that trial the shields sat at the derived spacing and were
tied, the trunk ``clknet_3_0_0_clk`` had 97.5% of its Metal4 and 99.98% of its Metal5 sides shielded, and the bound
added 0.65 pF to the whole clock network against 7.10 pF in ECO 2. The rows keep the reviewer's identifiers.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - IR-1
     - must fix
     - The ties shorted 971 nets to the supply: 1,885 shorts, 938 Metal4 least-area and 789 spacing violations at
       the stacks on the rails, because the script left every tie shape on the shield's own layer unchecked and a
       stack moved off the shield's track still climbed to Metal4. No stage stopped on them.
     - Every tie shape is checked but the pads that lie inside the shield itself; a moved stack ends at Metal3. The
       shield stage, each repair round and the final stage stop on any violation of the router's check.
     - run impl-2-02 (no violation at any stage); the kit's DRC and LVS in the core's sign-off
   * - IR-2
     - should fix
     - The shields double the clock wires' capacitance (11.08 to 25.23 pF), which the tree builder does not see:
       setup skew on ``clk`` rose from 0.54 to 1.04 ns and ``u_coef3``'s clock came 0.226 ns after its capture
       registers, through a ``buf_1`` driving 0.078 pF at 0.50 ns slew.
     - Each SRAM's buffer hangs three levels above its capture registers' leaves, and the driver of the net that it
       hangs on is sized up to the buffer's cell where it is weaker. The stage that times the final layout fails if
       any SRAM's clock comes after its capture registers. Giving the tree builder the shielded capacitance was
       tried and has no effect there (run impl-2-01).
     - ``make impl2-timing`` (seen to fail on ``u_coef3`` twice in run impl-2-01); run impl-2-02
   * - IR-3
     - must fix
     - On the trial the worst write-data and hold paths of crosstalk-2 passed because ``u_coef3``'s clock moved
       0.989 ns later, not by the repair; the data path in front of ``B_DIN[11]`` was unchanged.
     - With every SRAM leading its capture registers (IR-2) the repair rounds meet the bound on their own; the record
       gives both paths on the final layout.
     - run impl-2-02
   * - IR-4
     - should fix
     - The repair margins did not survive the last route (+0.001 ns of hold at the fast corner), and the plan named
       margins and rounds that the files did not have.
     - Margins set from the drift measured in the trials (0.35 ns setup, 0.10 ns hold, 0.05 ns in the last round);
       five rounds, the last for hold alone so that it adds only delay; the timing stage fails on any negative slack
       on the rules' extraction or under the bound. The plan follows the files.
     - ``make impl2-timing`` (seen to fail at -0.038 and -0.008 ns setup in run impl-2-03); run impl-2-03
   * - IR-5
     - note
     - The capacity figures are core-wide. In row B's gap Metal2 runs at 91% of the router's limit (87% in ECO 2) and
       Metal4 at 62%, of which the shields and the rule take 10.8%; three gcells at the gap's south mouth went 3
       tracks over the adjusted capacity, against one in release 1.0.
     - The plan gives the gap's figures.
     - the global route's overflow report of each run
   * - IR-6
     - note
     - The kit's DRC and LVS had not been run on a layout with shields. One Metal3 shield runs 0.32 um from row A's
       pin face for 24 um.
     - The core's and the chip's sign-off run both decks on the GDS.
     - sign-off of ``munia_core_v2`` and ``munia_chip_v2``
   * - IR-7
     - note
     - With the same layer's neighbours shielded, coupling to the layers above and below is the clock wires' main
       remaining coupling, and the bound files it as ground.
     - Listed among what the bound leaves out.
     - none
   * - IR-8
     - note
     - Repeatability of the stages at eight threads and the bound at the chip level were not shown.
     - The clean release run rebuilds the layout and is compared with the working build; the bound runs at both
       levels in the own checks.
     - the release run
