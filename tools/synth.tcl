set top $::env(VENC_TOP)
set out $::env(VENC_SYNTH_DIR)
file mkdir $out

# LIBRARIES
# Standard cells come first because the first library sets the units.
foreach lib [concat $::env(VENC_CELL_LIBS) $::env(VENC_MACRO_LIBS)] {
  read_liberty $lib
}
read_lef $::env(VENC_TECH_LEF)
foreach lef [concat $::env(VENC_CELL_LEFS) $::env(VENC_MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(VENC_DONT_USE)
set_thread_count $::env(VENC_THREADS)

# DESIGN
read_rtl -top $top {*}$::env(VENC_RTL)
set_keep_hierarchy {*}$::env(VENC_UNITS)

# REGISTERS
# Registers keep their names and values, so that sign-off can pair them with
# the RTL and scan can reach every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATING
set_clock_gating -cells sg13g2_slgcp_1

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(VENC_SDC)

# Synthesis times the reset inputs and test_mode, which selects the reset
# source, like data. Left asynchronous or untimed, as layout and sign-off take
# them, they keep every enable that a reset register drives from becoming a
# clock gate.
unset_path_exceptions -from [get_ports {rst_n apb_presetn}]
set_input_delay 0.0 -clock clk [get_ports {rst_n test_mode}]
set_input_delay 0.0 -clock apb_pclk [get_ports apb_presetn]

# BUILD
# A weight on power (1% of power is worth 1% of area) lets clock gating put
# all registers of one enable behind one gate, gate bits that are only set and
# cleared and the upper bits of counters, with the inputs toggling at random
# (no activity file). The layout then groups each enable's flops by location
# (flow/gate_cluster.tcl). Power run r20 gives the reasons.
synthesize -power 1 -stages $out/stages
write_hints $out/hints

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types -violators > $out/electrical.txt
report_memories > $out/memories.txt

# NETLIST
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv
