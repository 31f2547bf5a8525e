# Partition ECO

# Buffer again the ports whose buffer a repair took out
buffer_logic_ports $port_buffer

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
