# Probe partition, implementation flow

# Read the functional constraints with scan_en left free, so that the
# flow also repairs hold on the shift paths
set ::sdc_scan_en_free 1

# The ports take the layout's boundary hold margin on top of its margin for
# paths inside the partition, because flat timing across the levels reads
# the boundary paths worse than the partition alone
if {[info exists ::boundary_hold_margin]} {
  set ::sdc_boundary_hold_margin $::boundary_hold_margin
}
source [file join [file dirname [info script]] sjp_partition.func.sdc]
unset -nocomplain ::sdc_scan_en_free ::sdc_boundary_hold_margin

# scan_en switches only in shift mode, where the clocks run at 10 ns. Time
# its tree from the edge itself, so that repair does not take the func
# period as out of reach; the shift mode's own constraints judge it
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
