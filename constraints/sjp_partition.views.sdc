# Probe partition, timing views for the top

# Leave out the port drivers, because the abstract would count the clock
# port's driver into every arc and the top already drives that pin
set ::sdc_scan_en_free 1
set ::sdc_no_port_drivers 1
source [file join [file dirname [info script]] sjp_partition.func.sdc]
unset ::sdc_scan_en_free ::sdc_no_port_drivers
