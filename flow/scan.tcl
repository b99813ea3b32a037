proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# drops the buffers and tie cells that drove a net which nothing reads any more
proc remove_dangling {net} {
  while {$net ne "NULL" && [$net getBTerms] eq {}} {
    set iterms [$net getITerms]
    if {$iterms eq {}} {
      odb::dbNet_destroy $net
      return
    }
    set driver [lindex $iterms 0]
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[llength $iterms] != 1 || ![$driver isOutputSignal] || [llength $inputs] > 1
        || [[$inst getMaster] getName] in $::scan_masters} {
      return
    }
    set next [expr {$inputs eq {} ? "NULL" : [[lindex $inputs 0] getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# the port that clocks a net, through clock gates, buffers and inverters
proc clock_source {net} {
  global clock_source_of
  set key [$net getName]
  if {[info exists clock_source_of($key)]} {
    return $clock_source_of($key)
  }
  set source ""
  set bterms [$net getBTerms]
  if {$bterms ne {}} {
    set source [[lindex $bterms 0] getName]
  } else {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] in $::clock_gate_masters} {
        set source [clock_source [[$inst findITerm CLK] getNet]]
      } elseif {[llength [signal_inputs $inst]] == 1} {
        set source [clock_source [[lindex [signal_inputs $inst] 0] getNet]]
      }
    }
  }
  set clock_source_of($key) $source
  return $source
}

# the cell that drives a net, through buffers
proc source_inst {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1 || [[$inst getMaster] getName] in $::scan_masters} {
      return $inst
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  array set scan_master $::scan_map
  set enable [port_net $block $::scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[info exists scan_master($master_name)]} {
      set name [$inst getName]
      set connections {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block [$db findMaster $scan_master($master_name)] $name]
      foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
      }
      incr swapped
    } elseif {$master_name ni $::scan_masters} {
      continue
    }
    set select [$inst findITerm SCE]
    $select disconnect
    $select connect $enable
  }
  puts "scan: $swapped flops swapped for scan flops"
}

proc scan_stitch {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # flops by clock domain, with their places from the first placement
  foreach {clock chains} $::scan_chains {
    set flops($clock) {}
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::scan_masters} {
      continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![info exists flops($clock)]} {
      error "flop [$inst getName] is clocked from '$clock', which has no chain"
    }
    set box [$inst getBBox]
    lappend flops($clock) [list $inst \
      [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
      [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    set domain($inst) $clock
  }

  # first stages of synchronizers: data from another domain or a constant
  foreach clock [array names flops] {
    foreach flop $flops($clock) {
      set inst [lindex $flop 0]
      set source [source_inst [[$inst findITerm D] getNet]]
      set first_stage($inst) [expr {$source ne "NULL" && \
        ([string match *tie* [[$source getMaster] getName]] || \
         ([info exists domain($source)] && $domain($source) ne $clock))}]
    }
  }

  # registers behind the memory units' capture gates, whose clock the read's
  # lead delays
  set lead_gates {}
  foreach unit $::sram_units {
    lappend lead_gates $unit.u_capture_gate.u_cell
  }
  foreach clock [array names flops] {
    foreach flop $flops($clock) {
      set inst [lindex $flop 0]
      set driver [net_driver [[$inst findITerm CLK] getNet]]
      set delayed($inst) [expr {$driver ne "NULL" && [[$driver getInst] getName] in $lead_gates}]
    }
  }

  set report [open $::layout_dir/scan_chains.txt w]
  foreach {clock chains} $::scan_chains {
    set count [llength $chains]
    set total [llength $flops($clock)]
    set by_height [lsort -real -decreasing -index 2 $flops($clock)]
    set start 0
    foreach chain $chains {
      # a band of rows each, out eastward along its upper half and back westward along its lower half
      set size [expr {($total * ([lsearch $chains $chain] + 1)) / $count - $start}]
      set band [lrange $by_height $start [expr {$start + $size - 1}]]
      set start [expr {$start + $size}]
      set half [expr {$size / 2}]
      set order {}
      foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] direction {1 -1} {
        set keyed {}
        foreach flop $part {
          lassign $flop inst x y
          set column [expr {int(floor($x / $::scan_column_width))}]
          set rank [expr {$direction * $column}]
          set along [expr {($column % 2 == 0) ? $y : -$y}]
          lappend keyed [list $rank $along $inst]
        }
        foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
          lappend order [lindex $item 2]
        }
      }

      # A chain's first and last flops are port registers in function, so
      # neither may be a register that the read's lead delays, which would
      # stand out of the port registers' clock skew. No chain may end on a
      # synchronizer's first stage either.
      set head 0
      while {$head < [llength $order] && $delayed([lindex $order $head])} {
        incr head
      }
      if {$head == [llength $order]} {
        error "chain $chain holds only registers behind capture gates"
      }
      if {$head != 0} {
        set order [concat [list [lindex $order $head]] [lreplace $order $head $head]]
      }
      set last [expr {[llength $order] - 1}]
      set tail $last
      while {$tail > 0 && ($first_stage([lindex $order $tail]) || $delayed([lindex $order $tail]))} {
        incr tail -1
      }
      if {$tail == 0} {
        error "chain $chain has no flop that may end it"
      }
      if {$tail != $last} {
        set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
      }

      # stitch
      set net [port_net $block "$::scan_in_port\[$chain\]"]
      foreach inst $order {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $net
        set net [output_net $block $inst Q]
      }

      # the port gets a buffer of its own, and the constant that drove it goes if nothing else uses it
      set port "$::scan_out_port\[$chain\]"
      set bterm [$block findBTerm $port]
      set old_net [$bterm getNet]
      if {$old_net ne "NULL"} {
        $bterm disconnect
        remove_dangling $old_net
      }
      set kept [$block findNet $port]
      if {$kept ne "NULL"} {
        $kept rename "${::scan_out_port}_constant_$chain"
      }
      set out_net [odb::dbNet_create $block $port]
      $bterm connect $out_net
      set buffer [odb::dbInst_create $block [$db findMaster $::scan_out_buffer] "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out_net
      set box [[lindex $order end] getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      puts $report "chain $chain $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    }
  }
  close $report
}
