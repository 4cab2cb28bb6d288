// ==========================================================================
// tce_readout.sv -- packet read-out from staging to the flit port
// ==========================================================================

module tce_readout #(
  parameter int RECORDS   = 8,
  parameter int SKID      = 4,
  parameter int CPL_DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // packets whose last line is written
  input  logic [1:0]                   record_push,
  input  logic [33:0]                  record_first,
  input  logic [33:0]                  record_second,
  output logic [$clog2(RECORDS+1)-1:0] record_space,

  // staging reads
  output logic                         read_valid,
  output logic [8:0]                   read_line,
  input  logic [1:0][511:0]            read_data,

  // flit port
  output logic                         flit_valid,
  input  logic                         flit_ready,
  output logic [511:0]                 flit_data,
  output logic                         flit_last,
  output logic [5:0]                   flit_bytes,
  output logic [15:0]                  flit_tag,

  // completions
  output logic                         cpl_push,
  output logic [15:0]                  cpl_tag,
  output logic [1:0]                   cpl_status,
  input  logic                         cpl_sent,

  output logic                         busy
);

  localparam int RECORD_PTR_W = $clog2(RECORDS);
  localparam int RECORD_CNT_W = $clog2(RECORDS + 1);
  localparam int SKID_PTR_W   = $clog2(SKID);
  localparam int SKID_CNT_W   = $clog2(SKID + 1);
  localparam int CPL_CNT_W    = $clog2(CPL_DEPTH + 1);

  // Flit side information: last, descriptor end, bytes, tag, status
  localparam int SIDE_W = 26;

  // --------------------------------------------------------------------------
  // Packet records
  // --------------------------------------------------------------------------

  // A record is {last line, descriptor end, bytes, tag, status}.
  logic [33:0]             record_q [RECORDS];
  logic [RECORD_PTR_W-1:0] record_write_q;
  logic [RECORD_PTR_W-1:0] record_read_q;
  logic [RECORD_CNT_W-1:0] record_count_q;
  logic                    record_pop;
  logic [RECORD_CNT_W-1:0] record_count_after;
  logic [33:0]             head;
  logic                    head_valid;

  always_ff @(posedge clk) begin
    if (record_push[0]) begin
      record_q[record_write_q] <= record_first;
    end
    if (record_push[1]) begin
      record_q[RECORD_PTR_W'(record_write_q + 1'b1)] <= record_second;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write_q <= '0;
      record_read_q  <= '0;
      record_count_q <= '0;
    end else begin
      record_write_q <= record_write_q + RECORD_PTR_W'(record_push[0]) + RECORD_PTR_W'(record_push[1]);
      record_read_q  <= record_read_q + RECORD_PTR_W'(record_pop);
      if (record_pop) begin
        record_count_q <= record_count_after - RECORD_CNT_W'(1);
      end else begin
        record_count_q <= record_count_after;
      end
    end
  end

  assign record_count_after = record_count_q + RECORD_CNT_W'(record_push[0]) + RECORD_CNT_W'(record_push[1]);
  assign record_space       = RECORD_CNT_W'(RECORDS) - record_count_q;
  assign head         = record_q[record_read_q];
  assign head_valid   = record_count_q != '0;

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // A read is issued only when the skid buffer will have room for it after
  // every read already on its way. The first line of a packet that ends a
  // descriptor also takes a place in the completion queue, so that no line
  // after it waits for one and the packet is held up only by flit_ready.
  // The flit port's ready comes late, so the room is found with and without
  // a pop and the state below takes the issue as its last select.
  logic                   issue_valid_q;
  logic [8:0]             issue_line_q;
  logic [SIDE_W-1:0]      issue_side_q;
  logic [8:0]             line_q;
  logic                   first_line_q;
  logic                   head_last;
  logic                   needs_cpl;
  logic [CPL_CNT_W-1:0]   cpl_open_q;
  logic                   room_now;
  logic                   room_pop;
  logic                   issue_ok;
  logic [CPL_CNT_W-1:0]   cpl_open_after;
  logic                   issue;
  logic                   sram_valid_q;
  logic                   sram_bank_q;
  logic [SIDE_W-1:0]      sram_side_q;
  logic                   capture_valid_q;
  logic [511:0]           capture_data_q;
  logic [SIDE_W-1:0]      capture_side_q;
  logic [SKID_CNT_W-1:0]  skid_count_q;
  logic                   skid_pop;
  logic [SKID_CNT_W+1:0]  pending;

  assign head_last = line_q == head[33:25];
  assign needs_cpl = first_line_q & head[24];
  assign pending   = (SKID_CNT_W + 2)'(skid_count_q) + (SKID_CNT_W + 2)'(issue_valid_q)
                   + (SKID_CNT_W + 2)'(sram_valid_q) + (SKID_CNT_W + 2)'(capture_valid_q);
  assign room_now  = pending < (SKID_CNT_W + 2)'(SKID);
  assign room_pop  = pending <= (SKID_CNT_W + 2)'(SKID);
  assign issue_ok  = head_valid & (~needs_cpl | (cpl_open_q < CPL_CNT_W'(CPL_DEPTH)));
  assign issue     = issue_ok & (room_now | (room_pop & skid_pop));
  assign record_pop = issue & head_last;
  assign cpl_open_after = cpl_open_q - CPL_CNT_W'(cpl_sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      line_q        <= '0;
      first_line_q  <= 1'b1;
      cpl_open_q    <= '0;
    end else begin
      issue_valid_q <= issue;
      if (issue) begin
        line_q       <= line_q + 9'd1;
        first_line_q <= head_last;
      end
      if (issue && needs_cpl) begin
        cpl_open_q <= cpl_open_after + CPL_CNT_W'(1);
      end else begin
        cpl_open_q <= cpl_open_after;
      end
    end
  end

  // side: last, descriptor end, bytes, tag, status
  always_ff @(posedge clk) begin
    if (issue) begin
      issue_line_q <= line_q;
      issue_side_q <= {head_last, head_last & head[24], head_last ? head[23:18] : 6'd0, head[17:0]};
    end
  end

  assign read_valid = issue_valid_q;
  assign read_line  = issue_line_q;

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_valid_q    <= 1'b0;
      capture_valid_q <= 1'b0;
    end else begin
      sram_valid_q    <= issue_valid_q;
      capture_valid_q <= sram_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid_q) begin
      sram_bank_q <= issue_line_q[0];
      sram_side_q <= issue_side_q;
    end
    if (sram_valid_q) begin
      capture_data_q <= read_data[sram_bank_q];
      capture_side_q <= sram_side_q;
    end
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic [511:0]          skid_data_q [SKID];
  logic [SIDE_W-1:0]     skid_side_q [SKID];
  logic [SKID_PTR_W-1:0] skid_write_q;
  logic [SKID_PTR_W-1:0] skid_read_q;
  logic                  output_load;

  assign output_load = ~flit_valid | flit_ready;
  assign skid_pop    = output_load & (skid_count_q != '0);

  always_ff @(posedge clk) begin
    if (capture_valid_q) begin
      skid_data_q[skid_write_q] <= capture_data_q;
      skid_side_q[skid_write_q] <= capture_side_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_q <= '0;
      skid_read_q  <= '0;
      skid_count_q <= '0;
    end else begin
      skid_write_q <= skid_write_q + SKID_PTR_W'(capture_valid_q);
      skid_read_q  <= skid_read_q + SKID_PTR_W'(skid_pop);
      if (skid_pop) begin
        skid_count_q <= skid_count_q + SKID_CNT_W'(capture_valid_q) - SKID_CNT_W'(1);
      end else begin
        skid_count_q <= skid_count_q + SKID_CNT_W'(capture_valid_q);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flit register
  // --------------------------------------------------------------------------

  logic                  flit_desc_end_q;
  logic [1:0]            flit_status_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid      <= 1'b0;
      flit_last       <= 1'b0;
      flit_desc_end_q <= 1'b0;
      flit_bytes      <= '0;
      flit_tag        <= '0;
      flit_status_q   <= '0;
    end else if (output_load) begin
      flit_valid <= skid_count_q != '0;
      if (skid_count_q != '0) begin
        {flit_last, flit_desc_end_q, flit_bytes, flit_tag, flit_status_q} <= skid_side_q[skid_read_q];
      end
    end
  end

  // The data register loads on the bare load condition, so flit_ready
  // passes one gate on its way to the clock gates.
  always_ff @(posedge clk) begin
    if (output_load) begin
      flit_data <= skid_data_q[skid_read_q];
    end
  end

  // The completion is handed on one cycle after its flit is taken, so
  // flit_ready reaches no state of the completion queue. The completion is
  // still counted open, which keeps the root gate open for that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_push <= 1'b0;
    end else begin
      cpl_push <= flit_valid & flit_ready & flit_desc_end_q;
    end
    if (flit_valid && flit_desc_end_q) begin
      cpl_tag    <= flit_tag;
      cpl_status <= flit_status_q;
    end
  end

  assign busy = head_valid | issue_valid_q | sram_valid_q | capture_valid_q
              | (skid_count_q != '0) | flit_valid | cpl_push | (cpl_open_q != '0);

endmodule
