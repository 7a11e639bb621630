Run crosstalk-2: the two extractions and the bound at every spacing
===================================================================

Run crosstalk-1 bounded crosstalk on sign-off's parasitics and mended its one failure by ECO 2. Two of its
statements did not hold, and the bound saw only part of the coupling. This run correlates the flow's extraction with
sign-off's, extends the bound to every spacing that the extraction rules tabulate, and runs it on release 1.0's,
ECO 1's and ECO 2's layouts. The figures come from commit 3499667 and the sign-off runs of release 1.3's layouts.

In short:

- Both extractions read one rules file. The difference between them is the extractor. Sign-off's follows the rules
  on the pairs checked by hand, and the flow's does not.
- The extended bound fails on all three layouts. ECO 2's misses by 0.680 ns setup and 0.450 ns hold. No change in
  metal alone can close it, so there is no ECO 3 and no release 1.4. Release 1.3 stays the release, and the miss
  stands in ``signoff/pending``.

The two extractions
-------------------

Run crosstalk-1 said that the flow extracts by the platform's rules and sign-off by the kit's. That is wrong. The
platform's ``rcx_patterns.rules`` and the kit's ``IHP_rcx_patterns.rules`` have the same SHA-256 on this machine
(``ffda02d5...``).

``make extraction-correlation`` redoes the flow's extraction of ECO 1's routed core, the layout of crosstalk-1's
figures. Each run changes one thing towards sign-off's parasitics step. All figures are nominal, and sign-off's
typical file is nominal too.

.. list-table::
   :header-rows: 1

   * - Extraction of ECO 1's core
     - Ground pF
     - Coupling pF
     - Total pF
     - Coupling
   * - sign-off's typical file
     - 166.47
     - 66.37
     - 232.84
     - 28.5%
   * - the flow's, as in ``flow/final.tcl``
     - 124.33
     - 118.47
     - 242.80
     - 48.8%
   * - the routed DEF read into a new database
     - 124.35
     - 118.45
     - 242.80
     - 48.8%
   * - a process corner defined (model 0)
     - 124.33
     - 118.47
     - 242.80
     - 48.8%
   * - cut resistances set again from the LEF
     - 124.34
     - 118.46
     - 242.80
     - 48.8%
   * - ``-cc_model 1`` (neighbours one track away)
     - 150.49
     - 71.21
     - 221.70
     - 32.1%
   * - ``-cc_model 0``
     - 168.99
     - 0.00
     - 168.99
     - 0.0%
   * - ``-context_depth 0``
     - 90.28
     - 129.07
     - 219.35
     - 58.8%
   * - ``-coupling_threshold 1`` (fF)
     - 169.86
     - 72.94
     - 242.80
     - 30.0%
   * - the same script and DEF in OpenROAD
     - 166.47
     - 66.37
     - 232.84
     - 28.5%

The database, the corner and the cut resistances move nothing. None of the three extraction options gives sign-off's
split and total together. The same script in OpenROAD, whose extractor is OpenRCX, writes sign-off's file line for
line, apart from its date. So the difference is the extraction engine. The router's ``extract_parasitics`` runs an
engine of its own on OpenRCX's options and rules (``tools/README.rst``).

The engines differ in resistance too. The router's file puts about 2 ohms on a via, and OpenRCX puts the LEF's
20 ohms on each cut. Summed over the core's resistors that is 1.14 against 5.04 Mohm. On ``net1062`` it is 447
against 938 ohms.

Which is right, by hand
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/pair_coupling.py`` reads the two nets' wires from the DEF. It finds every pair of parallel runs on one
layer and multiplies each run by the rules' coupling per um at its spacing. The rules' coupling varies a little with
the layers above and below, so the table gives the lowest and highest over the layer's contexts. The check covers
``net1062`` on ECO 1's layout against the four neighbours that run beside it at the rules' smallest distance (0.22
and 0.28 um, runs up to 0.3 um apart).

.. list-table::
   :header-rows: 1

   * - Pair
     - Run um
     - Run x rules, fF
     - Sign-off's file, fF
     - Flow's file, fF
   * - ``net1062`` / ``_13146_``
     - 572.4
     - 64.10 to 67.82
     - 63.69
     - 66.39
   * - ``net1062`` / ``net4816``
     - 523.9
     - 58.74 to 62.15
     - 58.46
     - 61.79
   * - ``net1062`` / ``net1058``
     - 45.5
     - 4.85 to 5.12
     - 4.83
     - 6.73
   * - ``net1062`` / ``_15687_``
     - 49.0
     - 5.31 to 5.61
     - 5.38
     - 6.25

Sign-off's figures lie between 0.65% below the rules' lowest context (``_13146_``) and 1.2% above it, inside the
range of contexts (``_15687_``). The flow's lie inside the range on the two long pairs and 31% and 11% above its top
on the two short ones, where it also counts runs further apart that the rules file as ground. So sign-off's
extraction is the one that follows the rules, and the flow's is not. Each file's coupling between two nets counts
every capacitor in the first net's section whose other node carries the second net's id or is one of the pins or
ports in its ``*CONN``.

What follows:

- The released views stay as they are. Release 1.0's, ECO 1's and ECO 2's builds have not changed.
- The core's hand-off SPEF and Liberty views of release 1.3 come from the flow's extraction.
  ``doc/integration.rst`` now says so for each hand-off file.
- A later release takes its core views from ``make eco2-rules-views``. That stage extracts the routed DEF by the
  rules in OpenROAD and writes the router's Liberty views on that, one corner a session. Its typical file equals
  sign-off's split (167.05 pF ground, 65.58 pF coupling, 232.63 pF in all). Against ECO 2's released views, the
  ``clk`` insertion delay grows by 0.144 ns at the slow corner and 0.168 ns at typical, hold constraints at the pins
  by up to 0.072 ns, and ``irq``'s output transition at the largest load by 0.135 to 0.246 ns. The higher via
  resistance causes most of it.
- The flow's timing between stages still reads the router's extraction. Its repairs see about a fifth of the real
  via resistance. This stands among the open items.

The kit also ships rules derived from Magic (``ihp-sg13g2.*.magic.rules``), which sign-off uses only for its
corner spread. They tabulate coupling at every distance. On ECO 2's core they give 586.2 pF in all, against 232.6 pF
by the reference rules, so they cannot stand in as a check of the reference rules' split.

The rules' tables
-----------------

Each table of the rules gives, per um of run and per side, the coupling to a neighbour at a distance and the ground
capacitance. Metal2 over the substrate:

.. list-table::
   :header-rows: 1

   * - Distance um
     - Coupling fF/um
     - Ground fF/um
   * - 0.21
     - 0.1176
     - 0.0162
   * - 0.42
     - 0
     - 0.0843
   * - 0.63
     - 0
     - 0.0672
   * - 1.05
     - 0
     - 0.0523
   * - 2.52
     - 0
     - 0.0408

On Metal2 to Metal5 coupling stands at the first distance only. From 0.42 um on, what the neighbour takes is filed
in the ground column, which then falls with distance. Metal1's tables give no coupling at any distance. Only
TopMetal1 and TopMetal2 give coupling that falls with distance. So the bound of crosstalk-1 counted a neighbour only
where it ran at the smallest distance. The "0.0000 pF after" of the ruled nets in crosstalk-1 is the rules' filing
of a neighbour at twice the spacing, not the physics.

The estimate
------------

For a neighbour at distance d on one side, in one table of the wire's layer:

- C11(d) = coupling(d) + ground(d) is the side's whole capacitance with the neighbour at ground.
- The ground part only shrinks as a neighbour comes closer, because the neighbour shields it. So at d it is at
  least the table's ground at the first distance, where the table splits coupling from ground. On Metal1, whose
  tables do not split, we take it as 0.
- Coupling(d) is therefore at most C11(d) less that floor. The extraction already lists coupling(d), so the added
  coupling per um is ground(d) less the first row's ground.

We take the largest value over all the layer's tables, every context and width. The wire's own context then cannot
give more. The added coupling is taken out of the net's ground. On late arrivals the net then carries its whole
capacitance plus the added coupling once more. On early arrivals it carries only the floor. This is an upper bound
for the rules' physics of side coupling on one layer, up to the rules' last distance. Coupling to wires on the layers
above and below stays ground, as the rules file it (see "What the bound still leaves out"). The ground column less
its value at the last distance would be a lower estimate, since it assumes that the neighbour takes nothing from
ground. We used it only for comparison (below).

``scripts/coupling_bound.py`` does this on sign-off's parasitics and the layout's DEF, both levels, slow and fast.

- Geometry comes from the DEF's routed wires, each segment at the layer's width and extended by half the width, plus
  the supply wiring.
- For each wire and each side, the nearest other shape at each point along it, up to the layer's last tabulated
  distance, is the neighbour there. Nearer shapes shield further ones. The net's own wires and supply wires shield
  and add nothing.
- A pair's coupling is the larger of the two nets' views of it.
- In each net's section the added coupling is spread over its nodes in proportion to their ground. It is tied to a
  node of the net's largest new neighbour. The timer applies its factor to every coupling capacitor alike, so that
  node's name does not change the result.
- The file is written to the run's ``extended/`` folder in the build and says in its first comment line that it is
  generated. The D_NET totals are unchanged, except on nets whose ground was smaller than their added coupling
  (108 nets on ECO 2's core).

``scripts/crosstalk_bound.tcl`` times those files as a third analysis beside the ordinary one and the bound, with
coupling twice on late and not at all on early arrivals.

On ECO 2's core the estimate adds 100.9 pF of coupling at the nominal corner, taken out of 167 pF of ground. The
core's 782 clock nets go from 12.08 pF of ground and 0.33 pF of coupling to 5.31 and 7.10 pF (slow corner).

Hand check on ``net1062`` after ECO 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make crosstalk-hand-check`` puts ``scripts/pair_coupling.py --added`` beside the script's pieces for the same
neighbour. The former takes each parallel run from the DEF times the rules' ground at its spacing less the first
row's, with no shielding. It shares the DEF and rules readers and the formula with the script, so it checks the runs
and the shielding, not the formula. One value worked from the rules by hand checks the formula: Metal5 at 0.64 um
gives the most in the table "Metal 5 OVER 4 UNDER 6", where ground is 0.0762775 fF/um at 0.63 um and 0.0729333 at
0.735 um. That is 0.0759590 at 0.64 um, less 0.0164520 at 0.21 um, which gives 0.0595 fF/um, the script's figure.

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Longest runs
     - By hand, fF
     - Script, fF
     - Difference
   * - ``net934``
     - Metal5 234 um at 0.64, Metal3 192 um at 1.06
     - 23.575
     - 23.565
     - 0.2 um of one run shielded
   * - ``net1058``
     - Metal5 238 um at 2.32, short runs on Metal2 to Metal5
     - 12.203
     - 10.908
     - 27.2 um of the 2.32 um run behind nearer wires
   * - ``net4816``
     - Metal5 138 um at 1.06, 18 um at 1.48, 31 um at 2.32
     - 9.720
     - 8.283
     - the 2.32 um run behind nearer wires

The per-um values agree to the digit, and the script's figure is lower only where a nearer wire shields a run. In
all, ECO 2's reroute took ``net1062``'s coupling at the smallest distance from 143 fF (typical) to none, and the
estimate adds 81.9 fF at larger distances.

A made-up layout of four nets and a VSS stripe (``make coupling-bound-test``, in ``make ci``) has its figures worked
by hand from the rules, with shielding, a clamp and two layers. The generator matches them within 0.5%. ``make
coupling-bound-bad`` makes an unparsed coupling line, a path that goes on past a via, a file in FF and a hand figure
10% off each fail with their own message.

Results
-------

``make own-crosstalk`` on ECO 2's layouts (``build/eco2/own/crosstalk/bound.log``) and ``make own-crosstalk-bad`` on
release 1.0's and ECO 1's. Worst slack and total negative slack, in ns, for the ordinary analysis, the bound and the
extended bound.

ECO 2 (release 1.3):

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup
     - Bound
     - Extended
     - Extended TNS
     - Hold
     - Bound
     - Extended
     - Extended TNS
   * - core func, bist, slow
     - 0.814
     - 0.466
     - -0.680
     - -14.635
     - 0.464
     - 0.213
     - -0.450
     - -21.747
   * - core func, bist, fast
     - 3.866
     - 3.858
     - 3.702
     - 0
     - 0.068
     - 0.036
     - -0.250
     - -15.962
   * - core shift, capture, slow
     - 6.036
     - 5.981
     - 5.244
     - 0
     - 0.393
     - 0.389
     - -0.057
     - -0.057
   * - core shift, capture, fast
     - 8.294
     - 8.277
     - 8.034
     - 0
     - 0.068
     - 0.061
     - -0.108
     - -2.696
   * - chip func, bist, slow
     - 0.814
     - 0.466
     - -0.680
     - -14.636
     - 0.464
     - 0.213
     - -0.450
     - -21.748
   * - chip func, bist, fast
     - 3.799
     - 3.692
     - 3.593
     - 0
     - 0.068
     - 0.036
     - -0.250
     - -15.962
   * - chip shift, capture, slow
     - 6.559
     - 6.394
     - 5.658
     - 0
     - 0.393
     - 0.389
     - -0.057
     - -0.057
   * - chip shift, capture, fast
     - 8.520
     - 8.454
     - 8.212
     - 0
     - 0.068
     - 0.061
     - -0.108
     - -2.697

Release 1.0 and ECO 1, core. The flat chip gives the same hold slacks and the same func and bist slacks at the
slow corner to 1 ps. Its setup slacks at the fast corner and in shift and capture differ, as in the ECO 2 table,
and pass.

.. list-table::
   :header-rows: 1

   * - Layout, mode, corner
     - Setup
     - Bound
     - Extended
     - Extended TNS
     - Hold
     - Bound
     - Extended
     - Extended TNS
   * - release 1.0, func, slow
     - 0.837
     - -0.190
     - -0.889
     - -15.545
     - 0.464
     - 0.207
     - -0.408
     - -20.822
   * - release 1.0, func, fast
     - 3.860
     - 3.850
     - 3.693
     - 0
     - 0.163
     - 0.036
     - -0.223
     - -12.931
   * - release 1.0, shift, fast
     - 8.281
     - 8.262
     - 8.023
     - 0
     - 0.142
     - 0.137
     - -0.023
     - -0.126
   * - ECO 1, func, slow
     - 0.823
     - -0.190
     - -0.889
     - -16.396
     - 0.464
     - 0.206
     - -0.411
     - -21.087
   * - ECO 1, func, fast
     - 3.860
     - 3.850
     - 3.693
     - 0
     - 0.163
     - 0.036
     - -0.224
     - -13.104
   * - ECO 1, shift, fast
     - 8.281
     - 8.262
     - 8.023
     - 0
     - 0.142
     - 0.137
     - -0.023
     - -0.316

Release 1.0's and ECO 1's worst extended paths are still the traceback's ``release_nibble[2:0]``, at -0.889 to
-0.792 ns, so the failing case holds. On ECO 2's layout the same endpoints reach -0.063 to -0.153 ns under the
extended bound (+0.784 to +0.855 ns under the bound). The reroute gains about 0.74 ns there, but the neighbours that
it moved away still count at 0.64 um. ECO 2's worst extended setup endpoints are SRAM write data:

- ``u_engine.g_coef3.u_coef3.u_mem/B_DIN[11]`` at -0.680 ns, and ``B_DIN[20]``, ``[21]`` and ``[13:15]`` at -0.44
  to -0.37 ns.
- ``u_engine.u_coef2.u_mem/B_DIN[18]`` at -0.512 ns.
- ``u_engine.u_slicer.error_positive_q[2:1]`` at -0.37 and -0.34 ns.

On the worst path the clock reaches the launching register 2.196 ns after the edge on the late side. It reaches the
SRAM 1.298 ns after it on the early side, and the common part gives back only 0.156 ns. The worst hold endpoints are
SRAM inputs of ``u_coef2``, ``u_coef1``, ``u_hist`` and ``u_pdec`` (``B_DIN``, ``A_ADDR``,
``BIST_ADDR``). They fail at -0.450 ns slow and -0.250 ns fast, where the early data comes on a net that carries
only its floor and the SRAM's clock comes late.

``build/eco2/own/crosstalk/nets_core_extended.txt`` lists the clock nets and the worst paths' nets on the extended
parasitics. Its neighbour names show where the added coupling is tied, not the pairs. The pairs stand in
``extended/core/<corner>.pairs``. The clock nets with the most coupling are trunks, ``clknet_7_15_0_clk`` with
0.120 pF (74.8% of its capacitance) and ``clknet_1_0_0_clk`` with 0.112 pF (53.3%). The largest shares are 92.2% on a
ruled trunk (``clknet_4_3__f_clk``) and 89.5% on a leaf. Among the data nets the coefficient access bus
``u_engine.u_coef_access.data_q`` and SRAM read data reach 80 to 86%.

Where the miss comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

Core, func, ECO 2. The estimate was changed for these runs only, with the script's ``--only``, ``--shielded`` and
``--estimate lower`` options on sign-off's ECO 2 parasitics and DEF. Each file was then timed by
``scripts/crosstalk_bound.tcl`` as one session (``XTALK_SESSION=core,func,CORNER,extended`` with
``XTALK_EXT_CORE_SPEF_DIR`` at the file's folder). The clock nets are the 782 ``clock`` lines of the bound's
``.nets`` file, and the worst paths' nets are the ``path`` lines of the clock-shielded run's. The logs were kept in a
scratch folder of the build, not by a make target.

.. list-table::
   :header-rows: 1

   * - Added coupling
     - Setup slow
     - Hold slow
     - Hold fast
   * - every net (the check)
     - -0.680
     - -0.450
     - -0.250
   * - on clock nets and their pairs only
     - +0.172
     - -0.084
     - -0.126
   * - on every net but the 782 clock nets (clock nets as if shielded)
     - -0.246
     - -0.037
     - -0.056
   * - as above, also shielding the 525 nets of paths within 0.1 ns
     - +1.207
     - -0.453
     - -0.180
   * - every net, lower estimate (ground less the last row's)
     - +0.223
     - +0.122
     - -0.028
   * - every net, by the wire's own context (``make crosstalk-derived-rules``)
     - -0.411
     - -0.261
     - -0.198

- Clock nets alone cost the hold. Data nets alone cost the setup at the SRAM write ports, and together they add up.
- Shielding the nets of the worst paths moves the hold miss to other SRAM write-data pins (``u_pmet`` ``B_DIN``).
  There the SRAM's hold time grows as the faster early data sharpens its slew (1.005 ns at ``B_DIN[31]``).
- The last row takes the largest table away. ``scripts/derived_rules.py`` writes the rules with the same move of
  ground into coupling in every table, and a row past the last that keeps the old ground where a side has no
  neighbour. OpenROAD's extractor then places the coupling by each wire's own context and along the net. On ECO 2's
  core that gives 145.50 pF of coupling of 232.36 pF, against 166.5 pF of coupling by the script, and the bound
  still misses by 0.411 ns setup and 0.261 ns hold. So the over-count of the largest table does not decide the
  verdict.
- Under the lower estimate ECO 2 misses only by 28 ps of hold on four SRAM pins, while ECO 1 still fails setup by
  0.403 ns on ``release_nibble``. So the real coupling beyond the smallest distance decides the verdict, and the
  rules file it as ground. A rules set that tabulates coupling at every distance would narrow the bound.

No ECO 3
~~~~~~~~

Under the upper estimate a neighbour adds coupling at any distance up to the rules' last (2.52 um on Metal2 to
Metal5, about six tracks). At that distance the largest table still gives 0.046 to 0.053 fF/um, against 0.059 at
0.64 um. Only a supply wire as the nearest shape on each side
removes it. To pass, a change in metal alone would have to shield all 782 clock nets and hundreds of data nets with
wires tied to the grid. The table shows that even perfect shields on 1,307 nets leave 0.453 ns of hold. No such
change fits the routed core, and a partial one moves the miss. We made no ECO 3 and no release 1.4. Release 1.3
stays the release. ``signoff/pending`` holds ``eco2_own_crosstalk`` with the figures and the cause, so a release run
with the release bars now fails on it. A next revision would build the clock tree with shields or spacing from the
start, and leave hold margin at the SRAM inputs for the bound.

The whole sign-off from a clean checkout
----------------------------------------

A clean checkout of commit 56b970e, with an empty ``HOME``, ran ``make -j3 signoff`` without the release bars (the
bars need an empty ``signoff/pending``), then ``make handoff`` and the failing cases of the own checks:

- ``make signoff`` took 7,375 s and ended with exit 2, on the ECO 2 layouts' crosstalk miss alone.
- SIGNOFF PASS for ``munia_core`` (30 checks), ``munia_chip``, ``munia_core_eco``, ``munia_chip_eco``,
  ``munia_core_eco2`` and ``munia_chip_eco2`` (31 each).
- Every own check passed on the three layouts but the extended bound on ECO 2's. Clock figures, timing reports and
  the unchanged-database check still ran after that miss.
- ``make own-crosstalk-bad`` passed: release 1.0's and ECO 1's layouts fail the bound and the extended bound on
  ``release_nibble``.
- ``signoff/pending`` held the one row ``eco2_own_crosstalk``, with the figures above.
- ``make handoff`` gave PASS for 40 files in 3 s, and the failing cases (``make own-checks-bad eco-own-checks-bad
  eco2-own-checks-bad``) ended with exit 0 in 413 s.

What the bound still leaves out
-------------------------------

- Neighbours beyond the rules' last distance.
- Coupling to wires on the layers above and below. The rules file it as ground (their diagonal tables are zero on
  Metal2 to Metal5), and so does the bound. Between Metal2 and Metal4 a Metal3 side at 2.52 um has 0.077 fF/um of
  ground against 0.039 over the substrate, so this part is not small. The bound is therefore an upper bound for side
  coupling on one layer only.
- Where the extraction lists less coupling at the smallest distance than the rules give, the shortfall is not added:
  0.67 pF over the core's 78,013 pairs closer than 0.42 um, mostly short Metal2 pin patches.
- Cell-internal metal and pins, which the DEF does not hold.
- Glitches on quiet nets, a neighbour whose edge is much faster than the victim's (which can couple more than
  twice), slew and capacitance limits under the bound, and the typical corner.
- Where along a net the added coupling sits. It is spread like the net's ground, which is close to where the wire
  runs but not an upper bound on the delay.
- Overlapping wire pieces of one net count their neighbours once each. On ECO 2's core that adds 0.4% of the added
  coupling.

Report lines
------------

The extended bound's table and worst endpoints on ECO 2's layouts from the clean run stand in
``runs/crosstalk_bound_eco2.txt``.

``make own-crosstalk`` on ECO 2's layouts::

    FAIL crosstalk bound: bound: met; extended: 20 misses, worst setup -0.680 ns (TNS -14.635, core func slow_1p08V_125C), hold -0.450 ns (TNS -21.747, core func slow_1p08V_125C)

``make own-crosstalk-bad``::

    FAIL crosstalk bound: bound: 4 misses, worst setup -0.190 ns (TNS -0.483, core func slow_1p08V_125C); extended: 20 misses, worst setup -0.889 ns (TNS -15.545, core func slow_1p08V_125C), hold -0.408 ns (TNS -20.822, core func slow_1p08V_125C)
    FAIL crosstalk bound: bound: 4 misses, worst setup -0.190 ns (TNS -0.483, core func slow_1p08V_125C); extended: 20 misses, worst setup -0.889 ns (TNS -16.396, core func slow_1p08V_125C), hold -0.411 ns (TNS -21.087, core func slow_1p08V_125C)
    own-crosstalk-bad: release 1.0's and ECO 1's layouts fail the bound as they must

``make coupling-bound-test coupling-bound-bad``::

    PASS coupling bound case: 4 pairs and 4 nets within 0.5% of the hand figures, D_NET totals kept where the ground covers the added coupling (3 nets)
    coupling-bound-bad: the unparsed line, the path past a via, the unit in FF and the figure 10% off fail as they must
