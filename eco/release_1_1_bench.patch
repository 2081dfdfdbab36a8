--- a/design.json
+++ b/design.json
@@ -80,7 +80,7 @@
       "+test=resets +seed=7",
       "+test=divsync +seed=8",
       "+test=divsync +seed=9",
-      "+test=regs +seed=10",
+      "+test=regs,irqsync +seed=10",
       "+test=streams +seed=11"
     ]
   },
--- a/tb/lzxd_tb.sv
+++ b/tb/lzxd_tb.sv
@@ -955,6 +955,87 @@
     write_register(REG_IRQ_ENABLE, 32'h1);
   endtask
 
+  // Interrupt model, at clk_core edges
+  // Outputs read here still hold their values from the previous edge, so each pass checks
+  // irq against the registers as they stood two edges back, then applies the write and the
+  // SYNC_MISMATCH set of the previous edge. DONE is left out while a job may still set it.
+
+  localparam int ENABLE_DONE = 0;
+  localparam int ENABLE_MISMATCH = 4;
+
+  bit model_on = 0;
+  bit model_done = 0;
+  bit model_done_known = 1;
+  bit model_mismatch = 0;
+  logic [31:0] model_enable = '0;
+  bit model_irq = 0;
+  bit model_irq_known = 1;
+  longint model_set_edge = -1;
+  longint model_last_set = -1;
+  longint model_last_write = -1;
+  int model_checked = 0;
+  logic [7:0] model_aw_address = '0;
+  logic [31:0] model_w_data = '0;
+  logic [3:0] model_w_strobe = '0;
+  logic model_previous_bvalid = 0;
+
+  always @(posedge clk_core) begin
+    if (model_on) begin
+      if (model_irq_known) begin
+        if (irq !== model_irq)
+          fail($sformatf("irq %0d, expected %0d from STATUS.DONE %0d, STATUS.SYNC_MISMATCH %0d, IRQ_ENABLE %02h",
+                         irq, model_irq, model_done, model_mismatch, model_enable));
+        model_checked++;
+      end
+
+      // Write that raised bvalid at the previous edge
+      if (s_axil_bvalid && !model_previous_bvalid && model_w_strobe[0]) begin
+        if (model_aw_address[7:2] == REG_STATUS[7:2]) begin
+          if (model_w_data[DONE]) model_done = 0;
+          if (model_w_data[SYNC_MISMATCH]) model_mismatch = 0;
+          model_last_write = core_cycle - 1;
+        end
+        if (model_aw_address[7:2] == REG_IRQ_ENABLE[7:2]) model_enable = model_w_data & 32'h11;
+      end
+
+      // The hardware set comes after the W1C, so that it wins at a shared edge
+      if (model_set_edge == core_cycle - 1) begin
+        model_mismatch = 1;
+        model_last_set = model_set_edge;
+        model_set_edge = -1;
+      end
+
+      model_irq = (model_mismatch && model_enable[ENABLE_MISMATCH])
+                  || (model_done && model_done_known && model_enable[ENABLE_DONE]);
+      model_irq_known = model_irq || model_done_known || !model_enable[ENABLE_DONE];
+
+      // Handshakes and div_sync sampled at this edge
+      if (fabric_phase % 2 == 0) begin
+        if (s_axil_awvalid && s_axil_awready) model_aw_address = s_axil_awaddr;
+        if (s_axil_wvalid && s_axil_wready) begin
+          model_w_data = s_axil_wdata;
+          model_w_strobe = s_axil_wstrb;
+        end
+      end
+      if (div_sync && fabric_phase != 0) begin
+        if (model_set_edge >= 0) fail("a second disagreeing div_sync before the first one was reported");
+        model_set_edge = core_cycle + 4 + fabric_phase % 2;
+      end
+    end
+    model_previous_bvalid = s_axil_bvalid;
+  end
+
+  task automatic start_model();
+    model_done = 0;
+    model_done_known = 1;
+    model_mismatch = 0;
+    model_enable = '0;
+    model_irq = 0;
+    model_irq_known = 1;
+    model_set_edge = -1;
+    model_on = 1;
+  endtask
+
   // Jobs
 
   longint job_start_cycle = 0;
@@ -1430,6 +1511,7 @@
     finish_job(short_case, sequence_number, 0, 0, "first job after the block reset");
 
     // Each reset alone while idle, at the minimum length, then a first access
+    write_register(REG_IRQ_ENABLE, 32'h11);
     for (int which = 0; which < 3; which++) begin
       core = which == 0;
       dec = which == 1;
@@ -1445,7 +1527,7 @@
       axil_read(REG_OUT_SIZE, data, response);
       if (data != 32'h0001_2345 || response != OKAY)
         fail($sformatf("OUT_SIZE after idle %s: %08h/%0d", reset_names[which], data, response));
-      expect_register(REG_IRQ_ENABLE, 1, {"IRQ_ENABLE after idle ", reset_names[which]});
+      expect_register(REG_IRQ_ENABLE, 32'h11, {"IRQ_ENABLE after idle ", reset_names[which]});
       if (sequence_number < 0) sequence_number = post_packet(short_case);
       start_job(short_case, 0);
       finish_job(short_case, sequence_number, 0, 0, {"job after idle ", reset_names[which]});
@@ -1782,8 +1864,12 @@
     expect_register(REG_OUT_SIZE, 32'h2E3B_063D, "OUT_SIZE lanes 1 and 3");
     axil_write(REG_OUT_SIZE, 32'h0000_0000, 4'b0000, response);
     expect_register(REG_OUT_SIZE, 32'h2E3B_063D, "OUT_SIZE no lanes");
-    axil_write(REG_IRQ_ENABLE, 32'h1, 4'b1110, response);
+    axil_write(REG_IRQ_ENABLE, 32'h11, 4'b1110, response);
     expect_register(REG_IRQ_ENABLE, 0, "IRQ_ENABLE lane 0 off");
+    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_register(REG_IRQ_ENABLE, 32'h11, "IRQ_ENABLE after a write of all ones");
+    if (irq) fail("irq high with every enable set and STATUS clear");
+    write_register(REG_IRQ_ENABLE, 32'h0);
     axil_write(REG_CTRL, 32'h2, 4'b0001, response);
     expect_register(REG_CTRL, 32'h2, "CTRL FORMAT");
     write_register(REG_CTRL, 32'h0);
@@ -1820,9 +1906,9 @@
       same_edge_read_write(REG_OUT_SIZE, attempt == 0 ? 32'h0000_0777 : 32'(100 + attempt - 1), 32'(100 + attempt), same_edge);
       same_edge_count += same_edge;
     end
-    same_edge_read_write(REG_IRQ_ENABLE, 0, 1, same_edge);
+    same_edge_read_write(REG_IRQ_ENABLE, 0, 32'h11, same_edge);
     same_edge_count += same_edge;
-    same_edge_read_write(REG_IRQ_ENABLE, 1, 0, same_edge);
+    same_edge_read_write(REG_IRQ_ENABLE, 32'h11, 0, same_edge);
     same_edge_count += same_edge;
     note($sformatf("read and write met at one clk_dec edge in %0d of 8 attempts", same_edge_count));
     if (same_edge_count == 0) fail("no attempt put a read and a write of one register at the same edge");
@@ -1925,21 +2011,253 @@
     job_armed = 0;
   endtask
 
+  // Interrupt from SYNC_MISMATCH
+
+  task automatic expect_interrupt_state(input string what);
+    logic [31:0] status;
+    logic [31:0] wanted;
+    expect_register(REG_IRQ_ENABLE, model_enable, what);
+    read_register(REG_STATUS, status);
+    wanted = 32'(model_mismatch) << SYNC_MISMATCH | 32'(model_done) << DONE;
+    if (status !== wanted) fail($sformatf("%s: STATUS %08h, expected %08h", what, status, wanted));
+    if (irq !== model_irq) fail($sformatf("%s: irq %0d, expected %0d", what, irq, model_irq));
+  endtask
+
+  // A disagreeing div_sync, then long enough for STATUS and irq to follow
+  task automatic mismatch_pulse(input int phase);
+    pulse_div_sync(phase);
+    wait_cycles(8);
+    if (!model_mismatch) fail($sformatf("div_sync at phase %0d left no SYNC_MISMATCH in the model", phase));
+  endtask
+
+  // A W1C of SYNC_MISMATCH, with AW and W presented write_delay clk_core cycles after a
+  // disagreeing div_sync is driven
+  task automatic clear_against_set(input int start_phase, input int write_delay);
+    int waited;
+    step_to_phase(start_phase);
+    fork
+      begin
+        div_sync = 1;
+        core_step();
+        div_sync = 0;
+      end
+      begin
+        repeat (write_delay) core_step();
+        s_axil_awaddr = REG_STATUS;
+        s_axil_wdata = 32'h10;
+        s_axil_wstrb = 4'hF;
+        s_axil_awvalid = 1;
+        s_axil_wvalid = 1;
+        waited = 0;
+        while (s_axil_awvalid || s_axil_wvalid) begin
+          dec_step();
+          if (aw_taken) s_axil_awvalid = 0;
+          if (w_taken) s_axil_wvalid = 0;
+          if (++waited > AXIL_WAIT_LIMIT) fail("W1C of SYNC_MISMATCH not accepted");
+        end
+        s_axil_bready = 1;
+        do begin
+          dec_step();
+          if (++waited > AXIL_WAIT_LIMIT) fail("no response to the W1C of SYNC_MISMATCH");
+        end while (!b_taken);
+        s_axil_bready = 0;
+        if (b_taken_resp != OKAY) fail("W1C of SYNC_MISMATCH not OKAY");
+      end
+    join
+    wait_cycles(8);
+  endtask
+
+  // A good job that leaves DONE set
+  task automatic run_to_done(input int id, input string what);
+    int sequence_number;
+    logic [31:0] status;
+    model_done_known = 0;
+    start_job(id, 0);
+    sequence_number = post_packet(id);
+    wait_irq(job_limit(id), what);
+    if (!out_closed) fail($sformatf("%s: irq before the packet was closed", what));
+    read_register(REG_STATUS, status);
+    if (!status[DONE] || status[11:8] != 0) fail($sformatf("%s: STATUS %08h", what, status));
+    wait_packet_sent(sequence_number, job_limit(id));
+    wait_not_draining(what);
+    job_armed = 0;
+    model_done = 1;
+    model_done_known = 1;
+  endtask
+
+  task automatic clear_and_expect(input logic [31:0] bits, input bit wanted_irq, input string what);
+    write_register(REG_STATUS, bits);
+    wait_cycles(2);
+    if (irq != wanted_irq) fail($sformatf("%s: irq %0d after a W1C of %02h", what, irq, bits));
+  endtask
+
+  task automatic enable_and_expect(input logic [31:0] value, input bit wanted_irq, input string what);
+    write_register(REG_IRQ_ENABLE, value);
+    wait_cycles(2);
+    if (irq != wanted_irq) fail($sformatf("%s: irq %0d after IRQ_ENABLE %02h", what, irq, value));
+  endtask
+
+  task automatic test_irqsync();
+    int short_case;
+    int hits;
+    int attempts;
+    string reset_names [3];
+    string what;
+    logic [1:0] response;
+    reset_names = '{"rst_core_n", "rst_dec_n", "rst_in_n"};
+    need("img_small");
+    short_case = case_id("img_small");
+    power_up(SYNC_FIRST, random_below(RANDOM_TEST, 4));
+    ready_mode = READY_MIXED;
+    feed_gap_percent = 10;
+    expect_reset_values("after power-up");
+    start_model();
+
+    // Enable clear, then written while the bit is set
+    pulse_div_sync(0);
+    wait_cycles(8);
+    expect_interrupt_state("agreeing div_sync");
+    for (int phase = 1; phase < 4; phase++) begin
+      what = $sformatf("div_sync at phase %0d", phase);
+      write_register(REG_IRQ_ENABLE, phase == 1 ? 32'h0 : 32'h1);
+      mismatch_pulse(phase);
+      if (irq) fail({what, ": irq high with IRQ_ENABLE.SYNC_MISMATCH clear"});
+      expect_interrupt_state(what);
+      axil_write(REG_IRQ_ENABLE, 32'h10, 4'b1110, response);
+      wait_cycles(4);
+      if (irq) fail({what, ": irq high after a write of IRQ_ENABLE without lane 0"});
+      enable_and_expect(32'h11, 1, what);
+      enable_and_expect(32'h01, 0, what);
+      enable_and_expect(32'h10, 1, what);
+      expect_interrupt_state(what);
+      clear_and_expect(32'h10, 0, what);
+      expect_interrupt_state(what);
+    end
+
+    // Enable set before the mismatch
+    for (int phase = 1; phase < 4; phase++) begin
+      what = $sformatf("div_sync at phase %0d with the enable set", phase);
+      write_register(REG_IRQ_ENABLE, phase == 3 ? 32'hFFFF_FFFF : 32'h10);
+      mismatch_pulse(phase);
+      if (!irq) fail({what, ": no irq"});
+      expect_interrupt_state(what);
+      clear_and_expect(32'h3C, 0, what);
+    end
+
+    // W1C at and around the edge at which the hardware sets the bit again
+    write_register(REG_IRQ_ENABLE, 32'h10);
+    hits = 0;
+    attempts = 0;
+    for (int write_delay = 0; write_delay < 8; write_delay++) begin
+      for (int start_phase = 0; start_phase < 3; start_phase++) begin
+        if (!model_mismatch) mismatch_pulse(1 + random_below(RANDOM_TEST, 3));
+        clear_against_set(start_phase, write_delay);
+        if (model_last_write == model_last_set) hits++;
+        attempts++;
+        expect_interrupt_state($sformatf("W1C %0d cycles after div_sync at phase %0d",
+                                         write_delay, start_phase + 1));
+      end
+    end
+    note($sformatf("W1C of SYNC_MISMATCH met its hardware set at one edge in %0d of %0d attempts", hits, attempts));
+    if (hits == 0) fail("no W1C of SYNC_MISMATCH met a hardware set at one edge");
+    if (model_mismatch) clear_and_expect(32'h10, 0, "after the W1C attempts");
+
+    // DONE and SYNC_MISMATCH together, either cleared first
+    write_register(REG_IRQ_ENABLE, 32'h11);
+    for (int order = 0; order < 3; order++) begin
+      what = $sformatf("DONE with SYNC_MISMATCH, order %0d", order);
+      run_to_done(short_case, what);
+      mismatch_pulse(1 + order);
+      expect_interrupt_state(what);
+      case (order)
+        0: begin
+          clear_and_expect(32'h04, 1, what);
+          clear_and_expect(32'h10, 0, what);
+        end
+        1: begin
+          clear_and_expect(32'h10, 1, what);
+          clear_and_expect(32'h04, 0, what);
+        end
+        default: begin
+          enable_and_expect(32'h10, 1, what);
+          enable_and_expect(32'h01, 1, what);
+          enable_and_expect(32'h00, 0, what);
+          enable_and_expect(32'h11, 1, what);
+          clear_and_expect(32'h14, 0, what);
+        end
+      endcase
+      expect_interrupt_state(what);
+    end
+
+    // Each domain reset alone with the enable set, the bit set before or inside the reset
+    write_register(REG_IRQ_ENABLE, 32'h10);
+    for (int which = 0; which < 3; which++) begin
+      for (int set_before = 0; set_before < 2; set_before++) begin
+        what = $sformatf("%s with SYNC_MISMATCH set %s it", reset_names[which], set_before ? "before" : "inside");
+        if (set_before) mismatch_pulse(1 + random_below(RANDOM_TEST, 3));
+        step_to_phase(random_below(RANDOM_TEST, 4));
+        if (which == 0) rst_core_n = 0;
+        if (which == 1) rst_dec_n = 0;
+        if (which == 2) rst_in_n = 0;
+        wait_cycles(8);
+        if (!set_before) mismatch_pulse(1 + random_below(RANDOM_TEST, 3));
+        if (which != 1) begin
+          clear_and_expect(32'h10, 0, what);
+          mismatch_pulse(1 + random_below(RANDOM_TEST, 3));
+        end
+        wait_cycles(RESET_CYCLES);
+        if (!irq) fail({what, ": irq low at the end of the reset"});
+        rst_core_n = 1;
+        rst_dec_n = 1;
+        rst_in_n = 1;
+        if (which == 1) axil_now = 1;
+        expect_interrupt_state(what);
+        clear_and_expect(32'h10, 0, what);
+      end
+    end
+    write_register(REG_IRQ_ENABLE, 32'h11);
+    run_to_done(short_case, "img_small after the domain resets");
+    clear_and_expect(32'h04, 0, "img_small after the domain resets");
+
+    // The block reset clears both enables and irq
+    write_register(REG_IRQ_ENABLE, 32'h11);
+    mismatch_pulse(2);
+    if (!irq) fail("no irq before the block reset");
+    note($sformatf("irq matched the interrupt model at %0d clk_core edges", model_checked));
+    model_on = 0;
+    block_reset(RESET_CYCLES, SYNC_MIDDLE, random_below(RANDOM_TEST, 4));
+    expect_reset_values("after the block reset");
+  endtask
+
+  task automatic run_test(input string name);
+    if (name == "cabinet") test_cabinet();
+    else if (name == "image") test_image();
+    else if (name == "review") test_review();
+    else if (name == "errors") test_errors();
+    else if (name == "workload") test_workload();
+    else if (name == "resets") test_resets();
+    else if (name == "divsync") test_divsync();
+    else if (name == "regs") test_regs();
+    else if (name == "streams") test_streams();
+    else if (name == "irqsync") test_irqsync();
+    else fail($sformatf("unknown test %s", name));
+  endtask
+
   // Main sequence
+  // +test takes one name or several separated by commas, which then run in order in one
+  // simulation. We share runs this way because the sign-off bench allows twelve at most.
 
   initial begin
+    int first;
     wait (options_ready);
     note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns));
-    if (test_name == "cabinet") test_cabinet();
-    else if (test_name == "image") test_image();
-    else if (test_name == "review") test_review();
-    else if (test_name == "errors") test_errors();
-    else if (test_name == "workload") test_workload();
-    else if (test_name == "resets") test_resets();
-    else if (test_name == "divsync") test_divsync();
-    else if (test_name == "regs") test_regs();
-    else if (test_name == "streams") test_streams();
-    else fail($sformatf("unknown test %s", test_name));
+    first = 0;
+    for (int index = 0; index <= test_name.len(); index++) begin
+      if (index == test_name.len() || test_name.substr(index, index) == ",") begin
+        run_test(test_name.substr(first, index - 1));
+        first = index + 1;
+      end
+    end
     wait_cycles(50);
     if (scan_out != 0) fail("scan_out not low");
     if (!bench_failed) $display("BENCH PASS");
