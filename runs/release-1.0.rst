Release 1.0
===========

Release 1.0 of Munia-RX is commit 4dbbbe1 (``4dbbbe10780c77120ef7b5a08912e33c0f4ebcf3``). On 2026-12-24 that
commit was cloned into an empty folder, with no ``build/`` results, and ``make signoff SIGNOFF_FLAGS=--release``
and then ``make handoff`` were run in it with a reduced environment (``env -i``, an empty ``HOME``, the system
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``). Both ended with exit status 0. This run is named
**release-1.0** in the README and in ``runs/runs.csv``.

Commands and durations
----------------------

Thread counts are those of the makefiles: the layout and the core's sign-off on 8 threads, the chip's layout and
sign-off on 4, and the own checks three at a time (``make -j3``). The machine has 15 cores.

.. list-table::
   :header-rows: 1
   :widths: 48 22 30

   * - Command, or step inside it
     - Time (UTC)
     - Duration
   * - ``make -j3 signoff SIGNOFF_FLAGS=--release``
     - 21:10:23 to 22:23:15
     - 4,372 s (72 min 52 s), exit 0
   * - \ synthesis of the core, layout, GDS and timing views
     - 21:10:23 to 21:11:01
     - 38 s
   * - \ ``signoff run -j 8 signoff/munia_core.toml --release``
     - 21:11:01 to 21:35:26
     - 24 min 25 s
   * - \ chip synthesis, pad ring, routing, GDS with seal ring and fill
     - 21:35:26 to 21:40:39
     - 5 min 13 s
   * - \ ``signoff run signoff/munia_chip.toml -j 4 --release``
     - 21:40:39 to 22:02:30
     - 21 min 51 s
   * - \ ``make own-checks`` (the strict antenna deck takes most of it)
     - 22:02:30 to 22:21:37
     - 19 min 7 s
   * - \ ``make clock-figures``
     - 22:21:37 to 22:22:35
     - 58 s
   * - \ ``make timing-reports``
     - 22:22:35 to 22:23:15
     - 40 s
   * - ``make handoff``
     - 22:23:15 to 22:23:20
     - 5 s, exit 0

The inner times are the dates of each step's last output file.

Verdict lines
-------------

Sign-off of the core (``signoff run -j 8 signoff/munia_core.toml --release``), the checks' lines and figures::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    6 of 6 items passed, 17 s
    PASS  placement    3 of 3 items passed, 21 s
    PASS  antenna      1 of 1 items passed, 32 s
    PASS  crossings    12 of 12 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 266 s
    ... (grid, lvs, drc, routing, parasitics, electrical, corners, slack, bench, coverage, macros, power,
        constrained, clocks, exceptions, sdc, gatesim, rtl, ir, mutants: PASS)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_pair_symbol=24 synth_cells=22960 die_area_um2=2.4534e+06 core_area_um2=2.4079e+06
      cell_area_um2=4.8894e+05 wire_length_um=1.6164e+06 power_mw=62.452 period_ns=7.142 setup_slack_ns=0.8366
      hold_slack_ns=0.14181 timed_endpoints=48515 exceptions=15 excepted_endpoints=1764 max_delays_ns=21.426
      multicycles=6
    SIGNOFF PASS munia_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

The full list of the core's lines with their notes is ``runs/signoff_core.txt``. Sign-off of the chip
(``signoff run signoff/munia_chip.toml -j 4 --release``)::

    PASS  lvs          23 of 23 items passed, 258 s
    PASS  power        6 of 6 items passed, 1088 s
    PASS  ir           2 of 2 items passed, 1096 s
    PASS  drc          3 of 3 items passed, 1099 s
    PASS  mutants      2 of 2 items passed, 1310 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_pair_symbol=24 synth_cells=43 die_area_um2=5.4568e+06 core_area_um2=2.7699e+06
      cell_area_um2=234.06 wire_length_um=16650 power_mw=67.246 period_ns=7.142 setup_slack_ns=1.6659
      hold_slack_ns=0.46403 timed_endpoints=108 exceptions=11 excepted_endpoints=92 max_delays_ns=21.426
      multicycles=6
    SIGNOFF PASS munia_chip: 31 passed; not applicable: frozen, rebuilt, faults

Every other check of the chip's run (lock, size, structure, equiv, placement, antenna, crossings, grid, rtl,
parasitics, corners, electrical, slack, clocks, constrained, exceptions, macros, sdc, design, routing, coverage,
bench, gatesim) printed PASS. Neither report lists a check that did not run (``not_run`` is empty in both
``report.json``), and both carry ``release: true``.

The project's own checks, the clock figures and the timing reports, each target's last verdict line:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Verdict line
   * - ``own-scan``, ``own-scan-chip``
     - BENCH PASS (chains of 944, 945, 944 and 944 registers, first bit out after as many cycles, 0 bits wrong)
   * - ``own-capture``, ``own-capture-chip``
     - BENCH PASS (32 patterns, 114,895 bits compared, 0 wrong, 5,969 not compared)
   * - ``own-reset-x``
     - BENCH PASS (0 unknown output samples)
   * - ``own-bist``, ``own-bist-chip``
     - BENCH PASS (13 runs each: clean, 2,570 cycles, ``BIST_RESULT`` 00000000; twelve stuck read bits, each
       found in its own macro's bit)
   * - ``own-utilization``
     - PASS core utilization: 53.2% against the specification's 53% (within 0.5 point)
   * - ``own-flat-timing``
     - PASS flat timing: worst setup 0.837 ns, worst hold 0.142 ns over 4 modes at 2 corners
   * - ``own-clock-slew``
     - N/A clock slew: no SDC limits the slew on clock paths
   * - ``own-grid-current``
     - PASS grid current density: worst 10.1% (core) and 8.5% (chip) of the technology's DC limit
   * - ``own-io-drop``
     - PASS I/O supply drop: worst 0.0039% of 3.3 V against 3%
   * - ``own-antenna``
     - PASS antenna: no marker in munia_core, and none in munia_chip, under the strict deck (31 rules)
   * - ``clock-figures``
     - N/A clock figures: figures only, no limit in the specification (8 sessions in 57 s)
   * - ``timing-reports``
     - PASS timing reports: 12 sessions in 39 s, no negative slack
   * - ``handoff``
     - PASS handoff: 39 files in build/handoff

``signoff/pending`` stayed empty: no check missed.

Not run by ``make signoff``: the failing cases of the own checks (``make own-checks-bad``, run afterwards in the
same checkout, below), the decap figures (``make decap-figures``, ``runs/pnr-11.rst``), and the trial layouts.

The release bars leave the kit's extra rules out of the core's DRC ("the kit's extra rules were not run: this is a
release of over 10,000 cells"), and sign-off checks no density at the core ("density was not checked"). The chip's
run checks 863 rules with density over the whole die, the core's area included, and takes the core's inside as a
black box that passed in the core's run. The core's GDS under the extra rules was checked afterwards in the same
checkout (below).

The same layouts
----------------

The clean run rebuilt the layouts of runs pnr-11 and chip-05 exactly: the synthesized core netlist, the core's
routed DEF and netlist, its LEF and its three Liberty views, and the chip's DEF and netlist have the same SHA-256
as those of pnr-11 and chip-05, and both GDS files compare equal with KLayout's ``strmcmp`` (their records differ
only in their dates). The figures of pnr-11 and chip-05 in the README are therefore those of this run; the table
below compares them.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - README figure
     - README before the release
     - release-1.0
   * - core setup slack, slow, all modes
     - +0.837 ns
     - +0.8366 ns (func, slow)
   * - core hold slack
     - +0.142 ns
     - +0.14181 ns (shift, fast; capture +0.14182)
   * - chip setup / hold at the pads
     - +1.666 ns (``afe_data[0]``) / +0.464 ns (``afe_frame``)
     - +1.6659 ns (``afe_data[0]``) / +0.46403 ns (``afe_frame``)
   * - cycles per pair-symbol
     - 24
     - 24
   * - BIST cycles; stuck bits found
     - 2,570; 12 at the core and the chip
     - 2,570; 12 at the core and the chip
   * - scan chains
     - 944, 945, 944, 944
     - 944, 945, 944, 944
   * - synthesized cells
     - 22,960
     - 22,960
   * - utilization, cell area
     - 53.2%, 488,939 um2
     - 53.2%, 488,939 um2
   * - die areas
     - 2,453,458 um2 (core partition), 5,456,750 um2 (die)
     - 2.4534e+06 and 5.4568e+06 um2 (sign-off's rounding)
   * - power, core and chip
     - 62.5 mW, 67.2 mW
     - 62.452 mW, 67.246 mW
   * - static drop, core and chip
     - 0.055%; 0.58% (VSS), 0.46% (VDD)
     - 0.0551% (0.661 mV); 0.581% (VSS, 6.97 mV), 0.462% (VDD)
   * - I/O supply drop
     - 0.0039%
     - 0.0039%
   * - grid current density, core and chip
     - 10.1%, 8.5%
     - 10.1%, 8.5%
   * - capture test
     - 32 patterns, 114,895 bits, 0 wrong
     - 32 patterns, 114,895 bits, 0 wrong
   * - flat timing
     - +0.837 / +0.142 ns
     - +0.837 / +0.142 ns
   * - antennas under the strict deck
     - no marker
     - no marker at either level

No figure differs.

Hand-off manifest
-----------------

Excerpt of ``build/handoff/MANIFEST`` (``scripts/handoff_manifest.py``; generated, not edited)::

    commit 4dbbbe10780c77120ef7b5a08912e33c0f4ebcf3
    files 39
    53709ad906ac6286779d93f2967fa3608e3af65425069519db5a2fe3e799afac     174566252  chip/munia_chip.gds
    42a88fce72e254beb463db1b24330619f986519f36c285a7e3b993d27f4f2b88         20542  chip/munia_chip.v
    9de961e3d19bd44f8d26e52c30248758258f94fcd5b8f9e2b1317f4f9752bd48         13759  chip/munia_chip_func.sdc
    3e39ab2ff6964ed579e93ba64e7f5063d24f007fa8d5d7fd8e53303abcc44d71         32390  chip/munia_chip_slow.spef
    78264ac0c47682c6b88cd824715359e98040bb4ee910ac8a5f3ab919bc1e26a3      39567510  core/munia_core.gds
    b8def4e20fe9dab8310495ed85558f5ed637c08ef76529e309e4355a153a6165         34123  core/munia_core.lef
    e2c4a0197f9be9cf4f58e8bd71254809fa6a3a6a8d953ccebf73716a129cadf3       7027672  core/munia_core.v
    57378749c598750b79401f400678c30f461eaf0e5a9d3b844e7e4e882cc322d7        167073  core/munia_core_slow.lib

Against the manifest that ``make handoff`` wrote in the working tree before the release (commit 1393baf, the same
layouts), 31 of the 39 files have the same SHA-256. The eight others differ only in what a run stamps: both GDS
files (dates in their records), the chip's three SPEF files (the ``*DATE`` line), the chip's BIST and scan logs
(the netlist's path in the simulator's warnings) and the timing summary (the sessions' run time).

Runs on the release's layout after it
-------------------------------------

These ran in the release's checkout after ``make handoff``, on its build results, with the same reduced environment.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``signoff run -j 8 signoff/munia_core.toml --only drc --out build/signoff/core_drc_extra`` (without the
       release bars, so that the kit's extra rules run; 20 min 45 s)
     - ``PASS drc 3 of 3 items passed``: "ran 862 KLayout rules", no marker; the SRAMs as black boxes, density not
       checked. The command's verdict is ``SIGNOFF PARTIAL`` since only this check ran; it signs nothing off and
       stands beside the release run's full sign-off, which checked the main rules.
   * - ``make -j3 --output-sync=target own-checks-bad`` (74 s, exit 0)
     - all twelve failing cases fail as they must: scan (shortened chain), capture (reversed chain, fails on named
       registers), reset-x (unreset ``bist_done``), BIST (stuck capture register), clock slew (0.372 ns over
       0.25 ns), grid current (136% of the limit), utilization (32.7%), I/O drop (7.85%), flat timing and timing
       reports (setup -1.949 ns with the tight clock; the missing parasitics stop the reports), antennas (14 markers
       in the generated case), clock figures (missing parasitics)

From a later commit, on the release's sign-off layout of the core:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make macro-pin-slack`` (commit 1b42392; ``runs/macro_pin_slack.txt``)
     - func and bist give the same worst setup and hold slack at every functional and BIST input of the nine SRAMs;
       worst setup +0.837 ns at ``u_engine.g_coef3.u_coef3.u_mem`` (the core's sign-off figure), worst hold
       +0.186 ns at the fast corner

What the release closed
-----------------------

These notes stood in the README until release 1.2.

- The RTL at full size (four lanes, nine SRAMs), its reference model and the self-checking bench: eleven runs at the
  pins pass in Verilator and in the simulator, with 99.9% of lines and 99.8% of branches covered, and 29 of 30
  mutants caught (18 of 20 in control logic) in the core's draw, 27 of 30 (19 of 20) in the chip's. The engine's
  unit bench compares every coefficient with the model.
- The core's sign-off covers timing in the four modes at three corners, clocks, electrical rules, routing, antennas,
  grid, drop, DRC, LVS, equivalence with the synthesized netlist and the RTL, crossings, bench, coverage, mutants,
  gate-level simulation from random starts, power, and the throughput and die-area goals.
- Utilization meets 53% (53.2%): the floorplan counts the cells at their routed size and gives up whole rows where
  the macro rows set the width (``runs/pnr-09.rst``). The die outline is fixed from run pnr-09, whose floorplan runs
  pnr-10 and pnr-11 keep; the specification's limits carry it as a die-area goal at both levels.
- Decap fills every gap of four sites or more under the core's grid: 73,768 ``sg13g2_decap_8`` and 4,452
  ``sg13g2_decap_4``, 969,223 um2, 2.70 nF at typical (``runs/pnr-11.rst``). The kit's deck finds no marker beside
  them.
- Every layout stage after the clock tree, and each of the core's timing views, counts the clocks through the tree
  (``runs/pnr-10.rst``); the chip's run and flat timing agree at the interface within 0.03 ns.
- The chip: the pad ring in the inherited order, 5 um fillers between the east and west pads, the core of run
  pnr-11, seal ring and fill, setup +1.666 ns, hold +0.464 ns, 67.2 mW. Its budgets at the pads count from the clock
  at its pad, as the core's count from its pins.
- The own checks: a scan shift through all four chains at the core and at the chip's pads, the capture test, no
  unknown control output after reset in four-state simulation, memory BIST with each of eighteen stuck read bits
  found at the core and at the chip's pads, flat timing across both levels in every mode at the slow and fast
  corners (setup +0.837 ns, hold +0.142 ns), utilization, grid current density at both levels (core 10.1%, chip
  8.5% of the DC limits), the drop of the I/O supply rails (0.0039%), and antennas under the stricter copy of the
  kit's deck on both levels' final GDS. ``make signoff`` also writes the clocks' arrival and skew at the port
  registers and the SRAMs' clock lead (``runs/clock_figures.txt``); the specification bounds none of these.
- Func and bist time alike: the kit's SRAM views give the BIST enable pins no timing check and put no condition on
  the other pins' checks, so both modes time the functional and the BIST inputs of every macro, with the same slack
  at each (``make macro-pin-slack``). The enable's own change is timed in neither mode; the RTL asserts each macro
  idle in the cycle of the change and the one before (``bist_en_guard``, every bench run).
- Sign-off's mutant and coverage benches run Yosys's re-emitted Verilog in Verilator, which mishandles part-selects
  with a negative start; the branch metric unit was rewritten with constant part-selects so that every reader
  agrees.
