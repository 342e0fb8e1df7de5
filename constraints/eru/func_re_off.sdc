# Unit eru, mode func_re_off
set sdc_mode func_re_off
source [file join [file dirname [info script]] eru.sdc]
