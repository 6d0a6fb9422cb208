# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails stand only where the top's rows are left, in the columns and the north strip. TopMetal2 runs east to west over
# the whole die and carries the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.0 -spacing 8.0
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 20.0 -spacing 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# LANE GRID
# Each lane brings its own TopMetal1 straps as supply pins; the top only drops vias onto them from TopMetal2.
define_pdn_grid -name lanes -macro -cells {rdc_lane} -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
