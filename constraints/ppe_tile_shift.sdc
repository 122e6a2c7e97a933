# ppe_tile scan shift mode

# clk
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# neighbours
set inputs [get_ports {rst_n scan_en hdr_in_* res_* scan_in*}]
set outputs [get_ports {hdr_out_* key_* scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_load 4 $outputs

# Budgets keep the functional mode's 350 ps inside the tile on each side, and
# its -40 ps input hold budget, which covers skew and OCV between tiles.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# inputs from the previous tile, the engine and the spines
set_input_delay {*}$outside -max 4650 $inputs
set_input_delay {*}$outside -min -40 $inputs

# outputs to the next tile and the engine
set_output_delay {*}$outside -max 4650 $outputs
set_output_delay {*}$outside -min 0 $outputs
