// ==========================================================================
// tce_gate_check.sv -- root clock gate checks bound into each partition
// ==========================================================================

module tce_gate_check
  import tce_tb_pkg::*;
#(
  parameter int    HELD     = 1,
  parameter int    ARRIVING = 1,
  parameter string NAMES    = ""
) (
  input logic                core_clk,
  input logic                gated_clk,
  input logic                logic_rst_n,
  input logic                clock_on,
  input logic [HELD-1:0]     held_busy,
  input logic [ARRIVING-1:0] arriving
);

  // ------------------------------------------------------------------------
  // Gated edges
  // ------------------------------------------------------------------------

  // Each rising edge of core_clk is judged at the falling edge after it,
  // where the gated clock has had the whole high phase to rise.
  longint gated_edges = 0;
  longint judged      = 0;
  string  where       = $sformatf("%m");

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // ------------------------------------------------------------------------
  // Rules
  // ------------------------------------------------------------------------

  // A unit behind the gate that is busy in a cycle must get the edge that
  // ends it. A transfer in a link input register, or an arrival flag, must
  // open the gate by the edge after that, because the enable is a
  // flip-flop. Both are sampled at falling edges, one and two cycles before
  // the edge that they judge. The gate must not pass an edge after a cycle
  // in which nothing behind it was busy and nothing arrived, once
  // ctl_clock_on has been 0 for that cycle and the one before, because the
  // slice registers ctl_clock_on ahead of the enable flip-flop.
  logic [HELD-1:0]     held_last      = '0;
  logic [ARRIVING-1:0] arriving_last  = '0;
  logic [ARRIVING-1:0] arriving_early = '0;
  bit                  armed_last     = 0;
  bit                  armed_early    = 0;
  bit                  reset_seen     = 0;
  bit                  idle_last      = 0;
  bit                  idle_early     = 0;
  bit                  off_last       = 0;
  bit                  off_early      = 0;
  bit                  off_earlier    = 0;

  always @(negedge core_clk) begin
    bit passed;
    passed = gated_edges != judged;
    judged = gated_edges;

    if (!passed && armed_last && held_last != '0) begin
      fail($sformatf("%s: root gate closed at an edge while held units %b were busy (%s)",
                     where, held_last, NAMES));
    end
    if (!passed && armed_early && arriving_early != '0) begin
      fail($sformatf("%s: root gate still closed one edge after arrivals %b", where, arriving_early));
    end
    if (passed && armed_early && armed_last && idle_early && off_early && off_earlier) begin
      fail($sformatf("%s: root gate passed an edge after an idle cycle", where));
    end

    // The gate is forced open through reset, so the rules start once the
    // logic behind it has been through reset and left it. Power-up values
    // before the first reset are not judged.
    if (logic_rst_n === 1'b0) reset_seen = 1;
    armed_early    = armed_last;
    armed_last     = reset_seen && logic_rst_n === 1'b1;
    arriving_early = arriving_last;
    arriving_last  = arriving;
    held_last      = held_busy;
    idle_early     = idle_last;
    idle_last      = held_busy == '0 && arriving == '0;
    off_earlier    = off_early;
    off_early      = off_last;
    off_last       = clock_on === 1'b0;
  end

endmodule

// --------------------------------------------------------------------------
// Binds
// --------------------------------------------------------------------------

// In a slice, the dispatch's busy term and read-out's issue_valid_q term
// are never the only terms of the wake. An entry in the dispatch, a line
// that read-out has just issued and a release on its way back all hold
// staging space that the read planner counts until the release reaches it,
// so the planner is busy in the same cycle. Sign-off's mutants that drop
// either term change no edge of the gate and stay listed as survivors.
bind tce_slice tce_gate_check #(
  .HELD     (8),
  .ARRIVING (1),
  .NAMES    ("readout merge step dispatch prep resp tracker plan")
) u_gate_check (
  .core_clk    (core_clk),
  .gated_clk   (gated_clk),
  .logic_rst_n (logic_rst_n),
  .clock_on    (ctl_clock_on),
  .held_busy   ({readout_busy, merge_busy, step_busy, dispatch_busy, prep_busy, resp_busy,
                 tracker_busy, plan_busy}),
  .arriving    (row_rx_busy)
);

bind tce_clip tce_gate_check #(
  .HELD     (5),
  .ARRIVING (4),
  .NAMES    ("port 3 to 0, intake")
) u_gate_check (
  .core_clk    (core_clk),
  .gated_clk   (gated_clk),
  .logic_rst_n (logic_rst_n),
  .clock_on    (ctl_clock_on),
  .held_busy   ({port_busy, intake_busy}),
  .arriving    ({desc_valid, desc_arrival, |credit_arrival, cpl_arrival})
);
