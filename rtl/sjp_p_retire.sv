// Retire stage and result credits
module sjp_p_retire
  import sjp_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  input  logic                             head_complete,
  input  logic [LANES-1:0]                 head_hit,
  input  logic [LANES-1:0][ATTR_BITS-1:0]  head_attr,
  output logic                             retire,

  output logic                             res_valid,
  output logic [LANES-1:0]                 res_hit,
  output logic [LANES*ATTR_BITS-1:0]       res_attr,
  input  logic                             res_credit
);

  localparam int CREDIT_BITS = $clog2(RESULT_FIFO_DEPTH + 1);

  logic                   credit_return;
  logic [CREDIT_BITS-1:0] credits;

  // Send the head batch while the spine has room for it
  // Spend a returned credit in the cycle it is registered, so that six
  // credits cover the six-cycle loop through the spine's result FIFO
  assign retire = head_complete & ((credits != '0) | credit_return);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
      credits <= CREDIT_BITS'(RESULT_FIFO_DEPTH);
      res_valid <= 1'b0;
    end else begin
      credit_return <= res_credit;
      credits <= credits - CREDIT_BITS'(retire) + CREDIT_BITS'(credit_return);
      res_valid <= retire;
    end
  end

  // Drive zeros between beats
  always_ff @(posedge clk) begin
    res_hit <= retire ? head_hit : '0;
    res_attr <= retire ? head_attr : '0;
  end

endmodule
