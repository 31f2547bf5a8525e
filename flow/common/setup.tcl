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

proc read_timing_views {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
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
