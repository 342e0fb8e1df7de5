# Clock trees: the clk trunk and H-tree to the partitions, taps for the unit's own
# registers, and the ring clock's own tree
source flow/eru/settings.tcl
source flow/common/platform.tcl
source flow/common/openroad.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl
source flow/eru/unit.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

load_unit_checkpoint $build/6_placed.odb $synth_corner
read_flow_sdc $sdc_func
set_unit_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_dont_use $dont_use

# Latest rising arrival at a pin, and the mean of it over pins, in ps
proc late_arrival {pin} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set time [[$paths next] arrival]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    if {$latest eq ""} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return [sta::time_sta_ui $latest]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [late_arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# sinks of clk
set partition_pins {}
set flop_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $partition_cell} {
        dict set partition_pins [partition_index $inst] $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend flop_pins $iterm
    } else {
        fail "unexpected load [$inst getName]/[[$iterm getMTerm] getName] on clk"
    }
}
if {[dict size $partition_pins] != 8} {
    fail "clk reaches [dict size $partition_pins] partitions"
}
foreach iterm [concat [dict values $partition_pins] $flop_pins] {
    $iterm disconnect
}

# geometry of the tree
# Every partition has its clock pin at the middle of its spine edge, so the pins of a column
# share one x and the spine's centre line lies midway between the two rows of pins.
set column_x {}
foreach column {0 1 2 3} {
    set box [[dict get $partition_pins $column] getBBox]
    lappend column_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set north_box [[dict get $partition_pins 0] getBBox]
set south_box [[dict get $partition_pins 4] getBBox]
set spine_y [expr {([$north_box yMin] + [$south_box yMax]) / 2}]
set centre_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]

# trunk
# From a buffer at the pin in the southwest corner north along the west margin to the spine's
# centre line, then east along it to the centre, with a repeater every trunk_step. The
# buffers' own delay, not the wire, sets most of each stage's delay, so the steps are long.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [dbu $trunk_margin_x]
set points [list [list $trunk_x [$pin_box yMax]] [list $trunk_x $spine_y] [list $centre_x $spine_y]]
set trunk_sites [concat [list [lindex $points 0]] [trunk_sites $points [dbu $trunk_step]]]
set net $clock_net
set index 0
foreach site $trunk_sites {
    set net [clock_buffer $net "clk_trunk_$index" $trunk_buffer $site]
    incr index
}

# H-tree
# The centre drives a west and an east branch point 145 um away; each branch point drives
# two column nodes 72 um away; each column node drives its north and south partition pins
# and the taps of the unit's registers. Every partition pin is the same wire length from
# the centre.
set node_nets {}
foreach side {west east} branch_x [list $west_x $east_x] columns {{0 1} {2 3}} {
    set branch_net [clock_buffer $net "clk_h_$side" $htree_buffer [list $branch_x $spine_y]]
    foreach column $columns {
        set node_net [clock_buffer $branch_net "clk_h_column_$column" $htree_buffer \
            [list [lindex $column_x $column] $spine_y]]
        [dict get $partition_pins $column] connect $node_net
        [dict get $partition_pins [expr {$column + 4}]] connect $node_net
        dict set node_nets $column $node_net
    }
}

# taps for the unit's registers
# Each register joins the column node nearest along the spine through a tap buffer of its own,
# below which the tree builder grows the column's register tree.
set taps {}
set tap_sites {}
foreach column {0 1 2 3} {
    set site [list [lindex $column_x $column] [expr {$spine_y - [dbu 2.0]}]]
    dict set tap_sites $column $site
    dict set taps $column [clock_buffer [dict get $node_nets $column] "clk_tap_$column" $tap_buffer $site]
}
set bounds [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] $centre_x \
    [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]
set tap_loads {0 0 1 0 2 0 3 0}
set register_column {}
foreach iterm $flop_pins {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set column 0
    foreach bound $bounds {
        if {$x >= $bound} { incr column }
    }
    $iterm connect [dict get $taps $column]
    dict incr tap_loads $column
    dict set register_column [string map {\\ {}} [$inst getName]] $column
}
puts "registers per tap: $tap_loads"

# trunk and H-tree stay as built
# global_connect skips instances that are not to be touched, so it comes first.
global_connect
create_ndr -name clock_trunk -width $trunk_rule -spacing $trunk_spacing
# The column nets keep the default rule: they end at the partitions' clock pins among the
# crowded spine-edge pins, where the wide wires left the global router no room.
set trunk_nets [list [$clock_net getName]]
foreach inst [$block getInsts] {
    if {[regexp {^clk_(trunk|h)_} [$inst getName]]} {
        $inst setDoNotTouch 1
        if {![string match clk_h_column_* [$inst getName]]} {
            lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
        }
    }
}
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
puts "[llength $trunk_nets] trunk and H-tree nets take the rule clock_trunk"

# The tree builder grows a tree below each tap and the ring clock's from its pin. Nets
# that are not listed keep their buffers.
set tree_nets [concat [lmap net [dict values $taps] { $net getName }] [[[$block findBTerm ring_clk] getNet] getName]]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# registers on branch nets
# The tree builder can hang a register straight on a net that also drives the next level's
# buffers. On the third pass one cell FIFO register sat 22 um from its driver on such a net
# and saw 81 ps of clock slew at TT against 60 ps. The registers of each such net move behind
# a leaf buffer of their own, placed at their centre.
set leaf_buffers 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
    }
    set registers {}
    set branches 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name [[$iterm getInst] getName]
        if {[string match clkbuf_* $name]} {
            incr branches
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers $iterm
        }
    }
    if {!$branches || ![llength $registers]} {
        continue
    }
    set x 0
    set y 0
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] register_x register_y
        incr x $register_x
        incr y $register_y
    }
    set count [llength $registers]
    set leaf_net [clock_buffer $net "clk_leaf_$leaf_buffers" [lindex $clock_buffers 0] \
        [list [expr {$x / $count}] [expr {$y / $count}]]]
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $leaf_net
    }
    puts "[$net getName]: $count registers moved behind clk_leaf_$leaf_buffers"
    incr leaf_buffers
}
puts "leaf buffers for registers on branch nets: $leaf_buffers"

# tap delay
# The four register trees differ in depth with their register counts,
# so each tap gets delay stages ahead of its buffer until its registers' mean arrival lies
# as far behind the column's partition pins as the partitions' registers do on average. The stage count comes from
# this session's timing at the slow corner on placement parasitics.
# The partitions' mean comes from their view session, which has no derates, so the unit's
# registers are measured without them too.
unset_timing_derate
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

set column_registers {}
foreach pin [all_registers -clock_pins] {
    set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    if {[dict exists $register_column $name]} {
        dict lappend column_registers [dict get $register_column $name] $pin
    }
}

# the partitions' mean clock latency, from their SS view's session
set latency_file $::env(PARTITION_CLOCK)
if {![file exists $latency_file]} {
    fail "missing $latency_file"
}
set partition_clock_latency_ps ""
foreach line [split [exec cat $latency_file] \n] {
    regexp {^mean_ps ([0-9.]+)$} $line -> partition_clock_latency_ps
}
if {$partition_clock_latency_ps eq ""} {
    fail "no mean_ps in $latency_file"
}

set tap_table {}
foreach column {0 1 2 3} {
    if {![dict exists $column_registers $column]} {
        fail "the timer finds no register under tap $column"
    }
    set partition_pins [lmap index [list $column [expr {$column + 4}]] { get_pins u_partition_$index/clk }]
    set pin_arrival [mean_arrival $partition_pins]
    set register_delay [expr {[mean_arrival [dict get $column_registers $column]] - $pin_arrival}]
    set stage_delay [expr {[late_arrival [get_pins clk_tap_$column/Y]] - [late_arrival [get_pins clk_tap_$column/A]]}]
    set head [$block findInst clk_tap_$column]
    set input [[$head findITerm A] getNet]

    # A register tree deeper than the target by more than half a stage (the east column, with
    # the cell builder and the output FIFO, by 38 ps) taps the branch net ahead of its column
    # buffer instead, which saves that buffer's delay.
    set source column
    if {$register_delay - $partition_clock_latency_ps > $stage_delay / 2} {
        set column_buffer [$block findInst clk_h_column_$column]
        set saved [expr {[late_arrival [get_pins clk_h_column_$column/Y]] - [late_arrival [get_pins clk_h_column_$column/A]]}]
        set input [[$column_buffer findITerm A] getNet]
        set register_delay [expr {$register_delay - $saved}]
        set source branch
    }
    set ideal [expr {max(0.0, ($partition_clock_latency_ps - $register_delay) / $stage_delay)}]
    dict set tap_table $column [list [llength [dict get $column_registers $column]] $pin_arrival $register_delay \
        $stage_delay [expr {int(floor($ideal))}] $source $input]
}

# stage counts
# Each column takes the whole number of stages just below or above its own target, and a
# column whose registers already lie behind the target takes none. Of those choices, the one
# whose columns lie nearest the target in the least-squares sense over every unit register
# wins, so that each column's registers stay near the partitions' registers (flat skew) and
# their mean near the target (the port budgets count from it). Rounding each column alone left
# the mean 8 ps off. Choosing by the mean alone, the build of commit ac6e991 gave the east
# column, already 2.1 ps behind the target, a stage to make up for the two columns left 31 to
# 35 ps ahead of it, and its latest registers reached 559.7 ps at SS, 124 ps of flat skew.
set best ""
for {set choice 0} {$choice < 16} {incr choice} {
    set total 0.0
    set squares 0.0
    set count 0
    set stage_counts {}
    set allowed 1
    dict for {column row} $tap_table {
        lassign $row registers pin_arrival register_delay stage_delay low
        set extra [expr {($choice >> $column) & 1}]
        if {$extra && $register_delay >= $partition_clock_latency_ps} {
            set allowed 0
        }
        set stages [expr {$low + $extra}]
        lappend stage_counts $stages
        set column_delay [expr {$register_delay + $stages * $stage_delay}]
        set total [expr {$total + $registers * $column_delay}]
        set squares [expr {$squares + $registers * ($column_delay - $partition_clock_latency_ps) ** 2}]
        incr count $registers
    }
    if {!$allowed} {
        continue
    }
    set deviation [expr {sqrt($squares / $count)}]
    set error [expr {abs($total / $count - $partition_clock_latency_ps)}]
    if {$best eq "" || $deviation < $best} {
        set best $deviation
        set best_error $error
        set chosen $stage_counts
    }
}
puts [format "tap stages %s, columns %.1f ps (root mean square) and unit register mean %.1f ps from the target" \
    $chosen $best $best_error]

dict for {column row} $tap_table {
    lassign $row registers pin_arrival register_delay stage_delay low source input
    set stages [lindex $chosen $column]
    set head [$block findInst clk_tap_$column]
    [$head findITerm A] disconnect
    set net $input
    for {set stage 0} {$stage < $stages} {incr stage} {
        set net [clock_buffer $net "clk_tap_${column}_delay_$stage" $tap_delay_buffer [dict get $tap_sites $column]]
    }
    [$head findITerm A] connect $net
    dict set tap_table $column [list $registers $pin_arrival $register_delay $stage_delay $stages $source]
}

# Timing again with the stages in, for the record
estimate_parasitics -placement
sta::worst_slack_cmd max
set file [open $reports/7_cts_taps.txt w]
puts $file "Unit register taps at the slow corner on placement parasitics, target $partition_clock_latency_ps ps behind the partition pins"
puts $file [format "%-7s %-7s %9s %17s %17s %11s %7s %19s %15s %15s" column source registers "partition pin (ps)" \
    "without stages (ps)" "stage (ps)" stages "with stages (ps)" "earliest (ps)" "latest (ps)"]
dict for {column row} $tap_table {
    lassign $row count pin_arrival register_delay stage_delay stages source
    set arrivals [lmap pin [dict get $column_registers $column] { late_arrival $pin }]
    set pin_arrival_now [mean_arrival [lmap index [list $column [expr {$column + 4}]] { get_pins u_partition_$index/clk }]]
    puts $file [format "%-7d %-7s %9d %17.1f %17.1f %11.1f %7d %19.1f %15.1f %15.1f" $column $source $count $pin_arrival $register_delay \
        $stage_delay $stages [expr {[mean_arrival [dict get $column_registers $column]] - $pin_arrival_now}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
close $file
puts [exec cat $reports/7_cts_taps.txt]

detailed_placement
check_legal_placement
global_connect
foreach inst [$block getInsts] {
    if {[string match clk_tap_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
check_unit_supplies
check_unit_chains

# The timer keeps the clocks as they were read before the tree, so the repair runs in a
# session of its own that reads the constraints afresh.
save_checkpoint $build/7_cts_tree.odb
