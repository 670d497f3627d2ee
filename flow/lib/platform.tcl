set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set site CoreSite
set row_height 3.78
set site_width 0.48

# corners by role, named as the kit's Liberty files end
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set macro_corner_names {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

proc cell_liberty {corner} {
    global platform_dir corner_names
    return $platform_dir/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
}

# run-time copies with the output capacitance limit in picofarads
proc macro_liberty {master corner} {
    global macro_corner_names
    return $::env(VIEWS_DIR)/${master}_[dict get $macro_corner_names $corner].lib
}

proc macro_lef {master} {
    global platform_dir
    return $platform_dir/lef/$master.lef
}

# the kit's nominal extraction rules; its max and min rule sets differ from them by about 12% in capacitance
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_spread {slow 1.12 fast 0.88}

set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# kept out of synthesis and repair
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

# plain flop and its scan twin
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
