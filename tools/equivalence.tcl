# eqcheck refuses paths through links and inputs beside its job, so it runs in the resolved build folder with the
# inputs one folder below.
set top $::env(DESIGN_TOP)
set work [exec realpath $::env(EQUIV_DIR)]
set platform $::env(FLOW_HOME)/platforms/asap7
set sram_lib $platform/lib/NLDM/fakeram_256x128.lib
if {[info exists ::env(REVISION)] && $::env(REVISION) in {wide wide_eco}} {
    set sram_lib $platform/lib/NLDM/fakeram7_256x256.lib
}
file delete -force $work/inputs
file mkdir $work/inputs

set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}

# reference without the scan outputs, which the RTL ties low
set lib_words {}
foreach lib $libraries { lappend lib_words --lib $lib }
exec gatesyn ref --top $top {*}$lib_words --lib $sram_lib \
    --remove-port scan_out --findings $work/inputs/findings.txt -o $work/inputs/ref.v {*}$::env(RTL_FILES) \
    >@ stdout 2>@ stderr

# the same port made a wire in a copy of the netlist
set channel [open $::env(NETLIST)]
set text [read $channel]
close $channel
regsub {,\s*scan_out\);} $text {);} text
regsub {output \[7:0\] scan_out;} $text {wire [7:0] scan_out;} text
set channel [open $work/inputs/net.v w]
puts -nonewline $channel $text
close $channel

file copy $::env(SYNTH_DIR)/stages $work/inputs/stages

set quoted [join [lmap lib [concat $libraries $sram_lib] { string cat ' $lib ' }] {, }]
set job [open $work/job.yaml w]
puts $job "input_paths:
  - \['inputs/ref.v', 'inputs/ref.v.boxes'\]
  - \['inputs/net.v', 'inputs/ref.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \[$quoted\]
mode: replace
golden_x: free
coarse_cells: true
clock: \['clk', 'mgmt_clk'\]
control_rule: off
constants: {scan_en: 0}
hints: \['inputs/stages'\]
threads: $::env(THREADS)
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log"
close $job

cd $work
exec eqcheck --config job.yaml >@ stdout 2>@ stderr
