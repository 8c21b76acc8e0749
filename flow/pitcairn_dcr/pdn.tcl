# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: the top's supply pins are its TopMetal2 straps, which also
# cross every partition.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 straps are their supply pins
define_pdn_grid -name partition -macro -cells dcr_channel -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Search SRAMs: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name search_sram -macro -cells RM_IHPSG13_2P_256x16_c2_bm_bist \
  -orient {R0} -voltage_domains CORE
add_pdn_stripe -grid search_sram -layer Metal5 -width 2.0 -pitch 13.6 -offset 3.0
add_pdn_connect -grid search_sram -layers {Metal4 Metal5}
add_pdn_connect -grid search_sram -layers {Metal5 TopMetal1}
