proc port_bits {block name} {
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {$bits eq {}} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

set block [ord::get_db_block]

set north {}
set order_file [open $flow_dir/pin_order]
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend north {*}[port_bits $block $line]
}
close $order_file

set west {}
foreach name $west_pins {
  lappend west {*}[port_bits $block $name]
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set sides [expr {($name in $north) + ($name in $west)}]
  if {$sides != 1} {
    error "port $name is on $sides edges"
  }
}

# north edge: the clock at the middle and the streams on either side in
# data-flow order; the east column reaches the north edge, so the pins east of
# the clock close up as far as needed to end short of it
set clock_index [lsearch -exact $north $north_clock_pin]
lassign $track_pitch($north_pin_layer) track
set middle [expr {$die_width / 2.0}]
set east_end [expr {$core_urx - $macro_width - $macro_halo_x}]
set west_pitch [expr {min($north_pin_pitch, ($middle - $core_left) / max($clock_index, 1))}]
set east_pitch [expr {min($north_pin_pitch, ($east_end - $middle) / max([llength $north] - $clock_index - 1, 1))}]
set west_pitch [expr {floor($west_pitch / $track) * $track}]
set east_pitch [expr {floor($east_pitch / $track) * $track}]
if {min($west_pitch, $east_pitch) < 2 * $track} {
  error "[llength $north] north pins do not fit beside the east column"
}
set index 0
foreach name $north {
  set offset [expr {$index - $clock_index}]
  set x [expr {$middle + $offset * ($offset < 0 ? $west_pitch : $east_pitch)}]
  place_pin -pin_name $name -layer $north_pin_layer -location [list [snap $x $track] $die_height] \
    -force_to_die_boundary
  incr index
}
puts [format "north pins every %.2f um west of the clock and %.2f um east of it" $west_pitch $east_pitch]

# west edge above the raw column, centred in the space left there
lassign $track_pitch($west_pin_layer) pitch_x pitch_y
set column_top [expr {$core_bottom + 2 * $raw_pairs * $macro_height \
  + $raw_pairs * $channel_height + ($raw_pairs - 1) * $back_gap + $macro_halo_y}]
set span [expr {([llength $west] - 1) * $west_pin_pitch}]
set first [expr {($column_top + $core_bottom + $core_height + $span) / 2.0}]
if {$first - $span < $column_top} {
  error "[llength $west] west pins do not fit above the raw column"
}
set index 0
foreach name $west {
  set y [snap [expr {$first - $index * $west_pin_pitch}] $pitch_y]
  place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
  incr index
}
