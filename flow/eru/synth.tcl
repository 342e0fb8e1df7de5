# Synthesis of the unit's own logic at the slow corner, with rate_partition as a hardened black box
yosys -import

source flow/eru/settings.tcl
source flow/common/platform.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set partition_lib $::env(PARTITION_LIB)

set libs [cell_libs $synth_corner $vts]
set flop_lib [seq_lib $synth_corner [lindex $vts 0]]
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# cells and the partition's timing model; the register file lives inside the partition
foreach lib $libs {
    read_liberty -lib -overwrite $lib
}
read_liberty -lib $partition_lib

read_slang -D SYNTHESIS --top $design --compat=vcs --ignore-assertions --keep-hierarchy \
    --blackboxed-module $partition_cell {*}$::env(RTL_FILES)
setattr -unset init
# The partition's RTL parameters stay at their defaults; the hardened view has none.
foreach parameter $partition_parameters {
    setparam -unset $parameter t:$partition_cell
}
hierarchy -check -top $design

# The clamps are mapped as modules of their own, so that every partition output keeps its
# own AND gate instead of merging into the logic behind it.
select -assert-min 1 $clamp_module*
setattr -mod -set keep_hierarchy 1 $clamp_module*

# generic synthesis
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# logic, mapped for delay
setundef -zero
set abc_constraints $build/1_synth.abc.constr
set file [open $abc_constraints w]
set first_vt $vt_cell_tag([lindex $vts 0])
puts $file "set_driving_cell BUFx2_ASAP7_75t_$first_vt"
puts $file "set_load 3.898"
close $file
set liberty_args {}
foreach lib $libs {
    lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args -constr $abc_constraints -D $synth_delay_target_ps

# instances of the clamp module, to count their gates once the netlist is flat
set clamp_instances {}
foreach entry [split [tee -q -s result.string select -list $design/t:$clamp_module*] \n] {
    if {[string trim $entry] ne ""} {
        lappend clamp_instances [string range [string trim $entry] [string length $design/] end]
    }
}

# the clamps rejoin the flat netlist, each AND gate named under its partition's clamp
setattr -mod -unset keep_hierarchy $clamp_module*
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_vt H -locell TIELOx1_ASAP7_75t_$first_vt L
insbuf -buf BUFx2_ASAP7_75t_$first_vt A Y

# checks
tee -o $reports/1_synth_check.txt check
check -assert -mapped
tee -q -o $reports/1_synth_stat.txt stat {*}$liberty_args -liberty $partition_lib

# cell count report
proc count_cells {pattern} {
    return [llength [tee -q -s result.string select -list $::design/t:$pattern]]
}
select -set standard_cells $design/t:* $design/t:$partition_cell %d
set stat [tee -q -s result.string stat {*}$liberty_args @standard_cells]
if {![regexp {Chip area for module '\\?[^']*':\s+([0-9.]+)} $stat -> cell_area]} {
    error "no chip area in the stat report"
}
set partitions [count_cells $partition_cell]
set cells [llength [tee -q -s result.string select -list @standard_cells]]
set flops [count_cells DFF*]
set slvt [count_cells *_ASAP7_75t_SL]
set lvt [count_cells *_ASAP7_75t_L]
set rvt [count_cells *_ASAP7_75t_R]
set clock_gates [count_cells ICG*]
set clamp_gates 0
foreach entry [split [tee -q -s result.string select -list $design/t:*] \n] {
    set name [string range [string trim $entry] [string length $design/] end]
    foreach instance $clamp_instances {
        if {[string first $instance. $name] >= 0} { incr clamp_gates }
    }
}
set report [open $reports/1_synth_cells.txt w]
puts $report [format "%-24s %10s" "item" "value"]
puts $report [format "%-24s %10d" "standard cells" $cells]
puts $report [format "%-24s %10d" "planned cells" $planned_cells]
puts $report [format "%-24s %10.1f" "cell area (um2)" $cell_area]
puts $report [format "%-24s %10d" "flops" $flops]
puts $report [format "%-24s %10d" "clock gates" $clock_gates]
puts $report [format "%-24s %10d" "clamp cells" $clamp_gates]
puts $report [format "%-24s %10d" "partitions" $partitions]
puts $report [format "%-24s %10.3f" "area per cell (um2)" [expr {$cell_area / $cells}]]
puts $report [format "%-24s %10.1f" "LVT share (%)" [expr {100.0 * $lvt / $cells}]]
puts $report [format "%-24s %10.1f" "RVT share (%)" [expr {100.0 * $rvt / $cells}]]
puts $report [format "%-24s %10.1f" "SLVT share (%)" [expr {100.0 * $slvt / $cells}]]
close $report
log [exec cat $reports/1_synth_cells.txt]

if {$clamp_gates == 0} {
    error "no clamp gates found under [llength $clamp_instances] clamp instances"
}
if {$partitions != 8} {
    error "expected 8 partitions, found $partitions"
}
if {$slvt > $slvt_share_max * $cells} {
    error "SLVT share [expr {100.0 * $slvt / $cells}]% is over [expr {100 * $slvt_share_max}]%"
}

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.tmp.v
