# Run as: gatesyn tools/synth.tcl top=T files=LIST sdc=FILE out=DIR [threads=N] [lanes=N] [mode=func] [units=1]
foreach word $argv {
    set at [string first = $word]
    set arg([string range $word 0 [expr {$at - 1}]]) [string range $word [expr {$at + 1}] end]
}
foreach key {top files sdc out} {
    if {![info exists arg($key)]} { error "synth.tcl: $key=... is missing" }
}
if {![info exists arg(threads)]} { set arg(threads) 4 }
if {![info exists arg(mode)]} { set arg(mode) func }
file mkdir $arg(out)
set_thread_count $arg(threads)

# LIBRARIES
# The standard cells come first, because the first library sets the units.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# WIRES
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# CELL CHOICE
# Plain reset flops only, so that the layout swaps each one for its scan twin; a register that is set by the reset
# stores its complement. Clock gates come only from the RTL's wrappers. Pads are placed by hand at the chip level.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1
    sg13g2_dfrbp_2
    sg13g2_lgcp_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_sighold sg13g2_antennanp
}
# The kit bars its test-enabled clock gate, which the wrappers instantiate on purpose.
unset_dont_use sg13g2_slgcp_1

# REGISTERS
# Registers keep their names, their polarity and their count, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# HIERARCHY
# The netlist is flat, so that the SDC names the same cells here and in the layout. With units=1 every module is
# kept, for the cell count by unit, while logic is still optimised across the borders.
if {[info exists arg(units)] && $arg(units)} { set_keep_hierarchy -all -across }

# SOURCES
set sources {}
set list [open $arg(files)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list
set parameters {}
if {[info exists arg(lanes)] && $arg(lanes) ne ""} { set parameters [list -parameter LANES=$arg(lanes)] }
read_rtl -top $arg(top) {*}$parameters {*}$sources

# CONSTRAINTS
set ::env(TIMING_MODE) $arg(mode)
read_sdc -read_dir /opt/signoff $arg(sdc)

# BUILD
synthesize -stages $arg(out)/stages -removed $arg(out)/removed.txt

# REPORTS
report_results > $arg(out)/results.rpt
report_estimate -path_count 4 > $arg(out)/estimate.rpt
report_checks -path_count 20 > $arg(out)/paths.rpt
report_cell_usage > $arg(out)/cells.rpt
report_self_check -steps > $arg(out)/self_check.rpt

# NETLIST
write_netlist -flat -paths $arg(out)/$arg(top).v

# CELLS BY UNIT
# Registers and wrapper cells carry their unit's path in any run. Under units=1 every other cell does too, so only
# that run's table counts logic by unit; the total holds in both.
set channel [open $arg(out)/$arg(top).v]
set netlist [read $channel]
close $channel
array set count {}
foreach {line cell name} [regexp -all -inline -line {^\s+((?:sg13g2|RM_IHPSG13)_\w+)\s+\\?(\S+)\s*\(} $netlist] {
    set path [split $name .]
    set kind cells
    if {[string match RM_* $cell]} {
        set kind macros
    } elseif {[regexp {^sg13g2_s?df} $cell]} {
        set kind flops
    }
    set keys [list total [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]]
    if {[llength $path] > 2} { lappend keys [join [lrange $path 0 1] .] }
    foreach key $keys {
        foreach field [lsort -unique [list [expr {$kind eq "macros" ? "macros" : "cells"}] $kind]] {
            if {![info exists count($key,$field)]} { set count($key,$field) 0 }
            incr count($key,$field)
        }
    }
}
set channel [open $arg(out)/units.txt w]
puts $channel [format "%-32s %8s %8s %7s" unit cells flops macros]
foreach key [concat total [lsort [lsearch -all -inline -not [lsort -unique [lmap item [array names count] {lindex [split $item ,] 0}]] total]]] {
    set row [list $key]
    foreach field {cells flops macros} {
        lappend row [expr {[info exists count($key,$field)] ? $count($key,$field) : 0}]
    }
    puts $channel [format "%-32s %8d %8d %7d" {*}$row]
}
close $channel
