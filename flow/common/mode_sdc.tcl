# One mode's SDC on the routed layout of a level, written out by OpenSTA with every value resolved
set design $::env(DESIGN)
source flow/$design/settings.tcl
source flow/common/platform.tcl
source flow/common/openroad.tcl

set build $::env(BUILD_DIR)
set mode_sdc $::env(MODE_SDC)
set out $::env(SDC_OUT)
set corner $::env(SDC_CORNER)

# The port budgets count from the register nearest the mean clock arrival, which the SDC finds
# on the extracted layout, so the session loads it as sign-off does.
if {$design eq "eru"} {
    source flow/eru/unit.tcl
    load_unit_checkpoint $build/final.odb $corner
} else {
    load_checkpoint $build/final.odb $corner $vts
}
if {![file exists $build/final.spef]} {
    fail "missing $build/final.spef"
}
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc_strict $mode_sdc

write_sdc -no_timestamp -digits 4 $out.tmp
set in [open $out.tmp r]
set text [read $in]
close $in
if {[string match "*/opt/signoff*" $text]} {
    fail "$out still names the sign-off helper"
}

# write_sdc names a library cell by the library of the corner that this session loaded
# (rate_partition_SS), which the views of the other corners do not carry.
set corner_libraries [regsub -all "get_lib_cells \\{\[A-Za-z0-9_\]+_$corner/" $text "get_lib_cells \{*/" text]
puts "library cells named for any corner: $corner_libraries"
set file [open $out.tmp w]
puts $file "# $design, mode [file rootname [file tail $mode_sdc]], written by OpenSTA (write_sdc) from $mode_sdc"
puts $file "# on the routed layout with its extracted parasitics at $corner, by flow/common/mode_sdc.tcl"
puts -nonewline $file $text
close $file
file rename -force $out.tmp $out
