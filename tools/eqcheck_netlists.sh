#!/usr/bin/env bash
set -euo pipefail

# Two synthesized netlists of one design, register by register. The checker
# refuses inputs reached through a symbolic link or in its working folder, so
# both netlists are copied one folder below a real folder.
work=$(readlink -f "$VENC_EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/golden" "$work/candidate"
cp "$(readlink -f "$VENC_GOLDEN")" "$work/golden/$VENC_TOP.v"
cp "$(readlink -f "$VENC_CANDIDATE")" "$work/candidate/$VENC_TOP.v"

libs=""
for lib in $VENC_CELL_LIBS $VENC_MACRO_LIBS; do libs="$libs'$lib', "; done
cat > "$work/job.yaml" <<YAML
input_paths: ['golden/$VENC_TOP.v', 'candidate/$VENC_TOP.v']
verilog_design1_top: '$VENC_TOP'
verilog_design2_top: '$VENC_TOP'
liberty_files: [${libs%, }]
mode: strict
registers: paired
clock: ['clk', 'apb_pclk']
control_rule: off
budget_wall_s: 3600
threads: $VENC_THREADS
report_json: report.json
YAML

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
tail -5 eqcheck.log
exit $status
