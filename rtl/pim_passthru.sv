module pim_passthru (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] egr_in,
  output logic [143:0] egr_out
);

  logic [143:0] stage_east;
  logic [143:0] stage_west;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_east <= '0;
      stage_west <= '0;
    end else begin
      stage_east <= egr_in;
      stage_west <= stage_east;
    end
  end

  assign egr_out = stage_west;

endmodule
