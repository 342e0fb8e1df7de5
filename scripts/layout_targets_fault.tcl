# One planted fault in a copy of a database, which scripts/layout_targets.tcl must reject
# Usage: FAULT=channel|slvt|utilization|hold_buffers|macro_gate|missing_db LEVEL=partition|unit [DB=file.odb] openroad -exit scripts/layout_targets_fault.tcl

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach name {FAULT LEVEL} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set fault $::env(FAULT)
set level $::env(LEVEL)
array set design_of {partition rate_partition unit eru}
if {![info exists design_of($level)]} {
    fail "unknown LEVEL $level"
}
set design $design_of($level)
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/$design/final.odb"}]
set work build/layout_targets/faults
file mkdir $work
set faulty $work/${level}_$fault.odb
file delete -force $faulty

proc vt_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        lappend cells $inst
    }
    return $cells
}

switch $fault {
    channel {
        # partition 1 moved 2 um east, which opens its west channel to about 12 um
        if {$level ne "unit"} {
            fail "the channel fault needs LEVEL=unit"
        }
        read_db $db_file
        set block [ord::get_db_block]
        set inst [$block findInst u_partition_1]
        if {$inst eq "NULL"} {
            fail "no u_partition_1 in $db_file"
        }
        # The floorplan locks the partitions, so the copy unlocks the one that it moves.
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        set step [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
        $inst setLocation [expr {$x + $step}] $y
        $inst setPlacementStatus $status
        puts "moved u_partition_1 from $x to [expr {$x + $step}]"
        write_db $faulty
        set expected "channel u_partition_0 to u_partition_1"
    }
    slvt {
        # Cells are swapped to their SLVT twins until 30% of them are SLVT.
        read_db $db_file
        set block [ord::get_db_block]
        set cells [vt_cells $block]
        set slvt 0
        foreach inst $cells {
            if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
        }
        set needed [expr {int(ceil(0.30 * [llength $cells])) - $slvt}]
        set swapped 0
        foreach inst $cells {
            if {$swapped >= $needed} break
            set name [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} continue
            set master [[ord::get_db] findMaster $twin]
            if {$master ne "NULL" && [$inst swapMaster $master]} {
                incr swapped
            }
        }
        if {$swapped < $needed} {
            fail "only $swapped of $needed cells have an SLVT twin"
        }
        puts "swapped $swapped of [llength $cells] cells to SLVT"
        write_db $faulty
        set expected "SLVT share"
    }
    utilization {
        # Logic cells are taken out until the cells and macros cover 1.5 points less of the core.
        if {$level ne "partition"} {
            fail "the utilization fault needs LEVEL=partition"
        }
        read_db $db_file
        set block [ord::get_db_block]
        set core [$block getCoreArea]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set target [expr {0.015 * [$core dx] * [$core dy] / $dbu / $dbu}]
        set removed 0.0
        set count 0
        foreach inst [vt_cells $block] {
            if {$removed >= $target} break
            set master [$inst getMaster]
            if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
            set removed [expr {$removed + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            odb::dbInst_destroy $inst
            incr count
        }
        puts [format "removed %d cells, %.1f um2" $count $removed]
        write_db $faulty
        set expected "utilization"
    }
    hold_buffers {
        # unplaced hold cells are added until the unit holds one more than its limit
        if {$level ne "unit"} {
            fail "the hold buffer fault needs LEVEL=unit"
        }
        source [file join [file dirname [info script]] .. flow eru settings.tcl]
        read_db $db_file
        set block [ord::get_db_block]
        set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
        if {$master eq "NULL"} {
            fail "no HB1xp67_ASAP7_75t_R"
        }
        set count 0
        foreach inst [$block getInsts] {
            if {[regexp {^HB[1-4]xp67_} [[$inst getMaster] getName]] || [regexp {^hold[0-9]+$} [$inst getName]]} {
                incr count
            }
        }
        set added 0
        while {$count + $added <= $hold_buffers_max} {
            odb::dbInst_create $block $master "planted_hold_$added"
            incr added
        }
        puts "added $added hold cells to $count"
        write_db $faulty
        set expected "hold buffers"
    }
    macro_gate {
        # the read gate of one register file moved 20 um away from its pin
        if {$level ne "partition"} {
            fail "the register-file gate fault needs LEVEL=partition"
        }
        read_db $db_file
        set block [ord::get_db_block]
        set inst [$block findInst u_slice_0.u_meter_a.u_read_gate.u_icg]
        if {$inst eq "NULL"} {
            fail "no u_slice_0.u_meter_a.u_read_gate.u_icg in $db_file"
        }
        lassign [$inst getLocation] x y
        set step [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
        $inst setLocation [expr {$x + $step}] $y
        puts "moved [$inst getName] from $x to [expr {$x + $step}]"
        write_db $faulty
        set expected "register-file gates u_slice_0.u_meter_a.u_macro"
    }
    missing_db {
        set expected "no database"
    }
    default {
        fail "unknown FAULT $fault"
    }
}

# The check runs in a session of its own, as it would on a real database.
set check [file join [file dirname [info script]] layout_targets.tcl]
set status [catch {exec env LEVEL=$level DB=$faulty REPORT=$work/${level}_$fault.txt \
    [info nameofexecutable] -no_init -no_splash -threads 1 -exit $check 2>@1} output]
regsub {\nchild process exited abnormally$} $output {} output
puts $output
set caught [expr {$status != 0 && [regexp -line "^FAIL: " $output]}]
set named [expr {[regexp -line "(^.*$expected.*FAIL\$)|(^FAIL: .*$expected)" $output]}]
if {!$caught || !$named} {
    fail "layout_targets.tcl missed the $fault fault in $faulty"
}
puts "PASS: layout_targets.tcl rejects the $fault fault"
