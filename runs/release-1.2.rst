Release 1.2
===========

Release 1.2 of Munia-RX hands over release 1.1's design again (release 1.0 with ECO 1, ``runs/eco-1.rst``), with
the chip's ECO sign-off configuration corrected (design review, ER-6), the scan capture test comparing every bit
that does not depend on the SRAMs, and the records completed. It is built from commit ad597a2
(``ad597a28a7c7f8dd02da1f6ecd40876d999c3468``). On 2026-12-25 that commit was cloned into an empty folder, with no
``build/`` results, and ``make -j3 signoff SIGNOFF_FLAGS=--release``, ``make handoff`` and then the failing cases
were run in it with a reduced environment (``env -i``, an empty ``HOME``, the system ``PATH``, ``PDK_ROOT``, ``PDK``,
``FLOW_HOME`` and ``PYTHON_EXE``). This run is named **release-1.2** in the README and in ``runs/runs.csv``.

The run rebuilt release 1.0 and the ECO from committed files and signed off all four configurations with the
release bars: **SIGNOFF PASS** for ``munia_core``, ``munia_core_eco``, ``munia_chip`` and ``munia_chip_eco``. Every
own check passed on both releases' layouts, ``signoff/pending`` is empty, and every hand-off view equals release
1.1's.

Commands and durations
----------------------

The layouts are built first; then release 1.0's sign-off and own checks and the ECO's ran side by side under the
jobserver's three slots. The core's sign-off runs on 8 threads, the chip's on 4. The machine has 15 cores. Other runs shared it at first: the
end of a core ECO sign-off in the working checkout (to 09:36), the ECO chip's configuration with ``--record``
(09:36 to 10:11, below) and the CI run of the same commit (10:09 to 10:27).

.. list-table::
   :header-rows: 1
   :widths: 48 22 30

   * - Command, or step inside it
     - Time (UTC)
     - Duration
   * - ``make -j3 signoff SIGNOFF_FLAGS=--release``
     - 09:34:33 to 11:35:35
     - 7,262 s (121 min 2 s), exit 0
   * - \ every layout: release 1.0's core, chip, views and GDS; the ECO's patched copy, synthesis, edit, views, GDS
       and chip GDS
     - 09:34:33 to 09:40:09
     - 5 min 36 s
   * - \ ``signoff run -j 8 signoff/munia_core.toml --release``
     - 09:40:09 to 10:00:44
     - 20 min 35 s
   * - \ ``signoff run -j 8 signoff/munia_core_eco.toml --release``, beside it
     - 09:40:09 to 10:06:13
     - 26 min 4 s
   * - \ ``signoff run signoff/munia_chip.toml -j 4 --release``
     - 10:00:44 to 10:27:28
     - 26 min 44 s
   * - \ ``signoff run signoff/munia_chip_eco.toml -j 4 --release``
     - 10:06:13 to 10:52:25
     - 46 min 12 s
   * - \ release 1.0's and the ECO's own checks, clock figures, timing reports and unchanged chip database
     - 10:27:28 to 11:13:47
     - 46 min 19 s (release 1.0's 23 min 15 s, then the ECO's from 10:52:25)
   * - \ ``make eco-mutants`` (three draws in the register file)
     - 11:13:47 to 11:35:35
     - 21 min 48 s
   * - ``make handoff``
     - 11:35:35 to 11:35:40
     - 5 s, exit 0
   * - ``make -j3 own-checks-bad eco-own-checks-bad``
     - 11:35:40 to 11:37:59
     - 139 s, exit 0

The inner times are the dates of each step's last output file.

Verdict lines
-------------

::

    SIGNOFF PASS munia_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS munia_core_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS munia_chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS munia_chip_eco: 31 passed; not applicable: frozen, rebuilt, faults

All four reports carry ``release: true`` and list no check that did not run. ``munia_chip_eco`` has no ``[frozen]``
table now, so its ``frozen`` check is not applicable, as at ``munia_chip``; its ``record`` check compared its 17
figures with the rows of ``runs/signoff.csv`` and passed. Excerpts of the ECO runs are in
``runs/signoff_core_eco.txt`` and ``runs/signoff_chip_eco.txt``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - release 1.0 (core and chip)
     - ECO 1 (core and chip)
   * - core setup, every mode, slow
     - +0.836604 ns
     - +0.822594 ns
   * - core hold, every mode and corner
     - +0.141807 ns
     - +0.141806 ns
   * - chip setup / hold at the pads
     - +1.66588 / +0.464031 ns
     - +1.66588 / +0.464031 ns
   * - power, core and chip
     - 62.452 mW, 67.246 mW
     - 62.552 mW, 67.346 mW
   * - static drop, core and chip
     - 0.0551%, 0.581%
     - 0.0551%, 0.582%
   * - cells added, removed, moved, resized (core's frozen check)
     - not applicable
     - 237, 82, 0, 0 (goals: at most 237, 0 and 0); 588 nets rerouted
   * - mutants, whole-design draw (all, control)
     - 29 of 30, 18 of 20 at the core; 27 of 30, 19 of 20 at the chip
     - the same

These are the README's figures and release 1.1's, to the last digit.

The ECO chip's configuration with ``--record``
----------------------------------------------

In the working checkout, with the configuration of commit 3c1dab2 (the release's), ``signoff run
signoff/munia_chip_eco.toml -j 4 --record`` ran for 34 min 40 s after a fresh ``signoff run -j 8
signoff/munia_core_eco.toml`` (SIGNOFF PASS, 31 passed), and gave ``SIGNOFF PASS munia_chip_eco: 30 passed; not
applicable: frozen, rebuilt, faults, record``. Its 15 figures equal release 1.1's rows in ``runs/signoff.csv``, which
therefore did not change. A first try (07:45 to 09:03) failed on ``levels``, ``lvs`` and ``drc``, because the ECO
core's report in that checkout predated a rebuild of the core's GDS: sign-off then opened the core, counted the SRAM
layouts' ``metal1_pin_Offgrid`` markers (2,304) and gave the chip 4.79 mW without the core's power. Its figures were
not kept.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - release 1.0's layouts
     - the ECO's layouts
   * - scan shift, core and chip
     - BENCH PASS (944, 945, 944, 944; 0 bits wrong)
     - BENCH PASS (947, 948, 947, 947; 0 bits wrong)
   * - scan capture, core and chip
     - BENCH PASS (114,908 compared, 13 of them decided, 0 wrong, 5,956 not compared)
     - BENCH PASS (113,814 compared, 24 decided, 0 wrong, 7,434 not compared)
   * - four-state reset
     - BENCH PASS (4,551 samples, 0 unknown)
     - BENCH PASS (4,551 samples, 0 unknown)
   * - BIST, core and chip's pads
     - BENCH PASS (19 runs, 0 wrong, 2,570 cycles)
     - BENCH PASS (19 runs, 0 wrong, 2,570 cycles)
   * - utilization
     - PASS 53.2%
     - PASS 53.3%
   * - flat timing
     - PASS setup 0.837 ns, hold 0.142 ns
     - PASS setup 0.823 ns, hold 0.142 ns
   * - clock slew
     - N/A (no clock-path slew limit in the constraints)
     - N/A
   * - grid current density, core and chip
     - PASS 10.1%, 8.5%
     - PASS 10.1%, 8.5%
   * - I/O supply drop
     - PASS 0.0039%
     - PASS 0.0039%
   * - antennas under the strict deck, core and chip
     - PASS, no marker
     - PASS, no marker
   * - clock figures
     - N/A, figures only (8 sessions)
     - N/A, figures only (8 sessions)
   * - timing reports
     - PASS, 12 sessions, no negative slack
     - PASS, 12 sessions, no negative slack
   * - unchanged chip database
     - not applicable
     - PASS eco chip database: DEF and netlist equal release 1.0's
   * - mutants in the ECO's logic
     - not applicable
     - PASS eco mutants: 4 mutants in the ECO's logic over 3 draws, all caught
   * - hand-off
     - (release 1.0: 39 files)
     - PASS handoff: 39 files in build/handoff, the manifest naming commit ad597a2 (``runs/handoff_manifest_1.2.txt``)

The same layouts and views
--------------------------

The clean run rebuilt release 1.0 and the ECO exactly as the release 1.1 run did: the synthesized netlists, the
routed DEFs and netlists, the LEF and the three Liberty views of both cores, the ECO core's SPEF and the chip's DEF
and netlist have the SHA-256 of the release 1.1 run's files, and the four GDS files (both cores, both chips) compare
equal to them under KLayout's ``strmcmp``.

Against release 1.1's manifest, 30 of the 39 hand-off files have the same SHA-256: every view of the core (LEF,
netlist, Liberty and SPEF per corner), the chip's netlist, the SDC per mode, the pad-order table and the timing
reports per mode. The nine others differ as follows, and in nothing else:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Difference from release 1.1
   * - ``core/munia_core.gds``, ``chip/munia_chip.gds``
     - the dates in the records; equal under ``strmcmp``
   * - ``chip/munia_chip_{slow,typ,fast}.spef``
     - the ``*DATE`` line of the chip's sign-off extraction
   * - ``reports/bist_chip.log``, ``reports/scan_chip.log``
     - the checkout's path in the simulator's warnings
   * - ``reports/timing/summary.txt``
     - the sessions' run time (40 s against 45 s)
   * - ``reports/capture.log``
     - the capture test's new lines: 24 decided bits compared, 113,814 bits compared in all, 7,434 left uncompared
       (were 113,790 and 7,458)

Failing cases
-------------

``make -j3 own-checks-bad eco-own-checks-bad`` ran after ``make handoff`` in the same checkout. Each of the thirteen
release cases (the shortened chain, the reversed chain in the capture map, a flipped decided capture bit, the unreset
``bist_done``, the stuck capture register, clock slew, grid current, utilization, I/O drop, flat timing, timing
reports, antennas, clock figures) and the four ECO cases (the swept list short of one gate, a chip DEF with one pad
moved, the ECO's registers named on release 1.0's layouts, a survivor in the ECO's logic) failed as it must, each on
its own message; ``own-capture-decided-bad`` is new in this release:

::

    own-capture-decided-bad: the flipped decided bit fails on its register as it must
    FAIL eco chip database: build/eco/chip_bad/final.def differs from .../build/chip/pnr/final.def
    FAIL eco mutants: 1 of 1 mutants in the ECO's logic survived

CI
--

``.ci/run`` on a fresh clone of commit ad597a2, with an empty ``HOME`` and the reduced environment, passed in 1,040 s
(``ci: 6 passed, 0 failed``).

Later commits
-------------

After the run, two commits reorganize code without changing what it does: commit 70323df moves the capture test's
decision step from ``scripts/capture_map.py decide`` into ``scripts/capture_decide.py``, and commit dc0672b gives
``route-image`` and ``eco-route-image`` one make recipe. In the working checkout both capture runs (release 1.0 and
the ECO) gave the same map, expected file, decided bits and log lines as before, ``own-capture-bad`` and
``own-capture-decided-bad`` still failed as they must, and both pictures came out byte for byte as committed.
