set sdc_mode shift
source [file join [file dirname [info script]] finkel_top.sdc]
