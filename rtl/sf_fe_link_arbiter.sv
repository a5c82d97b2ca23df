// Output link arbiter

module sf_fe_link_arbiter
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic [NUM_BANKS-1:0] ready,
  output logic [NUM_BANKS-1:0] grant,
  output logic                 link_valid,
  input  logic                 link_credit
);

  // The partner's buffer depth is not fixed, so the counter holds up to 31 credits.
  localparam int CREDIT_BITS = 5;

  // Count the partner's credits; a send is taken off one cycle later from the valid register
  logic                   credit_in;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;
  logic                   credits_one;
  logic                   credits_two;
  logic                   credit_ok;

  assign credits_next = credits + CREDIT_BITS'(credit_in) - CREDIT_BITS'(link_valid);
  assign credit_ok    = link_valid ? credits_two : credits_one;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in   <= 1'b0;
      credits     <= '0;
      credits_one <= 1'b0;
      credits_two <= 1'b0;
    end else begin
      credit_in   <= link_credit;
      credits     <= credits_next;
      credits_one <= credits_next != '0;
      credits_two <= credits_next > CREDIT_BITS'(1);
    end
  end

  // Grant round robin: banks above the last winner first, then the lowest ready bank
  logic [NUM_BANKS-1:0] above_last;
  logic [NUM_BANKS-1:0] ready_above;
  logic [NUM_BANKS-1:0] candidates;
  logic [NUM_BANKS-1:0] above_grant;

  assign ready_above = ready & above_last;
  assign candidates  = (ready_above != '0) ? ready_above : ready;

  always_comb begin
    grant = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      grant[b] = credit_ok & candidates[b] & ~|(candidates & NUM_BANKS'((1 << b) - 1));
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      above_grant[b] = |(grant & NUM_BANKS'((1 << b) - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      above_last <= '0;
      link_valid <= 1'b0;
    end else begin
      if (grant != '0) begin
        above_last <= above_grant;
      end
      link_valid <= |grant;
    end
  end

  // Credit invariants
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((grant & (grant - 1'b1)) == '0);
      assert (!link_valid || credits != '0);
      assert (!(credit_in && credits == '1));
    end
  end

endmodule
