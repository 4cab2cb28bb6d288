// ==========================================================================
// tce_resp_buffer.sv -- AXI read data port register and beat buffer
// ==========================================================================

module tce_resp_buffer #(
  parameter int DEPTH = 3
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [1023:0] axi_rdata,
  input  logic [1:0]    axi_rresp,

  output logic          head_valid,
  output logic [1023:0] head_data,
  output logic [1:0]    head_resp,
  input  logic          pop,

  // beat after the oldest
  output logic          next_valid,
  output logic [1023:0] next_data,

  // beat accepted at the port in this cycle
  output logic          taken,

  output logic          busy
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic          rready_q;
  logic          rvalid_q;
  logic [1023:0] rdata_q;
  logic [1:0]    rresp_q;

  always_ff @(posedge clk) begin
    rdata_q <= axi_rdata;
    rresp_q <= axi_rresp;
    if (!rst_n) begin
      rvalid_q <= 1'b0;
    end else begin
      rvalid_q <= axi_rvalid & rready_q;
    end
  end

  // --------------------------------------------------------------------------
  // Beat buffer
  // --------------------------------------------------------------------------

  logic [1025:0]      slot_q [DEPTH];
  logic [PTR_W-1:0]   write_ptr_q;
  logic [PTR_W-1:0]   read_ptr_q;
  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] count_next;
  logic               take;

  assign take = pop & (count_q != '0);

  always_ff @(posedge clk) begin
    if (rvalid_q) begin
      slot_q[write_ptr_q] <= {rresp_q, rdata_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (rvalid_q) begin
        write_ptr_q <= (write_ptr_q == PTR_W'(DEPTH - 1)) ? '0 : write_ptr_q + 1'b1;
      end
      if (take) begin
        read_ptr_q <= (read_ptr_q == PTR_W'(DEPTH - 1)) ? '0 : read_ptr_q + 1'b1;
      end
      count_q <= count_next;
    end
  end

  assign count_next = count_q + COUNT_W'(rvalid_q) - COUNT_W'(take);

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Ready is set only while the buffer has room for the beat now on the
  // wire and one more, counting no pop in the two cycles that a beat takes
  // to reach the buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
    end else begin
      rready_q <= ({1'b0, count_next} + (COUNT_W + 1)'(rready_q)) < (COUNT_W + 1)'(DEPTH);
    end
  end

  // oldest beat
  logic [1025:0] head;

  always_comb begin
    head = slot_q[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_ptr_q == PTR_W'(i)) begin
        head = slot_q[i];
      end
    end
  end

  logic [PTR_W-1:0] next_ptr;
  logic [1023:0]    after;

  assign next_ptr = (read_ptr_q == PTR_W'(DEPTH - 1)) ? '0 : read_ptr_q + 1'b1;

  always_comb begin
    after = slot_q[0][1023:0];
    for (int i = 1; i < DEPTH; i++) begin
      if (next_ptr == PTR_W'(i)) begin
        after = slot_q[i][1023:0];
      end
    end
  end

  assign axi_rready = rready_q;
  assign taken      = axi_rvalid & rready_q;
  assign head_valid = count_q != '0;
  assign head_data  = head[1023:0];
  assign head_resp  = head[1025:1024];
  assign next_valid = count_q >= COUNT_W'(2);
  assign next_data  = after;
  assign busy       = rvalid_q | (count_q != '0);

endmodule
