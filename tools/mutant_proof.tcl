# eqcheck refuses paths through links and inputs beside its job, so it runs in the resolved proof folder with the
# inputs one folder below. make has put the RTL in golden/rtl and the mutated copy in mutant/rtl there.
set top $::env(DESIGN_TOP)
set work [exec realpath $::env(PROOF_DIR)]
set platform $::env(FLOW_HOME)/platforms/asap7
file delete -force $work/inputs
file mkdir $work/inputs

set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib

# references of both copies
# The way transforms are black boxes on both sides. They are the same in both, and the proof needs none of their
# logic, which is most of the design's gates.
set lib_words {}
foreach lib $libraries { lappend lib_words --lib $lib }
foreach side {golden mutant} {
    set sources [lmap file $::env(RTL_FILES) { file join $work $side rtl [file tail $file] }]
    exec gatesyn ref --top $top {*}$lib_words --blackbox way_transform --remove-port scan_out \
        --findings $work/inputs/${side}_findings.txt -o $work/inputs/$side.v {*}$sources >@ stdout 2>@ stderr
}

# The checker takes word cells in the golden only, so the mutated copy is lowered to single-bit cells. Its
# undriven bits are tied to 0, which the golden_x rule below allows.
set reads [lmap lib $libraries { string cat "read_liberty -lib $lib" }]
exec yosys -q -l $work/inputs/lower.log -p [join [concat $reads [list \
    "read_verilog -lib $work/inputs/mutant.v.boxes" \
    "read_verilog -icells $work/inputs/mutant.v" \
    "hierarchy -top $top" \
    techmap \
    "setundef -zero" \
    opt_clean \
    "write_verilog -noattr -noexpr $work/inputs/mutant_gates.v"]] "; "] >@ stdout 2>@ stderr

# both designs from the same reset, with scan off
set quoted [join [lmap lib $libraries { string cat ' $lib ' }] {, }]
set job [open $work/job.yaml w]
puts $job "input_paths:
  - \['inputs/golden.v', 'inputs/golden.v.boxes'\]
  - \['inputs/mutant_gates.v', 'inputs/golden.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \[$quoted\]
mode: reset
reset: {rst_n: 0, mgmt_rst_n: 0}
reset_cycles: 8
golden_x: free
coarse_cells: true
fine_cells: both
clock: \['clk', 'mgmt_clk'\]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
threads: $::env(THREADS)
budget_wall_s: $::env(PROOF_SECONDS)
report_json: report.json
log_file: eqcheck.log"
close $job

cd $work
exec eqcheck --config job.yaml >@ stdout 2>@ stderr
