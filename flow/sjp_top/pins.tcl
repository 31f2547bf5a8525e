# Top tracks and pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set spine_centre [expr {([$die xMin] + [$die xMax]) / 2}]

# Lay the M6 tracks through the partitions' M6 pins. The platform's M6
# grid misses them by a fraction of a pitch, because the partitions sit on
# the row grid.
set m6 [$tech findLayer M6]
set m6_pitch [$m6 getPitch]
set clock_pin [[lindex [find_macros sjp_partition] 0] findITerm clk]
set clock_box [$clock_pin getBBox]
set m6_offset [expr {(([$clock_box yMin] + [$clock_box yMax]) / 2) % $m6_pitch}]
set m6_grid [$block findTrackGrid $m6]
set m6_x [$m6_grid getGridPatternX 0]
odb::dbTrackGrid_destroy $m6_grid
make_tracks M6 -x_offset [expr {[lindex $m6_x 0] / double([dbu])}] -x_pitch [expr {[lindex $m6_x 2] / double([dbu])}] \
  -y_offset [expr {$m6_offset / double([dbu])}] -y_pitch [expr {$m6_pitch / double([dbu])}]
foreach inst [find_macros sjp_partition] {
  set box [[$inst findITerm clk] getBBox]
  if {(([$box yMin] + [$box yMax]) / 2 - $m6_offset) % $m6_pitch != 0} {
    error "[$inst getName] has its clock pin off the M6 tracks"
  }
}
puts "pins: M6 tracks from [expr {$m6_offset / double([dbu])}] um, through every partition's M6 pins"

# Each pair of slots takes one pin on every fourth M5 track and one on the
# M7 track nearest the middle between them (0.192 um for the pair), so
# each layer keeps three free tracks between pins. The west edge pairs M6
# with M4 alike.
set pair_step [expr {round(0.192 * [dbu])}]

proc track_origin {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list $origin $step]
}

# Place ports in order on alternating slots from a start, in database units
proc place_in_slots {ports edge layers start} {
  global pair_step die
  lassign $layers first second
  lassign [track_origin $first] first_origin first_step
  lassign [track_origin $second] second_origin second_step
  set base [expr {$first_origin + (($start - $first_origin + $first_step - 1) / $first_step) * $first_step}]
  set middle [expr {$base + $pair_step / 2}]
  set second_base [expr {$second_origin + round(double($middle - $second_origin) / $second_step) * $second_step}]
  set index 0
  foreach port $ports {
    set pair [expr {$index / 2}]
    if {$index % 2 == 0} {
      set layer $first
      set position [expr {$base + $pair * $pair_step}]
    } else {
      set layer $second
      set position [expr {$second_base + $pair * $pair_step}]
    }
    set along [format %.3f [expr {$position / double([dbu])}]]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along [format %.3f [expr {[$die yMax] / double([dbu])}]]] }
      west  { set location [list 0 $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  return [expr {$base + (($index + 1) / 2) * $pair_step}]
}

# Expand bus patterns into port names, lowest bit first
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {![regexp {\[([0-9]+)\]$} $name -> bit]} {
        set bit 0
      }
      lappend bits [list $bit $name]
    }
    foreach entry [lsort -integer -index 0 $bits] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

proc span_of {ports} {
  expr {(([llength $ports] + 1) / 2) * $::pair_step}
}

proc microns {value} {
  format %.3f [expr {$value / double([dbu])}]
}

set vertical {M5 M7}
set horizontal {M6 M4}
set group_gap [expr {2 * [dbu]}]
set figures {}

# Probe on the south edge, centred on the spine. The columns of the south
# partitions lie outside and those of the north partitions inside, so that
# the long hauls north start nearest the middle of the spine.
set probe [concat \
  [ports_of probe_key0*] [ports_of probe_key1*] \
  [ports_of {probe_valid probe_ready probe_row_base*}] \
  [ports_of probe_key3*] [ports_of probe_key2*]]
set probe_start [expr {$spine_centre - [span_of $probe] / 2}]
set probe_end [place_in_slots $probe south $vertical $probe_start]
lappend figures "probe ports, south" [llength $probe] {} \
  "probe span" "[microns $probe_start] to [microns $probe_end]" um

# Build east of the probe, scan west of it
set build [ports_of {build_valid build_ready build_data*}]
set build_start [expr {$probe_end + $group_gap}]
set build_end [place_in_slots $build south $vertical $build_start]
lappend figures "build ports, south" [llength $build] {} \
  "build span" "[microns $build_start] to [microns $build_end]" um

set scan [list scan_en]
foreach chain [lsort -integer [lmap port [ports_of scan_in*] {regexp -inline {[0-9]+} $port}]] {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_start [expr {$probe_start - $group_gap - [span_of $scan]}]
set scan_end [place_in_slots $scan south $vertical $scan_start]
lappend figures "scan ports, south" [llength $scan] {} \
  "scan span" "[microns $scan_start] to [microns $scan_end]" um

# Result on the north edge, centred on the spine, with its control in the middle
set rows [ports_of result_rows*]
set result [concat [lrange $rows 0 511] [ports_of {result_valid result_ready result_count*}] [lrange $rows 512 end]]
set result_start [expr {$spine_centre - [span_of $result] / 2}]
set result_end [place_in_slots $result north $vertical $result_start]
lappend figures "result ports, north" [llength $result] {} \
  "result span" "[microns $result_start] to [microns $result_end]" um

# Clocks and resets at the southwest corner, APB just above them, all on
# the west edge below the south partition, so that their wires run east
# in the south margin.
set corner [list clk rst_n pclk presetn]
set corner_start [expr {round(1.0 * [dbu])}]
set corner_end [place_in_slots $corner west $horizontal $corner_start]
set apb [ports_of {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}]
set apb_start [expr {$corner_end + $pair_step}]
set apb_end [place_in_slots $apb west $horizontal $apb_start]
lappend figures "clock and reset ports, west" [llength $corner] {} \
  "clock and reset span" "[microns $corner_start] to [microns $corner_end]" um \
  "APB ports, west" [llength $apb] {} \
  "APB span" "[microns $apb_start] to [microns $apb_end]" um

# Check that every signal port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports left unplaced: [lrange $unplaced 0 9]"
}

# Record the pitch per layer and the room left on each edge
lappend figures \
  "pin pitch on each layer" [microns $pair_step] um \
  "pin pitch along an edge" [microns [expr {$pair_step / 2}]] um \
  "south edge ports" [expr {[llength $probe] + [llength $build] + [llength $scan]}] {} \
  "south edge used" [format %.1f [expr {100.0 * ($build_end - $scan_start) / [$die dx]}]] % \
  "north edge used" [format %.1f [expr {100.0 * ($result_end - $result_start) / [$die dx]}]] % \
  "west edge used below the south partition" [microns [expr {$apb_end}]] um
write_figures $reports/pin_figures.txt $figures
