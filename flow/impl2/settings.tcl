# IMPLEMENTATION 2: SETTINGS OF ITS OWN
# Sourced after flow/settings.tcl (as its overrides), so every value not named here is release 1.0's. The plan
# (doc/plan.rst, "Implementation 2") derives each of these.

# CLOCK NETS UNDER A RULE OF THEIR OWN
# The tree builder makes no rule of its own; every clock net, leaves and the SRAMs' own nets included, gets
# clock_shield_rule after the tree is built. Its spacing keeps the first track on each side of a clock wire free on
# every signal layer, for a shield tied to the supply grid, and on the horizontal layers it also keeps other nets'
# vias off the second track, whose pads would come within the minimum spacing of such a shield:
# - vertical layers (pitch 0.48 um, wires 0.20 um): a wire on the first track stands 0.28 um off, a via pad there
#   (0.29 um across) 0.235 um; both fall under 0.44 um. The second track's wire (0.76 um) and via pad (0.715 um) stay
#   free, and stand 0.28 and 0.235 um off a shield on the first track.
# - horizontal layers (pitch 0.42 um): the first track's wire stands 0.22 um off, the second track's via pad 0.595 um
#   and its wire 0.64 um; a spacing of 0.60 um keeps the first two out and lets the wire in, 0.22 um off the shield.
set cts_ndr none

set clock_shield_rule CLOCK_SHIELD
set clock_shield_spacing {Metal2 0.44 Metal3 0.60 Metal4 0.44 Metal5 0.60}
# A special wire on Metal2 over a cell whose pins lie on Metal1 fails the placement check, so Metal2 carries no
# shield, and the clock nets keep to the layers above it but for their ways into pins.
set clock_routing_layers Metal3-Metal5
if {[info exists ::env(IMPL2_CLOCK_HOOKS)] && $::env(IMPL2_CLOCK_HOOKS) ne ""} {
  source $::env(IMPL2_CLOCK_HOOKS)
}

# SRAM CLOCKS
# Shielded clock wires are slower, and two levels above its capture registers u_coef3's clock came after them at
# the fast corner (0.010 ns); three levels let every SRAM lead its capture registers at both corners.
set macro_clock_levels 3

# REPAIR ON THE BOUND
# The crosstalk bound's factors on coupling (late, early) and the slack that the repair after routing aims for on the
# bound's parasitics. A round times the nets that it changes on estimates, which know no coupling, and the next
# round's extraction read 0.2 ns less setup and up to 0.09 ns less hold than the round aimed for; hence the margins.
set bound_late_factor 2.0
set bound_early_factor 0.0
set bound_setup_margin 0.35
set bound_hold_margin 0.10
set bound_last_hold_margin 0.05     ;# the round for hold alone, whose delay cells land on write paths short of setup
set clock_slew_target 0.22          ;# ns at the slow corner, for sign-off's 0.15 ns at the typical one

# TRIALS OF IMPLEMENTATION 2
# A file named by IMPL2_TRIAL may change any of these for one run; the run's record says which.
if {[info exists ::env(IMPL2_TRIAL)] && $::env(IMPL2_TRIAL) ne ""} {
  source $::env(IMPL2_TRIAL)
}
