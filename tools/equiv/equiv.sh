#!/usr/bin/env bash
# Run as: equiv.sh NETLIST FILE_LIST OUT_DIR [STAGES_DIR]
# Proves NETLIST equal to the RTL in functional mode (scan_en low). Exit 0 only on a proof.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
EQUIV=${EQUIV:-eqcheck}
SYNTH=${SYNTH:-gatesyn}
EQUIV_THREADS=${EQUIV_THREADS:-4}
EQUIV_WALL_S=${EQUIV_WALL_S:-3600}
top=${EQUIV_TOP:-munia_core}
clocks=${EQUIV_CLOCKS:-clk afe_clk fr_clk spi_sclk}

netlist=$(readlink -f "$1")
file_list=$(readlink -f "$2")
mkdir -p "$3"
out=$(readlink -f "$3")
stages=${4:+$(readlink -f "$4")}
sources=()
while read -r line; do
    [[ -z "$line" || "$line" == \#* ]] || sources+=("$(readlink -f "$line")")
done < "$file_list"

# The checker refuses paths through links and inputs beside its job, so the job runs in the resolved folder with
# every input one folder below it.
rm -rf "$out/in" "$out/report.json" "$out/equiv.log"
mkdir -p "$out/in"
cd "$out"

# LIBRARIES
kit=$(readlink -f "$PDK_ROOT/ihp-sg13g2/libs.ref")
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist; do
    libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done

# REFERENCE
# The RTL drives scan_out low while the layout stitches the chains to it, so scan_out leaves both designs.
"$SYNTH" ref --top "$top" "${lib_flags[@]}" --remove-port scan_out --findings in/ref.findings -o in/ref.v "${sources[@]}"

# NETLIST
tclsh "$here/drop_outputs.tcl" "$netlist" in/net.v "$top" scan_out

# HINTS
hints=""
if [[ -n "$stages" ]]; then
    cp -r "$stages" in/stages
    hints="hints: ['in/stages']"
fi

# An x or an open case in the RTL may take any value in the netlist; the findings say whether the RTL has one.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' in/ref.findings; then
    golden_x=dont_care
    echo "equiv: the RTL leaves values open (in/ref.findings), so golden_x is dont_care"
fi

# JOB
# Several clocks turn the glitch rule off; crossings are checked by the sign-off configuration instead.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(printf "'%s', " $clocks | sed 's/, $//')]
control_rule: off
constants: {scan_en: 0}
$hints
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: report.json
log_file: equiv.log
EOF

"$EQUIV" --config job.yaml
