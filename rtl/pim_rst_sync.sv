module pim_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_int
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // in test mode the domain takes its reset from the pin, so that a 0 shifted
  // through stage2 cannot clear the domain and its scan chains
  assign rst_n_int = test_mode ? rst_n : stage2;

endmodule
