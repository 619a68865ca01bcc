# PIM canceller routed repair settings

# Setup repair in functional mode on the extracted wires
set eco_setup_margin 0.05
set eco_setup_passes 10

# Hold repair on the extracted wires
set eco_hold_margin 0.05
set eco_hold_buffer_percent 5
