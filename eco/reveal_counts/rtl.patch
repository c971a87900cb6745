diff -ruN a/rtl/key_output.sv b/rtl/key_output.sv
--- a/rtl/key_output.sv
+++ b/rtl/key_output.sv
@@ -30,6 +30,8 @@
   output logic [31:0]      key_out_data,
 
   output logic [15:0]      positions_output,
+  output logic [19:0]      reveal_rounds,
+  output logic [15:0]      positions_passed,
   output logic             block_done
 );
 
@@ -137,4 +139,75 @@
     end
   end
 
+  // Block counts for software
+  // The accepted status word is registered first, because key_out_ready comes
+  // late in the cycle, and the counts move in the next cycle. A 20-bit add in
+  // one cycle is too deep for the slow corner, so the upper 16 bits of
+  // REVEAL_ROUNDS take an increment that is registered a cycle ahead. It is
+  // current at every count, because 64 key words come between two status
+  // words and none comes in the cycle after block start.
+  logic        count_pending;
+  logic [3:0]  count_rounds;
+  logic        count_passed;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count_pending <= 1'b0;
+    end else begin
+      count_pending <= status_accepted && !block_start;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    count_rounds <= key_out_data[19:16];
+    count_passed <= !key_out_data[31];
+  end
+
+  logic [3:0]  rounds_low;
+  logic [15:0] rounds_high;
+  logic [15:0] rounds_high_next;
+  logic [4:0]  rounds_low_sum;
+
+  assign rounds_low_sum = {1'b0, rounds_low} + {1'b0, count_rounds};
+  assign reveal_rounds = {rounds_high, rounds_low};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rounds_low <= 4'd0;
+      rounds_high <= 16'd0;
+      positions_passed <= 16'd0;
+    end else if (block_start) begin
+      rounds_low <= 4'd0;
+      rounds_high <= 16'd0;
+      positions_passed <= 16'd0;
+    end else if (count_pending) begin
+      rounds_low <= rounds_low_sum[3:0];
+      if (rounds_low_sum[4]) begin
+        rounds_high <= rounds_high_next;
+      end
+      positions_passed <= positions_passed + 16'(count_passed);
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rounds_high_next <= 16'd1;
+    end else begin
+      rounds_high_next <= rounds_high + 16'd1;
+    end
+  end
+
+  // A count never follows a count or a block start in the next cycle. The
+  // check takes unknown values before the first reset as no count.
+  logic count_recent;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count_recent <= 1'b0;
+    end else begin
+      count_recent <= count_pending || block_start;
+      next_increment_current: assert (!(count_recent === 1'b1 && count_pending === 1'b1));
+    end
+  end
+
 endmodule
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -33,6 +33,8 @@
   input  logic        block_active,
   input  logic        block_failed,
   input  logic [15:0] positions_output,
+  input  logic [19:0] reveal_rounds,
+  input  logic [15:0] positions_passed,
   input  logic        word_dropped,
   input  logic        block_done,
   input  logic        block_failed_event,
@@ -55,6 +57,8 @@
   localparam logic [5:0] IRQ_STATUS_INDEX = 6'h03;
   localparam logic [5:0] IRQ_ENABLE_INDEX = 6'h04;
   localparam logic [5:0] DROPPED_INDEX = 6'h05;
+  localparam logic [5:0] REVEAL_ROUNDS_INDEX = 6'h06;
+  localparam logic [5:0] PASSED_INDEX = 6'h07;
   localparam logic [5:0] BLOCK_LENGTH_INDEX = 6'h08;
   localparam logic [5:0] PUNCTURED_INDEX = 6'h09;
   localparam logic [5:0] REVEAL_SIZE_INDEX = 6'h0A;
@@ -155,6 +159,8 @@
       IRQ_STATUS_INDEX,
       IRQ_ENABLE_INDEX,
       DROPPED_INDEX,
+      REVEAL_ROUNDS_INDEX,
+      PASSED_INDEX,
       BLOCK_LENGTH_INDEX,
       PUNCTURED_INDEX,
       REVEAL_SIZE_INDEX,
@@ -170,7 +176,7 @@
     endcase
   end
 
-  assign read_only = (index == ID_INDEX) || (index == STATUS_INDEX);
+  assign read_only = (index == ID_INDEX) || (index == STATUS_INDEX) || (index == REVEAL_ROUNDS_INDEX) || (index == PASSED_INDEX);
   assign control_write = request_write && (index == CONTROL_INDEX);
   assign start_requested = control_write && request_data[0];
 
@@ -465,6 +471,8 @@
       IRQ_STATUS_INDEX: register_value = {29'd0, irq_status};
       IRQ_ENABLE_INDEX: register_value = {29'd0, irq_enable};
       DROPPED_INDEX: register_value = {16'd0, dropped};
+      REVEAL_ROUNDS_INDEX: register_value = {12'd0, reveal_rounds};
+      PASSED_INDEX: register_value = {16'd0, positions_passed};
       BLOCK_LENGTH_INDEX: register_value = {16'd0, shadow_block_length};
       PUNCTURED_INDEX: register_value = {22'd0, shadow_punctured};
       REVEAL_SIZE_INDEX: register_value = {26'd0, shadow_reveal_size};
diff -ruN a/rtl/window_control.sv b/rtl/window_control.sv
--- a/rtl/window_control.sv
+++ b/rtl/window_control.sv
@@ -152,6 +152,8 @@
   logic        block_failed_event;
   logic        block_done;
   logic [15:0] positions_output;
+  logic [19:0] reveal_rounds;
+  logic [15:0] positions_passed;
 
   logic        host_schedule_request;
   logic        host_schedule_write;
@@ -212,6 +214,8 @@
     .block_active        (block_active),
     .block_failed        (block_failed),
     .positions_output    (positions_output),
+    .reveal_rounds       (reveal_rounds),
+    .positions_passed    (positions_passed),
     .word_dropped        (word_dropped),
     .block_done          (block_done),
     .block_failed_event  (block_failed_event),
@@ -362,6 +366,8 @@
     .key_out_last      (key_out_last),
     .key_out_data      (key_out_data),
     .positions_output  (positions_output),
+    .reveal_rounds     (reveal_rounds),
+    .positions_passed  (positions_passed),
     .block_done        (block_done)
   );
 
