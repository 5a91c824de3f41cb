// ============================================================================
// rfd_tb_mc.sv  Motion-compensation request source and window sink
// ============================================================================

module rfd_tb_mc
  import rfd_tb_support::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [3:0]  req_pic,
  output logic        req_gen,
  output logic [1:0]  req_core,
  output logic [1:0]  req_plane,
  output logic [10:0] req_x,
  output logic [10:0] req_y,
  output logic [2:0]  req_w,
  output logic [3:0]  req_h,
  output logic [7:0]  req_tag,

  output logic        win_ready
);

  typedef struct packed {
    logic [3:0]  pic;
    logic        gen;
    logic [1:0]  core;
    logic [1:0]  plane;
    logic [10:0] x;
    logic [10:0] y;
    logic [2:0]  w;
    logic [3:0]  h;
    logic [7:0]  tag;
  } request_t;

  // ==========================================================================
  // Settings
  // ==========================================================================

  int unsigned gap_percent   = 0;     // idle cycles between requests
  int unsigned ready_percent = 100;   // win_ready when not in a stall
  int unsigned stall_percent = 0;     // chance per cycle that a long stall starts
  int unsigned stall_min     = 50;
  int unsigned stall_max     = 400;
  bit          hold_windows  = 0;     // win_ready held at 0

  rfd_tb_random random;

  // The seed goes through a variable because a call in the argument of new
  // reached the constructor as 0 in the simulator
  initial begin
    int unsigned seed;
    seed   = seed_from_plusargs(21);
    random = new(seed);
  end

  request_t    queue [$];
  int unsigned sent        = 0;
  int unsigned high_edges  = 0;
  int unsigned stall_left  = 0;

  initial begin
    req_valid = 0;
    req_pic   = '0;
    req_gen   = 0;
    req_core  = '0;
    req_plane = '0;
    req_x     = '0;
    req_y     = '0;
    req_w     = '0;
    req_h     = '0;
    req_tag   = '0;
    win_ready = 0;
  end

  function automatic void push(input request_t request);
    queue.push_back(request);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !req_valid;
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================

  // Valid drops while the core is in reset. The request at the head of the
  // queue goes out again after the second edge that samples the reset high,
  // so it is on the pins in the first cycle out of reset.
  always @(posedge core_clk) begin
    request_t next;
    if (!core_rst_n) begin
      high_edges = 0;
      req_valid <= 0;
    end else begin
      if (high_edges < 1000)
        high_edges++;
      if (req_valid && req_ready) begin
        sent++;
        void'(queue.pop_front());
      end
      if (high_edges >= 2 && queue.size() > 0 && (req_valid && !req_ready || !random.chance(gap_percent))) begin
        next = queue[0];
        req_valid <= 1;
        req_pic   <= next.pic;
        req_gen   <= next.gen;
        req_core  <= next.core;
        req_plane <= next.plane;
        req_x     <= next.x;
        req_y     <= next.y;
        req_w     <= next.w;
        req_h     <= next.h;
        req_tag   <= next.tag;
      end else
        req_valid <= 0;
    end
  end

  // ==========================================================================
  // Window sink
  // ==========================================================================

  always @(posedge core_clk) begin
    if (hold_windows)
      win_ready <= 0;
    else if (stall_left > 0) begin
      stall_left--;
      win_ready <= 0;
    end else if (random.chance(stall_percent)) begin
      stall_left = random.range(stall_min, stall_max);
      win_ready <= 0;
    end else
      win_ready <= random.chance(ready_percent);
  end

endmodule
