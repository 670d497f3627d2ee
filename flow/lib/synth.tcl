yosys -import

source flow/lib/platform.tcl
source flow/arf/setup.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set slow_lib [cell_liberty slow]
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# kit cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $slow_lib
foreach master $macro_masters {
    read_liberty -overwrite -setattr liberty_cell -lib [macro_liberty $master slow]
}

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# area of each unit, for the band heights
design -save elaborated
synth -top $design -run coarse:fine
techmap
opt -fast
tee -q -o $reports/unit_area.json stat -json -tech cmos
design -load elaborated

# transistors of each top-level unit, summed over its modules
set module_area {}
set stream [open $reports/unit_area.json]
set module ""
foreach line [split [read $stream] "\n"] {
    regexp {^      "\\([^"]+)": \{} $line -> module
    if {[regexp {^   "design"} $line]} break
    if {[regexp {"estimated_num_transistors": "(\d+)} $line -> count]} {
        dict set module_area $module $count
    }
}
close $stream
set unit_area {}
dict for {module count} $module_area {
    set unit top
    regexp {\$[^.]+\.([^.]+)} $module -> unit
    dict incr unit_area $unit $count
}
set stream [open $results/1_unit_area.tcl w]
puts $stream [list set unit_area $unit_area]
close $stream

# every register stays as written, so that the netlist keeps the RTL's registers one for one. Flat
# synthesis otherwise merges equal registers, which drove the odd moment store's enables from the
# even store's strip across the die and joined the two synchronizers of rst_fabric_n into one, and
# drops register bits that hold a constant, such as the low bit of each carry-save carry row.
yosys proc
setattr -set keep 1 t:\$*dff*

synth -top $design -flatten -run :fine
# parallel prefix carries in place of ripple carries
synth -top $design -run fine: -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# readable register names for equivalence and scan
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
setundef -zero

# delay target leaves a nanosecond of the core period for the flops and uncertainty
abc -D [expr {round(($core_period - 1.0) * 1000)}] -liberty $slow_lib {*}$dont_use_args -script flow/lib/abc_delay.script

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

tee -o $reports/synth_check.txt check
set area_args [list -liberty $slow_lib]
foreach master $macro_masters { lappend area_args -liberty [macro_liberty $master slow] }
tee -o $reports/synth_stat.txt stat {*}$area_args
check -assert -mapped
write_verilog -noexpr -nohex -nodec $results/1_synth.v
