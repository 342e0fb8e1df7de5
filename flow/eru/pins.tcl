# Unit pins: links over their partition's pins, control cells east, the rest west

set die [$block getDieArea]
set die_top [um [$die yMax]]
set die_right [um [$die xMax]]

# Track positions in um on a layer, across (x) or up (y)
proc track_positions {layer_name axis} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set positions {}
    foreach value [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
        lappend positions [um $value]
    }
    return $positions
}

# Index of the free track nearest to a position, claimed on return
proc claim_track {positions_var used_var position} {
    upvar $positions_var positions $used_var used
    set count [llength $positions]
    set low 0
    set high [expr {$count - 1}]
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $positions $middle] < $position} { set low [expr {$middle + 1}] } else { set high $middle }
    }
    for {set step 0} {$step < $count} {incr step} {
        foreach index [list [expr {$low + $step}] [expr {$low - $step}]] {
            if {$index < 0 || $index >= $count || [info exists used($index)]} continue
            set used($index) 1
            return $index
        }
    }
    fail "no free track near $position"
}

set m5_x [track_positions $pin_layer_ver x]
set m4_y [track_positions $pin_layer_hor y]
array set north_used {}
array set south_used {}

# Links: each port straight over or under the partition pin that it feeds
set link_ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match link_* $name]} continue
    set target {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $partition_cell} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        fail "$name reaches no partition pin"
    }
    set box [$target getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    regexp {u_partition_([0-7])} [[$target getInst] getName] -> index
    if {$index < 4} {
        set track [claim_track m5_x north_used $x]
        set y $die_top
    } else {
        set track [claim_track m5_x south_used $x]
        set y 0
    }
    place_pin -pin_name $name -layer $pin_layer_ver -location [list [lindex $m5_x $track] $y] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    incr link_ports
}

# Edge pins in order from a start position, one every few tracks
proc place_column {names layer positions_var used_var start step edge_x} {
    upvar $positions_var positions $used_var used
    set y $start
    foreach name $names {
        set track [claim_track positions used $y]
        place_pin -pin_name $name -layer $layer -location [list $edge_x [lindex $positions $track]] \
            -pin_size [list $::pin_length 0.024] -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}

proc bus_bits {name width} {
    set bits {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set spine_centre [expr {$margin_y + $height + $spine / 2.0}]
set pitch $edge_pin_pitch

# Control cells on the east edge, centred on the spine
set east [concat {cell_valid cell_ready cell_first cell_last} [bus_bits cell_data 128]]
array set east_used {}
place_column $east $pin_layer_hor m4_y east_used [expr {$spine_centre - [llength $east] * $pitch / 2.0}] $pitch $die_right

# Scan ports in pairs, with each row's partition chains at its own end of the column
proc scan_pairs {bits} {
    set names {}
    foreach bit $bits {
        lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    return $names
}
set south_scan {}
set north_scan {}
for {set bit 31} {$bit >= 16} {incr bit -1} { lappend south_scan $bit }
for {set bit 15} {$bit >= 0} {incr bit -1} { lappend north_scan $bit }

# West edge: clock and reset at the south corner, then ring, power and test across the spine
array set west_used {}
place_column {clk rst_n} $pin_layer_hor m4_y west_used 2.0 1.0 0
set west [concat [scan_pairs $south_scan] {ring_clk ring_rst_n} [bus_bits ring_in_data 8] ring_in_frame \
    [bus_bits ring_out_data 8] ring_out_frame power_down_req power_down_ack power_good test_mode scan_en \
    [scan_pairs {32 33 34 35 36}] [scan_pairs $north_scan]]

# The column takes 90% of the spine height, never less than the edge pitch.
set west_pitch [expr {max($pitch, 0.9 * $spine / [llength $west])}]
place_column $west $pin_layer_hor m4_y west_used [expr {$spine_centre - ([llength $west] - 1) * $west_pitch / 2.0}] \
    $west_pitch 0

# Every port must have been placed by now
set unplaced {}
foreach bterm [$block getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
    }
    if {!$placed} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    fail "ports without a place: [lrange $unplaced 0 20]"
}
puts "pins: $link_ports link ports, [llength $east] east, [expr {[llength $west] + 2}] west"
