# Run as: gatesyn tools/synth_chip.tcl files=LIST sdc=FILE out=DIR [threads=N]
foreach word $argv {
    set at [string first = $word]
    set arg([string range $word 0 [expr {$at - 1}]]) [string range $word [expr {$at + 1}] end]
}
foreach key {files sdc out} {
    if {![info exists arg($key)]} { error "synth_chip.tcl: $key=... is missing" }
}
if {![info exists arg(threads)]} { set arg(threads) 4 }
file mkdir $arg(out)
set_thread_count $arg(threads)

# LIBRARIES
# The standard cells come first, because the first library sets the units. The pads have their own library.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef

# CELL CHOICE
# The RTL places every pad by hand; no pad may stand in for a buffer.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*}
set_design_rules -keep_macros

# CORE PARTITION
# The core is hardened apart and stays an instance with the ports of its RTL.
set sources {}
set list [open $arg(files)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list
read_rtl -top munia_chip -blackbox munia_core {*}$sources

# CONSTRAINTS
set ::env(TIMING_MODE) func
read_sdc -read_dir /opt/signoff $arg(sdc)

# BUILD
synthesize

# REPORTS
report_results > $arg(out)/results.rpt
report_cell_usage > $arg(out)/cells.rpt
report_checks -path_count 10 > $arg(out)/paths.rpt

# NETLIST
write_netlist -flat $arg(out)/munia_chip.v
