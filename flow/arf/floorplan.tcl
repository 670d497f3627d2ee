set block [ord::get_db_block]

# area at the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# die of the given aspect whose core holds cells and macros at the utilization
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set sum [expr {2.0 * $core_margin * ($aspect + 1.0)}]
set product [expr {4.0 * $aspect * (4.0 * $core_margin * $core_margin - $core_target)}]
set die_height [snap_up [expr {($sum + sqrt($sum * $sum - $product)) / (2.0 * $aspect)}] 0.01]
puts [format "floorplan: the utilization asks for a die height of %.2f um" $die_height]

# the outline of release 1.0 stays, so that the abstract of a later release drops in for it
set die_height $frozen_die_height
set die_width [expr {$aspect * $die_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um" $cell_area $macro_area $die_width $die_height]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# macros
set rings [find_macros $ring_master $ring_pattern]
set stores [find_macros $store_master $store_pattern]
if {[dict size $rings] != 6 || [dict size $stores] != 2} {
    error "found [dict size $rings] ring banks and [dict size $stores] moment stores"
}
set macro_width [microns [[[dict get $rings 0] getMaster] getWidth]]
set ring_height [microns [[[dict get $rings 0] getMaster] getHeight]]
set store_height [microns [[[dict get $stores even] getMaster] getHeight]]
lassign [core_box] core_x1 core_y1 core_x2 core_y2

# band heights from the area of the units that each band holds
set band_area {}
dict for {band units} $band_units {
    dict set band_area $band 0
    foreach unit $units {
        if {[dict exists $unit_area $unit]} { dict incr band_area $band [dict get $unit_area $unit] }
    }
}
set strip_height [expr {$strip_rows * $row_height}]
# eight free rows between the two strips of band 1 take the hold buffers of the strips' scan paths;
# with four, legalization after hold repair failed beside ring bank 0 (DPL-0036)
set band_floor [expr {2.0 * ($strip_height + $pin_edge_halo) + 8 * $row_height}]
set north_y [snap [expr {$core_y2 - $ring_height}] $row_height $core_y1]
set south_y $core_y1
set free [expr {$north_y - $south_y - 2.0 * $ring_height - $store_height - $macro_gap}]
set band1_share [expr {double([dict get $band_area band1]) / ([dict get $band_area band1] + [dict get $band_area band2])}]
set band1 [expr {max($free * $band1_share, $band_floor)}]
set upper_y [snap [expr {$north_y - $band1 - $ring_height}] $row_height $core_y1]
set lower_y [snap [expr {$upper_y - $macro_gap - $store_height}] $row_height $core_y1]
set band1 [expr {$north_y - $upper_y - $ring_height}]
set band2 [expr {$lower_y - $south_y - $ring_height}]
if {$band2 < $band_floor || $band2 <= $band1} {
    error "band 2 is $band2 um high against $band1 um for band 1"
}
puts [format "floorplan: band 1 %.2f um, band 2 %.2f um, %.1f%% of the band area in band 1" $band1 $band2 [expr {100 * $band1_share}]]

# rows of the plan: west and east macro, orientation; every macro's pins face its band
set west_x $core_x1
set east_x [expr {$core_x2 - $macro_width}]
set macro_rows [list \
    $north_y [dict get $rings 0] [dict get $rings 1] R0 \
    $upper_y [dict get $rings 2] [dict get $rings 3] MX \
    $lower_y [dict get $stores even] [dict get $stores odd] R0 \
    $south_y [dict get $rings 4] [dict get $rings 5] MX]
foreach {y west east orient} $macro_rows {
    foreach inst [list $west $east] x [list $west_x $east_x] {
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
    }
}

# halos: rows are cut wide beside each macro and narrow along its pin edge and back
cut_rows -halo_width_x $macro_halo -halo_width_y $pin_edge_halo

# strips along each pin edge hold the capture and input flops, each placed at the x of its pin
set strip_flops {}
foreach {y west east orient} $macro_rows {
    foreach inst [list $west $east] {
        lassign [inst_box $inst] x1 y1 x2 y2
        if {$orient eq "R0"} {
            set top [snap [expr {$y1 - $pin_edge_halo}] $row_height $core_y1]
            set rows [rows_in_box [list $x1 [expr {$top - $strip_height}] $x2 $top] top]
        } else {
            set bottom [snap_up [expr {$y2 + $pin_edge_halo}] $row_height $core_y1]
            set rows [rows_in_box [list $x1 $bottom $x2 [expr {$bottom + $strip_height}]] bottom]
        }
        set wanted [dict filter [macro_flops $inst] script {flop x} { expr {$flop ni $strip_flops} }]
        place_near $wanted $rows
        lappend strip_flops {*}[dict keys $wanted]
        puts "floorplan: [dict size $wanted] flops in the strip of [$inst getName]"
    }
}

# stimulus pipeline: three flops a bit, at the north edge, the centre and the south edge
set bits {{stim_in_valid stim_out_valid}}
set slots {128}
for {set bit 0} {$bit < 128} {incr bit} {
    lappend bits [list stim_in_data\[$bit\] stim_out_data\[$bit\]]
    lappend slots $bit
}
set stages {{} {} {}}
foreach pair $bits {
    set flops [port_pipeline {*}$pair]
    if {[llength $flops] != 3} {
        error "[lindex $pair 0] passes [llength $flops] stages"
    }
    foreach stage {0 1 2} {
        lset stages $stage [concat [lindex $stages $stage] [lindex $flops $stage]]
    }
}
set bus_x1 [snap [expr {[stim_slot_x $die_width $stim_first_slot] - 10.0}] $site_width $core_x1]
set bus_x2 [snap_up [expr {[stim_slot_x $die_width $stim_last_slot] + 10.0}] $site_width $core_x1]
set stage_area [expr {[llength [lindex $stages 0]] * [microns [[[lindex $stages 0 0] getMaster] getWidth]] * $row_height}]
set stage_height [snap_up [expr {2.0 * $stage_area / ($bus_x2 - $bus_x1)}] $row_height]
set centre_y [snap [expr {($core_y1 + $core_y2 - $stage_height) / 2.0}] $row_height $core_y1]
set stage_boxes [list \
    [list $bus_x1 [expr {$core_y2 - $stage_height}] $bus_x2 $core_y2] \
    [list $bus_x1 $centre_y $bus_x2 [expr {$centre_y + $stage_height}]] \
    [list $bus_x1 $core_y1 $bus_x2 [expr {$core_y1 + $stage_height}]]]
foreach stage {0 1 2} first {top top bottom} {
    set wanted {}
    foreach flop [lindex $stages $stage] slot $slots {
        dict set wanted $flop [stim_slot_x $die_width $slot]
    }
    place_near $wanted [rows_in_box [lindex $stage_boxes $stage] $first]
}

# keep logic out of the bus channel between the stages, its mouths and the inner macro corners
soft_blockage $bus_x1 [expr {$centre_y + $stage_height}] $bus_x2 [expr {$core_y2 - $stage_height}]
soft_blockage $bus_x1 [expr {$core_y1 + $stage_height}] $bus_x2 $centre_y
set mouth_width 40.0
set mouth_depth [expr {$stage_height + 20.0}]
soft_blockage [expr {$bus_x1 - $mouth_width}] [expr {$core_y2 - $mouth_depth}] $bus_x1 $core_y2
soft_blockage $bus_x2 [expr {$core_y2 - $mouth_depth}] [expr {$bus_x2 + $mouth_width}] $core_y2
soft_blockage [expr {$bus_x1 - $mouth_width}] $core_y1 $bus_x1 [expr {$core_y1 + $mouth_depth}]
soft_blockage $bus_x2 $core_y1 [expr {$bus_x2 + $mouth_width}] [expr {$core_y1 + $mouth_depth}]
set corner 20.0
foreach {y west east orient} $macro_rows {
    foreach inst [list $west $east] {
        lassign [inst_box $inst] x1 y1 x2 y2
        set corner_y [expr {$orient eq "R0" ? $y1 - $corner : $y2}]
        if {$inst eq $west} {
            soft_blockage $x2 $corner_y [expr {$x2 + $macro_halo + $corner}] [expr {$corner_y + $corner}]
        } else {
            soft_blockage [expr {$x1 - $macro_halo - $corner}] $corner_y $x1 [expr {$corner_y + $corner}]
        }
    }
}
