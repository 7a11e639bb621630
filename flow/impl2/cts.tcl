# CLOCK TREE OF IMPLEMENTATION 2
# Release 1.0's tree stage (flow/cts.tcl, which writes 7_cts.odb), then the clock rule on every net of the clock
# network, written over that database before global routing reads it.
source flow/cts.tcl

# SRAM CLOCK BRANCHES
# The tree builder sized the driver of the net that each SRAM's clock buffer hangs on for the registers' leaves
# alone. With the SRAM's buffer at its pin face and the wire shielded, one such buf_1 drove 0.077 pF at 0.49 ns slew
# and clocked u_coef3 0.12 ns after its capture registers, so a weaker driver takes the SRAM buffer's size.
foreach inst [$block getInsts] {
  if {![string match clkbuf_macro_* [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set parent [$driver getInst]
  if {[regexp {^sg13g2_buf_(\d+)$} [[$parent getMaster] getName] -> drive]
      && $drive < [regexp -inline {\d+$} $macro_clock_buffer]} {
    puts "cts: [$parent getName] from [[$parent getMaster] getName] to $macro_clock_buffer for [$inst getName]"
    replace_cell [$parent getName] $macro_clock_buffer
  }
}
detailed_placement
check_placement

create_ndr -name $clock_shield_rule -spacing $clock_shield_spacing

# The clock network as the timer sees it (every net with a clock pin, forwarded clocks at ports too) and every net
# that the tree builder marked as a clock.
set clock_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    set net [$pin net]
    if {$net ne "NULL"} {
      dict set clock_nets [get_full_name $net] 1
    }
  }
}
foreach port [get_ports *] {
  if {[sta::is_clock [sta::get_port_pin $port]]} {
    dict set clock_nets [get_full_name $port] 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}
set ruled 0
set ruled_nets {}
foreach name [dict keys $clock_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "cts: clock net $name is not in the database"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  assign_ndr -ndr $clock_shield_rule -net $name
  lappend ruled_nets $name
  incr ruled
}
# Off Metal2, where a shield can't go (scripts/clock_shields.py): the trunks by the router's clock layers, the nets
# at the registers and SRAMs by the router's hook where it has one.
set_routing_layers -signal $signal_layers -clock $clock_routing_layers
if {[info procs clock_net_layers] ne ""} {
  clock_net_layers $ruled_nets $clock_routing_layers
}
if {$ruled == 0} {
  error "cts: no clock net found for $clock_shield_rule"
}
puts "cts: $clock_shield_rule on $ruled clock nets"

write_db $results/7_cts.odb
write_def $results/7_cts.def
