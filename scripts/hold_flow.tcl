# Hold paths of the flow's own last timing

source [file join [file dirname [info script]] hold_paths.tcl]

proc stop {text} {
  puts "FAIL $text"
  puts "hold_flow: FAIL"
  exit 1
}

foreach name {FLOW_DIR BLOCK PLATFORM_DIR CORNERS SDC_FILE HOLD_DB HOLD_SPEF HOLD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set flow_dir $::env(FLOW_DIR)
set block_name $::env(BLOCK)
set platform $::env(PLATFORM_DIR)
set corners $::env(CORNERS)
set hold_pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]
puts "hold_flow: $block_name from $::env(HOLD_DB) with $::env(HOLD_SPEF), corners $corners"

# Check the inputs
set libs {}
if {[llength $corners] > 1} {
  foreach corner $corners {
    set name [string toupper $corner]_LIB_FILES
    if {![info exists ::env($name)]} {
      stop "$name is not set"
    }
    dict set libs $corner $::env($name)
  }
} else {
  if {![info exists ::env(LIB_FILES)]} {
    stop "LIB_FILES is not set"
  }
  dict set libs $corners $::env(LIB_FILES)
}
foreach file [concat $::env(HOLD_DB) $::env(HOLD_SPEF) $::env(SDC_FILE) {*}[dict values $libs] \
                $flow_dir/common/procs.tcl $flow_dir/$block_name/setup.tcl $platform/setRC.tcl] {
  if {![file isfile $file]} {
    stop "missing $file"
  }
}

# Take the flow's procedures and the block's settings
source $flow_dir/common/procs.tcl
source $flow_dir/$block_name/setup.tcl

# Read the views and the database as the final stage does
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [dict get $libs $corners] {
    read_liberty $lib
  }
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
if {[catch {read_checked_sdc $::env(SDC_FILE)} message]} {
  stop "constraints: $message"
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Load the written parasitics into every corner
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner $::env(HOLD_SPEF)
  }
} else {
  read_spef $::env(HOLD_SPEF)
}

# Write each corner's paths
file mkdir $::env(HOLD_OUT)
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set file $::env(HOLD_OUT)/${block_name}_flow_$corner.tsv
  if {[catch {write_hold_paths $file $hold_pattern {*}$scope} message]} {
    stop "$corner: $message"
  }
  puts [format "hold_flow: %s hold WNS %.1f ps" $corner [worst_slack -min {*}$scope]]
}
puts "hold_flow: $block_name written"
exit 0
