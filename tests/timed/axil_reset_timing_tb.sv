// AXI4-Lite handshakes of the lzxd gate netlist across rst_dec_n, with outside path delays
`timescale 1ns / 1fs

module axil_reset_timing_tb;

  localparam real CORE_PERIOD = 0.9375;
  localparam real DEC_PERIOD = 2.0 * CORE_PERIOD;
  localparam real DRIVE_DELAY = 0.25 * CORE_PERIOD;

  // The SoC's master launches and samples at its clk_dec edges through a path of this
  // length in each direction, inside the 1.0 ns port budgets. The netlist itself has no
  // delays, so this path is the whole of the timing that the check models.
  localparam real PATH_DELAY = 0.6;

  // Handshakes are judged on values sampled this long before each clk_dec edge, so that
  // no process at the edge itself can race the block's flops.
  localparam real SAMPLE_LEAD = 0.001;

  localparam real DEC_RESET_LENGTH = 40.0;
  localparam int BLOCK_RESET_CYCLES = 40;
  localparam int WAIT_LIMIT = 300;

  // Sweep of the rst_dec_n fall before the taking edge. The grid is kept off the clock
  // edges and off the sampling instant of the path (600 ps), where the outcome is a race.
  localparam int SWEEP_FIRST_PS = 40;
  localparam int SWEEP_STEP_PS = 50;
  localparam int SWEEP_LAST_PS = 2240;
  localparam int ITEM_FALL_PS = 300;

  localparam logic [7:0] ADDR_OUT_SIZE = 8'h08;
  localparam logic [7:0] ADDR_ID = 8'h24;
  localparam logic [31:0] ID_VALUE = 32'h4C5A5844;
  localparam logic [31:0] WRITE_BASE = 32'h100;
  localparam logic [31:0] WRITE_VALUE = 32'h200;
  localparam logic [31:0] READ_BASE = 32'h111;

  localparam int AW = 0;
  localparam int W = 1;
  localparam int B = 2;
  localparam int AR = 3;
  localparam int R = 4;
  localparam int CHANNELS = 5;
  string channel_name[CHANNELS] = '{"AW", "W", "B", "AR", "R"};

  // Clocks and fabric phase
  logic clk_core = 0;
  logic clk_dec_fabric = 0;
  logic clk_in_fabric = 0;
  logic scan_clk = 0;
  int fabric_phase = 1;
  int dec_edges = 0;

  // Block pins driven by the testbench
  logic div_sync = 0;
  logic rst_core_n = 1;
  logic rst_dec_n = 1;
  logic rst_in_n = 1;

  logic [7:0] s_axil_awaddr = 0;
  logic s_axil_awvalid = 0;
  logic [31:0] s_axil_wdata = 0;
  logic [3:0] s_axil_wstrb = 0;
  logic s_axil_wvalid = 0;
  logic s_axil_bready = 0;
  logic [7:0] s_axil_araddr = 0;
  logic s_axil_arvalid = 0;
  logic s_axil_rready = 0;

  // Block outputs
  wire [7:0] scan_out;
  wire s_axis_tready;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire [127:0] m_axis_tdata;
  wire [15:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  wire irq;

  lzxd dut (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .div_sync(div_sync),
    .rst_core_n(rst_core_n),
    .rst_dec_n(rst_dec_n),
    .rst_in_n(rst_in_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .s_axis_tdata(64'd0),
    .s_axis_tkeep(8'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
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
    .m_axis_tready(1'b1),
    .irq(irq)
  );

  // Master registers and their paths to the pins
  logic [7:0] master_awaddr = 0;
  logic master_awvalid = 0;
  logic [31:0] master_wdata = 0;
  logic [3:0] master_wstrb = 0;
  logic master_wvalid = 0;
  logic master_bready = 0;
  logic [7:0] master_araddr = 0;
  logic master_arvalid = 0;
  logic master_rready = 0;

  always @(master_awaddr) s_axil_awaddr <= #PATH_DELAY master_awaddr;
  always @(master_awvalid) s_axil_awvalid <= #PATH_DELAY master_awvalid;
  always @(master_wdata) s_axil_wdata <= #PATH_DELAY master_wdata;
  always @(master_wstrb) s_axil_wstrb <= #PATH_DELAY master_wstrb;
  always @(master_wvalid) s_axil_wvalid <= #PATH_DELAY master_wvalid;
  always @(master_bready) s_axil_bready <= #PATH_DELAY master_bready;
  always @(master_araddr) s_axil_araddr <= #PATH_DELAY master_araddr;
  always @(master_arvalid) s_axil_arvalid <= #PATH_DELAY master_arvalid;
  always @(master_rready) s_axil_rready <= #PATH_DELAY master_rready;

  // Block outputs as the master sees them
  // Nonblocking assignments with a delay keep every pulse (transport delay).
  logic seen_awready;
  logic seen_wready;
  logic [1:0] seen_bresp;
  logic seen_bvalid;
  logic seen_arready;
  logic [31:0] seen_rdata;
  logic [1:0] seen_rresp;
  logic seen_rvalid;

  always @(s_axil_awready) seen_awready <= #PATH_DELAY s_axil_awready;
  always @(s_axil_wready) seen_wready <= #PATH_DELAY s_axil_wready;
  always @(s_axil_bresp) seen_bresp <= #PATH_DELAY s_axil_bresp;
  always @(s_axil_bvalid) seen_bvalid <= #PATH_DELAY s_axil_bvalid;
  always @(s_axil_arready) seen_arready <= #PATH_DELAY s_axil_arready;
  always @(s_axil_rdata) seen_rdata <= #PATH_DELAY s_axil_rdata;
  always @(s_axil_rresp) seen_rresp <= #PATH_DELAY s_axil_rresp;
  always @(s_axil_rvalid) seen_rvalid <= #PATH_DELAY s_axil_rvalid;

  // Case state
  string case_name = "power-up";
  bit checking = 0;
  int failures = 0;
  int case_failures = 0;
  int message_limit = 4;
  int failed_cases = 0;
  int cases = 0;
  int master_count[CHANNELS];
  logic [31:0] read_expected[$];
  int start_edge = 0;
  int count_before = 0;
  int record_channel = -1;
  int recorded_edge = -1;
  int taking_edge[CHANNELS];

  task automatic fail(input string message);
    failures++;
    case_failures++;
    if (case_failures <= message_limit)
      $display("AXIL_TIMING FAIL %s: %s at %0.3f ns", case_name, message, $realtime);
  endtask

  // Handshakes just before each clk_dec edge
  // The master takes a transfer on its own valid or ready and the delayed copy of the
  // block's, and the block on the values at its pins.
  bit master_take[CHANNELS];
  bit block_take[CHANNELS];
  logic [1:0] taken_bresp;
  logic [31:0] taken_rdata;
  logic [1:0] taken_rresp;
  bit unknown_seen;

  task automatic sample_handshakes();
    master_take[AW] = master_awvalid && seen_awready === 1'b1;
    master_take[W] = master_wvalid && seen_wready === 1'b1;
    master_take[B] = master_bready && seen_bvalid === 1'b1;
    master_take[AR] = master_arvalid && seen_arready === 1'b1;
    master_take[R] = master_rready && seen_rvalid === 1'b1;
    block_take[AW] = s_axil_awvalid && s_axil_awready === 1'b1;
    block_take[W] = s_axil_wvalid && s_axil_wready === 1'b1;
    block_take[B] = s_axil_bready && s_axil_bvalid === 1'b1;
    block_take[AR] = s_axil_arvalid && s_axil_arready === 1'b1;
    block_take[R] = s_axil_rready && s_axil_rvalid === 1'b1;
    taken_bresp = seen_bresp;
    taken_rdata = seen_rdata;
    taken_rresp = seen_rresp;
    unknown_seen = ^{s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
                     seen_awready, seen_wready, seen_bvalid, seen_arready, seen_rvalid} === 1'bx;
  endtask

  // Clock generator
  // The fabric's divided clocks rise with clk_core in the same time step. Each clk_dec
  // edge is preceded by the handshake sample.
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0 - SAMPLE_LEAD);
      if ((fabric_phase + 1) % 2 == 0) sample_handshakes();
      #(SAMPLE_LEAD);
      fabric_phase = (fabric_phase + 1) % 4;
      clk_core = 1;
      clk_dec_fabric = fabric_phase % 2 == 0;
      clk_in_fabric = fabric_phase == 0;
      if (clk_dec_fabric) dec_edges++;
      #(CORE_PERIOD / 2.0);
      clk_core = 0;
      clk_dec_fabric = 0;
      clk_in_fabric = 0;
    end
  end

  initial forever #5.0 scan_clk = ~scan_clk;

  // Handshake monitor
  // Responses are checked before requests, since a response never answers a request taken
  // at the same edge.
  always @(posedge clk_dec_fabric) begin
    if (checking) begin
      if (unknown_seen) fail("an AXI4-Lite ready or valid is unknown");

      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (master_take[channel] && !block_take[channel])
          fail($sformatf("%s taken by the master but not by the block", channel_name[channel]));
        if (block_take[channel] && !master_take[channel])
          fail($sformatf("%s taken by the block but not by the master", channel_name[channel]));
      end

      if (master_take[B]) begin
        if (master_count[B] >= master_count[AW] || master_count[B] >= master_count[W])
          fail("B without a write request");
        else if (taken_bresp !== 2'b00)
          fail($sformatf("B response %b, expected OKAY", taken_bresp));
        master_count[B]++;
      end

      if (master_take[R]) begin
        if (master_count[R] >= master_count[AR])
          fail($sformatf("R without a read request (data %08h)", taken_rdata));
        else if (taken_rdata !== read_expected[master_count[R]] || taken_rresp !== 2'b00)
          fail($sformatf("R data %08h response %b, expected %08h OKAY", taken_rdata, taken_rresp,
                         read_expected[master_count[R]]));
        master_count[R]++;
      end

      for (int channel = 0; channel < CHANNELS; channel++)
        if (channel != B && channel != R && master_take[channel]) master_count[channel]++;

      if (record_channel >= 0 && recorded_edge < 0 && master_take[record_channel])
        recorded_edge = dec_edges - start_edge;
    end
  end

  // Master steps
  task automatic wait_take(input int channel, input string what);
    int waited;
    waited = 0;
    forever begin
      @(posedge clk_dec_fabric);
      if (master_take[channel]) break;
      if (++waited >= WAIT_LIMIT) begin
        fail($sformatf("no %s handshake in %0d clk_dec cycles (%s)", channel_name[channel], WAIT_LIMIT, what));
        break;
      end
    end
  endtask

  task automatic dec_cycles(input int count);
    repeat (count) @(posedge clk_dec_fabric);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input int gap,
                                input string what);
    master_awaddr = address;
    master_awvalid = 1;
    wait_take(AW, what);
    master_awvalid = 0;
    dec_cycles(gap);
    master_wdata = data;
    master_wstrb = 4'hF;
    master_wvalid = 1;
    wait_take(W, what);
    master_wvalid = 0;
    wait_take(B, what);
  endtask

  task automatic read_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    read_expected.push_back(expected);
    master_araddr = address;
    master_arvalid = 1;
    wait_take(AR, what);
    master_arvalid = 0;
    wait_take(R, what);
  endtask

  // Block reset: all three pins low from a core edge of fabric phase 1, div_sync sampled at
  // the first common clk_in and clk_dec edge after the eighth core edge, release after
  // BLOCK_RESET_CYCLES core edges. The master is reset with the block.
  task automatic block_reset();
    int sync_edge;
    checking = 0;
    master_awvalid = 0;
    master_wvalid = 0;
    master_arvalid = 0;
    master_bready = 0;
    master_rready = 0;
    do @(posedge clk_core); while (fabric_phase != 1);
    #(DRIVE_DELAY);
    rst_core_n = 0;
    rst_dec_n = 0;
    rst_in_n = 0;

    sync_edge = 0;
    for (int edge_index = 1; edge_index <= BLOCK_RESET_CYCLES; edge_index++)
      if (sync_edge == 0 && edge_index >= 8 && (1 + edge_index) % 4 == 0) sync_edge = edge_index;

    for (int edge_index = 1; edge_index <= BLOCK_RESET_CYCLES; edge_index++) begin
      div_sync = edge_index == sync_edge;
      @(posedge clk_core);
      if (div_sync && fabric_phase != 0) $fatal(1, "div_sync sampled at fabric phase %0d", fabric_phase);
      #(DRIVE_DELAY);
    end
    div_sync = 0;
    rst_core_n = 1;
    rst_dec_n = 1;
    rst_in_n = 1;

    for (int channel = 0; channel < CHANNELS; channel++)
      master_count[channel] = 0;
    read_expected.delete();
    master_bready = 1;
    master_rready = 1;
    @(posedge clk_dec_fabric);
    checking = 1;
  endtask

  // One case: a block reset, OUT_SIZE set to a known value, the transaction of the chosen
  // channel with rst_dec_n falling fall_ps before the edge at which that channel's handshake
  // is taken when there is no reset (fall_ps < 0: no reset), then OUT_SIZE and ID read back.
  task automatic run_case(input string name, input int channel, input int fall_ps, input bit named);
    bit write_case;
    logic [31:0] base;
    logic [31:0] final_value;
    int writes;
    int reads;

    case_name = name;
    case_failures = 0;
    message_limit = named ? 4 : 1;
    cases++;
    write_case = channel == AW || channel == W || channel == B;
    base = write_case ? WRITE_BASE : READ_BASE;
    final_value = write_case ? WRITE_VALUE : base;

    block_reset();
    dec_cycles(24);
    write_register(ADDR_OUT_SIZE, base, 0, "setting OUT_SIZE");
    dec_cycles(4);

    start_edge = dec_edges;
    count_before = master_count[channel];
    record_channel = fall_ps < 0 ? channel : -1;
    recorded_edge = -1;
    if (fall_ps >= 0) begin
      if (taking_edge[channel] <= 0) $fatal(1, "no taking edge known for %s", channel_name[channel]);
      fork
        begin
          #(taking_edge[channel] * DEC_PERIOD - fall_ps / 1000.0);
          if (master_count[channel] != count_before)
            fail($sformatf("%s taken before the reset fell", channel_name[channel]));
          rst_dec_n = 0;
          #(DEC_RESET_LENGTH);
          rst_dec_n = 1;
        end
      join_none
    end

    // Transaction under test
    // The write's W follows its AW after 32 clk_dec cycles in the AW cases, so that it is
    // offered after the release, and after 2 otherwise.
    dec_cycles(2);
    if (write_case) begin
      write_register(ADDR_OUT_SIZE, WRITE_VALUE, channel == AW ? 32 : 2, "write under test");
    end else begin
      read_register(ADDR_ID, ID_VALUE, "read under test");
    end

    // Read-back, then quiet cycles in which no response may come
    read_register(ADDR_OUT_SIZE, final_value, "OUT_SIZE read-back");
    if (fall_ps >= 0) wait (rst_dec_n === 1'b1);
    read_register(ADDR_ID, ID_VALUE, "ID read-back");
    dec_cycles(40);

    writes = write_case ? 2 : 1;
    reads = write_case ? 2 : 3;
    if (master_count[AW] != writes || master_count[W] != writes || master_count[B] != writes)
      fail($sformatf("%0d writes issued, master counts AW %0d W %0d B %0d", writes,
                     master_count[AW], master_count[W], master_count[B]));
    if (master_count[AR] != reads || master_count[R] != reads)
      fail($sformatf("%0d reads issued, master counts AR %0d R %0d", reads, master_count[AR], master_count[R]));
    if (fall_ps < 0) begin
      if (recorded_edge <= 0) fail($sformatf("no %s handshake recorded", channel_name[channel]));
      taking_edge[channel] = recorded_edge;
      $display("AXIL_TIMING %s: %s taken at clk_dec edge %0d of the case", name, channel_name[channel], recorded_edge);
    end
    if (named && fall_ps >= 0 && case_failures == 0) $display("AXIL_TIMING %s: correct", name);
    if (case_failures != 0) failed_cases++;
  endtask

  // Sweep of one channel
  task automatic sweep(input int channel);
    string failed_at;
    int failed_count;
    int count;
    failed_at = "";
    failed_count = 0;
    count = 0;
    for (int fall_ps = SWEEP_FIRST_PS; fall_ps <= SWEEP_LAST_PS; fall_ps += SWEEP_STEP_PS) begin
      run_case($sformatf("%s sweep, fall %0d ps", channel_name[channel], fall_ps), channel, fall_ps, 0);
      count++;
      if (case_failures != 0) begin
        failed_count++;
        failed_at = {failed_at, $sformatf(" %0d", fall_ps)};
      end
    end
    if (failed_count == 0)
      $display("AXIL_TIMING %s sweep: %0d falls from %0d to %0d ps before the edge, all correct",
               channel_name[channel], count, SWEEP_FIRST_PS, SWEEP_LAST_PS);
    else
      $display("AXIL_TIMING %s sweep: %0d of %0d falls failed, at (ps)%s", channel_name[channel],
               failed_count, count, failed_at);
  endtask

  initial begin
    #(3 * CORE_PERIOD);

    // Taking edges without a reset
    for (int channel = 0; channel < CHANNELS; channel++)
      run_case($sformatf("%s reference, no reset", channel_name[channel]), channel, -1, 1);

    // Single cases, then the sweeps
    run_case("write of OUT_SIZE, fall 300 ps before AW", AW, ITEM_FALL_PS, 1);
    run_case("read of ID, fall 300 ps before R", R, ITEM_FALL_PS, 1);
    for (int channel = 0; channel < CHANNELS; channel++)
      sweep(channel);

    $display("AXIL_TIMING END %0d cases, %0d failed, %0d failures", cases, failed_cases, failures);
    $finish;
  end

endmodule
