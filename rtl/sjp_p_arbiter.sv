// Oldest-first bank arbiter
module sjp_p_arbiter
  import sjp_pkg::*;
#(
  parameter int SLOTS = PROBE_WINDOW
) (
  input  logic [SLOTS-1:0]                pending,
  input  logic [SLOTS-1:0][BANK_BITS-1:0] bank,
  input  logic [SLOTS-1:0][SLOTS-1:0]     older,
  output logic [SLOTS-1:0]                grant
);

  // Grant a slot unless an older pending slot wants the same bank. Row j of
  // older marks the slots that slot j entered ahead of.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        if (j != i) begin
          blocked = blocked | (pending[j] & older[j][i] & (bank[j] == bank[i]));
        end
      end
      grant[i] = pending[i] & ~blocked;
    end
  end

endmodule
