set work $::env(PROOF_DIR)
set here [file dirname [file normalize [info script]]]
set kit_cells [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_*.lib*]]

# The module of the flush instance is taken from each copy, so a change to that one instance is proved as it is.
proc flush_module {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set found [regexp -all -inline -line {^\s*(\w+)\s+u_flush\s*\($} $text]
    if {[llength $found] != 2} {
        error "$file: no single instance u_flush"
    }
    return [lindex $found 1]
}

# the subsystem of each copy, flattened
foreach side {golden mutant} {
    set rtl $work/$side/rtl
    set sender [flush_module $rtl/mgmt_ring.sv]
    set receiver [flush_module $rtl/core_requests.sv]
    puts "$side: sender $sender, receiver $receiver"
    yosys design -reset
    yosys read_liberty $kit_cells
    yosys read_slang --threads 1 -D FLUSH_SENDER=$sender -D FLUSH_RECEIVER=$receiver --top flush_handshake \
        $rtl/request_sender.sv $rtl/request_receiver.sv $rtl/sync_bit.sv $rtl/reset_sync.sv $here/flush_handshake.sv
    yosys hierarchy -top flush_handshake
    yosys flatten
    yosys select -assert-none flush_handshake/t:AO22x1_ASAP7_75t_R
    yosys rename flush_handshake flush_handshake_$side
    yosys design -stash $side
}

# miter with the clock model and the points compared
set defines {}
if {$::env(PROOF_CLOCKS) eq "free"} {
    lappend defines -DFREE_CLOCK
} elseif {$::env(PROOF_CLOCKS) ne "interface"} {
    error "PROOF_CLOCKS must be interface or free"
}
switch $::env(PROOF_COMPARE) {
    leaving { lappend defines -DLEAVING_ONLY }
    handshake {}
    core_ack { lappend defines -DCOMPARE_CORE_ACK }
    default { error "PROOF_COMPARE must be leaving, handshake or core_ack" }
}
yosys design -reset
yosys design -copy-from golden -as flush_handshake_golden flush_handshake_golden
yosys design -copy-from mutant -as flush_handshake_mutant flush_handshake_mutant
yosys read_verilog -formal -sv {*}$defines $here/flush_handshake_miter.sv
yosys hierarchy -top flush_handshake_miter
yosys proc
yosys flatten
yosys opt_clean
yosys stat
yosys write_rtlil $work/miter.il

# ABC's PDR on the miter, each clock a signal of the global step
set job [open $work/flush_handshake.sby w]
puts $job "\[options\]
mode prove
multiclock on
timeout $::env(PROOF_SECONDS)

\[engines\]
abc pdr

\[script\]
read_rtlil miter.il
prep -top flush_handshake_miter

\[files\]
$work/miter.il"
close $job
