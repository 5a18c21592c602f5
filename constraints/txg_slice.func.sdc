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
# The register files have a typical view only, so they carry twice the derate of the kit cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every partition port has a flop on both sides, so a path between levels is the launching
# level's flop and wiring, one channel hop, and the capturing level's wiring and flop. Of the
# 862 ps left after uncertainty, each level keeps 250 ps on its own side and the hop gets
# 362 ps, which holds the longest hop (branch register to the far broadcast pins, about
# 120 um with two repeaters) twice over. Input max is 250 + 362 = 612 ps, output max is
# 362 + 250 = 612 ps.
# Hold repair stays on the launching side. It holds its outputs 40 ps past its mean clock
# arrival, which covers the worst skew between port registers of two levels (20 ps tap
# spread and a 10 ps window on each side). Input min is 40 ps, output min is -40 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Core reset from the top's reset pipeline
set_input_delay {*}$outside -max 612 [get_ports rst_n]
set_input_delay {*}$outside -min 40 [get_ports rst_n]

# Line broadcast from the top's branch register
set_input_delay {*}$outside -max 612 [get_ports bc_*]
set_input_delay {*}$outside -min 40 [get_ports bc_*]

# Pieces to the combine
set_output_delay {*}$outside -max 612 [get_ports pc_*]
set_output_delay {*}$outside -min -40 [get_ports pc_*]

# Line reads from and to the combine
set_input_delay {*}$outside -max 612 [get_ports rq_*]
set_input_delay {*}$outside -min 40 [get_ports rq_*]
set_output_delay {*}$outside -max 612 [get_ports rr_*]
set_output_delay {*}$outside -min -40 [get_ports rr_*]
# The combine clocks its response gate from rr_valid near the root of its tree,
# so the valid bit keeps 150 ps on this side and the hop 100 ps.
set_output_delay {*}$outside -max 712 [get_ports rr_valid]

# SCAN
# Nothing samples scan_out in functional mode. It keeps the budget of the other outputs, so
# the last register of each chain stays timed.
set_output_delay {*}$outside -max 612 [get_ports scan_out*]
set_output_delay {*}$outside -min -40 [get_ports scan_out*]
