# Slice pin plan

# Each row: edge, span ("die" or the partition whose side along that edge it follows), first and last position
# as a fraction of the span (west to east, south to north), ports in order, and optionally the least step in
# tracks (2 if left out). The mesh rows follow the front end's own pin plan, so that each mesh pin lies under its
# front-end pin. The pass-through takes every M4 track of the north strip's ends, because no horizontal layer
# crosses a bank and the margins beside banks 0 and 3 are too narrow for the bus to climb into the strip.
set pin_plan {
  {south u_frontend 0.02 0.30 {mesh_req_valid mesh_req_flit[*] mesh_req_credit}}
  {south u_frontend 0.32 0.44 {mesh_hint_valid mesh_hint_flit[*] mesh_hint_credit}}
  {south u_frontend 0.47 0.53 {clk rst_n}}
  {south u_frontend 0.56 0.84 {mesh_snp_credit mesh_snp_valid mesh_snp_flit[*]}}
  {south u_frontend 0.86 0.98 {mesh_rsp_credit mesh_rsp_valid mesh_rsp_flit[*]}}
  {south die 0.10 0.20 {scan_en test_mode scan_in[*] scan_out[*]}}
  {north die 0.40 0.60 {clk_csr rst_csr_n csr_req csr_write csr_addr[*] csr_wdata[*] csr_ack csr_rdata[*]}}
  {west die 0.855 0.990 {pt_in[*]} 1}
  {east die 0.855 0.990 {pt_out[*]} 1}
}
