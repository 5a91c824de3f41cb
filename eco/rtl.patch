--- a/rtl/recifo_rfd.sv
+++ b/rtl/recifo_rfd.sv
@@ -110,6 +110,8 @@
   logic [11:0]      chroma_stride;
   logic [7:0]       delay;
 
+  logic             read_error;
+
   rfd_cfg u_cfg (
     .core_clk      (core_clk),
     .core_rst      (core_rst[RST_CFG]),
@@ -121,6 +123,7 @@
     .ring_in       (ring_in),
     .ring_out_vld  (ring_out_vld),
     .ring_out      (ring_out),
+    .read_error    (read_error),
     .gate_idle     (gate_idle),
     .accept_open   (accept_open),
     .base          (base),
@@ -242,7 +245,8 @@
     .head_slot    (head_slot),
     .head_err     (head_err),
     .head_meta    (head_meta),
-    .head_pop     (head_pop)
+    .head_pop     (head_pop),
+    .read_error   (read_error)
   );
 
   rfd_tbuf u_tbuf (
--- a/rtl/rfd_cfg.sv
+++ b/rtl/rfd_cfg.sv
@@ -16,6 +16,9 @@
   output logic             ring_out_vld,
   output logic [7:0]       ring_out,
 
+  // Read-error flag from core_clk
+  input  logic             read_error,
+
   // Request gate
   input  logic             gate_idle,
   output logic             accept_open,
@@ -53,6 +56,7 @@
     .ring_in            (ring_in),
     .ring_out_vld       (ring_out_vld),
     .ring_out           (ring_out),
+    .read_error         (read_error),
     .commit_req         (commit_req),
     .commit_ack         (commit_ack),
     .hold_base          (hold_base),
--- a/rtl/rfd_cfg_ring.sv
+++ b/rtl/rfd_cfg_ring.sv
@@ -14,6 +14,9 @@
   output logic             ring_out_vld,
   output logic [7:0]       ring_out,
 
+  // Read-error flag from core_clk
+  input  logic             read_error,
+
   // Commit handshake, acknowledge from core_clk
   output logic             commit_req,
   input  logic             commit_ack,
@@ -39,6 +42,7 @@
   localparam logic [7:0] ADDR_LUMA_STRIDE    = 8'h07;
   localparam logic [7:0] ADDR_CHROMA_STRIDE  = 8'h08;
   localparam logic [7:0] ADDR_DELAY          = 8'h09;
+  localparam logic [7:0] ADDR_ERROR          = 8'h0E;
   localparam logic [7:0] ADDR_STATUS         = 8'h0F;
 
   // --------------------------------------------------------------------------
@@ -216,6 +220,15 @@
   logic [7:0]  read_byte;
   logic [7:0]  forward_byte;
 
+  // Not reset, so that a ring reset leaves ERROR as the core has it.
+  logic error_capture;
+  logic error_sync;
+
+  always_ff @(posedge ring_clk) begin
+    error_capture <= read_error;
+    error_sync    <= error_capture;
+  end
+
   always_comb begin
     case (packet_addr)
       8'h00:              read_value = {4'd0, base[0]};
@@ -228,6 +241,7 @@
       ADDR_LUMA_STRIDE:   read_value = {20'd0, luma_stride};
       ADDR_CHROMA_STRIDE: read_value = {20'd0, chroma_stride};
       ADDR_DELAY:         read_value = {24'd0, delay};
+      ADDR_ERROR:         read_value = {31'd0, error_sync};
       ADDR_STATUS:        read_value = {30'd0, pending, busy};
       default:            read_value = 32'd0;
     endcase
--- a/rtl/rfd_fetch.sv
+++ b/rtl/rfd_fetch.sv
@@ -40,7 +40,10 @@
   output logic [SLOT_BITS-1:0] head_slot,
   output logic                 head_err,
   output tile_meta_t           head_meta,
-  input  logic                 head_pop
+  input  logic                 head_pop,
+
+  // Read-error flag to the ring node
+  output logic                 read_error
 );
 
   localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
@@ -236,6 +239,14 @@
     land_error <= (axi_rresp >= 2'd2);
   end
 
+  // Set by any landed error response, cleared only by the core reset
+  always_ff @(posedge clk) begin
+    if (rst)
+      read_error <= 1'b0;
+    else if (land && land_error)
+      read_error <= 1'b1;
+  end
+
   assign land_slot    = {id_high[land_id], land_id};
   assign tbuf_wr_en   = land;
   assign tbuf_wr_addr = land_slot;
