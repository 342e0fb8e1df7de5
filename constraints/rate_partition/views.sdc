# Timing views of rate_partition: functional mode without driving cells, because
# write_timing_model would count the clock port's driver into every arc.
set sdc_mode func
set sdc_driver 0
source [file join [file dirname [info script]] rate_partition.sdc]
