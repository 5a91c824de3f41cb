// ============================================================================
// rfd_tb_watermark_driver.sv  Watermark broadcasts of the four source cores
// ============================================================================

module rfd_tb_watermark_driver (
  input  logic        core_clk,
  output logic [3:0]  wm_valid,
  output logic [3:0]  wm_gen,
  output logic [15:0] wm_pic,
  output logic [51:0] wm_row
);

  typedef struct packed {
    logic        valid;
    logic        gen;
    logic [12:0] row;
  } entry_t;

  typedef struct packed {
    logic [3:0]  slot;
    logic        gen;
    logic [12:0] row;
  } update_t;

  // What each source core has published, per slot
  entry_t      source   [4][16];
  update_t     updates  [4][$];
  logic [3:0]  rotation [4];

  initial begin
    wm_valid = '0;
    wm_gen   = '0;
    wm_pic   = '0;
    wm_row   = '0;
    for (int core = 0; core < 4; core++) begin
      rotation[core] = 4'(core * 5);
      for (int slot = 0; slot < 16; slot++)
        source[core][slot] = '0;
    end
  end

  function automatic void update(input int unsigned core, input int unsigned slot, input bit gen,
                        input int unsigned row);
    updates[core].push_back('{slot: 4'(slot), gen: gen, row: 13'(row)});
  endfunction

  // Latest value of a slot, counting updates not yet broadcast
  function automatic entry_t latest(input int unsigned core, input int unsigned slot);
    entry_t entry;
    entry = source[core][slot];
    foreach (updates[core][i])
      if (updates[core][i].slot == 4'(slot))
        entry = '{valid: 1'b1, gen: updates[core][i].gen, row: updates[core][i].row};
    return entry;
  endfunction

  function automatic logic [12:0] row_of(input int unsigned core, input int unsigned slot);
    entry_t entry;
    entry = latest(core, slot);
    return entry.row;
  endfunction

  function automatic bit gen_of(input int unsigned core, input int unsigned slot);
    entry_t entry;
    entry = latest(core, slot);
    return entry.gen;
  endfunction

  // New values first, otherwise the next slot of the rotation
  always @(posedge core_clk) begin
    update_t    next;
    logic [3:0] slot;
    for (int core = 0; core < 4; core++) begin
      if (updates[core].size() > 0) begin
        next = updates[core].pop_front();
        source[core][next.slot] = '{valid: 1'b1, gen: next.gen, row: next.row};
        wm_valid[core]         <= 1'b1;
        wm_gen[core]           <= next.gen;
        wm_pic[4*core +: 4]    <= next.slot;
        wm_row[13*core +: 13]  <= next.row;
      end else begin
        slot = rotation[core];
        rotation[core] = rotation[core] + 4'd1;
        wm_valid[core]         <= source[core][slot].valid;
        wm_gen[core]           <= source[core][slot].gen;
        wm_pic[4*core +: 4]    <= slot;
        wm_row[13*core +: 13]  <= source[core][slot].row;
      end
    end
  end

endmodule
