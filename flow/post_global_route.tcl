# LATE DESIGN REPAIR
# Timing repair after global routing can leave long wires into the SRAM
# inputs. A last design repair on the global routes keeps their slews inside
# the macros' limits with the margins of the earlier repairs.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
