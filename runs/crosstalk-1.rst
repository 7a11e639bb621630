Run crosstalk-1: crosstalk bound and ECO 2
==========================================

Sign-off's timing counts each coupling capacitance once, as if grounded, so a neighbour that switches against a net
is not seen. This run bounds what crosstalk can add or take away on the layouts that ``make signoff`` builds, and
records ECO 2, the change in metal alone that mends the one failure that the bound found.

How sign-off reads coupling
---------------------------

Sign-off's parasitics step extracts each layout with OpenROAD's ``extract_parasitics`` and the kit's OpenRCX rules,
and keeps the coupling capacitors in the SPEF (483,738 in the ECO 1 core's slow file, 66.4 pF of 232.8 pF). Its
timing sessions read that SPEF with a plain ``read_spef`` and no option: the timer then grounds every coupling
capacitance once, on the victim's side (a coupling factor of 1), and no session reads it otherwise. Sign-off's timing
therefore sees no crosstalk, in either direction.

Method
------

``scripts/crosstalk_bound.tcl`` (``make own-crosstalk``) runs one timer session for each level, mode, corner and
analysis, with one corner loaded in each as sign-off does: the core alone, and the chip flat through the core (the
chip's SPEF, the core's by ``read_spef -path u_core``, the core's constraints under ``u_core``, as in the flat timing
check). Netlists and parasitics are those of the sign-off run of each layout; the SDCs are the committed ones with
their 5% early and late derates, in on-chip-variation analysis. Modes func, bist, shift and capture; corners slow
(1.08 V, 125 C, max RC) and fast (1.32 V, -40 C, min RC).

- ordinary: ``read_spef`` as sign-off reads it.
- bound: ``read_spef -max -keep_capacitive_coupling -coupling_reduction_factor 2`` and ``read_spef -min
  -keep_capacitive_coupling -coupling_reduction_factor 0``. Late arrivals (setup, and the launch side of hold) see
  every coupling capacitance twice, as if each neighbour switched the other way at the same time; early arrivals see
  none, as if each switched the same way.

The check fails on any negative setup or hold slack under the bound, at either level, in any mode and corner; a miss
stands in ``signoff/pending`` under ``own_crosstalk`` (with the layout's prefix). ``scripts/crosstalk_nets.py``
then lists, from the slow SPEF and the DEF, every clock net with its ground and coupling capacitance, its coupling
share and its non-default rule, the nets of the worst paths with their three largest neighbours, and the 20 nets
with the most coupling.

The factor, checked by hand
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ECO 1's core, slow corner: ``clknet_0__00543_`` (the ``spi_sclk`` trunk) has 0.050293 pF of ground and 0.010857
pF of coupling capacitance in the SPEF, whose unit is 1.12 pF. ``report_net`` gives its wire capacitance as:

.. list-table::
   :header-rows: 1

   * - Reading
     - Wire capacitance, pF
     - Expected
   * - plain, as sign-off
     - 0.0685
     - (0.050293 + 0.010857) x 1.12 = 0.0685
   * - kept couplings, factor 0 (early)
     - 0.0563
     - 0.050293 x 1.12 = 0.0563
   * - kept couplings, factor 2 (late)
     - 0.0806
     - (0.050293 + 2 x 0.010857) x 1.12 = 0.0806
   * - couplings not kept, factor 0.5, 1.5, 2 or 3
     - 0.0685 in each case
     - the factor is not applied

The timer takes the factor only with ``-keep_capacitive_coupling``; without it every factor but 0 left the net as at
1. With kept couplings, the driver's pi model (C1 + C2 = 0.0969 pF) is the factor-2 wire plus the load pin, so the
delay calculation takes it too. On ``net1062`` the same readings give 0.22377 pF plain and 0.06357 to 0.38397 pF
under the bound, both as expected. A session with kept couplings at factor 1 gives the plain reading's slacks to the
last digit, and the ordinary core analysis equals sign-off's figures (ECO 1: setup +0.822594 ns, hold +0.141806 ns).

What the bound assumes and leaves out
-------------------------------------

- Every neighbour switches at the worst moment for every victim at once, in both directions. No neighbour is taken
  as quiet: no constant net and no timing window is used to tighten the bound (below).
- A factor of 2 holds for a neighbour whose edge is no faster than the victim's. A neighbour with a much faster edge
  can couple more than twice its capacitance; that is not bounded here.
- Glitches on quiet nets (a reset, ``scan_en``, a clock leaf between edges) are not analysed, by this check or by
  sign-off.
- Slew and capacitance limits are judged by sign-off with the couplings grounded once, not under the bound.
- The typical corner is not run; the slow corner bounds setup and the fast corner hold.
- The bound reads sign-off's extraction. The flow's own extraction splits the same total differently, 49% coupling
  against sign-off's 28.5% on the ECO 1 core, and the bound on it is tighter (below). Correction: both read the
  same rules file, and the difference is the extraction engine (``runs/crosstalk-2.rst``).

Release 1.2's layouts: the bound fails
--------------------------------------

Slacks in ns, ordinary and under the bound, from ``make own-crosstalk-bad``, which runs the check on both layouts of
release 1.2 in the working checkout on the sign-off runs of the release 1.2 run (``runs/release-1.2.rst``). Release
1.0's core and chip::

    level mode     corner            setup_ns     bound       tns     bound    hold_ns     bound       tns     bound
    core  func     slow_1p08V_125C      0.837    -0.190     0.000    -0.483      0.464     0.207     0.000     0.000
    core  func     fast_1p32V_m40C      3.860     3.850     0.000     0.000      0.163     0.036     0.000     0.000
    core  bist     slow_1p08V_125C      0.837    -0.190     0.000    -0.483      0.464     0.207     0.000     0.000
    core  bist     fast_1p32V_m40C      3.860     3.850     0.000     0.000      0.163     0.036     0.000     0.000
    core  shift    slow_1p08V_125C      6.025     5.963     0.000     0.000      0.413     0.399     0.000     0.000
    core  shift    fast_1p32V_m40C      8.281     8.262     0.000     0.000      0.142     0.137     0.000     0.000
    core  capture  slow_1p08V_125C      6.025     5.963     0.000     0.000      0.413     0.399     0.000     0.000
    core  capture  fast_1p32V_m40C      8.281     8.262     0.000     0.000      0.142     0.137     0.000     0.000
    chip  func     slow_1p08V_125C      0.837    -0.190     0.000    -0.483      0.464     0.207     0.000     0.000
    chip  func     fast_1p32V_m40C      3.793     3.683     0.000     0.000      0.163     0.036     0.000     0.000
    chip  bist     slow_1p08V_125C      0.837    -0.190     0.000    -0.483      0.464     0.207     0.000     0.000
    chip  bist     fast_1p32V_m40C      3.793     3.683     0.000     0.000      0.163     0.036     0.000     0.000
    chip  shift    slow_1p08V_125C      6.548     6.376     0.000     0.000      0.413     0.399     0.000     0.000
    chip  shift    fast_1p32V_m40C      8.507     8.439     0.000     0.000      0.142     0.137     0.000     0.000
    chip  capture  slow_1p08V_125C      6.548     6.376     0.000     0.000      0.413     0.399     0.000     0.000
    chip  capture  fast_1p32V_m40C      8.507     8.439     0.000     0.000      0.142     0.137     0.000     0.000

ECO 1's core and the chip around it (release 1.2)::

    level mode     corner            setup_ns     bound       tns     bound    hold_ns     bound       tns     bound
    core  func     slow_1p08V_125C      0.823    -0.190     0.000    -0.483      0.464     0.206     0.000     0.000
    core  func     fast_1p32V_m40C      3.860     3.850     0.000     0.000      0.163     0.036     0.000     0.000
    core  bist     slow_1p08V_125C      0.823    -0.190     0.000    -0.483      0.464     0.206     0.000     0.000
    core  bist     fast_1p32V_m40C      3.860     3.850     0.000     0.000      0.163     0.036     0.000     0.000
    core  shift    slow_1p08V_125C      6.025     5.963     0.000     0.000      0.413     0.399     0.000     0.000
    core  shift    fast_1p32V_m40C      8.281     8.262     0.000     0.000      0.142     0.137     0.000     0.000
    core  capture  slow_1p08V_125C      6.025     5.963     0.000     0.000      0.413     0.399     0.000     0.000
    core  capture  fast_1p32V_m40C      8.281     8.262     0.000     0.000      0.142     0.137     0.000     0.000
    chip  func     slow_1p08V_125C      0.823    -0.190     0.000    -0.483      0.464     0.206     0.000     0.000
    chip  func     fast_1p32V_m40C      3.793     3.683     0.000     0.000      0.163     0.036     0.000     0.000
    chip  bist     slow_1p08V_125C      0.823    -0.190     0.000    -0.483      0.464     0.206     0.000     0.000
    chip  bist     fast_1p32V_m40C      3.793     3.683     0.000     0.000      0.163     0.036     0.000     0.000
    chip  shift    slow_1p08V_125C      6.548     6.376     0.000     0.000      0.413     0.399     0.000     0.000
    chip  shift    fast_1p32V_m40C      8.507     8.439     0.000     0.000      0.142     0.137     0.000     0.000
    chip  capture  slow_1p08V_125C      6.548     6.376     0.000     0.000      0.413     0.399     0.000     0.000
    chip  capture  fast_1p32V_m40C      8.507     8.439     0.000     0.000      0.142     0.137     0.000     0.000

Both fail: ``FAIL crosstalk bound: core func slow_1p08V_125C setup -0.190 ns (TNS -0.483); core bist
slow_1p08V_125C setup -0.190 ns (TNS -0.483); chip func slow_1p08V_125C setup -0.190 ns (TNS -0.483); chip bist
slow_1p08V_125C setup -0.190 ns (TNS -0.483)``.

The failure is one path bundle, the same on release 1.0's core and ECO 1's, at both levels in func and bist:
``u_decoder.u_traceback.state_q[1]`` to ``release_nibble[0..2]`` (-0.190, -0.171 and -0.121 ns). Of its 1.44 ns of
added delay, most falls on ``net1062`` (``rebuffer1062/Y``), the state bit's fanout to the traceback's address and
release logic: 0.064 pF of ground against 0.160 pF of coupling, 0.071 pF of it to ``_13146_`` and 0.066 pF to
``net4816``, two long nets (880 and 1,108 um) that run beside it. Its load rises from 0.236 pF to 0.397 pF
under the bound and its stage from 0.55 to 0.82 ns; ``_14188_`` (60% coupling) and ``_15673_`` (81%) add most of the
rest. Hold under the bound stays positive: +0.036 ns at the fast corner, into ``u_engine.u_hist.u_mem/B_DIN[18]``.

No tighter bound was taken. All three nets switch off the same ``clk`` edge with overlapping windows at the slow
corner (from ``report_arrival`` under the bound: ``net1062`` 2.35 to 3.44 ns, ``_13146_`` 2.50 to 3.31 ns,
``net4816`` 2.37 to 3.42 ns after the edge), so neither a constant neighbour nor a window argument takes them out.

Clock nets
~~~~~~~~~~

Of the core's 782 clock nets, 759 carry no non-default rule. The clock tree gave ``CTS_NDR_0`` (twice the spacing)
to the top levels of ``clk``, ``afe_clk`` and ``spi_sclk`` only; the ``clk`` tree's levels 5 to 8, the trees after
the three test clock muxes, ``fr_clk`` from its port, the inverted ``afe_clk`` and the forwarded ``dd_clk`` have
none. The largest shares on ECO 1's core:

::

    net                                              ground_pF  coupl_pF  share       rule
    dd_clk                                              0.0938    0.0662  41.4%       none
    clknet_7_18_0_clk                                   0.0557    0.0173  23.7%       none
    clknet_leaf_414_clk                                 0.0395    0.0156  28.3%       none
    clknet_0__00543_                                    0.0563    0.0122  17.8%       none
    clknet_8_90__f_clk                                  0.0294    0.0062  17.5%       none
    clknet_8_88__f_clk                                  0.0197    0.0062  23.8%       none
    clknet_leaf_135_clk                                 0.0076    0.0058  43.5%       none
    clknet_leaf_344_clk                                 0.0112    0.0054  32.4%       none
    clknet_8_97__f_clk                                  0.0185    0.0048  20.5%       none
    clknet_leaf_507_clk                                 0.0074    0.0046  38.2%       none
    clknet_leaf_447_clk                                 0.0084    0.0041  32.5%       none
    clknet_leaf_513_clk                                 0.0106    0.0033  23.8%       none

The whole list, with every worst path's nets and their largest neighbours, is ``nets_core.txt`` and
``nets_chip.txt`` beside the check's log.

ECO 2: spacing in metal alone
-----------------------------

``flow/eco_crosstalk.tcl`` (``make eco2``) starts from ECO 1's routed core database. It gives ``CTS_NDR_0`` to every
``clknet_<level>_`` trunk that has no rule (148 nets), to the nets listed in ``flow/eco_crosstalk_nets.txt`` (the
muxes' outputs, ``fr_clk``, ``_11262_``, ``dd_clk`` and the five victims ``net1062``, ``_13146_``, ``net4816``,
``_14188_``, ``_15673_``), deletes their wires inside an incremental global route and routes them again in detail;
neighbours move only where the router rips them up. It stops on any instance added, removed, moved, flipped or
resized (fill and decap included), any change of a net's pins, a listed net without its rule, a DRC violation, an
antenna violation or an open. The design review (section "ECO 2: crosstalk") lists what its reviewer found before it
went into make and how each was met.

The stage ran in 3 seconds on 8 threads, and gave the same ``12_eco.def`` on 4. Then ``flow/final.tcl`` wrote the
final database, netlist and extraction as for ECO 1, and the views and GDS followed (``make eco2 eco2-chip-gds``)::

    eco crosstalk: 148 clock trunks and 11 listed nets
    [WARNING DRT-9919] 76.5 um of wire of 2 nets could not keep their non-default rule away from pins and are written as taper.
    eco crosstalk: 159 nets rerouted with CTS_NDR_0, 317 neighbours rerouted by the router, 119870 instances unchanged, DRC 0, antennas 0, wiring faults 0

- ``build/eco2/core/pnr/reports/eco_crosstalk_changed.txt`` lists every net whose wire changed, with its length and
  layers before and after: the 159 ruled nets and 317 neighbours, 38 of them clock leaves or SRAM clock nets.
- The core's netlist equals ECO 1's byte for byte, and the chip's DEF and netlist release 1.0's (``make
  eco2-unchanged``); a netlist with one cell resized fails it (``make eco2-unchanged-bad``).
- ``make eco2-bad``: a cell moved after the route, a listed net's wire deleted, a wiring check that returns nothing
  and missing router hooks each stop the stage with their message and leave no database.
- Sign-off with ``--record`` in the working checkout of commit 936e7e4: ``SIGNOFF PASS munia_core_eco2: 30 passed``
  (frozen against ECO 1: 0 cells added, 0 removed, 0 moved, 0 resized, 519 nets rerouted) and ``SIGNOFF PASS
  munia_chip_eco2: 30 passed``; their figures are the new rows of ``runs/signoff.csv``.

Coupling on sign-off's slow extraction, before (ECO 1) and after (ECO 2), in pF:

.. list-table::
   :header-rows: 1

   * - Net
     - Ground, before
     - Coupling, before
     - Ground, after
     - Coupling, after
   * - ``net1062``
     - 0.0636
     - 0.1602
     - 0.1250
     - 0.0000
   * - ``_13146_``
     - 0.0793
     - 0.0998
     - 0.1187
     - 0.0002
   * - ``net4816``
     - 0.0989
     - 0.0960
     - 0.1317
     - 0.0000
   * - ``_15673_``
     - 0.0117
     - 0.0499
     - 0.0351
     - 0.0001
   * - ``_14188_``
     - 0.0189
     - 0.0279
     - 0.0312
     - 0.0003
   * - ``dd_clk``
     - 0.0938
     - 0.0662
     - 0.1040
     - 0.0000
   * - ``clknet_7_18_0_clk``
     - 0.0557
     - 0.0173
     - 0.0709
     - 0.0000
   * - ``clknet_0__00543_`` (``spi_sclk`` trunk)
     - 0.0563
     - 0.0122
     - 0.0678
     - 0.0000
   * - ``clknet_7_15_0_clk``
     - 0.1406
     - 0.0019
     - 0.1606
     - 0.0000

At twice the spacing the extraction rules count no coupling capacitance: what they still see of the neighbours is
ground capacitance, which both analyses count once. ``net1062``'s total falls from 0.224 to 0.125 pF.

Correction: the zeros above are the rules' filing, not the physics. The rules tabulate coupling at the smallest
distance only and file a neighbour further away as ground, so this bound saw no neighbour at twice the spacing.
``runs/crosstalk-2.rst`` counts those neighbours, and ECO 2's layouts then fail.

The reroute has a cost in the clock tree. The ``clk`` trunks keep their buffers but not their wires: 
``clknet_7_15_0_clk`` grew from 1,043 to 1,201 um, and the branch to ``clkbuf_8_76__f_clk`` arrives 79 ps later at
the fast corner (0.124 to 0.202 ns for that stage), so a scan hold path from ``u_decoder.u_acs.second_word_q[11]``
to ``second_word_q[29]`` falls to +0.068 ns. Sign-off's figures against ECO 1's:

.. list-table::
   :header-rows: 1

   * - Figure (``munia_core``)
     - ECO 1
     - ECO 2
   * - setup, every mode, slow
     - +0.822594 ns
     - +0.813662 ns
   * - hold, every mode and corner
     - +0.141806 ns
     - +0.068147 ns
   * - clock skew / port skew
     - 0.137 / 0.070 ns
     - 0.225 / 0.152 ns
   * - clock slew at the typical corner
     - 80.2 ps
     - 87.8 ps
   * - power / of it the clock
     - 62.552 / 10.098 mW
     - 62.567 / 10.113 mW
   * - wire length
     - 1,630,787 um
     - 1,632,675 um

Each stays inside the specification's limits, and sign-off's clock checks pass.

Timing after ECO 2
------------------

``make eco2-own-checks`` in the working checkout of commit 7d7878f, on the sign-off runs above::

    level mode     corner            setup_ns     bound       tns     bound    hold_ns     bound       tns     bound
    core  func     slow_1p08V_125C      0.814     0.466     0.000     0.000      0.464     0.213     0.000     0.000
    core  func     fast_1p32V_m40C      3.866     3.858     0.000     0.000      0.068     0.036     0.000     0.000
    core  bist     slow_1p08V_125C      0.814     0.466     0.000     0.000      0.464     0.213     0.000     0.000
    core  bist     fast_1p32V_m40C      3.866     3.858     0.000     0.000      0.068     0.036     0.000     0.000
    core  shift    slow_1p08V_125C      6.036     5.981     0.000     0.000      0.393     0.389     0.000     0.000
    core  shift    fast_1p32V_m40C      8.294     8.277     0.000     0.000      0.068     0.061     0.000     0.000
    core  capture  slow_1p08V_125C      6.036     5.981     0.000     0.000      0.393     0.389     0.000     0.000
    core  capture  fast_1p32V_m40C      8.294     8.277     0.000     0.000      0.068     0.061     0.000     0.000
    chip  func     slow_1p08V_125C      0.814     0.466     0.000     0.000      0.464     0.213     0.000     0.000
    chip  func     fast_1p32V_m40C      3.799     3.692     0.000     0.000      0.068     0.036     0.000     0.000
    chip  bist     slow_1p08V_125C      0.814     0.466     0.000     0.000      0.464     0.213     0.000     0.000
    chip  bist     fast_1p32V_m40C      3.799     3.692     0.000     0.000      0.068     0.036     0.000     0.000
    chip  shift    slow_1p08V_125C      6.559     6.394     0.000     0.000      0.393     0.389     0.000     0.000
    chip  shift    fast_1p32V_m40C      8.520     8.454     0.000     0.000      0.068     0.061     0.000     0.000
    chip  capture  slow_1p08V_125C      6.559     6.394     0.000     0.000      0.393     0.389     0.000     0.000
    chip  capture  fast_1p32V_m40C      8.520     8.454     0.000     0.000      0.068     0.061     0.000     0.000

    PASS crosstalk bound: worst setup 0.466 ns, worst hold 0.036 ns with coupling x2.0 late and x0.0 early, 2 levels, 4 modes, 2 corners

The worst setup path under the bound is now ``u_decoder.u_acs.even_from_high_q[14]`` at +0.466 ns; the
``release_nibble`` paths have left the list. Hold under the bound is +0.036 ns as before, into
``u_engine.u_hist.u_mem/B_DIN[18]`` (its read-data net from the SRAM, 47% coupling, was not rerouted). The ordinary
hold figure of +0.068 ns is the scan path above, which the bound moves by 7 ps only (+0.061 ns in shift and capture).
Every other own check passed on the ECO 2 layouts as well.

Of the core's 782 clock nets, 605 still have no rule: the leaves, whose largest coupling share is 43.5%
(``clknet_leaf_135_clk``, 0.0058 pF), and the nine SRAM clock nets. The worst paths' nets with the most coupling
now are SRAM read data (``u_decoder.u_pmet.rd_data[16]``, 0.117 pF, 60%).

The flow's own extraction
~~~~~~~~~~~~~~~~~~~~~~~~~

The layout flow extracts with the platform's rules, sign-off with the kit's. Their totals agree within 5%, but the
platform's rules count 118.5 pF of the ECO 1 core's 242.8 pF as coupling (49%), sign-off's 66.4 of 232.8 pF (28.5%).

Correction: the platform's and the kit's rules files are the same file (one SHA-256). The difference is the
extraction engine: the router's own gives the flow's figures, OpenROAD's OpenRCX gives sign-off's, and a hand check
shows sign-off's following the rules and the flow's not (``runs/crosstalk-2.rst``).
The bound on the flow's extraction of the core (``final_slow.spef``, ``final_fast.spef``, core level only, not a
check of the project) is much tighter:

.. list-table::
   :header-rows: 1

   * - Core, flow's extraction
     - Setup under the bound, slow
     - Hold under the bound, slow / fast
   * - ECO 1
     - -0.680 ns (TNS -2.199)
     - -0.031 / -0.069 ns
   * - ECO 2
     - -0.120 ns, ``u_engine.g_coef3.u_coef3.u_mem/B_DIN[11]``
     - -0.018 / -0.075 ns, SRAM address pins

The check reads sign-off's extraction, as sign-off's own timing does; which rule set is the nearer to the silicon
was not measured. This stands among the open items.

Report lines
------------

From ``make own-crosstalk-bad`` (release 1.0's and ECO 1's layouts)::

    FAIL crosstalk bound: core func slow_1p08V_125C setup -0.190 ns (TNS -0.483); core bist slow_1p08V_125C setup -0.190 ns (TNS -0.483); chip func slow_1p08V_125C setup -0.190 ns (TNS -0.483); chip bist slow_1p08V_125C setup -0.190 ns (TNS -0.483)
    own-crosstalk-bad: release 1.0's and ECO 1's layouts fail the bound as they must

From ``make eco2-bad`` and ``make eco2-unchanged-bad``::

    eco2-bad: moved stops the stage: eco crosstalk: 3 problems, 1 instances added, removed or changed
    eco2-bad: open stops the stage: eco crosstalk: 1 opens or dead ends in the wiring
    eco2-bad: empty_count stops the stage: eco crosstalk: the wiring check gave '', not a count
    eco2-bad: no_hooks stops the stage: eco crosstalk: no metal-only route options or wiring check for this router
    FAIL eco2 databases: build/eco2/bad/netlist/final.v differs from build/eco/core/pnr/final.v

The release run's own lines are in ``runs/release-1.3.rst``.
