source $::env(PLATFORM_DIR)/platform.tcl
set layout_def $::env(LAYOUT_DEF)
set out_dir $::env(RECORDS_OUT)

if {[file extension $layout_def] eq ".odb"} {
  read_db $layout_def
} else {
  read_lef $platform(tech_lef)
  read_lef $platform(sc_lef)
  foreach lef $platform(macro_lefs) {
    read_lef $lef
  }
  read_def $layout_def
}
set block [ord::get_db_block]

# hold repair names its buffers hold<n>; clock tree cells are clkbuf_*,
# clkinv_* or sram_clock_*, and setup repair uses rebuffer<n>, split<n> and
# the like, so the name alone tells them apart
proc is_hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc passes {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc unit {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc port_group {name} {
  foreach group {raw mv map_in map_out rgb reg scan test pix} {
    if {[string match ${group}_* $name]} {
      return ${group}_*
    }
  }
  return $name
}

proc pin_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [$iterm getMTerm]
  set pin_name [regsub {\[[0-9]+\]$} [$pin getName] ""]
  if {[$master isBlock]} {
    return "sram $pin_name"
  }
  set master_name [$master getName]
  if {[regexp {^sg13g2_s?df} $master_name]} {
    switch -- $pin_name {
      D {return "register data"}
      SCD {return "scan data"}
      SCE {return "scan enable"}
      RESET_B {return "register reset"}
      Q - Q_N {return "register"}
    }
  }
  if {[regexp {lgcp} $master_name]} {
    return "clock gate $pin_name"
  }
  return logic
}

# loads past any further buffers, and the driver ahead of any buffers
proc sinks {inst} {
  set found {}
  set queue [list $inst]
  set seen {}
  while {$queue ne {}} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        lappend found [list port [port_group [$bterm getName]] [$bterm getName]]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[passes $next] && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        } elseif {![passes $next]} {
          lappend found [list [pin_class $load] [unit [$next getName]] [$next getName]]
        }
      }
    }
  }
  return $found
}

proc source_of {inst} {
  set current $inst
  for {set step 0} {$step < 100} {incr step} {
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
          return [list port [port_group [$bterm getName]]]
        }
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver $other
          }
        }
      }
    }
    if {$driver eq ""} {
      return [list undriven ""]
    }
    set current [$driver getInst]
    if {![passes $current]} {
      set class [pin_class $driver]
      if {$class eq "register"} {
        return [list register [unit [$current getName]]]
      }
      return [list $class [unit [$current getName]]]
    }
  }
  error "buffer chain ahead of [$inst getName] has no end"
}

file mkdir $out_dir/holds
set stamp [open $out_dir/holds/layout.sha256 w]
puts $stamp "[lindex [exec sha256sum $layout_def] 0]  $layout_def"
close $stamp
set rows [open $out_dir/holds/hold_buffers.tsv w]
puts $rows "buffer\tmaster\tunit\tstart\tend"
set count 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr count
  set ends [sinks $inst]
  if {$ends eq {}} {
    error "hold buffer [$inst getName] drives nothing"
  }
  set units [lsort -unique [lmap end $ends {lindex $end 1}]]
  set classes [lsort -unique [lmap end $ends {lindex $end 0}]]
  lassign [source_of $inst] start_class start_unit
  puts $rows [join [list [$inst getName] [[$inst getMaster] getName] [join $units ,] \
    [string trim "$start_class $start_unit"] [join $classes ,]] \t]
}
close $rows

# port buffers that hold repair turned into delay cells
set ports [open $out_dir/holds/port_buffers.tsv w]
puts $ports "buffer\tmaster"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(input|output|scan_out_buffer_)[0-9]+$} $name] && [string match sg13g2_dlygate* $master]} {
    puts $ports "$name\t$master"
  }
}
close $ports
puts "hold buffers $count, written to $out_dir/holds"
