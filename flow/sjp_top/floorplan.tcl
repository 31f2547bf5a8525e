# Top floorplan

set block [ord::get_db_block]
set site [lindex [[lindex [[ord::get_db] getLibs] 0] getSites] 0]
set site_width [expr {[$site getWidth] / double([dbu])}]
set row_height [expr {[$site getHeight] / double([dbu])}]

# Partitions in name order: 0 southwest, 1 northwest, 2 southeast, 3 northeast
set partitions [find_macros sjp_partition]
if {[llength $partitions] != 4} {
  error "found [llength $partitions] instances of sjp_partition, expected 4"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double([dbu])}]
set partition_height [expr {[$partition_master getHeight] / double([dbu])}]

# Both partitions of a stack sit on rows and on one grid of M6 tracks,
# which the pin step lays through their M6 pins. Rows and M6 tracks
# coincide every 8.64 um, so the stack's step is a multiple of that.
proc greatest_divisor {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set row_dbu [$site getHeight]
set m6_dbu [[[ord::get_db_tech] findLayer M6] getPitch]
set stack_step [expr {$row_dbu * $m6_dbu / [greatest_divisor $row_dbu $m6_dbu] / double([dbu])}]
set north_step [snap_up [expr {$partition_height + $channel_least}] $stack_step]
set channel [expr {$north_step - $partition_height}]
if {$channel > $channel_most + 1e-6} {
  set fits {}
  foreach steps {1 2 3} {
    set step [expr {(floor(($partition_height + $channel_least) / $stack_step) + $steps) * $stack_step}]
    lappend fits [format "%.2f to %.2f" [expr {$step - $channel_most}] [expr {$step - $channel_least}]]
  }
  error "the channel would be [format %.2f $channel] um; partition heights that fit: [join $fits {, }] um"
}

# Spine and margins
set west_x [expr {$core_margin + [snap_up [expr {$west_margin - $core_margin}] $site_width]}]
set spine [snap_up $spine_width $site_width]
set east_x [expr {$west_x + [snap_up $partition_width $site_width] + $spine}]
set die_width [expr {$east_x + $partition_width + $west_x}]
set die_width [expr {2 * $core_margin + [snap_up [expr {$die_width - 2 * $core_margin}] $site_width]}]
set south_y [expr {$core_margin + [snap_up [expr {$south_margin - $core_margin}] $row_height]}]
set north_y [expr {$south_y + $north_step}]
set die_height [expr {2 * $core_margin + [snap_up [expr {$north_y + $partition_height + $north_margin - 2 * $core_margin}] $row_height]}]

set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site [$site getName]

# Place the partitions, the east pair mirrored about the spine
set slots [list \
  [list $west_x $south_y R0] \
  [list $west_x $north_y R0] \
  [list $east_x $south_y MY] \
  [list $east_x $north_y MY]]
foreach inst $partitions slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.3f %.3f)" [$inst getName] $orientation \
    [expr {[$box xMin] / double([dbu])}] [expr {[$box yMin] / double([dbu])}]]
}

# Keep the placer out of the narrow west and east margins beside the
# partitions and leave them to wires. The blockages are soft because the
# taps and end caps of those short rows stand in them.
set partition_top [expr {$north_y + $partition_height + $sram_end_halo}]
set partition_bottom [expr {$south_y - $sram_end_halo}]
create_blockage -soft -region [list 0 $partition_bottom [expr {$west_x + 0.01}] $partition_top]
create_blockage -soft -region [list [expr {$die_width - $west_x - 0.01}] $partition_bottom $die_width $partition_top]

# Record the derivation
set spine_low [expr {$west_x + $partition_width}]
write_figures $reports/floorplan_figures.txt [list \
  "partition width"                   [format %.3f $partition_width] um \
  "partition height"                  [format %.3f $partition_height] um \
  "row and M6 track common step"      [format %.3f $stack_step] um \
  "south to north partition step"     [format %.3f $north_step] um \
  "channel between stacked partitions" [format %.3f $channel] um \
  "west margin"                       [format %.3f $west_x] um \
  "east margin"                       [format %.3f [expr {$die_width - $east_x - $partition_width}]] um \
  "south margin"                      [format %.3f $south_y] um \
  "north margin"                      [format %.3f [expr {$die_height - $north_y - $partition_height}]] um \
  "spine from"                        [format %.3f $spine_low] um \
  "spine to"                          [format %.3f $east_x] um \
  "spine width"                       [format %.3f [expr {$east_x - $spine_low}]] um \
  "die width"                         [format %.3f $die_width] um \
  "die height"                        [format %.3f $die_height] um \
  "aspect ratio"                      [format %.4f [expr {$die_width / $die_height}]] {} \
  "die centre x"                      [format %.3f [expr {$die_width / 2}]] um \
  "die centre y"                      [format %.3f [expr {$die_height / 2}]] um]

# Keep the hop registers beside the partition pins
source $flow_dir/$block_name/hops.tcl
