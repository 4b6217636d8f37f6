diff -ruN a/rtl/sb_backend.sv b/rtl/sb_backend.sv
--- a/rtl/sb_backend.sv
+++ b/rtl/sb_backend.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic        clk,
   input  logic        rst,
+  input  logic        scan_en,
   output logic        back_clock_req,
   output logic        coef_clear_busy,
 
@@ -130,12 +131,20 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (landed) begin
-      pend_buf       <= landed_buf;
-      pend_tag       <= landed_tag;
-      pend_no_buffer <= landed_no_buffer;
-    end
+  // Clock the landed chirp only when one lands
+  logic clk_pend;
+
+  sb_clock_gate u_gate_pend (
+    .clk       (clk),
+    .enable    (landed),
+    .scan_en   (scan_en),
+    .gated_clk (clk_pend)
+  );
+
+  always_ff @(posedge clk_pend) begin
+    pend_buf       <= landed_buf;
+    pend_tag       <= landed_tag;
+    pend_no_buffer <= landed_no_buffer;
   end
 
   // Order coefficient accesses against chirps by sequence number, modulo 256
@@ -224,11 +233,19 @@
   logic        cur_buf;
   frame_tag_t  cur_tag;
 
-  always_ff @(posedge clk) begin
-    if (take) begin
-      cur_buf <= pend_buf;
-      cur_tag <= pend_tag;
-    end
+  // Clock the chirp in hand only when one is taken
+  logic clk_cur;
+
+  sb_clock_gate u_gate_cur (
+    .clk       (clk),
+    .enable    (take),
+    .scan_en   (scan_en),
+    .gated_clk (clk_cur)
+  );
+
+  always_ff @(posedge clk_cur) begin
+    cur_buf <= pend_buf;
+    cur_tag <= pend_tag;
   end
 
   always_ff @(posedge clk) begin
@@ -370,6 +387,7 @@
   ) u_cand_writer (
     .clk            (clk),
     .rst            (rst),
+    .scan_en        (scan_en),
     .start          (take),
     .buffer         (cur_buf),
     .img_tol        (cur_tag.settings.img_tol),
@@ -456,11 +474,18 @@
   logic [63:0] spec_pos_wdata;
   logic [63:0] spec_neg_wdata;
 
-  always_ff @(posedge clk) begin
-    if (spec_wr_valid) begin
-      spec_pos_wdata <= spec_wr_pos_word;
-      spec_neg_wdata <= spec_wr_neg_word;
-    end
+  logic clk_spec_wdata;
+
+  sb_clock_gate u_gate_spec_wdata (
+    .clk       (clk),
+    .enable    (spec_wr_valid),
+    .scan_en   (scan_en),
+    .gated_clk (clk_spec_wdata)
+  );
+
+  always_ff @(posedge clk_spec_wdata) begin
+    spec_pos_wdata <= spec_wr_pos_word;
+    spec_neg_wdata <= spec_wr_neg_word;
   end
 
   assign spec_pos_a_ce    = spec_ce[0];
@@ -525,19 +550,44 @@
     always_ff @(posedge clk) begin
       if (clear_here) begin
         coef_addr[j]  <= clear_addr;
-        coef_wdata[j] <= '0;
       end else if (port_read_here || port_write_here) begin
         coef_addr[j]  <= coef_req_bin[7:0];
-        coef_wdata[j] <= coef_merged;
       end else if (walk_read) begin
         coef_addr[j]  <= BANK ? walk_neg_addr : walk_pos_addr;
       end else if (lms_write_here) begin
         coef_addr[j]  <= lms_wr_bin[7:0];
-        coef_wdata[j] <= lms_wr_word;
       end else if (lms_read_here) begin
         coef_addr[j]  <= lms_rd_bin[7:0];
       end
     end
+
+    // Clock the write word only when it loads. A walk read takes the port
+    // ahead of an LMS write, so that write loads nothing.
+    logic wdata_load;
+    logic clk_wdata;
+
+    assign wdata_load = clear_here || port_read_here || port_write_here || (lms_write_here && !walk_read);
+
+    sb_clock_gate u_gate_wdata (
+      .clk       (clk),
+      .enable    (wdata_load),
+      .scan_en   (scan_en),
+      .gated_clk (clk_wdata)
+    );
+
+    logic [63:0] wdata;
+
+    always_ff @(posedge clk_wdata) begin
+      if (clear_here) begin
+        wdata <= '0;
+      end else if (port_read_here || port_write_here) begin
+        wdata <= coef_merged;
+      end else begin
+        wdata <= lms_wr_word;
+      end
+    end
+
+    assign coef_wdata[j] = wdata;
   end
 
   assign coef_pos_ce    = coef_ce[0];
diff -ruN a/rtl/sb_cand_writer.sv b/rtl/sb_cand_writer.sv
--- a/rtl/sb_cand_writer.sv
+++ b/rtl/sb_cand_writer.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic        clk,
   input  logic        rst,
+  input  logic        scan_en,
   input  logic        start,
   input  logic        buffer,
   input  logic [1:0]  img_tol,
@@ -102,15 +103,33 @@
       end
     end
 
-    always_ff @(posedge clk) begin
-      if (append[h]) begin
-        kept_bin[h][0]  <= judge_bin;
-        kept_log[h][0]  <= log_in[h];
-        kept_slot[h][0] <= count[h][4:0];
-        kept_bin[h][1]  <= kept_bin[h][0];
-        kept_log[h][1]  <= kept_log[h][0];
-        kept_slot[h][1] <= kept_slot[h][0];
-      end
+    // Clock the kept peaks only on an append
+    logic clk_kept;
+
+    sb_clock_gate u_gate_kept (
+      .clk       (clk),
+      .enable    (append[h]),
+      .scan_en   (scan_en),
+      .gated_clk (clk_kept)
+    );
+
+    logic [8:0]  bin_q  [2];
+    logic [11:0] log_q  [2];
+    logic [4:0]  slot_q [2];
+
+    always_ff @(posedge clk_kept) begin
+      bin_q[0]  <= judge_bin;
+      log_q[0]  <= log_in[h];
+      slot_q[0] <= count[h][4:0];
+      bin_q[1]  <= bin_q[0];
+      log_q[1]  <= log_q[0];
+      slot_q[1] <= slot_q[0];
+    end
+
+    for (genvar s = 0; s < 2; s++) begin : g_kept
+      assign kept_bin[h][s]  = bin_q[s];
+      assign kept_log[h][s]  = log_q[s];
+      assign kept_slot[h][s] = slot_q[s];
     end
 
     for (genvar s = 0; s < 2; s++) begin : g_slot
@@ -169,17 +188,35 @@
       end
     end
 
-    always_ff @(posedge clk) begin
+    // Clock the port's word only on an append or a mark
+    logic clk_write;
+
+    sb_clock_gate u_gate_write (
+      .clk       (clk),
+      .enable    (append[h] || mark[h]),
+      .scan_en   (scan_en),
+      .gated_clk (clk_write)
+    );
+
+    logic [5:0]  addr_q;
+    logic [63:0] data_q;
+    logic        full_q;
+
+    always_ff @(posedge clk_write) begin
       if (append[h]) begin
-        write_addr[h] <= {buffer, count[h][4:0]};
-        write_data[h] <= {10'd0, 1'b0, judge_bin, log_in[h], value_in[h]};
-        write_full[h] <= 1'b1;
-      end else if (mark[h]) begin
-        write_addr[h] <= {buffer, mark_first[h] ? kept_slot[h][0] : kept_slot[h][1]};
-        write_data[h] <= 64'd1 << 53;
-        write_full[h] <= 1'b0;
+        addr_q <= {buffer, count[h][4:0]};
+        data_q <= {10'd0, 1'b0, judge_bin, log_in[h], value_in[h]};
+        full_q <= 1'b1;
+      end else begin
+        addr_q <= {buffer, mark_first[h] ? kept_slot[h][0] : kept_slot[h][1]};
+        data_q <= 64'd1 << 53;
+        full_q <= 1'b0;
       end
     end
+
+    assign write_addr[h] = addr_q;
+    assign write_data[h] = data_q;
+    assign write_full[h] = full_q;
   end
 
   // The mark bit is always written, every other bit only on an append.
diff -ruN a/rtl/sb_clock_gate.sv b/rtl/sb_clock_gate.sv
--- a/rtl/sb_clock_gate.sv
+++ b/rtl/sb_clock_gate.sv
@@ -15,3 +15,21 @@
   );
 
 endmodule
+
+// Macro clock gate
+// The macro's clock pin takes 25 fF, which ICGx1 drives far past the clock
+// slew limit, so the macro gates use the strongest gate of the library.
+module sb_macro_gate (
+  input  logic clk,
+  input  logic enable,
+  output logic gated_clk
+);
+
+  ICGx8DC_ASAP7_75t_L u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (1'b0),
+    .GCLK (gated_clk)
+  );
+
+endmodule
diff -ruN a/rtl/sb_fft.sv b/rtl/sb_fft.sv
--- a/rtl/sb_fft.sv
+++ b/rtl/sb_fft.sv
@@ -3,6 +3,7 @@
 module sb_fft (
   input  logic               clk,
   input  logic               rst,
+  input  logic               scan_en,
 
   input  logic signed [11:0] in_i,
   input  logic signed [11:0] in_q,
@@ -131,6 +132,7 @@
   sb_fft_stage_ram #(.STAGE(1), .RESET_POSITION(reset_position(LAG_X1))) u_stage1 (
     .clk       (clk),
     .rst       (rst),
+    .scan_en   (scan_en),
     .x_re      (x1_re),
     .x_im      (x1_im),
     .out_re    (x2_re),
@@ -145,6 +147,7 @@
   sb_fft_stage_ram #(.STAGE(2), .RESET_POSITION(reset_position(LAG_X2))) u_stage2 (
     .clk       (clk),
     .rst       (rst),
+    .scan_en   (scan_en),
     .x_re      (x2_re),
     .x_im      (x2_im),
     .out_re    (o2_re),
diff -ruN a/rtl/sb_fft_stage_ram.sv b/rtl/sb_fft_stage_ram.sv
--- a/rtl/sb_fft_stage_ram.sv
+++ b/rtl/sb_fft_stage_ram.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic                    clk,
   input  logic                    rst,
+  input  logic                    scan_en,
   input  logic signed [WIDTH-1:0] x_re,
   input  logic signed [WIDTH-1:0] x_im,
   output logic signed [WIDTH-1:0] out_re,
@@ -73,19 +74,46 @@
       ram_addr <= pair + ADDRESS_BITS'(2);
   end
 
+  // Clock the odd and even halves each at its own positions
+  logic clk_odd;
+  logic clk_even;
+
+  sb_clock_gate u_gate_odd (
+    .clk       (clk),
+    .enable    (position[0]),
+    .scan_en   (scan_en),
+    .gated_clk (clk_odd)
+  );
+
+  sb_clock_gate u_gate_even (
+    .clk       (clk),
+    .enable    (!position[0]),
+    .scan_en   (scan_en),
+    .gated_clk (clk_even)
+  );
+
   // Collect the even sample in the low half and the odd sample in the high half
-  always_ff @(posedge clk) begin
-    if (position[0])
-      ram_wdata[4*WIDTH-1:2*WIDTH] <= {feedback_im, feedback_re};
-    else
-      ram_wdata[2*WIDTH-1:0] <= {feedback_im, feedback_re};
+  logic [2*WIDTH-1:0] wdata_high;
+  logic [2*WIDTH-1:0] wdata_low;
+
+  always_ff @(posedge clk_odd) begin
+    wdata_high <= {feedback_im, feedback_re};
+  end
+
+  always_ff @(posedge clk_even) begin
+    wdata_low <= {feedback_im, feedback_re};
   end
 
+  assign ram_wdata = {wdata_high, wdata_low};
+
   // Unpack the read word. Read data is valid for one cycle only, so the high half is held.
+  always_ff @(posedge clk_odd) begin
+    held <= ram_rdata[4*WIDTH-1:2*WIDTH];
+  end
+
   always_ff @(posedge clk) begin
     if (position[0]) begin
       {delayed_im, delayed_re} <= ram_rdata[2*WIDTH-1:0];
-      held <= ram_rdata[4*WIDTH-1:2*WIDTH];
     end else begin
       {delayed_im, delayed_re} <= held;
     end
diff -ruN a/rtl/sb_input.sv b/rtl/sb_input.sv
--- a/rtl/sb_input.sv
+++ b/rtl/sb_input.sv
@@ -146,10 +146,18 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (push) begin
-      buffer[write_ptr] <= {s_axis_tlast, s_axis_tdata};
-    end
+  // Clock the buffer only on a push
+  logic clk_buffer;
+
+  sb_clock_gate u_gate_buffer (
+    .clk       (clk),
+    .enable    (push),
+    .scan_en   (scan_en),
+    .gated_clk (clk_buffer)
+  );
+
+  always_ff @(posedge clk_buffer) begin
+    buffer[write_ptr] <= {s_axis_tlast, s_axis_tdata};
   end
 
   // Drive tready from a flop that the core reset clears at once
@@ -304,11 +312,22 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (sample_step && !chirp_open) begin
-      tag_seq      <= next_seq;
-      tag_settings <= settings;
-    end
+  // Clock the chirp's tag only at its first sample
+  logic tag_load;
+  logic clk_tag;
+
+  assign tag_load = sample_step && !chirp_open;
+
+  sb_clock_gate u_gate_tag (
+    .clk       (clk),
+    .enable    (tag_load),
+    .scan_en   (scan_en),
+    .gated_clk (clk_tag)
+  );
+
+  always_ff @(posedge clk_tag) begin
+    tag_seq      <= next_seq;
+    tag_settings <= settings;
   end
 
   // Classify the frame at its last position
diff -ruN a/rtl/sb_output.sv b/rtl/sb_output.sv
--- a/rtl/sb_output.sv
+++ b/rtl/sb_output.sv
@@ -96,22 +96,36 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (m_axis_tvalid && !take && push) begin
-      skid_data <= push_data;
-      skid_last <= push_last;
-    end else if (take && skid_valid && push) begin
-      skid_data <= push_data;
-      skid_last <= push_last;
-    end
+  // Clock the skid word and the output word only when they load
+  logic skid_load;
+  logic data_load;
+  logic clk_skid;
+  logic clk_data;
+
+  assign skid_load = (m_axis_tvalid && !take && push) || (take && skid_valid && push);
+  assign data_load = (take && skid_valid) || ((take || !m_axis_tvalid) && push);
+
+  sb_clock_gate u_gate_skid (
+    .clk       (clk),
+    .enable    (skid_load),
+    .scan_en   (scan_en),
+    .gated_clk (clk_skid)
+  );
+
+  sb_clock_gate u_gate_data (
+    .clk       (clk),
+    .enable    (data_load),
+    .scan_en   (scan_en),
+    .gated_clk (clk_data)
+  );
+
+  always_ff @(posedge clk_skid) begin
+    skid_data <= push_data;
+    skid_last <= push_last;
   end
 
-  always_ff @(posedge clk) begin
-    if (take && skid_valid) begin
-      m_axis_tdata <= skid_data;
-    end else if ((take || !m_axis_tvalid) && push) begin
-      m_axis_tdata <= push_data;
-    end
+  always_ff @(posedge clk_data) begin
+    m_axis_tdata <= (take && skid_valid) ? skid_data : push_data;
   end
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/sb_pair_comparator.sv b/rtl/sb_pair_comparator.sv
--- a/rtl/sb_pair_comparator.sv
+++ b/rtl/sb_pair_comparator.sv
@@ -2,6 +2,7 @@
 
 module sb_pair_comparator (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        clear,
   input  logic        load,
   input  logic [8:0]  bcast_f,
@@ -62,11 +63,24 @@
     end
   end
 
+  // Clock the candidate only when it loads
+  logic clk_down;
+
+  sb_clock_gate u_gate_down (
+    .clk       (clk),
+    .enable    (load),
+    .scan_en   (scan_en),
+    .gated_clk (clk_down)
+  );
+
+  always_ff @(posedge clk_down) begin
+    down_f     <= bcast_f;
+    down_level <= bcast_level;
+  end
+
   always_ff @(posedge clk) begin
     if (load) begin
-      down_f     <= bcast_f;
-      down_level <= bcast_level;
-      mark       <= bcast_mark;
+      mark <= bcast_mark;
     end else if (take && image && !level_diff[12]) begin
       mark <= 1'b1;
     end
diff -ruN a/rtl/sb_pair_queue.sv b/rtl/sb_pair_queue.sv
--- a/rtl/sb_pair_queue.sv
+++ b/rtl/sb_pair_queue.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic             clk,
   input  logic             rst,
+  input  logic             scan_en,
   input  logic             push,
   input  logic [WIDTH-1:0] push_data,
   input  logic             pop,
@@ -20,10 +21,18 @@
   logic [POINTER_BITS-1:0]     read_pointer;
   logic [POINTER_BITS:0]       count;
 
-  always_ff @(posedge clk) begin
-    if (push) begin
-      entry[write_pointer] <= push_data;
-    end
+  // Clock the entries only on a push
+  logic clk_entry;
+
+  sb_clock_gate u_gate_entry (
+    .clk       (clk),
+    .enable    (push),
+    .scan_en   (scan_en),
+    .gated_clk (clk_entry)
+  );
+
+  always_ff @(posedge clk_entry) begin
+    entry[write_pointer] <= push_data;
   end
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/sb_pairing.sv b/rtl/sb_pairing.sv
--- a/rtl/sb_pairing.sv
+++ b/rtl/sb_pairing.sv
@@ -11,6 +11,7 @@
 ) (
   input  logic        clk,
   input  logic        rst,
+  input  logic        scan_en,
   output logic        pair_clock_req,
 
   // chirp from the back end
@@ -163,20 +164,26 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (bcast_arrives) begin
-      bcast_load  <= neg_load_tag[2];
-      bcast_index <= neg_load_tag[2] ? neg_load_index[2] : pos_bcast_index[2];
-    end
+  // Clock the broadcast word only when a list word arrives
+  logic clk_bcast;
+
+  sb_clock_gate u_gate_bcast (
+    .clk       (clk),
+    .enable    (bcast_arrives),
+    .scan_en   (scan_en),
+    .gated_clk (clk_bcast)
+  );
+
+  always_ff @(posedge clk_bcast) begin
+    bcast_load  <= neg_load_tag[2];
+    bcast_index <= neg_load_tag[2] ? neg_load_index[2] : pos_bcast_index[2];
   end
 
   for (genvar g = 0; g < GROUPS; g++) begin : group
-    always_ff @(posedge clk) begin
-      if (bcast_arrives) begin
-        bcast_f[g]     <= arriving_word[52:44];
-        bcast_level[g] <= arriving_word[43:32];
-        bcast_mark[g]  <= arriving_word[53];
-      end
+    always_ff @(posedge clk_bcast) begin
+      bcast_f[g]     <= arriving_word[52:44];
+      bcast_level[g] <= arriving_word[43:32];
+      bcast_mark[g]  <= arriving_word[53];
     end
   end
 
@@ -186,6 +193,7 @@
 
     sb_pair_comparator u_comparator (
       .clk           (clk),
+      .scan_en       (scan_en),
       .clear         (rst || start),
       .load          (load_select[j]),
       .bcast_f       (bcast_f[j / 8]),
@@ -331,6 +339,7 @@
   ) u_queue (
     .clk       (clk),
     .rst       (rst),
+    .scan_en   (scan_en),
     .push      (queue_push),
     .push_data (queue_entry),
     .pop       (req_take),
@@ -507,11 +516,21 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Clock the point word only when it moves
+  logic clk_point;
+
+  sb_clock_gate u_gate_point (
+    .clk       (clk),
+    .enable    (pend_move || eoc_move),
+    .scan_en   (scan_en),
+    .gated_clk (clk_point)
+  );
+
+  always_ff @(posedge clk_point) begin
     if (pend_move) begin
       pt_data <= point_word;
       pt_last <= 1'b0;
-    end else if (eoc_move) begin
+    end else begin
       pt_data <= eoc_word;
       pt_last <= 1'b1;
     end
diff -ruN a/rtl/sb_ram_256x64.sv b/rtl/sb_ram_256x64.sv
--- a/rtl/sb_ram_256x64.sv
+++ b/rtl/sb_ram_256x64.sv
@@ -1,5 +1,7 @@
 // 256 x 64 single-port RAM with MBIST collar
-module sb_ram_256x64 (
+module sb_ram_256x64 #(
+  parameter bit GATED = 1'b0
+) (
   input  logic        clk,
   input  logic        ce,
   input  logic        we,
@@ -22,6 +24,7 @@
   logic [7:0]  macro_addr;
   logic [63:0] macro_wdata;
   logic [63:0] macro_rdata;
+  logic        macro_clk;
 
   sb_mbist_collar_sp #(
     .ADDR_BITS(8),
@@ -47,8 +50,19 @@
     .macro_rdata(macro_rdata)
   );
 
+  // Clock the macro only on its accesses
+  if (GATED) begin : g_gate
+    sb_macro_gate u_clock_gate (
+      .clk       (clk),
+      .enable    (macro_ce),
+      .gated_clk (macro_clk)
+    );
+  end else begin : g_clock
+    assign macro_clk = clk;
+  end
+
   fakeram_256x64 u_macro (
-    .clk(clk),
+    .clk(macro_clk),
     .ce_in(macro_ce),
     .we_in(macro_we),
     .addr_in(macro_addr),
diff -ruN a/rtl/sb_regs.sv b/rtl/sb_regs.sv
--- a/rtl/sb_regs.sv
+++ b/rtl/sb_regs.sv
@@ -6,6 +6,7 @@
   input  logic        clk,
   input  logic        rst,
   input  logic        bist_hold,
+  input  logic        scan_en,
 
   // Configuration words from the input stage
   input  logic        cfg_valid,
@@ -108,12 +109,33 @@
   assign coef_read_accept  = read_accept && coef_access;
 
   // Write the processing settings
-  always_ff @(posedge clk) begin
+  // The settings are clocked only when a write or the core reset loads them.
+  // The reset term is part of the enable, because the reset holds off writes.
+  logic settings_write;
+  logic settings_load;
+  logic clk_settings;
+
+  always_comb begin
+    case (cfg_addr)
+      ADDR_CTRL, ADDR_CFAR_SCALE, ADDR_CFAR_MIN, ADDR_IMG_TOL, ADDR_IMG_RATIO,
+      ADDR_PAIR_DOPPLER, ADDR_PAIR_LEVEL, ADDR_MU_SHIFT: settings_write = write_accept;
+      default:                                           settings_write = 1'b0;
+    endcase
+  end
+
+  assign settings_load = rst || settings_write;
+
+  sb_clock_gate u_gate_settings (
+    .clk       (clk),
+    .enable    (settings_load),
+    .scan_en   (scan_en),
+    .gated_clk (clk_settings)
+  );
+
+  always_ff @(posedge clk_settings) begin
     if (rst) begin
-      settings   <= RESET_SETTINGS;
-      drain_time <= RESET_DRAIN_TIME;
-      coef_i     <= 16'd0;
-    end else if (write_accept) begin
+      settings <= RESET_SETTINGS;
+    end else begin
       case (cfg_addr)
         ADDR_CTRL: begin
           settings.cancel_en <= cfg_data[0];
@@ -126,8 +148,19 @@
         ADDR_PAIR_DOPPLER: settings.pair_doppler <= cfg_data[8:0];
         ADDR_PAIR_LEVEL:   settings.pair_level   <= cfg_data[11:0];
         ADDR_MU_SHIFT:     settings.mu_shift     <= cfg_data[4:0];
-        ADDR_DRAIN_TIME:   drain_time            <= cfg_data[15:0];
-        ADDR_COEF_I:       coef_i                <= cfg_data[15:0];
+        default: ;
+      endcase
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      drain_time <= RESET_DRAIN_TIME;
+      coef_i     <= 16'd0;
+    end else if (write_accept) begin
+      case (cfg_addr)
+        ADDR_DRAIN_TIME: drain_time <= cfg_data[15:0];
+        ADDR_COEF_I:     coef_i     <= cfg_data[15:0];
         default: ;
       endcase
     end
@@ -262,7 +295,23 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Clock the answer words only when the queue moves, takes an answer or
+  // fills a waiting one
+  logic answer_load;
+  logic clk_answer;
+
+  assign answer_load = answer_pop || read_accept
+                    || ((answer_waiting[0] || answer_waiting[1] || answer_waiting[2] || answer_waiting[3])
+                        && (coef_rd_valid || bist_hold));
+
+  sb_clock_gate u_gate_answer (
+    .clk       (clk),
+    .enable    (answer_load),
+    .scan_en   (scan_en),
+    .gated_clk (clk_answer)
+  );
+
+  always_ff @(posedge clk_answer) begin
     for (int i = 0; i < ANSWERS; i++) begin
       answer_addr[i]  <= next_addr[i];
       answer_value[i] <= next_value[i];
diff -ruN a/rtl/sb_rf_64x64.sv b/rtl/sb_rf_64x64.sv
--- a/rtl/sb_rf_64x64.sv
+++ b/rtl/sb_rf_64x64.sv
@@ -1,5 +1,7 @@
 // 64 x 64 two-port register file with MBIST collar
-module sb_rf_64x64 (
+module sb_rf_64x64 #(
+  parameter bit GATED = 1'b0
+) (
   input  logic        wclk,
   input  logic        rclk,
   input  logic        we,
@@ -27,6 +29,8 @@
   logic        macro_re;
   logic [5:0]  macro_raddr;
   logic [63:0] macro_rdata;
+  logic        macro_wclk;
+  logic        macro_rclk;
 
   sb_mbist_collar_tp #(
     .ADDR_BITS(6),
@@ -57,13 +61,31 @@
     .macro_rdata(macro_rdata)
   );
 
+  // Clock each port only on its accesses
+  if (GATED) begin : g_gate
+    sb_macro_gate u_wclk_gate (
+      .clk       (wclk),
+      .enable    (macro_we),
+      .gated_clk (macro_wclk)
+    );
+
+    sb_macro_gate u_rclk_gate (
+      .clk       (rclk),
+      .enable    (macro_re),
+      .gated_clk (macro_rclk)
+    );
+  end else begin : g_clock
+    assign macro_wclk = wclk;
+    assign macro_rclk = rclk;
+  end
+
   fakeregfile_64x64 u_macro (
-    .wclk(wclk),
+    .wclk(macro_wclk),
     .wen_in(macro_we),
     .waddr_in(macro_waddr),
     .wdata_in(macro_wdata),
     .wmask_in(macro_wmask),
-    .rclk(rclk),
+    .rclk(macro_rclk),
     .ren_in(macro_re),
     .raddr_in(macro_raddr),
     .rdata_out(macro_rdata)
diff -ruN a/rtl/sb_spec_writer.sv b/rtl/sb_spec_writer.sv
--- a/rtl/sb_spec_writer.sv
+++ b/rtl/sb_spec_writer.sv
@@ -6,6 +6,7 @@
   input  logic               clk_fft,
   input  logic               clk_aon,
   input  logic               rst,
+  input  logic               scan_en,
 
   input  logic               fft_step,
   output logic               fft_may_step,
@@ -33,8 +34,6 @@
 
   frame_tag_t tag_head;
   frame_tag_t tag_next;
-  frame_tag_t tag_head_next;
-  frame_tag_t tag_next_next;
   logic [1:0] tag_count;
   logic [1:0] tag_count_next;
   logic       pop_pending;
@@ -67,26 +66,37 @@
   // Queue the frame tags. The tag of frame n is pushed at its last input
   // position and popped on the step after its last output, and the pipeline
   // is shorter than two frames, so two entries suffice.
-  always_comb begin
-    tag_head_next = tag_head;
-    tag_next_next = tag_next;
-    tag_count_next = tag_count;
-    if (pop_pending) begin
-      tag_head_next = tag_next;
-      tag_count_next = tag_count_next - 2'd1;
-    end
-    if (tag_valid) begin
-      if (tag_count_next == 2'd0)
-        tag_head_next = tag;
-      else
-        tag_next_next = tag;
-      tag_count_next = tag_count_next + 2'd1;
-    end
+  assign tag_count_next = tag_count - 2'(pop_pending) + 2'(tag_valid);
+
+  // Clock each entry only when it takes a tag
+  logic head_load;
+  logic next_load;
+  logic clk_tag_head;
+  logic clk_tag_next;
+
+  assign head_load = pop_pending || (tag_valid && tag_count == 2'(pop_pending));
+  assign next_load = tag_valid && tag_count != 2'(pop_pending);
+
+  sb_clock_gate u_gate_tag_head (
+    .clk       (clk_fft),
+    .enable    (head_load),
+    .scan_en   (scan_en),
+    .gated_clk (clk_tag_head)
+  );
+
+  sb_clock_gate u_gate_tag_next (
+    .clk       (clk_fft),
+    .enable    (next_load),
+    .scan_en   (scan_en),
+    .gated_clk (clk_tag_next)
+  );
+
+  always_ff @(posedge clk_tag_head) begin
+    tag_head <= (tag_valid && tag_count == 2'(pop_pending)) ? tag : tag_next;
   end
 
-  always_ff @(posedge clk_fft) begin
-    tag_head <= tag_head_next;
-    tag_next <= tag_next_next;
+  always_ff @(posedge clk_tag_next) begin
+    tag_next <= tag;
   end
 
   always_ff @(posedge clk_fft) begin
@@ -121,20 +131,45 @@
   assign landed_buf = spec_wr_buf;
   assign landed_tag = tag_head;
 
-  // Collect positions 4m to 4m+3 into the bank words of bin k0 = bitrev(4m)
-  always_ff @(posedge clk_fft) begin
-    case (fft_pos[1:0])
-      2'd0: spec_wr_pos_word[31:0] <= {fft_im, fft_re};
-      2'd1: spec_wr_neg_word[31:0] <= {fft_im, fft_re};
-      2'd2: spec_wr_pos_word[63:32] <= {fft_im, fft_re};
-      default: begin
-        spec_wr_neg_word[63:32] <= {fft_im, fft_re};
-        spec_wr_addr <= {fft_pos[2], fft_pos[3], fft_pos[4], fft_pos[5],
-                         fft_pos[6], fft_pos[7], fft_pos[8], fft_pos[9]};
-      end
-    endcase
+  // Collect positions 4m to 4m+3 into the bank words of bin k0 = bitrev(4m),
+  // each quarter word clocked only at its own position
+  logic [3:0] clk_quarter;
+
+  for (genvar q = 0; q < 4; q++) begin : g_quarter
+    sb_clock_gate u_gate_word (
+      .clk       (clk_fft),
+      .enable    (fft_pos[1:0] == 2'(q)),
+      .scan_en   (scan_en),
+      .gated_clk (clk_quarter[q])
+    );
   end
 
+  logic [31:0] pos_low;
+  logic [31:0] neg_low;
+  logic [31:0] pos_high;
+  logic [31:0] neg_high;
+
+  always_ff @(posedge clk_quarter[0]) begin
+    pos_low <= {fft_im, fft_re};
+  end
+
+  always_ff @(posedge clk_quarter[1]) begin
+    neg_low <= {fft_im, fft_re};
+  end
+
+  always_ff @(posedge clk_quarter[2]) begin
+    pos_high <= {fft_im, fft_re};
+  end
+
+  always_ff @(posedge clk_quarter[3]) begin
+    neg_high <= {fft_im, fft_re};
+    spec_wr_addr <= {fft_pos[2], fft_pos[3], fft_pos[4], fft_pos[5],
+                     fft_pos[6], fft_pos[7], fft_pos[8], fft_pos[9]};
+  end
+
+  assign spec_wr_pos_word = {pos_high, pos_low};
+  assign spec_wr_neg_word = {neg_high, neg_low};
+
   // Pulse the write offer and the landing for one clk cycle after the step
   // that completes them. The clk_fft registers behind them hold still until
   // the next step, which is never earlier than the end of that cycle.
diff -ruN a/rtl/snowbrush_pf.sv b/rtl/snowbrush_pf.sv
--- a/rtl/snowbrush_pf.sv
+++ b/rtl/snowbrush_pf.sv
@@ -334,6 +334,7 @@
   sb_regs u_regs (
     .clk             (clk_aon),
     .rst             (core_rst),
+    .scan_en         (scan_en),
     .bist_hold       (bist_hold),
     .cfg_valid       (cfg_valid),
     .cfg_write       (cfg_write),
@@ -370,6 +371,7 @@
   sb_fft u_fft (
     .clk         (clk_fft),
     .rst         (datapath_rst),
+    .scan_en     (scan_en),
     .in_i        (fft_in_i),
     .in_q        (fft_in_q),
     .out_valid   (fft_valid),
@@ -414,6 +416,7 @@
     .clk_fft          (clk_fft),
     .clk_aon          (clk_aon),
     .rst              (datapath_rst),
+    .scan_en          (scan_en),
     .fft_step         (fft_step),
     .fft_may_step     (fft_may_step),
     .tag_valid        (tag_valid),
@@ -439,6 +442,7 @@
   sb_backend u_backend (
     .clk              (clk_back),
     .rst              (datapath_rst),
+    .scan_en          (scan_en),
     .back_clock_req   (back_clock_req),
     .coef_clear_busy  (coef_clear_busy),
     .spec_wr_valid    (spec_wr_valid),
@@ -521,6 +525,7 @@
   sb_pairing u_pairing (
     .clk             (clk_pair),
     .rst             (datapath_rst),
+    .scan_en         (scan_en),
     .pair_clock_req  (pair_clock_req),
     .pair_start      (pair_start),
     .pair_buffer     (pair_buffer),
@@ -705,7 +710,7 @@
   );
 
   // Spectrum buffers
-  sb_ram_256x64 u_spec_pos_a (
+  sb_ram_256x64 #(.GATED(1'b1)) u_spec_pos_a (
     .clk        (clk_back),
     .ce         (spec_pos_a_ce),
     .we         (spec_pos_a_we),
@@ -721,7 +726,7 @@
     .bist_fail  (bist_fail[5])
   );
 
-  sb_ram_256x64 u_spec_pos_b (
+  sb_ram_256x64 #(.GATED(1'b1)) u_spec_pos_b (
     .clk        (clk_back),
     .ce         (spec_pos_b_ce),
     .we         (spec_pos_b_we),
@@ -737,7 +742,7 @@
     .bist_fail  (bist_fail[6])
   );
 
-  sb_ram_256x64 u_spec_neg_a (
+  sb_ram_256x64 #(.GATED(1'b1)) u_spec_neg_a (
     .clk        (clk_back),
     .ce         (spec_neg_a_ce),
     .we         (spec_neg_a_we),
@@ -753,7 +758,7 @@
     .bist_fail  (bist_fail[7])
   );
 
-  sb_ram_256x64 u_spec_neg_b (
+  sb_ram_256x64 #(.GATED(1'b1)) u_spec_neg_b (
     .clk        (clk_back),
     .ce         (spec_neg_b_ce),
     .we         (spec_neg_b_we),
@@ -770,7 +775,7 @@
   );
 
   // Image-rejection coefficients
-  sb_ram_256x64 u_coef_pos (
+  sb_ram_256x64 #(.GATED(1'b1)) u_coef_pos (
     .clk        (clk_back),
     .ce         (coef_pos_ce),
     .we         (coef_pos_we),
@@ -786,7 +791,7 @@
     .bist_fail  (bist_fail[9])
   );
 
-  sb_ram_256x64 u_coef_neg (
+  sb_ram_256x64 #(.GATED(1'b1)) u_coef_neg (
     .clk        (clk_back),
     .ce         (coef_neg_ce),
     .we         (coef_neg_we),
@@ -803,7 +808,7 @@
   );
 
   // Candidate lists, written by the back end and read by the pairing array
-  sb_rf_64x64 u_cand_pos (
+  sb_rf_64x64 #(.GATED(1'b1)) u_cand_pos (
     .wclk       (clk_back),
     .rclk       (clk_pair),
     .we         (cand_pos_we),
@@ -822,7 +827,7 @@
     .bist_fail  (bist_fail[11])
   );
 
-  sb_rf_64x64 u_cand_neg (
+  sb_rf_64x64 #(.GATED(1'b1)) u_cand_neg (
     .wclk       (clk_back),
     .rclk       (clk_pair),
     .we         (cand_neg_we),
