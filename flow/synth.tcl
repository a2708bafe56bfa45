# Yosys synthesis of one level: yosys -c flow/synth.tcl, with DESIGN, RTL_FILES and BUILD_DIR set
yosys -import

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
source flow/lib/platform.tcl
source flow/$design/setup.tcl
if {[info exists ::env(SYNTH_PARAMS)]} {
    set synth_params $::env(SYNTH_PARAMS)
}

# kit cells and macros as black boxes
set slow_libs [platform_libs SS]
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaborate
# Arrays become registers, never inferred memories: the RAMs are macros behind wrappers.
set slang_args [list -D SYNTHESIS --top $design --compat=vcs --ignore-assertions --no-implicit-memories]
foreach {name value} $synth_params {
    lappend slang_args -G $name=$value
}
foreach name $synth_blackboxes {
    lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# generic synthesis, flat
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -noabc -extra-map $kogge_stone
chformal -remove
delete t:\$print

# Registers take the name of the signal they drive, so the netlist keeps them.
yosys rename -wire
opt -purge

# map latches and flops; the stock adder map is left out because it is slower at this clock
techmap -map $platform_dir/yoSys/cells_latch_L.v
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# map logic for delay at the core clock, driven as a port would be
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set liberty_args {}
foreach lib $slow_libs {
    lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraints -D $clock_period_ps

# clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports and netlist
tee -o $build_dir/synth_check.rpt check
tee -o $build_dir/synth_stat.rpt stat {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
check -assert -mapped

# threshold-voltage mix, against the limit of 32% SLVT cells
set channel [open $build_dir/synth_stat.rpt]
set stat [read $channel]
close $channel
set cells 0
array set vt_cells {L 0 R 0 SL 0}
foreach {line count vt} [regexp -all -inline -line {^\s*(\d+)\s+\S+\s+\w+_ASAP7_75t_(L|R|SL)\s*$} $stat] {
    incr cells $count
    incr vt_cells($vt) $count
}
set channel [open $build_dir/synth_vt.rpt w]
puts $channel "$design standard cells: $cells"
foreach {vt label} {L LVT R RVT SL SLVT} {
    puts $channel [format "%-5s %6d  %5.1f%%" $label $vt_cells($vt) [expr {100.0 * $vt_cells($vt) / $cells}]]
}
close $channel

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# Instances of the hardened partitions keep the parameters that the RTL gave them, and
# OpenROAD's netlist reader refuses parameters on a cell, so they are dropped here.
if {[llength $synth_blackboxes]} {
    set channel [open $build_dir/synth.v]
    set netlist [read $channel]
    close $channel
    foreach name $synth_blackboxes {
        set pattern [format {\n  %s #\(\n[^;]*?\n  \) } $name]
        regsub -all $pattern $netlist "\n  $name " netlist
    }
    set channel [open $build_dir/synth.v w]
    puts -nonewline $channel $netlist
    close $channel
}
