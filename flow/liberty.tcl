# Timing views by corner, the files that sign-off reads. Its cells come
# from the platform's copy, whose delays differ from the kit's later
# revision by up to 0.4 ns on a path, so the flow reads that copy too.
# Pads and SRAMs come from the kit: the platform's copy of the 1024x64 SRAM
# gives its output limit in the wrong unit, and sign-off corrects it to the
# kit's value.
set liberty_corners {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

proc liberty_files {corner} {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    lassign [dict get $::liberty_corners $corner] cells pads memories
    set files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib \
        $kit/sg13g2_io/lib/sg13g2_io_$pads.lib]
    foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
        lappend files $kit/sg13g2_sram/lib/${macro}_$memories.lib
    }
    return $files
}
