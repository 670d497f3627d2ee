source flow/lib/reports.tcl

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# a buffer of the tree's smaller size that drives a new clock net. Buffers and nets take different
# prefixes, as the tree builder's do: a net named like an instance breaks the reading of its SPEF
# nodes (STA-1652).
proc add_clock_buffer {name x y input_net master} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
    if {$inst eq "NULL"} { error "clock: an instance clkbuf_$name exists already" }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

# a buffer in front of some loads of a net, placed among them; insert_buffer appends a number to
# the names that it is given, so the new net is found from the buffer
proc buffer_pins {net iterms prefix} {
    global clock_leaf_buffer
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs [microns $x]
        lappend ys [microns $y]
    }
    set pins [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set buffer [insert_buffer -buffer_cell $clock_leaf_buffer -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [mean $xs] [mean $ys]] -buffer_name clkbuf_$prefix -net_name clknet_$prefix]
    set output [[[sta::sta_to_db_inst $buffer] findITerm X] getNet]
    $output setSigType CLOCK
    return $output
}

# a clock net with more loads than the limit keeps its buffer for one group of them by location, and
# copies of the buffer on the same input drive the others, so that no level is added
proc split_clock_loads {net limit} {
    set block [ord::get_db_block]
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm [microns $x] [microns $y]]
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {[llength $loads] <= $limit || $driver eq ""} { return 0 }
    set input [[$driver findITerm A] getNet]
    set copy 0
    foreach group [location_groups $loads $limit 1.0] {
        if {$copy} {
            set x [mean [lmap load $group { lindex $load 1 }]]
            set y [mean [lmap load $group { lindex $load 2 }]]
            set inst [odb::dbInst_create $block [$driver getMaster] [$driver getName]_copy$copy]
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $input
            set output [odb::dbNet_create $block [$net getName]_copy$copy]
            $output setSigType CLOCK
            [$inst findITerm X] connect $output
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $output
            }
        }
        incr copy
    }
    return [expr {$copy - 1}]
}

proc tree_means {} {
    set means {}
    foreach clock {clk_core clk_fabric} {
        dict set means $clock [mean [dict values [clock_arrivals $clock slow]]]
    }
    return $means
}

# the pin through which a register gets its clock as one of a group: the clock pin of the nearest
# clock gate above it, or for an ungated register the input of the buffer that drives it
proc group_entry {register} {
    set net [[$register findITerm CLK] getNet]
    set entry ""
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        # a unit gate heads a whole branch, whose groups are the leaf buffers below it
        if {[is_top_gate $driver]} break
        if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} { return [$driver findITerm CLK] }
        if {$entry eq ""} { set entry [$driver findITerm A] }
        set net [[$driver findITerm A] getNet]
    }
    return $entry
}

# clock groups whose mean insertion at the slow corner lies more than tolerance below the given
# percentile of the tree's registers, taken once, get a pad in front of their entry pins a pass: one
# pad for the early entries of each net, or one ahead of the net's driver when all its loads are
# early. Groups as late beyond it get one of the three buffers above them upsized, the one with the
# slowest output, which finds a driver that a long wire loads. With pads 0, only the late groups are
# treated.
proc balance_groups {clock percentile tolerance passes parasitics {pads 1}} {
    global clock_upsizes
    set added 0
    set target ""
    for {set pass 0} {$pass < $passes} {incr pass} {
        estimate_parasitics $parasitics
        set times [clock_arrivals $clock slow]
        set groups {}
        dict for {pin time} $times {
            set inst [sta::sta_to_db_inst [[get_pins $pin] instance]]
            if {[[$inst getMaster] isBlock]} continue
            set entry [group_entry $inst]
            if {$entry ne ""} { dict lappend groups $entry $time }
        }
        if {$target eq ""} {
            set sorted [lsort -real [dict values $times]]
            set target [lindex $sorted [expr {int($percentile * ([llength $sorted] - 1))}]]
        }
        set early 0
        set late 0
        set drivers {}
        set early_entries {}
        dict for {entry values} $groups {
            set mean [mean $values]
            if {$mean < $target - $tolerance} {
                if {$pads} { dict lappend early_entries [[$entry getNet] getName] $entry }
            } elseif {$mean > $target + $tolerance} {
                dict set drivers [net_driver [$entry getNet]] 1
            }
        }
        # a net whose loads are all early entries gets one pad ahead of its driver instead
        dict for {name entries} $early_entries {
            set net [[ord::get_db_block] findNet $name]
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] && ![is_dummy_load [$iterm getInst]] ? $iterm : [continue]} }]
            set driver [net_driver $net]
            if {[llength $entries] == [llength $loads] && [llength $loads] > 1 && $driver ne "" && [$driver findITerm A] ne "NULL"} {
                set input [$driver findITerm A]
                buffer_pins [$input getNet] [list $input] pad
            } else {
                buffer_pins $net $entries pad
            }
            incr early
        }
        set upsized {}
        foreach driver [dict keys $drivers] {
            # of the three buffers above, the one with the slowest output that has a larger size left
            set best ""
            set best_slew 0.0
            for {set level 0} {$driver ne "" && $level < 3} {incr level} {
                set index [lsearch $clock_upsizes [[$driver getMaster] getName]]
                if {$index >= 0 && $index < [llength $clock_upsizes] - 1 && [$driver findITerm X] ne "NULL"} {
                    set slew [get_property [get_pins [$driver getName]/X] slew_max]
                    if {$best eq "" || $slew > $best_slew} {
                        set best $driver
                        set best_slew $slew
                    }
                }
                set input [$driver findITerm A]
                if {$input eq "NULL" || [$input getNet] eq "NULL"} break
                set driver [net_driver [$input getNet]]
            }
            if {$best ne "" && ![dict exists $upsized [$best getName]]} {
                set index [lsearch $clock_upsizes [[$best getMaster] getName]]
                resize_clock_buffer $best [lindex $clock_upsizes [expr {$index + 1}]]
                dict set upsized [$best getName] 1
                incr late
            }
        }
        incr added [expr {$early + $late}]
        puts [format "clock: %s pass %d, target %.3f ns, %d early groups, %d drivers of late groups upsized" $clock $pass $target $early $late]
        if {!$early && !$late} break
    }
    return $added
}

# through the resizer, which keeps its parasitics in step; a swap of masters in the database alone
# stopped the next repair at global route with EST-0104
proc resize_clock_buffer {inst master} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# the mean insertion of each branch of a clock at the slow corner: its free branch and each unit gate
proc branch_means {clock {counts ""}} {
    set times {}
    dict for {pin time} [clock_arrivals $clock slow] {
        set inst [sta::sta_to_db_inst [[get_pins $pin] instance]]
        if {[[$inst getMaster] isBlock]} continue
        dict lappend times [clock_domain [[$inst findITerm CLK] getNet]] $time
    }
    set means {}
    dict for {branch values} $times {
        dict set means $branch [mean $values]
        if {$counts ne ""} { upvar $counts sizes; dict set sizes $branch [llength $values] }
    }
    return $means
}

# the root of each branch that comes out early delayed by buffers ahead of its root buffer, until its
# mean insertion lies within match of the largest branch's at the slow corner; a late branch is left
# to the group balance
proc delay_branches {clock match limit parasitics} {
    set block [ord::get_db_block]
    estimate_parasitics $parasitics
    set sizes {}
    set means [branch_means $clock sizes]
    set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $sizes] 0]
    set latest [dict get $means $largest]
    set delays 0
    dict for {branch mean} $means {
        if {[$block findBTerm $branch] ne "NULL"} {
            set root [$block findInst clkbuf_free_$branch]
        } else {
            set root [$block findInst clkbuf_unit_[regsub {\.u_cell$} $branch ""]]
        }
        if {$root eq "NULL"} { error "clock: no root buffer of branch $branch" }
        set added 0
        while {$latest - $mean > $match} {
            if {$added == $limit} { error "clock: branch $branch still at $mean ns against $latest ns after $added delay buffers" }
            set input [$root findITerm A]
            buffer_pins [$input getNet] [list $input] branch_delay
            incr added
            estimate_parasitics $parasitics
            set mean [dict get [branch_means $clock] $branch]
        }
        puts [format "clock: %s branch %s, %d delay buffers, mean insertion %.3f ns against %.3f ns" $clock $branch $added $mean $latest]
        incr delays $added
    }
    return $delays
}

# the fabric root delayed until the tree's mean insertion meets the core tree's at the slow corner
proc delay_fabric_root {match limit parasitics} {
    set bterm [[ord::get_db_block] findBTerm clk_fabric]
    estimate_parasitics $parasitics
    set means [tree_means]
    set delays 0
    while {[dict get $means clk_core] - [dict get $means clk_fabric] > $match} {
        if {$delays == $limit} {
            error "clock: fabric tree still [dict get $means clk_fabric] ns against [dict get $means clk_core] ns after $delays delay buffers"
        }
        set net [$bterm getNet]
        buffer_pins $net [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] fabric_delay
        incr delays
        estimate_parasitics $parasitics
        set means [tree_means]
    }
    puts [format "clock: %d delay buffers at the fabric root, mean insertion %.3f ns core, %.3f ns fabric" \
        $delays [dict get $means clk_core] [dict get $means clk_fabric]]
    return $delays
}

# loads in groups of at most limit whose pins and wire stay within the load budget of their driver,
# split in halves across the longer side of their box. The wire is taken as 1.2 times the half
# perimeter of the group's box, a Steiner tree's usual length for up to eight pins.
proc location_groups {loads limit budget} {
    global clock_sink_cap clock_wire_cap
    if {[llength $loads] < 2} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set load [expr {[llength $loads] * $clock_sink_cap + 1.2 * ($width + $height) * $clock_wire_cap}]
    if {[llength $loads] <= $limit && $load <= $budget} { return [list $loads] }
    set loads [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
    set groups [expr {max(2, int(ceil(double([llength $loads]) / $limit)))}]
    set half [expr {($groups / 2) * [llength $loads] / $groups}]
    return [concat [location_groups [lrange $loads 0 [expr {$half - 1}]] $limit $budget] \
        [location_groups [lrange $loads $half end] $limit $budget]]
}

# a clock gate and copies of it, each placed among a group of at most limit of the gate's loads
proc split_clock_gate {gate limit budget} {
    set block [ord::get_db_block]
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} { return 0 }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm [microns $x] [microns $y]]
        }
    }
    set groups [location_groups $loads $limit $budget]
    set copy 0
    foreach group $groups {
        set x [mean [lmap load $group { lindex $load 1 }]]
        set y [mean [lmap load $group { lindex $load 2 }]]
        if {$copy == 0} {
            set inst $gate
            set net $output
        } else {
            set inst [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$copy]
            foreach pin {CLK GATE SCE} {
                [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$output getName]_copy$copy]
            $net setSigType CLOCK
            [$inst findITerm GCLK] connect $net
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $net
            }
        }
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
        incr copy
    }
    return [expr {$copy - 1}]
}

# the unit gates and SRAM clock gates of the RTL, which are not copied at the leaves
proc unit_gate_insts {} {
    global unit_gates
    set block [ord::get_db_block]
    set insts {}
    foreach name $unit_gates {
        set inst [$block findInst $name.u_cell]
        if {$inst eq "NULL"} { error "clock: no unit gate $name.u_cell" }
        lappend insts $inst
    }
    return $insts
}

proc is_top_gate {inst} {
    global unit_gates macro_gate_pattern
    set name [$inst getName]
    return [expr {[lsearch -exact [lmap gate $unit_gates { string cat $gate .u_cell }] $name] >= 0
                  || [string match $macro_gate_pattern $name]}]
}

# the subtree that a clock net belongs to: the unit gate that it hangs below, or the clock port
proc clock_domain {net} {
    while {![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        if {[is_top_gate $driver]} { return [$driver getName] }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# the clock port at the root of a clock net
proc clock_port {net} {
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# leaf buffers of the ungated register trees moved onto the nets that drive clock gates, so that every
# register lies one leaf driver below the same level of its clock's tree; the register tree above
# them is then removed
proc merge_register_leaves {gate_master limit reach} {
    set block [ord::get_db_block]
    set hosts {}
    set leaves {}
    foreach inst [$block getInsts] {
        set output [$inst findITerm X]
        if {$output eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set gates 0
        set flops 0
        set others 0
        set dummies {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_dummy_load [$iterm getInst]]} {
                lappend dummies [$iterm getInst]
                continue
            }
            set master [[$iterm getInst] getMaster]
            set clock_pin [expr {[[$iterm getMTerm] getName] eq "CLK"}]
            if {$clock_pin && [$master getName] eq $gate_master} {
                incr gates
            } elseif {$clock_pin && [is_flop [$iterm getInst]]} {
                incr flops
            } else {
                incr others
            }
        }
        if {$gates && !$flops && !$others && $gates + [llength $dummies] < $limit} {
            lassign [$output getAvgXY] found x y
            dict set hosts [$net getName] [list $net [expr {$limit - $gates - [llength $dummies]}] [microns $x] [microns $y] [clock_domain $net]]
        } elseif {$flops && !$gates && !$others && ![behind_clock_gate $inst $gate_master] && ![drives_gates [[$inst findITerm A] getNet] $gate_master]} {
            lappend leaves [list $inst [clock_domain $net] $dummies]
        }
    }
    set moved 0
    foreach entry $leaves {
        lassign $entry leaf port dummies
        lassign [$leaf getLocation] x y
        set x [microns $x]
        set y [microns $y]
        set best ""
        dict for {name host} $hosts {
            lassign $host net free host_x host_y host_port
            if {!$free || $host_port ne $port} continue
            set distance [expr {abs($host_x - $x) + abs($host_y - $y)}]
            if {$distance > $reach} continue
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $name $distance] }
        }
        # a branch with too few gate nets keeps the rest of its register tree
        if {$best eq ""} continue
        set name [lindex $best 0]
        lassign [dict get $hosts $name] net free host_x host_y host_port
        foreach dummy $dummies { odb::dbInst_destroy $dummy }
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $net
        dict set hosts $name [list $net [expr {$free - 1}] $host_x $host_y $host_port]
        incr moved
    }
    return $moved
}

# whether a buffer's input comes straight from a clock gate
proc behind_clock_gate {inst gate_master} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $gate_master} { return 1 }
    }
    return 0
}

# whether a net clocks any clock gate
proc drives_gates {net gate_master} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $gate_master} { return 1 }
    }
    return 0
}

# a load that the tree builder adds for balance, with its output open
proc is_dummy_load {inst} {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { return 0 }
    set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
    return [expr {[$output getNet] eq "NULL"}]
}

# clock buffers and inverters that no longer lead to a clock pin; dummy loads stay on live nets
proc remove_idle_clock_cells {} {
    set block [ord::get_db_block]
    set removed 0
    while 1 {
        set idle {}
        foreach inst [$block getInsts] {
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
            set input [$inst findITerm A]
            set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
            set in_net [$input getNet]
            if {$in_net eq "NULL" || [$in_net getSigType] ne "CLOCK"} continue
            set driven 0
            foreach iterm [$in_net getITerms] { if {[$iterm isOutputSignal]} { set driven 1 } }
            if {[llength [$in_net getBTerms]]} { set driven 1 }
            set out_net [$output getNet]
            set loads 0
            if {$out_net ne "NULL"} {
                foreach iterm [$out_net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            }
            # a net left with only dummy loads is idle as well
            set live 0
            if {$out_net ne "NULL"} {
                foreach iterm [$out_net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set load [$iterm getInst]
                    set load_out [$load findITerm [expr {[$load findITerm X] ne "NULL" ? "X" : "Y"}]]
                    if {$load_out eq "NULL" || [$load_out getNet] ne "NULL"} { set live 1 }
                }
            }
            if {!$driven || ($out_net ne "NULL" && !$live)} { lappend idle $inst }
        }
        if {![llength $idle]} break
        foreach inst $idle {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                $iterm disconnect
                if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# the registers of a clock gate in leaf groups, each behind a leaf buffer on the gate's output
proc buffer_gate_leaves {gate limit budget} {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} { return 0 }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm [microns $x] [microns $y]]
        }
    }
    set count 0
    foreach group [location_groups $loads $limit $budget] {
        buffer_pins $output [lmap load $group { lindex $load 0 }] leaf
        incr count
    }
    return $count
}
