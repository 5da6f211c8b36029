# aft_top in scan shift
set sdc_mode shift
source [file join [file dirname [info script]] aft_top.sdc]
unset sdc_mode
