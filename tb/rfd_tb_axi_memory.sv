// ============================================================================
// rfd_tb_axi_memory.sv  AXI4 read slave holding compressed tiles
// ============================================================================

module rfd_tb_axi_memory
  import rfd_tb_support::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [5:0]   axi_arid,

  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [5:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  // ==========================================================================
  // Settings, changed by the test between phases
  // ==========================================================================

  int unsigned arready_percent   = 100;
  int unsigned latency_min       = 2;
  int unsigned latency_max       = 40;
  int unsigned slow_percent      = 0;     // reads that take latency_slow
  int unsigned latency_slow      = 300;
  bit          in_order          = 0;
  int unsigned error_percent     = 0;     // SLVERR or DECERR
  int unsigned malformed_percent = 0;     // tiles with a format error or odd fields
  int unsigned rvalid_percent    = 100;   // gaps in the return stream
  int unsigned flat_percent      = 5;     // flat tiles at 0, 1023 or another value

  // ==========================================================================
  // Tile store
  // ==========================================================================

  rfd_tb_random random;

  // The seed goes through a variable because a call in the argument of new
  // reached the constructor as 0 in the simulator
  initial begin
    int unsigned seed;
    seed   = seed_from_plusargs(11);
    random = new(seed);
  end

  logic [255:0] tiles [logic [39:0]];
  longint       cycle = 0;

  // Start nibbles of a lone short LEN, taken in turn by new addresses
  // ahead of every other kind
  int unsigned  short_starts [$];

  function automatic void forget();
    tiles.delete();
  endfunction

  function automatic logic [255:0] tile_at(input logic [39:0] address);
    if (!tiles.exists(address)) begin
      if (short_starts.size() > 0)
        tiles[address] = short_length_tile(random, short_starts.pop_front());
      else if (random.chance(malformed_percent))
        tiles[address] = malformed_tile(random);
      else if (random.chance(flat_percent))
        tiles[address] = flat_source_tile();
      else
        tiles[address] = coded_tile(random);
    end
    return tiles[address];
  endfunction

  // Flat tiles must decode to their source value in every sample, so the
  // format holds the brightest and darkest tiles
  function automatic logic [255:0] flat_source_tile();
    logic [255:0] tile;
    logic [639:0] samples;
    bit           format_error;
    int unsigned  sample;
    int unsigned  qp0;

    case (random.below(4))
      0:       sample = 0;
      1:       sample = 1023;
      2:       sample = 512;
      default: sample = random.below(1024);
    endcase
    qp0     = random.below(16);
    tile    = flat_tile(sample, qp0);
    samples = rfd_tb_codec::decode(tile, format_error);
    if (format_error)
      fail($sformatf("flat tile of %0d at qp %0d has a format error", sample, qp0));
    for (int i = 0; i < 64; i++)
      if (samples[10*i +: 10] != 10'(sample))
        fail($sformatf("flat tile of %0d at qp %0d decodes to %0d", sample, qp0, samples[10*i +: 10]));
    return tile;
  endfunction

  // ==========================================================================
  // Outstanding reads
  // ==========================================================================

  typedef struct {
    logic [5:0]  id;
    logic [39:0] address;
    longint      due;
    logic [1:0]  response;
  } read_t;

  read_t       reads [$];
  bit          presenting = 0;

  initial begin
    axi_arready = 0;
    axi_rvalid  = 0;
    axi_rdata   = '0;
    axi_rid     = '0;
    axi_rresp   = '0;
    axi_rlast   = 1;
  end

  always @(posedge core_clk) begin
    read_t       entry;
    int          pick;
    int unsigned ready_count;
    int unsigned choice;

    cycle++;

    // The fabric stop shares ARESETn with the block, so reset drops every read
    if (!core_rst_n) begin
      reads.delete();
      presenting  = 0;
      axi_rvalid  <= 0;
      axi_arready <= 0;
    end else begin

      // Return accepted
      if (presenting && axi_rready) begin
        presenting = 0;
      end

      // Address accepted
      if (axi_arvalid && axi_arready) begin
        entry.id      = axi_arid;
        entry.address = axi_araddr;
        if (random.chance(slow_percent))
          entry.due = cycle + longint'(latency_slow);
        else
          entry.due = cycle + longint'(random.range(latency_min, latency_max));
        entry.response = 2'b00;
        if (random.chance(error_percent))
          entry.response = random.chance(50) ? 2'b10 : 2'b11;
        void'(tile_at(entry.address));
        reads.push_back(entry);
      end

      // Next return
      if (!presenting && random.chance(rvalid_percent)) begin
        pick = -1;
        if (in_order) begin
          if (reads.size() > 0 && reads[0].due <= cycle)
            pick = 0;
        end else begin
          ready_count = 0;
          foreach (reads[i])
            if (reads[i].due <= cycle)
              ready_count++;
          if (ready_count > 0) begin
            choice = random.below(ready_count);
            foreach (reads[i])
              if (reads[i].due <= cycle) begin
                if (choice == 0 && pick < 0)
                  pick = i;
                else if (pick < 0)
                  choice--;
              end
          end
        end
        if (pick >= 0) begin
          entry = reads[pick];
          reads.delete(pick);
          presenting = 1;
          axi_rid   <= entry.id;
          axi_rresp <= entry.response;
          axi_rlast <= 1;
          if (entry.response != 2'b00 && random.chance(50))
            axi_rdata <= random.bits256();
          else
            axi_rdata <= tile_at(entry.address);
        end
      end
      axi_rvalid  <= presenting;
      axi_arready <= random.chance(arready_percent);
    end
  end

endmodule
