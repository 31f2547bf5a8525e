# Read one level, or both flat, at one corner

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc stop {text} {
  fail $text
  puts "$::check_name: FAIL ($::failures misses)"
  exit 1
}

set failures 0
set level [env_or FLAT_LEVEL flat]
set top_dir [env_or FLAT_TOP_DIR build/signoff/sjp_top]
set partition_dir [env_or FLAT_PARTITION_DIR build/signoff/sjp_partition]
set config [env_or FLAT_CONFIG signoff/sjp_top.toml]
set partition_config [env_or FLAT_PARTITION_CONFIG signoff/sjp_partition.toml]
set mode [env_or FLAT_MODE func]
set corners [env_or FLAT_CORNERS SS]
set partitions [env_or FLAT_PARTITIONS {u_partition0 u_partition1 u_partition2 u_partition3}]
suppress_msg 1111 1140 1212
set platform [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set sram_master [env_or FLAT_SRAM fakeram_256x128]
puts "$check_name: $level, mode $mode, corner $corners, top from $top_dir, partition from $partition_dir"

# Time one corner a session, because a generated clock's latency and the mean
# clock arrival of the port budgets mix the corners of a session
if {[llength $corners] != 1} {
  stop "run one corner a session (FLAT_CORNERS=$corners)"
}
set corner [lindex $corners 0]
set roles {SS slow TT typical FF fast}
if {![dict exists $roles $corner]} {
  stop "corner $corner is none of the sign-off's [dict keys $roles]"
}
set role [dict get $roles $corner]

# Read the [[NAME]] tables of a sign-off configuration, each as a dict of its raw values
proc config_tables {config name} {
  set channel [open $config]
  set lines [split [read $channel] \n]
  close $channel
  set tables {}
  set inside 0
  foreach line $lines {
    set line [string trim $line]
    if {[string match {\[*} $line]} {
      if {$inside} {
        lappend tables $current
      }
      set inside [expr {$line eq "\[\[$name\]\]"}]
      set current [dict create]
      continue
    }
    if {!$inside || ![regexp {^([A-Za-z_]+)\s*=\s*(.*)$} $line -> key value]} {
      continue
    }
    regsub {\s+#.*$} $value {} value
    dict set current $key [string trim $value]
  }
  if {$inside} {
    lappend tables $current
  }
  return $tables
}

# Pick the table of that name
proc config_table {config kind name} {
  foreach table [config_tables $config $kind] {
    if {[dict exists $table name] && [string trim [dict get $table name] {"}] eq $name} {
      return $table
    }
  }
  return ""
}

# Take the pairs of an inline table, such as vars = { PERIOD = "8" }
proc inline_pairs {text} {
  set pairs {}
  foreach {all name value} [regexp -all -inline {([A-Za-z_][A-Za-z0-9_]*)\s*=\s*"([^"]*)"} $text] {
    lappend pairs $name $value
  }
  return $pairs
}

# Find what the level needs
switch $level {
  flat {
    set design sjp_top
    set netlists [list $partition_dir/layout/final.v $top_dir/layout/final.v]
    set spefs [list $top_dir/parasitics/$corner.spef $partition_dir/parasitics/$corner.spef]
  }
  top {
    set design sjp_top
    set netlists [list $top_dir/layout/final.v]
    set spefs [list $top_dir/parasitics/$corner.spef]
  }
  partition {
    set design sjp_partition
    set config $partition_config
    set netlists [list $partition_dir/layout/final.v]
    set spefs [list $partition_dir/parasitics/$corner.spef]
  }
  default {
    stop "FLAT_LEVEL is $level, where flat, top or partition is known"
  }
}
if {![file isfile $config]} {
  stop "missing $config"
}

# Take the partition's Liberty view of this corner from the top's configuration
set views {}
if {$level eq "top"} {
  set macro [config_table $config macro sjp_partition]
  if {$macro eq "" || ![dict exists $macro lib]} {
    stop "$config has no \[\[macro\]\] sjp_partition with a lib table"
  }
  set view_paths [inline_pairs [dict get $macro lib]]
  if {![dict exists $view_paths $role]} {
    stop "$config names no $role Liberty view of sjp_partition"
  }
  set view [dict get $view_paths $role]
  set view_dir [env_or FLAT_PARTITION_LIBERTY ""]
  if {$view_dir ne ""} {
    set view $view_dir/[file tail $view]
  }
  lappend views $view
}

# Check the inputs
set missing {}
foreach file [concat $netlists $spefs $views] {
  if {![file isfile $file]} {
    lappend missing $file
    set folder [file dirname $file]
    set present [expr {[file isdirectory $folder] ? [lsort [glob -nocomplain -tails -directory $folder *]] : "no folder"}]
    fail "missing $file ($folder holds: [join $present { }])"
  }
}
if {[llength $missing]} {
  stop "[llength $missing] inputs are missing; run the sign-off of both levels first"
}

# Find the mode's constraints in the sign-off configuration
set mode_block [config_table $config mode $mode]
if {$mode_block eq "" || ![dict exists $mode_block sdc]} {
  stop "$config has no \[\[mode\]\] named $mode with an sdc list"
}
set sdc_files [regexp -all -inline {[^\s\[\]",]+} [dict get $mode_block sdc]]
foreach file $sdc_files {
  if {![file isfile $file]} {
    stop "missing constraint file $file of mode $mode"
  }
}

# Pick one Liberty file of each cell group and threshold
proc corner_libs {platform corner} {
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      if {![llength $found]} {
        stop "no $group $vt Liberty for corner $corner in $platform/lib/NLDM"
      }
      lappend libs [lindex $found 0]
    }
  }
  lappend libs $platform/lib/NLDM/$::sram_master.lib
  return $libs
}

# Read the libraries and the netlists
define_corners $corner
foreach lib [concat [corner_libs $platform $corner] $views] {
  read_liberty -corner $corner $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design
if {$design eq "sjp_top"} {
  foreach name $partitions {
    if {[get_cells -quiet $name] eq ""} {
      stop "the top netlist has no instance $name"
    }
  }
}

# Read the parasitics, both levels as one file for the flat read, since each
# read_spef replaces the last
set work_dir [env_or FLAT_WORK build/checks/flat]
file mkdir $work_dir
if {$level eq "flat"} {
  set joiner [file join [file dirname [info script]] flat_spef]

  # Join once a corner, and reuse the file while its inputs stay the same
  set spef $work_dir/flat_$corner.spef
  set stamp {}
  foreach file [concat $spefs $joiner] {
    lappend stamp [file normalize $file] [file size $file] [file mtime $file]
  }
  set stamp [concat $stamp $partitions]
  set previous ""
  if {[file isfile $spef.stamp] && [file isfile $spef]} {
    set channel [open $spef.stamp]
    set previous [read -nonewline $channel]
    close $channel
  }
  if {$previous eq $stamp} {
    puts "$check_name: reusing $spef, joined from the same inputs"
  } else {
    file delete $spef.stamp
    set partial $spef.[pid]
    if {[catch {exec python3 $joiner --top [lindex $spefs 0] --partition [lindex $spefs 1] \
          --instances {*}$partitions --out $partial} message]} {
      file delete $partial
      stop "cannot join the $corner parasitics of both levels: $message"
    }
    puts $message
    file rename -force $partial $spef
    set channel [open $spef.stamp w]
    puts $channel $stamp
    close $channel
  }
} else {
  set spef [lindex $spefs 0]
}
set channel [open $spef]
set header [read $channel 4096]
close $channel
set divider [lindex [regexp -inline -line {^\*DIVIDER\s+(\S)} $header] 1]
if {$divider eq ""} {
  stop "$spef has no *DIVIDER line in its header"
}
sta::set_path_divider $divider
read_spef -corner $corner $spef
sta::set_path_divider /

# Read the constraints as the sign-off run does
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::$name $value
  set ::env($name) $value
}
if {[dict exists $mode_block vars]} {
  foreach {name value} [inline_pairs [dict get $mode_block vars]] {
    set ::$name $value
    set ::env($name) $value
  }
}
foreach file $sdc_files {
  puts "$check_name: reading $file"
  source $file
}
set_propagated_clock [all_clocks]

# Check that every net carries parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# Count only drivers with loads: a dangling SRAM output has no wire to annotate
set bare {}
set sections {}
set section ""
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) (partially unannotated|unannotated) drivers\.$} $line -> count section]} {
    dict set sections $section [list $count 0]
    continue
  }
  if {$section eq "partially unannotated" && [regexp {^  \S+$} $line]} {
    continue
  }
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    stop "cannot read the line '$line' of the parasitic annotation report"
  }
  dict set sections $section [list [lindex [dict get $sections $section] 0] \
    [expr {[lindex [dict get $sections $section] 1] + 1}]]
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    stop "the parasitic annotation report names $name, which is no pin or port"
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend bare $name
  }
}
foreach section {unannotated "partially unannotated"} {
  if {![dict exists $sections $section]} {
    stop "the parasitic annotation report has no count of $section drivers"
  }
  lassign [dict get $sections $section] count listed
  if {$count != $listed} {
    stop "the parasitic annotation report lists $listed $section drivers where it counts $count"
  }
}
if {[llength $bare] > 0} {
  fail "driven nets without parasitics: [llength $bare], such as the ones from [lrange $bare 0 4]"
} else {
  puts "PASS every driven net carries parasitics"
}
