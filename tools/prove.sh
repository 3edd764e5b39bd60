#!/bin/sh
# Proves one level's netlist equal to its RTL: tools/prove.sh LEVEL NETLIST WORK_DIR
set -eu
level=$1
netlist=$2
work=$(realpath -m "$3")
stages=$(dirname "$netlist")/stages
threads=${PROVE_THREADS:-2}

# Registers pair with the RTL by name only through the ladder of the synthesis stages. Without
# it the search runs for an hour and can report false differences, so its absence is an error.
if [ ! -f "$stages/ladder.txt" ]; then
    echo "prove.sh: $stages/ladder.txt is missing, synthesize the level first" >&2
    exit 1
fi

# The checker refuses inputs in its working folder and paths through links.
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$(realpath "$stages")" "$work/in/stages"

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
    *)
        echo "prove.sh: unknown level $level" >&2
        exit 1
        ;;
esac

gatesyn ref --top "$level" $lib_words $boxes --remove-port scan_out --findings "$work/in/ref.found" -o "$work/in/ref.v" $sources

# One job after the reset and one from any power-up
for mode in reset replace; do
    if [ $mode = reset ]; then
        start="reset: $resets
reset_cycles: 4"
    else
        start=""
    fi
    cat > "$work/$mode.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: $mode
$start
golden_x: free
coarse_cells: true
clock: $clocks
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: ${PROVE_WALL:-3600}
threads: $threads
report_json: '$mode.json'
$extra
JOB

    cd "$work"
    eqcheck --config $mode.yaml > $mode.log 2>&1 || { tail -n 40 $mode.log; exit 1; }
    grep 'Verdict' $mode.log
done
