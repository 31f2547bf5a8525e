# ECO placement of new cells

source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/eco/setup.tcl

set ::clock_tree_built 1
open_stage eco_1_netlist
set block [ord::get_db_block]

# Read the cells that the patch added
set channel [open $reports/eco_new_cells.txt]
set new_names [dict create]
foreach name [split [string trim [read $channel]] \n] {
  dict set new_names $name 1
}
close $channel

# Lock every start cell, so that only new cells move into free sites
set locked 0
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
}
puts "eco: $locked start cells locked, [dict size $new_names] new cells to place"

# Give the new gates behind the named registers the faster flavour, since
# the copied cones have not been through the start's timing repair
# (swaps masters, so new cells only; a spare keeps its master)
set db [ord::get_db]
set queue {}
foreach name [dict keys $new_names] {
  foreach pattern $eco_fast_from {
    if {[string match $pattern [string map {\\ ""} $name]]} {
      lappend queue [[[$block findInst $name] findITerm QN] getNet]
    }
  }
}
set seen [dict create]
set swapped 0
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![$iterm isInputSignal] || ![dict exists $new_names $name] || [dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} fast] && [$db findMaster $fast] ne "NULL"} {
      $inst swapMaster [$db findMaster $fast]
      incr swapped
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "eco: $swapped gates behind $eco_fast_from take the faster flavour, [dict size $seen] gates on those paths"

# Legalize the new cells inside an incremental global route, which then
# routes every net that they touch
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# Every new cell must stand placed
foreach name [dict keys $new_names] {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "eco: $name is [$inst getPlacementStatus] after placement"
  }
}
report_stage
save_stage
