# usage: tclsh flow/platform/make_platform.tcl OUT_DIR

set out [file join [pwd] [lindex $argv 0]]
if {![llength $argv]} { puts stderr "usage: make_platform.tcl OUT_DIR"; exit 2 }

set pdk_root [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]
set kit $pdk_root/ihp-sg13g2/libs.ref
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set orfs_platform $flow_home/platforms/ihp-sg13g2

# Only the two SRAM shapes in use are taken, so the withdrawn 512x64 shape can't
# reach synthesis, the layout or the GDS merge.
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist

# corner names as the cell Liberty files end, and the SRAM views that go with them
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc take {source target} {
  if {![file isfile $source]} { error "missing from the kit: $source" }
  while {[file type $source] eq "link"} {
    set source [file join [file dirname $source] [file readlink $source]]
  }
  file mkdir [file dirname $target]
  file copy -force $source $target
  file attributes $target -permissions 0644
  return $target
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

file delete -force $out
file mkdir $out

# lef
set tech_lef [take $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $out/lef/sg13g2_tech.lef]
set cell_lef [take $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $out/lef/sg13g2_stdcell.lef]
set macro_lefs {}
foreach macro $macros {
  lappend macro_lefs [take $kit/sg13g2_sram/lef/$macro.lef $out/lef/$macro.lef]
}

# liberty, cells first and macros last
foreach {corner names} $corners {
  lassign $names cell_corner macro_corner
  set libs [list [take $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib \
                      $out/lib/sg13g2_stdcell_$cell_corner.lib]]
  foreach macro $macros {
    lappend libs [take $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib $out/lib/${macro}_$macro_corner.lib]
  }
  dict set lib_lists $corner $libs
  write_file $out/$corner.libs "[join $libs \n]\n"
}

# layout views
set gds [list [take $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds $out/gds/sg13g2_stdcell.gds]]
set cdl [list [take $kit/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl $out/cdl/sg13g2_stdcell.cdl]]
set models {}
foreach macro $macros {
  lappend gds [take $kit/sg13g2_sram/gds/$macro.gds $out/gds/$macro.gds]
  lappend cdl [take $kit/sg13g2_sram/cdl/$macro.cdl $out/cdl/$macro.cdl]
  lappend models [take $kit/sg13g2_sram/verilog/$macro.v $out/verilog/$macro.v]
}
lappend models [take $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $out/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v]

# parasitics and stream-out set-up of the stock platform
foreach name {setRC.tcl rcx_patterns.rules sg13g2.lyt sg13g2.lyp sg13g2.map fill.json} {
  take $orfs_platform/$name $out/$name
}

# make and tcl views of the same lists
set variables [list \
  TECH_LEF $tech_lef \
  SC_LEF $cell_lef \
  MACRO_LEFS $macro_lefs \
  SLOW_LIB_FILES [dict get $lib_lists slow] \
  TYP_LIB_FILES [dict get $lib_lists typ] \
  FAST_LIB_FILES [dict get $lib_lists fast] \
  GDS_FILES $gds \
  CDL_FILES $cdl \
  MACRO_MODELS $models \
  SETRC_FILE $out/setRC.tcl \
  RCX_RULES $out/rcx_patterns.rules \
  KLAYOUT_TECH_FILE $out/sg13g2.lyt \
  KLAYOUT_LAYER_FILE $out/sg13g2.lyp \
  GDS_LAYER_MAP $out/sg13g2.map \
  FILL_CONFIG $out/fill.json \
  MACROS $macros]
set make_text ""
set tcl_text ""
foreach {name value} $variables {
  append make_text "$name := [join $value { }]\n"
  append tcl_text "set platform([string tolower $name]) [list $value]\n"
}
write_file $out/platform.mk $make_text
write_file $out/platform.tcl $tcl_text

# nothing of the withdrawn shape may have come along
foreach path [glob -nocomplain -directory $out -types f * */*] {
  if {[string match *$withdrawn* [file tail $path]]} { error "withdrawn macro in the set-up: $path" }
  if {[file extension $path] in {.gds}} continue
  set channel [open $path r]
  set text [read $channel]
  close $channel
  if {[string first $withdrawn $text] >= 0} { error "withdrawn macro named in $path" }
}

puts "platform written to $out"
