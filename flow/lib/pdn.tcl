# Power grid

# Connect cell and SRAM supplies
connect_supplies
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Rails on met1, straps on met4 and met5
# The met5 straps run out to the west and east die edges, where the chip grid feeds them.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width [dict get $met4_strap width] \
    -pitch [dict get $met4_strap pitch] -offset [dict get $met4_strap offset]
add_pdn_stripe -grid core -layer met5 -width [dict get $met5_strap width] \
    -pitch [dict get $met5_strap pitch] -offset [dict get $met5_strap offset] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAM rings at met4 from the met5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo [lrepeat 4 $macro_grid_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
