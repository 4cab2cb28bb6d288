// ==========================================================================
// tce_root_gate_probe.sv -- gated edges of each partition's root clock gate
// ==========================================================================

module tce_root_gate_probe
  import tce_tb_pkg::*;
(
  input logic GCLK
);

  // The probe is bound to every clock gate cell, and only the root gates
  // count. They are found by their instance names, which synthesis keeps
  // when it flattens a partition.
  string where = $sformatf("%m");
  int    part  = -1;

  initial begin
    if (find_text(where, "u_clock.u_gate.") >= 0) begin
      part = digit_after(where, "u_slice");
    end else if (find_text(where, "u_clocking.u_root_gate.") >= 0 && find_text(where, "u_clip") >= 0) begin
      part = 4;
    end
    if (part >= 0) begin
      if (root_gate_found[part]) begin
        fail($sformatf("two root clock gates for partition %0d: %s and %s", part, root_gate_path[part], where));
      end
      root_gate_found[part] = 1;
      root_gate_path[part]  = where;
    end
  end

  always @(posedge GCLK) begin
    if (part >= 0) root_gate_edges[part]++;
  end

endmodule

// --------------------------------------------------------------------------
// Binds
// --------------------------------------------------------------------------

// Every drive strength and threshold of the kit's gate, because the layout
// may resize the root gates.
bind ICGx1_ASAP7_75t_R       tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx1_ASAP7_75t_L       tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx1_ASAP7_75t_SL      tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx2_ASAP7_75t_R       tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx2_ASAP7_75t_L       tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx2_ASAP7_75t_SL      tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx2p67DC_ASAP7_75t_R  tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx2p67DC_ASAP7_75t_L  tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx2p67DC_ASAP7_75t_SL tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx3_ASAP7_75t_R       tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx3_ASAP7_75t_L       tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx3_ASAP7_75t_SL      tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx4_ASAP7_75t_R       tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx4_ASAP7_75t_L       tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx4_ASAP7_75t_SL      tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx4DC_ASAP7_75t_R     tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx4DC_ASAP7_75t_L     tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx4DC_ASAP7_75t_SL    tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx5_ASAP7_75t_R       tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx5_ASAP7_75t_L       tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx5_ASAP7_75t_SL      tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx5p33DC_ASAP7_75t_R  tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx5p33DC_ASAP7_75t_L  tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx5p33DC_ASAP7_75t_SL tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx6p67DC_ASAP7_75t_R  tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx6p67DC_ASAP7_75t_L  tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx6p67DC_ASAP7_75t_SL tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx8DC_ASAP7_75t_R     tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx8DC_ASAP7_75t_L     tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
bind ICGx8DC_ASAP7_75t_SL    tce_root_gate_probe u_root_gate_probe (.GCLK(GCLK));
