#!/bin/sh
# Proves one level's netlist equal to its RTL: tools/prove.sh LEVEL NETLIST WORK_DIR
set -eu
level=$1
netlist=$2
work=$(realpath -m "$3")
build=$(dirname "$netlist")
threads=${PROVE_THREADS:-2}
wall=${PROVE_WALL:-3600}

# Registers pair with the RTL by name only through the ladder of the synthesis stages. Without
# it the search runs for an hour and can report false differences, so its absence is an error.
if [ ! -f "$build/stages/ladder.txt" ]; then
    echo "prove.sh: $build/stages/ladder.txt is missing, synthesize the level first" >&2
    exit 1
fi

# Inputs are copied at once, since another run may rewrite the build folder meanwhile.
# The checker refuses inputs in its working folder and paths through links.
rm -rf "$work"
mkdir -p "$work/in"
cp "$build/synth.v" "$work/in/synth.v"
cp -r "$(realpath "$build/stages")" "$work/in/stages"
netlists=synth.v
if [ "$(realpath "$netlist")" != "$(realpath "$build/synth.v")" ]; then
    cp "$netlist" "$work/in/layout.v"
    netlists="synth.v layout.v"
fi

# Scan outputs exist in function only after stitching, so every side loses them.
for name in $netlists; do
    python3 - "$work/in/$name" <<'PY'
import re
import sys
path = sys.argv[1]
text = open(path).read()
head, end, body = text.partition(");")
head = re.sub(r"\s*\bscan_out\s*,|,\s*\bscan_out\b", "", head, count=1)
body = re.sub(r"^(\s*)output(\s*\[\d+:0\])?\s*scan_out\s*;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
open(path, "w").write(head + end + body)
PY
done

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

# A case without a default under unique leaves the reference an x that the netlist must match
# whatever it holds, also in states that no reset reaches, and there the search finds no end.
# The cure is a default arm in the RTL, so such places are named before the jobs start.
if grep -E '^(full_case|parallel_case|undriven) ' "$work/in/ref.found" >&2; then
    echo "prove.sh: the RTL of $level leaves the values above open, expect no answer" >&2
fi

# Job name, mode, golden, candidate, then further lines of the job
run_job() {
    name=$1
    mode=$2
    golden=$3
    candidate=$4
    shift 4
    {
        echo "input_paths:"
        echo "  - ['in/$golden', 'in/ref.v.boxes']"
        echo "  - ['in/$candidate', 'in/ref.v.boxes']"
        echo "verilog_design1_top: '$level'"
        echo "verilog_design2_top: '$level'"
        echo "liberty_files: [${lib_list%, }]"
        echo "mode: $mode"
        echo "clock: $clocks"
        echo "constants: {scan_en: 0}"
        echo "budget_wall_s: $wall"
        echo "threads: $threads"
        echo "report_json: '$name.json'"
        for line in "$@"; do
            echo "$line"
        done
    } > "$work/$name.yaml"
    (cd "$work" && eqcheck --config "$name.yaml" > "$name.log" 2>&1) || { tail -n 40 "$work/$name.log"; exit 1; }
    grep 'Verdict' "$work/$name.log"
}

# The RTL against the synthesized netlist, once after the reset and once from any power-up
run_job reset reset ref.v synth.v "reset: $resets" "reset_cycles: 4" "golden_x: free" \
    "coarse_cells: true" "hints: ['in/stages']" ${extra:+"$extra"}
run_job replace replace ref.v synth.v "golden_x: free" "coarse_cells: true" "hints: ['in/stages']" ${extra:+"$extra"}

# The synthesized netlist against the layout's
# A layout netlist is proved against synthesis, not against the RTL, because the stages describe
# synthesis alone and its scan flops, lockup latches and rebuilt cones leave that search without
# a guide. Its flops keep their names, so this link needs no hints. The pulse rule is off because
# the lockup latches behind a clock gate trip it, although nothing reads them while scan_en is 0.
if [ -f "$work/in/layout.v" ]; then
    run_job layout replace synth.v layout.v "control_rule: off"
fi
