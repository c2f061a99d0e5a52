`timescale 1ns/1ps

module pv_engine_tb;

  localparam int FRAME_BEATS = 320;
  localparam int READY_TIMEOUT = 5000;
  localparam int RESULT_TIMEOUT = 2000;
  localparam int NODE = 3;
  // after rst_n rises the core loads the held set and refreshes all eight inputs (640 cycles) before it
  // initializes, so neither core port may accept in that time
  localparam int INIT_MIN = 640;
  // register that the words sent into the ring during rg_rst_n try to write (gceil)
  localparam int DROPPED_ADDRESS = 'h0A3;

  // clocks
  real period_ns;
  logic clk;
  logic rg_clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8333;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ring clock runs at 100 MHz with an odd offset, so its edges drift against clk
  initial begin
    rg_clk = 1'b0;
    #3.7;
    forever begin
      #5.0;
      rg_clk = ~rg_clk;
    end
  end

  // design
  logic rst_n;
  logic rg_rst_n;
  logic lk_in_valid;
  logic lk_in_ready;
  logic [191:0] lk_in_data;
  logic lk_out_valid;
  logic lk_out_ready;
  logic [383:0] lk_out_data;
  logic fs_tvalid;
  logic fs_tready;
  logic [63:0] fs_tdata;
  logic fs_tlast;
  logic rg_in_valid;
  logic [15:0] rg_in_data;
  logic rg_out_valid;
  logic [15:0] rg_out_data;
  logic scan_en;
  logic [143:0] scan_in;
  logic [143:0] scan_out;

  pv_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .lk_in_valid(lk_in_valid),
    .lk_in_ready(lk_in_ready),
    .lk_in_data(lk_in_data),
    .lk_out_valid(lk_out_valid),
    .lk_out_ready(lk_out_ready),
    .lk_out_data(lk_out_data),
    .fs_tvalid(fs_tvalid),
    .fs_tready(fs_tready),
    .fs_tdata(fs_tdata),
    .fs_tlast(fs_tlast),
    .rg_clk(rg_clk),
    .rg_rst_n(rg_rst_n),
    .rg_in_valid(rg_in_valid),
    .rg_in_data(rg_in_data),
    .rg_out_valid(rg_out_valid),
    .rg_out_data(rg_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bookkeeping
  int errors = 0;
  int checks = 0;
  longint cycle = 0;
  longint rg_cycle = 0;
  string test_name;
  int seed;
  bit fs_gaps;
  bit link_stall;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge rg_clk) begin
    rg_cycle <= rg_cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic string f24_text(input logic [23:0] value);
    real magnitude;
    int exponent;
    if (value[22:15] == 8'd0) begin
      return $sformatf("%06h (0)", value);
    end
    exponent = int'(value[22:15]) - 127;
    magnitude = (1.0 + real'(value[14:0]) / 32768.0) * (2.0 ** exponent);
    if (value[23]) begin
      magnitude = -magnitude;
    end
    return $sformatf("%06h (%g)", value, magnitude);
  endfunction

  // reset state seen by the port checks: a register output may still be high in the first cycle of a reset
  // set at time zero, since a gate-level run fills every variable without a value with ones
  logic rst_seen = 1'b0;
  logic rg_rst_seen = 1'b0;

  always @(posedge clk) begin
    rst_seen <= !rst_n;
  end

  always @(posedge rg_clk) begin
    rg_rst_seen <= !rg_rst_n;
  end

  // ports behind a reset accept nothing
  always @(posedge clk) begin
    if (rst_seen && !rst_n) begin
      if (lk_in_ready !== 1'b0) begin
        fail("lk_in_ready high during rst_n");
      end
      if (lk_out_valid !== 1'b0) begin
        fail("lk_out_valid high during rst_n");
      end
      if (fs_tready !== 1'b0) begin
        fail("fs_tready high during rst_n");
      end
    end
  end

  always @(posedge rg_clk) begin
    if (rg_rst_seen && !rg_rst_n && rg_out_valid !== 1'b0) begin
      fail("rg_out_valid high during rg_rst_n");
    end
  end

  // and none while the core initializes after rst_n
  int init_cycles = INIT_MIN;

  always @(posedge clk) begin
    if (!rst_n) begin
      init_cycles <= 0;
    end else if (init_cycles < INIT_MIN) begin
      init_cycles <= init_cycles + 1;
      if (lk_in_ready !== 1'b0) begin
        fail($sformatf("lk_in_ready high %0d cycles after rst_n rose", init_cycles + 1));
      end
      if (fs_tready !== 1'b0) begin
        fail($sformatf("fs_tready high %0d cycles after rst_n rose", init_cycles + 1));
      end
    end
  end

  // a transfer offered on a port while the logic behind it is in reset is not taken
  int offered_in_reset = 0;

  always @(posedge clk) begin
    if (rst_seen && !rst_n) begin
      offered_in_reset += int'(lk_in_valid === 1'b1) + int'(fs_tvalid === 1'b1);
      if (lk_in_valid === 1'b1 && lk_in_ready !== 1'b0) begin
        fail("request accepted during rst_n");
      end
      if (fs_tvalid === 1'b1 && fs_tready !== 1'b0) begin
        fail("frame beat accepted during rst_n");
      end
    end
  end

  always @(posedge rg_clk) begin
    if (!rg_rst_n && rg_in_valid === 1'b1) begin
      offered_in_reset++;
    end
  end

  // no unknown control output once reset has acted
  always @(posedge clk) begin
    if (rst_seen === 1'b0 && rst_n) begin
      if ($isunknown({lk_in_ready, lk_out_valid, fs_tready})) begin
        fail("unknown control output on the core side");
      end
    end
  end

  // result held while not taken
  logic hold_valid = 1'b0;
  logic [383:0] hold_data;

  always @(posedge clk) begin
    if (rst_n && hold_valid) begin
      if (lk_out_valid !== 1'b1) begin
        fail("lk_out_valid dropped before the result was taken");
      end else if (lk_out_data !== hold_data) begin
        fail("lk_out_data changed while the result waited");
      end
    end
    hold_valid <= rst_n && lk_out_valid && !lk_out_ready;
    hold_data <= lk_out_data;
  end

  // link request timing
  longint last_accept = -1;
  longint max_latency = 0;
  longint max_step = 0;
  int sustain_left = 0;
  longint sustain_last = -1;
  int requests = 0;

  // ring monitor: every word leaves one rg_clk cycle after it entered
  typedef struct {
    longint due;
    logic [15:0] data;
    logic [15:0] mask;
  } ring_word_t;

  ring_word_t ring_expect[$];

  always @(posedge rg_clk) begin
    if (rg_rst_n && rg_out_valid === 1'b1) begin
      if (ring_expect.size() == 0) begin
        fail($sformatf("ring word %04h with none expected", rg_out_data));
      end else begin
        ring_word_t word;
        word = ring_expect.pop_front();
        checks++;
        if (word.due != rg_cycle) begin
          fail($sformatf("ring word left at rg cycle %0d, expected %0d", rg_cycle, word.due));
        end
        if ((rg_out_data & word.mask) !== (word.data & word.mask)) begin
          fail($sformatf("ring word %04h, expected %04h under mask %04h", rg_out_data, word.data, word.mask));
        end
      end
    end
  end

  // set at the falling edge of rg_clk where rg_rst_n rises: the next packet's header is sampled by the first
  // rising edge after the reset
  bit ring_now = 1'b0;

  task automatic ring_word(input logic [15:0] data, input logic [15:0] expect_data, input logic [15:0] expect_mask);
    ring_word_t word;
    if (ring_now) begin
      ring_now = 1'b0;
    end else begin
      @(negedge rg_clk);
    end
    rg_in_valid = 1'b1;
    rg_in_data = data;
    word.due = rg_cycle + 1;
    word.data = expect_data;
    word.mask = expect_mask;
    ring_expect.push_back(word);
  endtask

  task automatic ring_packet(input int node, input int op, input int address, input logic [31:0] data,
                             input logic [31:0] expect_data, input logic [31:0] expect_mask);
    logic [15:0] header;
    header = {4'(node), 2'(op), 10'(address)};
    ring_word(header, header, 16'hffff);
    ring_word(data[31:16], expect_data[31:16], expect_mask[31:16]);
    ring_word(data[15:0], expect_data[15:0], expect_mask[15:0]);
    @(negedge rg_clk);
    rg_in_valid = 1'b0;
    rg_in_data = 16'h0;
    while (ring_expect.size() != 0) begin
      @(posedge rg_clk);
    end
    @(negedge rg_clk);
  endtask

  // frame stream, sent in the background
  typedef logic [63:0] beat_t;
  beat_t frame_queue[$];
  bit last_queue[$];
  int frames_pending = 0;

  initial begin
    fs_tvalid = 1'b0;
    fs_tdata = 64'h0;
    fs_tlast = 1'b0;
    forever begin
      @(negedge clk);
      if (frame_queue.size() == 0) begin
        fs_tvalid = 1'b0;
        continue;
      end
      if (fs_gaps && ($urandom % 4) == 0) begin
        fs_tvalid = 1'b0;
        continue;
      end
      fs_tvalid = 1'b1;
      fs_tdata = frame_queue[0];
      fs_tlast = last_queue[0];
      @(posedge clk);
      if (fs_tready === 1'b1 && rst_n) begin
        void'(frame_queue.pop_front());
        if (last_queue.pop_front()) begin
          frames_pending--;
        end
      end
    end
  end

  task automatic frames_done();
    int waited;
    waited = 0;
    while (frames_pending != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail("frame stream stalled");
        finish_run();
      end
    end
  endtask

  task automatic drop_frames();
    frame_queue.delete();
    last_queue.delete();
    frames_pending = 0;
  endtask

  // link
  task automatic wait_ready();
    int waited;
    waited = 0;
    @(posedge clk);
    while (lk_in_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > READY_TIMEOUT) begin
        fail("lk_in_ready did not rise");
        finish_run();
      end
    end
  endtask

  task automatic send_request(input logic [191:0] data);
    int waited;
    frames_done();
    @(negedge clk);
    lk_in_valid = 1'b1;
    lk_in_data = data;
    waited = 0;
    @(posedge clk);
    while (!(lk_in_ready === 1'b1)) begin
      waited++;
      if (waited > READY_TIMEOUT) begin
        fail("request not accepted");
        finish_run();
      end
      @(posedge clk);
    end
    if (sustain_left > 0) begin
      if (sustain_last < 0) begin
        $display("FIGURE sustain_start_ns %0.3f", $realtime);
      end
      if (sustain_last >= 0 && cycle - sustain_last > max_step) begin
        max_step = cycle - sustain_last;
      end
      sustain_last = cycle;
      sustain_left--;
      if (sustain_left == 0) begin
        $display("FIGURE sustain_end_ns %0.3f", $realtime);
      end
    end
    last_accept = cycle;
    requests++;
    @(negedge clk);
    lk_in_valid = 1'b0;
    lk_in_data = {6{32'hdead_beef}};
  endtask

  task automatic take_result(input logic [383:0] expected);
    int waited;
    longint latency;
    waited = 0;
    @(posedge clk);
    while (lk_out_valid !== 1'b1) begin
      waited++;
      if (waited > RESULT_TIMEOUT) begin
        fail("no result");
        finish_run();
      end
      @(posedge clk);
    end
    latency = cycle - last_accept;
    if (latency > max_latency) begin
      max_latency = latency;
    end
    for (int input_index = 0; input_index < 8; input_index++) begin
      logic [23:0] current;
      logic [23:0] conductance;
      logic [23:0] want_current;
      logic [23:0] want_conductance;
      current = lk_out_data[48 * input_index +: 24];
      conductance = lk_out_data[48 * input_index + 24 +: 24];
      want_current = expected[48 * input_index +: 24];
      want_conductance = expected[48 * input_index + 24 +: 24];
      checks++;
      if (current !== want_current) begin
        fail($sformatf("request %0d input %0d current %s, expected %s", requests, input_index,
                       f24_text(current), f24_text(want_current)));
      end
      if (conductance !== want_conductance) begin
        fail($sformatf("request %0d input %0d conductance %s, expected %s", requests, input_index,
                       f24_text(conductance), f24_text(want_conductance)));
      end
    end
    if (link_stall && ($urandom % 2) == 0) begin
      repeat ($urandom % 200) begin
        @(posedge clk);
      end
    end
    @(negedge clk);
    lk_out_ready = 1'b1;
    @(posedge clk);
    @(negedge clk);
    lk_out_ready = 1'b0;
  endtask

  // resets
  task automatic reset_core(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    drop_frames();
    fs_tvalid = 1'b0;
    repeat (length) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reset_ring(input int length);
    @(negedge rg_clk);
    rg_rst_n = 1'b0;
    ring_expect.delete();
    repeat (length) begin
      @(posedge rg_clk);
    end
    @(negedge rg_clk);
    rg_rst_n = 1'b1;
  endtask

  // Both resets together: rg_rst_n falls first and rst_n at the next falling edge of clk, within one clk cycle
  // of it, and each is held for its own count of its clock's rising edges.
  task automatic reset_together(input int core_length, input int ring_length);
    @(negedge rg_clk);
    rg_rst_n = 1'b0;
    ring_expect.delete();
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        drop_frames();
        fs_tvalid = 1'b0;
        repeat (core_length) begin
          @(posedge clk);
        end
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (ring_length) begin
          @(posedge rg_clk);
        end
        @(negedge rg_clk);
        rg_rst_n = 1'b1;
      end
    join
  endtask

  // a request offered before a reset and held until it is accepted
  logic [191:0] offer_data;
  bit offer_set = 1'b0;

  task automatic offer_request(input logic [191:0] data);
    @(negedge clk);
    offer_data = data;
    offer_set = 1'b1;
    lk_in_valid = 1'b1;
    lk_in_data = data;
  endtask

  task automatic accept_request();
    int waited;
    if (!offer_set) begin
      fail("accept without an offered request");
      finish_run();
    end
    waited = 0;
    @(posedge clk);
    while (!(lk_in_ready === 1'b1)) begin
      waited++;
      if (waited > READY_TIMEOUT) begin
        fail("offered request not accepted");
        finish_run();
      end
      @(posedge clk);
    end
    last_accept = cycle;
    requests++;
    offer_set = 1'b0;
    @(negedge clk);
    lk_in_valid = 1'b0;
    lk_in_data = {6{32'hdead_beef}};
  endtask

  // Words that a ring reset must drop: a write packet to DROPPED_ADDRESS, whose header enters in the cycle
  // before the reset and whose data words, and further packets, arrive while the reset acts.
  task automatic ring_dropped_words(input int length);
    logic [15:0] header;
    header = {4'(NODE), 2'd1, 10'(DROPPED_ADDRESS)};
    @(negedge rg_clk);
    rg_in_valid = 1'b1;
    rg_in_data = header;
    @(negedge rg_clk);
    rg_rst_n = 1'b0;
    ring_expect.delete();
    for (int index = 0; index < length; index++) begin
      rg_in_valid = 1'b1;
      rg_in_data = (index % 3 == 2) ? header : 16'($urandom);
      @(posedge rg_clk);
      @(negedge rg_clk);
    end
    rg_in_valid = 1'b0;
    rg_in_data = 16'h0;
    rg_rst_n = 1'b1;
    ring_now = 1'b1;
  endtask

  // A reset in mid-traffic with transfers offered on the ports behind it: the held request (offer), the
  // queued frame, which is not dropped, and words into the ring; packets for other nodes pass through the
  // ring during a core reset. The packet after a ring reset starts in the first cycle after it.
  task automatic reset_busy(input string which, input int core_length, input int ring_length);
    if (which == "core") begin
      fork
        begin
          @(negedge clk);
          rst_n = 1'b0;
          repeat (core_length) begin
            @(posedge clk);
          end
          @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          logic [31:0] payload;
          payload = $urandom;
          ring_packet(NODE + 1, 1, $urandom % 1024, payload, payload, 32'hffff_ffff);
        end
      join
    end else if (which == "ring") begin
      ring_dropped_words(ring_length);
    end else begin
      fork
        ring_dropped_words(ring_length);
        begin
          // rg_rst_n falls at the second falling edge of rg_clk, rst_n at the next falling edge of clk
          @(negedge rg_clk);
          @(negedge rg_clk);
          @(negedge clk);
          rst_n = 1'b0;
          repeat (core_length) begin
            @(posedge clk);
          end
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      if (!ring_now) begin
        @(negedge rg_clk);
        ring_now = 1'b1;
      end
    end
  endtask

  // A commit whose reset starts offset cycles after the rising edge of rg_clk that takes the commit's header:
  // clk cycles for a core reset, rg_clk cycles for a ring reset or both. The reply words are expected up to
  // the reset; those that a ring reset catches are dropped with the reset's expectations.
  event header_taken;

  task automatic commit_reset(input string which, input int offset, input int core_length, input int ring_length,
                              input int accepted);
    logic [31:0] data;
    logic [15:0] header;
    logic [15:0] words [3];
    logic [15:0] expect_words [3];
    data = $urandom;
    header = {4'(NODE), 2'd3, 10'd0};
    words = '{header, data[31:16], data[15:0]};
    expect_words = '{header, data[31:16], 16'(accepted)};
    fork
      begin
        @(negedge rg_clk);
        for (int index = 0; index < 3; index++) begin
          ring_word_t word;
          word.due = rg_cycle + 1 + index;
          word.data = expect_words[index];
          word.mask = 16'hffff;
          ring_expect.push_back(word);
        end
        rg_in_valid = 1'b1;
        rg_in_data = words[0];
        @(posedge rg_clk);
        -> header_taken;
        @(negedge rg_clk);
        rg_in_data = words[1];
        @(negedge rg_clk);
        rg_in_data = words[2];
        @(negedge rg_clk);
        rg_in_valid = 1'b0;
        rg_in_data = 16'h0;
      end
      begin
        @(header_taken);
        if (which == "core") begin
          repeat (offset) begin
            @(posedge clk);
          end
          reset_core(core_length);
        end else begin
          repeat (offset) begin
            @(posedge rg_clk);
          end
          if (which == "ring") begin
            reset_ring(ring_length);
          end else begin
            reset_together(core_length, ring_length);
          end
        end
      end
    join
    while (ring_expect.size() != 0) begin
      @(posedge rg_clk);
    end
    @(negedge rg_clk);
  endtask

  task automatic finish_run();
    if (ring_expect.size() != 0) begin
      fail("ring words still expected at the end");
    end
    if (max_step > 0) begin
      $display("FIGURE step_cycles %0d", max_step);
    end
    if (max_latency > 0) begin
      $display("FIGURE latency_cycles %0d", max_latency);
    end
    if (offered_in_reset > 0) begin
      $display("transfers offered during a reset: %0d", offered_in_reset);
    end
    $display("checks %0d, errors %0d, requests %0d", checks, errors, requests);
    if (checks == 0) begin
      $display("BENCH FAIL: nothing was checked");
    end else if (errors != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #5ms;
    fail("watchdog");
    finish_run();
  end

  // scenario player
  initial begin
    int fd;
    string line;
    string command;
    string path;
    int count;
    int number;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [23:0] voltage [8];
    logic [23:0] result [16];
    logic [191:0] request;
    logic [383:0] expected;
    beat_t beat;

    rst_n = 1'b0;
    rg_rst_n = 1'b0;
    rst_seen = 1'b0;
    rg_rst_seen = 1'b0;
    hold_valid = 1'b0;
    lk_in_valid = 1'b0;
    lk_in_data = '0;
    lk_out_ready = 1'b0;
    rg_in_valid = 1'b0;
    rg_in_data = 16'h0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "full_load";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    fs_gaps = $test$plusargs("fs_gaps");
    link_stall = $test$plusargs("link_stall");
    void'($urandom(seed));

    path = {"tests/cases/", test_name, ".vec"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $finish;
    end

    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      command = "";
      void'($sscanf(line, "%s", command));

      if (command == "reset") begin
        string which;
        int ring_length;
        count = $sscanf(line, "reset %s %d", which, number);
        if (count != 2) begin
          fail({"bad line: ", line});
          finish_run();
        end
        // "reset both CORE RING" holds each reset for its own length
        if (which == "both" && $sscanf(line, "reset %s %d %d", which, number, ring_length) == 3) begin
          reset_together(number, ring_length);
        end else if (which == "both") begin
          fork
            reset_core(number);
            reset_ring(number);
          join
        end else if (which == "core") begin
          reset_core(number);
        end else if (which == "ring") begin
          reset_ring(number);
        end else begin
          fail({"bad line: ", line});
          finish_run();
        end
        hold_valid = 1'b0;
      end else if (command == "reset_busy") begin
        string which;
        int ring_length;
        count = $sscanf(line, "reset_busy %s %d %d", which, number, ring_length);
        if (count != 3 || !(which == "both" || which == "core" || which == "ring")) begin
          fail({"bad line: ", line});
          finish_run();
        end
        reset_busy(which, number, ring_length);
        hold_valid = 1'b0;
      end else if (command == "commit_reset") begin
        string which;
        int offset;
        int core_length;
        int ring_length;
        count = $sscanf(line, "commit_reset %s %d %d %d %d", which, offset, core_length, ring_length, number);
        if (count != 5 || !(which == "both" || which == "core" || which == "ring")) begin
          fail({"bad line: ", line});
          finish_run();
        end
        commit_reset(which, offset, core_length, ring_length, number);
        hold_valid = 1'b0;
      end else if (command == "offer") begin
        count = $sscanf(line, "offer %h %h %h %h %h %h %h %h", voltage[0], voltage[1], voltage[2], voltage[3],
                        voltage[4], voltage[5], voltage[6], voltage[7]);
        if (count != 8) begin
          fail({"bad line: ", line});
          finish_run();
        end
        for (int index = 0; index < 8; index++) begin
          request[24 * index +: 24] = voltage[index];
        end
        offer_request(request);
      end else if (command == "accept") begin
        accept_request();
      end else if (command == "wait_ready") begin
        // an at-once transfer lowers lk_in_ready a few cycles after its request crosses to the core
        repeat (64) begin
          @(posedge clk);
        end
        wait_ready();
      end else if (command == "idle") begin
        count = $sscanf(line, "idle %d", number);
        if (count != 1) begin
          fail({"bad line: ", line});
          finish_run();
        end
        repeat (number) begin
          @(posedge clk);
        end
      end else if (command == "write") begin
        count = $sscanf(line, "write %h %h", address, data);
        if (count != 2) begin
          fail({"bad line: ", line});
          finish_run();
        end
        ring_packet(NODE, 1, int'(address), data, data, 32'hffff_ffff);
      end else if (command == "read") begin
        count = $sscanf(line, "read %h %h", address, data);
        if (count != 2) begin
          fail({"bad line: ", line});
          finish_run();
        end
        ring_packet(NODE, 2, int'(address), $urandom, data, 32'hffff_ffff);
      end else if (command == "read_mask") begin
        count = $sscanf(line, "read_mask %h %h %h", address, data, mask);
        if (count != 3) begin
          fail({"bad line: ", line});
          finish_run();
        end
        ring_packet(NODE, 2, int'(address), $urandom, data, mask);
      end else if (command == "foreign") begin
        logic [31:0] payload;
        payload = $urandom;
        number = (NODE + 1 + ($urandom % 15)) % 16;
        ring_packet(number, 1 + ($urandom % 3), $urandom % 1024, payload, payload, 32'hffff_ffff);
      end else if (command == "commit") begin
        count = $sscanf(line, "commit %d", number);
        if (count != 1) begin
          fail({"bad line: ", line});
          finish_run();
        end
        data = $urandom;
        ring_packet(NODE, 3, 0, data, {data[31:16], 16'(number)}, 32'hffff_ffff);
      end else if (command == "frame") begin
        for (int index = 0; index < FRAME_BEATS; index++) begin
          line = "";
          void'($fgets(line, fd));
          count = $sscanf(line, "%h", beat);
          if (count != 1) begin
            fail({"bad frame line: ", line});
            finish_run();
          end
          frame_queue.push_back(beat);
          last_queue.push_back(index == FRAME_BEATS - 1);
        end
        frames_pending++;
      end else if (command == "frame_short" || command == "frame_long") begin
        string name;
        count = $sscanf(line, "%s %d", name, number);
        if (count != 2 || number < 1) begin
          fail({"bad line: ", line});
          finish_run();
        end
        for (int index = 0; index < number; index++) begin
          frame_queue.push_back({$urandom, $urandom});
          last_queue.push_back(index == number - 1);
        end
        frames_pending++;
      end else if (command == "req") begin
        count = $sscanf(line, "req %h %h %h %h %h %h %h %h", voltage[0], voltage[1], voltage[2], voltage[3],
                        voltage[4], voltage[5], voltage[6], voltage[7]);
        if (count != 8) begin
          fail({"bad line: ", line});
          finish_run();
        end
        for (int index = 0; index < 8; index++) begin
          request[24 * index +: 24] = voltage[index];
        end
        send_request(request);
      end else if (command == "res") begin
        count = $sscanf(line, "res %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                        result[0], result[1], result[2], result[3], result[4], result[5], result[6], result[7],
                        result[8], result[9], result[10], result[11], result[12], result[13], result[14], result[15]);
        if (count != 16) begin
          fail({"bad line: ", line});
          finish_run();
        end
        for (int index = 0; index < 16; index++) begin
          expected[24 * index +: 24] = result[index];
        end
        take_result(expected);
      end else if (command == "sustain") begin
        count = $sscanf(line, "sustain %d", number);
        if (count != 1) begin
          fail({"bad line: ", line});
          finish_run();
        end
        sustain_left = number;
        sustain_last = -1;
      end else begin
        fail({"unknown command: ", line});
        finish_run();
      end
      // the first cycle after a ring reset belongs to the command that follows it
      if (command != "reset_busy") begin
        ring_now = 1'b0;
      end
    end
    $fclose(fd);
    frames_done();
    repeat (50) begin
      @(posedge rg_clk);
    end
    finish_run();
  end

endmodule
