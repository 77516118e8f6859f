--- a/rtl/hce_pwl.sv
+++ b/rtl/hce_pwl.sv
@@ -13,7 +13,10 @@
   output logic                        dose_load,
   output logic [DOSE_W-1:0]           dose_next,
   output logic                        dose_valid,
-  output logic [DOSE_W-1:0]           dose_value
+  output logic [DOSE_W-1:0]           dose_value,
+  // Revision 2: limit events of the shot at edge 17
+  output logic                        limit_low,
+  output logic                        limit_high
 );
 
   localparam int DIFF_W = SUM_W + 1;
@@ -176,6 +179,18 @@
 
   assign dose_load = v17;
 
+  // Edge 17 (revision 2): limit events from the registered factor
+  // A shot's factor of 0 is a low event and 65535 a high event.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      limit_low <= 1'b0;
+      limit_high <= 1'b0;
+    end else begin
+      limit_low <= v16 && (factor16 == '0);
+      limit_high <= v16 && (factor16 == FACTOR_W'(FACTOR_MAX));
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (v17) begin
       dose_value <= dose_next;
--- a/rtl/hce_regs.sv
+++ b/rtl/hce_regs.sv
@@ -31,14 +31,20 @@
   input  logic [4:0]            stat_outq_level,
   input  logic [2:0]            stat_inflight,
   input  logic                  stat_clear_busy,
-  input  logic                  stat_bist_busy
+  input  logic                  stat_bist_busy,
+
+  // Revision 2: limit events of the shot at edge 17
+  input  logic                  limit_low,
+  input  logic                  limit_high
 );
 
   // Register map, word addresses (byte address >> 2)
   localparam logic [13:0] WORD_ID = 14'h0000;
   localparam logic [13:0] WORD_CONTROL = 14'h0001;
   localparam logic [13:0] WORD_STATUS = 14'h0002;
-  localparam logic [31:0] ID_VALUE = 32'h4843_4501;
+  localparam logic [13:0] WORD_LIMIT = 14'h0003;
+  localparam logic [31:0] ID_VALUE = 32'h4843_4502;
+  localparam logic [15:0] COUNT_MAX = 16'hFFFF;
   localparam logic [7:0] SEG_PAGE = 8'h01;
   localparam logic [1:0] SEG_FIELD_BP = 2'd0;
   localparam logic [1:0] SEG_FIELD_SLOPE = 2'd1;
@@ -67,6 +73,7 @@
   logic        hit_id;
   logic        hit_control;
   logic        hit_status;
+  logic        hit_limit;
   logic        hit_seg;
   logic        hit_pole;
   logic        write_error;
@@ -94,12 +101,27 @@
   assign pole_match = (page >= POLE_FIRST_PAGE) && (page < POLE_FIRST_PAGE + 6'(POLES))
                       && (pole_word <= CFG_LAST);
   assign mapped = (word == WORD_ID) || (word == WORD_CONTROL) || (word == WORD_STATUS)
-                  || seg_match || pole_match;
+                  || (word == WORD_LIMIT) || seg_match || pole_match;
   assign read_only = (word == WORD_ID) || (word == WORD_STATUS)
                      || (pole_match && (pole_word == CFG_DECAY_ZERO));
 
   // Read data
   logic [31:0] read_data;
+  // Revision 2: the read data of the registers but the identification and
+  // the limit events words, held as nets of their own (keep), so that the
+  // change order can find them, or their complements, in the routed top
+  (* keep *) logic [31:0] read_data_rest;
+  // Revision 2: the corrector word of a request, selected at the decode
+  // edge (seg_rdata, 0 where the request hits no corrector word)
+  logic [15:0] seg_pick;
+  logic [15:0] seg_rdata;
+
+  // Limit events register fields (revision 2)
+  logic        limit_low_flag;
+  logic        limit_high_flag;
+  logic [15:0] limit_count;
+  logic [31:0] limit_word;
+  assign limit_word = {limit_count, 14'd0, limit_high_flag, limit_low_flag};
   logic [15:0] pole_rdata;
 
   // Corrector bank
@@ -127,6 +149,7 @@
       hit_id <= 1'b0;
       hit_control <= 1'b0;
       hit_status <= 1'b0;
+      hit_limit <= 1'b0;
       hit_seg <= 1'b0;
       hit_pole <= 1'b0;
       write_error <= 1'b0;
@@ -153,6 +176,7 @@
           hit_id <= (word == WORD_ID);
           hit_control <= (word == WORD_CONTROL);
           hit_status <= (word == WORD_STATUS);
+          hit_limit <= (word == WORD_LIMIT);
           hit_seg <= seg_match;
           hit_pole <= pole_match;
           write_error <= !mapped || read_only;
@@ -214,28 +238,58 @@
     end
   end
 
+  // Corrector word of the request's address, for the decode edge. The
+  // corrector changes only by a write, and the slave takes one transaction
+  // at a time, so no write falls between the decode and execute edges of
+  // a read: the word read is the one that stands at the execute edge.
   always_comb begin
-    read_data = '0;
-    if (hit_id) begin
-      read_data = ID_VALUE;
+    case (addr_q[3:2])
+      SEG_FIELD_BP: seg_pick = {1'b0, bp_table[addr_q[7:4]]};
+      SEG_FIELD_SLOPE: seg_pick = slope_table[addr_q[7:4]];
+      SEG_FIELD_OFFSET: seg_pick = offset_table[addr_q[7:4]];
+      default: seg_pick = '0;
+    endcase
+  end
+
+  // Corrector word register, loaded on every edge: addr_q holds from the
+  // decode edge to the response, so at the execute edge it holds the word
+  // of this request. It has no load enable, so synthesis gives it no clock
+  // gate and the base's clock gates keep their names.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      seg_rdata <= '0;
+    end else begin
+      seg_rdata <= seg_match ? seg_pick : '0;
     end
+  end
+
+  // The hit flags are decoded from one word address at one edge and reset
+  // together, so at most one is set, and seg_rdata is 0 unless hit_seg is
+  // set: each word is gated by its flag and the words are ORed, as the
+  // priority order of revision 1 reads with one flag set. The status,
+  // pole and limit events words are taken at the execute edge.
+  always_comb begin
+    read_data_rest = {16'd0, seg_rdata};
     if (hit_control) begin
-      read_data = {31'd0, halt};
+      read_data_rest = read_data_rest | {31'd0, halt};
     end
     if (hit_status) begin
-      read_data = {17'd0, stat_bist_busy, stat_clear_busy, stat_inflight,
-                   stat_outq_level, stat_inq_level};
-    end
-    if (hit_seg) begin
-      case (seg_field)
-        SEG_FIELD_BP: read_data = {17'd0, bp_table[seg_index]};
-        SEG_FIELD_SLOPE: read_data = {16'd0, slope_table[seg_index]};
-        SEG_FIELD_OFFSET: read_data = {16'd0, offset_table[seg_index]};
-        default: read_data = '0;
-      endcase
+      read_data_rest = read_data_rest
+                       | {17'd0, stat_bist_busy, stat_clear_busy, stat_inflight,
+                          stat_outq_level, stat_inq_level};
     end
     if (hit_pole) begin
-      read_data = {16'd0, pole_rdata};
+      read_data_rest = read_data_rest | {16'd0, pole_rdata};
+    end
+  end
+
+  always_comb begin
+    read_data = read_data_rest;
+    if (hit_id) begin
+      read_data = read_data | ID_VALUE;
+    end
+    if (hit_limit) begin
+      read_data = read_data | limit_word;
     end
   end
 
@@ -268,4 +322,44 @@
     end
   end
 
+  // Limit events register (revision 2)
+  // A write of 1 to bit 0, 1 or 2 clears the low flag, the high flag or the
+  // count at the request's execute edge. An event of the same edge wins
+  // over a clear of its flag; a count clear with an event leaves 1.
+  // The step and the saturation test read the count register alone; the
+  // clear, which comes late from the request's decode, selects last.
+  logic limit_write;
+  logic clear_low;
+  logic clear_high;
+  logic clear_count;
+  logic limit_event;
+  logic count_full;
+  logic [15:0] count_step;
+  logic [15:0] count_held;
+
+  assign limit_write = (state == EXECUTE) && write_q && hit_limit && !write_error;
+  assign clear_low = limit_write && wdata_q[0];
+  assign clear_high = limit_write && wdata_q[1];
+  assign clear_count = limit_write && wdata_q[2];
+  assign limit_event = limit_low || limit_high;
+  assign count_full = (limit_count == COUNT_MAX);
+  assign count_step = limit_count + 16'd1;
+  assign count_held = (limit_event && !count_full) ? count_step : limit_count;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      limit_low_flag <= 1'b0;
+      limit_high_flag <= 1'b0;
+      limit_count <= '0;
+    end else begin
+      limit_low_flag <= limit_low || (limit_low_flag && !clear_low);
+      limit_high_flag <= limit_high || (limit_high_flag && !clear_high);
+      if (clear_count) begin
+        limit_count <= {15'd0, limit_event};
+      end else begin
+        limit_count <= count_held;
+      end
+    end
+  end
+
 endmodule
--- a/rtl/hce_tap.sv
+++ b/rtl/hce_tap.sv
@@ -48,7 +48,7 @@
   localparam logic [3:0] IR_CAPTURE_VALUE = 4'b0001;
 
   // Data registers
-  localparam logic [31:0] IDCODE_VALUE = 32'h1EC0_6001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2EC0_6001;
   localparam int IDCODE_LENGTH = 32;
   localparam int STATUS_LENGTH = 16;
   localparam int TESTCTRL_BITS = 10;
--- a/rtl/hce_top.sv
+++ b/rtl/hce_top.sv
@@ -228,6 +228,10 @@
   logic [2:0] inflight;
   logic clear_busy;
 
+  // Limit events of the shot at edge 17 (revision 2)
+  logic limit_low;
+  logic limit_high;
+
   // Register requests from the AXI side
   // A one-cycle rst_n lets the register file leave reset before the aclk
   // side has dropped a request that the reset cut: the clk side runs from
@@ -263,7 +267,9 @@
     .stat_outq_level(outq_level),
     .stat_inflight(inflight),
     .stat_clear_busy(clear_busy),
-    .stat_bist_busy(bist_busy)
+    .stat_bist_busy(bist_busy),
+    .limit_low(limit_low),
+    .limit_high(limit_high)
   );
 
   // Input queue
@@ -547,7 +553,9 @@
     .dose_load(dose_load),
     .dose_next(dose_next),
     .dose_valid(dose_valid),
-    .dose_value(dose_value)
+    .dose_value(dose_value),
+    .limit_low(limit_low),
+    .limit_high(limit_high)
   );
 
   // Output queue
