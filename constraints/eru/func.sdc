# Unit eru, mode func
set sdc_mode func
source [file join [file dirname [info script]] eru.sdc]
