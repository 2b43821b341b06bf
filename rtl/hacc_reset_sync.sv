// Reset synchronizer: asserts at once, releases two edges after rst_n rises
module hacc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // The tester drives reset directly in test mode. The bypass is built from
  // kit cells so that synthesis cannot fold it into the logic behind it,
  // which would let the raw reset reach registers in functional mode.
  logic functional_mode;

  INVx2_ASAP7_75t_R u_bypass_inv (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x2_ASAP7_75t_R u_bypass_mux (
    .A1(sync_q),
    .A2(functional_mode),
    .B1(rst_n),
    .B2(test_mode),
    .Y(rst_sync_n)
  );

endmodule
