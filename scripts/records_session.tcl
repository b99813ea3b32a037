source $::env(PLATFORM_DIR)/platform.tcl
set layout_def $::env(LAYOUT_DEF)
set spef_dir $::env(SPEF_DIR)
set mode $::env(RECORDS_MODE)
set corner $::env(RECORDS_CORNER)
set out_dir $::env(RECORDS_OUT)
set_thread_count $::env(RECORDS_THREADS)

set sdc_files(func) flow/constraints/aloe_dms_func.sdc
set sdc_files(shift) flow/constraints/aloe_dms_shift.sdc

# one corner in the session, read in sign-off's order: views, layout,
# parasitics, then the constraints with the tree built
foreach lib $::env(RECORDS_LIBS) {
  read_liberty $lib
}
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

# parasitics extracted here carry the digest of their layout
set layout_sha [lindex [exec sha256sum $layout_def] 0]
if {[file exists $spef_dir/layout.sha256]} {
  set stamp [open $spef_dir/layout.sha256]
  set spef_sha [lindex [read $stamp] 0]
  close $stamp
  if {$spef_sha ne $layout_sha} {
    error "the parasitics in $spef_dir are of another layout than $layout_def"
  }
}

set spef_files [glob -nocomplain $spef_dir/${corner}_*.spef]
if {[llength $spef_files] != 1} {
  error "expected one spef for $corner in $spef_dir, found [llength $spef_files]"
}
set spef [lindex $spef_files 0]
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc_files($mode)

# a spef of another layout leaves nets bare: refuse to time on it
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "cannot read report_parasitic_annotation"
}

# an output on no net (the spare cells' outputs) is listed too, though it
# has no wire to extract, so only drivers of a net are held to the spef
set unannotated 0
set floating 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] eq ""} {
    error "report_parasitic_annotation lists $name, which is no pin of the design"
  }
  if {$pin ne "" && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
    incr floating
  } else {
    incr unannotated
    if {$unannotated <= 5} {
      puts "no parasitics: $name"
    }
  }
}
if {$unannotated + $floating != $listed} {
  error "read [expr {$unannotated + $floating}] of the $listed unannotated drivers listed"
}
if {$unannotated > 0} {
  error "$unannotated drivers of nets have no parasitics in $spef"
}
puts "unannotated drivers: $listed, all of them on no net"
set_cmd_units -time ns -capacitance fF -resistance kohm
