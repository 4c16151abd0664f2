#!/usr/bin/env bash
# Equivalence of a level's netlist with its RTL: gatesyn ref writes the reference, eqcheck proves it
# tools/equiv.sh LEVEL NETLIST WORK_DIR [STAGES_DIR]
set -euo pipefail

level=$1
netlist=$2
work=$3
stages=${4:-}
root=$(cd "$(dirname "$0")/.." && pwd -P)
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM

top=$level
case $level in
  wiu_quad) macros="fakeregfile_128x64 fakeregfile_32x46"; clocks="['clk']"; boxes=""; control="" ;;
  wiu|wiu_eco) top=wiu; macros="fakeregfile_64x64 fakeram7_64x28"; clocks="['clk', 'cfg_clk']"; boxes="--blackbox wiu_quad"
       # With two clocks eqcheck cannot judge pulses at the crossings, which the crossing check covers.
       control="control_rule: off" ;;
  wiu5_quad) macros="fakeregfile_128x64 fakeregfile_32x46"; clocks="['clk']"; boxes=""; control="" ;;
  wiu5) macros="fakeregfile_64x64 fakeram7_64x28"; clocks="['clk', 'cfg_clk']"; boxes="--blackbox wiu5_quad"
       control="control_rule: off" ;;
  *) echo "equiv.sh: unknown level $level" >&2; exit 2 ;;
esac

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in"
mkdir -p "$work/in"

libs=()
for vt in LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    for lib in "$nldm"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
      libs+=("$lib")
    done
  done
done
for macro in $macros; do
  libs+=("$nldm/$macro.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done

mapfile -t sources < <(python3 -c "import json,sys; [print(f) for f in json.load(open(sys.argv[1]))['files']]" "$root/designs/$level.json")
sources=("${sources[@]/#/$root/}")

# Scan outputs are rewired by layout and carry no function, so both sides lose them.
gatesyn ref --top "$top" "${lib_flags[@]}" $boxes --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(";")
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + sep + body)
EOF

hints=""
if [ -n "$stages" ] && [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
constants: {scan_en: 0}
$control
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-1200}
report_json: 'report.json'
log_file: 'eqcheck.log'
$hints
EOF

cd "$work"

# EQUIV_EXPECT=different: the proof is against RTL that the netlist must not
# match, and only a difference found passes. An undecided search fails.
if [ "${EQUIV_EXPECT:-equal}" = different ]; then
  status=0
  eqcheck --config job.yaml || status=$?
  verdict=$(python3 -c "import json; print(json.load(open('report.json'))['verdict'])" 2>/dev/null || echo none)
  if [ "$status" -eq 1 ] && [ "$verdict" = NOT-EQUIVALENT ]; then
    echo "equiv.sh: $level differs from $netlist, as expected"
    exit 0
  fi
  echo "equiv.sh: expected a difference between $level and $netlist, got exit $status and verdict $verdict" >&2
  exit 1
fi
eqcheck --config job.yaml
