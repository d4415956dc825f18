# The routed netlist of a revision against the synthesized netlist that sign-off compares it with, in functional
# mode, with registers free to pair by behaviour. eqcheck refuses paths through links and inputs beside its job, so
# it runs in the resolved work folder with the inputs one folder below. The exit status is eqcheck's.
set work [exec realpath $::env(EQUIV_DIR)]
set platform $::env(FLOW_HOME)/platforms/asap7
file delete -force $work/inputs
file mkdir $work/inputs

# the scan outputs made wires in copies of both, as the RTL ties them low
foreach {source target} [list $::env(GOLDEN) golden.v $::env(NETLIST) candidate.v] {
    set channel [open $source]
    set text [read $channel]
    close $channel
    regsub {,\s*scan_out\);} $text {);} text
    regsub {output \[7:0\] scan_out;} $text {wire [7:0] scan_out;} text
    set channel [open $work/inputs/$target w]
    puts -nonewline $channel $text
    close $channel
}

set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}
lappend libraries $platform/lib/NLDM/$::env(SRAM_MASTER).lib
set quoted [join [lmap lib $libraries { string cat ' $lib ' }] {, }]
set job [open $work/job.yaml w]
puts $job "input_paths: \['inputs/golden.v', 'inputs/candidate.v'\]
verilog_design1_top: '$::env(DESIGN_TOP)'
verilog_design2_top: '$::env(DESIGN_TOP)'
liberty_files: \[$quoted\]
mode: replace
golden_x: free
clock: \['clk', 'mgmt_clk'\]
control_rule: off
constants: {scan_en: 0}
threads: $::env(THREADS)
budget_wall_s: 1500
report_json: report.json
log_file: eqcheck.log"
close $job

cd $work
set status 0
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 5}]
}
exit $status
