# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 and Metal5 both run east to west, so the rails are fed from TopMetal1 by stacked vias. The TopMetal1 straps
# reach the lane's edges and are its supply pins, which the top joins from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.0 -spacing 8.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Metal5 straps cross the SRAMs' upright Metal4 supply pins and run up to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 20.0 -offset 6.0 -spacing 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
