// Self-checking top-level testbench of lzxd
`timescale 1ns / 1ps

module lzxd_tb;

  // Register map
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_OUT_SIZE = 8'h08;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] REG_IN_WORDS = 8'h10;
  localparam logic [7:0] REG_OUT_BYTES = 8'h14;
  localparam logic [7:0] REG_DRAIN_WORDS = 8'h18;
  localparam logic [7:0] REG_BLOCKS = 8'h1C;
  localparam logic [7:0] REG_REBUILD_CYCLES = 8'h20;
  localparam logic [7:0] REG_ID = 8'h24;
  localparam logic [31:0] ID_VALUE = 32'h4C5A5844;

  localparam int BUSY = 0;
  localparam int DRAINING = 1;
  localparam int DONE = 2;
  localparam int ABORT = 3;
  localparam int SYNC_MISMATCH = 4;
  localparam int START_IGNORED = 5;
  localparam int ERROR_ABORTED = 7;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int RESET_CYCLES = 32;
  localparam int REBUILD_LIMIT = (745 / 8 + 500) * 11 / 10;
  localparam int AXIL_WAIT_LIMIT = 4000;
  localparam int STORE_WORDS = 1 << 18;
  localparam int MAX_CASES = 32;

  localparam int RANDOM_IN = 0;
  localparam int RANDOM_OUT = 1;
  localparam int RANDOM_AXIL = 2;
  localparam int RANDOM_TEST = 3;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_MIXED = 2;

  localparam int SYNC_NONE = 0;
  localparam int SYNC_FIRST = 1;
  localparam int SYNC_MIDDLE = 2;
  localparam int SYNC_LAST = 3;

  // Run options
  string test_name = "cabinet";
  int unsigned seed = 1;
  real period_ns = 1.0;
  real drive_delay = 0.25;
  real watchdog_us = 500.0;
  bit options_ready = 0;
  bit bench_failed = 0;

  // Clocks
  logic clk_core = 0;
  logic scan_clk = 0;
  logic clk_in_fabric = 0;
  logic clk_dec_fabric = 0;
  int fabric_phase = 0;
  int fabric_slip = 0;
  longint core_cycle = 0;

  // Ports
  logic div_sync = 0;
  logic rst_core_n = 1;
  logic rst_dec_n = 1;
  logic rst_in_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 0;
  logic s_axis_tvalid = 0;
  wire s_axis_tready;

  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 0;

  wire [127:0] m_axis_tdata;
  wire [15:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 0;
  wire irq;

  lzxd dut (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .div_sync(div_sync),
    .rst_core_n(rst_core_n),
    .rst_dec_n(rst_dec_n),
    .rst_in_n(rst_in_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .irq(irq)
  );

  // Failure and pass

  function automatic void fail(input string message);
    if (!bench_failed) begin
      bench_failed = 1;
      $display("BENCH FAIL %s (at %0.3f ns, test %s, seed %0d)", message, $realtime, test_name, seed);
    end
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Random streams

  int unsigned random_state [4];

  function automatic int unsigned next_random(input int stream);
    int unsigned value;
    value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int random_below(input int stream, input int limit);
    return int'(next_random(stream) % limit);
  endfunction

  // Case store

  logic [63:0] store [STORE_WORDS];
  int store_top = 0;
  int case_count = 0;
  string case_name [MAX_CASES];
  int case_base [MAX_CASES];
  int case_out_size [MAX_CASES];
  int case_words [MAX_CASES];
  int case_error [MAX_CASES];
  int case_format [MAX_CASES];
  int case_last_bytes [MAX_CASES];
  int case_blocks [MAX_CASES];

  task automatic load_case(input string name, output int id);
    string path;
    int file;
    logic [63:0] header;
    path = {"tests/cases/", name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("case file %s not found", path));
    $fclose(file);
    if (case_count == MAX_CASES) fail("too many cases");
    store[store_top] = '0;
    $readmemh(path, store, store_top);
    header = store[store_top];
    id = case_count;
    case_name[id] = name;
    case_base[id] = store_top;
    case_out_size[id] = int'(header[63:32]);
    case_words[id] = int'(header[31:8]);
    case_error[id] = int'(header[7:4]);
    case_format[id] = int'(header[3]);
    case_last_bytes[id] = int'(header[2:0]) + 1;
    if (case_out_size[id] <= 0 || case_words[id] <= 0) fail($sformatf("case %s has a bad header", name));
    store_top += 1 + case_words[id];
    if (case_error[id] == 0) store_top += 2 * ((case_out_size[id] + 15) / 16);
    if (store_top >= STORE_WORDS) fail("case store full");

    // Block count after the expected output. Every job reads at least one block header.
    if (store[store_top] == 0 || store[store_top] > 64'hFFFF)
      fail($sformatf("case %s has no block count (%0h)", name, store[store_top]));
    case_blocks[id] = int'(store[store_top]);
    store_top++;
    case_count++;
  endtask

  function automatic logic [63:0] input_word(input int id, input int index);
    return store[case_base[id] + 1 + index];
  endfunction

  function automatic logic [7:0] expected_byte(input int id, input int position);
    logic [63:0] word;
    word = store[case_base[id] + 1 + case_words[id] + position / 8];
    return word[8 * (position % 8) +: 8];
  endfunction

  // Clock generation

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "cabinet";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 500.0;
    drive_delay = 0.25 * period_ns;
    for (int stream = 0; stream < 4; stream++) begin
      random_state[stream] = 32'h9E3779B9 * (seed + 1) + 32'h7F4A7C15 * (stream + 1);
      if (random_state[stream] == 0) random_state[stream] = 1;
    end
    fabric_phase = int'(seed % 4);
    options_ready = 1;

    // The fabric's divided clocks rise with clk_core in the same time step, so every
    // process that waits on any of them sees all three updated.
    forever begin
      #(period_ns / 2.0);
      fabric_phase = (fabric_phase + 1 + fabric_slip) % 4;
      fabric_slip = 0;
      core_cycle++;
      clk_core = 1;
      clk_dec_fabric = (fabric_phase % 2 == 0);
      clk_in_fabric = (fabric_phase == 0);
      #(period_ns / 2.0);
      clk_core = 0;
      clk_dec_fabric = 0;
      clk_in_fabric = 0;
    end
  end

  initial forever #5.0 scan_clk = ~scan_clk;

  initial begin
    wait (options_ready);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog expired after %0.1f us", watchdog_us));
  end

  // Stepping

  task automatic core_step();
    @(posedge clk_core);
    #(drive_delay);
  endtask

  task automatic dec_step();
    @(posedge clk_dec_fabric);
    #(drive_delay);
  endtask

  task automatic in_step();
    @(posedge clk_in_fabric);
    #(drive_delay);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) core_step();
  endtask

  task automatic step_to_phase(input int phase);
    do core_step(); while (fabric_phase != phase);
  endtask

  // Check switches
  bit checks_on = 0;
  bit align_on = 0;

  // AXI4-Lite monitor, at the fabric's clk_dec edges

  logic aw_taken = 0;
  logic w_taken = 0;
  logic b_taken = 0;
  logic ar_taken = 0;
  logic r_taken = 0;
  logic [1:0] b_taken_resp = '0;
  logic [1:0] r_taken_resp = '0;
  logic [31:0] r_taken_data = '0;
  longint dec_edges = 0;
  longint aw_edge = 0;
  longint w_edge = 0;
  longint ar_edge = 0;
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;

  logic previous_bvalid = 0;
  logic previous_bready = 0;
  logic [1:0] previous_bresp = '0;
  logic previous_rvalid = 0;
  logic previous_rready = 0;
  logic [31:0] previous_rdata = '0;
  logic [1:0] previous_rresp = '0;
  logic previous_rst_dec_n = 0;

  always @(posedge clk_dec_fabric) begin
    dec_edges <= dec_edges + 1;
    aw_taken <= s_axil_awvalid && s_axil_awready;
    w_taken <= s_axil_wvalid && s_axil_wready;
    b_taken <= s_axil_bvalid && s_axil_bready;
    ar_taken <= s_axil_arvalid && s_axil_arready;
    r_taken <= s_axil_rvalid && s_axil_rready;
    b_taken_resp <= s_axil_bresp;
    r_taken_resp <= s_axil_rresp;
    r_taken_data <= s_axil_rdata;

    if (checks_on) begin
      if (s_axil_awvalid && s_axil_awready) begin
        aw_edge <= dec_edges;
        aw_count <= aw_count + 1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_edge <= dec_edges;
        w_count <= w_count + 1;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        ar_edge <= dec_edges;
        ar_count <= ar_count + 1;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        if (b_count >= aw_count || b_count >= w_count)
          fail("AXI4-Lite write response without an accepted write");
        b_count <= b_count + 1;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        if (r_count >= ar_count) fail("AXI4-Lite read response without an accepted read");
        r_count <= r_count + 1;
      end

      if (rst_dec_n && previous_rst_dec_n) begin
        if (previous_bvalid && !previous_bready && (!s_axil_bvalid || s_axil_bresp != previous_bresp))
          fail($sformatf("bvalid/bresp did not hold: expected 1/%0d, seen %0d/%0d",
                         previous_bresp, s_axil_bvalid, s_axil_bresp));
        if (previous_rvalid && !previous_rready
            && (!s_axil_rvalid || s_axil_rdata != previous_rdata || s_axil_rresp != previous_rresp))
          fail($sformatf("rvalid/rdata/rresp did not hold: expected 1/%08h/%0d, seen %0d/%08h/%0d",
                         previous_rdata, previous_rresp, s_axil_rvalid, s_axil_rdata, s_axil_rresp));
      end
    end

    previous_bvalid <= s_axil_bvalid;
    previous_bready <= s_axil_bready;
    previous_bresp <= s_axil_bresp;
    previous_rvalid <= s_axil_rvalid;
    previous_rready <= s_axil_rready;
    previous_rdata <= s_axil_rdata;
    previous_rresp <= s_axil_rresp;
    previous_rst_dec_n <= rst_dec_n;
  end

  // Input stream monitor, at the fabric's clk_in edges

  logic s_taken = 0;
  int in_words_taken = 0;

  always @(posedge clk_in_fabric) begin
    s_taken <= s_axis_tvalid && s_axis_tready;
    if (s_axis_tvalid && s_axis_tready) in_words_taken <= in_words_taken + 1;
  end

  // Output stream monitor and port checks, at clk_core edges

  bit job_armed = 0;
  int job_case = 0;
  bit job_cut_allowed = 0;
  bit job_has_data = 0;
  int job_out_size = 0;
  int out_seen = 0;
  int out_beats = 0;
  bit out_closed = 0;
  bit out_dropped = 0;
  bit out_aborted = 0;
  int late_mismatch = -1;
  longint tlast_cycle = 0;
  longint first_beat_cycle = 0;
  bit beats_on = 0;

  bit peak_on = 0;
  int peak_bytes = 0;
  int window_bytes [8];
  int window_sum = 0;
  int window_slot = 0;

  logic previous_tvalid = 0;
  logic previous_tready = 0;
  logic [127:0] previous_tdata = '0;
  logic [15:0] previous_tkeep = '0;
  logic previous_tlast = 0;
  logic previous_rst_core_n = 0;
  logic previous_irq = 0;

  logic previous_in_ready = 0;
  logic [38:0] previous_dec_outputs = '0;
  logic [2:0] previous_resets = '0;
  int previous_edge_phase = 0;

  task automatic take_beat();
    int count;
    int position;
    logic [7:0] seen;
    logic [7:0] wanted;
    count = $countones(m_axis_tkeep);
    if (!job_armed) fail($sformatf("m_axis beat with no job (tkeep %04h tlast %0d)", m_axis_tkeep, m_axis_tlast));
    if (out_closed) fail("m_axis beat after the packet's tlast");
    if (out_dropped) fail("m_axis beat of a packet dropped by rst_core_n");
    if ((m_axis_tkeep & (m_axis_tkeep + 16'd1)) != 16'd0)
      fail($sformatf("m_axis_tkeep %04h is not contiguous from bit 0", m_axis_tkeep));
    if (count == 0 && !(m_axis_tlast && job_cut_allowed))
      fail("null m_axis beat in a packet that is not cut short");
    if (count != 16 && !m_axis_tlast)
      fail($sformatf("m_axis beat %0d carries %0d bytes without tlast", out_beats, count));
    if (out_seen + count > job_out_size)
      fail($sformatf("m_axis carries %0d bytes, more than OUT_SIZE %0d", out_seen + count, job_out_size));
    if (out_beats == 0) first_beat_cycle = core_cycle;

    if (job_has_data) begin
      for (int index = 0; index < count; index++) begin
        position = out_seen + index;
        seen = m_axis_tdata[8 * index +: 8];
        wanted = expected_byte(job_case, position);
        if (seen != wanted) begin
          if (!out_aborted)
            fail($sformatf("%s: output byte %0d (beat %0d lane %0d) expected %02h, seen %02h",
                           case_name[job_case], position, out_beats, index, wanted, seen));
          if (late_mismatch < 0) late_mismatch = position;
        end
      end
    end
    out_seen += count;
    out_beats++;

    if (m_axis_tlast) begin
      out_closed = 1;
      tlast_cycle = core_cycle;
      if (!job_cut_allowed && out_seen != job_out_size)
        fail($sformatf("%s: tlast after %0d bytes, expected %0d", case_name[job_case], out_seen, job_out_size));
      // A cut packet ends where the job stopped, so the E8 rule for the job's last bytes can
      // change up to the final 14 bytes. Earlier bytes must match.
      if (late_mismatch >= 0 && late_mismatch < out_seen - 16)
        fail($sformatf("%s: cut packet differs at byte %0d of %0d", case_name[job_case], late_mismatch, out_seen));
    end else if (!job_cut_allowed && out_seen == job_out_size) begin
      fail($sformatf("%s: OUT_SIZE bytes sent without tlast", case_name[job_case]));
    end
  endtask

  // clk_core edges at which rst_dec_n has been sampled low in a row
  int dec_reset_core_edges = 0;

  always @(posedge clk_core) begin
    int beat_bytes;
    logic [38:0] dec_outputs;
    logic [2:0] resets;

    // Output beats
    beat_bytes = 0;
    if (beats_on && rst_core_n && m_axis_tvalid && m_axis_tready) begin
      take_beat();
      beat_bytes = $countones(m_axis_tkeep);
    end
    if (peak_on) begin
      window_sum = window_sum - window_bytes[window_slot] + beat_bytes;
      window_bytes[window_slot] = beat_bytes;
      window_slot = (window_slot + 1) % 8;
      if (window_sum > peak_bytes) peak_bytes = window_sum;
    end

    if (checks_on) begin
      // Ports idle in reset
      if (!rst_core_n && m_axis_tvalid) fail("m_axis_tvalid high while rst_core_n is asserted");
      if (!rst_in_n && s_axis_tready) fail("s_axis_tready high while rst_in_n is asserted");
      // The AXI4-Lite slave is not reset by rst_dec_n alone. Its mask follows the pin through
      // a two-flop synchronizer on the block's clk_dec, so that it changes only at clk_dec
      // edges: four clk_core edges with the pin low hold two of the block's clk_dec edges,
      // whatever its phase against the fabric's.
      if (!rst_dec_n && dec_reset_core_edges >= 4
          && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
        fail("AXI4-Lite handshake output high after rst_dec_n was sampled low at four clk_core edges");

      // Output handshake holds
      if (rst_core_n && previous_rst_core_n && previous_tvalid && !previous_tready) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid dropped before its handshake");
        if (m_axis_tdata != previous_tdata || m_axis_tkeep != previous_tkeep || m_axis_tlast != previous_tlast)
          fail($sformatf("m_axis payload changed before its handshake: tkeep %04h->%04h tlast %0d->%0d data %032h->%032h",
                         previous_tkeep, m_axis_tkeep, previous_tlast, m_axis_tlast, previous_tdata, m_axis_tdata));
      end

      // Interrupt only after the packet is closed
      if (irq && !previous_irq && job_armed && !out_closed && !out_dropped)
        fail("irq rose before the job's tlast beat was taken");
    end

    // Divided-clock ports change only at the fabric's edges of their clock
    dec_outputs = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                   s_axil_rvalid, s_axil_rdata, s_axil_rresp};
    resets = {rst_core_n, rst_dec_n, rst_in_n};
    if (align_on && resets == previous_resets) begin
      if (s_axis_tready != previous_in_ready && previous_edge_phase != 0)
        fail($sformatf("s_axis_tready changed after a clk_core edge of fabric phase %0d, not at clk_in", previous_edge_phase));
      if (dec_outputs != previous_dec_outputs && previous_edge_phase % 2 != 0)
        fail($sformatf("AXI4-Lite outputs changed after a clk_core edge of fabric phase %0d, not at clk_dec", previous_edge_phase));
    end

    dec_reset_core_edges <= rst_dec_n ? 0 : dec_reset_core_edges + 1;
    previous_tvalid <= m_axis_tvalid;
    previous_tready <= m_axis_tready;
    previous_tdata <= m_axis_tdata;
    previous_tkeep <= m_axis_tkeep;
    previous_tlast <= m_axis_tlast;
    previous_rst_core_n <= rst_core_n;
    previous_irq <= irq;
    previous_in_ready <= s_axis_tready;
    previous_dec_outputs <= dec_outputs;
    previous_resets <= resets;
    previous_edge_phase <= fabric_phase;
  end

  // Output ready pattern

  int ready_mode = READY_LOW;
  int ready_stretch = 0;
  int ready_percent = 100;

  initial begin
    wait (options_ready);
    forever begin
      core_step();
      case (ready_mode)
        READY_LOW: m_axis_tready = 0;
        READY_HIGH: m_axis_tready = 1;
        default: begin
          // Long high stretches, random stretches and short stalls
          if (ready_stretch == 0) begin
            case (random_below(RANDOM_OUT, 5))
              0, 1: begin
                ready_percent = 100;
                ready_stretch = 50 + random_below(RANDOM_OUT, 400);
              end
              2, 3: begin
                ready_percent = 20 + random_below(RANDOM_OUT, 70);
                ready_stretch = 20 + random_below(RANDOM_OUT, 200);
              end
              default: begin
                ready_percent = 0;
                ready_stretch = 1 + random_below(RANDOM_OUT, 40);
              end
            endcase
          end
          ready_stretch--;
          m_axis_tready = random_below(RANDOM_OUT, 100) < ready_percent;
        end
      endcase
    end
  end

  // Input stream driver

  int feed_list [256];
  int feed_posted = 0;
  int feed_done = 0;
  bit feed_now = 0;
  bit feed_drop = 0;
  bit feed_active = 0;
  int feed_accepted = 0;
  int feed_gap_percent = 20;
  int feed_gap_min = 1;
  int feed_gap_max = 6;
  int feed_hold_at = -1;
  bit feed_release = 0;

  task automatic drive_idle_input();
    s_axis_tvalid = 0;
    s_axis_tlast = 0;
    s_axis_tkeep = 8'(next_random(RANDOM_IN));
    s_axis_tdata = {next_random(RANDOM_IN), next_random(RANDOM_IN)};
  endtask

  task automatic send_packet(input int id);
    int word;
    int gap;
    word = 0;
    feed_accepted = 0;
    feed_active = 1;
    if (!feed_now) in_step();
    feed_now = 0;
    while (word < case_words[id] && !feed_drop) begin
      if (word > 0 && feed_gap_percent > 0 && random_below(RANDOM_IN, 100) < feed_gap_percent) begin
        gap = feed_gap_min + random_below(RANDOM_IN, feed_gap_max);
        drive_idle_input();
        repeat (gap) if (!feed_drop) in_step();
      end
      if (word == feed_hold_at) begin
        drive_idle_input();
        while (!feed_release && !feed_drop) in_step();
        feed_hold_at = -1;
        feed_release = 0;
      end
      if (!feed_drop) begin
        s_axis_tdata = input_word(id, word);
        s_axis_tlast = (word == case_words[id] - 1);
        s_axis_tkeep = s_axis_tlast ? 8'((1 << case_last_bytes[id]) - 1) : 8'hFF;

        // Lanes past tkeep carry junk, which the block must not read
        for (int lane = 0; lane < 8; lane++)
          if (!s_axis_tkeep[lane]) s_axis_tdata[8 * lane +: 8] = 8'(next_random(RANDOM_IN));

        s_axis_tvalid = 1;
        do in_step(); while (!s_taken && !feed_drop);
        if (s_taken) begin
          word++;
          feed_accepted++;
        end
      end
    end
    drive_idle_input();
    feed_drop = 0;
    feed_active = 0;
  endtask

  initial begin
    wait (options_ready);
    drive_idle_input();
    forever begin
      wait (feed_posted > feed_done);
      send_packet(feed_list[feed_done % 256]);
      feed_done++;
    end
  end

  function automatic int post_packet(input int id);
    feed_list[feed_posted % 256] = id;
    feed_posted++;
    return feed_posted - 1;
  endfunction

  task automatic wait_packet_sent(input int sequence_number, input int limit);
    int waited;
    waited = 0;
    while (feed_done <= sequence_number) begin
      core_step();
      if (++waited > limit) fail($sformatf("input packet %0d not taken after %0d cycles (%0d words in)",
                                           sequence_number, limit, feed_accepted));
    end
  endtask

  // AXI4-Lite master

  bit axil_now = 0;

  task automatic axil_send_aw(input logic [7:0] address);
    int waited;
    waited = 0;
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    do begin
      dec_step();
      if (++waited > AXIL_WAIT_LIMIT) fail($sformatf("AW to %02h not accepted", address));
    end while (!aw_taken);
    s_axil_awvalid = 0;
    s_axil_awaddr = 8'(next_random(RANDOM_AXIL));
  endtask

  task automatic axil_send_w(input logic [31:0] data, input logic [3:0] strobe);
    int waited;
    waited = 0;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1;
    do begin
      dec_step();
      if (++waited > AXIL_WAIT_LIMIT) fail("W not accepted");
    end while (!w_taken);
    s_axil_wvalid = 0;
    s_axil_wdata = next_random(RANDOM_AXIL);
    s_axil_wstrb = 4'(next_random(RANDOM_AXIL));
  endtask

  task automatic axil_send_ar(input logic [7:0] address);
    int waited;
    waited = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    do begin
      dec_step();
      if (++waited > AXIL_WAIT_LIMIT) fail($sformatf("AR to %02h not accepted", address));
    end while (!ar_taken);
    s_axil_arvalid = 0;
    s_axil_araddr = 8'(next_random(RANDOM_AXIL));
  endtask

  task automatic axil_take_b(output logic [1:0] response);
    int waited;
    waited = 0;
    forever begin
      s_axil_bready = random_below(RANDOM_AXIL, 4) != 0;
      dec_step();
      if (b_taken) break;
      if (++waited > AXIL_WAIT_LIMIT) fail("no write response");
    end
    s_axil_bready = 0;
    response = b_taken_resp;
  endtask

  task automatic axil_take_r(output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    forever begin
      s_axil_rready = random_below(RANDOM_AXIL, 4) != 0;
      dec_step();
      if (r_taken) break;
      if (++waited > AXIL_WAIT_LIMIT) fail("no read response");
    end
    s_axil_rready = 0;
    data = r_taken_data;
    response = r_taken_resp;
  endtask

  // One process serves every register access, so that each call site stays small
  bit axil_request = 0;
  bit axil_is_write = 0;
  logic [7:0] axil_address = '0;
  logic [31:0] axil_write_data = '0;
  logic [3:0] axil_strobe = '0;
  logic [31:0] axil_read_data = '0;
  logic [1:0] axil_response = '0;

  initial begin
    int address_delay;
    int data_delay;
    wait (options_ready);
    forever begin
      wait (axil_request);
      if (!axil_now) dec_step();
      axil_now = 0;
      if (axil_is_write) begin
        address_delay = 0;
        data_delay = 0;
        case (random_below(RANDOM_AXIL, 4))
          2: data_delay = 1 + random_below(RANDOM_AXIL, 3);
          3: address_delay = 1 + random_below(RANDOM_AXIL, 3);
          default: ;
        endcase
        fork
          begin
            repeat (address_delay) dec_step();
            axil_send_aw(axil_address);
          end
          begin
            repeat (data_delay) dec_step();
            axil_send_w(axil_write_data, axil_strobe);
          end
        join
        axil_take_b(axil_response);
      end else begin
        axil_send_ar(axil_address);
        axil_take_r(axil_read_data, axil_response);
      end
      axil_request = 0;
    end
  end

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    axil_address = address;
    axil_write_data = data;
    axil_strobe = strobe;
    axil_is_write = 1;
    axil_request = 1;
    wait (!axil_request);
    response = axil_response;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    axil_address = address;
    axil_is_write = 0;
    axil_request = 1;
    wait (!axil_request);
    data = axil_read_data;
    response = axil_response;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, 4'hF, response);
    if (response != OKAY) fail($sformatf("write of %08h to %02h answered %0d", data, address, response));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response != OKAY) fail($sformatf("read of %02h answered %0d", address, response));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== wanted) fail($sformatf("%s: register %02h expected %08h, seen %08h", what, address, wanted, data));
  endtask

  // Background read that may wait through resets

  bit pending_read_start = 0;
  bit pending_read_done = 0;
  logic [7:0] pending_read_address = '0;
  logic [31:0] pending_read_data = '0;
  logic [1:0] pending_read_response = '0;

  initial begin
    int waited;
    wait (options_ready);
    forever begin
      wait (pending_read_start);
      pending_read_start = 0;
      dec_step();
      s_axil_araddr = pending_read_address;
      s_axil_arvalid = 1;
      waited = 0;
      do begin
        dec_step();
        if (++waited > 50000) fail("pending AR never accepted");
      end while (!ar_taken);
      s_axil_arvalid = 0;
      s_axil_rready = 1;
      do begin
        dec_step();
        if (++waited > 50000) fail("pending read never answered");
      end while (!r_taken);
      s_axil_rready = 0;
      pending_read_data = r_taken_data;
      pending_read_response = r_taken_resp;
      pending_read_done = 1;
    end
  end

  // Resets

  task automatic forget_axil_requests();
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
  endtask

  task automatic cut_by_reset(input bit core, input bit in_domain);
    if (job_armed && !out_closed) begin
      out_aborted = 1;
      if (core) out_dropped = 1;
    end
    if (in_domain && feed_active) feed_drop = 1;
  endtask

  // Assert the chosen resets at a core edge of the given fabric phase, for the given
  // number of clk_core cycles. Returns with the resets released (at edge + drive delay).
  task automatic domain_reset(input bit core, input bit dec, input bit in_domain, input int cycles,
                              input int phase, input bit with_tvalid);
    int tries;
    tries = 0;
    do begin
      step_to_phase(phase);
      if (++tries > 20000) fail("input stream never valid for the reset");
    end while (with_tvalid && !s_axis_tvalid);
    if (core) rst_core_n = 0;
    if (dec) rst_dec_n = 0;
    if (in_domain) rst_in_n = 0;
    cut_by_reset(core, in_domain);
    repeat (cycles) core_step();
    rst_core_n = 1;
    rst_dec_n = 1;
    rst_in_n = 1;
  endtask

  // The block reset: all three pins low, div_sync at a chosen fabric clk_in edge inside.
  task automatic block_reset(input int cycles, input int sync_mode, input int assert_phase);
    int sync_edge;
    int phase;
    step_to_phase(assert_phase);
    align_on = 0;
    rst_core_n = 0;
    rst_dec_n = 0;
    rst_in_n = 0;
    cut_by_reset(1, 1);
    forget_axil_requests();

    sync_edge = 0;
    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      phase = (assert_phase + edge_index) % 4;
      if (phase == 0) begin
        if (sync_mode == SYNC_FIRST && sync_edge == 0) sync_edge = edge_index;
        if (sync_mode == SYNC_LAST) sync_edge = edge_index;
        if (sync_mode == SYNC_MIDDLE && (sync_edge == 0 || edge_index <= cycles / 2)) sync_edge = edge_index;
      end
    end

    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      div_sync = (edge_index == sync_edge);
      core_step();
    end
    div_sync = 0;
    rst_core_n = 1;
    rst_dec_n = 1;
    rst_in_n = 1;
    if (sync_mode != SYNC_NONE) align_on = 1;
  endtask

  task automatic power_up(input int sync_mode, input int assert_phase);
    // Resets start high so that their assertion is an edge even from a random state
    wait (options_ready);
    wait_cycles(3);
    checks_on = 0;
    beats_on = 0;
    step_to_phase(assert_phase);
    rst_core_n = 0;
    rst_dec_n = 0;
    rst_in_n = 0;
    core_step();
    checks_on = 1;
    beats_on = 1;
    block_reset(RESET_CYCLES + 8, sync_mode, assert_phase);
  endtask

  task automatic enable_interrupt();
    write_register(REG_IRQ_ENABLE, 32'h1);
  endtask

  // Jobs

  longint job_start_cycle = 0;
  int last_rebuild_cycles = 0;

  task automatic arm_job(input int id, input bit cut_allowed);
    job_case = id;
    job_out_size = case_out_size[id];
    job_cut_allowed = cut_allowed || case_error[id] != 0;
    job_has_data = case_error[id] == 0;
    out_seen = 0;
    out_beats = 0;
    out_closed = 0;
    out_dropped = 0;
    out_aborted = 0;
    late_mismatch = -1;
    job_armed = 1;
  endtask

  task automatic start_job_body(input int id, input bit cut_allowed);
    logic [31:0] control;
    control = {30'd0, 1'(case_format[id]), 1'b0};
    write_register(REG_OUT_SIZE, 32'(case_out_size[id]));
    write_register(REG_CTRL, control);
    arm_job(id, cut_allowed);
    write_register(REG_CTRL, control | 32'h1);
    job_start_cycle = core_cycle;
  endtask

  function automatic int job_limit(input int id);
    return 40000 + 16 * case_out_size[id] + 200 * case_words[id];
  endfunction

  task automatic wait_irq(input int limit, input string what);
    int waited;
    waited = 0;
    while (!irq) begin
      core_step();
      if (++waited > limit)
        fail($sformatf("%s: no irq after %0d cycles (%0d of %0d bytes out, tlast %0d, %0d input words taken)",
                       what, limit, out_seen, job_out_size, out_closed, feed_accepted));
    end
  endtask

  task automatic wait_not_draining(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      if (++polls > 5000) fail($sformatf("%s: STATUS still %08h (BUSY or DRAINING)", what, status));
    end while (status[DRAINING] || status[BUSY]);
  endtask

  task automatic clear_status(input logic [31:0] bits, input string what);
    logic [31:0] status;
    int waited;
    write_register(REG_STATUS, bits);
    read_register(REG_STATUS, status);
    if ((status & bits & 32'h3C) != 0) fail($sformatf("%s: W1C of %02h left STATUS %08h", what, bits, status));
    waited = 0;
    while (irq) begin
      core_step();
      if (++waited > 16) fail($sformatf("%s: irq still high after DONE was cleared", what));
    end
  endtask

  // Wait for the end of a job and check STATUS, the packet and the counters.
  // sequence_number < 0 when the fabric dropped the job's packet (rst_in_n).
  task automatic finish_job_body(input int id, input int sequence_number, input int wanted_error,
                                 input bit wanted_abort, input string what);
    logic [31:0] status;
    logic [31:0] in_words;
    logic [31:0] out_bytes;
    logic [31:0] drain_words;
    logic [31:0] blocks;
    logic [31:0] rebuild_cycles;

    wait_irq(job_limit(id), what);
    if (!out_dropped && !out_closed) fail($sformatf("%s: irq before the packet was closed", what));
    // BUSY may trail DONE by a few cycles, so it is judged after the drain below
    read_register(REG_STATUS, status);
    if (!status[DONE] || int'(status[11:8]) != wanted_error || status[ABORT] != wanted_abort)
      fail($sformatf("%s: STATUS %08h, expected DONE, ABORT %0d, ERROR %0d",
                     what, status, wanted_abort, wanted_error));

    if (sequence_number >= 0) wait_packet_sent(sequence_number, job_limit(id));
    wait_not_draining(what);

    read_register(REG_IN_WORDS, in_words);
    read_register(REG_OUT_BYTES, out_bytes);
    read_register(REG_DRAIN_WORDS, drain_words);
    read_register(REG_BLOCKS, blocks);
    read_register(REG_REBUILD_CYCLES, rebuild_cycles);
    if (out_bytes != 32'(out_seen))
      fail($sformatf("%s: OUT_BYTES %0d, bytes seen on m_axis %0d", what, out_bytes, out_seen));
    if (in_words > 32'(case_words[id]))
      fail($sformatf("%s: IN_WORDS %0d, more than the %0d words of the stream", what, in_words, case_words[id]));
    if (sequence_number >= 0 && in_words + drain_words < 32'(case_words[id]))
      fail($sformatf("%s: IN_WORDS %0d + DRAIN_WORDS %0d, fewer than the %0d words of the stream",
                     what, in_words, drain_words, case_words[id]));
    if (wanted_error == 0 && !wanted_abort && blocks != 32'(case_blocks[id]))
      fail($sformatf("%s: BLOCKS %0d, the stream starts %0d blocks", what, blocks, case_blocks[id]));
    if (wanted_error == 6 && in_words != 32'(case_words[id]))
      fail($sformatf("%s: IN_WORDS %0d, the job used up its %0d words", what, in_words, case_words[id]));

    note($sformatf("%s: %s, %0d bytes in %0d beats, %0d cycles, IN_WORDS %0d DRAIN_WORDS %0d BLOCKS %0d REBUILD_CYCLES %0d",
                   what, case_name[id], out_seen, out_beats, core_cycle - job_start_cycle,
                   in_words, drain_words, blocks, rebuild_cycles));
    last_rebuild_cycles = int'(rebuild_cycles);
    // About 745 / REBUILD_LANES + 500 decode cycles with 8 to 12 lanes; we allow 10% over
    // the slowest legal setting.
    if (int'(rebuild_cycles) > REBUILD_LIMIT)
      fail($sformatf("%s: REBUILD_CYCLES %0d above %0d", what, rebuild_cycles, REBUILD_LIMIT));

    clear_status(32'h3C, what);
    job_armed = 0;
  endtask

  // Job starts and job checks are served by one process each, which keeps the test
  // sequence small for Verilator.
  bit start_request = 0;
  int start_id = 0;
  bit start_cut_allowed = 0;
  bit finish_request = 0;
  int finish_id = 0;
  int finish_sequence = 0;
  int finish_error = 0;
  bit finish_abort = 0;
  string finish_what = "";

  initial begin
    wait (options_ready);
    forever begin
      wait (start_request);
      start_job_body(start_id, start_cut_allowed);
      start_request = 0;
    end
  end

  initial begin
    wait (options_ready);
    forever begin
      wait (finish_request);
      finish_job_body(finish_id, finish_sequence, finish_error, finish_abort, finish_what);
      finish_request = 0;
    end
  end

  task automatic start_job(input int id, input bit cut_allowed);
    start_id = id;
    start_cut_allowed = cut_allowed;
    start_request = 1;
    wait (!start_request);
  endtask

  task automatic finish_job(input int id, input int sequence_number, input int wanted_error,
                            input bit wanted_abort, input string what);
    finish_id = id;
    finish_sequence = sequence_number;
    finish_error = wanted_error;
    finish_abort = wanted_abort;
    finish_what = what;
    finish_request = 1;
    wait (!finish_request);
  endtask

  // A job from START to its checks, with the stream posted before or after START
  task automatic run_job(input int id, input bit input_first, input string what);
    int sequence_number;
    int waited;
    if (input_first) begin
      sequence_number = post_packet(id);
      waited = 0;
      while (feed_done <= sequence_number && !(feed_accepted >= 64 || waited > 600)) begin
        core_step();
        waited++;
      end
      start_job(id, 0);
    end else begin
      start_job(id, 0);
      sequence_number = post_packet(id);
    end
    finish_job(id, sequence_number, case_error[id], 0, what);
  endtask

  // Tests

  function automatic int find_case(input string name);
    for (int id = 0; id < case_count; id++)
      if (case_name[id] == name) return id;
    return -1;
  endfunction

  task automatic need(input string name);
    int id;
    if (find_case(name) < 0) load_case(name, id);
  endtask

  function automatic int case_id(input string name);
    int id;
    id = find_case(name);
    if (id < 0) begin
      fail($sformatf("case %s not loaded", name));
      return 0;
    end
    return id;
  endfunction

  task automatic test_cabinet();
    string names [5];
    int sequence_number [5];
    names = '{"cab_verbatim", "cab_aligned", "cab_uncompressed", "cab_mixed", "cab_two_frames"};
    foreach (names[index]) need(names[index]);
    power_up(SYNC_MIDDLE, 1);
    enable_interrupt();
    ready_mode = READY_MIXED;
    feed_gap_percent = 15;

    // Every stream posted at once, so that each job's words queue behind the last one's tlast
    foreach (names[index]) sequence_number[index] = post_packet(case_id(names[index]));
    foreach (names[index]) begin
      start_job(case_id(names[index]), 0);
      finish_job(case_id(names[index]), sequence_number[index], 0, 0, names[index]);
    end

    // Again one at a time with the stream after START and steady ready
    ready_mode = READY_HIGH;
    feed_gap_percent = 0;
    run_job(case_id("cab_mixed"), 0, "cab_mixed again");
    run_job(case_id("cab_two_frames"), 1, "cab_two_frames again");
  endtask

  task automatic test_image();
    need("img_small");
    need("img_chunk");
    need("cab_verbatim");
    power_up(SYNC_FIRST, 3);
    enable_interrupt();
    ready_mode = READY_MIXED;
    feed_gap_percent = 25;
    run_job(case_id("img_small"), 0, "img_small");
    run_job(case_id("img_chunk"), 1, "img_chunk");
    feed_gap_percent = 60;
    feed_gap_max = 12;
    run_job(case_id("img_chunk"), 0, "img_chunk slow input");
    feed_gap_percent = 0;

    // Framing switches between jobs
    run_job(case_id("cab_verbatim"), 1, "cab_verbatim between images");
    ready_mode = READY_HIGH;
    run_job(case_id("img_small"), 1, "img_small after cabinet");
  endtask

  task automatic test_review();
    need("len16");
    need("e8_lines");
    need("offsets");
    power_up(SYNC_LAST, 0);
    enable_interrupt();
    ready_mode = READY_MIXED;
    feed_gap_percent = 10;
    run_job(case_id("len16"), 0, "len16");
    $display("FIGURE rebuild_cycles %0d", last_rebuild_cycles);
    run_job(case_id("e8_lines"), 1, "e8_lines");
    run_job(case_id("offsets"), 0, "offsets");
    ready_mode = READY_HIGH;
    feed_gap_percent = 0;
    run_job(case_id("e8_lines"), 0, "e8_lines ready high");
  endtask

  task automatic test_errors();
    string names [8];
    names = '{"bad_blocktype", "bad_tree", "empty_tree_used", "bad_offset", "block_overrun",
              "early_tlast", "long_stream", "empty_pretree"};
    foreach (names[index]) need(names[index]);
    need("img_small");
    power_up(SYNC_MIDDLE, 2);
    enable_interrupt();
    ready_mode = READY_MIXED;
    feed_gap_percent = 20;
    foreach (names[index]) begin
      run_job(case_id(names[index]), index % 2, names[index]);
      run_job(case_id("img_small"), index % 2 == 0, {"img_small after ", names[index]});
    end
  endtask

  task automatic test_workload();
    int id;
    int sequence_number;
    int waited;
    real load_start;
    real load_end;
    real idle_start;
    need("long_matches");
    power_up(SYNC_MIDDLE, 0);
    enable_interrupt();
    ready_mode = READY_HIGH;
    feed_gap_percent = 0;
    id = case_id("long_matches");

    // Full load
    sequence_number = post_packet(id);
    start_job(id, 0);
    load_start = $realtime;
    foreach (window_bytes[slot]) window_bytes[slot] = 0;
    window_sum = 0;
    peak_bytes = 0;
    peak_on = 1;
    waited = 0;
    while (!out_closed) begin
      core_step();
      if (++waited > job_limit(id)) fail("long_matches: packet not closed");
    end
    peak_on = 0;
    load_end = $realtime;
    finish_job(id, sequence_number, 0, 0, "long_matches");
    $display("FIGURE peak_bytes_per_cycle %0.2f", real'(peak_bytes) / 8.0);
    $display("FIGURE cycles %0d", tlast_cycle - job_start_cycle);
    $display("FIGURE load_start_ns %0.1f", load_start);
    $display("FIGURE load_end_ns %0.1f", load_end);

    // Idle window with the clocks running and no job
    wait_cycles(100);
    idle_start = $realtime;
    for (int cycle = 0; cycle < 2500; cycle++) begin
      core_step();
      if (m_axis_tvalid || irq) fail("output activity in the idle window");
    end
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  task automatic test_streams();
    string tails [8];
    int size;
    int id;
    need("aligned_trees");
    need("e8_operands");
    need("img_small");
    foreach (tails[index]) begin
      tails[index] = $sformatf("tail_%0d", index + 1);
      need(tails[index]);
    end
    power_up(SYNC_FIRST, 2);
    enable_interrupt();
    ready_mode = READY_MIXED;
    feed_gap_percent = 15;
    run_job(case_id("aligned_trees"), 0, "aligned_trees");
    run_job(case_id("e8_operands"), 1, "e8_operands");

    // One word at a time, each gap long enough for the decoder to use up its bits
    feed_gap_percent = 100;
    feed_gap_min = 40;
    feed_gap_max = 20;
    run_job(case_id("img_small"), 0, "img_small word by word");
    run_job(case_id("aligned_trees"), 0, "aligned_trees word by word");
    feed_gap_percent = 15;
    feed_gap_min = 1;
    feed_gap_max = 6;

    // Three-word streams, so that over 64 jobs the tlast word takes every buffer word.
    // The even sizes end on a data byte, the odd ones on a pad byte.
    for (int job = 0; job < 68; job++) begin
      size = job < 64 ? 2 * (job % 4) + 2 : 2 * (job - 64) + 1;
      id = case_id(tails[size - 1]);
      run_job(id, job % 2, $sformatf("%s, job %0d", case_name[id], job));
    end
    ready_mode = READY_HIGH;
    run_job(case_id("e8_operands"), 0, "e8_operands ready high");
  endtask

  task automatic expect_reset_values(input string what);
    expect_register(REG_CTRL, 0, what);
    expect_register(REG_STATUS, 0, what);
    expect_register(REG_OUT_SIZE, 0, what);
    expect_register(REG_IRQ_ENABLE, 0, what);
    expect_register(REG_IN_WORDS, 0, what);
    expect_register(REG_OUT_BYTES, 0, what);
    expect_register(REG_DRAIN_WORDS, 0, what);
    expect_register(REG_BLOCKS, 0, what);
    expect_register(REG_REBUILD_CYCLES, 0, what);
    expect_register(REG_ID, ID_VALUE, what);
    if (irq) fail({what, ": irq high after the block reset"});
  endtask

  // Wait until the job's own packet is being sent and has the given number of words in
  task automatic wait_words_in(input int sequence_number, input int words, input string what);
    int waited;
    waited = 0;
    while (!(feed_done == sequence_number && feed_active && feed_accepted >= words)) begin
      core_step();
      if (feed_done > sequence_number) fail({what, ": stream ended before the reset point"});
      if (++waited > 200000) fail({what, ": stream did not reach the reset point"});
    end
  endtask

  // A job cut by a reset of one or two domains, then a good job
  task automatic abort_job(input int abort_id, input int next_id, input bit core, input bit dec,
                           input bit in_domain, input int phase, input int trigger_words, input int trigger_bytes,
                           input string what);
    int abort_sequence;
    int next_sequence;
    int waited;
    logic [31:0] data;
    logic [1:0] response;
    abort_sequence = post_packet(abort_id);
    start_job(abort_id, 1);
    wait_words_in(abort_sequence, trigger_words, what);
    waited = 0;
    while (out_seen < trigger_bytes) begin
      core_step();
      waited++;
      if (waited > job_limit(abort_id) || feed_done > abort_sequence) fail({what, ": no output before the reset point"});
    end
    if (out_closed) fail({what, ": job ended before the reset"});
    if (core) ready_mode = READY_HIGH;
    domain_reset(core, dec, in_domain, RESET_CYCLES, phase, 1);

    // First cycle after the release
    next_sequence = -1;
    if (in_domain) begin
      feed_now = 1;
      next_sequence = post_packet(next_id);
    end
    if (dec) axil_now = 1;
    axil_read(REG_ID, data, response);
    if (data != ID_VALUE || response != OKAY)
      fail($sformatf("%s: first read after the reset gave %08h/%0d", what, data, response));
    ready_mode = READY_MIXED;

    finish_job(abort_id, in_domain ? -1 : abort_sequence, ERROR_ABORTED, 1, what);
    if (next_sequence < 0) next_sequence = post_packet(next_id);
    start_job(next_id, 0);
    finish_job(next_id, next_sequence, case_error[next_id], 0, {what, ", next job"});
  endtask

  task automatic test_resets();
    int long_case;
    int short_case;
    int buffered_case;
    int sequence_number;
    int next_sequence;
    int waited;
    logic [31:0] data;
    logic [1:0] response;
    string reset_names [3];
    string pair_names [3];
    bit core;
    bit dec;
    bit in_domain;
    reset_names = '{"rst_core_n", "rst_dec_n", "rst_in_n"};
    need("cab_mixed");
    need("img_small");
    need("long_matches");
    long_case = case_id("cab_mixed");
    short_case = case_id("img_small");
    buffered_case = case_id("long_matches");

    // All three at the minimum length from power-up, then a read and a word at once
    power_up(SYNC_MIDDLE, random_below(RANDOM_TEST, 4));
    block_reset(RESET_CYCLES, SYNC_FIRST, 3);
    feed_now = 1;
    sequence_number = post_packet(short_case);
    axil_now = 1;
    axil_read(REG_ID, data, response);
    if (data != ID_VALUE || response != OKAY) fail($sformatf("first read after the block reset gave %08h/%0d", data, response));
    expect_reset_values("after the block reset");
    enable_interrupt();
    ready_mode = READY_MIXED;
    feed_gap_percent = 15;
    start_job(short_case, 0);
    finish_job(short_case, sequence_number, 0, 0, "first job after the block reset");

    // Each reset alone while idle, at the minimum length, then a first access
    for (int which = 0; which < 3; which++) begin
      core = which == 0;
      dec = which == 1;
      in_domain = which == 2;
      write_register(REG_OUT_SIZE, 32'h0001_2345);
      domain_reset(core, dec, in_domain, RESET_CYCLES, random_below(RANDOM_TEST, 4), 0);
      sequence_number = -1;
      if (in_domain) begin
        feed_now = 1;
        sequence_number = post_packet(short_case);
      end
      if (dec) axil_now = 1;
      axil_read(REG_OUT_SIZE, data, response);
      if (data != 32'h0001_2345 || response != OKAY)
        fail($sformatf("OUT_SIZE after idle %s: %08h/%0d", reset_names[which], data, response));
      expect_register(REG_IRQ_ENABLE, 1, {"IRQ_ENABLE after idle ", reset_names[which]});
      if (sequence_number < 0) sequence_number = post_packet(short_case);
      start_job(short_case, 0);
      finish_job(short_case, sequence_number, 0, 0, {"job after idle ", reset_names[which]});
    end

    // Each reset alone at each clk_core phase of a clk_in cycle, with tvalid high
    feed_gap_percent = 0;
    for (int phase = 0; phase < 4; phase++) begin
      for (int which = 0; which < 3; which++) begin
        // Half of them before the first output line, half while lines flow
        abort_job(long_case, short_case, which == 0, which == 1, which == 2, phase,
                  4 + random_below(RANDOM_TEST, 20),
                  (phase + which) % 2 == 0 ? 0 : 16 * (10 + random_below(RANDOM_TEST, 150)),
                  $sformatf("%s at phase %0d", reset_names[which], phase));
      end
    end

    // Two domains together
    pair_names = '{"rst_core_n with rst_dec_n", "rst_dec_n with rst_in_n", "rst_core_n with rst_in_n"};
    for (int which = 0; which < 3; which++) begin
      abort_job(long_case, short_case, which != 1, which != 2, which != 0, random_below(RANDOM_TEST, 4), 30,
                16 * random_below(RANDOM_TEST, 100), pair_names[which]);
    end

    // rst_core_n under backpressure
    ready_mode = READY_LOW;
    sequence_number = post_packet(long_case);
    start_job(long_case, 1);
    waited = 0;
    while (waited < 60) begin
      core_step();
      waited = m_axis_tvalid ? waited + 1 : 0;
      if (core_cycle - job_start_cycle > 100000) fail("no m_axis_tvalid under backpressure");
    end
    domain_reset(1, 0, 0, RESET_CYCLES, random_below(RANDOM_TEST, 4), 0);
    ready_mode = READY_MIXED;
    finish_job(long_case, sequence_number, ERROR_ABORTED, 1, "rst_core_n under backpressure");
    run_job(short_case, 0, "job after rst_core_n under backpressure");

    // rst_dec_n between AR and R
    s_axil_rready = 0;
    dec_step();
    axil_send_ar(REG_ID);
    rst_dec_n = 0;
    wait_cycles(RESET_CYCLES);
    rst_dec_n = 1;
    axil_take_r(data, response);
    if (data != ID_VALUE || response != OKAY) fail($sformatf("read across rst_dec_n gave %08h/%0d", data, response));

    // rst_dec_n between AW and W, and between W and AW
    dec_step();
    axil_send_aw(REG_OUT_SIZE);
    rst_dec_n = 0;
    wait_cycles(RESET_CYCLES);
    rst_dec_n = 1;
    axil_send_w(32'h0000_0A5C, 4'hF);
    axil_take_b(response);
    if (response != OKAY) fail("write across rst_dec_n (AW first) not OKAY");
    expect_register(REG_OUT_SIZE, 32'h0000_0A5C, "write across rst_dec_n (AW first)");
    dec_step();
    axil_send_w(32'h0000_5CA0, 4'hF);
    rst_dec_n = 0;
    wait_cycles(RESET_CYCLES);
    rst_dec_n = 1;
    axil_send_aw(REG_OUT_SIZE);
    axil_take_b(response);
    if (response != OKAY) fail("write across rst_dec_n (W first) not OKAY");
    expect_register(REG_OUT_SIZE, 32'h0000_5CA0, "write across rst_dec_n (W first)");
    wait_cycles(40);
    if (b_count != aw_count || r_count != ar_count) fail("AXI4-Lite responses lost or repeated across rst_dec_n");

    // Whole stream buffered when the job aborts, with the next job's words behind it
    for (int which = 0; which < 2; which++) begin
      ready_mode = READY_LOW;
      sequence_number = post_packet(buffered_case);
      start_job(buffered_case, 1);
      wait_packet_sent(sequence_number, 20000);
      next_sequence = post_packet(short_case);
      wait_packet_sent(next_sequence, 20000);
      wait_cycles(20);
      if (out_closed) fail("long_matches ended under backpressure");
      domain_reset(which == 0, which == 1, 0, RESET_CYCLES, random_below(RANDOM_TEST, 4), 0);
      ready_mode = READY_MIXED;
      finish_job(buffered_case, sequence_number, ERROR_ABORTED, 1,
                 {reset_names[which], " with the stream buffered"});
      start_job(short_case, 0);
      finish_job(short_case, next_sequence, 0, 0, {"job buffered behind the ", reset_names[which], " abort"});
    end

    // All three mid-job at the minimum length
    sequence_number = post_packet(long_case);
    start_job(long_case, 1);
    wait_words_in(sequence_number, 40, "block reset mid-job");
    block_reset(RESET_CYCLES, SYNC_LAST, 0);
    job_armed = 0;
    expect_reset_values("after the block reset mid-job");
    enable_interrupt();
    run_job(short_case, 0, "job after the block reset mid-job");
    run_job(long_case, 1, "cab_mixed after the resets");
  endtask

  task automatic pulse_div_sync(input int phase);
    // Sampled high at the next clk_core edge of the given fabric phase
    step_to_phase((phase + 3) % 4);
    div_sync = 1;
    core_step();
    div_sync = 0;
  endtask

  task automatic expect_no_ready(input int cycles, input string what);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      core_step();
      if (s_axis_tready || s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid
          || s_axil_rvalid || m_axis_tvalid)
        fail($sformatf("%s: a port is ready or valid (tready %0d awready %0d wready %0d arready %0d m_axis_tvalid %0d)",
                       what, s_axis_tready, s_axil_awready, s_axil_wready, s_axil_arready, m_axis_tvalid));
    end
  endtask

  task automatic test_divsync();
    int short_case;
    int long_case;
    int sequence_number;
    logic [31:0] status;
    need("img_small");
    need("cab_mixed");
    short_case = case_id("img_small");
    long_case = case_id("cab_mixed");

    // Missing: the block stays in reset with requests waiting at every port
    power_up(SYNC_NONE, 1);
    sequence_number = post_packet(short_case);
    pending_read_address = REG_ID;
    pending_read_done = 0;
    pending_read_start = 1;
    expect_no_ready(400, "no div_sync");
    pulse_div_sync(0);
    expect_no_ready(200, "div_sync after the release");

    // Earliest: div_sync at the first edge at which all three resets are seen low
    block_reset(RESET_CYCLES, SYNC_FIRST, 3);
    wait_packet_sent(sequence_number, 5000);
    while (!pending_read_done) core_step();
    if (pending_read_data != ID_VALUE || pending_read_response != OKAY)
      fail($sformatf("read waiting through the reset gave %08h/%0d", pending_read_data, pending_read_response));
    forget_axil_requests();
    expect_reset_values("after the first div_sync");
    enable_interrupt();
    ready_mode = READY_MIXED;
    feed_gap_percent = 15;
    run_job(short_case, 0, "img_small after the earliest div_sync");

    // The fabric's phase moves inside a block reset, div_sync late
    block_reset_slip(RESET_CYCLES, 2);
    enable_interrupt();
    run_job(short_case, 1, "img_small after a late div_sync");

    // Moved again, div_sync in the last reset cycle
    block_reset_slip(RESET_CYCLES, 3);
    enable_interrupt();
    run_job(short_case, 0, "img_small after div_sync in the last cycle");

    // Staggered assertion and release, div_sync where the last pin is first seen low
    step_to_phase(1);
    rst_in_n = 0;
    cut_by_reset(0, 1);
    wait_cycles(5);
    rst_dec_n = 0;
    step_to_phase(3);
    align_on = 0;
    rst_core_n = 0;
    cut_by_reset(1, 0);
    forget_axil_requests();
    div_sync = 1;
    core_step();
    div_sync = 0;
    wait_cycles(RESET_CYCLES);
    rst_core_n = 1;
    wait_cycles(4);
    rst_in_n = 1;
    wait_cycles(6);
    rst_dec_n = 1;
    align_on = 1;
    expect_reset_values("after the staggered block reset");
    enable_interrupt();
    run_job(short_case, 1, "img_small after the staggered block reset");

    // Mid-job: agreeing pulse changes nothing, disagreeing pulses are ignored
    sequence_number = post_packet(long_case);
    start_job(long_case, 0);
    wait_words_in(sequence_number, 20, "div_sync mid-job");
    pulse_div_sync(0);
    read_register(REG_STATUS, status);
    if (status[SYNC_MISMATCH]) fail($sformatf("agreeing div_sync set SYNC_MISMATCH (STATUS %08h)", status));
    for (int phase = 1; phase < 4; phase++) begin
      wait_cycles(30 + random_below(RANDOM_TEST, 30));
      pulse_div_sync(phase);
    end
    wait_cycles(10);
    read_register(REG_STATUS, status);
    if (!status[SYNC_MISMATCH]) fail($sformatf("disagreeing div_sync not reported (STATUS %08h)", status));
    if (out_closed) fail("job ended before the div_sync pulses were done");
    finish_job(long_case, sequence_number, 0, 0, "cab_mixed with div_sync pulses");

    // Disagreeing pulse while only rst_core_n is asserted
    step_to_phase(0);
    rst_core_n = 0;
    wait_cycles(10);
    pulse_div_sync(2);
    wait_cycles(RESET_CYCLES);
    rst_core_n = 1;
    read_register(REG_STATUS, status);
    if (!status[SYNC_MISMATCH]) fail($sformatf("div_sync during rst_core_n alone not reported (STATUS %08h)", status));
    clear_status(32'h3C, "SYNC_MISMATCH");
    run_job(short_case, 0, "img_small after div_sync during rst_core_n");
  endtask

  // Block reset in which the fabric's clocks move by one clk_core cycle, with div_sync at
  // the last fabric clk_in edge inside the reset
  task automatic block_reset_slip(input int cycles, input int assert_phase);
    int sync_edge;
    step_to_phase(assert_phase);
    align_on = 0;
    rst_core_n = 0;
    rst_dec_n = 0;
    rst_in_n = 0;
    cut_by_reset(1, 1);
    forget_axil_requests();
    job_armed = 0;
    fabric_slip = 1;
    sync_edge = 0;
    for (int edge_index = 1; edge_index <= cycles; edge_index++)
      if ((assert_phase + 1 + edge_index) % 4 == 0) sync_edge = edge_index;
    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      div_sync = (edge_index == sync_edge);
      core_step();
    end
    div_sync = 0;
    rst_core_n = 1;
    rst_dec_n = 1;
    rst_in_n = 1;
    align_on = 1;
    note($sformatf("block reset with the fabric moved, div_sync at reset edge %0d of %0d", sync_edge, cycles));
    expect_reset_values("after a block reset with the fabric moved");
  endtask

  task automatic same_edge_read_write(input logic [7:0] address, input logic [31:0] old_value,
                                      input logic [31:0] new_value, output bit same_edge);
    bit address_done;
    bit data_done;
    bit read_done;
    longint address_at;
    longint data_at;
    longint read_at;
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    int waited;
    dec_step();
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = new_value;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1;
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    address_done = 0;
    data_done = 0;
    read_done = 0;
    waited = 0;
    while (!(address_done && data_done && read_done)) begin
      dec_step();
      if (s_axil_awvalid && aw_taken) begin
        s_axil_awvalid = 0;
        address_at = aw_edge;
        address_done = 1;
      end
      if (s_axil_wvalid && w_taken) begin
        s_axil_wvalid = 0;
        data_at = w_edge;
        data_done = 1;
      end
      if (s_axil_arvalid && ar_taken) begin
        s_axil_arvalid = 0;
        read_at = ar_edge;
        read_done = 1;
      end
      if (++waited > AXIL_WAIT_LIMIT) fail("simultaneous read and write not accepted");
    end
    fork
      axil_take_b(write_response);
      axil_take_r(data, read_response);
    join
    if (write_response != OKAY || read_response != OKAY) fail("simultaneous read and write not OKAY");
    same_edge = read_at == (address_at > data_at ? address_at : data_at);
    if (same_edge && data != old_value)
      fail($sformatf("read at the edge of a write to %02h returned %08h, expected the old %08h", address, data, old_value));
    if (data != old_value && data != new_value)
      fail($sformatf("read during a write to %02h returned %08h, neither %08h nor %08h", address, data, old_value, new_value));
    expect_register(address, new_value, "after the simultaneous write");
  endtask

  task automatic test_regs();
    int short_case;
    int stream;
    int bad;
    int sequence_number;
    int waited;
    bit same_edge;
    int same_edge_count;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] response;
    logic [7:0] unmapped [5];
    need("img_small");
    need("long_stream");
    need("bad_blocktype");
    short_case = case_id("img_small");
    stream = case_id("long_stream");
    bad = case_id("bad_blocktype");
    power_up(SYNC_FIRST, 3);
    ready_mode = READY_MIXED;
    feed_gap_percent = 10;

    // Reset values and ID
    expect_reset_values("after power-up");

    // Byte lanes
    write_register(REG_OUT_SIZE, 32'h1122_3344);
    expect_register(REG_OUT_SIZE, 32'h1122_3344, "OUT_SIZE");
    axil_write(REG_OUT_SIZE, 32'h3A3B_3C3D, 4'b0101, response);
    expect_register(REG_OUT_SIZE, 32'h113B_333D, "OUT_SIZE lanes 0 and 2");
    axil_write(REG_OUT_SIZE, 32'h2E2F_0607, 4'b1010, response);
    expect_register(REG_OUT_SIZE, 32'h2E3B_063D, "OUT_SIZE lanes 1 and 3");
    axil_write(REG_OUT_SIZE, 32'h0000_0000, 4'b0000, response);
    expect_register(REG_OUT_SIZE, 32'h2E3B_063D, "OUT_SIZE no lanes");
    axil_write(REG_IRQ_ENABLE, 32'h1, 4'b1110, response);
    expect_register(REG_IRQ_ENABLE, 0, "IRQ_ENABLE lane 0 off");
    axil_write(REG_CTRL, 32'h2, 4'b0001, response);
    expect_register(REG_CTRL, 32'h2, "CTRL FORMAT");
    write_register(REG_CTRL, 32'h0);
    expect_register(REG_CTRL, 32'h0, "CTRL FORMAT cleared");

    // Address bits [1:0] are ignored
    axil_write(REG_OUT_SIZE | 8'h3, 32'h0000_0777, 4'hF, response);
    if (response != OKAY) fail("write to OUT_SIZE + 3 not OKAY");
    expect_register(REG_OUT_SIZE, 32'h0000_0777, "write to OUT_SIZE + 3");
    expect_register(REG_ID | 8'h2, ID_VALUE, "read of ID + 2");

    // Read-only registers ignore writes
    for (logic [7:0] address = REG_IN_WORDS; address <= REG_ID; address += 4) begin
      axil_write(address, 32'hFFFF_FFFF, 4'hF, response);
      expect_register(address, address == REG_ID ? ID_VALUE : 32'h0, "read-only register after a write");
    end

    // Unmapped addresses
    unmapped = '{8'h28, 8'h3C, 8'h40, 8'h88, 8'hFC};
    foreach (unmapped[index]) begin
      axil_read(unmapped[index], data, response);
      if (data != 0 || response != SLVERR)
        fail($sformatf("read of unmapped %02h gave %08h/%0d", unmapped[index], data, response));
      axil_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, response);
      if (response != SLVERR) fail($sformatf("write to unmapped %02h answered %0d", unmapped[index], response));
    end
    expect_register(REG_OUT_SIZE, 32'h0000_0777, "OUT_SIZE after unmapped writes");
    expect_register(REG_CTRL, 0, "CTRL after unmapped writes");
    expect_register(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after unmapped writes");

    // A read and a write of one register at the same edge
    same_edge_count = 0;
    for (int attempt = 0; attempt < 6; attempt++) begin
      same_edge_read_write(REG_OUT_SIZE, attempt == 0 ? 32'h0000_0777 : 32'(100 + attempt - 1), 32'(100 + attempt), same_edge);
      same_edge_count += same_edge;
    end
    same_edge_read_write(REG_IRQ_ENABLE, 0, 1, same_edge);
    same_edge_count += same_edge;
    same_edge_read_write(REG_IRQ_ENABLE, 1, 0, same_edge);
    same_edge_count += same_edge;
    note($sformatf("read and write met at one clk_dec edge in %0d of 8 attempts", same_edge_count));
    if (same_edge_count == 0) fail("no attempt put a read and a write of one register at the same edge");

    // DONE, irq and W1C with the interrupt off, then on
    run_job_no_irq(short_case);
    if (irq) fail("irq high with IRQ_ENABLE clear");
    write_register(REG_IRQ_ENABLE, 32'h1);
    waited = 0;
    while (!irq) begin
      core_step();
      if (++waited > 16) fail("irq not raised when IRQ_ENABLE was set with DONE set");
    end
    write_register(REG_STATUS, 32'h0);
    axil_write(REG_STATUS, 32'h4, 4'b1110, response);
    expect_register(REG_STATUS, 32'h4, "DONE after writes that must not clear it");
    if (!irq) fail("irq dropped without a W1C of DONE");
    write_register(REG_IRQ_ENABLE, 32'h0);
    wait_cycles(16);
    if (irq) fail("irq high after IRQ_ENABLE was cleared");
    write_register(REG_IRQ_ENABLE, 32'h1);
    clear_status(32'h4, "DONE");

    // START while BUSY is ignored, and the running job keeps its OUT_SIZE and FORMAT
    start_job(short_case, 0);
    read_register(REG_STATUS, status);
    if (!status[BUSY]) fail($sformatf("not BUSY after START (STATUS %08h)", status));
    write_register(REG_OUT_SIZE, 32'h1);
    write_register(REG_CTRL, 32'h1);
    read_register(REG_STATUS, status);
    if (!status[START_IGNORED] || !status[BUSY]) fail($sformatf("START while BUSY: STATUS %08h", status));
    sequence_number = post_packet(short_case);
    finish_job_keep(short_case, sequence_number, "img_small with START while BUSY");
    read_register(REG_STATUS, status);
    if (!status[START_IGNORED]) fail("START_IGNORED lost");
    clear_status(32'h3C, "START_IGNORED");

    // START while DRAINING: hold back the tlast word of a stream with a tail
    feed_hold_at = case_words[stream] - 1;
    feed_release = 0;
    sequence_number = post_packet(stream);
    start_job(stream, 0);
    wait_irq(job_limit(stream), "long_stream held");
    read_register(REG_STATUS, status);
    if (!status[DRAINING] || !status[DONE])
      fail($sformatf("long_stream with its tlast word held: STATUS %08h, expected DRAINING and DONE", status));
    write_register(REG_CTRL, 32'h1);
    read_register(REG_STATUS, status);
    if (!status[START_IGNORED] || !status[DRAINING])
      fail($sformatf("START while DRAINING: STATUS %08h", status));
    feed_release = 1;
    finish_job(stream, sequence_number, 0, 0, "long_stream with START while DRAINING");
    read_register(REG_DRAIN_WORDS, data);
    if (data == 0) fail("DRAIN_WORDS 0 after a drain through a held tlast word");

    // ERROR holds the last code until START
    run_job(bad, 0, "bad_blocktype");
    start_job(short_case, 0);
    read_register(REG_STATUS, status);
    if (status[11:8] != 0 || !status[BUSY]) fail($sformatf("ERROR not cleared by START (STATUS %08h)", status));
    sequence_number = post_packet(short_case);
    finish_job(short_case, sequence_number, 0, 0, "img_small after bad_blocktype");

    // Everything back to its reset value
    write_register(REG_OUT_SIZE, 32'h55);
    write_register(REG_CTRL, 32'h2);
    block_reset(RESET_CYCLES, SYNC_MIDDLE, 1);
    expect_reset_values("after the block reset");
  endtask

  // A job with the interrupt off: DONE is polled
  task automatic run_job_no_irq(input int id);
    int sequence_number;
    logic [31:0] status;
    int polls;
    start_job(id, 0);
    sequence_number = post_packet(id);
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      if (++polls > 20000) fail("DONE never set with the interrupt off");
      if (irq) fail("irq high with IRQ_ENABLE clear");
    end while (!status[DONE]);
    if (!out_closed) fail("DONE set before the tlast beat was taken");
    wait_packet_sent(sequence_number, job_limit(id));
    job_armed = 0;
  endtask

  // As finish_job, but leaves the sticky STATUS bits for the caller
  task automatic finish_job_keep(input int id, input int sequence_number, input string what);
    logic [31:0] status;
    wait_irq(job_limit(id), what);
    if (!out_closed) fail($sformatf("%s: irq before the packet was closed", what));
    read_register(REG_STATUS, status);
    if (!status[DONE] || status[11:8] != 0) fail($sformatf("%s: STATUS %08h", what, status));
    wait_packet_sent(sequence_number, job_limit(id));
    wait_not_draining(what);
    expect_register(REG_OUT_BYTES, 32'(case_out_size[id]), what);
    write_register(REG_STATUS, 32'h4);
    job_armed = 0;
  endtask

  // Main sequence

  initial begin
    wait (options_ready);
    note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns));
    if (test_name == "cabinet") test_cabinet();
    else if (test_name == "image") test_image();
    else if (test_name == "review") test_review();
    else if (test_name == "errors") test_errors();
    else if (test_name == "workload") test_workload();
    else if (test_name == "resets") test_resets();
    else if (test_name == "divsync") test_divsync();
    else if (test_name == "regs") test_regs();
    else if (test_name == "streams") test_streams();
    else fail($sformatf("unknown test %s", test_name));
    wait_cycles(50);
    if (scan_out != 0) fail("scan_out not low");
    if (!bench_failed) $display("BENCH PASS");
    $finish;
  end

endmodule
