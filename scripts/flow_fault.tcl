# One planted fault in the placed partition, which the flow's own checks must reject.
# FAULT names it; the run must end in the check's FAIL line, and exit 0 means it was missed.
source flow/rate_partition/settings.tcl
source flow/common/platform.tcl
source flow/common/openroad.tcl

set build $::env(BUILD_DIR)
set fault $::env(FAULT)
set work $build/faults
file mkdir $work

load_checkpoint $build/6_placed.odb $synth_corner $vts
set block [ord::get_db_block]

switch $fault {
    unmatched_sdc {
        # a constraint on a port that does not exist
        set sdc $work/unmatched.sdc
        set file [open $sdc w]
        puts $file "source [file normalize $sdc_func]"
        puts $file "set_false_path -from \[get_ports no_such_port\]"
        close $file
        read_sdc_strict $sdc
    }
    unclocked_flop {
        # a register whose clock pin is left open, so its endpoint has no clock
        read_sdc_strict $sdc_func
        set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
        set flop [odb::dbInst_create $block $master fault_flop]
        foreach inst [$block getInsts] {
            set found ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set found [$iterm getNet]
                    break
                }
            }
            if {$found ne ""} break
        }
        [$flop findITerm D] connect $found
        check_constraints $work/unclocked_check_setup.txt
    }
    supply_open {
        # one standard cell's power pin taken off its net
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set pin [$inst findITerm VDD]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                $pin disconnect
                puts "took [$inst getName]/VDD off its net"
                break
            }
        }
        check_supply_pins $power_net $ground_net
    }
    default {
        fail "unknown fault $fault"
    }
}

puts "MISSED: the fault $fault passed the flow's checks"
exit 0
