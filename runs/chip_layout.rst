Chip layout, run chip-01
========================

This run took the chip from its pad ring to a filled and sealed GDS with the routed core inside, and ran the
whole sign-off on it. The netlist is the chip synthesis (``make chip-synth``): the 71 pad cells of
``rtl/munia_chip.sv`` around ``u_core``, which stays a black box with the ports of its RTL. The core partition came
in as its hand-off views and routed GDS (``build/core/views``, ``build/core/pnr/final.gds``). The settings are those
of ``flow/chip/settings.tcl``; every stage is a target of ``mk/chip.mk``.

.. image:: chip_layout.png

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Target
     - Result
   * - floorplan
     - ``chip-floorplan``
     - die 2,990 x 1,825 um, pads as in the pad-order table, core partition (2,269.44 x 1,099.98 um) at
       (360.48, 362.46) um
   * - power
     - ``chip-power``
     - VSS and VDD ring wires of 10 um, 4 um and 19 um outside the core area, TopMetal2 straps of 10 um on a
       100 um pitch joined to the core's TopMetal1 pins, 14 supply pad feeds, 21 cuts inside pads removed
   * - diodes
     - ``chip-diodes``
     - 43 ``sg13g2_antennanp``: one beside each of the core's 26 inputs and each of the 17 output pads' ``c2p``
       pins, their rails tied to the ring wires by Metal1 stubs and via stacks
   * - route
     - ``chip-route``
     - 43 nets, 16,297 um of wire (Metal2 1,106, Metal3 1,910, Metal4 7,610, Metal5 5,669 um), 237 vias, no
       router violation
   * - final
     - ``chip-final``
     - ``check_placement`` clean, each of VDD, VSS, IOVDD and IOVSS in one piece, ``check_antennas`` and the
       router's checker clean
   * - GDS
     - ``chip-gds``
     - the DEF streamed with the platform's cells, pads and bond pad, the core's GDS merged in, the kit's seal
       ring and our fill (``flow/chip/fill.py``)

The port nets end on the bond pads' Metal5. The bond pad cell carries them up to its opening on TopMetal2, while
the specification keeps signals on Metal1 to Metal5.

Antenna diodes
--------------

The core's abstract carries the gate area of its inputs, and ``check_antennas`` found no violation with or without
the diodes, because the chip's wires are short (the longest runs about 1 mm along the east and west gaps). The
diodes follow the closing notes for hardened blocks. The stricter copy of the kit's antenna deck from those notes
(a diode counts only where a lower metal joins it) found no marker on the whole filled chip GDS, the core's wires
included.

Fill and density
----------------

The first fill placed pairs of a 3.4 um Activ square and a 2.4 x 3.4 um GatPoly bar on an 8 x 4.5 um pitch,
GatPoly bars in what was left, and 3 um metal squares on a 4 um pitch. The kit's deck (``make chip-drc``) then
failed two density rules::

    Activ      Density % = 34.11%  [Min = 35.00%,  Max = 55.00%]
    M2Fil.h    2  in munia_chip  first at (800,400;1600,1200) (1200,400;2000,1200)

The deck divides by the whole die (5,456,750 um2) and the core holds only 33% Activ, so the fill outside it must
carry the rest. The windows that failed lie over the core, where 3 um squares rarely fit between the wires. The
fill now places 4.8 um Activ strips beside 3 um GatPoly strips, Activ squares where the strips do not fit, then
GatPoly bars, and a second pass of 1 um metal squares on a 1.5 um pitch.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
     - First fill (kit deck)
     - Final fill
   * - Activ
     - 35 to 55%
     - 34.11%
     - 35.58%
   * - GatPoly
     - 15% or more
     - 15.61%
     - 15.27%
   * - Metal1 to Metal5
     - 35 to 60%
     - 42.9 to 52.6%
     - 46.2 to 57.4%
   * - Metal, worst 800 um window
     - 25% or more
     - under 25% (Metal2, two windows)
     - 28.5% (Metal2)

The final figures are our own measurement of the GDS (die area as the deck takes it); the sign-off's DRC below ran
the kit's density deck on it.

Sign-off
--------

The first whole run (``build/signoff/munia_chip_run2.log``, on the core of run pnr-07) ended SIGNOFF FAIL, 25
checks passed::

    FAIL  slack        60 of 72 items passed
            fail hold/func/slow_1p08V_125C: -0.94628 ns (at least 0), afe_data[1] to u_core/afe_data[1]
            fail hold/shift/slow_1p08V_125C: -0.73496 ns (at least 0), scan_in[1] to u_core/scan_in[1]
    ERROR lvs          23 of 24 items passed
            error inside/munia_core: nothing shows that this macro is clean
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  drc          3 of 6 items passed
            fail rule/Slt.c.TM1: 2 of 'Max. TopMetal1 width without requiring a slit = 30.00'
            fail rule/Slt.c.TM2: 6 of 'Max. TopMetal2 width without requiring a slit = 30.00'
            fail rule/metal1_pin_Offgrid: 2304 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid'
    FAIL  levels       0 of 1 items passed
            fail munia_core: no run of its own has judged this GDS

What followed:

- hold: the core's port budgets now count from the clock pins (run pnr-08), so the core holds its inputs behind
  its own tree. The second run, on the core of pnr-08, passes slack in every mode and corner (72 of 72).
- lvs and levels: the configuration names the core's own whole run (``report``), which gave SIGNOFF PASS on the
  same GDS and RTL.
- mutants: the bench has new checks; the core's run catches 29 of 30.
- Slt.c: each supply pad feed is now two strips of 25 um.
- metal1_pin_Offgrid: 2,304 markers on Metal1 pin shapes inside the core's area of the merged GDS; the core's own
  DRC passes, so the merge is the suspect. Not mended yet.

The second whole run (``build/signoff/munia_chip_run3.log``, on the core of pnr-08 and commit a9ed917) had passed
20 checks (lock, size, structure, equiv, placement, crossings, antenna, grid, rtl, parasitics, corners, slack,
electrical, clocks, constrained, sdc, exceptions, macros, design, routing) when this record was written; its bench,
gate-level, power, drop, LVS, DRC, mutants and levels checks were still running. The chip is not signed off.

Rebuild
-------

::

    make chip-synth chip-early
    make chip-gds chip-views          # floorplan, power, diodes, route, final, GDS with fill
    make chip-image chip-drc
    signoff run signoff/munia_chip.toml -j 4 --out build/signoff/munia_chip
