# PIM canceller routed repair settings

# Extraction of the routed wires, one corner at a time with the kit's rules for that corner:
# the slow corner with the maximum, the typical corner with the nominal and the fast corner with the
# minimum wire widths and thicknesses. On r10's detailed route the flow's single nominal extraction read
# setup +0.619 ns and hold -0.478 ns, where sign-off read -0.199 and +0.006 ns. The typical corner is
# timed too, since r11 missed hold there alone, on an SRAM read path.
set eco_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set eco_extraction_rules [list \
    ss_100C_1v60 $eco_rules_dir/rules.openrcx.sky130A.max.calibre \
    tt_025C_1v80 $eco_rules_dir/rules.openrcx.sky130A.nom.calibre \
    ff_n40C_1v95 $eco_rules_dir/rules.openrcx.sky130A.min.calibre]
# Cut resistances in ohms, from the kit's sky130 process figures, in place of the technology LEF's
set eco_cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Port register clocks, on the extracted wires in functional mode
# Sign-off holds the port registers of each clock within 0.5 ns of their mean arrival. r12 read +0.580 ns on
# the last flop of scan chain 9, whose leaf two repeaters after the tree delay, and -0.556 ns on a read
# register of factor bank B. Registers outside the window move to a nearby leaf of their own branch or get
# delay buffers on their clock pin.
set eco_port_clock_window 0.35
set eco_port_clock_reach 150.0

# Setup repair in functional mode on the extracted wires
set eco_setup_margin 0.05
set eco_setup_passes 10

# Hold repair on the extracted wires
# A margin of 0.03 ns left 0.021 ns at ff in sign-off (run r12e).
set eco_hold_margin 0.05
set eco_hold_buffer_percent 2

# Clock pins at the typical corner
# Sign-off holds every register clock pin to 150 ps at tt, and r12 read 151.33 ps on 7 pins. A pin over
# 135 ps on the extraction gets a buffer beside it, shared by the late pins of its net in a 60 um tile.
set eco_clock_slew_corner tt_025C_1v80
set eco_clock_slew_target 0.135
set eco_clock_slew_buffer sky130_fd_sc_hd__clkbuf_8
set eco_clock_slew_tile 60.0

# Wire figures for the nets that the repair changes, timed on their global routes
# Each layer's resistance (kohm/um) and capacitance (pF/um) at each corner, fitted by least squares over
# 145,787 nets of r12's detailed route to the extraction with that corner's rules, the cuts counted apart.
# The kit's placement figures are 0.89 ohm/um on met1 and met2, about half of the slow corner's, and
# 10 to 28% under its capacitance. Timed with them on its global routes, r12's route showed 5 slew
# violations where the extraction finds 922.
set eco_layer_rc {
    ss_100C_1v60 {met1 1.677e-03 1.879e-04 met2 1.671e-03 1.747e-04 met3 2.305e-04 2.403e-04 met4 2.298e-04 1.836e-04}
    tt_025C_1v80 {met1 1.247e-03 1.760e-04 met2 1.242e-03 1.511e-04 met3 1.696e-04 2.245e-04 met4 1.691e-04 1.674e-04}
    ff_n40C_1v95 {met1 9.435e-04 1.560e-04 met2 9.401e-04 1.356e-04 met3 1.260e-04 1.950e-04 met4 1.256e-04 1.539e-04}
}

# Repair passes on the global routes, until one changes nothing
set eco_repair_passes 4

# Rounds of repair and routing on the final extraction, while it shows a slew or capacitance violation
set eco_final_rounds 2

# Rounds of antenna repair and routing after the repaired nets are routed again, each in the next stage
set eco_antenna_rounds 2
