# aft_slice in scan shift
set sdc_mode shift
source [file join [file dirname [info script]] aft_slice.sdc]
unset sdc_mode
