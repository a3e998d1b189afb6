# SUPPLY NETS
# The SRAMs' array supply VDDARRAY! runs at the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under TopMetal1 straps. The TopMetal1 straps are the block's
# supply pins, where the chip's TopMetal2 straps will land.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on vertical Metal4 bars. Metal5
# straps cross every bar and join the TopMetal1 straps above the macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 1.58 -pitch 37.8 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

