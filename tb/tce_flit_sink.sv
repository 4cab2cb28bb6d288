// ==========================================================================
// tce_flit_sink.sv -- flit output sink and checker for one port
// ==========================================================================

module tce_flit_sink
  import tce_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         valid,
  output logic         ready,
  input  logic [511:0] data,
  input  logic         last,
  input  logic [5:0]   bytes,
  input  logic [15:0]  tag
);

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  bit          waiting_q = 0;
  logic [511:0] data_q   = 0;
  logic        last_q    = 0;
  logic [5:0]  bytes_q   = 0;
  logic [15:0] tag_q     = 0;
  bit          packet_start = 1;
  longint      taken_cycle  = -1;

  initial begin
    ready = 0;
  end

  function automatic string lane_difference(bit [511:0] expected, bit [511:0] seen);
    for (int k = 0; k < 64; k++) begin
      if (expected[8*k +: 8] != seen[8*k +: 8]) begin
        return $sformatf("first differing lane %0d: expected %h, seen %h", k,
                         expected[8*k +: 8], seen[8*k +: 8]);
      end
    end
    return "";
  endfunction

  // Line n of the staging stream carries flit n of the port, from bank
  // n mod 2 at word (n div 2) mod 256. The count runs from the cycle in
  // which read-out presents that line's address to the cycle in which the
  // flit is first valid here, both included. A line read while the port's
  // previous flit still waited at the output is counted from the cycle
  // after that flit was taken, because the wait is the link's and not the
  // read-out's.
  function automatic void readout_latency();
    longint line  = flits_seen[PORT];
    longint read   = staging_read[PORT][1'(line % 2)][8'((line / 2) % 256)];
    int     waited = int'(cycle - read);
    int     count  = (read >= 0 && taken_cycle > read) ? int'(cycle - taken_cycle) : waited;

    // The search bound applies after the link's wait, which a held output
    // can stretch past it.
    if (read < 0 || count < 1 || count > 200) begin
      fail($sformatf("port %0d: no staging read of line %0d found for the packet's first flit (last read at cycle %0d)",
                     PORT, line, read));
    end
    if (waited > readout_waits_max) readout_waits_max = waited;
    if (count > readout_max) readout_max = count;
    if (count > 6) begin
      fail($sformatf("port %0d: first flit of a packet %0d cycles after the staging read of its line, over 6",
                     PORT, count));
    end

    // The read, capture, skid and output stages take 4 of the 6 cycles,
    // which every run holds to.
    if (count > 4) begin
      fail($sformatf("port %0d: first flit of a packet %0d cycles after the staging read of its line, over the 4 of read-out's stages",
                     PORT, count));
    end
  endfunction

  always @(posedge core_clk) begin
    flit_t expected;

    if (!core_rst_n) begin
      ready        <= 0;
      waiting_q    <= 0;
      packet_start = 1;
      taken_cycle  = -1;
    end else begin

      // Read-out latency of each packet's first flit
`ifdef TCE_PROBES
      if (valid && !waiting_q && packet_start && !core_in_reset) begin
        readout_latency();
      end
`endif

      // Flits of a started packet
      if (!packet_start && ready && !valid && !core_in_reset) begin
        if (packet_gaps[PORT] == 0) begin
          first_gap[PORT] = cycle;
          $display("  port %0d: no flit inside a packet while flit_ready is 1 at cycle %0d, after flit %0d",
                   PORT, cycle, flits_seen[PORT]);
        end
        packet_gaps[PORT]++;
      end

      // Held until taken
      if (waiting_q && !core_in_reset) begin
        if (!valid || data != data_q || last != last_q || bytes != bytes_q || tag != tag_q) begin
          fail($sformatf("port %0d: flit changed before it was taken", PORT));
        end
      end
      waiting_q <= valid && !ready;
      data_q    <= data;
      last_q    <= last;
      bytes_q   <= bytes;
      tag_q     <= tag;

      // Transfer
      if (valid && ready) begin
        if (expected_flits[PORT].size() == 0) begin
          fail($sformatf("port %0d: unexpected flit tag %h last %0b bytes %0d",
                         PORT, tag, last, bytes));
        end
        expected = expected_flits[PORT].pop_front();
        if (tag != expected.tag || last != expected.last || bytes != expected.bytes
            || data != expected.data) begin
          fail($sformatf("port %0d: flit %0d: expected tag %h last %0b bytes %0d, seen tag %h last %0b bytes %0d; %s",
                         PORT, flits_seen[PORT], expected.tag, expected.last, expected.bytes,
                         tag, last, bytes, lane_difference(expected.data, data)));
        end
        flits_seen[PORT]++;
        packet_start = last;
        taken_cycle  = cycle;
        total_flits++;
        bytes_seen[PORT] += (bytes == 0) ? 64 : longint'(bytes);
      end

      ready <= !flit_hold[PORT] && chance(flit_ready_pct[PORT]);
    end
  end

endmodule
