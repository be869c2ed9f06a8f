module pim_tb;
  import pim_tb_pkg::*;

  localparam int MAX_FRAMES = 32;
  localparam int HISTORY = 131072;
  localparam int FAST_FRAME_REQUESTS = 72;
  localparam int START_SPACING = 130;
  localparam int ALARM_ROW = 6;
  localparam int MIN_MATCH = 6;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam real SDH_PERIOD = 12.86;
  localparam real APB_PERIOD = 20.0;

  typedef enum int {IDLE, ARMED, ACTIVE, FAULT} trib_state_t;
  typedef enum int {SCHEDULE_OFF, SCHEDULE_REGULAR, SCHEDULE_SATURATED, SCHEDULE_BURST} schedule_t;

  typedef struct packed {
    longint edge_index;
    longint k;
    longint horizon;
    int trib;
    int cm;
    int ts;
    bit start;
    bit enabled;
    bit sdh_reset;
  } request_t;

  typedef struct packed {
    longint open_at;
    longint stop_at;
    longint close_at;
    int close_frame;
    bit closed;
    bit shifted;
  } window_t;

  logic core_clk = 1'b0;
  logic sdh_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic sdh_rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [31:0] stream_data [2];
  logic stream_frame [2];
  logic stream_oh [2];

  logic odtu_req_valid = 1'b0;
  logic [2:0] odtu_req_trib = 3'd0;
  logic odtu_req_start = 1'b0;
  logic odtu_ready;
  logic odtu_rsp_valid;
  logic [2:0] odtu_rsp_trib;
  logic [127:0] odtu_rsp_data;
  logic odtu_jc_valid;
  logic [2:0] odtu_jc_trib;
  logic [47:0] odtu_jc_data;

  logic [11:0] apb_paddr = 12'h000;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'h0;
  logic [3:0] apb_pstrb = 4'h0;
  logic [2:0] apb_pprot = 3'h0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [143:0] egr_in = '0;
  logic [143:0] egr_out;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  pim dut (
    .core_clk       (core_clk),
    .sdh_clk        (sdh_clk),
    .pclk           (pclk),
    .core_rst_n     (core_rst_n),
    .sdh_rst_n      (sdh_rst_n),
    .presetn        (presetn),
    .stm0_data      (stream_data[0]),
    .stm0_frame     (stream_frame[0]),
    .stm0_oh        (stream_oh[0]),
    .stm1_data      (stream_data[1]),
    .stm1_frame     (stream_frame[1]),
    .stm1_oh        (stream_oh[1]),
    .odtu_req_valid (odtu_req_valid),
    .odtu_req_trib  (odtu_req_trib),
    .odtu_req_start (odtu_req_start),
    .odtu_ready     (odtu_ready),
    .odtu_rsp_valid (odtu_rsp_valid),
    .odtu_rsp_trib  (odtu_rsp_trib),
    .odtu_rsp_data  (odtu_rsp_data),
    .odtu_jc_valid  (odtu_jc_valid),
    .odtu_jc_trib   (odtu_jc_trib),
    .odtu_jc_data   (odtu_jc_data),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .egr_in         (egr_in),
    .egr_out        (egr_out),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  string test_name = "";
  bit failed = 1'b0;

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL test=%s at %0t ps: %s", test_name, $time, message);
    failed = 1'b1;
    $finish;
  endfunction

  // clocks

  real core_period = 7.348;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      core_period = text.atoreal();
    #1.1;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #2.3;
    forever #(SDH_PERIOD / 2.0) sdh_clk = ~sdh_clk;
  end

  initial begin
    #0.7;
    forever #(APB_PERIOD / 2.0) pclk = ~pclk;
  end

  // scenario files

  logic [31:0] config_line [0:10];
  logic [15:0] trib_line [0:MAX_FRAMES*8-1];
  logic [15:0] pointer_line [0:MAX_FRAMES*32-1];
  logic [15:0] expected_line [0:MAX_FRAMES*32-1];
  logic [3:0] service_line [0:MAX_FRAMES*8-1];

  int frames;
  logic [15:0] scenario_map;
  logic [31:0] seed;
  int frames_to_run;

  task automatic load_scenario(string name);
    string prefix;
    prefix = {"tests/cases/", name};
    $readmemh({prefix, ".cfg.hex"}, config_line);
    $readmemh({prefix, ".trib.hex"}, trib_line);
    $readmemh({prefix, ".ptr.hex"}, pointer_line);
    $readmemh({prefix, ".exp.hex"}, expected_line);
    $readmemh({prefix, ".svc.hex"}, service_line);
    frames = int'(config_line[0]);
    scenario_map = config_line[1][15:0];
    seed = config_line[10];
    if (frames < 1 || frames > MAX_FRAMES)
      fail($sformatf("scenario %s has %0d frames", name, frames));
  endtask

  function automatic logic [15:0] pointer_at(int f, int g);
    return pointer_line[f * 32 + g];
  endfunction

  function automatic int act_at(int f, int t);
    if (f < 0)
      return ACT_NONE;
    return int'(trib_line[f * 8 + t][15:14]);
  endfunction

  function automatic bit jump_at(int f, int t);
    if (f < 0)
      return 1'b0;
    return trib_line[f * 8 + t][13];
  endfunction

  function automatic int offset_at(int f, int t);
    if (f < 0)
      return int'(config_line[2 + t]);
    return int'(trib_line[f * 8 + t][9:0]);
  endfunction

  function automatic logic [1:0] service_at(int f, int t);
    return service_line[f * 8 + t][1:0];
  endfunction

  function automatic int expected_state(int f, int g);
    return int'(expected_line[f * 32 + g][15:13]);
  endfunction

  function automatic int width(int t);
    return scenario_map[t / 4] ? 16 : 4;
  endfunction

  function automatic bit mapped(int t);
    return !scenario_map[t / 4] || t % 4 == 0;
  endfunction

  // sdh mapper

  // requests of a tributary out of service can be held back, so that its store neither underflows nor
  // restarts and the first bytes after its return are checked against the resume point
  bit mute_outages = 1'b0;
  bit muted [8];

  int stream_frame_index [2];
  int stream_row [2];
  int stream_word [2];
  bit stream_on [2];
  int stream_delay [2];
  bit single_pulse [2];
  event row_started;

  int vc_count [8];
  int vc_frames [8];
  longint payload_sent [8];
  longint write_origin [8];
  longint generated [8];
  longint horizon [8];
  bit in_service [8];
  logic [7:0] history [8][HISTORY];
  logic [3:0] history_row [8][HISTORY];
  window_t windows [8][$];
  int resume_kind [8];
  int resume_period [8];
  int resume_position [8];

  function automatic void mapper_reset();
    for (int t = 0; t < 8; t++) begin
      int x;
      int frame_size;
      x = width(t);
      frame_size = 9 * 261 * x;
      vc_count[t] = ((6 * 261 * x - 3 * x * offset_at(-1, t)) % frame_size + frame_size) % frame_size;
      generated[t] = 0;
      vc_frames[t] = 0;
      payload_sent[t] = 0;
      write_origin[t] = 0;
      horizon[t] = 0;
      in_service[t] = 1'b0;
      resume_kind[t] = 0;
      windows[t].delete();
    end
    for (int s = 0; s < 2; s++) begin
      stream_frame_index[s] = 0;
      stream_row[s] = 0;
      stream_word[s] = 0;
      stream_on[s] = 1'b0;
      single_pulse[s] = 1'b0;
      stream_data[s] = 32'h0;
      stream_frame[s] = 1'b0;
      stream_oh[s] = 1'b0;
    end
  endfunction

  // A window is a stretch of the byte stream that the store does not receive as sent. Writing stops at
  // stop_at and starts again at close_at. In a shifted window the block stores the bytes at its old offset
  // from open_at to stop_at, so the bench cannot predict them.
  // a stop drops the bytes of a partly filled word, so the store ends a whole number of words after the
  // point where writing last started
  function automatic longint word_stop(int t);
    return generated[t] - (generated[t] - write_origin[t]) % 4;
  endfunction

  function automatic void open_window(int t, bit shifted);
    if (windows[t].size() > 0 && !windows[t][$].closed) begin
      if (!shifted && windows[t][$].stop_at == NEVER)
        windows[t][$].stop_at = word_stop(t);
      return;
    end
    windows[t].push_back('{open_at: generated[t], stop_at: shifted ? NEVER : word_stop(t), close_at: NEVER,
                          close_frame: 0, closed: 1'b0, shifted: shifted});
  endfunction

  function automatic void close_window(int t);
    if (windows[t].size() > 0 && !windows[t][$].closed) begin
      windows[t][$].close_at = generated[t];
      windows[t][$].close_frame = stream_frame_index[t / 4];
      windows[t][$].closed = 1'b1;
      write_origin[t] = generated[t];
    end
  endfunction

  // writing stops where the pointer result takes effect, and starts again at the POH byte of the row that
  // holds J1 after a resync, or of the next VC row after a return to service
  function automatic void period_start(int s, int f);
    for (int t = 4 * s; t < 4 * s + 4; t++) begin
      logic [1:0] service;
      int g;
      bit resync;
      if (!mapped(t))
        continue;
      service = service_at(f, t);
      g = 16 * s + (scenario_map[s] ? 0 : t % 4);
      if (service[1]) begin
        open_window(t, 1'b0);
        resync = f == 0 || in_service[t] || expected_state(f - 1, g) != STATE_NORM ||
                 expected_line[(f - 1) * 32 + g][9:0] != expected_line[f * 32 + g][9:0];
        resume_kind[t] = resync ? 2 : 1;
        resume_period[t] = f;
        resume_position[t] = 3 * width(t) * int'(expected_line[f * 32 + g][9:0]);
      end else if (in_service[t] && !service[0])
        open_window(t, 1'b0);
      if (mute_outages && in_service[t] != service[0])
        muted[t] = !service[0];
      in_service[t] = service[0];
    end
  endfunction

  // path overhead, one recognisable value per row: a 16-byte J1 trace and a B3 and H4 that change with
  // every VC frame, the signal label 0x1B in C2, and fixed values elsewhere
  function automatic logic [7:0] poh_byte(int t, int row, int frame_number);
    string trace;
    trace = "Doorway-PIM trib";
    case (row)
      0: return frame_number % 16 == 0 ? 8'h80 | 8'(t) : trace[frame_number % 16];
      1: return 8'(frame_number * 29 + 7 * t + 1);
      2: return 8'h1B;
      3: return 8'h09;
      4: return 8'hF2;
      5: return 8'(frame_number);
      6: return 8'hF3;
      7: return 8'h3C;
      default: return 8'h4E;
    endcase
  endfunction

  function automatic logic [7:0] next_vc_byte(int t, bit masked, int period, int position);
    int x;
    int row_size;
    int column;
    int vc_row;
    logic [7:0] value;
    x = width(t);
    row_size = 261 * x;
    column = vc_count[t] % row_size;
    vc_row = vc_count[t] / row_size;
    vc_count[t] = (vc_count[t] + 1) % (9 * row_size);
    if (column > 0 && column < x)
      return 8'h00;
    if (resume_kind[t] != 0 && in_service[t] && column == 0 &&
        (resume_kind[t] == 1 || (vc_row == 0 && (period > resume_period[t] || position >= resume_position[t])))) begin
      close_window(t);
      resume_kind[t] = 0;
    end
    if (column == 0) begin
      if (vc_row == 0)
        vc_frames[t]++;
      value = poh_byte(t, vc_row, vc_frames[t]);
    end else begin
      value = prbs_byte(seed, t, 32'(payload_sent[t]));
      payload_sent[t]++;
    end
    history[t][generated[t] % HISTORY] = masked ? 8'hFF : value;
    history_row[t][generated[t] % HISTORY] = column == 0 ? 4'(vc_row + 1) : 4'd0;
    generated[t]++;
    if (in_service[t] && resume_kind[t] == 0)
      horizon[t] = generated[t];
    return value;
  endfunction

  function automatic logic [31:0] map_word(int s);
    int f;
    int r;
    int w;
    logic [31:0] word;
    f = stream_frame_index[s];
    r = stream_row[s];
    w = stream_word[s];
    word = 32'h0;
    for (int j = 0; j < 4; j++) begin
      int c;
      int g;
      int t;
      int x;
      logic [15:0] pointer;
      bit masked;
      logic [7:0] value;
      c = 4 * w + j;
      g = 16 * s + c % 16;
      t = scenario_map[s] ? 4 * s : 4 * s + j;
      x = width(t);
      pointer = pointer_at(f, g);
      masked = pointer == 16'hFFFF && (r == 3 || w >= OVERHEAD_WORDS);
      value = 8'h00;
      if (w < OVERHEAD_WORDS) begin
        if (r == 3 && c < 16)
          value = pointer[15:8];
        else if (r == 3 && c >= 48 && c < 64)
          value = pointer[7:0];
        else if (r == 3 && c >= 96 && act_at(f, t) == ACT_NEGATIVE)
          value = next_vc_byte(t, masked, f, -1);
      end else begin
        int period;
        int position;
        period = r >= 3 ? f : f - 1;
        position = ((r + 6) % 9) * 261 * x + (x == 4 ? w - OVERHEAD_WORDS : 4 * (w - OVERHEAD_WORDS) + j);
        if (!(r == 3 && act_at(f, t) == ACT_POSITIVE && position < 3 * x)) begin
          if (jump_at(period, t) && position == 3 * x * offset_at(period, t)) begin
            vc_count[t] = 0;
            if (!service_at(period, t)[1])
              open_window(t, 1'b1);
          end
          value = next_vc_byte(t, masked, period, position);
        end
      end
      if (masked)
        value = 8'hFF;
      word[31 - 8 * j -: 8] = value;
    end
    return word;
  endfunction

  // raw streams carry the pointer bytes of raw_pointer and a filler in every other byte, in frames of
  // raw_short_words words but for frame raw_full_frame
  bit raw_mode = 1'b0;
  logic [7:0] raw_filler = 8'h00;
  logic [15:0] raw_pointer [32];
  int raw_full_frame = -1;
  int raw_short_words = 3 * ROW_WORDS + 40;

  function automatic logic [31:0] raw_word(int s);
    logic [31:0] word;
    for (int j = 0; j < 4; j++) begin
      int c;
      logic [15:0] pointer;
      c = 4 * stream_word[s] + j;
      pointer = raw_pointer[16 * s + c % 16];
      if (stream_row[s] == 3 && c < 16)
        word[31 - 8 * j -: 8] = pointer[15:8];
      else if (stream_row[s] == 3 && c >= 48 && c < 64)
        word[31 - 8 * j -: 8] = pointer[7:0];
      else
        word[31 - 8 * j -: 8] = raw_filler;
    end
    return word;
  endfunction

  function automatic int raw_length(int s);
    return stream_frame_index[s] == raw_full_frame ? ROWS * ROW_WORDS : raw_short_words;
  endfunction

  always @(negedge sdh_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (stream_on[s] && stream_delay[s] > 0)
        stream_delay[s]--;
      else if (stream_on[s] && raw_mode) begin
        stream_data[s] = raw_word(s);
        stream_frame[s] = stream_row[s] == 0 && stream_word[s] == 0;
        stream_oh[s] = stream_word[s] < OVERHEAD_WORDS;
        stream_word[s]++;
        if (stream_word[s] == ROW_WORDS) begin
          stream_word[s] = 0;
          stream_row[s]++;
          if (s == 0)
            -> row_started;
        end
        if (stream_row[s] * ROW_WORDS + stream_word[s] == raw_length(s)) begin
          stream_word[s] = 0;
          stream_row[s] = 0;
          stream_frame_index[s]++;
          if (s == 0)
            -> row_started;
        end
      end else if (stream_on[s]) begin
        if (stream_row[s] == 3 && stream_word[s] == 0)
          period_start(s, stream_frame_index[s]);
        stream_data[s] = map_word(s);
        stream_frame[s] = stream_row[s] == 0 && stream_word[s] == 0 && (stream_frame_index[s] == 0 || !single_pulse[s]);
        stream_oh[s] = stream_word[s] < OVERHEAD_WORDS;
        stream_word[s]++;
        if (stream_word[s] == ROW_WORDS) begin
          stream_word[s] = 0;
          stream_row[s]++;
          if (s == 0)
            -> row_started;
          if (stream_row[s] == ROWS) begin
            stream_row[s] = 0;
            stream_frame_index[s]++;
            if (stream_frame_index[s] == frames_to_run)
              stream_on[s] = 1'b0;
          end
        end
      end else begin
        stream_data[s] = 32'h0;
        stream_frame[s] = 1'b0;
        stream_oh[s] = 1'b0;
      end
    end
  end

  task automatic start_streams(int skew);
    @(negedge sdh_clk);
    stream_delay[0] = 0;
    stream_delay[1] = skew;
    stream_on[0] = 1'b1;
    stream_on[1] = 1'b1;
  endtask

  task automatic wait_stream(int f, int row, int word);
    while (stream_frame_index[0] < f || (stream_frame_index[0] == f && stream_row[0] < row))
      @(row_started);
    while (stream_frame_index[0] == f && stream_row[0] == row && stream_word[0] < word)
      @(negedge sdh_clk);
  endtask

  // apb master

  bit apb_lock = 1'b0;
  int apb_allowed_waits = 0;
  bit apb_busy = 1'b0;
  bit apb_write_access;
  logic [11:0] apb_address;
  logic [31:0] apb_data;
  logic [3:0] apb_strobe;
  logic [31:0] apb_result;
  bit apb_error;

  task automatic apb_take();
    while (apb_lock)
      @(negedge pclk);
    apb_lock = 1'b1;
  endtask

  task automatic apb_give();
    apb_lock = 1'b0;
  endtask

  // one process owns the bus, so that a transfer is compiled once and not at every call
  always begin
    int waits;
    wait (apb_busy);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = apb_address;
    apb_pwrite = apb_write_access;
    apb_pwdata = apb_write_access ? apb_data : $urandom;
    apb_pstrb = apb_write_access ? apb_strobe : 4'h0;
    apb_pprot = 3'($urandom);
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (!apb_pready) begin
      waits++;
      if (waits > apb_allowed_waits)
        fail($sformatf("apb %s of %03h: no PREADY after %0d wait states", apb_write_access ? "write" : "read",
                       apb_address, waits));
      @(posedge pclk);
    end
    apb_result = apb_prdata;
    apb_error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pstrb = 4'h0;
    apb_busy = 1'b0;
  end

  task automatic apb_transfer_locked(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                     output logic [31:0] read_data, output bit error);
    apb_write_access = write;
    apb_address = address;
    apb_data = data;
    apb_strobe = strobe;
    apb_busy = 1'b1;
    wait (!apb_busy);
    read_data = apb_result;
    error = apb_error;
  endtask

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                              output logic [31:0] read_data, output bit error);
    apb_take();
    apb_transfer_locked(write, address, data, strobe, read_data, error);
    apb_give();
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'h0, 4'h0, data, error);
    if (error)
      fail($sformatf("apb read of %03h: PSLVERR", address));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, strobe, unused, error);
    if (error)
      fail($sformatf("apb write of %08h to %03h: PSLVERR", data, address));
  endtask

  task automatic apb_write_refused(logic [11:0] address, logic [31:0] data, string reason);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, 4'hF, unused, error);
    if (!error)
      fail($sformatf("apb write of %08h to %03h %s: no PSLVERR", data, address, reason));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, value, mask));
  endtask

  task automatic wait_status_clear(int bit_index, int limit_cycles = 400);
    logic [31:0] status;
    for (int i = 0; i < limit_cycles; i++) begin
      apb_read(ADDR_STATUS, status);
      if (!status[bit_index])
        return;
    end
    fail($sformatf("STATUS bit %0d still set", bit_index));
  endtask

  task automatic wait_status_set(int bit_index, int limit_cycles = 40);
    logic [31:0] status;
    for (int i = 0; i < limit_cycles; i++) begin
      apb_read(ADDR_STATUS, status);
      if (status[bit_index])
        return;
    end
    fail($sformatf("STATUS bit %0d never set", bit_index));
  endtask

  // core map as the bench believes it

  logic [9:0] core_map = 10'h0;

  function automatic logic [9:0] map_fields(logic [15:0] value);
    return {value[15:8], value[1:0]};
  endfunction

  function automatic bit enabled_in(logic [9:0] fields, int t);
    return fields[2 + t] && (!fields[t / 4] || t % 4 == 0);
  endfunction

  function automatic int ts_in(logic [9:0] fields, int t);
    return fields[t / 4] ? 2 : 1;
  endfunction

  // bytes that the extractor and write queue may still hold when the bench has already sent them
  function automatic int write_lag(int ts);
    return ts == 2 ? 96 : 24;
  endfunction

  // odtu request driver

  schedule_t schedule = SCHEDULE_OFF;
  int slot_owner [8];
  longint schedule_cycle = 0;
  longint slot_index = 0;
  longint drive_cycle = 0;
  int request_index [8];
  int starts_issued [8];
  int frame_requests [8];
  longint last_start_cycle [8];
  int flood_trib = -1;
  int forced_trib = -1;

  typedef struct packed {
    int trib;
    bit start;
  } forced_request_t;

  forced_request_t request_queue [$];
  int forced_start_trib = -1;
  int forced_plain_trib = -1;
  bit chase_on = 1'b0;
  bit chased [8];

  bit first_ready_pending = 1'b1;
  int first_ready_trib = 0;

  trib_state_t state [8];

  function automatic void driver_reset();
    for (int t = 0; t < 8; t++) begin
      request_index[t] = 0;
      frame_requests[t] = 0;
      last_start_cycle[t] = -1000;
      starts_issued[t] = 0;
      chased[t] = 1'b0;
    end
    request_queue.delete();
  endfunction

  function automatic void set_slot_owners(logic [15:0] map_value);
    for (int s = 0; s < 2; s++) begin
      if (map_value[s]) begin
        slot_owner[4 * s] = 4 * s;
        slot_owner[4 * s + 1] = 4 * s;
        slot_owner[4 * s + 2] = 4 * s + 1;
        slot_owner[4 * s + 3] = 4 * s + 3;
      end else begin
        for (int j = 0; j < 4; j++)
          slot_owner[4 * s + j] = 4 * s + j;
      end
    end
  endfunction

  // a tributary that carries no data gets short server frames, so that it reaches ACTIVE sooner
  function automatic int frame_length(int t);
    int ts;
    ts = ts_in(core_map, t);
    if (!enabled_in(core_map, t) || state[t] == ACTIVE || state[t] == ARMED)
      return REQUESTS_PER_SLOT * ts;
    return FAST_FRAME_REQUESTS * ts;
  endfunction

  function automatic longint slot_cycle(longint i);
    if (schedule == SCHEDULE_BURST)
      return ((i / 64) * 64 * SERVER_FRAME_CYCLES) / (8 * REQUESTS_PER_SLOT) + i % 64;
    return (i * SERVER_FRAME_CYCLES) / (8 * REQUESTS_PER_SLOT);
  endfunction

  function automatic int scheduled_trib();
    int owner;
    owner = -1;
    case (schedule)
      SCHEDULE_REGULAR, SCHEDULE_BURST: begin
        if (slot_index < 8 * REQUESTS_PER_SLOT && schedule_cycle == slot_cycle(slot_index)) begin
          owner = schedule == SCHEDULE_BURST ? slot_owner[(slot_index / 8) % 8] : slot_owner[slot_index % 8];
          slot_index++;
        end
        schedule_cycle++;
        if (schedule_cycle == SERVER_FRAME_CYCLES) begin
          schedule_cycle = 0;
          slot_index = 0;
        end
      end
      SCHEDULE_SATURATED: begin
        owner = slot_owner[slot_index % 8];
        slot_index++;
      end
      default: ;
    endcase
    if (owner >= 0 && muted[owner])
      owner = -1;
    return owner;
  endfunction

  function automatic void issue(int t);
    bit start;
    bit forced;
    forced = t == forced_start_trib;
    forced_start_trib = -1;
    start = (request_index[t] >= frame_requests[t] || forced) && drive_cycle - last_start_cycle[t] >= START_SPACING &&
            t != flood_trib && t != forced_plain_trib;
    forced_plain_trib = -1;
    if (!start && t != flood_trib && state[t] != ACTIVE && request_index[t] >= FAST_FRAME_REQUESTS * ts_in(core_map, t))
      frame_requests[t] = request_index[t];
    if (start) begin
      request_index[t] = 0;
      // a forced two-slot frame runs 8 requests longer, so that its next start comes after that of the
      // single-slot tributary forced just before it, which can then be chased again at once
      frame_requests[t] = forced ? FAST_FRAME_REQUESTS * ts_in(core_map, t) + 8 * (ts_in(core_map, t) - 1) :
                          frame_length(t);
      last_start_cycle[t] = drive_cycle;
      starts_issued[t]++;
      if (!forced)
        chase(t);
    end
    request_index[t]++;
    odtu_req_valid = 1'b1;
    odtu_req_trib = 3'(t);
    odtu_req_start = start;
  endfunction

  // two forced starts right behind a single-slot start, first another single-slot tributary of the same
  // stream and then the two-slot tributary of the other stream, so that the Cm engine takes the two-slot
  // start while the forced single-slot one still waits for the divider
  function automatic void chase(int t);
    int u;
    int next;
    if (!chase_on || request_queue.size() > 0 || ts_in(core_map, t) != 1 || state[t] != ACTIVE)
      return;
    u = t < 4 ? 4 : 0;
    if (!enabled_in(core_map, u) || ts_in(core_map, u) != 2 || state[u] != ACTIVE ||
        drive_cycle - last_start_cycle[u] < START_SPACING)
      return;
    next = -1;
    for (int i = 1; i < 4 && next < 0; i++) begin
      int y;
      y = 4 * (t / 4) + (t + i) % 4;
      if (!chased[y] && enabled_in(core_map, y) && state[y] == ACTIVE &&
          drive_cycle - last_start_cycle[y] >= START_SPACING)
        next = y;
    end
    if (next < 0)
      return;
    chased[next] = 1'b1;
    request_queue.push_back('{trib: next, start: 1'b1});
    request_queue.push_back('{trib: u, start: 1'b1});
  endfunction

  function automatic bit all_chased(int s);
    for (int t = 4 * s; t < 4 * s + 4; t++)
      if (enabled_in(core_map, t) && ts_in(core_map, t) == 1 && !chased[t])
        return 1'b0;
    return 1'b1;
  endfunction

  logic [63:0] noise = 64'h9E37_79B9_7F4A_7C15;

  always @(negedge core_clk) begin
    int t;
    int scheduled;
    drive_cycle++;
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 7);
    noise = noise ^ (noise << 17);
    odtu_req_valid = 1'b0;
    odtu_req_trib = noise[2:0];
    odtu_req_start = noise[3];
    egr_in = {noise[15:0], noise, ~noise};
    if (!odtu_ready) begin
      if (drive_cycle % 3 == 0)
        odtu_req_valid = 1'b1;
    end else begin
      t = -1;
      if (first_ready_pending) begin
        first_ready_pending = 1'b0;
        t = first_ready_trib;
      end
      if (forced_trib >= 0) begin
        t = forced_trib;
        forced_trib = -1;
      end
      if (request_queue.size() > 0) begin
        forced_request_t r;
        r = request_queue.pop_front();
        t = r.trib;
        if (r.start)
          forced_start_trib = t;
        else
          forced_plain_trib = t;
      end
      scheduled = scheduled_trib();
      if (flood_trib >= 0)
        scheduled = flood_trib;
      if (t < 0)
        t = scheduled;
      if (t >= 0)
        issue(t);
    end
  end

  // response, justification control and pass-through monitor

  longint edge_index = 0;
  bit monitor_on = 1'b0;
  request_t pending [$];
  longint monitor_k [8];
  int request_cm [8];
  int announced_cm [8];
  int previous_cm [8];

  bit jc_pending [8];
  bit jc_optional [8];
  longint jc_start_edge [8];
  bit jc_arrived [8];
  int jc_cm [8];
  int jc_cnd [8];
  int jc_running_sum [8];
  int jc_kinds [6];
  int optional_jc_seen [8];
  int optional_jc_missed [8];

  bit start_processed [8];
  trib_state_t start_state [8];
  int start_ts [8];
  int start_cm_old [8];
  bit start_fill_valid [8];
  longint start_fill [8];
  bit start_fill_prev_valid [8];
  longint start_fill_prev [8];
  bit start_uncertain [8];
  bit start_sdh_reset [8];
  bit fill_prev_valid [8];
  longint fill_prev [8];

  int checker_cm [8];
  bit aligned [8];
  bit tolerant [8];
  int tolerant_frame [8];
  bit entry_pending [8];
  longint entry_horizon [8];
  longint next_byte [8];
  longint verified [8];
  longint verified_total [8];
  int alignments [8];
  int restarts [8];
  int faults [8];
  logic [8:0] poh_rows_seen [8];
  longint poh_verified [8];
  logic [7:0] underflow_seen = 8'h0;
  logic [7:0] overflow_seen = 8'h0;

  bit restart_active [8];
  bit restart_for_map [8];
  bit restart_done [8];
  longint restart_from [8];
  longint restart_to [8];

  longint answers = 0;
  int jc_words = 0;
  int cn_checks = 0;
  int alarm_frames = 0;
  longint accepted = 0;
  int max_latency = 0;
  longint saturated_from = NEVER;
  longint saturated_to = NEVER;
  longint saturated_answers = 0;
  longint released_edge = -1;
  bit ready_checked = 1'b1;
  logic [143:0] egr_sample [2];
  int egr_valid = 0;

  function automatic void checker_reset();
    pending.delete();
    for (int t = 0; t < 8; t++) begin
      monitor_k[t] = 0;
      request_cm[t] = 0;
      announced_cm[t] = 0;
      previous_cm[t] = 0;
      jc_running_sum[t] = 0;
      jc_pending[t] = 1'b0;
      jc_arrived[t] = 1'b0;
      start_processed[t] = 1'b0;
      fill_prev_valid[t] = 1'b0;
      checker_cm[t] = 0;
      state[t] = IDLE;
      aligned[t] = 1'b0;
      tolerant[t] = 1'b0;
      entry_pending[t] = 1'b0;
      restart_active[t] = 1'b0;
      demap_reset(t);
    end
  endfunction

  function automatic void schedule_restart(int t, longint from_edge, longint to_edge, bit for_map = 1'b1);
    restart_active[t] = 1'b1;
    restart_for_map[t] = for_map;
    restart_done[t] = 1'b0;
    restart_from[t] = from_edge;
    restart_to[t] = to_edge;
  endfunction

  function automatic void force_restart(int t);
    state[t] = IDLE;
    aligned[t] = 1'b0;
    tolerant[t] = 1'b0;
    entry_pending[t] = 1'b0;
    fill_prev_valid[t] = 1'b0;
    restart_done[t] = 1'b1;
    restarts[t]++;
    demap_on[t] = 1'b0;
    demap_last_valid[t] = 1'b0;
  endfunction

  function automatic bit in_restart_window(int t, longint at_edge);
    return restart_active[t] && at_edge >= restart_from[t] && at_edge < restart_to[t];
  endfunction

  function automatic bit in_map_window(int t, longint at_edge);
    return in_restart_window(t, at_edge) && restart_for_map[t];
  endfunction

  function automatic void accept_request();
    request_t e;
    int t;
    t = int'(odtu_req_trib);
    if (odtu_req_start)
      monitor_k[t] = 0;
    else
      monitor_k[t]++;
    e.edge_index = edge_index;
    e.trib = t;
    e.start = odtu_req_start;
    e.k = monitor_k[t];
    e.enabled = enabled_in(core_map, t);
    e.ts = ts_in(core_map, t);
    e.sdh_reset = !sdh_rst_n;
    if (e.start && e.enabled)
      request_cm[t] = announced_cm[t];
    e.cm = request_cm[t];
    e.horizon = horizon[t];
    pending.push_back(e);
    accepted++;
    if (e.start && (e.enabled || in_map_window(t, edge_index))) begin
      if (jc_pending[t] && !jc_optional[t])
        fail($sformatf("trib %0d: start before the justification control of the previous start", t));
      jc_pending[t] = 1'b1;
      jc_optional[t] = in_map_window(t, edge_index) || !e.enabled;
      jc_start_edge[t] = edge_index;
      jc_arrived[t] = 1'b0;
      start_processed[t] = 1'b0;
    end
  endfunction

  function automatic void try_jc_value_check(int t);
    int cn;
    int nominal;
    int expected;
    int tolerance;
    if (!start_processed[t] || !jc_arrived[t])
      return;
    start_processed[t] = 1'b0;
    jc_arrived[t] = 1'b0;
    if (start_uncertain[t])
      return;
    if (jc_cnd[t] >= start_ts[t])
      fail($sformatf("trib %0d: D moved by %0d with ts %0d", t, jc_cnd[t], start_ts[t]));
    cn = start_ts[t] * jc_cm[t] + jc_cnd[t];
    nominal = nominal_bytes(start_ts[t]);
    case (start_state[t])
      IDLE: begin
        if (start_sdh_reset[t] && cn != 0)
          fail($sformatf("trib %0d: Cn %0d announced while the sdh domain is in reset", t, cn));
        if (cn != 0 && cn != nominal)
          fail($sformatf("trib %0d idle: Cn %0d, expected 0 or %0d", t, cn, nominal));
        if (cn == nominal && state[t] == IDLE)
          state[t] = ARMED;
      end
      ARMED: begin
        if (cn != nominal)
          fail($sformatf("trib %0d armed: Cn %0d, expected %0d", t, cn, nominal));
      end
      ACTIVE: begin
        if (start_fill_valid[t] && start_fill_prev_valid[t] && state[t] == ACTIVE &&
            !(cn == 0 && start_fill[t] < UNDERFLOW_BYTES + write_lag(start_ts[t]))) begin
          expected = start_ts[t] * start_cm_old[t] + int'(start_fill[t] - start_fill_prev[t]) +
                     ((int'(start_fill[t]) - THRESHOLD_BYTES) >>> 3);
          if (expected < 0)
            expected = 0;
          if (expected > start_ts[t] * PAYLOAD_WORDS)
            expected = start_ts[t] * PAYLOAD_WORDS;
          tolerance = start_ts[t] == 2 ? 384 : 96;
          cn_checks++;
          if (cn > expected + tolerance || cn < expected - tolerance)
            fail($sformatf("trib %0d: Cn %0d, expected about %0d (Cm %0d, fill %0d, previous fill %0d)", t, cn,
                           expected, start_cm_old[t], start_fill[t], start_fill_prev[t]));
        end
      end
      FAULT: begin
        if (cn != 0)
          fail($sformatf("trib %0d in fault: Cn %0d announced", t, cn));
      end
      default: ;
    endcase
  endfunction

  function automatic void apply_start(request_t e);
    int t;
    t = e.trib;
    start_cm_old[t] = checker_cm[t];
    checker_cm[t] = e.cm;
    start_state[t] = state[t];
    start_ts[t] = e.ts;
    start_uncertain[t] = in_restart_window(t, e.edge_index);
    start_sdh_reset[t] = e.sdh_reset;
    start_fill_valid[t] = 1'b0;
    case (state[t])
      ARMED: begin
        state[t] = ACTIVE;
        aligned[t] = 1'b0;
        tolerant[t] = 1'b0;
        entry_pending[t] = 1'b1;
        entry_horizon[t] = e.horizon;
      end
      ACTIVE: begin
        start_fill_prev[t] = fill_prev[t];
        start_fill_prev_valid[t] = fill_prev_valid[t];
        fill_prev_valid[t] = 1'b0;
        if (aligned[t] && !tolerant[t] && !has_shifted_window(t)) begin
          start_fill[t] = stored_between(t, next_byte[t], e.horizon);
          start_fill_valid[t] = 1'b1;
          fill_prev[t] = start_fill[t];
          fill_prev_valid[t] = 1'b1;
        end
      end
      FAULT: begin
        if (e.cm == 0) begin
          state[t] = IDLE;
          restarts[t]++;
        end
      end
      default: ;
    endcase
    start_processed[t] = 1'b1;
    try_jc_value_check(t);
  endfunction

  logic [7:0] answer_bytes [16];
  int answer_count;

  function automatic bit stream_matches(int t, longint b);
    if (b < 0 || b + answer_count > generated[t] || b < generated[t] - HISTORY)
      return 1'b0;
    for (int i = 0; i < answer_count; i++)
      if (history[t][(b + i) % HISTORY] != answer_bytes[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic longint search_stream(int t, longint from_byte);
    longint low;
    low = from_byte;
    if (low < generated[t] - HISTORY + 1)
      low = generated[t] - HISTORY + 1;
    if (low < 0)
      low = 0;
    for (longint b = low; b + answer_count <= generated[t]; b++)
      if (stream_matches(t, b))
        return b;
    return -1;
  endfunction

  function automatic bit has_shifted_window(int t);
    foreach (windows[t][w])
      if (windows[t][w].shifted)
        return 1'b1;
    return 1'b0;
  endfunction

  // bytes that reach the store between two points of the stream
  function automatic longint stored_between(int t, longint from_byte, longint upto);
    longint total;
    total = upto - from_byte;
    foreach (windows[t][w])
      if (windows[t][w].closed && windows[t][w].stop_at >= from_byte && windows[t][w].close_at <= upto)
        total -= windows[t][w].close_at - windows[t][w].stop_at;
    return total;
  endfunction

  function automatic void drop_windows_before(int t, longint b);
    while (windows[t].size() > 0 && windows[t][0].closed && windows[t][0].close_at <= b)
      void'(windows[t].pop_front());
  endfunction

  function automatic void align(int t, longint b, int count);
    aligned[t] = 1'b1;
    tolerant[t] = 1'b0;
    next_byte[t] = b + count;
    verified[t] = count;
    verified_total[t] += count;
    alignments[t]++;
    drop_windows_before(t, b);
  endfunction

  function automatic void enter_fault(int t, longint fill);
    state[t] = FAULT;
    aligned[t] = 1'b0;
    tolerant[t] = 1'b0;
    faults[t]++;
    if (fill < 1024)
      underflow_seen[t] = 1'b1;
    else
      overflow_seen[t] = 1'b1;
  endfunction

  function automatic string byte_list(int t, longint from_byte);
    string text;
    text = "";
    for (int i = 0; i < answer_count; i++)
      text = {text, $sformatf("%02h", from_byte < 0 ? answer_bytes[i] : history[t][(from_byte + i) % HISTORY])};
    return text;
  endfunction

  function automatic void check_answer(request_t e, logic [127:0] data);
    int t;
    int n;
    bit uncertain;
    bit all_zero;
    longint fill;
    longint found;
    int lag;
    bit disturbed;
    int shifted;
    int passed;
    longint b;
    bit matched;
    bit beyond;
    logic [8:0] rows_seen;
    int overhead;
    t = e.trib;
    uncertain = 1'b0;
    rows_seen = 9'h0;
    overhead = 0;
    if (restart_active[t]) begin
      if (e.edge_index >= restart_to[t]) begin
        if (!restart_done[t])
          force_restart(t);
        restart_active[t] = 1'b0;
      end else if (e.edge_index >= restart_from[t])
        uncertain = 1'b1;
    end

    if (e.start && e.enabled)
      apply_start(e);

    if (!e.enabled || state[t] != ACTIVE) begin
      if (data != 128'h0)
        fail($sformatf("trib %0d (state %s, %s): answer %h should be all zero", t, state[t].name(),
                       e.enabled ? "enabled" : "disabled", data));
      return;
    end

    n = 16 / e.ts;
    answer_count = 0;
    for (int i = 0; i < n; i++) begin
      bit data_word;
      data_word = is_data(e.k, n, i, e.cm);
      for (int m = 0; m < e.ts; m++) begin
        logic [7:0] value;
        value = data[127 - 8 * (e.ts * i + m) -: 8];
        if (data_word) begin
          answer_bytes[answer_count] = value;
          answer_count++;
        end
        else if (value != 8'h00)
          fail($sformatf("trib %0d request %0d: stuff position %0d carries %02h (Cm %0d)", t, e.k, e.ts * i + m,
                         value, e.cm));
      end
    end
    all_zero = data == 128'h0;

    if (uncertain && all_zero && answer_count > 0) begin
      force_restart(t);
      return;
    end

    if (!aligned[t] && !tolerant[t]) begin
      if (answer_count < MIN_MATCH)
        return;
      found = search_stream(t, 0);
      if (found < 0)
        fail($sformatf("trib %0d: first data %s after activation not found in the stream", t, byte_list(t, -1)));
      if (entry_pending[t] && e.start) begin
        lag = write_lag(e.ts);
        disturbed = 1'b0;
        foreach (windows[t][w])
          if (windows[t][w].shifted && windows[t][w].open_at < entry_horizon[t])
            disturbed = 1'b1;
        fill = stored_between(t, found, entry_horizon[t]);
        if (!disturbed && (fill < THRESHOLD_BYTES || fill > THRESHOLD_BYTES + lag))
          fail($sformatf("trib %0d: read side starts %0d bytes behind the writer, expected %0d to %0d", t, fill,
                         THRESHOLD_BYTES, THRESHOLD_BYTES + lag));
        fill_prev[t] = fill;
        fill_prev_valid[t] = !disturbed;
      end
      entry_pending[t] = 1'b0;
      align(t, found, answer_count);
      return;
    end

    if (tolerant[t]) begin
      if (all_zero && answer_count >= MIN_MATCH) begin
        enter_fault(t, 0);
        return;
      end
      shifted = -1;
      foreach (windows[t][w])
        if (shifted < 0 && windows[t][w].shifted)
          shifted = w;
      if (shifted >= 0 && windows[t][shifted].closed && answer_count >= MIN_MATCH) begin
        found = search_stream(t, windows[t][shifted].close_at);
        if (found >= 0) begin
          align(t, found, answer_count);
          return;
        end
      end
      if (shifted >= 0 && windows[t][shifted].closed &&
          stream_frame_index[t / 4] > windows[t][shifted].close_frame + 3)
        fail($sformatf("trib %0d: stream not found again after the resync of frame %0d", t,
                       windows[t][shifted].close_frame));
      return;
    end

    // the fill here is counted from bytes sent, so it runs ahead of the block's own by up to the write lag
    fill = stored_between(t, next_byte[t], e.horizon);
    lag = write_lag(e.ts);
    if (!has_shifted_window(t) && (fill < 16 || fill - lag > OVERFLOW_BYTES) && !all_zero)
      fail($sformatf("trib %0d request %0d: fill about %0d bytes, expected the store to %s", t, e.k, fill,
                     fill < 16 ? "underflow" : "overflow"));

    b = next_byte[t];
    passed = 0;
    matched = 1'b1;
    beyond = 1'b0;
    shifted = 0;
    for (int i = 0; i < answer_count && matched; i++) begin
      while (passed < windows[t].size() && windows[t][passed].closed && !windows[t][passed].shifted &&
             b == windows[t][passed].stop_at) begin
        b = windows[t][passed].close_at;
        passed++;
      end
      if (passed < windows[t].size() && windows[t][passed].shifted && b >= windows[t][passed].open_at) begin
        shifted = 1;
        matched = 1'b0;
      end else if (passed < windows[t].size() && !windows[t][passed].closed && b >= windows[t][passed].stop_at) begin
        beyond = 1'b1;
        matched = 1'b0;
      end else if (b >= generated[t] || history[t][b % HISTORY] != answer_bytes[i])
        matched = 1'b0;
      else begin
        if (history_row[t][b % HISTORY] != 0) begin
          rows_seen[history_row[t][b % HISTORY] - 1] = 1'b1;
          overhead++;
        end
        b++;
      end
    end
    if (matched) begin
      poh_rows_seen[t] |= rows_seen;
      poh_verified[t] += overhead;
      repeat (passed)
        void'(windows[t].pop_front());
      next_byte[t] = b;
      verified[t] += answer_count;
      verified_total[t] += answer_count;
      return;
    end

    if (all_zero && (has_shifted_window(t) || fill < UNDERFLOW_BYTES + lag || fill + 16 > OVERFLOW_BYTES)) begin
      enter_fault(t, fill);
      return;
    end
    if (shifted) begin
      tolerant[t] = 1'b1;
      aligned[t] = 1'b0;
      return;
    end
    if (beyond)
      fail($sformatf("trib %0d request %0d: data %s read past stream byte %0d, where writing stopped", t, e.k,
                     byte_list(t, -1), windows[t][passed].stop_at));
    fail($sformatf("trib %0d request %0d (Cm %0d): data %s, expected %s at stream byte %0d, fill about %0d", t,
                   e.k, e.cm, byte_list(t, -1), byte_list(t, next_byte[t]), next_byte[t], fill));
  endfunction

  // demapper: each JC word is decoded on its own and its Cm applied to the server frame that the
  // tributary's next start begins. Data words are taken from the bytes the block sends, and a word of zero
  // bytes counts as data only where the stream itself carries zeros and the announced Cm makes it data.

  typedef struct packed {
    longint arrival;
    int cm;
    int cnd;
  } jc_note_t;

  jc_note_t jc_notes [8][$];
  bit demap_on [8];
  int demap_cm [8];
  int demap_ts [8];
  longint demap_k [8];
  longint demap_words [8];
  longint demap_cursor [8];
  bit demap_last_valid [8];
  int demap_last_cm [8];
  int demap_far_cm [8];
  int demap_far_sum [8];
  int demap_frames = 0;
  int demap_changes = 0;
  int demap_steps [3];

  function automatic void demap_reset(int t);
    jc_notes[t].delete();
    demap_far_cm[t] = 0;
    demap_far_sum[t] = 0;
    demap_on[t] = 1'b0;
    demap_last_valid[t] = 1'b0;
  endfunction

  function automatic void demap_jc(int t);
    logic [7:0] jc [6];
    int cm;
    int sum;
    for (int i = 0; i < 6; i++)
      jc[i] = odtu_jc_data[47 - 8 * i -: 8];
    if (crc8({jc[0], jc[1]}) != jc[2])
      fail($sformatf("trib %0d JC word %012h: JC3 is not the CRC-8 of JC1 and JC2", t, odtu_jc_data));
    if (jc[3][7:5] != 3'b000 || jc[4][7:5] != 3'b000 || jc[5][7:5] != 3'b000 ||
        crc5({jc[3][4:0], jc[4][4:0]}) != jc[5][4:0])
      fail($sformatf("trib %0d JC word %012h: D bytes or their CRC-5 are wrong", t, odtu_jc_data));

    // the far end keeps its own Cm(t-1) and D, and takes CnD as the step of D
    cm = jc_decode(odtu_jc_data, demap_far_cm[t]);
    if (cm < 0)
      fail($sformatf("trib %0d JC word %012h: C bits match no inversion pattern of Cm %0d", t, odtu_jc_data,
                     demap_far_cm[t]));
    sum = int'({jc[3][4:0], jc[4][4:0]});
    jc_notes[t].push_back('{arrival: edge_index, cm: cm, cnd: (sum - demap_far_sum[t] + 1024) % 1024});
    demap_far_cm[t] = cm;
    demap_far_sum[t] = sum;
  endfunction

  function automatic void demap_close(int t);
    longint expected;
    if (!demap_on[t])
      return;
    demap_on[t] = 1'b0;
    expected = (demap_k[t] * (16 / demap_ts[t]) * demap_cm[t]) / PAYLOAD_WORDS;
    if (demap_words[t] != expected)
      fail($sformatf("trib %0d: %0d data words in a server frame of %0d requests, Cm %0d gives %0d", t,
                     demap_words[t], demap_k[t], demap_cm[t], expected));
    if (demap_k[t] != REQUESTS_PER_SLOT * demap_ts[t]) begin
      demap_last_valid[t] = 1'b0;
      return;
    end
    demap_frames++;
    if (demap_last_valid[t] && demap_cm[t] != demap_last_cm[t]) begin
      demap_changes++;
      demap_steps[demap_cm[t] == demap_last_cm[t] + 1 ? 0 : demap_cm[t] == demap_last_cm[t] - 1 ? 1 : 2]++;
    end
    demap_last_valid[t] = 1'b1;
    demap_last_cm[t] = demap_cm[t];
  endfunction

  function automatic void demap_response(request_t e, logic [127:0] data, longint cursor_before);
    int t;
    int n;
    t = e.trib;
    if (e.start && e.enabled) begin
      int cm;
      int cnd;
      demap_close(t);
      cm = -1;
      cnd = 0;
      while (jc_notes[t].size() > 0 && jc_notes[t][0].arrival <= e.edge_index) begin
        cm = jc_notes[t][0].cm;
        cnd = jc_notes[t][0].cnd;
        void'(jc_notes[t].pop_front());
      end
      if (cm >= 0 && cnd >= e.ts)
        fail($sformatf("trib %0d: the JC word's D moved by %0d with ts %0d", t, cnd, e.ts));
      demap_on[t] = cm > 0;
      demap_cm[t] = cm;
      demap_ts[t] = e.ts;
      demap_k[t] = 0;
      demap_words[t] = 0;
      demap_cursor[t] = cursor_before;
    end
    if (!demap_on[t])
      return;

    // judged only while the response checker follows the same stream without a gap
    if (!e.enabled || e.ts != demap_ts[t] || state[t] != ACTIVE || !aligned[t] || tolerant[t] ||
        windows[t].size() > 0 || restart_active[t] || cursor_before < 0 || cursor_before != demap_cursor[t]) begin
      demap_on[t] = 1'b0;
      demap_last_valid[t] = 1'b0;
      return;
    end
    n = 16 / e.ts;
    for (int i = 0; i < n; i++) begin
      bit zero;
      bit stream_zero;
      bit sent;
      bit announced;
      zero = 1'b1;
      stream_zero = 1'b1;
      for (int m = 0; m < e.ts; m++) begin
        zero &= data[127 - 8 * (e.ts * i + m) -: 8] == 8'h00;
        stream_zero &= history[t][(demap_cursor[t] + m) % HISTORY] == 8'h00;
      end
      announced = is_data(demap_k[t], n, i, demap_cm[t]);
      sent = !zero || (stream_zero && announced);
      if (sent != announced)
        fail($sformatf("trib %0d request %0d: GMP word %0d sent as %s, but Cm %0d of the previous JC word makes it %s",
                       t, demap_k[t], i, sent ? "data" : "stuff", demap_cm[t], announced ? "data" : "stuff"));
      if (sent) begin
        demap_cursor[t] += e.ts;
        demap_words[t]++;
      end
    end
    demap_k[t]++;
  endfunction

  function automatic void check_response_port();
    request_t e;
    int latency;
    longint cursor_before;
    if (pending.size() > 0 && pending[0].edge_index + LATENCY == edge_index) begin
      e = pending.pop_front();
      if (!odtu_rsp_valid)
        fail($sformatf("trib %0d request of edge %0d: no answer %0d cycles later", e.trib, e.edge_index, LATENCY));
      if (int'(odtu_rsp_trib) != e.trib)
        fail($sformatf("answer for trib %0d carries trib %0d", e.trib, odtu_rsp_trib));
      latency = int'(edge_index - e.edge_index);
      if (latency > max_latency)
        max_latency = latency;
      answers++;
      if (e.edge_index >= saturated_from && e.edge_index < saturated_to)
        saturated_answers++;
      cursor_before = aligned[e.trib] && !tolerant[e.trib] && state[e.trib] == ACTIVE ? next_byte[e.trib] : -1;
      check_answer(e, odtu_rsp_data);
      demap_response(e, odtu_rsp_data, cursor_before);
    end else if (odtu_rsp_valid)
      fail($sformatf("answer for trib %0d without an accepted request %0d cycles before", odtu_rsp_trib, LATENCY));
  endfunction

  function automatic void check_jc_port();
    int t;
    int cm;
    int sum;
    logic [47:0] expected;
    if (odtu_jc_valid) begin
      t = int'(odtu_jc_trib);
      if (!jc_pending[t])
        fail($sformatf("justification control for trib %0d without a start", t));
      cm = jc_decode(odtu_jc_data, previous_cm[t]);
      if (cm < 0)
        fail($sformatf("trib %0d justification control %012h: indication %02b, C bits not %0d with its pattern", t,
                       odtu_jc_data, odtu_jc_data[33:32], previous_cm[t]));
      sum = jc_sum(odtu_jc_data);
      expected = jc_word(cm, previous_cm[t], sum);
      if (odtu_jc_data != expected)
        fail($sformatf("trib %0d justification control %012h, expected %012h (Cm %0d, previous %0d, D %0d)", t,
                       odtu_jc_data, expected, cm, previous_cm[t], sum));
      jc_words++;
      jc_kinds[jc_kind(cm - previous_cm[t])]++;
      demap_jc(t);
      if (jc_optional[t])
        optional_jc_seen[t]++;
      previous_cm[t] = cm;
      announced_cm[t] = cm;
      jc_pending[t] = 1'b0;
      jc_cm[t] = cm;
      jc_cnd[t] = (sum - jc_running_sum[t] + 1024) % 1024;
      jc_running_sum[t] = sum;
      jc_arrived[t] = !jc_optional[t];
      try_jc_value_check(t);
    end
    for (int i = 0; i < 8; i++) begin
      if (jc_pending[i] && edge_index > jc_start_edge[i] + JC_WINDOW) begin
        if (!jc_optional[i])
          fail($sformatf("trib %0d: no justification control within %0d cycles of the start", i, JC_WINDOW));
        jc_pending[i] = 1'b0;
        optional_jc_missed[i]++;
      end
    end
  endfunction

  // words by the change of Cm: none, +1, -1, +2, -2, other
  function automatic int jc_kind(int step);
    case (step)
      0: return 0;
      1: return 1;
      -1: return 2;
      2: return 3;
      -2: return 4;
      default: return 5;
    endcase
  endfunction

  // odtu_ready rises from the fourth to the thirteenth edge after the core domain leaves reset, which is
  // the second edge after the pin is released, or the release itself in test_mode
  function automatic int ready_delay();
    return test_mode ? READY_EARLIEST : READY_EARLIEST + 2;
  endfunction

  // the core takes the map that MAP reads back again before odtu_ready rises, so core_map stays
  realtime core_fall_time = 0.0;
  realtime apb_release_time = 0.0;
  bit ready_exact = 1'b0;

  always @(negedge core_rst_n) begin
    checker_reset();
    driver_reset();
    released_edge = -1;
    core_fall_time = $realtime;
  end

  always @(posedge presetn)
    apb_release_time = $realtime;

  // after a long reset the pclk domain has its transfer up before the core leaves reset, and the core then
  // applies the map at the third edge and raises odtu_ready at the fourth
  always @(posedge core_rst_n)
    ready_exact = presetn && apb_release_time < core_fall_time && $realtime - core_fall_time > 16 * APB_PERIOD;

  always @(posedge core_clk) begin
    edge_index++;
    if (monitor_on && !failed) begin
      if (!core_rst_n) begin
        if (odtu_ready)
          fail("odtu_ready high during core reset");
        if (odtu_rsp_valid || odtu_jc_valid)
          fail("odtu outputs valid during core reset");
        if (egr_out != '0)
          fail($sformatf("egr_out %h during core reset", egr_out));
        ready_checked = 1'b0;
        egr_valid = 0;
      end else begin
        if (released_edge < 0)
          released_edge = edge_index;
        if (!ready_checked && odtu_ready) begin
          if (edge_index - released_edge < ready_delay() || (ready_exact && edge_index - released_edge != ready_delay()))
            fail($sformatf("odtu_ready rose at edge %0d after the release of core_rst_n, expected %0d%s",
                           edge_index - released_edge, ready_delay(), ready_exact ? " exactly" : " at the earliest"));
          ready_checked = 1'b1;
        end
        if (!ready_checked && edge_index - released_edge >= ready_delay() + READY_LATEST - READY_EARLIEST)
          fail($sformatf("odtu_ready still low %0d edges after the release of core_rst_n", edge_index - released_edge));
        if (egr_valid >= 2 && egr_out != egr_sample[1])
          fail($sformatf("egr_out %h, expected %h", egr_out, egr_sample[1]));
        egr_sample[1] = egr_sample[0];
        egr_sample[0] = egr_in;
        if (egr_valid < 2 && (odtu_ready || egr_valid > 0))
          egr_valid++;
        if (odtu_req_valid && odtu_ready)
          accept_request();
        check_response_port();
        check_jc_port();
      end
    end
  end

  // sdh reset seen from the read side

  // the core sees the fall at the second or third core edge after it and restarts every tributary at the
  // next edge, so a request on the pins at the second edge may still be served and every later one finds
  // the tributary in IDLE
  longint sdh_fall_edge = -1;

  always @(negedge sdh_rst_n) begin
    sdh_fall_edge = edge_index + 1;
    if (monitor_on)
      for (int t = 0; t < 8; t++)
        schedule_restart(t, sdh_fall_edge + SDH_RESET_SEEN, sdh_fall_edge + SDH_RESET_SEEN + 1, 1'b0);
  end

  // alarms

  bit alarm_checks = 1'b1;
  int alarm_lop_from = -1;
  int alarm_lop_to = -1;
  logic [31:0] alarm_mask = 32'hFFFF_FFFF;
  logic [31:0] alarm_force_lop = 32'h0;
  logic [31:0] lop_sticky_expected = 32'hFFFF_FFFF;
  logic [31:0] ais_sticky_expected = 32'h0;
  logic [31:0] last_lop = 32'h0;
  logic [31:0] last_ais = 32'h0;
  int last_alarm_frame = -1;
  int sticky_clear_frame = 2;
  int sticky_clear_again = -1;

  function automatic void expected_alarms(int f, output logic [31:0] lop, output logic [31:0] ais);
    lop = 32'h0;
    ais = 32'h0;
    for (int g = 0; g < 32; g++) begin
      int value;
      value = expected_state(f, g);
      lop[g] = value == STATE_LOP || value == STATE_LOPC;
      ais[g] = value == STATE_AIS || value == STATE_AISC;
    end
    if (f >= alarm_lop_from && f < alarm_lop_to) begin
      lop = 32'hFFFF_FFFF;
      ais = 32'h0;
    end
    lop = lop | alarm_force_lop;
    ais = ais & ~alarm_force_lop;
  endfunction

  task automatic alarm_monitor();
    logic [31:0] lop;
    logic [31:0] ais;
    logic [31:0] lop_read;
    logic [31:0] ais_read;
    logic [31:0] sticky;
    wait_stream(0, 1, 0);
    apb_expect(ADDR_LOP, 32'hFFFF_FFFF);
    apb_expect(ADDR_AIS, 32'h0);
    for (int f = 0; f < frames_to_run; f++) begin
      wait_stream(f, ALARM_ROW, 0);
      if (!alarm_checks)
        continue;
      expected_alarms(f, lop, ais);
      apb_read(ADDR_LOP, lop_read);
      apb_read(ADDR_AIS, ais_read);
      last_lop = lop_read;
      last_ais = ais_read;
      last_alarm_frame = f;
      alarm_frames++;
      if (((lop_read ^ lop) & alarm_mask) != 0 || ((ais_read ^ ais) & alarm_mask) != 0)
        fail($sformatf("frame %0d alarms: LOP %08h AIS %08h, expected LOP %08h AIS %08h (mask %08h)", f, lop_read,
                       ais_read, lop, ais, alarm_mask));
      lop_sticky_expected |= lop;
      ais_sticky_expected |= ais;
      apb_read(ADDR_LOP_STICKY, sticky);
      if (((sticky ^ lop_sticky_expected) & alarm_mask) != 0)
        fail($sformatf("frame %0d: LOP_STICKY %08h, expected %08h", f, sticky, lop_sticky_expected));
      apb_read(ADDR_AIS_STICKY, sticky);
      if (((sticky ^ ais_sticky_expected) & alarm_mask) != 0)
        fail($sformatf("frame %0d: AIS_STICKY %08h, expected %08h", f, sticky, ais_sticky_expected));
      if (f == sticky_clear_frame || f == sticky_clear_again) begin
        apb_write(ADDR_LOP_STICKY, 32'hFFFF_FFFF);
        apb_read(ADDR_AIS_STICKY, sticky);
        if (((sticky ^ ais_sticky_expected) & alarm_mask) != 0)
          fail($sformatf("frame %0d: LOP_STICKY clear left AIS_STICKY %08h, expected %08h", f, sticky,
                         ais_sticky_expected));
        apb_write(ADDR_AIS_STICKY, 32'hFFFF_FFFF);
        lop_sticky_expected = lop;
        ais_sticky_expected = ais;
      end
    end
  endtask

  // justification counters against the expected pointer values

  function automatic logic [31:0] expected_just(int t);
    int g;
    int positive;
    int negative;
    positive = 0;
    negative = 0;
    g = 16 * (t / 4) + (scenario_map[t / 4] ? 0 : t % 4);
    if (mapped(t))
      for (int f = 1; f < frames_to_run; f++) begin
        int earlier;
        int later;
        earlier = int'(expected_line[(f - 1) * 32 + g][9:0]);
        later = int'(expected_line[f * 32 + g][9:0]);
        if (expected_state(f - 1, g) != STATE_NORM || expected_state(f, g) != STATE_NORM || service_at(f, t)[1])
          continue;
        if (later == (earlier + 1) % 783)
          positive++;
        else if (earlier == (later + 1) % 783)
          negative++;
      end
    return {16'(negative), 16'(positive)};
  endfunction

  task automatic check_justification_counters();
    logic [31:0] value;
    apb_write(ADDR_SNAP, 32'h1);
    wait_status_clear(3);
    for (int t = 0; t < 8; t++) begin
      apb_read(ADDR_JUST + 12'(4 * t), value);
      if (value != expected_just(t))
        fail($sformatf("JUST_%0d reads %08h, expected %08h", t, value, expected_just(t)));
    end
  endtask

  // test steps

  function automatic bit all_active(int min_bytes);
    for (int t = 0; t < 8; t++)
      if (enabled_in(core_map, t) && (state[t] != ACTIVE || !aligned[t] || verified[t] < min_bytes))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string trib_summary();
    string text;
    text = "";
    for (int t = 0; t < 8; t++)
      text = {text, $sformatf(" %0d:%s%s/%0d", t, state[t].name(), aligned[t] ? "" : "?", verified[t])};
    return text;
  endfunction

  task automatic wait_all_active(int min_bytes);
    logic [31:0] states;
    logic [31:0] expected;
    while (!all_active(min_bytes))
      repeat (64) @(posedge core_clk);
    expected = 32'h0;
    for (int t = 0; t < 8; t++)
      if (enabled_in(core_map, t))
        expected[2 * t +: 2] = 2'd2;
    apb_read(ADDR_TRIB_STATE, states);
    if (states != expected)
      fail($sformatf("TRIB_STATE %08h with every enabled trib active, expected %08h", states, expected));
  endtask

  task automatic change_map(logic [15:0] value);
    logic [9:0] fields;
    fields = map_fields(value);
    for (int t = 0; t < 8; t++)
      if (enabled_in(fields, t) != enabled_in(core_map, t) || ts_in(fields, t) != ts_in(core_map, t))
        schedule_restart(t, edge_index, NEVER);
    apb_write(ADDR_MAP, {16'h0, value});
    wait_status_clear(0);
    repeat (16) @(posedge core_clk);
    core_map = fields;
    for (int t = 0; t < 8; t++)
      if (restart_active[t] && restart_to[t] == NEVER)
        restart_to[t] = edge_index;
  endtask

  task automatic bring_up(int skew, bit write_map = 1'b1);
    fork
      begin
        #95.3 presetn = 1'b1;
      end
      begin
        #121.9 sdh_rst_n = 1'b1;
      end
      begin
        #143.2 core_rst_n = 1'b1;
      end
    join
    wait (odtu_ready);
    apb_expect(ADDR_ID, ID_VALUE);
    if (write_map) begin
      apb_expect(ADDR_MAP, 32'h0);
      change_map(scenario_map);
      apb_expect(ADDR_MAP, {16'h0, scenario_map});
    end
    set_slot_owners(scenario_map);
    #1000;
    start_streams(skew);
    if (schedule == SCHEDULE_OFF)
      schedule = SCHEDULE_REGULAR;
    fork
      alarm_monitor();
    join_none
  endtask

  task automatic drain();
    schedule = SCHEDULE_OFF;
    flood_trib = -1;
    repeat (LATENCY + JC_WINDOW + 4) @(posedge core_clk);
    if (pending.size() != 0)
      fail($sformatf("%0d answers outstanding", pending.size()));
  endtask

  task automatic finish_checks(logic [7:0] active_tribs, int min_bytes);
    drain();
    for (int t = 0; t < 8; t++)
      if (active_tribs[t] && (state[t] != ACTIVE || !aligned[t] || verified[t] < min_bytes))
        fail($sformatf("trib %0d not running at the end:%s", t, trib_summary()));
  endtask

  function automatic logic [7:0] enabled_mask();
    logic [7:0] mask;
    for (int t = 0; t < 8; t++)
      mask[t] = enabled_in(core_map, t);
    return mask;
  endfunction

  task automatic wait_starts(int count);
    int target [8];
    bit waiting;
    for (int t = 0; t < 8; t++)
      target[t] = starts_issued[t] + count;
    do begin
      repeat (64) @(posedge core_clk);
      waiting = 1'b0;
      for (int t = 0; t < 8; t++)
        if (enabled_in(core_map, t) && starts_issued[t] < target[t])
          waiting = 1'b1;
    end while (waiting);
  endtask

  // sdh reset at a set phase of core_clk, with a request in every cycle around the fall
  function automatic bit frames_quiet();
    for (int t = 0; t < 8; t++)
      if (enabled_in(core_map, t) && (request_index[t] < 24 || request_index[t] + 24 > frame_requests[t]))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic reset_sdh_at_phase(real before_edge);
    logic [7:0] running;
    int zero_before;
    running = 8'h0;
    for (int t = 0; t < 8; t++)
      running[t] = enabled_in(core_map, t) && state[t] == ACTIVE && aligned[t];
    if (running == 8'h0)
      fail("no active trib for the sdh reset");
    alarm_checks = 1'b0;
    apb_write(ADDR_TRIB_FAULT, 32'hFFFF_FFFF);
    apb_expect(ADDR_TRIB_FAULT, 32'h0);
    schedule = SCHEDULE_REGULAR;
    do
      @(negedge core_clk);
    while (!frames_quiet());
    slot_index = 0;
    schedule = SCHEDULE_SATURATED;
    repeat (8) @(posedge core_clk);
    #(core_period - before_edge) sdh_rst_n = 1'b0;
    repeat (SDH_RESET_SEEN + 12) @(posedge core_clk);
    #1.0;
    schedule = SCHEDULE_OFF;
    repeat (LATENCY + 2) @(posedge core_clk);
    for (int t = 0; t < 8; t++)
      if (running[t] && (state[t] != IDLE || restarts[t] == 0))
        fail($sformatf("trib %0d did not restart at the sdh reset:%s", t, trib_summary()));
    apb_expect(ADDR_TRIB_STATE, 32'h0);
    apb_expect(ADDR_TRIB_FAULT, 32'h0);
    apb_expect(ADDR_STATUS, 32'h4, 32'h7);
    #2.9 sdh_rst_n = 1'b1;
    wait_status_clear(2);
    apb_expect(ADDR_TRIB_FAULT, 32'h0);
    drain();
  endtask

  task automatic test_workload();
    bring_up(0);
    wait_all_active(2000);

    // a pause of every tributary takes the next Cm well above nominal, so that q reaches 8
    for (int t = 0; t < 8; t++)
      muted[t] = 1'b1;
    repeat (1100) @(negedge core_clk);
    for (int t = 0; t < 8; t++)
      muted[t] = 1'b0;
    wait_starts(2);
    repeat (1000) @(posedge core_clk);
    #1.0;
    slot_index = 0;
    saturated_from = edge_index + 1;
    saturated_answers = 0;
    schedule = SCHEDULE_SATURATED;
    repeat (2000) @(posedge core_clk);
    #1.0;
    schedule = SCHEDULE_OFF;
    saturated_to = edge_index + 1;
    finish_checks(enabled_mask(), 2000);
    check_justification_counters();
    for (int t = 0; t < 8; t++)
      if (poh_rows_seen[t] != 9'h1FF)
        fail($sformatf("trib %0d: POH rows %03h checked in the byte stream, expected all nine", t, poh_rows_seen[t]));
    $display("FIGURE answer_rate_pct %0d", (saturated_answers * 100) / (saturated_to - saturated_from));
    $display("FIGURE max_latency_cycles %0d", max_latency);
  endtask

  task automatic test_pointer(int skew);
    logic [7:0] running;
    bring_up(skew);
    wait_stream(frames_to_run - 1, ALARM_ROW + 1, 0);
    check_justification_counters();
    // a tributary that returned to service in the frame before the last must be running again
    running = 8'h0;
    for (int t = 0; t < 8; t++)
      running[t] = enabled_in(core_map, t) && service_at(frames_to_run - 1, t) == 2'b01 &&
                   service_at(frames_to_run - 2, t)[0];
    finish_checks(running, 500);
    for (int t = 0; t < 8; t++)
      if (enabled_in(core_map, t) && alignments[t] == 0)
        fail($sformatf("trib %0d never carried data:%s", t, trib_summary()));
    if (demap_changes < 4)
      fail($sformatf("the demapper saw Cm change in %0d of %0d server frames", demap_changes, demap_frames));
    if (jc_kinds[1] + jc_kinds[3] == 0 || jc_kinds[2] + jc_kinds[4] == 0)
      fail($sformatf("JC words with a step of one or two: %0d up, %0d down, expected both", jc_kinds[1] + jc_kinds[3],
                     jc_kinds[2] + jc_kinds[4]));
    for (int t = 0; t < 8; t++)
      if (enabled_in(core_map, t) && poh_rows_seen[t] != 9'h1FF)
        fail($sformatf("trib %0d: POH rows %03h checked in the byte stream, expected all nine", t, poh_rows_seen[t]));
  endtask

  task automatic test_reset_sdh();
    logic [31:0] states;
    int reset_frame;
    int restarts_before [8];
    bring_up(300);
    wait_all_active(2000);
    chase_on = 1'b1;
    while (!all_chased(0) || !all_chased(1))
      repeat (64) @(posedge core_clk);
    chase_on = 1'b0;
    wait_starts(1);
    repeat (1000) @(posedge core_clk);
    reset_frame = stream_row[0] < 8 ? stream_frame_index[0] : stream_frame_index[0] + 1;
    wait_stream(reset_frame, 8, 200);
    for (int t = 0; t < 8; t++)
      restarts_before[t] = restarts[t];
    alarm_lop_from = reset_frame + 1;
    alarm_lop_to = reset_frame + 3;
    #3.1 sdh_rst_n = 1'b0;
    lop_sticky_expected = 32'hFFFF_FFFF;
    wait_status_set(2);
    apb_write_refused(ADDR_SNAP, 32'h1, "while the sdh domain is in reset");
    apb_read(ADDR_TRIB_STATE, states);
    if (states != 32'h0)
      fail($sformatf("TRIB_STATE %08h during sdh reset", states));
    // the pulse of the next frame is sampled at the first edge after the domain leaves reset, and a pulse
    // one edge earlier would not be seen
    wait_stream(reset_frame, 8, ROW_WORDS - 3);
    @(posedge sdh_clk);
    #1.3 sdh_rst_n = 1'b1;
    forced_trib = 1;
    wait_status_clear(2);
    wait_all_active(2000);
    finish_checks(enabled_mask(), 2000);
    for (int t = 0; t < 8; t++)
      if (enabled_in(core_map, t) && restarts[t] == restarts_before[t])
        fail($sformatf("trib %0d did not restart after the sdh reset", t));
    apb_expect(ADDR_MAP, {16'h0, scenario_map});
  endtask

  // the map in force after a core reset is the one MAP reads back, here a VC-4-16c on stream 0, with no
  // MAP write after the reset
  task automatic test_reset_core();
    bring_up(0);
    wait_all_active(2000);
    repeat (5077) @(posedge core_clk);
    #2.2 core_rst_n = 1'b0;
    wait_status_set(1);
    apb_write_refused(ADDR_MAP, 32'h0000_0F00, "while the core domain is in reset");
    apb_expect(ADDR_MAP, {16'h0, scenario_map});
    repeat (150) @(posedge core_clk);
    first_ready_trib = 0;
    first_ready_pending = 1'b1;
    #3.3 core_rst_n = 1'b1;
    wait (odtu_ready);
    wait_status_clear(1);
    apb_expect(ADDR_MAP, {16'h0, scenario_map});
    wait_all_active(2000);
    finish_checks(enabled_mask(), 2000);
    if (alignments[0] < 2)
      fail($sformatf("the two-slot trib did not run again after the core reset:%s", trib_summary()));
    apb_expect(ADDR_MAP, {16'h0, scenario_map});
  endtask

  task automatic test_reset_apb();
    logic [15:0] old_map;
    logic [15:0] new_map;
    logic [31:0] value;
    bit error;
    bit core_new;
    bit sdh_new;
    logic [31:0] first_read;
    int presetn_frame;
    longint observe_from;
    old_map = scenario_map;
    new_map = 16'h1F02;
    bring_up(0);
    wait_all_active(2000);
    wait_stream(stream_frame_index[0], ALARM_ROW + 1, 0);
    presetn_frame = stream_frame_index[0];
    alarm_mask = 32'hFFF0_FFFF;
    for (int t = 4; t < 8; t++)
      schedule_restart(t, edge_index, NEVER);

    apb_take();
    apb_transfer_locked(1'b1, ADDR_MAP, {16'h0, new_map}, 4'hF, value, error);
    if (error)
      fail("MAP write refused before presetn");
    #3.0 presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #2.0 presetn = 1'b1;
    apb_allowed_waits = PRESETN_WAITS;
    apb_transfer_locked(1'b0, ADDR_MAP, 32'h0, 4'h0, value, error);
    apb_allowed_waits = 0;
    if (error || (value != {16'h0, old_map} && value != {16'h0, new_map}))
      fail($sformatf("first access after presetn: MAP %08h, PSLVERR %0d, expected the old or the new map", value,
                     error));
    first_read = value;
    apb_give();
    lop_sticky_expected = last_lop;
    ais_sticky_expected = last_ais;
    wait_status_clear(0);

    repeat (300) @(posedge core_clk);
    observe_from = edge_index;
    for (int t = 4; t < 8; t++) begin
      optional_jc_seen[t] = 0;
      optional_jc_missed[t] = 0;
    end
    while (optional_jc_seen[5] + optional_jc_missed[5] == 0 || optional_jc_seen[6] + optional_jc_missed[6] == 0 ||
           optional_jc_seen[7] + optional_jc_missed[7] == 0 || last_alarm_frame <= presetn_frame)
      repeat (64) @(posedge core_clk);
    core_new = optional_jc_missed[5] > 0;
    for (int t = 5; t < 8; t++)
      if ((optional_jc_missed[t] > 0) != core_new || (optional_jc_seen[t] > 0) == core_new)
        fail($sformatf("core map after presetn is a mix: trib %0d starts answered %0d, unanswered %0d", t,
                       optional_jc_seen[t], optional_jc_missed[t]));
    sdh_new = last_lop[17];
    if (last_lop[19:17] != {3{sdh_new}})
      fail($sformatf("sdh map after presetn is a mix: LOP %08h", last_lop));
    if (core_new != sdh_new)
      fail($sformatf("after presetn the core has the %s map and the sdh domain the %s map", core_new ? "new" : "old",
                     sdh_new ? "new" : "old"));
    $display("presetn during the map transfer left the %s map", core_new ? "new" : "old");
    if (first_read != {16'h0, core_new ? new_map : old_map})
      fail($sformatf("MAP read %08h after presetn, while the %s map is in force", first_read, core_new ? "new" : "old"));

    if (core_new) begin
      core_map = map_fields(new_map);
      alarm_force_lop = 32'h000E_0000;
      for (int t = 4; t < 8; t++)
        restart_to[t] = edge_index;
    end else begin
      for (int t = 4; t < 8; t++) begin
        if (restart_done[t])
          fail($sformatf("trib %0d restarted although the old map stayed", t));
        restart_active[t] = 1'b0;
      end
    end
    alarm_mask = 32'hFFFF_FFFF;
    repeat (SERVER_FRAME_CYCLES / 2) @(posedge core_clk);
    finish_checks(core_new ? 8'h0F : 8'hFF, 2000);
    apb_expect(ADDR_MAP, {16'h0, core_new ? new_map : old_map});
  endtask

  task automatic test_back_to_back();
    schedule = SCHEDULE_BURST;
    bring_up(5);
    wait_all_active(2000);
    repeat (SERVER_FRAME_CYCLES) @(posedge core_clk);
    finish_checks(enabled_mask(), 2000);
  endtask

  task automatic flood(int t, int cycles);
    @(negedge core_clk);
    flood_trib = t;
    repeat (cycles) @(negedge core_clk);
    flood_trib = -1;
  endtask

  task automatic test_underflow_overflow();
    logic [31:0] states;
    logic [31:0] value;
    bit error;
    longint pause_from;
    bring_up(0);
    wait_all_active(2000);
    apb_expect(ADDR_TRIB_FAULT, 32'h0);

    muted[6] = 1'b1;
    muted[1] = 1'b1;
    muted[3] = 1'b1;
    pause_from = edge_index;
    flood(2, 400);
    repeat (LATENCY + 2) @(posedge core_clk);
    if (faults[2] != 1 || !underflow_seen[2])
      fail($sformatf("trib 2 did not underflow:%s", trib_summary()));
    apb_read(ADDR_TRIB_STATE, states);
    if (states[5:4] != 2'd3)
      fail($sformatf("TRIB_STATE %08h while trib 2 is in fault", states));
    apb_expect(ADDR_TRIB_FAULT, 32'h0000_0004);
    flood(5, 300);

    // the first request after the pause finds the overflow, and the start and the burst behind it must see
    // the fault at once
    repeat (2400) @(negedge core_clk);
    request_queue.push_back('{trib: 6, start: 1'b0});
    request_queue.push_back('{trib: 6, start: 1'b1});
    muted[6] = 1'b0;
    flood(6, 8);
    request_queue.push_back('{trib: 1, start: 1'b0});
    request_queue.push_back('{trib: 1, start: 1'b1});
    muted[1] = 1'b0;
    flood(1, 8);

    // a pause of 6,000 cycles lets the writer of trib 3 lead by more than 4096 bytes
    while (edge_index < pause_from + 6000)
      @(negedge core_clk);
    request_queue.push_back('{trib: 3, start: 1'b0});
    muted[3] = 1'b0;
    repeat (LATENCY + 2) @(posedge core_clk);
    repeat (4) @(posedge pclk);
    for (int t = 0; t < 8; t++)
      if (faults[t] != (t == 1 || t == 2 || t == 3 || t == 5 || t == 6 ? 1 : 0) || underflow_seen != 8'h24 ||
          overflow_seen != 8'h4A)
        fail($sformatf("faults after floods and pauses:%s", trib_summary()));
    apb_expect(ADDR_TRIB_FAULT, 32'h0000_4A24);
    apb_write(ADDR_TRIB_FAULT, 32'hFFFF_FFFF, 4'b0001);
    apb_expect(ADDR_TRIB_FAULT, 32'h0000_4A00);
    apb_write(ADDR_TRIB_FAULT, 32'h0000_0000);
    apb_expect(ADDR_TRIB_FAULT, 32'h0000_4A00);
    apb_write(ADDR_TRIB_FAULT, 32'h0000_BFFF);
    apb_expect(ADDR_TRIB_FAULT, 32'h0000_4000);
    apb_write(ADDR_TRIB_FAULT, 32'h0000_4000, 4'b0010);
    apb_expect(ADDR_TRIB_FAULT, 32'h0);

    // the fault toggles of four tributaries stay at 1 through presetn and must not set the sticky bits again
    apb_take();
    #3.0 presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #2.0 presetn = 1'b1;
    apb_allowed_waits = PRESETN_WAITS;
    apb_transfer_locked(1'b0, ADDR_TRIB_FAULT, 32'h0, 4'h0, value, error);
    apb_allowed_waits = 0;
    apb_give();
    if (error || value != 32'h0)
      fail($sformatf("first access after presetn: TRIB_FAULT %08h, PSLVERR %0d, expected 0", value, error));
    lop_sticky_expected = last_lop;
    ais_sticky_expected = last_ais;
    repeat (8) @(posedge pclk);
    apb_expect(ADDR_TRIB_FAULT, 32'h0);

    wait_all_active(2000);
    finish_checks(enabled_mask(), 2000);
    for (int t = 0; t < 8; t++)
      if (faults[t] != (t == 1 || t == 2 || t == 3 || t == 5 || t == 6 ? 1 : 0))
        fail($sformatf("trib %0d: %0d faults", t, faults[t]));
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];
    logic [31:0] value;
    logic [31:0] saved;
    bit error;
    unmapped = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h060, 12'h07C, 12'h100, 12'h800, 12'hFFC};
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_LOP, ADDR_AIS, ADDR_TRIB_STATE, ADDR_JUST, ADDR_JUST + 12'h1C};
    sticky_clear_frame = -1;
    bring_up(9, 1'b0);
    schedule = SCHEDULE_OFF;

    apb_expect(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_MAP, 32'h0);
    apb_expect(ADDR_LOP, 32'hFFFF_FFFF);
    apb_expect(ADDR_AIS, 32'h0);
    apb_expect(ADDR_LOP_STICKY, 32'hFFFF_FFFF);
    apb_expect(ADDR_AIS_STICKY, 32'h0);
    apb_expect(ADDR_TRIB_STATE, 32'h0);
    apb_expect(ADDR_TRIB_FAULT, 32'h0);
    for (int t = 0; t < 8; t++)
      apb_expect(ADDR_JUST + 12'(4 * t), 32'h0);

    foreach (unmapped[i]) begin
      apb_transfer(1'b0, unmapped[i], 32'h0, 4'h0, value, error);
      if (!error || value != 32'h0)
        fail($sformatf("read of unmapped %03h: %08h, PSLVERR %0d", unmapped[i], value, error));
      apb_write_refused(unmapped[i], 32'hFFFF_FFFF, "to an unmapped address");
    end
    foreach (read_only[i]) begin
      apb_read(read_only[i], saved);
      apb_write(read_only[i], ~saved);
      apb_expect(read_only[i], saved);
    end
    apb_expect(ADDR_SNAP, 32'h0);
    apb_expect(ADDR_ID | 12'h003, ID_VALUE);
    apb_expect(ADDR_STATUS, 32'h0);

    apb_write(ADDR_MAP, 32'hFFFF_FF03, 4'b0001);
    apb_expect(ADDR_STATUS, 32'h1, 32'h1);
    apb_write_refused(ADDR_MAP, 32'h0000_FF00, "while a map transfer is busy");
    wait_status_clear(0);
    apb_expect(ADDR_MAP, 32'h0000_0003);
    apb_write(ADDR_MAP, 32'h0000_FF00, 4'b0010);
    wait_status_clear(0);
    apb_expect(ADDR_MAP, 32'h0000_FF03);
    apb_write(ADDR_MAP, 32'hFFFF_00FC, 4'b0001);
    wait_status_clear(0);
    apb_expect(ADDR_MAP, 32'h0000_FF00);
    repeat (16) @(posedge core_clk);
    core_map = map_fields(16'hFF00);
    schedule = SCHEDULE_REGULAR;

    // LOP clears at row 3, word 24 of frame 2, and the W1C steps below are over long before the alarm
    // read of row 6
    wait_stream(2, 4, 0);
    apb_expect(ADDR_LOP, 32'h0);
    apb_expect(ADDR_LOP_STICKY, 32'hFFFF_FFFF);
    apb_write(ADDR_LOP_STICKY, 32'hFFFF_FFFF, 4'b0010);
    apb_expect(ADDR_LOP_STICKY, 32'hFFFF_00FF);
    apb_write(ADDR_LOP_STICKY, 32'h0000_F0FF);
    apb_expect(ADDR_LOP_STICKY, 32'hFFFF_0000);
    apb_write(ADDR_LOP_STICKY, 32'hFFFF_FFFF, 4'b0000);
    apb_expect(ADDR_LOP_STICKY, 32'hFFFF_0000);
    apb_write(ADDR_LOP_STICKY, 32'hFFFF_0000, 4'b1100);
    apb_expect(ADDR_LOP_STICKY, 32'h0);
    lop_sticky_expected = 32'h0;
    apb_write(ADDR_AIS_STICKY, 32'hFFFF_FFFF);
    apb_expect(ADDR_AIS_STICKY, 32'h0);

    apb_write(ADDR_SNAP, 32'h1);
    apb_expect(ADDR_STATUS, 32'h8, 32'h8);
    apb_write_refused(ADDR_SNAP, 32'h1, "while a snapshot is busy");
    wait_status_clear(3);
    for (int t = 0; t < 8; t++)
      apb_expect(ADDR_JUST + 12'(4 * t), 32'h0);

    alarm_checks = 1'b0;
    #2.2 core_rst_n = 1'b0;
    wait_status_set(1);
    apb_expect(ADDR_STATUS, 32'h3, 32'h7);
    apb_write_refused(ADDR_MAP, 32'h0000_0F00, "while the core domain is in reset");
    apb_expect(ADDR_MAP, 32'h0000_FF00);
    #3.3 core_rst_n = 1'b1;
    wait_status_clear(1);
    apb_expect(ADDR_TRIB_STATE, 32'h0);
    wait_status_clear(0);
    apb_expect(ADDR_MAP, 32'h0000_FF00);

    #1.7 sdh_rst_n = 1'b0;
    wait_status_set(2);
    apb_expect(ADDR_STATUS, 32'h4, 32'h7);
    apb_write_refused(ADDR_SNAP, 32'h1, "while the sdh domain is in reset");
    apb_expect(ADDR_LOP, 32'hFFFF_FFFF);
    apb_expect(ADDR_AIS, 32'h0);
    apb_write(ADDR_MAP, 32'h0000_FF00);
    wait_status_clear(0);
    #4.9 sdh_rst_n = 1'b1;
    wait_status_clear(2);
    apb_expect(ADDR_STATUS, 32'h0);

    test_mode = 1'b1;
    #2.6 core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #3.1 core_rst_n = 1'b1;
    wait (odtu_ready);
    repeat (4) @(posedge core_clk);
    test_mode = 1'b0;
    finish_checks(8'h0, 0);
  endtask

  task automatic test_map_change();
    int alignments_before [8];
    int restarts_before [8];
    bring_up(0);
    wait_all_active(2000);
    for (int t = 0; t < 8; t++) begin
      alignments_before[t] = alignments[t];
      restarts_before[t] = restarts[t];
    end
    change_map(16'hDB00);
    repeat (5000) @(posedge core_clk);
    for (int t = 0; t < 8; t++)
      if ((t == 2 || t == 5) && restarts[t] == restarts_before[t])
        fail($sformatf("trib %0d kept running after it was disabled", t));
    change_map(16'hFF00);
    wait_all_active(2000);
    finish_checks(enabled_mask(), 2000);
    for (int t = 0; t < 8; t++)
      if (t != 2 && t != 5 && (alignments[t] != alignments_before[t] || restarts[t] != restarts_before[t]))
        fail($sformatf("trib %0d was disturbed by a map change of other tribs:%s", t, trib_summary()));
  endtask

  // a pause of one two-slot tributary after its start lets the writer lead pass 4096 bytes
  task automatic overflow_between_requests(int pause);
    int starts;
    apb_write(ADDR_TRIB_FAULT, 32'hFFFF_FFFF);
    apb_expect(ADDR_TRIB_FAULT, 32'h0);
    starts = starts_issued[0];
    while (starts_issued[0] == starts)
      @(negedge core_clk);
    muted[0] = 1'b1;
    repeat (pause) @(negedge core_clk);
    muted[0] = 1'b0;
    repeat (64) @(posedge core_clk);
    if (faults[0] != 1 || !overflow_seen[0])
      fail($sformatf("trib 0 paused for %0d cycles after a start: no overflow at the next request:%s", pause,
                     trib_summary()));
    apb_expect(ADDR_TRIB_FAULT, 32'h0000_0100);
    apb_write(ADDR_TRIB_FAULT, 32'h0000_0100);
  endtask

  // The SNAP write's access edge lands 3.5 ns after an sdh_clk edge. The sdh side then acknowledges its copy
  // 48 ns after the access edge, and pclk takes the copy 100 ns after it. The sdh reset comes 0.3 ns before
  // the capture and after the last sdh_clk edge ahead of it. A copy that the reset clears, or that an
  // sdh_clk edge reloads from the cleared counters, is taken as zeros.
  localparam real SNAP_SDH_PHASE = 3.5;
  real snap_reset_delay = 90.0;

  realtime sdh_rise_time = 0.0;
  realtime snap_write_edge = 0.0;
  realtime snap_release_time = 0.0;

  always @(posedge sdh_clk)
    sdh_rise_time = $realtime;

  task automatic snapshot_in_sdh_reset();
    logic [31:0] counts_before [8];
    logic [31:0] counts_read [8];
    logic [31:0] status;
    realtime since_rise;
    bit over_in_reset;
    bit counts;
    for (int t = 0; t < 8; t++)
      counts_before[t] = expected_just(t);
    if (counts_before[0] == 32'h0)
      fail("no justification counts to take in the snapshot");

    // the write's access edge comes 2.5 pclk periods after the negedge that starts it
    do begin
      @(negedge pclk);
      since_rise = $realtime + 2.5 * APB_PERIOD - sdh_rise_time;
      while (since_rise >= SDH_PERIOD)
        since_rise -= SDH_PERIOD;
    end while (since_rise < SNAP_SDH_PHASE || since_rise >= SNAP_SDH_PHASE + 0.1);
    snap_write_edge = 0.0;
    snap_release_time = 0.0;
    fork
      begin
        do
          @(posedge pclk);
        while (!(apb_psel && apb_penable && apb_pwrite && apb_paddr == ADDR_SNAP));
        snap_write_edge = $realtime;
        #(snap_reset_delay) sdh_rst_n = 1'b0;
        #(1500.0) sdh_rst_n = 1'b1;
        snap_release_time = $realtime;
      end
    join_none
    apb_write(ADDR_SNAP, 32'h1);
    if (snap_write_edge == 0.0)
      fail("SNAP write not seen on the bus");
    do
      apb_read(ADDR_STATUS, status);
    while (status[3]);
    over_in_reset = snap_release_time == 0.0;
    wait (snap_release_time > 0.0);
    wait_status_clear(2);
    counts = 1'b1;
    for (int t = 0; t < 8; t++) begin
      apb_read(ADDR_JUST + 12'(4 * t), counts_read[t]);
      counts &= counts_read[t] == counts_before[t];
    end
    if (!over_in_reset)
      fail("snapshot still busy when the sdh reset ended, so the reset came before the acknowledge");
    if (!counts)
      fail($sformatf("snapshot over during the sdh reset: JUST_0 %08h JUST_4 %08h, expected %08h and %08h",
                     counts_read[0], counts_read[4], counts_before[0], counts_before[4]));
  endtask

  function automatic logic [15:0] raw_pointer_word(int g, int value);
    if (g % 16 >= 4)
      return 16'h9BFF;
    return 16'h6800 | 16'(value);
  endfunction

  task automatic raw_lop_at(int f, logic [31:0] value, string moment);
    logic [31:0] lop;
    wait_stream(f, 0, 200);
    apb_read(ADDR_LOP, lop);
    if (lop != value)
      fail($sformatf("LOP %08h %s, expected %08h", lop, moment, value));
  endtask

  // an sdh reset released within a frame, and one released a few cycles after a pulse that came during it.
  // every byte but H1 and H2 is 0x68, so H1 and H2 looked for at the wrong words read as 0x6868, a pointer
  // to 104 with normal NDF, and a pointer read before the first pulse after the reset brings NORM one frame
  // early; nothing else that is read once can take a context out of LOP
  task automatic sdh_reset_framing();
    int pointer_value;
    logic [31:0] lop;
    alarm_checks = 1'b0;
    change_map(16'h0000);
    pointer_value = 104;
    for (int g = 0; g < 32; g++)
      raw_pointer[g] = raw_pointer_word(g, pointer_value);
    raw_filler = 8'h68;
    raw_full_frame = 3;
    @(negedge sdh_clk);
    for (int s = 0; s < 2; s++) begin
      stream_frame_index[s] = 0;
      stream_row[s] = 0;
      stream_word[s] = 0;
      stream_delay[s] = 0;
    end
    raw_mode = 1'b1;
    stream_on[0] = 1'b1;
    stream_on[1] = 1'b1;
    raw_lop_at(3, 32'h0, "after three frames of pointers");

    // reset in row 4, then one pointer with normal NDF: the value, an increment and a decrement
    // indication, and another value
    wait_stream(3, 4, 0);
    sdh_rst_n = 1'b0;
    repeat (5) @(posedge sdh_clk);
    #1.3 sdh_rst_n = 1'b1;
    apb_read(ADDR_LOP, lop);
    if (lop != 32'hFFFF_FFFF)
      fail($sformatf("LOP %08h right after an sdh reset in row 4", lop));
    for (int s = 0; s < 2; s++) begin
      raw_pointer[16 * s + 1] = raw_pointer_word(1, pointer_value ^ 10'h2AA);
      raw_pointer[16 * s + 2] = raw_pointer_word(2, pointer_value ^ 10'h155);
      raw_pointer[16 * s + 3] = raw_pointer_word(3, 700);
    end
    wait_stream(3, 8, 1000);
    apb_read(ADDR_LOP, lop);
    if (lop != 32'hFFFF_FFFF)
      fail($sformatf("LOP %08h before the first pulse after an sdh reset in row 4", lop));
    wait_stream(5, 1, 0);
    for (int g = 0; g < 32; g++)
      raw_pointer[g] = raw_pointer_word(g, pointer_value);
    raw_lop_at(5, 32'hFFFF_FFFF, "after one pointer that followed the sdh reset");
    raw_lop_at(6, 32'hFFFF_FFFF, "after two pointers that followed the sdh reset");
    raw_lop_at(7, 32'h000E_000E, "after three pointers that followed the sdh reset");
    raw_lop_at(8, 32'h0, "after four pointers that followed the sdh reset");

    // the pointer of the frame in which the reset ends is not read, so LOP ends with the pointer of frame f + 4
    for (int trial = 0; trial < 2; trial++) begin
      int f;
      int delay;
      f = 9 + 6 * trial;
      delay = trial == 0 ? 8 : 20;
      wait_stream(f, 1, 0);
      sdh_rst_n = 1'b0;
      wait_stream(f + 1, 0, 1);
      @(posedge sdh_clk);
      repeat (delay - 2) @(posedge sdh_clk);
      #1.3 sdh_rst_n = 1'b1;
      raw_lop_at(f + 2, 32'hFFFF_FFFF, $sformatf("after an sdh reset that ended %0d cycles after a pulse", delay));
      raw_lop_at(f + 3, 32'hFFFF_FFFF, $sformatf("one frame after an sdh reset that ended %0d cycles after a pulse",
                                                   delay));
      raw_lop_at(f + 4, 32'hFFFF_FFFF, $sformatf("two frames after an sdh reset that ended %0d cycles after a pulse",
                                                   delay));
      raw_lop_at(f + 5, 32'h0, $sformatf("three frames after an sdh reset that ended %0d cycles after a pulse", delay));
    end
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
  endtask

  task automatic test_repairs();
    bring_up(0);
    wait_all_active(2000);
    overflow_between_requests(1650);

    // the eighth NDF on tributary 4 is in frame 14, and LOP stops its writing, so its store runs empty
    wait_stream(frames_to_run - 1, ALARM_ROW + 1, 0);
    if (faults[4] != 1 || !underflow_seen[4])
      fail($sformatf("trib 4 did not run empty after the LOP of its pointer:%s", trib_summary()));
    apb_expect(ADDR_TRIB_FAULT, 32'h0000_0010);
    check_justification_counters();
    finish_checks(8'h00, 0);
    snapshot_in_sdh_reset();
    sdh_reset_framing();
  endtask

  // run selection

  initial begin
    string scenario;
    int frame_limit;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("snap_reset_ns=%s", scenario))
      snap_reset_delay = scenario.atoreal();
    case (test_name)
      "pointer_just": scenario = "just";
      "pointer_alarm": scenario = "alarm";
      "vc16c": scenario = "vc16c";
      "reset_sdh", "reset_core": scenario = "reset";
      "repairs": scenario = "repairs";
      default: scenario = "steady";
    endcase
    load_scenario(scenario);
    frames_to_run = frames;
    mapper_reset();
    checker_reset();
    driver_reset();
    for (int t = 0; t < 8; t++) begin
      muted[t] = 1'b0;
      verified[t] = 0;
      verified_total[t] = 0;
      alignments[t] = 0;
      restarts[t] = 0;
      faults[t] = 0;
      poh_rows_seen[t] = 9'h0;
      poh_verified[t] = 0;
    end

    frame_limit = frames_to_run + 1;
    if (test_name == "repairs")
      frame_limit += 8;
    fork
      begin
        #(frame_limit * 125_000.0);
        fail($sformatf("watchdog after %0d frames:%s", frame_limit, trib_summary()));
      end
    join_none

    repeat (4) @(posedge core_clk);
    monitor_on = 1'b1;

    case (test_name)
      "workload": test_workload();
      "pointer_just": begin
        single_pulse[1] = 1'b1;
        test_pointer(2);
        reset_sdh_at_phase(0.02);
      end
      "pointer_alarm": begin
        single_pulse[0] = 1'b1;
        mute_outages = 1'b1;
        sticky_clear_again = 13;
        test_pointer(0);
      end
      "vc16c": begin
        chase_on = 1'b1;
        test_pointer(1);
        if (!all_chased(0))
          fail("the two-slot start never followed the single-slot starts of stream 0");
        reset_sdh_at_phase(core_period - 0.02);
      end
      "reset_sdh": test_reset_sdh();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "back_to_back": test_back_to_back();
      "underflow_overflow": test_underflow_overflow();
      "registers": test_registers();
      "map_change": test_map_change();
      "repairs": test_repairs();
      default: fail({"unknown test ", test_name});
    endcase

    $display("FIGURE cycles %0d", edge_index);
    $display("answers %0d of %0d accepted, %0d JC words, %0d Cn rule checks, %0d frames of alarms", answers, accepted,
             jc_words, cn_checks, alarm_frames);
    $display("per trib: bytes checked, alignments, restarts, faults:%s", verified_summary());
    $display("JC words by the change of Cm: none %0d, +1 %0d, -1 %0d, +2 %0d, -2 %0d, other %0d", jc_kinds[0],
             jc_kinds[1], jc_kinds[2], jc_kinds[3], jc_kinds[4], jc_kinds[5]);
    $display("demapper: %0d server frames, %0d with a new Cm (+1 %0d, -1 %0d, other %0d); POH bytes checked:%s",
             demap_frames, demap_changes, demap_steps[0], demap_steps[1], demap_steps[2], poh_summary());
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  function automatic string poh_summary();
    string text;
    text = "";
    for (int t = 0; t < 8; t++)
      text = {text, $sformatf(" %0d/%03h", poh_verified[t], poh_rows_seen[t])};
    return text;
  endfunction

  function automatic string verified_summary();
    string text;
    text = "";
    for (int t = 0; t < 8; t++)
      text = {text, $sformatf(" %0d/%0d/%0d/%0d", verified_total[t], alignments[t], restarts[t], faults[t])};
    return text;
  endfunction

endmodule
