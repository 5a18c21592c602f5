# CLOCKS
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds scan_en low, so every flop takes D and the scan inputs are idle.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The template macros have a typical view only, so they carry twice the derate of the kit cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every partition port has a flop on both sides, so a path between levels is the launching
# level's flop and wiring, one channel hop, and the capturing level's wiring and flop. Of the
# 862 ps left after uncertainty, each level keeps 250 ps on its own side and the hop gets
# 362 ps, which holds the longest hop (a slice's pins across the 8 um channel, spread along
# the combine's 144 um edge) twice over. Input max is 250 + 362 = 612 ps, output max is
# 362 + 250 = 612 ps.
# Hold repair stays on the launching side. It holds its outputs 40 ps past its mean clock
# arrival, which covers the worst skew between port registers of two levels (20 ps tap
# spread and a 10 ps window on each side). Input min is 40 ps, output min is -40 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Core reset from the top's reset pipeline
set_input_delay {*}$outside -max 612 [get_ports rst_n]
set_input_delay {*}$outside -min 40 [get_ports rst_n]

# Pieces from the slices
set_input_delay {*}$outside -max 612 [get_ports pc?_*]
set_input_delay {*}$outside -min 40 [get_ports pc?_*]

# Line reads to and from the slices
set_output_delay {*}$outside -max 612 [get_ports rq?_*]
set_output_delay {*}$outside -min -40 [get_ports rq?_*]
set_input_delay {*}$outside -max 612 [get_ports rr?_*]
set_input_delay {*}$outside -min 40 [get_ports rr?_*]
# A valid response opens the clock gate of its response register, whose clock
# pin is near the root of the tree, 160 ps ahead of the registers. The valid
# bit leaves a register at the slice's pin, so its budget moves to this side:
# 150 ps for the slice, 100 ps for the hop straight across the channel.
set_input_delay {*}$outside -max 250 [get_ports rr?_valid]

# Job fields and template rows from the west band part
set_input_delay {*}$outside -max 612 [get_ports {jf_* tw_*}]
set_input_delay {*}$outside -min 40 [get_ports {jf_* tw_*}]

# Output beats and credits with the east band part
set_output_delay {*}$outside -max 612 [get_ports {ob_valid ob_data* ob_keep* ob_last}]
set_output_delay {*}$outside -min -40 [get_ports {ob_valid ob_data* ob_keep* ob_last}]
set_input_delay {*}$outside -max 612 [get_ports ob_credit]
set_input_delay {*}$outside -min 40 [get_ports ob_credit]

# Retire, free and busy status to the west band part
set_output_delay {*}$outside -max 612 [get_ports {seg_retire lf_* tf_* busy}]
set_output_delay {*}$outside -min -40 [get_ports {seg_retire lf_* tf_* busy}]

# SCAN
# Nothing samples scan_out in functional mode. It keeps the budget of the other outputs, so
# the last register of each chain stays timed.
set_output_delay {*}$outside -max 612 [get_ports scan_out*]
set_output_delay {*}$outside -min -40 [get_ports scan_out*]
