# Unit eru, mode shift
set sdc_mode shift
source [file join [file dirname [info script]] eru.sdc]
