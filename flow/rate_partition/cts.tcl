# Clock tree, with the register files on the register tree
source flow/rate_partition/settings.tcl
source flow/common/platform.tcl
source flow/common/openroad.tcl
source flow/common/clock.tcl

set build $::env(BUILD_DIR)

load_checkpoint $build/6_placed.odb $synth_corner $vts
read_flow_sdc $sdc_func
set_parasitic_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_dont_use $dont_use

# register files' port gates off the clock net
# The tree builder would give the 24 gates of the register files a macro tree of their own,
# clocked well before the flops. They are taken off the net here, each moved beside the
# clock pin that it drives, and hung on a root of their own below.
set macro_gates [detach_macro_gates $macro_name {wclk rclk} $macro_gate_cell]
puts "took [llength $macro_gates] register file port gates off the clock net"

# The tree builder keeps the level buffers out of the macro columns by default, which stacked
# all four of them beside the centre columns and left 60 to 90 um of unbuffered wire to the
# east leaves. Dummy loads are left out, since one of them slowed the leaf of part_ready.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets \
    -no_obstruction_aware -dont_use_dummy_load

# one root for the registers and the clock gates
# The tree builder takes the four clock gates for macros, gives them a root and a level of
# their own, and then pads the register tree with two delay buffers and a split buffer to
# match. Both trees are hung on the gates' root instead, which takes three stages off the
# registers and one off the gated branches and leaves the two within a few ps of each other.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set tree_nets [ungated_tree_nets $port_net]
set tree_buffers {}
set gate_pins {}
foreach net $tree_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && $net ne $port_net} {
            lappend tree_buffers $inst
        } elseif {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
            lappend gate_pins $iterm
        }
    }
}
if {![llength $gate_pins]} {
    fail "no clock gate on the tree of clk"
}

proc clock_loads {net} {
    lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# the gates' root is the port's load above the first gate, the register root the first buffer
# below the port's other load that fans out
set gate_root ""
set net [[lindex $gate_pins 0] getNet]
while {$net ne $port_net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
        fail "no driver on [$net getName]"
    }
    set gate_root $driver
    set net [[$driver findITerm A] getNet]
}
set register_root ""
foreach iterm [clock_loads $port_net] {
    set inst [$iterm getInst]
    if {$inst eq $gate_root} continue
    if {$register_root ne ""} {
        fail "clk drives more than the two roots of the tree"
    }
    while {[llength [clock_loads [output_net $inst]]] == 1} {
        set inst [[lindex [clock_loads [output_net $inst]] 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            fail "unexpected [[$inst getMaster] getName] on the register tree's root"
        }
    }
    set register_root $inst
}
if {$gate_root eq "" || $register_root eq ""} {
    fail "the tree of clk has no separate register and gate roots"
}
set root_net [output_net $gate_root]
foreach iterm [concat [list [$register_root findITerm A]] $gate_pins] {
    $iterm disconnect
    $iterm connect $root_net
}

# buffers left without a load
set names [lmap inst $tree_buffers { $inst getName }]
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set net [output_net $inst]
        if {$net ne "NULL" && [llength [clock_loads $net]]} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set changed 1
    }
}
puts "hung [llength $gate_pins] clock gates and [$register_root getName] on [$gate_root getName], removed $removed buffers"

# register tree's branch buffers to the middle of their loads
# The tree builder leaves the second level at the first level's branch point, so each of
# these buffers drove its leaves over 50 to 90 um of wire, which came out up to 30 ps slower
# once routed. The single wire from the root is cheaper to stretch. The builder's BUFx12
# gave these nets, with 15 to 20 leaves each, slews of about 75 ps at the slow corner, so
# they take the stronger branch buffer.
set core [$block getCoreArea]
set branch_master [[ord::get_db] findMaster $clock_branch_buffer]
foreach iterm [clock_loads [output_net $register_root]] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        fail "unexpected [[$inst getMaster] getName] below the register root"
    }
    if {[[$inst getMaster] getName] ne $clock_branch_buffer} {
        $inst swapMaster $branch_master
    }
    set loads [clock_loads [output_net $inst]]
    set x 0
    set y 0
    foreach load $loads {
        set box [[$load getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set master [$inst getMaster]
    set x [expr {min(max($x / [llength $loads], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y / [llength $loads], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# registers on branch nets
# The tree builder can hang a register on a net that also drives the next level's buffers.
# In the first build with gated register-file clocks, last_delay[6] of the sequencer sat on
# such a net 127 ps behind the pin at SS, 30 ps before every other register, which the unit's
# flat skew would have taken in full. Each such register moves to the nearest leaf net of
# its own tree, so that a gated register stays behind its gate.
proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
set leaves {}
set branch_registers {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set registers {}
    set branches 0
    foreach iterm [clock_loads $net] {
        if {[string match clkbuf_* [[$iterm getInst] getName]]} {
            incr branches
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend registers $iterm
        }
    }
    set root [[tree_root $net] getName]
    if {!$branches} {
        dict lappend leaves $root $driver
    } elseif {[llength $registers]} {
        foreach iterm $registers {
            lappend branch_registers [list $root $iterm]
        }
    }
}
foreach entry $branch_registers {
    lassign $entry root iterm
    if {![dict exists $leaves $root]} {
        fail "no leaf net in the tree of $root for [[$iterm getInst] getName]"
    }
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach leaf [dict get $leaves $root] {
        lassign [[$leaf getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set from [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [$nearest getNet]
    puts "[[$iterm getInst] getName] moved from $from to [[$nearest getNet] getName]"
}
puts "registers moved from branch nets to leaf nets: [llength $branch_registers]"

# register files' port gates on a branch of their own from the gates' root, beside the register root
lassign [attach_macro_gates $macro_gates $root_net $clock_branch_buffer] gates macro_columns
puts "hung $gates register file port gates on $macro_columns column branches below a root of their own"

detailed_placement
check_legal_placement
global_connect
check_supply_pins $power_net $ground_net

# The timer keeps the clocks as they were read before the tree, so the repair runs in a
# session of its own that reads the constraints afresh.
save_checkpoint $build/7_cts_tree.odb
