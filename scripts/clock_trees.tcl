source [file join [file dirname [info script]] records_session.tcl]

set block [ord::get_db_block]
set sram_clock_pin A_CLK

# rising-edge arrival at a clock pin, midway between early and late as
# sign-off takes it
proc clock_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc spread {values} {
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%d\t%.4f\t%.4f\t%.4f\t%.4f" [llength $values] $least $mean $most [expr {$most - $least}]]
}

# sinks: the srams' clock pins, and the registers without the clock gates,
# whose outputs are clocks themselves
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [get_pins "[$inst getName]/$sram_clock_pin"]
  }
}
set macro_names [lmap pin $macro_pins {get_full_name $pin}]

file mkdir $out_dir/clocks
set table [open $out_dir/clocks/${mode}_$corner.tsv w]
puts $table "mode\tcorner\tclock\tsinks\tcount\tmin\tmean\tmax\tskew\tlayout_sha256"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name $pin] in $macro_names} {
      continue
    }
    set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    if {1 in [lmap output $outputs {sta::is_clock $output}]} {
      continue
    }
    lappend registers $pin
  }
  foreach {kind pins} [list registers $registers srams $macro_pins] {
    set arrivals {}
    set missing 0
    foreach pin $pins {
      set arrival [clock_arrival $name $pin]
      if {$arrival eq ""} {
        incr missing
      } else {
        lappend arrivals $arrival
      }
    }
    if {$arrivals eq {}} {
      continue
    }
    # an sram pin that this clock does not reach is expected for reg_clk alone
    if {$missing > 0 && $kind eq "registers"} {
      error "$missing $name register clock pins have no rising arrival"
    }
    puts $table "$mode\t$corner\t$name\t$kind\t[spread $arrivals]\t$layout_sha"
  }
}
close $table
puts "wrote $out_dir/clocks/${mode}_$corner.tsv"
