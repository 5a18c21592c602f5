# CLOCKS
create_clock -name clk -period 889 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
# Functional mode holds scan_en low, so every flop takes D and the scan inputs are idle.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# CLOCK CROSSINGS
# Only the APB handshake crosses between clk and pclk. Request and acknowledge each pass a
# two-flop synchroniser, and address, data and response are qualified by them. Every path
# between the clocks is bounded to one clk period, so qualified data settles before a
# synchronised request or acknowledge can select it.
set_max_delay -ignore_clock_latency 889 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to [get_clocks pclk]
# The clocks have no fixed phase, so a hold check between them means nothing. The
# synchronisers and the qualification carry the crossing instead.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# RESETS
# Both reset pins are asynchronous. The zero delay only names the clock that samples each one,
# and the bound below takes the place of its setup check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# rst_n and presetn go straight into two-flop synchronisers, so each is bounded to one clk
# period to its first stage.
set_max_delay -ignore_clock_latency 889 -from [get_ports {rst_n presetn}]
# An asynchronous pin has no hold relation with the clock that samples it.
set_false_path -hold -from [get_ports {rst_n presetn}]
# presetn also masks apb_ready through one gate, so that no transfer completes in reset. The
# master is in reset while presetn is low, and apb_ready is already low from its register
# when presetn rises, so no event on this pin-to-pin path is sampled.
set_false_path -from [get_ports presetn] -to [get_ports apb_ready]

# ROOT GATE ENABLES
# The partition outputs among the root gates' terms leave their partitions late in the cycle,
# while the gates stand near the root of the tree. Their setup paths to the gates' enables are
# false: the clock controller asserts, on every bench run, that whenever such an output is set
# in a cycle or in the cycle before, the same gate's hold register is set too, so the enable
# settles at 1 through that register's timed path whatever the output does (see the
# specification, Root clock gates). Hold stays checked.
set_false_path -setup \
  -through [get_pins {u_slice*/pc_valid u_slice*/rr_valid u_combine/ob_valid u_combine/lf_valid u_combine/tf_valid u_combine/seg_retire}] \
  -to [get_pins {u_gate_*.u_icg/ENA g_slice_gate*.u_gate.u_icg/ENA}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_bus [at_mean_arrival pclk]

# Read return, west edge
set_input_delay {*}$core -max 480 [get_ports rd_*]
set_input_delay {*}$core -min 0 [get_ports rd_*]

# Descriptors and credits, north edge
set_input_delay {*}$core -max 400 [get_ports {desc_valid desc_data*}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core -max 400 [get_ports {desc_ready cr_valid}]
set_output_delay {*}$core -min 0 [get_ports {desc_ready cr_valid}]

# MAC stream, east edge
set_input_delay {*}$core -max 320 [get_ports tx_tready]
set_input_delay {*}$core -min 0 [get_ports tx_tready]
set_output_delay {*}$core -max 320 [get_ports {tx_tvalid tx_tdata* tx_tkeep* tx_tlast}]
set_output_delay {*}$core -min 0 [get_ports {tx_tvalid tx_tdata* tx_tkeep* tx_tlast}]

# Register bus, north edge
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata* apb_strb*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$register_bus -max 4000 $apb_inputs
set_input_delay {*}$register_bus -min 0 $apb_inputs
set_output_delay {*}$register_bus -max 4000 $apb_outputs
set_output_delay {*}$register_bus -min 0 $apb_outputs

# SCAN
# Nothing samples scan_out in functional mode. It keeps the budget of the north-edge outputs,
# so the last register of each chain stays timed. Bit 40 (TOP_CLK_SCAN_CHAINS in txg_pkg) is
# the APB domain's chain.
set core_scan_out {}
foreach port [get_ports scan_out*] {
  if {[get_full_name $port] ne "scan_out\[40\]"} {
    lappend core_scan_out $port
  }
}
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$register_bus -max 4000 [get_ports {scan_out[40]}]
set_output_delay {*}$register_bus -min 0 [get_ports {scan_out[40]}]
