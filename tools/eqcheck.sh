#!/usr/bin/env bash
set -euo pipefail

work=$(readlink -f "$VENC_EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"
cp -r "$(readlink -f "$VENC_SYNTH_DIR")/hints" "$work/hints"
placed=$(readlink -f "$VENC_PLACED")

# REFERENCE
# The scan outputs are tied low in the RTL and carry the chains in the
# netlist, so both sides leave them out.
lib_words=""
for lib in $VENC_CELL_LIBS $VENC_MACRO_LIBS; do lib_words="$lib_words --lib $lib"; done
gatesyn ref --top "$VENC_TOP" $lib_words \
  --remove-port scan_out --findings "$work/ref/findings.txt" \
  -o "$work/ref/$VENC_TOP.v" $VENC_RTL > "$work/ref.log" 2>&1

# NETLIST
cat > "$work/write_netlist.tcl" <<TCL
read_db $placed
foreach bit [lsearch -all -inline [lmap bterm [[ord::get_db_block] getBTerms] {\$bterm getName}] {scan_out*}] {
  odb::dbBTerm_destroy [[ord::get_db_block] findBTerm \$bit]
}
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $work/net/$VENC_TOP.v
TCL
$PNR_EXE -no_splash -exit "$work/write_netlist.tcl" > "$work/netlist.log" 2>&1

# JOB
libs=""
for lib in $VENC_CELL_LIBS $VENC_MACRO_LIBS; do libs="$libs'$lib', "; done
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['ref/$VENC_TOP.v', 'ref/$VENC_TOP.v.boxes']
  - ['net/$VENC_TOP.v', 'ref/$VENC_TOP.v.boxes']
verilog_design1_top: '$VENC_TOP'
verilog_design2_top: '$VENC_TOP'
liberty_files: [${libs%, }]
mode: replace
reset: {rst_n: 0, apb_presetn: 0}
reset_cycles: 4
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'apb_pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['hints']
budget_wall_s: 3600
threads: $VENC_THREADS
report_json: report.json
YAML

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
tail -5 eqcheck.log
exit $status
