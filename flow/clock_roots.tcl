# CLOCK ROOTS
# A register's clock is traced back through buffers, inverters, gates and muxes (their first clock input)
# to a port or to the register that divides it. Registers of one root and edge form one shift domain.
proc clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return [list open $inverted]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set port [$net get1stBTerm]
      return [list [expr {$port eq "NULL" ? "open" : [$port getName]}] $inverted]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" || [$master findMTerm D] ne "NULL"} {
      return [list [$inst getName] $inverted]
    }
    set next NULL
    foreach name {CLK A A0 A_N} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL"} {
        set next $iterm
        break
      }
    }
    if {$next eq "NULL"} {
      return [list [$inst getName] $inverted]
    }
    if {[string match sg13g2_inv* [$master getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [$next getNet]
  }
  return [list deep $inverted]
}
