set platform $env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_def $env(RING_DEF)

# the kit's bond pad on every pad, 70 um outside its outer edge
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} u_pad_*
write_def $env(BONDED_DEF)
