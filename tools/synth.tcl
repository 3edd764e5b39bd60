# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT_DIR [NOTCHES], run from the project root
lassign $argv level out notches
file mkdir $out
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# Slow corner libraries, LVT first for the time unit
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
        read_liberty [lindex [lsort $found] 0]
    }
}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# SRAM macros at the top
set srams {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
if {$level eq "nbic_top"} {
    foreach sram $srams {
        read_liberty $lib_dir/$sram.lib
        read_lef $lef_dir/$sram.lef
    }
}

# Cells kept out of the netlist
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops go in during layout.
set_dont_use {*DFFHQx4_* *DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Vt mix and aim
# SLVT twins count 8% larger than their LVT and RVT ones, which keeps them under the 28% cap.
# Paths are built for 0.86 of the period (637 ps at 741), because placement with scan flops and
# real wires has cost about 85 ps over the estimate, and repair gains little once every path just meets.
set_layout_estimate -figures {leak_price 0.08 aim 0.86}

# Registers as written, for the scan swap and the register-by-register proofs
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs core_rst_n

# Sources
set common [lsort [glob rtl/common/*.sv]]
set tile [lsort [glob rtl/tile/*.sv]]
if {$level eq "nbic_tile"} {
    read_rtl -top nbic_tile -parameter NOTCHES=$notches {*}$common {*}$tile
} else {
    read_rtl -top nbic_top -blackbox nbic_tile {*}$common {*}$tile {*}[lsort [glob rtl/top/*.sv]]
}

read_sdc -read_dir /opt/signoff constraints/${level}_impl.sdc

# Clock gates stay as instantiated, also where their enable turns out constant
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out/stages
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
