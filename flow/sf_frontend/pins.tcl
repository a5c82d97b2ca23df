# Front-end pin plan

# Each row: edge, first and last position as a fraction of the edge (west to east, south to north), ports in order
set pin_plan {
  {south 0.02 0.30 {mesh_req_valid mesh_req_flit[*] mesh_req_credit}}
  {south 0.32 0.44 {mesh_hint_valid mesh_hint_flit[*] mesh_hint_credit}}
  {south 0.46 0.54 {clk scan_en scan_in[*] scan_out[*]}}
  {south 0.56 0.84 {mesh_snp_credit mesh_snp_valid mesh_snp_flit[*]}}
  {south 0.86 0.98 {mesh_rsp_credit mesh_rsp_valid mesh_rsp_flit[*]}}
  {west 0.03 0.97 {bank_req_valid[0:0] bank_req_data[0:61] bank_hint_valid[0:0] bank_hint_data[0:48] bank_req_credit[0:0] bank_hint_credit[0:0] bank_rsp_credit[0:0] bank_rsp_valid[0:0] bank_rsp_data[0:31] bank_snp_credit[0:0] bank_snp_valid[0:0] bank_snp_data[0:93]}}
  {north 0.02 0.46 {bank_req_valid[1:1] bank_req_data[62:123] bank_hint_valid[1:1] bank_hint_data[49:97] bank_req_credit[1:1] bank_hint_credit[1:1] bank_rsp_credit[1:1] bank_rsp_valid[1:1] bank_rsp_data[32:63] bank_snp_credit[1:1] bank_snp_valid[1:1] bank_snp_data[94:187]}}
  {north 0.48 0.52 {rst_n banks_ready event_pulse*}}
  {north 0.54 0.98 {bank_req_valid[2:2] bank_req_data[124:185] bank_hint_valid[2:2] bank_hint_data[98:146] bank_req_credit[2:2] bank_hint_credit[2:2] bank_rsp_credit[2:2] bank_rsp_valid[2:2] bank_rsp_data[64:95] bank_snp_credit[2:2] bank_snp_valid[2:2] bank_snp_data[188:281]}}
  {east 0.03 0.97 {bank_req_valid[3:3] bank_req_data[186:247] bank_hint_valid[3:3] bank_hint_data[147:195] bank_req_credit[3:3] bank_hint_credit[3:3] bank_rsp_credit[3:3] bank_rsp_valid[3:3] bank_rsp_data[96:127] bank_snp_credit[3:3] bank_snp_valid[3:3] bank_snp_data[282:375]}}
}
