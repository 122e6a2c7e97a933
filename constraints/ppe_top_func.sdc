# ppe_top functional mode

# clk
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The lookup SRAM has a typical view only, so its own delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Hold scan_en low, because shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# parser on the west edge, traffic manager on the east edge
set inputs [get_ports {rst_n in_* scan_in*}]
set outputs [get_ports {out_* scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk rst_n scan_en in_* scan_in*}]
set_load 4 $outputs

# Budgets count from the mean clock arrival of all the top's registers, which
# the register nearest it stands for.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress
set_input_delay {*}$outside -max 400 [get_ports {in_* scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {in_* scan_in*}]

# egress
set_output_delay {*}$outside -max 355 $outputs
set_output_delay {*}$outside -min 0 $outputs

# rst_n is asynchronous and only enters the reset synchronizer, so it gets a
# bound of one cycle from the pin instead of a budget, and no hold check.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
