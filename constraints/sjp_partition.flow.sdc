# Probe partition, implementation flow

# Read the functional constraints with scan_en left free, so that the
# flow also repairs hold on the shift paths
set ::sdc_scan_en_free 1
source [file join [file dirname [info script]] sjp_partition.func.sdc]
unset ::sdc_scan_en_free
