# Slice pin plan

# Each row: edge, span ("die" or the partition whose side along that edge it follows), first and last position
# as a fraction of the span (west to east, south to north), ports in order, and optionally the least step in
# tracks (2 if left out). The mesh rows, and the front end's clock, reset and scan row, follow the front end's own pin
# plan, so that each of these pins lies under its front-end pin. The front end has those pins on its south edge, and
# a top-level net that reached one from the north would have to cross the front end on M7 and turn in the narrow gap
# below it. The scan ports of banks 2 and 3 lie east of the front end, since from the west their
# chain ends were wires of 300 um. The pass-through takes every M4 track of the north strip's ends, because no horizontal layer
# crosses a bank and the margins beside banks 0 and 3 are too narrow for the bus to climb into the strip.
set pin_plan {
  {south u_frontend 0.02 0.30 {mesh_req_valid mesh_req_flit[*] mesh_req_credit}}
  {south u_frontend 0.32 0.44 {mesh_hint_valid mesh_hint_flit[*] mesh_hint_credit}}
  {south u_frontend 0.46 0.54 {clk rst_n scan_en scan_in[8] scan_in[9] scan_out[8] scan_out[9]}}
  {south u_frontend 0.56 0.84 {mesh_snp_credit mesh_snp_valid mesh_snp_flit[*]}}
  {south u_frontend 0.86 0.98 {mesh_rsp_credit mesh_rsp_valid mesh_rsp_flit[*]}}
  {south die 0.08 0.20 {test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[10] scan_in[11]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[10] scan_out[11]}}
  {south die 0.80 0.88 {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}}
  {north die 0.40 0.60 {clk_csr rst_csr_n csr_req csr_write csr_addr[*] csr_wdata[*] csr_ack csr_rdata[*]}}
  {west die 0.855 0.990 {pt_in[*]} 1}
  {east die 0.855 0.990 {pt_out[*]} 1}
}
