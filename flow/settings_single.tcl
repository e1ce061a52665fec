# Settings of the single-channel derivative that differ from jse's, read
# after flow/settings.tcl

set design_name jse_single
set sdc_file constraints/jse_single.sdc

# Floorplan
# The outline comes from the seven-macro packing, as the Charmeuse-JSE
# floorplan derives it for the derivative.
set die_width 2450.0
set die_height 1560.0
set notch_width 1200.0
set notch_height 780.0
set macro_blocked_area 2.096e6

# Pins
# The receive pins stand toward the notch corner, where the front end is, and
# the host edge is the whole right edge, so the core pins are centred on it.
set receive_pin_middle 850.0
set core_pin_middle 780.0
