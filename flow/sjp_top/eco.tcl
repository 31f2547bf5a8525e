# Top ECO

# Buffer the inputs that still drive a cell other than a buffer, such as
# presetn into its synchronizer, so that every switching port has one
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB[0-9])} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set inst [insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer_eco]
    set_dont_touch $inst
    puts "eco: buffered input [$bterm getName]"
  }
}

# Mend the slew and capacitance misses that extraction shows
repair_design

# Mend hold where either corner misses the margin kept for flat timing, and
# setup where it fails. Ends that meet both are left alone.
if {[worst_slack -min] < $eco_hold_margin} {
  repair_hold $eco_hold_margin
}
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0
}
