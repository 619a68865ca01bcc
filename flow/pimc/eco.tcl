# PIM canceller routed repair settings

# Hold repair on the extracted wires
set eco_hold_margin 0.05
set eco_hold_buffer_percent 5
