# aft_slice in functional operation
set sdc_mode func
source [file join [file dirname [info script]] aft_slice.sdc]
unset sdc_mode
