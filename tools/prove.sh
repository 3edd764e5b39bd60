#!/bin/sh
# Proves one level's netlist equal to its RTL: tools/prove.sh LEVEL NETLIST WORK_DIR
set -eu
level=$1
netlist=$2
work=$(realpath -m "$3")
stages=$(dirname "$netlist")/stages

# The checker refuses inputs in its working folder and paths through links.
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"

# Scan outputs exist in function only after stitching, so both sides lose them.
python3 - "$work/in/net.v" <<'PY'
import re
import sys
path = sys.argv[1]
text = open(path).read()
head, end, body = text.partition(");")
head = re.sub(r"\s*\bscan_out\s*,|,\s*\bscan_out\b", "", head, count=1)
body = re.sub(r"^(\s*)output(\s*\[\d+:0\])?\s*scan_out\s*;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
open(path, "w").write(head + end + body)
PY
hints=""
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

libs=$(for vt in L R SL; do for group in AO INVBUF OA SEQ SIMPLE; do
    ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib* | head -n 1
done; done)
lib_words=$(for lib in $libs; do printf ' --lib %s' "$lib"; done)
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
case $level in
    nbic_tile)
        sources="rtl/common/*.sv rtl/tile/*.sv"
        boxes=""
        clocks="['core_clk']"
        resets="{core_rst_n: 0}"
        extra=""
        ;;
    nbic_top)
        sources="rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv"
        boxes="--blackbox nbic_tile"
        for sram in fakeram_256x64 fakeram7_256x32 fakeregfile_64x64; do
            lib_words="$lib_words --lib $FLOW_HOME/platforms/asap7/lib/NLDM/$sram.lib"
            lib_list="$lib_list'$FLOW_HOME/platforms/asap7/lib/NLDM/$sram.lib', "
        done
        clocks="['core_clk', 'ahb_clk', 'tck']"
        resets="{core_rst_n: 0, ahb_rst_n: 0, trst_n: 0}"
        extra="control_rule: off"
        ;;
esac

gatesyn ref --top "$level" $lib_words $boxes --remove-port scan_out --findings "$work/in/ref.found" -o "$work/in/ref.v" $sources

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: reset
reset: $resets
reset_cycles: 4
golden_x: free
coarse_cells: true
clock: $clocks
constants: {scan_en: 0}
$hints
budget_wall_s: 3600
threads: 2
report_json: 'report.json'
$extra
JOB

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -n 40 eqcheck.log; exit 1; }
tail -n 5 eqcheck.log
