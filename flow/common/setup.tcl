# Stage session setup

set block_name $::env(BLOCK)
set block_dir  $::env(BLOCK_DIR)
set flow_dir   $::env(FLOW_DIR)
set stage      $::env(STAGE)
set platform   $::env(PLATFORM_DIR)
set reports    $block_dir/reports
file mkdir $reports

set_thread_count $::env(PD_THREADS)

source $flow_dir/common/procs.tcl

# Read the views
proc read_views {} {
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
}

# Read the slow and fast views as corners of their own, or the one corner's
# views alone where CORNERS names no second corner
proc read_timing_views {} {
  if {[llength $::env(CORNERS)] < 2} {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# Open the previous stage
proc open_stage {previous} {
  read_timing_views
  read_db $::block_dir/$previous.odb
  read_constraints
}

proc read_constraints {} {
  read_checked_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl

  # The platform prices clock wires at 51 ohm/um; the trees run on M5 at 19
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::env(DONT_USE_CELLS)
  tool_hook after_constraints
}

# Save the stage as a database and a DEF
proc save_stage {} {
  write_db $::block_dir/$::stage.odb
  write_def $::block_dir/$::stage.def
  write_verilog $::block_dir/$::stage.v
  puts "saved $::stage"
}

source $flow_dir/$block_name/setup.tcl

# Delay cells that hold repair may use: the kit's LVT delay cells, which the
# platform's bar on fractional drives otherwise keeps out
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# A scan hop takes its scan input from the inverter after QN only within
# this reach (um) of the inverter
set scan_inverter_reach 10.0

# Take the router's own options of hold repair
set hold_repair_options {}
tool_hook hold_repair

# Spare flops go onto a leaf whose sinks lie within this window (ps) of
# the mean arrival, or twice it, within this reach (um) of a sink. A reach
# of 60 um broke the clock slew limit at TT on the moved flops.
if {![info exists spare_clock_window]} {
  set spare_clock_window 12.0
}
if {![info exists spare_clock_reach]} {
  set spare_clock_reach 40.0
}
if {![info exists spare_excluded_roots]} {
  set spare_excluded_roots {}
}
