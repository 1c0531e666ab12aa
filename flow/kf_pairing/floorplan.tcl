# kf_pairing floorplan: pins only, the placer arranges the list slices

# Pins
# The peak ports, the pairing parameters and scan come from the south
# corridor, too many for one layer on this edge, so M3 and M5 take turns.
# Candidates leave east towards the output registers.
lassign $die die_x0 die_y0 die_x1 die_y1
place_pin_row $south_pins bottom $die_x0 $die_x1 0.096 {M5 M3}
place_pin_row $east_pins right $die_y0 $die_y1 0.384 M4
