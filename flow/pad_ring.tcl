# pad order on each side, west and east from south to north, north and
# south from west to east
proc link_pads {first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names u_pad_lnk_d_$bit
    }
    return $names
}

proc output_pads {first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names u_pad_out_d_$bit
    }
    return $names
}

set pad_sides [dict create]

dict set pad_sides west [concat \
    [link_pads 0 7] u_pad_vdd_0 u_pad_vss_0 [link_pads 8 11] \
    u_pad_iovdd_0 u_pad_iovss_0 [link_pads 12 15] u_pad_lnk_frame u_pad_lnk_clk]

dict set pad_sides north [concat \
    [link_pads 16 23] u_pad_vdd_1 u_pad_vss_1 [link_pads 24 31]]

dict set pad_sides east [concat \
    [output_pads 0 7] u_pad_out_frame u_pad_vdd_2 u_pad_iovdd_1 u_pad_out_clk \
    u_pad_iovss_1 u_pad_vss_2 u_pad_out_busy [output_pads 8 15]]

dict set pad_sides south {
    u_pad_vdd_3 u_pad_vss_3 u_pad_test_mode u_pad_scan_en u_pad_rst_n u_pad_iovdd_2
    u_pad_clk_core u_pad_iovss_2 u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi
    u_pad_spi_miso u_pad_vdd_4 u_pad_vss_4
}
