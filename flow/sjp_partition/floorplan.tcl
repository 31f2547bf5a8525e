# Partition floorplan

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set site  [lindex [[lindex [[ord::get_db] getLibs] 0] getSites] 0]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# SRAM corners sit on rows and put the left-edge M4 pins on tracks (0.27 and 0.048 um)
set macro_y_step 2.16

# Find the SRAMs, in bank order
set srams [find_macros $::env(SRAM_MASTER)]
set sram_count [llength $srams]
if {$sram_count != $sram_columns * $sram_rows} {
  error "found $sram_count instances of $::env(SRAM_MASTER), expected [expr {$sram_columns * $sram_rows}]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width  [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_area   [expr {$sram_count * $sram_width * $sram_height}]

# Sum the standard cells, with the growth of the scan swap
set cell_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    incr flop_count
    set scan_growth [expr {$scan_growth + [master_area [[ord::get_db] findMaster $twin]] - $area}]
  }
}

# Stack two SRAMs a column between strips of rows; the upper one is lifted
# to the next step of the grid. The die height is the top's choice, and
# the strips at the ends of the columns take what the stack leaves.
set stack_height [expr {$sram_height + [snap_up $sram_height $macro_y_step]}]
set core_height [expr {$die_height - 2 * $core_margin}]
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "the core height [format %.3f $core_height] um is no whole number of rows"
}
if {$stack_height + 2 * $end_strip > $core_height + 1e-6} {
  error "the SRAM stack of [format %.2f $stack_height] um and its end strips do not fit a core of [format %.2f $core_height] um"
}

# Lay the columns out from the west edge: each pair faces a channel of rows,
# and the pairs stand back to back, a little apart for the M4 spacing of
# their obstructions.
set column_x {}
set x 0.0
for {set column 0} {$column < $sram_columns} {incr column} {
  lappend column_x $x
  set x [expr {$x + $sram_width}]
  if {$column % 2 == 0} {
    set x [expr {$x + $sram_row_halo + $channel_rows + $sram_row_halo}]
  } elseif {$column < $sram_columns - 1} {
    set x [expr {$x + $sram_back_gap}]
  }
  set x [snap_up $x $site_width]
}
set sram_span [expr {$x + $sram_row_halo}]

# Size the core for the routed utilization; taps are estimated at one per row and 25 um
set tap_area [master_area [[ord::get_db] findMaster $::env(TAP_CELL)]]
set logic_area [expr {$cell_area + $scan_growth}]
set routed_logic [expr {$logic_area * $routed_growth}]
set core_width [snap_up [expr {($sram_area + $routed_logic) / $routed_utilization / $core_height}] $site_width]
for {set pass 0} {$pass < 3} {incr pass} {
  set tap_estimate [expr {$core_height / $row_height * (ceil($core_width / 25.0) + 1) * $tap_area}]
  set core_width [snap_up [expr {($sram_area + $routed_logic + $tap_estimate) / $routed_utilization / $core_height}] $site_width]
}
set band_width [expr {$core_width - $sram_span}]

set die_width  [expr {$core_width + 2 * $core_margin}]
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site [$site getName]

# Place the SRAMs: banks 0 to 3 in the west pair, 4 to 7 in the east pair,
# MY then R0 so that both columns of a pair show their pins to its channel.
set stack_y [expr {$core_margin + ($core_height - $stack_height) / 2}]
set stack_y [expr {round($stack_y / $macro_y_step) * $macro_y_step}]
set index 0
foreach inst $srams {
  set column [expr {$index / $sram_rows}]
  set level  [expr {$index % $sram_rows}]
  set x [expr {$core_margin + [lindex $column_x $column]}]
  set y [expr {$stack_y + $level * ($stack_height - $sram_height)}]
  set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr index
}

# Record the derivation
write_figures $reports/floorplan_figures.txt [list \
  "standard cells from synthesis" [format %.1f $cell_area] um2 \
  "flops swapped to scan"         $flop_count {} \
  "growth by the scan swap"       [format %.1f $scan_growth] um2 \
  "taps (estimate)"               [format %.1f $tap_estimate] um2 \
  "SRAMs"                         [format %.1f $sram_area] um2 \
  "growth to routing"             $routed_growth {} \
  "standard cells routed (estimate)" [format %.1f $routed_logic] um2 \
  "routed utilization"            $routed_utilization {} \
  "placed utilization (estimate)" [format %.3f [expr {($sram_area + $tap_estimate + $logic_area * $placed_growth) / ($core_width * $core_height)}]] {} \
  "SRAM stack height"             [format %.2f $stack_height] um \
  "core height"                   [format %.2f $core_height] um \
  "core width"                    [format %.2f $core_width] um \
  "SRAM columns from the west"    [format %.2f $sram_span] um \
  "channel rows"                  $channel_rows um \
  "probe band width"              [format %.2f $band_width] um \
  "die width"                     [format %.2f $die_width] um \
  "die height"                    [format %.2f $die_height] um]
