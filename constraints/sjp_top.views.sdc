# Probe engine top, timing views for the chip

# Leave out the port drivers, because the abstract would count the clock
# port's driver into every arc. The functional file sets them with no switch,
# so set_driving_cell does nothing while it is read
set ::sdc_scan_en_free 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set failed [catch {source [file join [file dirname [info script]] sjp_top.func.sdc]} message]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
unset ::sdc_scan_en_free
if {$failed} {
  error $message
}
