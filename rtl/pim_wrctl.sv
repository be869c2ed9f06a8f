module pim_wrctl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_test_enable,
  input  logic [1:0]   stream_mode,
  input  logic [7:0]   word_valid,
  input  logic [255:0] word_data,
  output logic [15:0]  store_a_write,
  output logic [31:0]  store_a_addr,
  output logic [127:0] store_a_data,
  output logic [79:0]  wp_gray
);

  logic [9:0] write_pointer [8];

  for (genvar s = 0; s < 2; s++) begin : stream
    logic wide;
    logic [1:0] select;
    logic [1:0] select_next;
    logic [1:0] hit;
    logic write;
    logic [3:0] pending;
    logic [3:0] pending_next;
    logic [9:0] pointer_next [4];
    logic [9:0] address;
    logic [31:0] entry [4];
    logic [31:0] data;

    // a packer finishes at most one word in four cycles, so serving its entry every fourth cycle
    // never loses a word, and a VC-4-16c fills only the first entry and is served every cycle
    assign wide = stream_mode[s];
    assign select_next = wide ? 2'd0 : select + 2'd1;
    assign write = |hit;
    assign address = write_pointer[4*s + select];
    assign data = entry[select];

    // the bank written next cycle is registered here to keep the falling-edge launch path short
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select <= '0;
        hit <= '0;
      end else begin
        select <= select_next;
        hit[0] <= pending_next[select_next] && !pointer_next[select_next][2];
        hit[1] <= pending_next[select_next] && pointer_next[select_next][2];
      end
    end

    for (genvar j = 0; j < 4; j++) begin : lane
      localparam int TRIB = 4*s + j;

      logic entry_clk;
      logic [31:0] held;
      logic served;

      assign served = write && select == 2'(j);

      pim_clock_gate entry_gate (
        .clk(clk),
        .enable(word_valid[TRIB]),
        .test_enable(gate_test_enable),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          held <= '0;
        end else begin
          held <= word_data[32*TRIB +: 32];
        end
      end

      assign entry[j] = held;

      assign pending_next[j] = word_valid[TRIB] || (pending[j] && !served && !(wide && j != 0));
      assign pointer_next[j] = served ? address + 10'd1 : write_pointer[TRIB];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pending[j] <= 1'b0;
          write_pointer[TRIB] <= '0;
        end else begin
          pending[j] <= pending_next[j];
          write_pointer[TRIB] <= pointer_next[j];
        end
      end

      // published one edge after the port A edge that writes the word
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          wp_gray[10*TRIB +: 10] <= '0;
        end else begin
          wp_gray[10*TRIB +: 10] <= write_pointer[TRIB] ^ (write_pointer[TRIB] >> 1);
        end
      end
    end

    // port A launch
    for (genvar b = 0; b < 2; b++) begin : bank
      localparam int BANK = 2*s + b;

      always_ff @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
          store_a_write[4*BANK +: 4] <= '0;
          store_a_addr[8*BANK +: 8] <= '0;
          store_a_data[32*BANK +: 32] <= '0;
        end else begin
          store_a_write[4*BANK +: 4] <= hit[b] ? 4'b0001 << address[1:0] : 4'b0000;
          if (hit[b]) begin
            store_a_addr[8*BANK +: 8] <= {select, address[8:3]};
            store_a_data[32*BANK +: 32] <= data;
          end
        end
      end
    end
  end

endmodule
