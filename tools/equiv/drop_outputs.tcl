# Run as: tclsh drop_outputs.tcl NETLIST OUT TOP PORT..
# Writes NETLIST with the named outputs of module TOP turned into internal wires.
lassign $argv source target top
set ports [lrange $argv 3 end]
set channel [open $source]
set text [read $channel]
close $channel

if {![regexp -indices "\\mmodule\\s+$top\\s*\\(" $text found]} { error "drop_outputs: module $top not found in $source" }
set start [lindex $found 0]
set header_end [string first ";" $text $start]
set header [string range $text $start $header_end]
set body_end [string first "endmodule" $text $header_end]
set body [string range $text [expr {$header_end + 1}] [expr {$body_end - 1}]]

foreach port $ports {
    if {![regsub "\\m$port\\M\\s*,\\s*" $header "" header] && ![regsub ",\\s*$port\\M\\s*\\)" $header ")" header]} {
        error "drop_outputs: $port is not in the port list of $top"
    }
    if {![regsub -line "^(\\s*)output(\\s.*\\m$port\\s*;)" $body "\\1wire\\2" body]} {
        error "drop_outputs: $port is not declared as an output of $top"
    }
}

set channel [open $target w]
puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]$header$body[string range $text $body_end end]
close $channel
