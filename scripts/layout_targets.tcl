# Layout targets of one level on its final database: utilization, register-file gates and SLVT
# share of a partition, channel widths, SLVT share and hold buffers of the unit
# Usage: LEVEL=partition|unit [DB=file.odb] [REPORT=file.txt] openroad -exit scripts/layout_targets.tcl

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

if {![info exists ::env(LEVEL)]} {
    fail "LEVEL is not set (partition or unit)"
}
set level $::env(LEVEL)
array set design_of {partition rate_partition unit eru}
if {![info exists design_of($level)]} {
    fail "unknown LEVEL $level, expected partition or unit"
}
set design $design_of($level)
set root [file normalize [file join [file dirname [info script]] ..]]

set settings $root/flow/$design/settings.tcl
if {![file exists $settings]} {
    fail "no settings $settings"
}
source $settings
set required [expr {$level eq "unit" ? {slvt_share_max channel partition_cell hold_buffers_max} : {slvt_share_max util_target final_util_margin macro_gate_distance_um macro_gate_pair_um}}]
foreach name $required {
    if {![info exists $name]} {
        fail "$settings gives no $name"
    }
}

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/$design/final.odb"}]
if {![file exists $db_file]} {
    fail "no database $db_file"
}
# A damaged database can crash read_db outright, so a child session reads it first.
if {[info exists ::env(LAYOUT_TARGETS_PROBE)]} {
    read_db $db_file
    exit 0
}
if {[catch {exec env LAYOUT_TARGETS_PROBE=1 LEVEL=$level DB=$db_file [info nameofexecutable] \
        -no_init -no_splash -threads 1 -exit [info script] 2>@1} message]} {
    fail "reading $db_file: [lindex [split [string trim $message] \n] end]"
}
if {[catch {read_db $db_file} message]} {
    fail "reading $db_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$db_file holds no block"
}
if {[$block getName] ne $design} {
    fail "$db_file holds [$block getName], not $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set results {}
set misses 0
proc result {item value target ok} {
    lappend ::results [list $item $value $target [expr {$ok ? "pass" : "FAIL"}]]
    if {!$ok} {
        incr ::misses
    }
}

# Census
# Fill and decap (LEF class CORE SPACER) count nowhere. Taps fill the core like any other
# cell, so they count in utilization, but they have no Vt choice and stay out of the SLVT share.
set macro_area 0.0
set macro_count 0
set cell_area 0.0
set cell_count 0
set tap_count 0
set spacer_count 0
set vt_cells 0
set slvt_cells 0
set hold_buffers 0
set partition_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set type [$master getType]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
        if {$level eq "unit" && [$master getName] eq $partition_cell} {
            lappend partition_boxes [list [$inst getName] [$inst getBBox]]
        }
        continue
    }
    if {$type eq "CORE_SPACER"} {
        incr spacer_count
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        incr tap_count
        continue
    }
    incr vt_cells
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
    # the kit's hold cells, and the resizer's hold buffers of other masters by their name
    if {[regexp {^HB[1-4]xp67_} [$master getName]] || [regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_buffers
    }
}
if {$vt_cells == 0} {
    fail "$db_file has no standard cells"
}

# Partition: utilization
if {$level eq "partition"} {
    if {$macro_count != 12} {
        fail "$macro_count macros in $db_file, and a partition has 12"
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    if {$core_area <= 0} {
        fail "$db_file has no core area"
    }
    set util [expr {($cell_area + $macro_area) / $core_area}]
    set low [expr {$util_target - $final_util_margin}]
    set high [expr {$util_target + $final_util_margin}]
    result "utilization" [format "%.2f%%" [expr {100 * $util}]] \
        [format "%.0f%% to %.0f%%" [expr {100 * $low}] [expr {100 * $high}]] \
        [expr {$util >= $low && $util <= $high}]
}

# Partition: register-file gates
# Each clock pin of a register file is driven by a clock gate of its own, beside the pin, and
# the two gates of one register file sit side by side, so that both pins see equal delays.
if {$level eq "partition"} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set centres {}
        set problems {}
        set farthest 0.0
        set pair 0.0
        foreach pin {rclk wclk} {
            set iterm [$inst findITerm $pin]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
                lappend problems "$pin not driven by a clock gate"
                continue
            }
            if {[llength [$net getITerms]] != 2} {
                lappend problems "$pin shares its gate"
            }
            set gate [[$driver getInst] getBBox]
            set pin_box [$iterm getBBox]
            set gate_x [expr {([$gate xMin] + [$gate xMax]) / 2}]
            set gate_y [expr {([$gate yMin] + [$gate yMax]) / 2}]
            set distance [um [expr {abs($gate_x - ([$pin_box xMin] + [$pin_box xMax]) / 2) + abs($gate_y - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]]
            set farthest [expr {max($farthest, $distance)}]
            if {$distance > $macro_gate_distance_um} {
                lappend problems [format "%s gate %.1f um from its pin" $pin $distance]
            }
            lappend centres [list $gate_x $gate_y]
        }
        if {[llength $centres] == 2} {
            lassign $centres first second
            set pair [um [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]]
            if {$pair > $macro_gate_pair_um} {
                lappend problems [format "gates %.1f um apart" $pair]
            }
        }
        set value [expr {[llength $problems] ? [join $problems ", "] : [format "%.1f um, %.1f um apart" $farthest $pair]}]
        result "register-file gates [$inst getName]" $value \
            [format "%.0f um to a pin, %.0f um apart" $macro_gate_distance_um $macro_gate_pair_um] \
            [expr {![llength $problems]}]
    }
}

# Unit: channels between neighbours in each row
if {$level eq "unit"} {
    if {[llength $partition_boxes] != 8} {
        fail "[llength $partition_boxes] partitions in $db_file, and the unit has 8"
    }
    foreach row {{0 1 2 3} {4 5 6 7}} name {north south} {
        set placed {}
        foreach entry $partition_boxes {
            lassign $entry inst_name box
            if {[regexp {^u_partition_([0-7])$} $inst_name -> index] && $index in $row} {
                lappend placed [list [$box xMin] $inst_name $box]
            }
        }
        if {[llength $placed] != 4} {
            fail "the $name row has [llength $placed] partitions named u_partition_[lindex $row 0] to [lindex $row end]"
        }
        set placed [lsort -integer -index 0 $placed]
        for {set column 1} {$column < 4} {incr column} {
            lassign [lindex $placed $column-1] west_x west west_box
            lassign [lindex $placed $column] east_x east east_box
            set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
            result "channel $west to $east" [format "%.3f um" $gap] [format "0 to %.1f um" $channel] \
                [expr {$gap >= 0 && $gap <= $channel + 1e-6}]
        }
    }
}

# Unit: hold buffers
if {$level eq "unit"} {
    result "hold buffers" $hold_buffers "at most $hold_buffers_max" [expr {$hold_buffers <= $hold_buffers_max}]
}

set share [expr {double($slvt_cells) / $vt_cells}]
result "SLVT share" [format "%.2f%% (%d of %d)" [expr {100 * $share}] $slvt_cells $vt_cells] \
    [format "under %.0f%%" [expr {100 * $slvt_share_max}]] [expr {$share < $slvt_share_max}]

# Report
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/$design/reports/layout_targets.txt"}]
file mkdir [file dirname $report]
set file [open $report w]
puts $file "layout targets of $design in $db_file"
puts $file [format "cells %d (taps %d) of %.1f um2, fill and decap %d left out, macros %d of %.1f um2" \
    $cell_count $tap_count $cell_area $spacer_count $macro_count $macro_area]
if {$level eq "partition"} {
    puts $file [format "core %.1f um2" $core_area]
}
puts $file ""
puts $file [format "%-56s %-24s %-28s %s" "target" "value" "limit" "result"]
foreach entry $results {
    puts $file [format "%-56s %-24s %-28s %s" {*}$entry]
}
close $file
puts [exec cat $report]

if {$misses} {
    fail "$misses of [llength $results] layout targets missed in $db_file"
}
puts "PASS: [llength $results] layout targets met in $db_file"
