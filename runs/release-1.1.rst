Release 1.1
===========

Release 1.1 of Munia-RX is release 1.0 with ECO 1 (the erasure onset interrupt, ``runs/eco-1.rst``), built from
commit e26e770 (``e26e77074a5461d36466b824e058b8f62c74667c``). On 2026-12-25 that commit was cloned into an empty
folder, with no ``build/`` results, and ``make -j3 signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` were run
in it with a reduced environment (``env -i``, an empty ``HOME``, the system ``PATH``, ``PDK_ROOT``, ``PDK``,
``FLOW_HOME`` and ``PYTHON_EXE``). This run is named **release-1.1** in the README and in ``runs/runs.csv``.

The run rebuilt release 1.0 and the ECO from committed files and signed off all four configurations. Three gave
SIGNOFF PASS with the release bars. The ECO chip's gave SIGNOFF FAIL, on its frozen check alone and on the goals that
read that check's figures: sign-off 1.6d stops the check because the ECO chip's database equals release 1.0's, which
is how the ECO leaves it. The row stands in ``signoff/pending`` with the reason ``tool:``, and the own check that
stands in for it passed. Release 1.1 is therefore **not signed off** at the chip level by sign-off's verdict; every
other check and every own check passed. ``make signoff`` therefore ended with exit status 2, after every other step had run, and ``make handoff`` then passed.

Commands and durations
----------------------

The layouts are built first; then release 1.0's sign-off and own checks and the ECO's ran side by side under the
jobserver's three slots. The core's sign-off runs on 8 threads, the chip's on 4. The machine has 15 cores.

.. list-table::
   :header-rows: 1
   :widths: 48 22 30

   * - Command, or step inside it
     - Time (UTC)
     - Duration
   * - ``make -j3 signoff SIGNOFF_FLAGS=--release``
     - 04:29:58 to 06:20:27
     - 6,629 s (110 min 29 s), exit 2 (the ECO chip's verdict)
   * - \ every layout: release 1.0's core, chip, views and GDS; the ECO's patched copy, synthesis, edit, views, GDS
       and chip GDS
     - 04:29:58 to 04:35:46
     - 5 min 48 s
   * - \ ``signoff run -j 8 signoff/munia_core.toml --release``
     - 04:35:46 to 04:57:10
     - 21 min 24 s
   * - \ ``signoff run -j 8 signoff/munia_core_eco.toml --release``, beside it
     - 04:35:46 to 05:01:19
     - 25 min 33 s
   * - \ ``signoff run signoff/munia_chip.toml -j 4 --release``
     - 04:57:10 to 05:21:20
     - 24 min 10 s
   * - \ ``signoff run signoff/munia_chip_eco.toml -j 4 --release``
     - 05:01:19 to 05:37:51
     - 36 min 32 s
   * - \ release 1.0's own checks, clock figures and timing reports
     - 05:21:20 to 05:45:37
     - 24 min 17 s
   * - \ the ECO's own checks, clock figures, timing reports and unchanged chip database
     - 05:37:51 to 06:00:32
     - 22 min 41 s
   * - \ ``make eco-mutants`` (three draws in the register file)
     - 06:00:32 to 06:20:26
     - 19 min 54 s
   * - ``make handoff``
     - 06:20:27 to 06:20:32
     - 5 s, exit 0

The inner times are the dates of each step's last output file.

Verdict lines
-------------

::

    SIGNOFF PASS munia_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS munia_core_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS munia_chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL munia_chip_eco (not signed off): 30 passed; failed: frozen, goals; not applicable: rebuilt, faults

All four reports carry ``release: true`` and list no check that did not run. The ECO chip's failing lines::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    ERROR goals        ...: this run measured no figure cells_added ...

Excerpts of the ECO runs' lines are in ``runs/signoff_core_eco.txt`` and ``runs/signoff_chip_eco.txt``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - release 1.0 (both runs)
     - release 1.1
   * - core setup, every mode, slow
     - +0.8366 ns
     - +0.82259 ns
   * - core hold, every mode and corner
     - +0.14181 ns
     - +0.14181 ns
   * - chip setup / hold at the pads
     - +1.6659 / +0.46403 ns
     - +1.6659 / +0.46403 ns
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
     - 29 of 30, 18 of 20 at the core
     - 29 of 30, 18 of 20 at the core (no mutant in the ECO's lines)

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - release 1.0's layouts
     - the ECO's layouts (``make eco-own-checks`` and the rest of ``signoff-eco``)
   * - scan shift, core and chip
     - BENCH PASS (944, 945, 944, 944)
     - BENCH PASS (947, 948, 947, 947; first bit out after as many cycles, 0 bits wrong)
   * - scan capture, core and chip
     - BENCH PASS (114,895 compared, 0 wrong, 5,969 not compared)
     - BENCH PASS (113,790 compared, 0 wrong, 7,458 not compared)
   * - four-state reset
     - BENCH PASS (0 unknown)
     - BENCH PASS (4,551 samples, 0 unknown; the patched bench reads ID 0x4D520002)
   * - BIST, core and chip's pads
     - BENCH PASS (19 runs, 2,570 cycles)
     - BENCH PASS (19 runs, 0 wrong, 2,570 cycles)
   * - utilization
     - PASS 53.2%
     - PASS 53.3%
   * - flat timing
     - PASS setup 0.837 ns, hold 0.142 ns
     - PASS setup 0.823 ns, hold 0.142 ns
   * - clock slew
     - N/A (no clock-path slew limit)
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
     - N/A, figures only; each new flop within 2 ps of the other sinks on its leaf at the core pin (table in
       ``build/eco/own/clock_figures.txt``)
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
     - PASS handoff: 39 files in build/handoff, the manifest naming commit e26e770 (``runs/handoff_manifest_1.1.txt``)

Of the three draws inside the register file, the second fell below sign-off's bar (22 of 30) on survivors in the
register file's release 1.0 logic; ``make eco-mutants`` judges only the mutants in the ECO's logic, and the
survivors are listed in the README. ``signoff/pending`` kept its two tool rows and gained no other.

The same layouts
----------------

The clean run rebuilt release 1.0 exactly: the synthesized core netlist, the core's routed DEF and netlist, its LEF
and three Liberty views, and the chip's DEF and netlist have the SHA-256 of release 1.0's run, and both GDS files
compare equal under KLayout's ``strmcmp``. The ECO's synthesized netlist, routed DEF and netlist, views and both
GDS files are those of run eco-1 in the working checkout, by the same comparisons. The README's release 1.1 column
names run eco-1, whose figures are this run's.

Not run
-------

``make own-checks-bad`` and ``make eco-own-checks-bad`` (the failing cases) and the decap figures are not part of
``make signoff``. The failing cases ran afterwards in the same checkout (3 min 26 s): each of the twelve release
cases and the four ECO cases (the swept list short of one gate, a chip DEF with one pad moved, the ECO's registers
named on release 1.0's layouts, a survivor in the ECO's logic) failed as it must. The decap figures of the ECO
layout (2.69 nF at typical) come from the script run on run eco-1's DEF, the same DEF.

Later commits
-------------

Commit f0c0ab8, after this run, strengthens the ECO's bench for survivors of the register-file draws; it changes no
layout. On it, in the working checkout, ``signoff run signoff/munia_core_eco.toml --only lock,design,bench,coverage,mutants``
gave five passes (bench 18 of 18, mutants 29 of 30 and 18 of 20 in the whole-design draw), and ``make eco-mutants``
passed with the three register-file draws at 30, 29 and 30 of 30 (README, "Closed and open"). The ECO chip's function
checks (``signoff run signoff/munia_chip_eco.toml --only lock,design,bench,coverage,mutants``, 11 minutes) gave
five passes on it too.

Correction after the release
----------------------------

The verdicts above stand as the run gave them. The reason given for the ECO chip's failure does not: the ECO chip's
configuration compared the chip's database with release 1.0's, which the ECO leaves exactly as it was, so sign-off
stopped a comparison whose start was the final layout itself. That was a fault of the configuration, not of
sign-off, and the two ``tool:`` rows in ``signoff/pending`` were not true as written (design review, ER-6). Release
1.2 gives the chip's ECO configuration no ``[frozen]`` table and no goal on cell changes, keeps the frozen check at
the core that the ECO edits, and removes both rows (``runs/release-1.2.rst``).
