// ==========================================================================
// tce_axi_slave.sv -- in-order AXI4 read slave for one port
// ==========================================================================

module tce_axi_slave
  import tce_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          arvalid,
  output logic          arready,
  input  logic [56:0]   araddr,
  output logic          rvalid,
  input  logic          rready,
  output logic [1023:0] rdata,
  output logic [1:0]    rresp
);

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  beat_t  outstanding [$];
  longint issued      = 0;
  longint answered    = 0;
  longint last_due    = 0;
  bit     arvalid_q   = 0;
  logic [56:0] araddr_q = 0;
  bit     arready_q   = 0;

  initial begin
    arready = 0;
    rvalid  = 0;
    rdata   = 0;
    rresp   = 0;
  end

  always @(posedge core_clk) begin
    beat_t  beat;
    longint latency;

    if (!core_rst_n) begin
      // Responses to reads issued before the reset are dropped.
      outstanding.delete();
      issued            = 0;
      answered          = 0;
      axi_backlog[PORT] = 0;
      last_due          = 0;
      arvalid_q         <= 0;
      arready           <= 0;
      rvalid            <= 0;
    end else begin

      // Response taken
      if (rvalid && rready) begin
        beat = outstanding.pop_front();
        answered++;
        if (axi_exact[PORT] && cycle - beat.taken != longint'(axi_latency_max[PORT])) begin
          fail($sformatf("port %0d: beat accepted %0d cycles after its address, not %0d",
                         PORT, cycle - beat.taken, axi_latency_max[PORT]));
        end
      end

      // Address held until taken
      if (arvalid_q && !arready_q && !core_in_reset) begin
        if (!arvalid || araddr != araddr_q) begin
          fail($sformatf("port %0d: AR changed before it was taken (held %h, now valid %0b addr %h)",
                         PORT, araddr_q, arvalid, araddr));
        end
      end
      arvalid_q <= arvalid;
      araddr_q  <= araddr;
      arready_q <= arready;

      // Address taken
      if (arvalid && arready) begin
        if (araddr[6:0] != 0) begin
          fail($sformatf("port %0d: araddr %h not 128-byte aligned", PORT, araddr));
        end
        if (expected_reads[PORT].size() == 0) begin
          fail($sformatf("port %0d: extra read of %h, none expected", PORT, araddr));
        end else if (expected_reads[PORT][0].window != araddr) begin
          fail($sformatf("port %0d: read of %h, expected %h (tag %h)", PORT, araddr,
                         expected_reads[PORT][0].window, expected_reads[PORT][0].tag));
        end
        void'(expected_reads[PORT].pop_front());

        latency   = longint'(urange(axi_latency_min[PORT], axi_latency_max[PORT]));
        beat.data = mem_window(araddr);
        beat.resp = window_resp(araddr);
        if (beat.resp == 2'd0 && chance(50)) begin
          beat.resp = 2'd1;
        end
        beat.taken = cycle;
        beat.due   = cycle + latency;

        // The beat is valid from the edge before it is due to be accepted.
        if (axi_exact[PORT]) beat.due = cycle + latency - 1;
        if (beat.due < last_due) begin
          beat.due = last_due;
        end
        last_due = beat.due;
        outstanding.push_back(beat);
        issued++;
        total_reads++;
        if (outstanding.size() > 256) begin
          fail($sformatf("port %0d: %0d reads outstanding (%0d issued, %0d answered since reset)",
                         PORT, outstanding.size(), issued, answered));
        end
      end
      axi_backlog[PORT] = outstanding.size();
      arready <= !axi_hold_ar[PORT] && chance(axi_arready_pct[PORT]);

      // Next response
      if (rvalid && !rready) begin
        rvalid <= 1;
      end else if (outstanding.size() > 0 && outstanding[0].due <= cycle
                   && !axi_hold_r[PORT] && chance(axi_rvalid_pct[PORT])) begin
        rvalid <= 1;
        rdata  <= outstanding[0].data;
        rresp  <= outstanding[0].resp;
      end else begin
        rvalid <= 0;
        rdata  <= {32{rand32()}};
        rresp  <= 2'(rand32());
      end
    end
  end

endmodule
