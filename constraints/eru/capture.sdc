# Unit eru, mode capture
set sdc_mode capture
source [file join [file dirname [info script]] eru.sdc]
