# ============================================================================
# pdn.tcl : supply connections and power grid of one level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_design 2_scan

# Supply nets of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $flow_dir/$level/pdn.tcl
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_pdn.odb
