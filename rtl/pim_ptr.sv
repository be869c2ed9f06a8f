module pim_ptr #(
  parameter int PTR_LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_test_enable,
  input  logic [63:0]  stream_data,
  input  logic [1:0]   stream_pointer_row,
  input  logic [21:0]  stream_word,
  input  logic [1:0]   stream_mode,
  input  logic [7:0]   trib_enable,
  input  logic [1:0]   mode_change,
  output logic [31:0]  sdh_lop,
  output logic [31:0]  sdh_ais,
  output logic [7:0]   trib_inc,
  output logic [7:0]   trib_dec,
  output logic [7:0]   trib_resync,
  output logic [79:0]  trib_offset,
  output logic [7:0]   trib_in_service,
  output logic [7:0]   pos_event,
  output logic [7:0]   neg_event
);

  localparam logic [1:0] NORM = 2'b00;
  localparam logic [1:0] AIS = 2'b01;
  localparam logic [1:0] LOP = 2'b10;
  localparam logic [9:0] MAX_POINTER = 10'd782;
  localparam logic [9:0] CONCATENATION = 10'h3FF;
  localparam logic [3:0] NDF_ENABLED = 4'b1001;
  localparam logic [3:0] NDF_DISABLED = 4'b0110;

  localparam int H1_WORD = 0;
  localparam int H2_WORD = 12;
  localparam int FIRST_SLOT_WORD = H2_WORD + 1;

  function automatic logic at_most_one(input logic [3:0] bits);
    return (bits & (bits - 4'd1)) == 4'd0;
  endfunction

  function automatic logic at_least_three(input logic [4:0] bits);
    logic [2:0] sum;
    sum = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]) + 3'(bits[4]);
    return sum >= 3'd3;
  endfunction

  logic [1:0] state [32];
  logic [1:0] match_count [32];
  logic [2:0] invalid_count [32];
  logic [1:0] ais_count [32];
  logic [9:0] current [8];
  logic [9:0] candidate [8];
  logic [1:0] since [8];
  logic [2:0] ndf_count [8];
  logic [7:0] h1 [32];
  logic [7:0] h2 [32];
  logic [7:0] decided;
  logic [31:0] normal;

  // the streams keep no fixed frame phase to each other, so each has its own lanes
  for (genvar s = 0; s < 2; s++) begin : stream
    localparam int LANES = (s == 0) ? (PTR_LANES + 1) / 2 : PTR_LANES / 2;
    localparam int SLOTS = (16 + LANES - 1) / LANES;
    localparam int LAST_SLOT_WORD = FIRST_SLOT_WORD + SLOTS - 1;

    logic [31:0] data;
    logic pointer_row;
    logic [10:0] word;
    logic mode;
    logic [LAST_SLOT_WORD:FIRST_SLOT_WORD] slot;

    assign data = stream_data[32*s +: 32];
    assign pointer_row = stream_pointer_row[s];
    assign word = stream_word[11*s +: 11];
    assign mode = stream_mode[s];

    // pointer byte capture
    for (genvar q = 0; q < 4; q++) begin : capture
      logic h1_clk;
      logic h2_clk;
      logic [31:0] h1_word;
      logic [31:0] h2_word;

      pim_clock_gate h1_gate (
        .clk(clk),
        .enable(pointer_row && word == 11'(H1_WORD + q)),
        .test_enable(gate_test_enable),
        .gated_clk(h1_clk)
      );

      pim_clock_gate h2_gate (
        .clk(clk),
        .enable(pointer_row && word == 11'(H2_WORD + q)),
        .test_enable(gate_test_enable),
        .gated_clk(h2_clk)
      );

      always_ff @(posedge h1_clk or negedge rst_n) begin
        if (!rst_n) begin
          h1_word <= '0;
        end else begin
          h1_word <= data;
        end
      end

      always_ff @(posedge h2_clk or negedge rst_n) begin
        if (!rst_n) begin
          h2_word <= '0;
        end else begin
          h2_word <= data;
        end
      end

      for (genvar j = 0; j < 4; j++) begin : lane_byte
        assign h1[16*s + 4*q + j] = h1_word[31-8*j -: 8];
        assign h2[16*s + 4*q + j] = h2_word[31-8*j -: 8];
      end
    end

    // lane schedule
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot <= '0;
      end else begin
        slot <= {slot[LAST_SLOT_WORD-1:FIRST_SLOT_WORD], pointer_row && word == 11'(FIRST_SLOT_WORD - 1)};
      end
    end

    logic [1:0] next_state [LANES];
    logic [1:0] next_match [LANES];
    logic [2:0] next_invalid [LANES];
    logic [1:0] next_ais [LANES];
    logic [9:0] next_current [LANES];
    logic [9:0] next_candidate [LANES];
    logic [1:0] next_since [LANES];
    logic [2:0] next_ndf [LANES];
    logic [LANES-1:0] lane_inc;
    logic [LANES-1:0] lane_dec;
    logic [LANES-1:0] lane_resync;

    for (genvar l = 0; l < LANES; l++) begin : lane
      localparam int SERVED = (16 - l + LANES - 1) / LANES;

      logic pointer_kind;
      logic [1:0] old_state;
      logic [1:0] old_match;
      logic [2:0] old_invalid;
      logic [1:0] old_ais;
      logic [9:0] old_current;
      logic [9:0] old_candidate;
      logic [1:0] old_since;
      logic [2:0] old_ndf;
      logic [7:0] byte_h1;
      logic [7:0] byte_h2;

      // context select
      always_comb begin
        pointer_kind = 1'b0;
        old_state = '0;
        old_match = '0;
        old_invalid = '0;
        old_ais = '0;
        old_current = '0;
        old_candidate = '0;
        old_since = '0;
        old_ndf = '0;
        byte_h1 = '0;
        byte_h2 = '0;
        for (int k = 0; k < SERVED; k++) begin
          old_state = old_state | ({2{slot[FIRST_SLOT_WORD + k]}} & state[16*s + k*LANES + l]);
          old_match = old_match | ({2{slot[FIRST_SLOT_WORD + k]}} & match_count[16*s + k*LANES + l]);
          old_invalid = old_invalid | ({3{slot[FIRST_SLOT_WORD + k]}} & invalid_count[16*s + k*LANES + l]);
          old_ais = old_ais | ({2{slot[FIRST_SLOT_WORD + k]}} & ais_count[16*s + k*LANES + l]);
          byte_h1 = byte_h1 | ({8{slot[FIRST_SLOT_WORD + k]}} & h1[16*s + k*LANES + l]);
          byte_h2 = byte_h2 | ({8{slot[FIRST_SLOT_WORD + k]}} & h2[16*s + k*LANES + l]);
          if (k*LANES + l < 4) begin
            pointer_kind = pointer_kind | (slot[FIRST_SLOT_WORD + k] & (k*LANES + l == 0 || !mode));
            old_current = old_current | ({10{slot[FIRST_SLOT_WORD + k]}} & current[4*s + ((k*LANES + l) & 3)]);
            old_candidate = old_candidate | ({10{slot[FIRST_SLOT_WORD + k]}} & candidate[4*s + ((k*LANES + l) & 3)]);
            old_since = old_since | ({2{slot[FIRST_SLOT_WORD + k]}} & since[4*s + ((k*LANES + l) & 3)]);
            old_ndf = old_ndf | ({3{slot[FIRST_SLOT_WORD + k]}} & ndf_count[4*s + ((k*LANES + l) & 3)]);
          end
        end
      end

      logic [9:0] value;
      logic [9:0] flip;
      logic all_ones;
      logic ndf_enabled;
      logic ndf_disabled;
      logic in_range;
      logic in_norm;
      logic repeated;
      logic increment_pattern;
      logic decrement_pattern;
      logic event_ais;
      logic event_ndf;
      logic event_inc;
      logic event_dec;
      logic event_norm;
      logic event_new;
      logic event_conc;
      logic event_invalid;
      logic match_counts;
      logic match_run;
      logic match_full;
      logic invalid_counts;
      logic invalid_full;
      logic ais_counts;
      logic ais_full;
      logic ndf_full;
      logic accept;

      // classify
      always_comb begin
        value = {byte_h1[1:0], byte_h2};
        flip = value ^ old_current;
        all_ones = &{byte_h1, byte_h2};
        ndf_enabled = at_most_one(byte_h1[7:4] ^ NDF_ENABLED);
        ndf_disabled = at_most_one(byte_h1[7:4] ^ NDF_DISABLED);
        in_range = value <= MAX_POINTER;
        in_norm = old_state == NORM;
        repeated = in_norm && value == old_current;
        increment_pattern = pointer_kind && in_norm && at_least_three({flip[9], flip[7], flip[5], flip[3], flip[1]}) && !at_least_three({flip[8], flip[6], flip[4], flip[2], flip[0]});
        decrement_pattern = pointer_kind && in_norm && at_least_three({flip[8], flip[6], flip[4], flip[2], flip[0]}) && !at_least_three({flip[9], flip[7], flip[5], flip[3], flip[1]});
        event_ais = all_ones;
        event_ndf = pointer_kind && ndf_enabled && in_range;
        event_inc = ndf_disabled && increment_pattern && old_since == 2'd3;
        event_dec = ndf_disabled && decrement_pattern && old_since == 2'd3;
        event_norm = pointer_kind && ndf_disabled && !increment_pattern && !decrement_pattern && in_range && repeated;
        event_new = pointer_kind && ndf_disabled && !increment_pattern && !decrement_pattern && in_range && !repeated;
        event_conc = !pointer_kind && ndf_enabled && value == CONCATENATION;
        event_invalid = !(event_ais || event_ndf || event_inc || event_dec || event_norm || event_new || event_conc);
      end

      // counters and state
      always_comb begin
        match_counts = (event_new || event_conc) && (pointer_kind || !in_norm);
        match_run = !pointer_kind || (old_match != 2'd0 && value == old_candidate);
        match_full = match_counts && match_run && old_match == 2'd2;
        invalid_counts = event_invalid && old_state != LOP;
        invalid_full = invalid_counts && old_invalid == 3'd7;
        ais_counts = event_ais && old_state != AIS;
        ais_full = ais_counts && old_ais == 2'd2;
        ndf_full = event_ndf && old_ndf == 3'd7;
        // an NDF-enabled pointer is taken in NORM and AIS only; LOP is left by three equal new pointers
        // or three AIS indications (ITU-T G.783, Annex C; ITU-T G.707, clause 8.1.4)
        accept = (event_ndf && !ndf_full && old_state != LOP) || match_full;

        if (accept) begin
          next_state[l] = NORM;
        end else if (invalid_full || ndf_full) begin
          next_state[l] = LOP;
        end else if (ais_full) begin
          next_state[l] = AIS;
        end else begin
          next_state[l] = old_state;
        end

        if (!match_counts || match_full) begin
          next_match[l] = 2'd0;
        end else if (match_run) begin
          next_match[l] = old_match + 2'd1;
        end else begin
          next_match[l] = 2'd1;
        end

        next_invalid[l] = (invalid_counts && !invalid_full) ? old_invalid + 3'd1 : 3'd0;
        next_ais[l] = (ais_counts && !ais_full) ? old_ais + 2'd1 : 2'd0;
        next_ndf[l] = (event_ndf && !ndf_full) ? old_ndf + 3'd1 : 3'd0;
      end

      // pointer value
      always_comb begin
        lane_inc[l] = event_inc;
        lane_dec[l] = event_dec;
        lane_resync[l] = pointer_kind && accept;

        if (event_inc) begin
          next_current[l] = (old_current == MAX_POINTER) ? 10'd0 : old_current + 10'd1;
        end else if (event_dec) begin
          next_current[l] = (old_current == 10'd0) ? MAX_POINTER : old_current - 10'd1;
        end else if (lane_resync[l]) begin
          next_current[l] = value;
        end else begin
          next_current[l] = old_current;
        end

        next_candidate[l] = event_new ? value : old_candidate;

        if (event_inc || event_dec || lane_resync[l]) begin
          next_since[l] = 2'd0;
        end else if (old_since == 2'd3) begin
          next_since[l] = 2'd3;
        end else begin
          next_since[l] = old_since + 2'd1;
        end
      end
    end

    // context registers
    for (genvar a = 0; a < 16; a++) begin : au4
      localparam int LANE = a % LANES;
      localparam int SLOT = a / LANES;

      logic kind_reset;
      logic context_clk;
      logic [1:0] held_state;
      logic [1:0] held_match;
      logic [2:0] held_invalid;
      logic [1:0] held_ais;

      assign kind_reset = (a >= 1 && a <= 3) && mode_change[s];

      pim_clock_gate context_gate (
        .clk(clk),
        .enable(slot[FIRST_SLOT_WORD + SLOT] || kind_reset),
        .test_enable(gate_test_enable),
        .gated_clk(context_clk)
      );

      always_ff @(posedge context_clk or negedge rst_n) begin
        if (!rst_n) begin
          held_state <= LOP;
          held_match <= '0;
          held_invalid <= '0;
          held_ais <= '0;
        end else if (kind_reset) begin
          held_state <= LOP;
          held_match <= '0;
          held_invalid <= '0;
          held_ais <= '0;
        end else begin
          held_state <= next_state[LANE];
          held_match <= next_match[LANE];
          held_invalid <= next_invalid[LANE];
          held_ais <= next_ais[LANE];
        end
      end

      assign state[16*s + a] = held_state;
      assign match_count[16*s + a] = held_match;
      assign invalid_count[16*s + a] = held_invalid;
      assign ais_count[16*s + a] = held_ais;
      // the alarm levels cross into pclk, so they leave from flops
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sdh_lop[16*s + a] <= 1'b1;
          sdh_ais[16*s + a] <= 1'b0;
        end else begin
          sdh_lop[16*s + a] <= held_state == LOP;
          sdh_ais[16*s + a] <= held_state == AIS;
        end
      end
      assign normal[16*s + a] = held_state == NORM;

      // only the first four AU-4s of a stream can lead a tributary, so only they keep an offset
      if (a < 4) begin : pointer
        logic [9:0] held_current;
        logic [9:0] held_candidate;
        logic [1:0] held_since;
        logic [2:0] held_ndf;
        logic held_inc;
        logic held_dec;
        logic held_resync;

        always_ff @(posedge context_clk or negedge rst_n) begin
          if (!rst_n) begin
            held_current <= '0;
            held_candidate <= '0;
            held_since <= 2'd3;
            held_ndf <= '0;
            held_inc <= 1'b0;
            held_dec <= 1'b0;
            held_resync <= 1'b0;
          end else if (kind_reset) begin
            held_current <= '0;
            held_candidate <= '0;
            held_since <= 2'd3;
            held_ndf <= '0;
            held_inc <= 1'b0;
            held_dec <= 1'b0;
            held_resync <= 1'b0;
          end else begin
            held_current <= next_current[LANE];
            held_candidate <= next_candidate[LANE];
            held_since <= next_since[LANE];
            held_ndf <= next_ndf[LANE];
            held_inc <= lane_inc[LANE];
            held_dec <= lane_dec[LANE];
            held_resync <= lane_resync[LANE];
          end
        end

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            decided[4*s + a] <= 1'b0;
          end else begin
            decided[4*s + a] <= slot[FIRST_SLOT_WORD + SLOT] && !kind_reset;
          end
        end

        assign current[4*s + a] = held_current;
        assign candidate[4*s + a] = held_candidate;
        assign since[4*s + a] = held_since;
        assign ndf_count[4*s + a] = held_ndf;
        assign trib_inc[4*s + a] = held_inc;
        assign trib_dec[4*s + a] = held_dec;
        assign trib_resync[4*s + a] = held_resync;
        assign trib_offset[10*(4*s + a) +: 10] = held_current;
      end
    end

    // tributary service
    for (genvar j = 0; j < 4; j++) begin : service
      logic members_settled;

      if (j == 0) begin : whole
        assign members_settled = mode ? &normal[16*s +: 16] : &{normal[16*s + 12], normal[16*s + 8], normal[16*s + 4], normal[16*s]};
      end else begin : part
        assign members_settled = !mode && &{normal[16*s + 12 + j], normal[16*s + 8 + j], normal[16*s + 4 + j], normal[16*s + j]};
      end

      assign trib_in_service[4*s + j] = trib_enable[4*s + j] && members_settled;
    end
  end

  assign pos_event = decided & trib_inc;
  assign neg_event = decided & trib_dec;

endmodule
