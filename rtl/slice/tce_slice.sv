// ==========================================================================
// tce_slice.sv -- port slice partition
// ==========================================================================

module tce_slice #(
  parameter int SECTORS = 2
) (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          ctl_clock_on,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]    scan_out,

  // row link from the clip
  input  logic          row_valid,
  input  logic [56:0]   row_addr,
  input  logic          row_fill,
  input  logic          row_last,
  output logic          row_credit,
  input  logic          row_hdr_valid,
  input  logic [15:0]   row_hdr_data,
  output logic          row_hdr_credit,

  // AXI4 read port
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [56:0]   axi_araddr,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [1023:0] axi_rdata,
  input  logic [1:0]    axi_rresp,

  // flit output
  output logic          flit_valid,
  input  logic          flit_ready,
  output logic [511:0]  flit_data,
  output logic          flit_last,
  output logic [5:0]    flit_bytes,
  output logic [15:0]   flit_tag,

  // completion link
  output logic          cpl_valid,
  output logic [31:0]   cpl_data,
  input  logic          cpl_credit
);


  localparam int RECORDS = 8;

  // --------------------------------------------------------------------------
  // Reset and root clock gate
  // --------------------------------------------------------------------------

  logic gated_clk;
  logic logic_rst_n;
  logic wake;

  logic row_rx_busy;
  logic plan_busy;
  logic tracker_busy;
  logic resp_busy;
  logic prep_busy;
  logic dispatch_busy;
  logic step_busy;
  logic merge_busy;
  logic readout_busy;

  // Wake comes from registers only. A row or header word in the row link's
  // input register opens the gate in time for the edge at which the planner
  // first sees it, and credits are counted on the ungated clock.
  assign wake = row_rx_busy | plan_busy | tracker_busy | resp_busy | prep_busy
              | dispatch_busy | step_busy | merge_busy | readout_busy;

  tce_root_clock u_clock (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .ctl_clock_on (ctl_clock_on),
    .wake         (wake),
    .gated_clk    (gated_clk),
    .logic_rst_n  (logic_rst_n)
  );

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------

  logic          plan_row_valid;
  logic          plan_row_ready;
  logic [56:0]   plan_row_addr;
  logic          plan_row_fill;
  logic          plan_row_last;
  logic          plan_hdr_valid;
  logic          plan_hdr_ready;
  logic [223:0]  plan_hdr_data;
  logic          entry_push;
  logic [63:0]   entry_data;
  logic          entry_full;
  logic          ctx_valid;
  logic [183:0]  ctx_data;
  logic          ctx_pop;
  logic          release_valid;
  logic [9:0]    release_bytes;
  logic          tracker_head_valid;
  logic [63:0]   tracker_head_data;
  logic          tracker_pop;
  logic          read_taken;

  tce_row_link_rx u_row_rx (
    .clk            (core_clk),
    .rst_n          (logic_rst_n),
    .row_valid      (row_valid),
    .row_addr       (row_addr),
    .row_fill       (row_fill),
    .row_last       (row_last),
    .row_credit     (row_credit),
    .row_hdr_valid  (row_hdr_valid),
    .row_hdr_data   (row_hdr_data),
    .row_hdr_credit (row_hdr_credit),
    .row_out_valid  (plan_row_valid),
    .row_out_ready  (plan_row_ready),
    .row_out_addr   (plan_row_addr),
    .row_out_fill   (plan_row_fill),
    .row_out_last   (plan_row_last),
    .hdr_out_valid  (plan_hdr_valid),
    .hdr_out_ready  (plan_hdr_ready),
    .hdr_out_data   (plan_hdr_data),
    .busy           (row_rx_busy)
  );

  tce_read_plan u_plan (
    .clk           (gated_clk),
    .rst_n         (logic_rst_n),
    .row_in_valid  (plan_row_valid),
    .row_in_ready  (plan_row_ready),
    .row_in_addr   (plan_row_addr),
    .row_in_fill   (plan_row_fill),
    .row_in_last   (plan_row_last),
    .hdr_in_valid  (plan_hdr_valid),
    .hdr_in_ready  (plan_hdr_ready),
    .hdr_in_data   (plan_hdr_data),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .read_taken    (read_taken),
    .entry_push    (entry_push),
    .entry_data    (entry_data),
    .entry_full    (entry_full),
    .ctx_valid     (ctx_valid),
    .ctx_data      (ctx_data),
    .ctx_pop       (ctx_pop),
    .release_valid (release_valid),
    .release_bytes (release_bytes),
    .busy          (plan_busy)
  );

  tce_tracker u_tracker (
    .clk        (gated_clk),
    .rst_n      (logic_rst_n),
    .push       (entry_push),
    .push_data  (entry_data),
    .full       (entry_full),
    .head_valid (tracker_head_valid),
    .head_data  (tracker_head_data),
    .pop        (tracker_pop),
    .busy       (tracker_busy)
  );

  // --------------------------------------------------------------------------
  // Response beats and entries
  // --------------------------------------------------------------------------

  logic            beat_valid;
  logic [1023:0]   beat_data;
  logic [1:0]      beat_resp;
  logic            beat_pop;
  logic            beat_pop_second;
  logic            beat_next_valid;
  logic [1023:0]   beat_next_data;
  logic [1:0]      beat_next_resp;

  tce_resp_buffer u_resp (
    .clk        (gated_clk),
    .rst_n      (logic_rst_n),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata  (axi_rdata),
    .axi_rresp  (axi_rresp),
    .head_valid (beat_valid),
    .head_data  (beat_data),
    .head_resp  (beat_resp),
    .pop        (beat_pop),
    .pop_second (beat_pop_second),
    .next_valid (beat_next_valid),
    .next_data  (beat_next_data),
    .next_resp  (beat_next_resp),
    .taken      (read_taken),
    .busy       (resp_busy)
  );

  logic            entry_valid;
  logic            entry_ready;
  logic            entry_has_read;
  logic            entry_pop_beat;
  logic            entry_desc_last;
  logic [7:0]      entry_lead;
  logic [7:0]      entry_trail;
  logic [127:0]    entry_needed;
  logic [3:0][5:0] entry_count;
  logic [3:0]      entry_nonzero;
  logic [7:0]      entry_needed_bytes;
  logic [7:0]      entry_span;
  logic [9:0]      entry_room;
  logic            entry_fits;
  logic [7:0]      entry_group_sum;
  logic [7:0]      entry_rest_sum;
  logic [3:0]      entry_first;
  logic [5:0]      entry_first_count;
  logic [31:0]     entry_first_mask;
  logic [14:0]     entry_first_base;
  logic            entry_several;
  logic [7:0]      entry_later_group;
  logic [7:0]      entry_later_rest;
  logic [31:0]     entry_fill_word;
  logic [15:0]     entry_tag;
  logic [5:0]      entry_limit;
  logic            after_valid;
  logic            after_take;
  logic            after_has_read;
  logic            after_pop_beat;
  logic            after_desc_last;
  logic [7:0]      after_lead;
  logic [7:0]      after_trail;
  logic [127:0]    after_needed;
  logic [3:0][5:0] after_count;
  logic [3:0]      after_nonzero;
  logic [7:0]      after_needed_bytes;
  logic [7:0]      after_span;
  logic [9:0]      after_room;
  logic            after_fits;
  logic [7:0]      after_group_sum;
  logic [7:0]      after_rest_sum;
  logic [31:0]     after_fill_word;
  logic [15:0]     after_tag;
  logic [5:0]      after_limit;

  tce_entry_prep #(
    .SECTORS (SECTORS)
  ) u_prep (
    .clk           (gated_clk),
    .rst_n         (logic_rst_n),
    .head_valid    (tracker_head_valid),
    .head_data     (tracker_head_data),
    .head_pop      (tracker_pop),
    .ctx_valid     (ctx_valid),
    .ctx_data      (ctx_data),
    .ctx_pop       (ctx_pop),
    .out_valid     (entry_valid),
    .out_ready     (entry_ready),
    .out_has_read  (entry_has_read),
    .out_pop_beat  (entry_pop_beat),
    .out_desc_last    (entry_desc_last),
    .out_lead         (entry_lead),
    .out_trail        (entry_trail),
    .out_needed       (entry_needed),
    .out_count        (entry_count),
    .out_nonzero      (entry_nonzero),
    .out_needed_bytes (entry_needed_bytes),
    .out_span         (entry_span),
    .out_room         (entry_room),
    .out_fits         (entry_fits),
    .out_group_sum    (entry_group_sum),
    .out_rest_sum     (entry_rest_sum),
    .out_first        (entry_first),
    .out_first_count  (entry_first_count),
    .out_first_mask   (entry_first_mask),
    .out_first_base   (entry_first_base),
    .out_several      (entry_several),
    .out_later_group  (entry_later_group),
    .out_later_rest   (entry_later_rest),
    .out_fill_word    (entry_fill_word),
    .out_tag          (entry_tag),
    .out_limit        (entry_limit),
    .after_valid        (after_valid),
    .after_take         (after_take),
    .after_has_read     (after_has_read),
    .after_pop_beat     (after_pop_beat),
    .after_desc_last    (after_desc_last),
    .after_lead         (after_lead),
    .after_trail        (after_trail),
    .after_needed       (after_needed),
    .after_count        (after_count),
    .after_nonzero      (after_nonzero),
    .after_needed_bytes (after_needed_bytes),
    .after_span         (after_span),
    .after_room         (after_room),
    .after_fits         (after_fits),
    .after_group_sum    (after_group_sum),
    .after_rest_sum     (after_rest_sum),
    .after_fill_word    (after_fill_word),
    .after_tag          (after_tag),
    .after_limit        (after_limit),
    .busy             (prep_busy)
  );

  // --------------------------------------------------------------------------
  // Step planning
  // --------------------------------------------------------------------------

  logic                      advance;
  logic                      line_read;
  logic                      step_valid;
  logic [SECTORS-1:0]        step_slot_valid;
  logic [SECTORS-1:0][255:0] step_slot_data;
  logic [SECTORS-1:0][31:0]  step_slot_mask;
  logic [SECTORS-1:0][14:0]  step_slot_base;
  logic [SECTORS-1:0][5:0]   step_slot_count;
  logic                      step_half;
  logic [5:0]                step_offset;
  logic [7:0]                step_lead;
  logic [7:0]                step_data;
  logic [7:0]                step_end;
  logic                      step_flush;
  logic                      step_join;
  logic [31:0]               step_fill_word;
  logic [15:0]               step_tag;
  logic [5:0]                step_limit;
  logic [1:0]                step_status;

  tce_dispatch #(
    .SECTORS (SECTORS)
  ) u_dispatch (
    .clk             (gated_clk),
    .rst_n           (logic_rst_n),
    .advance         (advance),
    .entry_valid     (entry_valid),
    .entry_ready     (entry_ready),
    .entry_has_read  (entry_has_read),
    .entry_pop_beat  (entry_pop_beat),
    .entry_desc_last    (entry_desc_last),
    .entry_lead         (entry_lead),
    .entry_trail        (entry_trail),
    .entry_needed       (entry_needed),
    .entry_count        (entry_count),
    .entry_nonzero      (entry_nonzero),
    .entry_needed_bytes (entry_needed_bytes),
    .entry_span         (entry_span),
    .entry_room         (entry_room),
    .entry_fits         (entry_fits),
    .entry_group_sum    (entry_group_sum),
    .entry_rest_sum     (entry_rest_sum),
    .entry_first        (entry_first),
    .entry_first_count  (entry_first_count),
    .entry_first_mask   (entry_first_mask),
    .entry_first_base   (entry_first_base),
    .entry_several      (entry_several),
    .entry_later_group  (entry_later_group),
    .entry_later_rest   (entry_later_rest),
    .entry_fill_word (entry_fill_word),
    .entry_tag       (entry_tag),
    .entry_limit     (entry_limit),
    .after_valid        (after_valid),
    .after_take         (after_take),
    .after_has_read     (after_has_read),
    .after_pop_beat     (after_pop_beat),
    .after_desc_last    (after_desc_last),
    .after_lead         (after_lead),
    .after_trail        (after_trail),
    .after_needed       (after_needed),
    .after_count        (after_count),
    .after_nonzero      (after_nonzero),
    .after_needed_bytes (after_needed_bytes),
    .after_span         (after_span),
    .after_room         (after_room),
    .after_fits         (after_fits),
    .after_group_sum    (after_group_sum),
    .after_rest_sum     (after_rest_sum),
    .after_fill_word    (after_fill_word),
    .after_tag          (after_tag),
    .after_limit        (after_limit),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_resp       (beat_resp),
    .beat_pop        (beat_pop),
    .beat_pop_second (beat_pop_second),
    .beat_next_valid (beat_next_valid),
    .beat_next_data  (beat_next_data),
    .beat_next_resp  (beat_next_resp),
    .step_valid      (step_valid),
    .step_slot_valid (step_slot_valid),
    .step_slot_data  (step_slot_data),
    .step_slot_mask  (step_slot_mask),
    .step_slot_base  (step_slot_base),
    .step_slot_count (step_slot_count),
    .step_half       (step_half),
    .step_offset     (step_offset),
    .step_lead       (step_lead),
    .step_data       (step_data),
    .step_end        (step_end),
    .step_flush      (step_flush),
    .step_join       (step_join),
    .step_fill_word  (step_fill_word),
    .step_tag        (step_tag),
    .step_limit      (step_limit),
    .step_status     (step_status),
    .line_read       (line_read),
    .release_valid   (release_valid),
    .release_bytes   (release_bytes),
    .busy            (dispatch_busy)
  );

  logic [SECTORS-1:0][5:0]   rotate_amount;
  logic                      compact_step_valid;
  logic [1:0]                compact_step_write;
  logic                      merge_valid;
  logic [SECTORS-1:0]        merge_slot_valid;
  logic [SECTORS-1:0][5:0]   merge_slot_lane;
  logic [SECTORS-1:0]        merge_slot_half;
  logic [127:0]              merge_fill_mask;
  logic [31:0]               merge_fill_word;
  logic                      merge_half;
  logic [5:0]                merge_offset;
  logic [1:0]                merge_write;
  logic [1:0][25:0]          merge_meta;

  tce_step_ctrl #(
    .SLOTS (SECTORS)
  ) u_step (
    .clk                (gated_clk),
    .rst_n              (logic_rst_n),
    .advance            (advance),
    .step_valid         (step_valid),
    .step_slot_valid    (step_slot_valid),
    .step_slot_count    (step_slot_count),
    .step_half          (step_half),
    .step_offset        (step_offset),
    .step_lead          (step_lead),
    .step_data          (step_data),
    .step_end           (step_end),
    .step_flush         (step_flush),
    .step_join          (step_join),
    .step_fill_word     (step_fill_word),
    .step_tag           (step_tag),
    .step_limit         (step_limit),
    .step_status        (step_status),
    .rotate_amount      (rotate_amount),
    .compact_step_valid (compact_step_valid),
    .compact_step_write (compact_step_write),
    .merge_valid        (merge_valid),
    .merge_slot_valid   (merge_slot_valid),
    .merge_slot_lane    (merge_slot_lane),
    .merge_slot_half    (merge_slot_half),
    .merge_fill_mask    (merge_fill_mask),
    .merge_fill_word    (merge_fill_word),
    .merge_half         (merge_half),
    .merge_offset       (merge_offset),
    .merge_write        (merge_write),
    .merge_meta         (merge_meta),
    .busy               (step_busy)
  );

  // --------------------------------------------------------------------------
  // Compaction, rotation and merge
  // --------------------------------------------------------------------------

  logic [SECTORS-1:0]        packed_valid;
  logic [SECTORS-1:0][255:0] packed_data;
  logic [SECTORS-1:0][511:0] rotated_data;

  tce_compact #(
    .SLOTS (SECTORS)
  ) u_compact (
    .clk       (gated_clk),
    .rst_n     (logic_rst_n),
    .advance   (advance),
    .in_valid  (step_slot_valid),
    .in_data   (step_slot_data),
    .in_mask   (step_slot_mask),
    .in_base   (step_slot_base),
    .out_valid (packed_valid),
    .out_data  (packed_data)
  );

  tce_rotate #(
    .SLOTS (SECTORS)
  ) u_rotate (
    .clk      (gated_clk),
    .advance  (advance),
    .in_valid (packed_valid),
    .in_data  (packed_data),
    .amount   (rotate_amount),
    .out_data (rotated_data)
  );

  logic [1:0]                    bank_busy;
  logic [1:0]                    write_enable;
  logic [1:0][7:0]               write_word;
  logic [1:0][511:0]             write_data;
  logic [$clog2(RECORDS+1)-1:0]  record_space;
  logic [1:0]                    record_push;
  logic [33:0]                   record_first;
  logic [33:0]                   record_second;

  tce_merge #(
    .SLOTS    (SECTORS),
    .RECORD_W ($clog2(RECORDS + 1))
  ) u_merge (
    .clk           (gated_clk),
    .rst_n         (logic_rst_n),
    .advance       (advance),
    .in_valid      (merge_valid),
    .in_slot_valid (merge_slot_valid),
    .in_slot_lane  (merge_slot_lane),
    .in_slot_half  (merge_slot_half),
    .in_slot_data  (rotated_data),
    .in_fill_mask  (merge_fill_mask),
    .in_fill_word  (merge_fill_word),
    .in_half       (merge_half),
    .in_offset     (merge_offset),
    .in_write      (merge_write),
    .in_meta       (merge_meta),
    .next_valid    (compact_step_valid),
    .next_write    (compact_step_write),
    .bank_busy     (bank_busy),
    .write_enable  (write_enable),
    .write_word    (write_word),
    .write_data    (write_data),
    .record_space  (record_space),
    .record_push   (record_push),
    .record_first  (record_first),
    .record_second (record_second),
    .busy          (merge_busy)
  );

  // --------------------------------------------------------------------------
  // Staging and read-out
  // --------------------------------------------------------------------------

  logic [8:0]        read_line;
  logic [1:0][511:0] read_data;
  logic              cpl_push;
  logic [15:0]       cpl_tag;
  logic [1:0]        cpl_status;
  logic              cpl_sent;

  tce_staging u_staging (
    .clk          (gated_clk),
    .read_valid   (line_read),
    .read_line    (read_line),
    .read_data    (read_data),
    .bank_busy    (bank_busy),
    .write_enable (write_enable),
    .write_word   (write_word),
    .write_data   (write_data)
  );

  tce_readout #(
    .RECORDS (RECORDS)
  ) u_readout (
    .clk           (gated_clk),
    .rst_n         (logic_rst_n),
    .record_push   (record_push),
    .record_first  (record_first),
    .record_second (record_second),
    .record_space  (record_space),
    .read_valid    (line_read),
    .read_line     (read_line),
    .read_data     (read_data),
    .flit_valid    (flit_valid),
    .flit_ready    (flit_ready),
    .flit_data     (flit_data),
    .flit_last     (flit_last),
    .flit_bytes    (flit_bytes),
    .flit_tag      (flit_tag),
    .cpl_push      (cpl_push),
    .cpl_tag       (cpl_tag),
    .cpl_status    (cpl_status),
    .cpl_sent      (cpl_sent),
    .busy          (readout_busy)
  );

  // --------------------------------------------------------------------------
  // Completion link
  // --------------------------------------------------------------------------

  tce_cpl_tx u_cpl (
    .clk         (core_clk),
    .rst_n       (logic_rst_n),
    .push        (cpl_push),
    .push_tag    (cpl_tag),
    .push_status (cpl_status),
    .sent        (cpl_sent),
    .cpl_valid   (cpl_valid),
    .cpl_data    (cpl_data),
    .cpl_credit  (cpl_credit)
  );

endmodule
