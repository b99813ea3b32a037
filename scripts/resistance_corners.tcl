source [file join [file dirname [info script]] records_session.tcl]

set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set run_dir $::env(RESISTANCE_RUN)
file mkdir $run_dir

# every constrained endpoint's slack; unconstrained ones read INF, which
# tcl takes for a number
set slacks [dict create]
set objects [dict create]
set failing 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  dict set slacks [get_full_name $pin] $slack
  dict set objects [get_full_name $pin] $pin
  if {$slack < 0} {
    incr failing
  }
}
if {[dict size $slacks] == 0} {
  error "no constrained endpoints in func mode at $corner"
}
if {$failing != [sta::endpoint_violation_count $side]} {
  error "counted $failing failing endpoints, the timer [sta::endpoint_violation_count $side]"
}
set worst [sta::worst_slack -$side]

set table [open $run_dir/endpoints.tsv w]
puts $table "endpoint\tslack_ns"
dict for {name slack} $slacks {
  puts $table [format "%s\t%.6f" $name $slack]
}
close $table

# the routed length by layer of one net; the router reports it through the
# logger, which the timer's redirection does not catch
proc net_layers {name} {
  utl::redirectStringBegin
  report_wire_length -net $name -detailed_route -verbose
  set text [utl::redirectStringEnd]
  if {![regexp {detailed route wire length: ([0-9.]+)um} $text -> total]} {
    error "no routed length for net $name"
  }
  set layers {}
  foreach {-> layer length} [regexp -all -inline {Layer (\S+):\s+([0-9.]+)um} $text] {
    lappend layers "$layer $length"
  }
  return [list $total [join $layers ", "]]
}

# the scaled session ranks the endpoints by their move from the baseline's
# and gives the longest data net on each one's worst path
if {[info exists ::env(RESISTANCE_BASELINE)]} {
  set source [open $::env(RESISTANCE_BASELINE)]
  gets $source
  set moves {}
  set baseline_count 0
  while {[gets $source line] >= 0} {
    lassign [split $line \t] name before
    incr baseline_count
    if {![dict exists $slacks $name]} {
      error "endpoint $name of the baseline is not constrained here"
    }
    set now [dict get $slacks $name]
    lappend moves [list $name $before $now [expr {$now - $before}] [expr {abs($now - $before)}]]
  }
  close $source
  if {$baseline_count != [dict size $slacks]} {
    error "the baseline has $baseline_count endpoints, this session [dict size $slacks]"
  }

  set moved [open $run_dir/moved.tsv w]
  puts $moved "endpoint\tslack_base_ns\tslack_scaled_ns\tchange_ns\tnet\tlength_um\tlayers"
  set ranked [lsort -real -decreasing -index 4 $moves]
  foreach move [lrange $ranked 0 9] {
    lassign $move name before now change
    set path [lindex [find_timing_paths -path_delay $side -to [dict get $objects $name]] 0]
    set pins [lreverse [[$path path] pins]]
    set last_clock -1
    for {set index 0} {$index < [llength $pins]} {incr index} {
      if {[sta::is_clock [lindex $pins $index]]} {
        set last_clock $index
      }
    }
    set longest {"" 0 ""}
    set seen {}
    foreach pin [lrange $pins [expr {$last_clock + 1}] end] {
      # a port's own pin has no net of the block's to name
      if {[get_property $pin is_port]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [get_full_name $net] in $seen} {
        continue
      }
      lappend seen [get_full_name $net]
      lassign [net_layers [[sta::sta_to_db_net $net] getName]] length layers
      if {$length > [lindex $longest 1]} {
        set longest [list [get_full_name $net] $length $layers]
      }
    }
    puts $moved [format "%s\t%.4f\t%.4f\t%.4f\t%s\t%s\t%s" $name $before $now $change {*}$longest]
  }
  close $moved
}

# the summary goes last so that make takes the session as done only once
# all of it ran
set summary [open $run_dir/summary.tsv w]
puts $summary "layout\t$layout_def"
puts $summary "layout_sha256\t$layout_sha"
puts $summary "spef\t$spef"
puts $summary "check\t$check"
puts $summary [format "worst\t%.4f" $worst]
puts $summary "failing\t$failing"
puts $summary "endpoints\t[dict size $slacks]"
close $summary
puts "wrote $run_dir"
