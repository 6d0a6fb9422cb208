set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $env(THREADS)

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# CELL CHOICE
# Every cell is barred but the spare groups' types, so the netlist can be placed on spares alone.
set_dont_use {sg13g2_*}
unset_dont_use $env(SPARE_CELLS)

# SOURCES
read_rtl -top $env(SPARE_TOP) {*}$env(SPARE_FILES)

synthesize -goal area
report_cell_usage
write_netlist -noattr $env(SPARE_OUT)
