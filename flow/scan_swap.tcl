source flow/settings.tcl
read_db $results/1_floorplan.odb
foreach liberty $liberty_files {
  read_liberty $liberty
}

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: the netlist has no scan_en port"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

# The SRAM capture registers stay plain, so that nothing stands between DOUT and the register.
proc excluded {inst} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return 0
  }
  set driver [[$data getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]}]
}

# SWAP
# The scan flops have two more pins than their plain twins, so each one is a new instance that takes
# over the nets, place and name of the old one.
array set swap_to $scan_swap_map
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![info exists swap_to([$master getName])]} {
    continue
  }
  set name [$inst getName]
  if {[excluded $inst]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster $swap_to([$master getName])]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  if {[$inst isPlaced]} {
    $scan_inst setLocation {*}[$inst getLocation]
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  [$scan_inst findITerm SCE] connect $enable_net
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCD] eq "NULL"} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
puts "scan swap: $swapped flops swapped, $kept kept plain as SRAM capture registers or by the exclusion list"
if {[llength $plain] > 0} {
  puts "scan swap: [llength $plain] sequential cells stay without scan: [lrange $plain 0 19]"
}

write_db $results/2_scan_swap.odb
write_def $results/2_scan_swap.def
