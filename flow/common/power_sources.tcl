# Bump sources for sign-off

# A 16 um pad stands on every second M9 strap of each net, in rows 43.2 um
# apart from half a row pitch above the die's south edge. Sign-off takes
# each pad as three points along its strap, at its centre and 7 um to
# either side. The bump map is symmetric about the die's centre line, as the
# floorplan is: the west half takes every second strap from the west edge,
# and the east half the strap of the same net nearest to each west pad's
# mirror image, so that the mirrored east pair of partitions sees its pads
# where the west pair does.
set pad_row_pitch 43.2
set pad_reach 7.0
set pad_layer M9

foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]

# Find the centre of every strap of a net on the pad layer, west to east
proc strap_centres {net_name} {
  global block dbu pad_layer
  set centres {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $pad_layer} {
        continue
      }
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return [lsort -integer -unique $centres]
}

set rows {}
for {set y [expr {$pad_row_pitch / 2}]} {$y + $pad_reach < $die_height} {set y [expr {$y + $pad_row_pitch}]} {
  lappend rows $y
}

# Write the [power] table in place of the old one, which ends the file
set config $::env(POWER_CONFIG)
set channel [open $config r]
set text [read $channel]
close $channel
set start [string first "# Bump model" $text]
set power [string first "\n\[power\]\n" $text]
if {$start < 0 || $power < $start || [regexp -line {^\[} [string range $text $power+9 end]]} {
  error "$config does not end with its bump model"
}
set table "# Bump model: a 16 um pad on every second M9 strap of each net, rows\n"
append table "# 43.2 um apart, each pad taken as three points along its strap. Written\n"
append table "# from the top's final DEF by flow/common/power_sources.tcl.\n\[power\]\n"
set points 0
foreach net {VDD VSS} {
  set centres [strap_centres $net]
  if {[llength $centres] < 2} {
    error "net $net has [llength $centres] straps on $pad_layer"
  }
  append table "sources.$net = \[\n"
  set pads {}
  set index 0
  foreach x $centres {
    if {$index % 2 == 0 && $x <= $centre_x} {
      lappend pads $x
      set mirror [expr {2 * $centre_x - $x}]
      set nearest [lindex $centres 0]
      foreach candidate $centres {
        if {abs($candidate - $mirror) < abs($nearest - $mirror)} {
          set nearest $candidate
        }
      }
      lappend pads $nearest
    }
    incr index
  }
  foreach x [lsort -integer -unique $pads] {
    set line {}
    foreach y $rows {
      foreach offset [list -$pad_reach 0.0 $pad_reach] {
        lappend line [format {["%s", %.3f, %.1f]} $pad_layer [expr {$x / double($dbu)}] [expr {$y + $offset}]]
        incr points
      }
    }
    append table "  [join $line {, }],\n"
  }
  append table "\]\n"
}
set channel [open $config w]
puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]]$table"
close $channel
puts "power sources: $points points on [llength $rows] rows of pads, written to $config"
