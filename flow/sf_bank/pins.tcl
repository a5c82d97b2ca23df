# Bank pin plan

# Each row: edge, first and last position as a fraction of the edge (west to east, south to north), ports in order
set pin_plan {
  {south 0.02 0.36 {req_valid req_data[*] hint_valid hint_data[*] req_credit hint_credit}}
  {south 0.44 0.56 {clk rst_n scan_en scan_in[*] scan_out[*]}}
  {south 0.62 0.98 {rsp_credit rsp_valid rsp_data[*] snp_credit snp_valid snp_data[*]}}
  {north 0.20 0.28 {cfg_way_mask[*] cfg_policy[*]}}
  {north 0.72 0.80 {init_done event_pulse[*]}}
}
