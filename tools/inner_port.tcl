# usage: tclsh tools/inner_port.tcl NETLIST MODULE PORT OUT
# the copy keeps PORT as an inner net of MODULE
lassign $argv source module port target

set channel [open $source r]
set text [read $channel]
close $channel

set start [string first "module $module" $text]
if {$start < 0} { set start [string first "module \\$module" $text] }
if {$start < 0} { error "no module $module in $source" }
set header_end [string first ";" $text $start]
set header [string range $text $start $header_end]
set trimmed [regsub ",\\s*$port\\s*(?=\[,)\])" $header ""]
if {$trimmed eq $header} {
  set trimmed [regsub "\\(\\s*$port\\s*,\\s*" $header "("]
}
if {$trimmed eq $header} { error "$port is not in the port list of $module" }

set body_end [string first "endmodule" $text $header_end]
set body [string range $text [expr {$header_end + 1}] [expr {$body_end - 1}]]
set count [regsub -line "^(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" $body {\1wire\2} body]
if {$count != 1} { error "no output declaration of $port in $module" }

set channel [open $target w]
puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]]$trimmed$body[string range $text $body_end end]"
close $channel
