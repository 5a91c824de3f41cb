// ============================================================================
// rfd_fetch.sv  AXI read issue, return landing and in-order release
// ============================================================================

module rfd_fetch
  import rfd_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Tiles from the request gate
  input  logic                 tile_valid,
  input  logic [34:0]          tile_addr,
  input  tile_meta_t           tile_meta,
  output logic                 tile_credit,

  // AXI read address
  output logic                 axi_arvalid,
  input  logic                 axi_arready,
  output logic [39:0]          axi_araddr,
  output logic [ID_BITS-1:0]   axi_arid,

  // AXI read data
  input  logic                 axi_rvalid,
  output logic                 axi_rready,
  input  logic [255:0]         axi_rdata,
  input  logic [ID_BITS-1:0]   axi_rid,
  input  logic [1:0]           axi_rresp,

  // Tile buffer write
  output logic                 tbuf_wr_en,
  output logic [SLOT_BITS-1:0] tbuf_wr_addr,
  output logic [255:0]         tbuf_wr_data,

  // Head tile to dispatch
  output logic                 head_valid,
  output logic [SLOT_BITS-1:0] head_slot,
  output logic                 head_err,
  output tile_meta_t           head_meta,
  input  logic                 head_pop
);

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  // --------------------------------------------------------------------------
  // Tile queue
  // --------------------------------------------------------------------------

  // The gate holds one credit per entry, so a write always finds room.
  logic [34:0]           queue_addr [QUEUE_DEPTH];
  tile_meta_t            queue_meta [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write_ptr;
  logic [QUEUE_BITS-1:0] queue_read_ptr;
  logic [QUEUE_BITS:0]   queue_count;
  logic                  fire;

  always_ff @(posedge clk) begin
    if (tile_valid) begin
      queue_addr[queue_write_ptr] <= tile_addr;
      queue_meta[queue_write_ptr] <= tile_meta;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
      tile_credit     <= 1'b0;
    end else begin
      if (tile_valid)
        queue_write_ptr <= queue_write_ptr + QUEUE_BITS'(1);
      if (fire)
        queue_read_ptr <= queue_read_ptr + QUEUE_BITS'(1);
      queue_count <= queue_count + (QUEUE_BITS+1)'(tile_valid) - (QUEUE_BITS+1)'(fire);
      tile_credit <= fire;
    end
  end

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // Tile sequence s takes slot s mod 128 and ID s mod 64. An ID is reused only
  // after its return, which also bounds the reads outstanding to 64.
  logic [SLOT_BITS-1:0] issue_seq;
  logic [SLOT_BITS:0]   slots_used;
  logic [IDS-1:0]       id_busy;
  logic [IDS-1:0]       id_high;
  logic [ID_BITS-1:0]   issue_id;
  logic                 issue_ok;
  logic                 ar_load;
  logic                 land;
  logic [ID_BITS-1:0]   land_id;
  logic                 pop;

  assign issue_id = issue_seq[ID_BITS-1:0];
  assign issue_ok = (queue_count != '0) & ~slots_used[SLOT_BITS] & ~id_busy[issue_id];

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_seq  <= '0;
      slots_used <= '0;
    end else begin
      if (fire)
        issue_seq <= issue_seq + SLOT_BITS'(1);
      slots_used <= slots_used + (SLOT_BITS+1)'(fire) - (SLOT_BITS+1)'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // AR output and skid register
  // --------------------------------------------------------------------------

  // A read is issued into the skid register when the AR output is held, so
  // the issue does not wait for axi_arready. The port reaches only the
  // D-side enables of the AR output and the two valid flags.
  logic                 skid_valid;
  logic [34:0]          skid_addr;
  logic [ID_BITS-1:0]   skid_id;
  logic [34:0]          issue_addr;
  logic [34:0]          ar_addr;

  assign fire       = issue_ok & ~skid_valid;
  assign ar_load    = ~axi_arvalid | axi_arready;
  assign issue_addr = queue_addr[queue_read_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_arvalid <= 1'b0;
      skid_valid  <= 1'b0;
    end else begin
      if (ar_load)
        axi_arvalid <= skid_valid | fire;
      skid_valid <= ~ar_load & (skid_valid | fire);
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      skid_addr <= issue_addr;
      skid_id   <= issue_id;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_addr  <= skid_valid ? skid_addr : issue_addr;
      axi_arid <= skid_valid ? skid_id : issue_id;
    end
  end

  assign axi_araddr = {ar_addr, 5'd0};

  for (genvar id = 0; id < IDS; id++) begin : g_id
    always_ff @(posedge clk) begin
      if (rst) begin
        id_busy[id] <= 1'b0;
        id_high[id] <= 1'b0;
      end else if (fire && (issue_id == ID_BITS'(id))) begin
        id_busy[id] <= 1'b1;
        id_high[id] <= issue_seq[SLOT_BITS-1];
      end else if (land && (land_id == ID_BITS'(id))) begin
        id_busy[id] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tile meta per slot
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0]     meta_write;
  tile_meta_t           meta_write_data;
  tile_meta_t           slot_meta [SLOTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_write <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++)
        meta_write[slot] <= fire && (issue_seq == SLOT_BITS'(slot));
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      meta_write_data <= queue_meta[queue_read_ptr];
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_meta
    logic       meta_clk;
    tile_meta_t meta;

    rfd_icg u_icg (
      .clk     (clk),
      .en      (meta_write[slot]),
      .test_en (scan_en),
      .gclk    (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      meta <= meta_write_data;
    end

    assign slot_meta[slot] = meta;
  end

  // --------------------------------------------------------------------------
  // Read returns
  // --------------------------------------------------------------------------

  logic [255:0]         land_data;
  logic                 land_error;
  logic [SLOT_BITS-1:0] land_slot;
  logic [SLOTS-1:0]     slot_landed;
  logic [SLOTS-1:0]     slot_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rready <= 1'b0;
      land       <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      land       <= axi_rvalid & axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    land_data  <= axi_rdata;
    land_id    <= axi_rid;
    land_error <= (axi_rresp >= 2'd2);
  end

  assign land_slot    = {id_high[land_id], land_id};
  assign tbuf_wr_en   = land;
  assign tbuf_wr_addr = land_slot;
  assign tbuf_wr_data = land_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_landed <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (land && (land_slot == SLOT_BITS'(slot)))
          slot_landed[slot] <= 1'b1;
        else if (pop && (head_slot == SLOT_BITS'(slot)))
          slot_landed[slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (land && (land_slot == SLOT_BITS'(slot)))
        slot_error[slot] <= land_error;
    end
  end

  // --------------------------------------------------------------------------
  // Head release in sequence order
  // --------------------------------------------------------------------------

  // The head registers are refreshed by the landing and meta write ports. On
  // a pop they take the next slot from the arrays, read one cycle ahead at a
  // registered index, so back-to-back pops need no wide select after head_pop.
  logic [SLOT_BITS-1:0] next_slot;
  logic                 next_landed;
  logic                 next_error;
  tile_meta_t           next_meta;
  logic                 land_head;
  logic                 land_next;
  logic                 meta_head;
  logic                 meta_next;

  assign pop = head_pop;

  assign next_landed = slot_landed[next_slot];
  assign next_error  = slot_error[next_slot];
  assign next_meta   = slot_meta[next_slot];

  assign land_head = land & (land_slot == head_slot);
  assign land_next = land & (land_slot == next_slot);

  // The meta write of a fired read lands in the next cycle. Whether it hits
  // the head or the next slot then is decided at the fire against the slots
  // as they will be after this cycle's pop, and registered.
  logic issue_at_head;
  logic issue_at_next;
  logic issue_at_after;

  assign issue_at_head  = issue_seq == head_slot;
  assign issue_at_next  = issue_seq == next_slot;
  assign issue_at_after = issue_seq == next_slot + SLOT_BITS'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_head <= 1'b0;
      meta_next <= 1'b0;
    end else begin
      meta_head <= fire & (pop ? issue_at_next : issue_at_head);
      meta_next <= fire & (pop ? issue_at_after : issue_at_next);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_slot  <= '0;
      next_slot  <= SLOT_BITS'(1);
      head_valid <= 1'b0;
    end else if (pop) begin
      head_slot  <= next_slot;
      next_slot  <= next_slot + SLOT_BITS'(1);
      head_valid <= next_landed | land_next;
    end else begin
      head_valid <= head_valid | land_head;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_err  <= land_next ? land_error : next_error;
      head_meta <= meta_next ? meta_write_data : next_meta;
    end else begin
      if (land_head)
        head_err <= land_error;
      if (meta_head)
        head_meta <= meta_write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (fire)
        assert (!id_busy[issue_id])
          else $error("read ID issued while outstanding");
      if (fire)
        assert ($countones(id_busy) < IDS)
          else $error("read issued with 64 reads outstanding");
      assert (int'(slots_used) <= SLOTS)
        else $error("tile buffer slots overrun");
      if (pop)
        assert (head_valid)
          else $error("head popped before it landed");
      if (tile_valid)
        assert (int'(queue_count) < QUEUE_DEPTH)
          else $error("tile queue overflow");
      if (land)
        assert (id_busy[land_id])
          else $error("read return for an ID that is not outstanding");
    end
  end

endmodule
