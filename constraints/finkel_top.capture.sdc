set sdc_mode capture
source [file join [file dirname [info script]] finkel_top.sdc]
