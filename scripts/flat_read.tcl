# Flat read of both levels

package require json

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
set top_dir [env_or FLAT_TOP_DIR build/signoff/sjp_top]
set partition_dir [env_or FLAT_PARTITION_DIR build/signoff/sjp_partition]
set config [env_or FLAT_CONFIG signoff/sjp_top.toml]
set mode [env_or FLAT_MODE func]
set corners [env_or FLAT_CORNERS {SS FF}]
set partitions [env_or FLAT_PARTITIONS {u_partition0 u_partition1 u_partition2 u_partition3}]
suppress_msg 1111 1140 1212
set platform [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set sram_master [env_or FLAT_SRAM fakeram_256x128]
puts "$check_name: mode $mode, corners $corners, top from $top_dir, partition from $partition_dir"

# Check the inputs
set missing {}
foreach dir [list $top_dir $partition_dir] {
  lappend needed $dir/layout/final.v
  foreach corner $corners {
    lappend needed $dir/parasitics/$corner.spef
  }
}
lappend needed $config
foreach file $needed {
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
proc mode_settings {config mode} {
  set channel [open $config]
  set lines [split [read $channel] \n]
  close $channel
  set blocks {}
  set inside 0
  foreach line $lines {
    set line [string trim $line]
    if {[string match {\[*} $line]} {
      if {$inside} {
        lappend blocks $current
      }
      set inside [expr {$line eq {[[mode]]}}]
      set current [dict create]
      continue
    }
    if {!$inside || ![regexp {^([A-Za-z_]+)\s*=\s*(.*)$} $line -> key value]} {
      continue
    }
    regsub {\s+#.*$} $value {} value
    switch $key {
      name { dict set current name [string trim $value {"}] }
      sdc { dict set current sdc [regexp -all -inline {[^\s\[\]",]+} $value] }
      vars {
        set pairs {}
        foreach {all name text} [regexp -all -inline {([A-Za-z_][A-Za-z0-9_]*)\s*=\s*"([^"]*)"} $value] {
          lappend pairs $name $text
        }
        dict set current vars $pairs
      }
    }
  }
  if {$inside} {
    lappend blocks $current
  }
  foreach block $blocks {
    if {[dict exists $block name] && [dict get $block name] eq $mode} {
      return $block
    }
  }
  return ""
}
set mode_block [mode_settings $config $mode]
if {$mode_block eq "" || ![dict exists $mode_block sdc]} {
  stop "$config has no \[\[mode\]\] named $mode with an sdc list"
}
set sdc_files [dict get $mode_block sdc]
foreach file $sdc_files {
  if {![file isfile $file]} {
    stop "missing constraint file $file of mode $mode"
  }
}

# Pick one Liberty file of each cell group, threshold and corner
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

# Read the libraries, the netlists and the parasitics
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $platform $corner] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $partition_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design sjp_top
foreach name $partitions {
  if {[get_cells -quiet $name] eq ""} {
    stop "the top netlist has no instance $name"
  }
}

# Read both levels' parasitics as one file, since each read_spef replaces the last
set work_dir [env_or FLAT_WORK build/checks/flat]
file mkdir $work_dir
foreach corner $corners {
  set flat_spef $work_dir/${check_name}_$corner.spef
  if {[catch {exec python3 [file join [file dirname [info script]] flat_spef] \
        --top $top_dir/parasitics/$corner.spef --partition $partition_dir/parasitics/$corner.spef \
        --instances {*}$partitions --out $flat_spef} message]} {
    stop "cannot join the $corner parasitics of both levels: $message"
  }
  puts $message
  read_spef -corner $corner $flat_spef
}

# Read the top's constraints as the sign-off run does
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if {[dict exists $mode_block vars]} {
  foreach {name value} [dict get $mode_block vars] {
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
