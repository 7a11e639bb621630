Run impl-2-01: implementation 2's first trials
==============================================

These trials shaped the stages of implementation 2 (``doc/plan.rst``, "Implementation 2") before their first commit,
on the patched RTL's netlist in release 1.0's outline. Each trial rebuilt the layout in ``build/impl2/core/pnr``, so
no layout of them is kept and no picture was taken; the figures are those of their logs. The scripts of each trial
stood in the working tree as the table says and were not committed in those states.

Every trial was judged on OpenROAD's extraction of the trial's final DEF by the platform's rules, which is what
sign-off's extraction gives, and on the bound's parasitics made from it by ``scripts/coupling_bound.py``. "Flow"
figures are the router's timer under the flow's constraints; "check" figures are sessions of
``scripts/crosstalk_bound.tcl`` on those files, core level, one mode and corner each. Slacks in ns, as setup / hold
at the slow corner / hold at the fast corner, under the bound at every tabulated spacing.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Trial
     - Stages
     - Result
     - Decided
   * - A
     - shields on Metal2 to Metal5 after detailed routing, no repair
     - check, func: -1.097 / -0.438 / -0.175; the router's timer on the same files -1.0965 / -0.4372 / -0.177. The
       placement check failed: 7,876 cells under Metal2 shields ("blocked layers"), and so did sign-off's placement
       check on a scratch configuration.
     - the router's timer serves the repair on the bound's files; no shield on Metal2, clock nets off Metal2
   * - B
     - shields on Metal3 to Metal5, clock nets on Metal3 to Metal5, one repair round
     - flow: -0.280 / +0.021 / -0.060 (``eng_clear_q`` to ``u_engine.u_history.new_sample_q[5]`` through the
       repair's own buffer chain)
     - a second round, since the first round's buffers were timed on estimated wires
   * - C
     - two rounds under the operation modes' constraints
     - check: func and bist pass (+0.101 setup, +0.034 hold fast); shift and capture miss hold by 0.115 ns at the
       fast corner at ``u_fr.code_q[3]``
     - a round under the test modes' constraints (the framer's registers run on ``clk`` there)
   * - D
     - three rounds (operation, operation, test)
     - check: every mode passes at both corners, +0.101 setup and +0.034 hold; ordinary timing +0.563 and +0.119
     - margins too small to trust
   * - E
     - the router's layer command moved into the tools' hooks; trunks also by ``set_routing_layers -clock``
     - flow: +0.052 / +0.070 / +0.001
     - margins from 0.10 / 0.05 ns to 0.15 / 0.10 ns
   * - F
     - margins 0.15 / 0.10; rounds operation, test, operation
     - flow: +0.122 / -0.031 / -0.030 at ``u_engine.u_coef0.u_mem/B_DIN[14]``, behind a net that the last round's
       setup repair had made and timed on estimates, which count the coupling that the bound takes off early
       arrivals
     - a fourth round for hold alone
   * - G
     - four rounds, the last for hold alone
     - check: every mode passes, +0.107 setup and +0.130 hold. The router's check found 3,593 violations in the
       ties (1,865 shorts on Metal3 and Metal4, 941 least-area errors on Metal4, 787 spacing errors), which no stage
       stopped on (design review, IR-1)
     - every tie shape checked but the pads inside the shield; a moved stack ends on Metal3; each shield stage
       stops on any violation
   * - H
     - the ties mended
     - no violation at any stage; flow: +0.100 / +0.382 / +0.129. As in trials E and G, ``u_coef3``'s clock came
       about 0.23 ns after its capture registers at the slow corner, through a ``buf_1`` driving 0.078 pF at 0.50 ns
       slew (IR-2), and on trial E the write data of crosstalk-2 passed by that lag (IR-3)
     - the tree to be balanced for shielded wires
   * - I
     - the platform's clock wire capacitance given the shielded value (0.232 fF/um) through its ``set_wire_rc``
       calls
     - nothing changed: the tree stage's slacks and a clock net's estimated capacitance were those without it
     - dropped; the tree builder and the estimates take the layers' values, not these
   * - J
     - SRAM buffers three levels above the capture registers
     - ``make impl2-timing`` failed as it must: ``u_coef3`` 0.119 ns after its capture registers at the slow corner
       (0.040 ns fast), its buffer's branch still a ``buf_1`` at 0.49 ns slew
     - the branch's driver sized up
   * - K
     - two levels, the branch's driver sized up to the SRAM buffer's ``buf_8`` where weaker
     - flow: +0.051 / +0.336 / +0.108; ``make impl2-timing`` failed as it must on ``u_coef3``, 0.010 ns after its
       capture registers at the fast corner
     - three levels and the sizing together: run impl-2-02

What failed or went unchecked
-----------------------------

- No trial ran the chip level, the kit's decks or sign-off; run impl-2-02 and the sign-off of implementation 2 do.
- Trials B to F carried the tie defect of IR-1 unseen; their timing figures stand, their layouts would have failed
  the decks.
