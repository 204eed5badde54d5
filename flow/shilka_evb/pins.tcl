# Pins of the top shilka_evb, placed at the floorplan and again after rough placement

# Released pin order
# Every signal pin goes back to the place that the released layout gave it
# (doc/pins/shilka_evb.txt), so the chip's wiring to the block carries over
# from one release to the next.
place_released_pins $released_pin_order $pin_depth
