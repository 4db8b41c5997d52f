# Port budgets against the mean clock arrival at the registers, sourced after the mode's case analysis

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Dispatch, commit and completion
set inputs [get_ports {disp_valid disp_data[*] rob_cmt_valid rob_cmt_idx[*] rob_cpl_ready}]
set outputs [get_ports {disp_ready rob_cmt_ready rob_cpl_valid rob_cpl_idx[*]}]
set_input_delay {*}$outside -max 380 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 380 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Branch resolution
set inputs [get_ports {br_valid br_tag[*] br_mispredict}]
set outputs [get_ports br_ready]
set_input_delay {*}$outside -max 515 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 515 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Matrix unit
set inputs [get_ports {mu_op_ready mu_res_valid mu_res_data[*]}]
set outputs [get_ports {mu_op_valid mu_op[*] mu_opa[*] mu_opb[*] mu_res_ready}]
set_input_delay {*}$outside -max 330 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 330 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Memory pipeline
set inputs [get_ports {ld_valid ld_data[*] st_ready}]
set outputs [get_ports {ld_ready st_valid st_data[*] st_rob[*]}]
set_input_delay {*}$outside -max 470 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 470 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan data
# Chains start and end on the east edge, so half a period is ample in every mode.
set_input_delay {*}$outside -max [expr {$clk_period / 2}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$clk_period / 2}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# APB
# The APB side runs on pclk, or on clk through the test clock mux in shift.
if {$pclk_period > 0} {
  set apb_outside [at_mean_arrival pclk]
} else {
  set apb_outside $outside
}
set inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $inputs
set_input_delay {*}$apb_outside -min 0 $inputs
set_output_delay {*}$apb_outside -max 4000 $outputs
set_output_delay {*}$apb_outside -min 0 $outputs
