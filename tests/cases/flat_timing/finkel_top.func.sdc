set sdc_mode func
set core_period 2034
source [file join [file dirname [info script]] finkel_top.sdc]
