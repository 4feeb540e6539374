--- a/rtl/pds_axi_ctl.sv
+++ b/rtl/pds_axi_ctl.sv
@@ -351,7 +351,7 @@
   assign command_finish = command_abort_q ? abort_state == ABORT_DONE
                                           : cfg_done | (set_done & ~command_write_q);
   assign result_load    = ~command_write_q & ~command_abort_q & (command_settings_q ? set_done : cfg_done);
-  assign result_bits = command_settings_q ? 256'(set_rdata[SET_ENABLE_BIT:0])
+  assign result_bits = command_settings_q ? 256'(set_rdata[SET_BITS-1:0])
                                           : 256'(cfg_rdata[ROW_WALK_BIT:0]);
 
   always_ff @(posedge clk) begin
@@ -570,7 +570,7 @@
   assign set_write   = command_write_q;
   assign set_disable = command_abort_q;
   assign set_session = command_session_q;
-  assign set_wdata   = 64'(data_bits[SET_ENABLE_BIT:0]);
+  assign set_wdata   = 64'(data_bits[SET_BITS-1:0]);
 
   assign en_valid   = en_valid_q;
   assign en_session = command_session_q;
--- a/rtl/pds_framer.sv
+++ b/rtl/pds_framer.sv
@@ -106,6 +106,7 @@
   logic [OFFSET_BITS-1:0] record_offset;
   logic [DATASN_BITS-1:0] record_datasn;
   logic                   record_final;
+  logic                   record_seq_end;
   logic                   record_header_digest;
   logic                   record_data_digest;
   logic [31:0]            record_header_crc;
@@ -117,7 +118,7 @@
   assign frec_ready = ~record_valid | record_release;
   assign record_load = frec_valid & frec_ready;
 
-  assign arriving_bhs = bhs(frec_data[REC_FINAL_BIT],
+  assign arriving_bhs = bhs(frec_data[REC_FINAL_BIT] | frec_data[REC_SEQ_END_BIT],
                             frec_data[REC_DATA_LEN_LSB +: LEN_BITS],
                             frec_data[REC_LUN_LSB +: 16],
                             frec_data[REC_ITT_LSB +: 32],
@@ -151,6 +152,7 @@
       record_offset <= '0;
       record_datasn <= '0;
       record_final <= 1'b0;
+      record_seq_end <= 1'b0;
       record_header_digest <= 1'b0;
       record_data_digest <= 1'b0;
       record_header_crc <= '0;
@@ -167,6 +169,7 @@
       record_offset <= frec_data[REC_OFFSET_LSB +: OFFSET_BITS];
       record_datasn <= frec_data[REC_DATASN_LSB +: DATASN_BITS];
       record_final <= frec_data[REC_FINAL_BIT];
+      record_seq_end <= frec_data[REC_SEQ_END_BIT];
       record_header_digest <= frec_data[REC_HEADER_DIGEST_BIT];
       record_data_digest <= frec_data[REC_DATA_DIGEST_BIT];
       record_header_crc <= arriving_crc;
@@ -183,7 +186,7 @@
     end
   end
 
-  assign record_bhs = bhs(record_final,
+  assign record_bhs = bhs(record_final | record_seq_end,
                           record_data_length,
                           record_lun,
                           record_itt,
--- a/rtl/pds_pkg.sv
+++ b/rtl/pds_pkg.sv
@@ -68,7 +68,8 @@
   localparam int REC_FINAL_BIT = 220;
   localparam int REC_HEADER_DIGEST_BIT = 221;
   localparam int REC_DATA_DIGEST_BIT = 222;
-  localparam int REC_BITS = 223;
+  localparam int REC_SEQ_END_BIT = 223;         // the PDU ends at a sequence boundary
+  localparam int REC_BITS = 224;
 
   // RETRANSMIT DESCRIPTOR (128 bits, low word in the first macro of a bank)
   localparam int DSC_SEQ_LSB = 0;               // [31:0]
@@ -82,6 +83,7 @@
   localparam int DSC_DATA_DIGEST_BIT = 102;
   localparam int DSC_LINK_LSB = 103;            // [111:103]
   localparam int DSC_LINK_VALID_BIT = 112;
+  localparam int DSC_SEQ_END_BIT = 127;
 
   // TCP STATE ROW (256 bits, low half in u_ram_lo)
   localparam int ROW_UNA_LSB = 0;               // [31:0]
@@ -118,6 +120,8 @@
   localparam int SET_HEADER_DIGEST_BIT = 36;
   localparam int SET_DATA_DIGEST_BIT = 37;
   localparam int SET_ENABLE_BIT = 38;
+  localparam int SET_BURST_LSB = 39;            // [43:39] burst exponent, 0 for no sequence limit
+  localparam int SET_BITS = 44;                 // stored bits, the others read 0
 
   // SESSION PROGRESS WORD (session state macro A)
   localparam int PRG_DEFICIT_LSB = 0;           // [19:0]
--- a/rtl/pds_rtx_store.sv
+++ b/rtl/pds_rtx_store.sv
@@ -93,6 +93,7 @@
   localparam int HI_LINK = DSC_LINK_LSB - 64;
   localparam int HI_LINK_VALID = DSC_LINK_VALID_BIT - 64;
   localparam int HI_SEG_LEN = DSC_LINK_VALID_BIT + 1 - 64;   // spare bits, filled by the store
+  localparam int HI_SEQ_END = DSC_SEQ_END_BIT - 64;
 
   localparam int LINK_DEPTH = 6;
   localparam int WALK_DEPTH = 7;
@@ -794,6 +795,7 @@
   logic [OFFSET_BITS-1:0] record_offset;
   logic [DATASN_BITS-1:0] record_datasn;
   logic                   record_final;
+  logic                   record_seq_end;
   logic                   record_header_digest;
   logic                   record_data_digest;
   logic [1:0]             record_slot;
@@ -826,6 +828,7 @@
       record_offset <= '0;
       record_datasn <= '0;
       record_final <= 1'b0;
+      record_seq_end <= 1'b0;
       record_header_digest <= 1'b0;
       record_data_digest <= 1'b0;
       record_slot <= '0;
@@ -837,6 +840,7 @@
       record_offset <= rtx_lo[DSC_OFFSET_LSB +: OFFSET_BITS];
       record_datasn <= rtx_hi[HI_DATASN +: DATASN_BITS];
       record_final <= rtx_hi[HI_FINAL];
+      record_seq_end <= rtx_hi[HI_SEQ_END];
       record_header_digest <= rtx_hi[HI_HEADER_DIGEST];
       record_data_digest <= rtx_hi[HI_DATA_DIGEST];
       record_slot <= rtx_hi[HI_SLOT +: 2];
@@ -882,6 +886,7 @@
     rrec_data[REC_OFFSET_LSB +: OFFSET_BITS] = record_offset;
     rrec_data[REC_DATASN_LSB +: DATASN_BITS] = record_datasn;
     rrec_data[REC_FINAL_BIT] = record_final;
+    rrec_data[REC_SEQ_END_BIT] = record_seq_end;
     rrec_data[REC_HEADER_DIGEST_BIT] = record_header_digest;
     rrec_data[REC_DATA_DIGEST_BIT] = record_data_digest;
   end
--- a/rtl/pds_sched.sv
+++ b/rtl/pds_sched.sv
@@ -189,7 +189,8 @@
   always_comb begin
     settings_wdata = set_wdata;
     if (disable_write) begin
-      settings_wdata = 64'(settings_rdata[SET_ENABLE_BIT-1:0]);
+      settings_wdata = 64'(settings_rdata[SET_BITS-1:0]);
+      settings_wdata[SET_ENABLE_BIT] = 1'b0;
     end
     if (!sweep_done) begin
       settings_wdata = '0;
--- a/rtl/pds_segmenter.sv
+++ b/rtl/pds_segmenter.sv
@@ -67,20 +67,46 @@
 );
 
   // SEGMENT SIZE
-  // A segment is {last, length, data}. Padding and overhead take one adder,
-  // because the pad base is the overhead + 3 and the sum is cut to a word.
-  localparam int SEGMENT_BITS = 1 + 2 * LEN_BITS;
+  // A segment is {sequence end, last, length, data}. Padding and overhead take
+  // one adder, because the pad base is the overhead + 3 and the sum is cut to a
+  // word. The bytes left and the bytes to the boundary are compared with each
+  // other in their low bits only, because the result counts only where both are
+  // within max_data. For the same reason a cut at the boundary takes the low
+  // bits of the bound as its data. A task that ends on a boundary sets both
+  // flags.
+  localparam int SEGMENT_BITS = 2 + 2 * LEN_BITS;
+  localparam int SEGMENT_LAST_BIT = 2 * LEN_BITS;
+  localparam int SEGMENT_SEQ_END_BIT = 2 * LEN_BITS + 1;
 
   function automatic logic [SEGMENT_BITS-1:0] segment_of(input logic [OFFSET_BITS-1:0] rest,
+                                                         input logic [OFFSET_BITS-1:0] bound,
+                                                         input logic                   limited,
                                                          input logic [LEN_BITS-1:0]    max_data,
                                                          input logic [5:0]             pad_base);
+    logic                rest_fits;
+    logic                bound_fits;
     logic                last;
+    logic                seq_end;
     logic [LEN_BITS-1:0] data;
     logic [LEN_BITS-1:0] length;
-    last = rest <= OFFSET_BITS'(max_data);
-    data = last ? rest[LEN_BITS-1:0] : max_data;
+    rest_fits = rest <= OFFSET_BITS'(max_data);
+    bound_fits = bound <= OFFSET_BITS'(max_data);
+    last = rest_fits & (~limited | ~bound_fits | (rest[LEN_BITS-1:0] <= bound[LEN_BITS-1:0]));
+    seq_end = limited & bound_fits & (~rest_fits | (bound[LEN_BITS-1:0] <= rest[LEN_BITS-1:0]));
+    data = last ? rest[LEN_BITS-1:0] : (seq_end ? bound[LEN_BITS-1:0] : max_data);
     length = (data + LEN_BITS'(pad_base)) & ~LEN_BITS'(3);
-    segment_of = {last, length, data};
+    segment_of = {seq_end, last, length, data};
+  endfunction
+
+  // Sequence limit 2^k bytes, with the burst exponent k clamped to 9..23. The
+  // limit is kept without its low bits, which are always zero.
+  localparam int LIMIT_LSB = 9;
+  localparam int LIMIT_BITS = OFFSET_BITS - LIMIT_LSB;
+
+  function automatic logic [LIMIT_BITS-1:0] limit_of(input logic [4:0] burst);
+    logic [4:0] exponent;
+    exponent = (burst < 5'(LIMIT_LSB)) ? 5'(LIMIT_LSB) : ((burst > 5'(OFFSET_BITS - 1)) ? 5'(OFFSET_BITS - 1) : burst);
+    limit_of = LIMIT_BITS'(1) << (exponent - 5'(LIMIT_LSB));
   endfunction
 
   function automatic logic [LEN_BITS-1:0] max_data_of(input logic [63:0] settings);
@@ -128,6 +154,9 @@
   logic [LEN_BITS-1:0]     standby_max;
   logic [5:0]              standby_base;
   logic [OFFSET_BITS-1:0]  standby_rest;
+  logic [LIMIT_BITS-1:0]   standby_limit;
+  logic                    standby_limited;
+  logic [OFFSET_BITS-1:0]  standby_bound;     // bytes to the next sequence boundary
   logic [SEGMENT_BITS-1:0] standby_first;
   logic [SEGMENT_BITS-1:0] standby_second;
   logic                    standby_second_valid;
@@ -137,7 +166,7 @@
   logic [15:0]             standby_lun;
   logic [SEGMENT_BITS-1:0] standby_segment;
 
-  assign standby_segment = segment_of(standby_rest, standby_max, standby_base);
+  assign standby_segment = segment_of(standby_rest, standby_bound, standby_limited, standby_max, standby_base);
 
   pds_icg u_standby_gate (
     .clk         (clk),
@@ -167,6 +196,9 @@
       standby_max <= '0;
       standby_base <= '0;
       standby_rest <= '0;
+      standby_limit <= '0;
+      standby_limited <= 1'b0;
+      standby_bound <= '0;
       standby_first <= '0;
       standby_second <= '0;
       standby_second_valid <= 1'b0;
@@ -183,6 +215,14 @@
           end
         end
         STANDBY_READ: begin
+          // These load in every cycle of the read, which keeps their enable off
+          // the turn switch. L - (offset mod L) is the inverted offset under the
+          // mask L - 1, plus one.
+          standby_limit <= limit_of(turn_settings[SET_BURST_LSB +: 5]);
+          standby_limited <= turn_settings[SET_BURST_LSB +: 5] != 5'd0;
+          standby_bound <= (~turn_progress[PRG_OFFSET_LSB +: OFFSET_BITS]
+                            & {limit_of(turn_settings[SET_BURST_LSB +: 5]) - LIMIT_BITS'(1), {LIMIT_LSB{1'b1}}})
+                         + OFFSET_BITS'(1);
           if (standby_arrives) begin
             standby_state <= STANDBY_FIRST;
             standby_rest <= seg_task_data[TASK_LENGTH_LSB +: OFFSET_BITS]
@@ -192,13 +232,19 @@
         STANDBY_FIRST: begin
           standby_first <= standby_segment;
           standby_second_valid <= 1'b0;
-          standby_rest <= standby_rest - OFFSET_BITS'(standby_max);
-          standby_state <= standby_segment[SEGMENT_BITS-1] ? STANDBY_READY : STANDBY_SECOND;
+          standby_rest <= standby_segment[SEGMENT_SEQ_END_BIT] ? standby_rest - OFFSET_BITS'(standby_bound[LEN_BITS-1:0])
+                                                               : standby_rest - OFFSET_BITS'(standby_max);
+          standby_bound <= standby_segment[SEGMENT_SEQ_END_BIT] ? {standby_limit, LIMIT_LSB'(0)}
+                                                                : standby_bound - OFFSET_BITS'(standby_max);
+          standby_state <= standby_segment[SEGMENT_LAST_BIT] ? STANDBY_READY : STANDBY_SECOND;
         end
         STANDBY_SECOND: begin
           standby_second <= standby_segment;
           standby_second_valid <= 1'b1;
-          standby_rest <= standby_rest - OFFSET_BITS'(standby_max);
+          standby_rest <= standby_segment[SEGMENT_SEQ_END_BIT] ? standby_rest - OFFSET_BITS'(standby_bound[LEN_BITS-1:0])
+                                                               : standby_rest - OFFSET_BITS'(standby_max);
+          standby_bound <= standby_segment[SEGMENT_SEQ_END_BIT] ? {standby_limit, LIMIT_LSB'(0)}
+                                                                : standby_bound - OFFSET_BITS'(standby_max);
           standby_state <= STANDBY_READY;
         end
         default: begin
@@ -214,6 +260,8 @@
   logic [LEN_BITS-1:0]     run_mss;
   logic [LEN_BITS-1:0]     run_max;
   logic [5:0]              run_base;
+  logic [LIMIT_BITS-1:0]   run_limit;
+  logic                    run_limited;
   logic                    run_header_digest;
   logic                    run_data_digest;
   logic [7:0]              run_weight;
@@ -232,10 +280,12 @@
   logic [SEGMENT_BITS-1:0] second;
 
   logic                    first_last;
+  logic                    first_seq_end;
   logic [LEN_BITS-1:0]     first_data;
   logic [LEN_BITS-1:0]     first_length;
 
-  assign first_last = first[SEGMENT_BITS-1];
+  assign first_last = first[SEGMENT_LAST_BIT];
+  assign first_seq_end = first[SEGMENT_SEQ_END_BIT];
   assign first_length = first[LEN_BITS +: LEN_BITS];
   assign first_data = first[0 +: LEN_BITS];
 
@@ -249,11 +299,12 @@
   logic                    gen_new;
   logic                    gen_on_next;
   logic [OFFSET_BITS-1:0]  gen_rest;
+  logic [OFFSET_BITS-1:0]  gen_bound;         // bytes to the next sequence boundary
   logic [SEGMENT_BITS-1:0] gen_segment;
   logic                    gen_push;
   logic                    gen_load;
 
-  assign gen_segment = segment_of(gen_rest, run_max, run_base);
+  assign gen_segment = segment_of(gen_rest, gen_bound, run_limited, run_max, run_base);
 
   // Current and next task words
   logic                    current_clk;
@@ -432,6 +483,8 @@
       run_mss <= '0;
       run_max <= '0;
       run_base <= '0;
+      run_limit <= '0;
+      run_limited <= 1'b0;
       run_header_digest <= 1'b0;
       run_data_digest <= 1'b0;
       run_weight <= '0;
@@ -448,6 +501,8 @@
       run_mss <= turn_settings[SET_MSS_LSB +: LEN_BITS];
       run_max <= standby_max;
       run_base <= standby_base;
+      run_limit <= standby_limit;
+      run_limited <= standby_limited;
       run_header_digest <= turn_settings[SET_HEADER_DIGEST_BIT];
       run_data_digest <= turn_settings[SET_DATA_DIGEST_BIT];
       run_weight <= turn_settings[SET_WEIGHT_LSB +: 8];
@@ -488,6 +543,7 @@
       gen_new <= 1'b0;
       gen_on_next <= 1'b0;
       gen_rest <= '0;
+      gen_bound <= '0;
       next_valid <= 1'b0;
     end else if (switch_turn) begin
       first_valid <= 1'b1;
@@ -495,10 +551,11 @@
       second_valid <= standby_second_valid;
       second_new <= 1'b0;
       second <= standby_second;
-      gen_active <= ~(standby_second_valid ? standby_second[SEGMENT_BITS-1] : standby_first[SEGMENT_BITS-1]);
+      gen_active <= ~(standby_second_valid ? standby_second[SEGMENT_LAST_BIT] : standby_first[SEGMENT_LAST_BIT]);
       gen_new <= 1'b0;
       gen_on_next <= 1'b0;
       gen_rest <= standby_rest;
+      gen_bound <= standby_bound;
       next_valid <= 1'b0;
     end else begin
       // place 0
@@ -522,14 +579,17 @@
 
       // generator
       if (gen_push) begin
-        gen_active <= ~gen_segment[SEGMENT_BITS-1];
+        gen_active <= ~gen_segment[SEGMENT_LAST_BIT];
         gen_new <= 1'b0;
-        gen_rest <= gen_rest - OFFSET_BITS'(run_max);
+        gen_rest <= gen_segment[SEGMENT_SEQ_END_BIT] ? gen_rest - OFFSET_BITS'(gen_bound[LEN_BITS-1:0])
+                                                     : gen_rest - OFFSET_BITS'(run_max);
+        gen_bound <= gen_segment[SEGMENT_SEQ_END_BIT] ? {run_limit, LIMIT_LSB'(0)} : gen_bound - OFFSET_BITS'(run_max);
       end else if (gen_load) begin
         gen_active <= 1'b1;
         gen_new <= 1'b1;
         gen_on_next <= 1'b1;
         gen_rest <= next_length;
+        gen_bound <= {run_limit, LIMIT_LSB'(0)};
       end
 
       // next task word
@@ -645,6 +705,7 @@
   logic [LEN_BITS-1:0]     record_data;
   logic [LEN_BITS-1:0]     record_length;
   logic                    record_final;
+  logic                    record_seq_end;
   logic [1:0]              record_slot;
   logic [47:0]             record_address;
   logic [31:0]             record_itt;
@@ -669,6 +730,7 @@
       record_data <= '0;
       record_length <= '0;
       record_final <= 1'b0;
+      record_seq_end <= 1'b0;
       record_slot <= '0;
       record_address <= '0;
       record_itt <= '0;
@@ -684,6 +746,7 @@
       record_data <= first_data;
       record_length <= first_length;
       record_final <= first_last;
+      record_seq_end <= first_seq_end;
       record_slot <= current_slot;
       record_address <= current_address + 48'(offset);
       record_itt <= current_itt;
@@ -718,6 +781,7 @@
     dwr_word[DSC_DATASN_LSB +: DATASN_BITS] = record_datasn;
     dwr_word[DSC_DATA_LEN_LSB +: LEN_BITS] = record_data;
     dwr_word[DSC_FINAL_BIT] = record_final;
+    dwr_word[DSC_SEQ_END_BIT] = record_seq_end;
     dwr_word[DSC_SLOT_LSB +: SLOT_BITS] = record_slot;
     dwr_word[DSC_HEADER_DIGEST_BIT] = record_header_digest;
     dwr_word[DSC_DATA_DIGEST_BIT] = record_data_digest;
@@ -736,6 +800,7 @@
     nrec_data[REC_OFFSET_LSB +: OFFSET_BITS] = record_offset;
     nrec_data[REC_DATASN_LSB +: DATASN_BITS] = record_datasn;
     nrec_data[REC_FINAL_BIT] = record_final;
+    nrec_data[REC_SEQ_END_BIT] = record_seq_end;
     nrec_data[REC_HEADER_DIGEST_BIT] = record_header_digest;
     nrec_data[REC_DATA_DIGEST_BIT] = record_data_digest;
   end
