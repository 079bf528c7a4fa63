set sdc_mode func
source [file join [file dirname [info script]] finkel_top.sdc]
