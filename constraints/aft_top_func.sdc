# aft_top in functional operation
set sdc_mode func
source [file join [file dirname [info script]] aft_top.sdc]
unset sdc_mode
