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
set eco_hold_margin 0.03
set eco_hold_buffer_percent 2

# Rounds of antenna repair and routing after the repaired nets are routed again, each in the next stage
set eco_antenna_rounds 2
