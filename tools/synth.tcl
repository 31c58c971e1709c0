# gatesyn script for one level
# Usage: gatesyn tools/synth.tcl LEVEL OUT_DIR RTL_FILE...
#   ste_track is built alone; ste_top keeps the partition as a black box.
#   Environment: PDK_ROOT (the kit), SYNTH_THREADS (default 4),
#   SYNTH_PARTITION (the partition's module, default ste_track).

lassign $argv level out
set rtl [lrange $argv 2 end]
if {$level ni {ste_track ste_top} || ![llength $rtl]} {
    error "usage: gatesyn tools/synth.tcl ste_track|ste_top OUT_DIR RTL_FILE..."
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads 4
set partition ste_track
if {[info exists ::env(SYNTH_PARTITION)]} {
    set partition $::env(SYNTH_PARTITION)
}
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}
file mkdir $out

# Slow corner; the SRAMs' views come last, since the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

# Technology and cell LEF, so that wires are estimated from the layers
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}

set_thread_count $threads

# Cells. sg13g2_slgcp_1 is the only clock gate: the RTL places it, and gating
# that synthesis adds uses it too. Scan flops come with the scan step after
# the floorplan, and sg13g2_sighold is a bus keeper.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdf*}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers pair by name with the RTL, and none holds its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8 -not_behind_gates

# Sources
if {$level eq "ste_top"} {
    read_rtl -top ste_top -blackbox $partition {*}$rtl
} else {
    read_rtl -top $partition {*}$rtl
}

# Constraints of the functional mode, with the long-life set-up
read_sdc -read_dir build/constraints -read_dir /opt/signoff constraints/$level.sdc

synthesize -stages $out/stages

write_netlist $out/synth.v
write_hints $out/hints
report_results > $out/synth_results.txt
report_checks -path_count 5 > $out/synth_paths.txt
report_cell_usage > $out/synth_cells.txt

# Counts: logic cells are all but buffers, ties and macros
set count(logic) 0
set count(flops) 0
set count(latches) 0
set count(gates) 0
set count(buffers) 0
set count(ties) 0
set count(macros) 0
set count(blocks) 0
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master eq $partition} {
        incr count(blocks)
        continue
    }
    if {[string match RM_IHPSG13_* $master]} {
        incr count(macros)
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    if {[string match sg13g2_tie* $master]} {
        incr count(ties)
    } elseif {[get_property $cell is_buffer]} {
        incr count(buffers)
    } else {
        incr count(logic)
        if {[regexp {^sg13g2_s?df} $master]} {
            incr count(flops)
        } elseif {[regexp {^sg13g2_dl[hl]} $master]} {
            incr count(latches)
        } elseif {[string match sg13g2_slgcp_* $master]} {
            incr count(gates)
        }
    }
}

set channel [open $out/synth_counts.txt w]
puts $channel "level $level"
puts $channel "logic_cells $count(logic)"
puts $channel "flops $count(flops)"
puts $channel "latches $count(latches)"
puts $channel "clock_gates $count(gates)"
puts $channel "buffers $count(buffers)"
puts $channel "ties $count(ties)"
puts $channel "macros $count(macros)"
puts $channel "partitions $count(blocks)"
puts $channel [format "cell_area_um2 %.1f" $area]
close $channel
