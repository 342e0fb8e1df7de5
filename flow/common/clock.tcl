# Clock tree procedures shared by both levels

# Takes the clock gates in front of a macro's clock pins off their clock nets, makes each one
# the given gate cell, moves it beside the pin that it drives, and returns
# {gate_clock_iterm macro_iterm} pairs.
proc detach_macro_gates {master pins gate_cell} {
    set gate_master [[ord::get_db] findMaster $gate_cell]
    if {$gate_master eq "NULL"} {
        fail "no cell $gate_cell"
    }
    set detached {}
    set core [[ord::get_db_block] getCoreArea]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                fail "[$inst getName]/$pin is not connected"
            }
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
                fail "[$inst getName]/$pin is not driven by a clock gate"
            }
            set gate [$driver getInst]
            set clock [$gate findITerm CLK]
            if {[$clock getNet] eq "NULL"} {
                fail "[$gate getName]/CLK is not connected"
            }
            lappend detached [list $clock $iterm]
            $clock disconnect
            if {[$gate getMaster] ne $gate_master && ![$gate swapMaster $gate_master]} {
                fail "[$gate getName] cannot become $gate_cell"
            }
            # The legalizer moves the gate out of the macro's halo to the nearest free site.
            set box [$iterm getBBox]
            set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$gate_master getWidth])}]
            set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$gate_master getHeight])}]
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
        }
    }
    if {![llength $detached]} {
        fail "no clock gates of $master found"
    }
    return $detached
}

# Hangs the macros' clock gates on a root of their own, driven from the given net, with a
# branch buffer for each column of macros at the middle of its gates. The gates are the
# tree's leaves, each driving one macro clock pin (25 fF). Hung on the register tree's leaf
# level, the macros sat 30 ps behind the registers, because the second-level nets that fed
# them had fanouts of about 20; hung on the register root, their long branches loaded it to
# 66 fF and slowed every register by 15 ps.
proc attach_macro_gates {detached root_net branch_cell} {
    set block [ord::get_db_block]
    set branch_master [[ord::get_db] findMaster $branch_cell]
    if {$branch_master eq "NULL"} {
        fail "no cell $branch_cell"
    }
    set core [$block getCoreArea]

    # gates by column, a column being the macros that share an x
    set columns {}
    foreach entry $detached {
        lassign $entry clock macro_pin
        set x [lindex [[$macro_pin getInst] getLocation] 0]
        dict lappend columns $x $clock
    }

    # root at the middle of the gates
    set sum_x 0
    set sum_y 0
    foreach entry $detached {
        set box [[[lindex $entry 0] getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set macro_root_net [odb::dbNet_create $block "clknet_macro_root"]
    $macro_root_net setSigType CLOCK
    set macro_root [odb::dbInst_create $block $branch_master "clkbuf_macro_root"]
    [$macro_root findITerm A] connect $root_net
    [$macro_root findITerm Y] connect $macro_root_net
    set rx [expr {min(max($sum_x / [llength $detached], [$core xMin]), [$core xMax] - [$branch_master getWidth])}]
    set ry [expr {min(max($sum_y / [llength $detached], [$core yMin]), [$core yMax] - [$branch_master getHeight])}]
    $macro_root setLocation $rx $ry
    $macro_root setPlacementStatus PLACED

    set index 0
    dict for {x clocks} $columns {
        set sum_x 0
        set sum_y 0
        foreach clock $clocks {
            set box [[$clock getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set branch_net [odb::dbNet_create $block "clknet_macro_column_$index"]
        $branch_net setSigType CLOCK
        set branch [odb::dbInst_create $block $branch_master "clkbuf_macro_column_$index"]
        [$branch findITerm A] connect $macro_root_net
        [$branch findITerm Y] connect $branch_net
        set bx [expr {min(max($sum_x / [llength $clocks], [$core xMin]), [$core xMax] - [$branch_master getWidth])}]
        set by [expr {min(max($sum_y / [llength $clocks], [$core yMin]), [$core yMax] - [$branch_master getHeight])}]
        $branch setLocation $bx $by
        $branch setPlacementStatus PLACED
        foreach clock $clocks {
            $clock connect $branch_net
        }
        incr index
    }
    return [list [llength $detached] $index]
}

# The nets of a clock tree reached from a net through buffers and inverters alone, so that
# nothing behind a clock gate is among them.
proc ungated_tree_nets {root} {
    set found [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} continue
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $found} {
                    lappend found [$out getNet]
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $found
}

# Latency and skew of a clock at each corner of the session
proc report_clock_tree {clock corners report} {
    set file [open $report w]
    foreach corner $corners {
        utl::teeStringBegin
        report_clock_latency -clocks $clock -scenes $corner -digits 1
        set log [utl::teeStringEnd]
        puts $file "corner $corner"
        puts $file $log
    }
    close $file
}
