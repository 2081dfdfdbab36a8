--- a/design.json
+++ b/design.json
@@ -81,7 +81,7 @@
       "+test=divsync +seed=8",
       "+test=divsync +seed=9",
       "+test=regs,irqsync,irqabort +seed=10",
-      "+test=streams +seed=11"
+      "+test=streams,divwindow,divsecond,e8short,rebuildkeep,drainkeep +seed=11"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/lzxd_tb.sv
+++ b/tb/lzxd_tb.sv
@@ -2644,6 +2644,457 @@
     expect_reset_values("after the block reset");
   endtask
 
+  // Cases made in the bench
+
+  // Another case's stream and bytes under a smaller OUT_SIZE, so that the job ends complete
+  // with most of its stream still to come
+  task automatic shorten_case(input string source, input int out_size, input int blocks, output int id);
+    int from;
+    from = case_id(source);
+    if (case_count == MAX_CASES) fail("too many cases");
+    id = case_count;
+    case_name[id] = $sformatf("%s cut to %0d bytes", source, out_size);
+    case_base[id] = case_base[from];
+    case_out_size[id] = out_size;
+    case_words[id] = case_words[from];
+    case_error[id] = 0;
+    case_format[id] = case_format[from];
+    case_last_bytes[id] = case_last_bytes[from];
+    case_blocks[id] = blocks;
+    case_count++;
+  endtask
+
+  // A cabinet stream of one short word, which ends before its first block
+  task automatic one_word_case(input string name, input logic [63:0] word, input int bytes, output int id);
+    if (case_count == MAX_CASES) fail("too many cases");
+    id = case_count;
+    case_name[id] = name;
+    case_base[id] = store_top;
+    case_out_size[id] = 100;
+    case_words[id] = 1;
+    case_error[id] = 6;
+    case_format[id] = 0;
+    case_last_bytes[id] = bytes;
+    case_blocks[id] = 0;
+    store[store_top] = '0;
+    store[store_top + 1] = word;
+    store_top += 2;
+    case_count++;
+  endtask
+
+  // div_sync after the first of staggered releases
+
+  function automatic void release_pin(input int pin);
+    if (pin == 0) rst_core_n = 1;
+    if (pin == 1) rst_dec_n = 1;
+    if (pin == 2) rst_in_n = 1;
+  endfunction
+
+  // Block reset without div_sync, then the pins rise one at a time. div_sync is sampled at
+  // the edge that comes delay clk_core edges after the edge at which the first pin is
+  // sampled high, and that edge is a common rising edge of the fabric's clk_in and clk_dec.
+  // The second pin rises before that edge when second_early is set, else after it.
+  task automatic staggered_release(input int first, input int delay, input bit second_early);
+    int order [3];
+    order[0] = first;
+    order[1] = (first + 1 + random_below(RANDOM_TEST, 2)) % 3;
+    order[2] = 3 - order[0] - order[1];
+    step_to_phase(random_below(RANDOM_TEST, 4));
+    align_on = 0;
+    rst_core_n = 0;
+    rst_dec_n = 0;
+    rst_in_n = 0;
+    cut_by_reset(1, 1);
+    forget_axil_requests();
+    job_armed = 0;
+    wait_cycles(RESET_CYCLES);
+
+    // First pin seen at the next edge, div_sync at fabric phase 0 delay edges later
+    step_to_phase(((3 - delay) % 4 + 4) % 4);
+    release_pin(order[0]);
+    for (int edge_index = 1; edge_index <= delay; edge_index++) begin
+      core_step();
+      if (second_early && edge_index == (delay + 1) / 2) release_pin(order[1]);
+    end
+    div_sync = 1;
+    core_step();
+    div_sync = 0;
+    if (fabric_phase != 0) fail($sformatf("div_sync sampled at fabric phase %0d", fabric_phase));
+
+    // The rest a few cycles later
+    wait_cycles(1 + random_below(RANDOM_TEST, 4));
+    if (!second_early) begin
+      release_pin(order[1]);
+      wait_cycles(random_below(RANDOM_TEST, 4));
+    end
+    release_pin(order[2]);
+    align_on = 1;
+  endtask
+
+  // A read and a stream word offered in the first cycle after the block reset, both taken
+  // within 400 clk_core cycles
+  task automatic first_access(input int id, input string what, output int sequence_number);
+    bit read_done;
+    int words_before;
+    logic [31:0] data;
+    logic [1:0] response;
+    read_done = 0;
+    words_before = in_words_taken;
+    feed_now = 1;
+    sequence_number = post_packet(id);
+    axil_now = 1;
+    fork
+      begin
+        axil_read(REG_ID, data, response);
+        read_done = 1;
+      end
+      begin
+        for (int cycle = 0; cycle < 400 && !(read_done && in_words_taken > words_before); cycle++) core_step();
+        if (!read_done || in_words_taken == words_before)
+          fail($sformatf("%s: within 400 clk_core cycles %0d AXI4-Lite reads and %0d s_axis words taken",
+                         what, read_done, in_words_taken - words_before));
+      end
+    join
+    if (data != ID_VALUE || response != OKAY)
+      fail($sformatf("%s: first read gave %08h/%0d", what, data, response));
+  endtask
+
+  task automatic test_divwindow();
+    int short_case;
+    int sequence_number;
+    bit second_early;
+    string reset_names [3];
+    string what;
+    reset_names = '{"rst_core_n", "rst_dec_n", "rst_in_n"};
+    need("img_small");
+    short_case = case_id("img_small");
+    power_up(SYNC_MIDDLE, random_below(RANDOM_TEST, 4));
+    ready_mode = READY_MIXED;
+    feed_gap_percent = 15;
+
+    // rst_in_n first, then each of the others first
+    for (int first = 2; first >= 0; first--) begin
+      for (int delay = 0; delay <= 8; delay++) begin
+        second_early = delay >= 2 && (delay + first) % 2 == 0;
+        what = $sformatf("div_sync %0d edges after %s rose first", delay, reset_names[first]);
+        if (second_early) what = {what, ", second pin before it"};
+        staggered_release(first, delay, second_early);
+        first_access(short_case, what, sequence_number);
+        expect_reset_values(what);
+        enable_interrupt();
+        start_job(short_case, 0);
+        finish_job(short_case, sequence_number, 0, 0, {"img_small after ", what});
+      end
+    end
+  endtask
+
+  // A second div_sync after the first release
+
+  // Block reset with div_sync at fabric phase 0, then rst_in_n alone released. An early
+  // pulse has settled by the release. A late one comes at the last reset edge, so the
+  // domains are still held for alignment after the release.
+  task automatic release_input_first(input bit late_pulse);
+    step_to_phase(random_below(RANDOM_TEST, 4));
+    align_on = 0;
+    rst_core_n = 0;
+    rst_dec_n = 0;
+    rst_in_n = 0;
+    cut_by_reset(1, 1);
+    forget_axil_requests();
+    job_armed = 0;
+    if (late_pulse) begin
+      wait_cycles(RESET_CYCLES);
+      pulse_div_sync(0);
+    end else begin
+      wait_cycles(4);
+      pulse_div_sync(0);
+      wait_cycles(RESET_CYCLES);
+    end
+    rst_in_n = 1;
+  endtask
+
+  function automatic void release_core_side(input bit dec_first);
+    if (dec_first) rst_dec_n = 1;
+    else rst_core_n = 1;
+  endfunction
+
+  // The stream runs into the input buffer while rst_core_n and rst_dec_n are low, and a
+  // pulse at the given fabric phase comes after the settle time. It must change nothing
+  // but STATUS.SYNC_MISMATCH, which it sets when it disagrees.
+  task automatic second_pulse_settled(input int id, input int phase);
+    string what;
+    int sequence_number;
+    bit dec_first;
+    logic [31:0] wanted;
+    what = $sformatf("div_sync at fabric phase %0d with rst_in_n alone released", phase);
+    release_input_first(0);
+    align_on = 1;
+    sequence_number = post_packet(id);
+    wait_words_in(sequence_number, 8 + random_below(RANDOM_TEST, 24), what);
+    pulse_div_sync(phase);
+    wait_cycles(100 + random_below(RANDOM_TEST, 200));
+
+    dec_first = random_below(RANDOM_TEST, 2);
+    release_core_side(dec_first);
+    wait_cycles(random_below(RANDOM_TEST, 8));
+    release_core_side(!dec_first);
+    wanted = phase == 0 ? 32'h0 : 32'h1 << SYNC_MISMATCH;
+    wait_not_draining(what);
+    expect_register(REG_STATUS, wanted, what);
+    if (phase != 0) clear_status(wanted, what);
+
+    enable_interrupt();
+    start_job(id, 0);
+    finish_job(id, sequence_number, 0, 0, {case_name[id], " after ", what});
+  endtask
+
+  // The fabric's clocks move by slip clk_core cycles just after the block's pulse, and the
+  // second pulse comes delay edges after it, at the fabric's new phase 0, while the domains
+  // are still held. The block must come out aligned to the second pulse.
+  task automatic second_pulse_held(input int id, input int slip, input int delay);
+    string what;
+    int sequence_number;
+    bit dec_first;
+    what = $sformatf("fabric moved by %0d, div_sync again %0d edges after the block's", slip, delay);
+    release_input_first(1);
+    fabric_slip = slip;
+    wait_cycles(delay - 1);
+    div_sync = 1;
+    core_step();
+    div_sync = 0;
+    if (fabric_phase != 0) fail($sformatf("%s: second div_sync sampled at fabric phase %0d", what, fabric_phase));
+    align_on = 1;
+
+    wait_cycles(random_below(RANDOM_TEST, 4));
+    dec_first = random_below(RANDOM_TEST, 2);
+    release_core_side(dec_first);
+    wait_cycles(random_below(RANDOM_TEST, 4));
+    release_core_side(!dec_first);
+    first_access(id, what, sequence_number);
+    expect_reset_values(what);
+    enable_interrupt();
+    start_job(id, 0);
+    finish_job(id, sequence_number, 0, 0, {case_name[id], " after ", what});
+  endtask
+
+  task automatic test_divsecond();
+    int long_case;
+    int short_case;
+    need("cab_mixed");
+    need("img_small");
+    long_case = case_id("cab_mixed");
+    short_case = case_id("img_small");
+    power_up(SYNC_MIDDLE, random_below(RANDOM_TEST, 4));
+    ready_mode = READY_MIXED;
+    feed_gap_percent = 15;
+
+    for (int phase = 0; phase < 4; phase++) second_pulse_settled(long_case, phase);
+
+    // A pulse sampled one edge or more after the block's acts once the block reset is seen to
+    // end, and one sampled up to 15 edges after it acts before the settle time ends. Delays
+    // of 5 to 11 edges sit well inside both limits.
+    for (int slip = 1; slip < 4; slip++) begin
+      second_pulse_held(short_case, slip, 8 - slip);
+      second_pulse_held(short_case, slip, 12 - slip);
+    end
+  endtask
+
+  // Streams cut inside the E8 header
+
+  task automatic expect_null_close(input string what);
+    if (out_beats != 1 || out_seen != 0 || !out_closed)
+      fail($sformatf("%s: %0d beats with %0d bytes (tlast %0d), expected one null tlast beat",
+                     what, out_beats, out_seen, out_closed));
+  endtask
+
+  task automatic test_e8short();
+    int short_case;
+    int cut_cases [4];
+    int sequence_number;
+    int waited;
+    logic [31:0] status;
+    need("img_small");
+    short_case = case_id("img_small");
+
+    // E8 flag set, then 15 or 31 of the 32 bits of the translation size. A short word is
+    // padded to whole 16-bit units, so no stream ends inside the flag itself. The single
+    // byte 80 reads as flag 0 and ends in the first block header instead.
+    one_word_case("E8 size cut after 15 bits", 64'h8000, 2, cut_cases[0]);
+    one_word_case("E8 size cut after 31 bits, 3 bytes", 64'h12_8000, 3, cut_cases[1]);
+    one_word_case("E8 size cut after 31 bits, 4 bytes", 64'h3412_8000, 4, cut_cases[2]);
+    one_word_case("block header cut after one byte", 64'h80, 1, cut_cases[3]);
+
+    power_up(SYNC_FIRST, random_below(RANDOM_TEST, 4));
+    enable_interrupt();
+    ready_mode = READY_MIXED;
+    feed_gap_percent = 10;
+    foreach (cut_cases[index]) begin
+      run_job(cut_cases[index], index % 2, case_name[cut_cases[index]]);
+      expect_null_close(case_name[cut_cases[index]]);
+      run_job(short_case, index % 2 == 0, {"img_small after ", case_name[cut_cases[index]]});
+    end
+
+    // DONE waits for the null beat
+    ready_mode = READY_LOW;
+    start_job(cut_cases[0], 0);
+    sequence_number = post_packet(cut_cases[0]);
+    waited = 0;
+    while (!m_axis_tvalid) begin
+      core_step();
+      if (++waited > 2000) fail("E8 size cut, m_axis_tready low: no m_axis_tvalid");
+    end
+    wait_cycles(100);
+    if (m_axis_tkeep != 0 || !m_axis_tlast)
+      fail($sformatf("E8 size cut, m_axis_tready low: beat with tkeep %04h tlast %0d", m_axis_tkeep, m_axis_tlast));
+    read_register(REG_STATUS, status);
+    if (status[DONE] || irq) fail($sformatf("E8 size cut: DONE before the null beat was taken (STATUS %08h)", status));
+    ready_mode = READY_HIGH;
+    finish_job(cut_cases[0], sequence_number, 6, 0, "E8 size cut, beat held");
+    expect_null_close("E8 size cut, beat held");
+    ready_mode = READY_MIXED;
+    run_job(short_case, 1, "img_small after the held null beat");
+  endtask
+
+  // REBUILD_CYCLES through resets of one domain
+
+  // A job cut by a reset of one domain reset_delay cycles after START, with its stream in
+  // the buffer, then a job without a rebuild
+  task automatic cut_rebuild(input int id, input int next_id, input int which, input int reset_delay, input int kept);
+    string names [3];
+    string what;
+    int sequence_number;
+    names = '{"rst_core_n", "rst_dec_n", "rst_in_n"};
+    what = $sformatf("%s in a table rebuild", names[which]);
+    sequence_number = post_packet(id);
+    wait_words_in(sequence_number, 64, what);
+    start_job(id, 1);
+    wait_cycles(reset_delay);
+    if (out_seen != 0) fail({what, ": output before the reset"});
+    domain_reset(which == 0, which == 1, which == 2, RESET_CYCLES, random_below(RANDOM_TEST, 4), 0);
+    if (which == 1) axil_now = 1;
+    expect_register(REG_REBUILD_CYCLES, kept, {"REBUILD_CYCLES after ", what});
+    finish_job(id, which == 2 ? -1 : sequence_number, ERROR_ABORTED, 1, what);
+    run_job(next_id, 0, {what, ", next job"});
+    if (last_rebuild_cycles != kept)
+      fail($sformatf("REBUILD_CYCLES %0d after %s and a job without a rebuild, expected %0d",
+                     last_rebuild_cycles, what, kept));
+  endtask
+
+  task automatic test_rebuildkeep();
+    int verbatim_case;
+    int raw_case;
+    int kept;
+    int first_beat_delay;
+    string reset_names [3];
+    string what;
+    reset_names = '{"rst_core_n", "rst_dec_n", "rst_in_n"};
+    need("cab_verbatim");
+    need("tail_8");
+    verbatim_case = case_id("cab_verbatim");
+    raw_case = case_id("tail_8");
+    power_up(SYNC_LAST, random_below(RANDOM_TEST, 4));
+    enable_interrupt();
+    ready_mode = READY_MIXED;
+    feed_gap_percent = 0;
+
+    // Nothing to show before the first rebuild
+    run_job(raw_case, 0, "uncompressed blocks only after power-up");
+    if (last_rebuild_cycles != 0)
+      fail($sformatf("REBUILD_CYCLES %0d with no rebuild since the block reset", last_rebuild_cycles));
+    run_job(verbatim_case, 1, "cab_verbatim");
+    kept = last_rebuild_cycles;
+    first_beat_delay = int'(first_beat_cycle - job_start_cycle);
+    if (kept == 0) fail("REBUILD_CYCLES 0 after two verbatim blocks");
+
+    // Each reset alone for 40 cycles while idle, then a job without a rebuild
+    for (int which = 0; which < 3; which++) begin
+      what = $sformatf("%s alone", reset_names[which]);
+      domain_reset(which == 0, which == 1, which == 2, 40, random_below(RANDOM_TEST, 4), 0);
+      if (which == 1) axil_now = 1;
+      expect_register(REG_REBUILD_CYCLES, kept, {"REBUILD_CYCLES after ", what});
+      run_job(raw_case, which % 2, {"uncompressed blocks only after ", what});
+      if (last_rebuild_cycles != kept)
+        fail($sformatf("REBUILD_CYCLES %0d after %s and a job without a rebuild, expected %0d",
+                       last_rebuild_cycles, what, kept));
+    end
+
+    // A reset of one domain in a table rebuild, which then never ends. A rebuild takes
+    // 2 * kept clk_core cycles and ends shortly before the job's first beat, so we reset
+    // kept cycles ahead of the first beat of the clean job above.
+    for (int which = 0; which < 3; which++) begin
+      cut_rebuild(verbatim_case, raw_case, which, first_beat_delay - kept, kept);
+    end
+    run_job(verbatim_case, 0, "cab_verbatim after the resets");
+    if (last_rebuild_cycles == 0) fail("REBUILD_CYCLES 0 after a later rebuild");
+  endtask
+
+  // DRAIN_WORDS through resets of one domain during a drain
+
+  // The job ends complete early, its drain takes what the fabric sends until the last 40
+  // words, and a reset of one domain comes while the drain waits for them. With the packet
+  // held, rst_core_n aborts a job that has produced every byte.
+  task automatic drain_with_reset(input int id, input int next_id, input bit core, input bit hold_packet,
+                                  input string what);
+    int sequence_number;
+    int polls;
+    logic [31:0] status;
+    logic [31:0] in_words;
+    logic [31:0] drain_words;
+    ready_mode = hold_packet ? READY_LOW : READY_MIXED;
+    feed_hold_at = case_words[id] - 40;
+    feed_release = 0;
+    sequence_number = post_packet(id);
+    start_job(id, 0);
+
+    polls = 0;
+    do begin
+      read_register(REG_STATUS, status);
+      read_register(REG_IN_WORDS, in_words);
+      read_register(REG_DRAIN_WORDS, drain_words);
+      if (++polls > 5000)
+        fail($sformatf("%s: drain not waiting on the fabric (STATUS %08h, IN_WORDS %0d, DRAIN_WORDS %0d, %0d words sent)",
+                       what, status, in_words, drain_words, feed_accepted));
+    end while (!(status[DRAINING] && feed_done == sequence_number && feed_accepted == feed_hold_at
+                 && in_words + drain_words == 32'(feed_hold_at)));
+    if (drain_words == 0) fail({what, ": no word drained before the reset"});
+    if (status[DONE] == hold_packet || (hold_packet && !m_axis_tvalid))
+      fail($sformatf("%s: STATUS %08h, m_axis_tvalid %0d before the reset", what, status, m_axis_tvalid));
+    note($sformatf("%s: reset with IN_WORDS %0d DRAIN_WORDS %0d of %0d words", what, in_words, drain_words,
+                   case_words[id]));
+
+    domain_reset(core, !core, 0, 40, random_below(RANDOM_TEST, 4), 0);
+    if (!core) axil_now = 1;
+    feed_release = 1;
+    ready_mode = READY_MIXED;
+    finish_job(id, sequence_number, hold_packet ? ERROR_ABORTED : 0, hold_packet, what);
+    read_register(REG_IN_WORDS, in_words);
+    read_register(REG_DRAIN_WORDS, drain_words);
+    if (in_words + drain_words != 32'(case_words[id]))
+      fail($sformatf("%s: IN_WORDS %0d + DRAIN_WORDS %0d, the stream has %0d words",
+                     what, in_words, drain_words, case_words[id]));
+    run_job(next_id, 0, {what, ", next job"});
+  endtask
+
+  task automatic test_drainkeep();
+    int early_case;
+    int held_case;
+    int short_case;
+    // cab_uncompressed opens with 1001 uncompressed bytes, so these sizes end between two
+    // bytes and never inside a match, which would be ERROR 5
+    need("cab_uncompressed");
+    need("img_small");
+    shorten_case("cab_uncompressed", 200, 1, early_case);
+    shorten_case("cab_uncompressed", 20, 1, held_case);
+    short_case = case_id("img_small");
+    power_up(SYNC_MIDDLE, random_below(RANDOM_TEST, 4));
+    enable_interrupt();
+    feed_gap_percent = 10;
+
+    drain_with_reset(early_case, short_case, 0, 0, "rst_dec_n during a drain");
+    drain_with_reset(early_case, short_case, 1, 0, "rst_core_n during a drain");
+    drain_with_reset(held_case, short_case, 1, 1, "rst_core_n during a drain with the packet held");
+  endtask
+
   task automatic run_test(input string name);
     if (name == "cabinet") test_cabinet();
     else if (name == "image") test_image();
@@ -2656,6 +3107,11 @@
     else if (name == "streams") test_streams();
     else if (name == "irqsync") test_irqsync();
     else if (name == "irqabort") test_irqabort();
+    else if (name == "divwindow") test_divwindow();
+    else if (name == "divsecond") test_divsecond();
+    else if (name == "e8short") test_e8short();
+    else if (name == "rebuildkeep") test_rebuildkeep();
+    else if (name == "drainkeep") test_drainkeep();
     else fail($sformatf("unknown test %s", name));
   endtask
 
