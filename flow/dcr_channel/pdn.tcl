# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails under TopMetal1 straps, which are the partition's
# supply pins and where the top's TopMetal2 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Span SRAMs: their supply pins are upright Metal4 stripes, which the core
# grid never reaches, so Metal5 straps cross them and climb to TopMetal1.
define_pdn_grid -name span_sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist \
  -orient {R0 MX} -voltage_domains CORE
add_pdn_stripe -grid span_sram -layer Metal5 -width 2.0 -pitch 13.6 -offset 3.0
add_pdn_connect -grid span_sram -layers {Metal4 Metal5}
add_pdn_connect -grid span_sram -layers {Metal5 TopMetal1}
