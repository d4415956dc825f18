# environment common to both modes; the mode file sets core_period and mgmt_period first

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their own delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# clock domain crossings
# Every path between clk and mgmt_clk ends in a two-flop synchronizer or in a register whose data is held by a
# handshake, so the path is bounded to one core period for skew and its hold check is dropped.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
# the same for the management side into the core
set_max_delay -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]

# relocation loop
# A path group only, so the loop from each bank's row register to the SRAM address pins is reported on its own.
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
group_path -name relocation -from [get_cells -hierarchical *u_bank?row_q*] \
    -to [get_pins -of_objects $srams -filter "direction == input && name =~ addr_in*"]
