--- a/design.json
+++ b/design.json
@@ -80,7 +80,7 @@
       "+test=resets +seed=7",
       "+test=divsync +seed=8",
       "+test=divsync +seed=9",
-      "+test=regs,irqsync +seed=10",
+      "+test=regs,irqsync,irqabort +seed=10",
       "+test=streams +seed=11"
     ]
   },
--- a/tb/lzxd_tb.sv
+++ b/tb/lzxd_tb.sv
@@ -415,6 +415,7 @@
   longint tlast_cycle = 0;
   longint first_beat_cycle = 0;
   bit beats_on = 0;
+  bit abort_irq_on = 0;
 
   bit peak_on = 0;
   int peak_bytes = 0;
@@ -518,8 +519,8 @@
                          previous_tkeep, m_axis_tkeep, previous_tlast, m_axis_tlast, previous_tdata, m_axis_tdata));
       end
 
-      // Interrupt only after the packet is closed
-      if (irq && !previous_irq && job_armed && !out_closed && !out_dropped)
+      // Interrupt only after the packet is closed, unless ABORT raised it
+      if (irq && !previous_irq && job_armed && !out_closed && !out_dropped && !(abort_irq_on && out_aborted))
         fail("irq rose before the job's tlast beat was taken");
     end
 
@@ -958,15 +959,20 @@
   // Interrupt model, at clk_core edges
   // Outputs read here still hold their values from the previous edge, so each pass checks
   // irq against the registers as they stood two edges back, then applies the write and the
-  // SYNC_MISMATCH set of the previous edge. DONE is left out while a job may still set it.
+  // SYNC_MISMATCH set of the previous edge. DONE and ABORT are left out while the hardware
+  // may still set them at an edge that the ports do not show.
 
   localparam int ENABLE_DONE = 0;
+  localparam int ENABLE_ABORT = 3;
   localparam int ENABLE_MISMATCH = 4;
+  localparam logic [31:0] ENABLE_BITS = 32'h19;
 
   bit model_on = 0;
   bit model_done = 0;
   bit model_done_known = 1;
   bit model_mismatch = 0;
+  bit model_abort = 0;
+  bit model_abort_known = 1;
   logic [31:0] model_enable = '0;
   bit model_irq = 0;
   bit model_irq_known = 1;
@@ -983,8 +989,8 @@
     if (model_on) begin
       if (model_irq_known) begin
         if (irq !== model_irq)
-          fail($sformatf("irq %0d, expected %0d from STATUS.DONE %0d, STATUS.SYNC_MISMATCH %0d, IRQ_ENABLE %02h",
-                         irq, model_irq, model_done, model_mismatch, model_enable));
+          fail($sformatf("irq %0d, expected %0d from STATUS.DONE %0d, STATUS.ABORT %0d, STATUS.SYNC_MISMATCH %0d, IRQ_ENABLE %02h",
+                         irq, model_irq, model_done, model_abort, model_mismatch, model_enable));
         model_checked++;
       end
 
@@ -992,10 +998,14 @@
       if (s_axil_bvalid && !model_previous_bvalid && model_w_strobe[0]) begin
         if (model_aw_address[7:2] == REG_STATUS[7:2]) begin
           if (model_w_data[DONE]) model_done = 0;
+          if (model_w_data[ABORT]) model_abort = 0;
           if (model_w_data[SYNC_MISMATCH]) model_mismatch = 0;
           model_last_write = core_cycle - 1;
         end
-        if (model_aw_address[7:2] == REG_IRQ_ENABLE[7:2]) model_enable = model_w_data & 32'h11;
+        if (model_aw_address[7:2] == REG_IRQ_ENABLE[7:2]) begin
+          model_enable = model_w_data & ENABLE_BITS;
+          model_last_write = core_cycle - 1;
+        end
       end
 
       // The hardware set comes after the W1C, so that it wins at a shared edge
@@ -1006,8 +1016,10 @@
       end
 
       model_irq = (model_mismatch && model_enable[ENABLE_MISMATCH])
-                  || (model_done && model_done_known && model_enable[ENABLE_DONE]);
-      model_irq_known = model_irq || model_done_known || !model_enable[ENABLE_DONE];
+                  || (model_done && model_done_known && model_enable[ENABLE_DONE])
+                  || (model_abort && model_abort_known && model_enable[ENABLE_ABORT]);
+      model_irq_known = model_irq || ((model_done_known || !model_enable[ENABLE_DONE])
+                                      && (model_abort_known || !model_enable[ENABLE_ABORT]));
 
       // Handshakes and div_sync sampled at this edge
       if (fabric_phase % 2 == 0) begin
@@ -1029,6 +1041,8 @@
     model_done = 0;
     model_done_known = 1;
     model_mismatch = 0;
+    model_abort = 0;
+    model_abort_known = 1;
     model_enable = '0;
     model_irq = 0;
     model_irq_known = 1;
@@ -1867,7 +1881,7 @@
     axil_write(REG_IRQ_ENABLE, 32'h11, 4'b1110, response);
     expect_register(REG_IRQ_ENABLE, 0, "IRQ_ENABLE lane 0 off");
     write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_register(REG_IRQ_ENABLE, 32'h11, "IRQ_ENABLE after a write of all ones");
+    expect_register(REG_IRQ_ENABLE, ENABLE_BITS, "IRQ_ENABLE after a write of all ones");
     if (irq) fail("irq high with every enable set and STATUS clear");
     write_register(REG_IRQ_ENABLE, 32'h0);
     axil_write(REG_CTRL, 32'h2, 4'b0001, response);
@@ -2018,7 +2032,7 @@
     logic [31:0] wanted;
     expect_register(REG_IRQ_ENABLE, model_enable, what);
     read_register(REG_STATUS, status);
-    wanted = 32'(model_mismatch) << SYNC_MISMATCH | 32'(model_done) << DONE;
+    wanted = 32'(model_mismatch) << SYNC_MISMATCH | 32'(model_abort) << ABORT | 32'(model_done) << DONE;
     if (status !== wanted) fail($sformatf("%s: STATUS %08h, expected %08h", what, status, wanted));
     if (irq !== model_irq) fail($sformatf("%s: irq %0d, expected %0d", what, irq, model_irq));
   endtask
@@ -2229,6 +2243,398 @@
     expect_reset_values("after the block reset");
   endtask
 
+  // Interrupt from ABORT
+
+  bit irq_watch = 0;
+  longint irq_first_high = -1;
+  int irq_low_samples = 0;
+  bit irq_dropped = 0;
+
+  always @(posedge clk_core) begin
+    if (irq_watch) begin
+      if (irq && irq_first_high < 0) irq_first_high = core_cycle;
+      if (!irq) begin
+        irq_low_samples++;
+        if (irq_first_high >= 0) irq_dropped = 1;
+      end
+    end
+  end
+
+  task automatic watch_irq();
+    irq_first_high = -1;
+    irq_low_samples = 0;
+    irq_dropped = 0;
+    irq_watch = 1;
+  endtask
+
+  // ERROR holds the aborted job's code until START, so only the sticky bits are compared
+  task automatic expect_sticky_state(input string what);
+    logic [31:0] status;
+    expect_register(REG_IRQ_ENABLE, model_enable, what);
+    read_register(REG_STATUS, status);
+    if (status[SYNC_MISMATCH] !== model_mismatch || status[ABORT] !== model_abort || status[DONE] !== model_done)
+      fail($sformatf("%s: STATUS %08h, expected DONE %0d, ABORT %0d, SYNC_MISMATCH %0d",
+                     what, status, model_done, model_abort, model_mismatch));
+    if (irq !== model_irq) fail($sformatf("%s: irq %0d, expected %0d", what, irq, model_irq));
+  endtask
+
+  // AW and W together, B taken at once
+  task automatic write_now(input logic [7:0] address, input logic [31:0] data);
+    int waited;
+    s_axil_awaddr = address;
+    s_axil_wdata = data;
+    s_axil_wstrb = 4'hF;
+    s_axil_awvalid = 1;
+    s_axil_wvalid = 1;
+    waited = 0;
+    while (s_axil_awvalid || s_axil_wvalid) begin
+      dec_step();
+      if (aw_taken) s_axil_awvalid = 0;
+      if (w_taken) s_axil_wvalid = 0;
+      if (++waited > AXIL_WAIT_LIMIT) fail($sformatf("write of %08h to %02h not accepted", data, address));
+    end
+    s_axil_bready = 1;
+    do begin
+      dec_step();
+      if (++waited > AXIL_WAIT_LIMIT) fail($sformatf("no response to the write of %08h to %02h", data, address));
+    end while (!b_taken);
+    s_axil_bready = 0;
+    if (b_taken_resp != OKAY) fail($sformatf("write of %08h to %02h not OKAY", data, address));
+  endtask
+
+  // STATUS poll with rready held high. It returns the edge of the AR handshake and STATUS
+  // as it stood just before that edge.
+  task automatic poll_status(output logic [31:0] status, output longint read_edge);
+    int waited;
+    s_axil_araddr = REG_STATUS;
+    s_axil_arvalid = 1;
+    s_axil_rready = 1;
+    waited = 0;
+    do begin
+      dec_step();
+      if (++waited > AXIL_WAIT_LIMIT) fail("STATUS poll not accepted");
+    end while (!ar_taken);
+    read_edge = core_cycle;
+    s_axil_arvalid = 0;
+    while (!r_taken) begin
+      dec_step();
+      if (++waited > AXIL_WAIT_LIMIT) fail("no response to a STATUS poll");
+    end
+    s_axil_rready = 0;
+    if (r_taken_resp != OKAY) fail("STATUS poll not OKAY");
+    status = r_taken_data;
+  endtask
+
+  // Job held mid-way by m_axis_tready
+  task automatic start_held_job(input int id, input string what, output int sequence_number);
+    logic [31:0] status;
+    ready_mode = READY_LOW;
+    model_done_known = 0;
+    sequence_number = post_packet(id);
+    start_job(id, 1);
+    wait_cycles(200);
+    read_register(REG_STATUS, status);
+    if (!status[BUSY] || status[DONE] || status[ABORT] !== model_abort)
+      fail($sformatf("%s: STATUS %08h before the reset", what, status));
+  endtask
+
+  // Closing beat, DONE, drain and counters after an abort
+  task automatic close_aborted_job(input int id, input int sequence_number, input string what);
+    logic [31:0] status;
+    int polls;
+    model_done_known = 0;
+    ready_mode = READY_MIXED;
+    polls = 0;
+    do begin
+      read_register(REG_STATUS, status);
+      if (++polls > 5000) fail($sformatf("%s: no DONE after the abort (STATUS %08h)", what, status));
+    end while (!status[DONE]);
+    if (!out_closed && !out_dropped) fail($sformatf("%s: DONE before the packet was closed", what));
+    if (int'(status[11:8]) != ERROR_ABORTED || status[ABORT] !== model_abort)
+      fail($sformatf("%s: STATUS %08h, expected ABORT %0d, ERROR %0d", what, status, model_abort, ERROR_ABORTED));
+    model_done = 1;
+    model_done_known = 1;
+    if (sequence_number >= 0) wait_packet_sent(sequence_number, job_limit(id));
+    wait_not_draining(what);
+    expect_register(REG_OUT_BYTES, 32'(out_seen), what);
+    job_armed = 0;
+  endtask
+
+  // One domain reset alone in mid-job. irq must follow ABORT while DONE still waits: low at
+  // the edge after a STATUS read that showed ABORT clear, high at the edge after one that
+  // showed it set. rst_dec_n stops the AXI4-Lite port, so it is bounded by the reset.
+  task automatic abort_interrupt(input int id, input int which, input logic [31:0] enable_value);
+    string names [3];
+    string what;
+    bit enabled;
+    int sequence_number;
+    longint assert_edge;
+    longint read_edge;
+    longint last_clear_read;
+    longint first_set_read;
+    logic [31:0] status;
+    names = '{"rst_core_n", "rst_dec_n", "rst_in_n"};
+    what = $sformatf("%s mid-job with IRQ_ENABLE %02h", names[which], enable_value);
+    enabled = enable_value[ENABLE_ABORT];
+    write_register(REG_IRQ_ENABLE, enable_value);
+    start_held_job(id, what, sequence_number);
+
+    // The reset, with STATUS polled through it
+    model_abort_known = 0;
+    step_to_phase(random_below(RANDOM_TEST, 4));
+    watch_irq();
+    assert_edge = core_cycle;
+    if (which == 0) rst_core_n = 0;
+    if (which == 1) rst_dec_n = 0;
+    if (which == 2) rst_in_n = 0;
+    cut_by_reset(which == 0, which == 2);
+    last_clear_read = assert_edge;
+    first_set_read = -1;
+    if (which == 1) begin
+      wait_cycles(RESET_CYCLES);
+    end else begin
+      while (core_cycle < assert_edge + RESET_CYCLES) begin
+        poll_status(status, read_edge);
+        if (status[ABORT]) begin
+          if (first_set_read < 0) first_set_read = read_edge;
+        end else begin
+          if (first_set_read >= 0) fail($sformatf("%s: ABORT fell inside the reset", what));
+          last_clear_read = read_edge;
+        end
+      end
+      if (first_set_read < 0) fail($sformatf("%s: ABORT not set by the end of the reset", what));
+    end
+    rst_core_n = 1;
+    rst_dec_n = 1;
+    rst_in_n = 1;
+
+    if (enabled) begin
+      if (irq_first_high < 0) fail($sformatf("%s: no irq by the end of the reset", what));
+      if (irq_first_high < last_clear_read + 2)
+        fail($sformatf("%s: irq high at edge %0d, ABORT still clear before edge %0d", what, irq_first_high, last_clear_read));
+      if (first_set_read >= 0 && irq_first_high > first_set_read + 1)
+        fail($sformatf("%s: irq low until edge %0d, ABORT set before edge %0d", what, irq_first_high, first_set_read));
+    end else if (irq_first_high >= 0) begin
+      fail($sformatf("%s: irq high at edge %0d with IRQ_ENABLE.ABORT clear", what, irq_first_high));
+    end
+    note($sformatf("%s: ABORT clear at edge %0d and set at %0d, irq first high at %0d (reset at %0d)",
+                   what, last_clear_read, first_set_read, irq_first_high, assert_edge));
+
+    // DONE still waits for the closing beat, unless rst_core_n dropped the packet
+    if (which == 1) axil_now = 1;
+    for (int check = 0; check < 2; check++) begin
+      read_register(REG_STATUS, status);
+      if (!status[ABORT] || int'(status[11:8]) != ERROR_ABORTED || status[DONE] != (which == 0))
+        fail($sformatf("%s: STATUS %08h after the reset", what, status));
+      wait_cycles(64);
+    end
+    if (enabled ? irq_dropped || !irq : irq_first_high >= 0)
+      fail($sformatf("%s: irq %0d while DONE waits (dropped %0d)", what, irq, irq_dropped));
+    irq_watch = 0;
+
+    // DONE cannot be set while m_axis_tready is low
+    model_abort = 1;
+    model_abort_known = 1;
+    model_done = which == 0;
+    model_done_known = 1;
+    wait_cycles(2);
+
+    // Enable and W1C with ABORT set, each followed by irq one edge later
+    if (enabled) begin
+      enable_and_expect(enable_value & ~32'h8, 0, what);
+      enable_and_expect(enable_value, 1, what);
+      clear_and_expect(32'h08, 0, what);
+    end else begin
+      enable_and_expect(enable_value | 32'h8, 1, what);
+      enable_and_expect(enable_value, 0, what);
+    end
+    expect_sticky_state(what);
+
+    close_aborted_job(id, which == 2 ? -1 : sequence_number, what);
+    expect_sticky_state({what, ", closed"});
+    clear_and_expect(32'h3C, 0, what);
+  endtask
+
+  // rst_core_n in mid-job with a W1C of ABORT presented write_delay clk_core cycles after it
+  // (none when negative). With ABORT and its enable set before, irq stays high throughout
+  // only when the W1C met the hardware set at one edge.
+  task automatic clear_against_abort(input int id, input int phase, input int write_delay, output bit set_won);
+    string what;
+    int sequence_number;
+    logic [31:0] status;
+    what = $sformatf("W1C of ABORT %0d cycles after rst_core_n at phase %0d", write_delay, phase);
+    start_held_job(id, what, sequence_number);
+    model_abort_known = 0;
+    step_to_phase(phase);
+    watch_irq();
+    fork
+      begin
+        rst_core_n = 0;
+        cut_by_reset(1, 0);
+        wait_cycles(RESET_CYCLES);
+        rst_core_n = 1;
+      end
+      begin
+        if (write_delay >= 0) begin
+          repeat (write_delay) core_step();
+          write_now(REG_STATUS, 32'h08);
+        end
+      end
+    join
+    wait_cycles(8);
+    irq_watch = 0;
+    read_register(REG_STATUS, status);
+    set_won = status[ABORT] && irq_low_samples == 0;
+    if (write_delay >= 0)
+      note($sformatf("%s: ABORT %0d, irq low at %0d edges", what, status[ABORT], irq_low_samples));
+    model_abort = status[ABORT];
+    model_abort_known = 1;
+    close_aborted_job(id, sequence_number, what);
+    clear_and_expect(32'h04, model_abort && model_enable[ENABLE_ABORT], what);
+  endtask
+
+  // A write presented write_delay clk_core cycles after a disagreeing div_sync is driven
+  task automatic write_against_mismatch(input logic [7:0] address, input logic [31:0] data,
+                                        input int start_phase, input int write_delay);
+    step_to_phase(start_phase);
+    fork
+      begin
+        div_sync = 1;
+        core_step();
+        div_sync = 0;
+      end
+      begin
+        repeat (write_delay) core_step();
+        write_now(address, data);
+      end
+    join
+    wait_cycles(8);
+  endtask
+
+  task automatic test_irqabort();
+    int long_case;
+    int hits;
+    int attempts;
+    int phase;
+    int hit_phase;
+    int hit_delay;
+    bit set_won;
+    string names [3];
+    string what;
+    logic [31:0] values [4];
+    logic [1:0] response;
+    names = '{"rst_core_n", "rst_dec_n", "rst_in_n"};
+    need("long_matches");
+    long_case = case_id("long_matches");
+    power_up(SYNC_FIRST, random_below(RANDOM_TEST, 4));
+    ready_mode = READY_MIXED;
+    feed_gap_percent = 10;
+    expect_reset_values("after power-up");
+    start_model();
+    model_checked = 0;
+    abort_irq_on = 1;
+
+    // IRQ_ENABLE.ABORT set and cleared under every byte strobe
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      what = $sformatf("IRQ_ENABLE under strobe %04b", strobe[3:0]);
+      write_register(REG_IRQ_ENABLE, 32'h0);
+      axil_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, strobe[3:0], response);
+      if (response != OKAY) fail({what, ": not OKAY"});
+      expect_register(REG_IRQ_ENABLE, strobe[0] ? ENABLE_BITS : 32'h0, {what, ", set"});
+      write_register(REG_IRQ_ENABLE, ENABLE_BITS);
+      axil_write(REG_IRQ_ENABLE, 32'h0, strobe[3:0], response);
+      expect_register(REG_IRQ_ENABLE, strobe[0] ? 32'h0 : ENABLE_BITS, {what, ", cleared"});
+    end
+    write_register(REG_IRQ_ENABLE, 32'h0000_0008);
+    expect_register(REG_IRQ_ENABLE, 32'h0000_0008, "IRQ_ENABLE.ABORT alone");
+    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFF7);
+    expect_register(REG_IRQ_ENABLE, 32'h0000_0011, "IRQ_ENABLE without ABORT");
+    write_register(REG_IRQ_ENABLE, 32'h0808_0800);
+    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE with bit 3 of lanes 1 to 3");
+    if (irq) fail("irq high with STATUS clear");
+
+    // Each domain reset alone in mid-job, the enable set and clear
+    for (int which = 0; which < 3; which++) begin
+      abort_interrupt(long_case, which, which == 0 ? 32'h08 : 32'h09);
+      abort_interrupt(long_case, which, which == 0 ? 32'h10 : 32'h11);
+    end
+
+    // W1C of ABORT swept past the edge at which rst_core_n sets it. Each pass ends at the
+    // first W1C that leaves ABORT clear, since every later one comes after the set.
+    write_register(REG_IRQ_ENABLE, 32'h08);
+    hits = 0;
+    attempts = 0;
+    for (int pass = 0; pass < 2; pass++) begin
+      phase = pass == 0 ? random_below(RANDOM_TEST, 4) : (phase + 1 + random_below(RANDOM_TEST, 3)) % 4;
+      if (!model_abort) clear_against_abort(long_case, phase, -1, set_won);
+      for (int write_delay = 0; write_delay < 12 && model_abort; write_delay++) begin
+        clear_against_abort(long_case, phase, write_delay, set_won);
+        hits += set_won;
+        attempts++;
+      end
+      if (model_abort) fail("every W1C of ABORT in the sweep came before the hardware set");
+    end
+    note($sformatf("W1C of ABORT met its hardware set at one edge in %0d of %0d attempts", hits, attempts));
+    if (hits == 0) fail("no W1C of ABORT met the hardware set at one edge");
+
+    // Enable writes at and around the edge at which SYNC_MISMATCH is set, with ABORT set
+    if (!model_abort) clear_against_abort(long_case, 0, -1, set_won);
+    values = '{32'h10, 32'h18, 32'h00, 32'h08};
+    hits = 0;
+    hit_phase = -1;
+    hit_delay = -1;
+    for (int write_delay = 0; write_delay < 8; write_delay++) begin
+      for (int start_phase = 0; start_phase < 3; start_phase++) begin
+        what = $sformatf("IRQ_ENABLE written %0d cycles after div_sync at phase %0d", write_delay, start_phase + 1);
+        write_against_mismatch(REG_IRQ_ENABLE, values[(3 * write_delay + start_phase) % 4], start_phase, write_delay);
+        if (model_last_write == model_last_set) begin
+          hits++;
+          hit_phase = start_phase;
+          hit_delay = write_delay;
+        end
+        expect_sticky_state(what);
+        clear_and_expect(32'h10, model_enable[ENABLE_ABORT], what);
+      end
+    end
+    note($sformatf("IRQ_ENABLE write met the SYNC_MISMATCH set at one edge in %0d of 24 attempts", hits));
+    if (hits == 0) fail("no IRQ_ENABLE write met a SYNC_MISMATCH set at one edge");
+
+    // W1C of ABORT at the edge at which SYNC_MISMATCH is set
+    for (int attempt = 0; attempt < 2; attempt++) begin
+      what = $sformatf("W1C of ABORT at the SYNC_MISMATCH set, IRQ_ENABLE %02h", attempt == 0 ? 8'h18 : 8'h08);
+      write_register(REG_IRQ_ENABLE, attempt == 0 ? 32'h18 : 32'h08);
+      if (!model_abort) clear_against_abort(long_case, 0, -1, set_won);
+      write_against_mismatch(REG_STATUS, 32'h08, hit_phase, hit_delay);
+      if (model_last_write != model_last_set) fail({what, ": the W1C missed the set edge"});
+      expect_sticky_state(what);
+      clear_and_expect(32'h10, 0, what);
+    end
+
+    // ABORT and its enable survive each domain reset alone
+    clear_against_abort(long_case, random_below(RANDOM_TEST, 4), -1, set_won);
+    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    for (int which = 0; which < 3; which++) begin
+      step_to_phase(random_below(RANDOM_TEST, 4));
+      if (which == 0) rst_core_n = 0;
+      if (which == 1) rst_dec_n = 0;
+      if (which == 2) rst_in_n = 0;
+      wait_cycles(RESET_CYCLES);
+      rst_core_n = 1;
+      rst_dec_n = 1;
+      rst_in_n = 1;
+      if (which == 1) axil_now = 1;
+      expect_sticky_state({names[which], " alone with ABORT set"});
+    end
+
+    // The block reset clears the enable and irq
+    if (!irq) fail("no irq before the block reset");
+    note($sformatf("irq matched the interrupt model at %0d clk_core edges", model_checked));
+    model_on = 0;
+    abort_irq_on = 0;
+    block_reset(RESET_CYCLES, SYNC_MIDDLE, random_below(RANDOM_TEST, 4));
+    expect_reset_values("after the block reset");
+  endtask
+
   task automatic run_test(input string name);
     if (name == "cabinet") test_cabinet();
     else if (name == "image") test_image();
@@ -2240,6 +2646,7 @@
     else if (name == "regs") test_regs();
     else if (name == "streams") test_streams();
     else if (name == "irqsync") test_irqsync();
+    else if (name == "irqabort") test_irqabort();
     else fail($sformatf("unknown test %s", name));
   endtask
 
