# ppe_tile functional mode

# clk
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan_en low, because shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# neighbours
set inputs [get_ports {rst_n hdr_in_* res_* scan_in*}]
set outputs [get_ports {hdr_out_* key_* scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_load 4 $outputs

# Budgets count from the mean clock arrival at the tile's registers. The
# inside gets 350 ps on each side of a flop-to-flop path between neighbours,
# which leaves 189 ps for the channel, skew between tiles and OCV. The -40 ps
# input hold budget covers the same skew and OCV at the fast corner, so the
# tile pads its own inputs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# inputs from the previous tile, the engine and the reset spine
set_input_delay {*}$outside -max 539 $inputs
set_input_delay {*}$outside -min -40 $inputs

# outputs to the next tile and the engine
set_output_delay {*}$outside -max 539 $outputs
set_output_delay {*}$outside -min 0 $outputs
