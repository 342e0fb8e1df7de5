# shift mode of rate_partition
set sdc_mode shift
set sdc_driver 1
source [file join [file dirname [info script]] rate_partition.sdc]
