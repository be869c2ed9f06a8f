`timescale 1ns/1ps

module reset_xcheck_tb;

  logic         core_clk = 1'b0;
  logic         sdh_clk = 1'b0;
  logic         pclk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         sdh_rst_n = 1'b1;
  logic         presetn = 1'b1;

  logic [143:0] egr_out;
  logic [127:0] odtu_rsp_data;
  logic [47:0]  odtu_jc_data;
  logic [31:0]  apb_prdata;
  logic [2:0]   odtu_rsp_trib;
  logic [2:0]   odtu_jc_trib;
  logic [7:0]   scan_out;
  logic         odtu_ready;
  logic         odtu_rsp_valid;
  logic         odtu_jc_valid;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         checking = 1'b0;
  int           failures = 0;

  always #3.674 core_clk = ~core_clk;
  always #6.43 sdh_clk = ~sdh_clk;
  always #10.0 pclk = ~pclk;

  pim dut (
    .core_clk(core_clk),
    .sdh_clk(sdh_clk),
    .pclk(pclk),
    .core_rst_n(core_rst_n),
    .sdh_rst_n(sdh_rst_n),
    .presetn(presetn),
    .stm0_data(32'h0),
    .stm0_frame(1'b0),
    .stm0_oh(1'b0),
    .stm1_data(32'h0),
    .stm1_frame(1'b0),
    .stm1_oh(1'b0),
    .odtu_req_valid(1'b0),
    .odtu_req_trib(3'h0),
    .odtu_req_start(1'b0),
    .odtu_ready(odtu_ready),
    .odtu_rsp_valid(odtu_rsp_valid),
    .odtu_rsp_trib(odtu_rsp_trib),
    .odtu_rsp_data(odtu_rsp_data),
    .odtu_jc_valid(odtu_jc_valid),
    .odtu_jc_trib(odtu_jc_trib),
    .odtu_jc_data(odtu_jc_data),
    .apb_paddr(12'h0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'h0),
    .apb_pstrb(4'h0),
    .apb_pprot(3'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .egr_in(144'h0),
    .egr_out(egr_out),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  // control outputs, and the fields that a valid qualifies
  task automatic check(input string name, input logic [127:0] value);
    if ($isunknown(value)) begin
      if (failures < 20) begin
        $display("reset_xcheck: %s unknown at %0.1f ns", name, $realtime);
      end
      failures++;
    end
  endtask

  always #0.5 begin
    if (checking) begin
      check("odtu_ready", odtu_ready);
      check("odtu_rsp_valid", odtu_rsp_valid);
      check("odtu_jc_valid", odtu_jc_valid);
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
      check("scan_out", scan_out);
      if (odtu_rsp_valid === 1'b1) begin
        check("odtu_rsp_trib", odtu_rsp_trib);
        check("odtu_rsp_data", odtu_rsp_data);
      end
      if (odtu_jc_valid === 1'b1) begin
        check("odtu_jc_trib", odtu_jc_trib);
        check("odtu_jc_data", odtu_jc_data);
      end
    end
  end

  // flops start unknown, so the resets are asserted with the clocks running
  initial begin
    #100;
    core_rst_n = 1'b0;
    sdh_rst_n = 1'b0;
    presetn = 1'b0;
    #1;
    checking = 1'b1;
    #200;
    sdh_rst_n = 1'b1;
    #37;
    core_rst_n = 1'b1;
    #51;
    presetn = 1'b1;
    repeat (400) @(posedge core_clk);

    // each reset alone
    sdh_rst_n = 1'b0;
    #100;
    sdh_rst_n = 1'b1;
    repeat (150) @(posedge core_clk);
    core_rst_n = 1'b0;
    #100;
    core_rst_n = 1'b1;
    repeat (150) @(posedge core_clk);
    presetn = 1'b0;
    #100;
    presetn = 1'b1;
    repeat (150) @(posedge core_clk);

    if (odtu_ready !== 1'b1 || apb_pready !== 1'b1) begin
      $display("reset_xcheck: odtu_ready = %b, apb_pready = %b after reset", odtu_ready, apb_pready);
      failures++;
    end
    if (failures == 0) begin
      $display("PASS reset_xcheck");
      $finish;
    end
    $display("FAIL reset_xcheck (%0d unknown samples)", failures);
    $fatal(1);
  end

endmodule
