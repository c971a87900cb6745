diff --git a/model/decoder.py b/model/decoder.py
index 77cfcfb..09e3cdc 100644
--- a/model/decoder.py
+++ b/model/decoder.py
@@ -67,6 +67,14 @@ def status_word(position, cause, rounds):
     return (failed << 31) | ((cause & 3) << 24) | ((rounds & 0xF) << 16) | (position & 0xFFFF)
 
 
+def block_counts(output):
+    """REVEAL_ROUNDS and PASSED after the block whose key_out words are given."""
+    status = output[64::65]
+    rounds = sum((word >> 16) & 0xF for word in status)
+    passed = sum(1 for word in status if not word >> 31)
+    return rounds, passed
+
+
 # Alice
 
 def encode(alice_bits):
diff --git a/model/generate_cases.py b/model/generate_cases.py
index c8619bc..031077a 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -510,6 +510,7 @@ def write_case(folder, blocks):
         write_words(path("syndrome"), model.bits_to_words(syndrome))
         write_words(path("key_out"), output)
         write_words(path("reveals"), reveals)
+        write_words(path("counts"), model.block_counts(output))
     write_words(os.path.join(folder, "blocks.hex"), [len(blocks)])
 
 
diff --git a/tb/jaufen_ldpc_tb.sv b/tb/jaufen_ldpc_tb.sv
index 2626bb1..d65748a 100644
--- a/tb/jaufen_ldpc_tb.sv
+++ b/tb/jaufen_ldpc_tb.sv
@@ -19,6 +19,8 @@ module jaufen_ldpc_tb;
   localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
   localparam logic [11:0] ADDR_DROPPED = 12'h014;
+  localparam logic [11:0] ADDR_REVEAL_ROUNDS = 12'h018;
+  localparam logic [11:0] ADDR_PASSED = 12'h01C;
   localparam logic [11:0] ADDR_BLOCK_LENGTH = 12'h020;
   localparam logic [11:0] ADDR_ITERATIONS = 12'h034;
   localparam logic [11:0] ADDR_TIMEOUT = 12'h040;
@@ -177,6 +179,7 @@ module jaufen_ldpc_tb;
   logic [31:0] alice_words [KEY_WORDS];
   logic [31:0] syndrome_words [SYNDROME_WORDS];
   logic [31:0] key_out_words [OUT_WORDS];
+  logic [31:0] count_words [2];
   logic [31:0] reveal_words [REVEAL_WORDS];
   logic [31:0] block_count_word [1];
 
@@ -190,6 +193,8 @@ module jaufen_ldpc_tb;
   int reveals_expected = 0;
   int case_timeout = 0;
   int case_retry_limit = 0;
+  int rounds_expected = 0;
+  int passed_expected = 0;
 
   function automatic bit file_exists(input string path);
     int handle = $fopen(path, "r");
@@ -260,6 +265,10 @@ module jaufen_ldpc_tb;
       read_case_file(case_file(name, "reveals", block), present);
       $readmemh(case_file(name, "reveals", block), reveal_words, 0, reveal_count - 1);
     end
+    read_case_file(case_file(name, "counts", block), present);
+    $readmemh(case_file(name, "counts", block), count_words);
+    rounds_expected = int'(count_words[0]);
+    passed_expected = int'(count_words[1]);
     note($sformatf("case %s block %0d: N %0d, P %0d, R %0d, iterations %0d/%0d, %0d reveal requests",
              name, block, block_length, punctured, reveal_size, params[5], params[6], reveal_count));
   endtask
@@ -495,6 +504,8 @@ module jaufen_ldpc_tb;
   int out_seen = 0;
   int status_count = 0;
   int failed_count = 0;
+  int rounds_out = 0;            // from the expected status words accepted so far
+  int passed_out = 0;
   int out_ready_percent = 100;
   bit out_hold = 1'b0;
   bit compare_keys = 1'b1;
@@ -567,6 +578,8 @@ module jaufen_ldpc_tb;
       status_cycle[position] = cycle;
       status_seen[position] = data;
       status_count++;
+      rounds_out += int'(expected[19:16]);
+      passed_out += int'(!expected[31]);
     end
     out_seen++;
     last_out_cycle = cycle;
@@ -897,6 +910,8 @@ module jaufen_ldpc_tb;
     out_seen = 0;
     status_count = 0;
     failed_count = 0;
+    rounds_out = 0;
+    passed_out = 0;
     block_failed_seen = 1'b0;
     primary_failure_seen = 1'b0;
     first_forced = -1;
@@ -920,8 +935,45 @@ module jaufen_ldpc_tb;
     reg_write(ADDR_CONTROL, 32'd1);
   endtask
 
+  function automatic string count_name(input int index);
+    if (index == 0)
+      return "PASSED";
+    return "REVEAL_ROUNDS";
+  endfunction
+
+  // Block counts read during a block must lie between the counts of the status
+  // words accepted before the transfer and after its response. PASSED is read
+  // first, so a lost first address phase shows once a position has passed.
+  task automatic check_counts(input string what);
+    logic [31:0] value;
+    int response;
+    int least;
+    int most;
+    for (int i = 0; i < 2; i++) begin
+      least = i ? rounds_out : passed_out;
+      ahb_access(1'b0, i ? ADDR_REVEAL_ROUNDS : ADDR_PASSED, '0, 3'd2, value, response);
+      most = i ? rounds_out : passed_out;
+      if (response != OKAY || value < 32'(least) || value > 32'(most))
+        fail($sformatf("%s: %s got %s 0x%08x, expected %0d to %0d", what, count_name(i),
+                       response_name(response), value, least, most));
+    end
+  endtask
+
+  // Reads while the words of a position are going out, so that some of them
+  // straddle the status word
+  bit count_sampling = 1'b0;
+  int count_reads = 0;
+
   task automatic wait_block_end();
-    wait (out_seen == block_length * 65);
+    fork
+      wait (out_seen == block_length * 65);
+      while (count_sampling && block_running) begin
+        wait (!block_running || out_seen % 65 != 0);
+        @(posedge hclk);
+        check_counts("during the block");
+        count_reads++;
+      end
+    join
     key_mode = 0;
   endtask
 
@@ -942,6 +994,8 @@ module jaufen_ldpc_tb;
       fail($sformatf("IRQ_STATUS 0x%08x after the block, %0d failed, %0d drops", value,
                      failed_count, block_drops_expected));
     reg_check(ADDR_DROPPED, 32'(block_drops_expected), "DROPPED after the block");
+    reg_check(ADDR_REVEAL_ROUNDS, 32'(rounds_expected), "REVEAL_ROUNDS after the block");
+    reg_check(ADDR_PASSED, 32'(passed_expected), "PASSED after the block");
     if (drop_words_sent != block_drops_expected)
       fail($sformatf("bench sent %0d words to be dropped, expected %0d", drop_words_sent, block_drops_expected));
     reg_write(ADDR_IRQ_STATUS, 32'h7);
@@ -999,6 +1053,7 @@ module jaufen_ldpc_tb;
   localparam int SHORT_ITERATIONS = 4;
   localparam int ROW_GROUP_PERIOD = 2 * 16 + 8;
   localparam int ROW_GROUP_BUDGET = 2 * 16 + 10;
+  localparam int POSITION_LIMIT = 28000;
 
   // Step whose end releases position p, and the row groups of step s
   function automatic int release_step(input int position);
@@ -1023,6 +1078,7 @@ module jaufen_ldpc_tb;
     longint row_group;
     longint stall;
     set_traffic(0, 0, 100, 100);
+    count_sampling = 1'b1;
     load_block("workload", 0);
     if (reveal_count != 0)
       fail("workload case has reveal requests");
@@ -1049,8 +1105,10 @@ module jaufen_ldpc_tb;
     note($sformatf("cycles between status words, positions %0d to %0d: mean %0d, maximum %0d",
                    first, last, total / (last - first + 1), worst));
     $display("FIGURE cycles_per_position %0d", worst);
-    if (worst > 28000)
-      fail($sformatf("%0d cycles a position, over the limit of 28000", worst));
+    if (worst > POSITION_LIMIT)
+      fail($sformatf("%0d cycles a position, over the limit of %0d", worst, POSITION_LIMIT));
+    else
+      note($sformatf("%0d cycles a position, within the limit of %0d", worst, POSITION_LIMIT));
 
     // Same block at fewer iterations
     // Only the iterations use the message store, so any cycle that its banks
@@ -1084,12 +1142,15 @@ module jaufen_ldpc_tb;
     if (stall != 0)
       fail($sformatf("%0d cycles in the iterations of positions %0d to %0d beyond a row group every %0d",
                      stall, first, last, ROW_GROUP_PERIOD));
+    note($sformatf("%0d reads of the block counts during the blocks", count_reads));
   endtask
 
   // Reveal rounds with backpressure on every link
   task automatic test_reveal();
     set_traffic(30, 30, 60, 60);
+    count_sampling = 1'b1;
     run_case("reveal");
+    note($sformatf("%0d reads of the block counts during the block", count_reads));
   endtask
 
   // Reveal answer withheld, then delivered late
@@ -1215,6 +1276,8 @@ module jaufen_ldpc_tb;
                      resend_rounds, case_retry_limit));
     if (failed_count != block_length - first_forced)
       fail($sformatf("%0d positions failed, expected %0d", failed_count, block_length - first_forced));
+    rounds_expected = rounds_out;
+    passed_expected = passed_out;
     end_block_checks();
     hold_from_position = -1;
     hold_forever = 1'b0;
@@ -1235,6 +1298,8 @@ module jaufen_ldpc_tb;
     reg_check(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS reset");
     reg_check(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE reset");
     reg_check(ADDR_DROPPED, 32'd0, "DROPPED reset");
+    reg_check(ADDR_REVEAL_ROUNDS, 32'd0, "REVEAL_ROUNDS reset");
+    reg_check(ADDR_PASSED, 32'd0, "PASSED reset");
     for (int i = 0; i < SHADOWS; i++)
       reg_check(shadow_address(i), shadow_reset(i), "shadow reset");
 
@@ -1257,13 +1322,15 @@ module jaufen_ldpc_tb;
 
     // Errors, and an erroneous write changes nothing
     reg_write(ADDR_BLOCK_LENGTH, 32'd5);
-    expect_error(1'b0, 12'h018, 0, 3'd2, "unmapped");
-    expect_error(1'b1, 12'h01C, 32'hFFFF_FFFF, 3'd2, "unmapped");
     expect_error(1'b0, 12'h04C, 0, 3'd2, "unmapped");
+    expect_error(1'b1, 12'h04C, 32'hFFFF_FFFF, 3'd2, "unmapped");
+    expect_error(1'b0, 12'h0FC, 0, 3'd2, "unmapped");
     expect_error(1'b1, 12'h100, 32'h1, 3'd2, "unmapped");
     expect_error(1'b0, 12'h7FC, 0, 3'd2, "unmapped");
     expect_error(1'b1, ADDR_ID, 32'h0, 3'd2, "read-only");
     expect_error(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, 3'd2, "read-only");
+    expect_error(1'b1, ADDR_REVEAL_ROUNDS, 32'hFFFF_FFFF, 3'd2, "read-only");
+    expect_error(1'b1, ADDR_PASSED, 32'hFFFF_FFFF, 3'd2, "read-only");
     expect_error(1'b1, ADDR_BLOCK_LENGTH, 32'd9, 3'd0, "byte size");
     expect_error(1'b1, ADDR_BLOCK_LENGTH, 32'd9, 3'd1, "halfword size");
     expect_error(1'b0, ADDR_BLOCK_LENGTH, 0, 3'd1, "halfword size");
@@ -1277,6 +1344,8 @@ module jaufen_ldpc_tb;
     reg_check(ADDR_ID, ID_VALUE, "ID after a write");
     reg_check(ADDR_STATUS, 32'd0, "STATUS after erroneous writes");
     reg_check(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after errors");
+    reg_check(ADDR_REVEAL_ROUNDS, 32'd0, "REVEAL_ROUNDS after erroneous writes");
+    reg_check(ADDR_PASSED, 32'd0, "PASSED after erroneous writes");
     test_idle_transfers();
 
     // Schedule keeps all 32 bits
@@ -1394,6 +1463,7 @@ module jaufen_ldpc_tb;
     expect_error(1'b1, ADDR_SCHEDULE, 32'h0, 3'd2, "schedule write in a block");
     expect_error(1'b0, ADDR_SCHEDULE + 12'h010, 0, 3'd2, "schedule read in a block");
     expect_error(1'b1, ADDR_CONTROL, 32'h1, 3'd2, "block start in a block");
+    expect_error(1'b1, ADDR_PASSED, 32'hFFFF, 3'd2, "read-only in a block");
     spacing = block_length * (int'(params[5]) * 2520 + 700) / (2 * SHADOWS);
     for (int i = 0; i < SHADOWS; i++) begin
       repeat ($urandom_range(spacing)) @(posedge clk);
@@ -1405,6 +1475,10 @@ module jaufen_ldpc_tb;
     end_block_checks();
     for (int i = 0; i < SHADOWS; i++)
       reg_check(shadow_address(i), next_params[shadow_param(i)] & shadow_mask(i), "shadow after the block");
+    expect_error(1'b1, ADDR_REVEAL_ROUNDS, 32'h000F_FFFF, 3'd2, "read-only");
+    expect_error(1'b1, ADDR_PASSED, 32'h0, 3'd2, "read-only");
+    reg_check(ADDR_REVEAL_ROUNDS, 32'(rounds_expected), "REVEAL_ROUNDS after a write");
+    reg_check(ADDR_PASSED, 32'(passed_expected), "PASSED after a write");
 
     load_block("config_change", 1);
     program_schedule();
@@ -1533,6 +1607,8 @@ module jaufen_ldpc_tb;
     reg_check(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after the core reset");
     reg_check(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after the core reset");
     reg_check(ADDR_DROPPED, 32'd0, "DROPPED after the core reset");
+    reg_check(ADDR_REVEAL_ROUNDS, 32'd0, "REVEAL_ROUNDS after the core reset");
+    reg_check(ADDR_PASSED, 32'd0, "PASSED after the core reset");
     for (int i = 0; i < SHADOWS - 1; i++)
       reg_check(shadow_address(i), shadow_reset(i), "shadow after the core reset");
     if (key_sent != 0)
@@ -1549,10 +1625,49 @@ module jaufen_ldpc_tb;
     program_shadows();
     reg_write(ADDR_IRQ_ENABLE, 32'h1);
     drop_words_sent = 0;
+    count_sampling = 1'b1;
     begin_block();
     wait_block_end();
     inject_position = -1;
     end_block_checks();
+
+    // Second core reset, once position 0 of case lane_magnitude has gone out
+    // with its three reveal rounds, so that the counts are not 0 before it
+    load_block("lane_magnitude", 0);
+    program_schedule();
+    program_shadows();
+    begin_block();
+    wait (status_count > 0);
+    @(posedge hclk);
+    check_counts("before the second core reset");
+    if (rounds_out == 0 || passed_out == 0)
+      fail("no reveal round or passed position counted before the second core reset");
+    note($sformatf("second core reset with %0d reveal rounds and %0d positions passed", rounds_out, passed_out));
+    rst_n = 1'b0;
+    peer_drop();
+    key_source_drop();
+    block_running = 1'b0;
+    key_window_open = 1'b0;
+    #(real'($urandom_range(8000)) / 1000.0 + 100.0);
+    rst_n = 1'b1;
+
+    // Counts in the first hclk cycle after the core's reset, where ERROR is
+    // still allowed
+    wait (release_edges == 2);
+    @(posedge hclk);
+    for (int i = 0; i < 2; i++) begin
+      ahb_access(1'b0, i ? ADDR_REVEAL_ROUNDS : ADDR_PASSED, '0, 3'd2, value, response);
+      if (response == CUT || (response == OKAY && value != 32'd0))
+        fail($sformatf("%s after the second core reset got %s 0x%08x", count_name(i),
+                       response_name(response), value));
+      note($sformatf("%s read at once after the second core reset got %s", count_name(i),
+                     response_name(response)));
+    end
+    repeat (4) @(posedge hclk);
+    reg_check(ADDR_REVEAL_ROUNDS, 32'd0, "REVEAL_ROUNDS after the second core reset");
+    reg_check(ADDR_PASSED, 32'd0, "PASSED after the second core reset");
+    run_block("lane_magnitude", 0);
+    note($sformatf("%0d reads of the block counts during the blocks", count_reads));
   endtask
 
   // hresetn alone in mid-traffic
@@ -1575,6 +1690,8 @@ module jaufen_ldpc_tb;
       fail("irq low after a stray word");
     begin_block();
 
+    // Pulses once a position is out, so that PASSED is not 0
+    wait (status_count > 0);
     for (int n = 0; n < 6 && out_seen < block_length * 65 - 130; n++) begin
       events++;
       repeat ($urandom_range(1500, 300)) @(posedge clk);
@@ -1600,16 +1717,21 @@ module jaufen_ldpc_tb;
         fail("irq high during hresetn");
       @(posedge hclk);
 
-      // Release on an edge; the first address phase follows at once
+      // Release on an edge; the first address phase follows at once and
+      // reads the counts after every other pulse
       session_value = 32'($urandom_range(127));
       #(DRIVE_DELAY) hresetn = 1'b1;
+      if (n % 2 == 1)
+        check_counts("first reads after hresetn");
       ahb_access(1'b1, ADDR_SESSION, session_value, 3'd2, unused, response);
       if (response != OKAY)
-        fail($sformatf("first write after hresetn got %s", response_name(response)));
+        fail($sformatf("write after hresetn got %s", response_name(response)));
       ahb_access(1'b0, ADDR_SESSION, '0, 3'd2, value, response);
       if (response != OKAY || value != session_value)
         fail($sformatf("read-back after hresetn got %s 0x%08x, expected 0x%08x", response_name(response),
                        value, session_value));
+      if (n % 2 == 0)
+        check_counts("reads after hresetn");
       repeat (5) @(posedge hclk);
       if (!irq)
         fail("irq not back after hresetn");
@@ -1800,6 +1922,8 @@ module jaufen_ldpc_tb;
     reveal_size = 8;
     reveal_count = 0;
     reveals_expected = 0;
+    rounds_expected = 0;
+    passed_expected = 0;
 
     foreach (punctured_lanes[c]) punctured_lanes[c] = '0;
     for (int i = 0; i < punctured; i++) begin
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 9e088db..b6e718a 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -2,6 +2,27 @@ Test cases
 ==========
 
 The files in this folder are generated by ``model/generate_cases.py``.
+Every case folder but ``lane`` holds one set of files a key block, with ``_1``
+added to the names of the second block's files, and ``blocks.hex`` with the
+number of blocks. Every file has one 32-bit word a line in hex after a comment
+line.
+
+================  ==============================================================
+file              contents
+================  ==============================================================
+``params.hex``    32 words: N, P, R, M, offset, iterations, reveal iterations,
+                  round limit, session, reveal requests, TIMEOUT, RETRY_LIMIT,
+                  key_out words, 1 if the first reveal answer is withheld, then 0
+``schedule.hex``  512 schedule entries
+``key_in.hex``    Bob's key, 64 words a position
+``alice.hex``     Alice's key, 64 words a position
+``syndrome.hex``  Alice's syndrome, 12 words a position for positions 0 to N+1
+``key_out.hex``   expected key_out words, 65 a position
+``reveals.hex``   expected reveal requests, tag field 0
+``counts.hex``    expected ``REVEAL_ROUNDS`` and ``PASSED`` after the block: the
+                  sum of the status words' round fields and the number of
+                  status words with bit 31 low
+================  ==============================================================
 
 ``lane_magnitude`` (run ``lane_magnitude``) is a random block of N = 3 at a
 QBER of 2.5%, with M = 5, R = 8 and three iterations, near the decoding
diff --git a/tests/cases/check_three/counts.hex b/tests/cases/check_three/counts.hex
new file mode 100644
index 0000000..c6c6d9b
--- /dev/null
+++ b/tests/cases/check_three/counts.hex
@@ -0,0 +1,3 @@
+// generated by model/generate_cases.py; do not edit
+00000000
+00000000
diff --git a/tests/cases/config_change/counts.hex b/tests/cases/config_change/counts.hex
new file mode 100644
index 0000000..ea06609
--- /dev/null
+++ b/tests/cases/config_change/counts.hex
@@ -0,0 +1,3 @@
+// generated by model/generate_cases.py; do not edit
+00000000
+00000003
diff --git a/tests/cases/config_change/counts_1.hex b/tests/cases/config_change/counts_1.hex
new file mode 100644
index 0000000..ea06609
--- /dev/null
+++ b/tests/cases/config_change/counts_1.hex
@@ -0,0 +1,3 @@
+// generated by model/generate_cases.py; do not edit
+00000000
+00000003
diff --git a/tests/cases/final_columns/counts.hex b/tests/cases/final_columns/counts.hex
new file mode 100644
index 0000000..54256c7
--- /dev/null
+++ b/tests/cases/final_columns/counts.hex
@@ -0,0 +1,3 @@
+// generated by model/generate_cases.py; do not edit
+00000002
+00000006
diff --git a/tests/cases/lane_magnitude/counts.hex b/tests/cases/lane_magnitude/counts.hex
new file mode 100644
index 0000000..30bb7d8
--- /dev/null
+++ b/tests/cases/lane_magnitude/counts.hex
@@ -0,0 +1,3 @@
+// generated by model/generate_cases.py; do not edit
+00000003
+00000003
diff --git a/tests/cases/reset_block/counts.hex b/tests/cases/reset_block/counts.hex
new file mode 100644
index 0000000..0682500
--- /dev/null
+++ b/tests/cases/reset_block/counts.hex
@@ -0,0 +1,3 @@
+// generated by model/generate_cases.py; do not edit
+00000000
+00000008
diff --git a/tests/cases/reveal/counts.hex b/tests/cases/reveal/counts.hex
new file mode 100644
index 0000000..6b3d862
--- /dev/null
+++ b/tests/cases/reveal/counts.hex
@@ -0,0 +1,3 @@
+// generated by model/generate_cases.py; do not edit
+00000004
+00000005
diff --git a/tests/cases/reveal_timeout/counts.hex b/tests/cases/reveal_timeout/counts.hex
new file mode 100644
index 0000000..c92c144
--- /dev/null
+++ b/tests/cases/reveal_timeout/counts.hex
@@ -0,0 +1,3 @@
+// generated by model/generate_cases.py; do not edit
+00000000
+00000001
diff --git a/tests/cases/short_blocks/counts.hex b/tests/cases/short_blocks/counts.hex
new file mode 100644
index 0000000..c92c144
--- /dev/null
+++ b/tests/cases/short_blocks/counts.hex
@@ -0,0 +1,3 @@
+// generated by model/generate_cases.py; do not edit
+00000000
+00000001
diff --git a/tests/cases/short_blocks/counts_1.hex b/tests/cases/short_blocks/counts_1.hex
new file mode 100644
index 0000000..6c7143e
--- /dev/null
+++ b/tests/cases/short_blocks/counts_1.hex
@@ -0,0 +1,3 @@
+// generated by model/generate_cases.py; do not edit
+00000000
+00000002
diff --git a/tests/cases/workload/counts.hex b/tests/cases/workload/counts.hex
new file mode 100644
index 0000000..0682500
--- /dev/null
+++ b/tests/cases/workload/counts.hex
@@ -0,0 +1,3 @@
+// generated by model/generate_cases.py; do not edit
+00000000
+00000008
