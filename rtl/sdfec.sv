// ----------------------------------------------------------------------
// sdfec.sv
// Decoder top: gearbox, merge, configuration, counters, readout
// ----------------------------------------------------------------------

module sdfec (
  input  logic          clk_core,
  input  logic          clk_pm,
  input  logic          rst_core_n,
  input  logic          rst_pm_n,
  input  logic          scan_en,
  input  logic [8:0]    scan_in,
  output logic [8:0]    scan_out,
  input  logic [2047:0] in_llr,
  input  logic          in_valid,
  input  logic          in_start,
  input  logic          in_marker,
  output logic [511:0]  out_data,
  output logic [3:0]    out_fail,
  output logic          out_valid,
  output logic          out_start,
  input  logic          pm_req,
  output logic          pm_ready,
  output logic          pm_valid,
  output logic          pm_last,
  output logic [15:0]   pm_data
);

  // ====================================================================
  // Resets
  // ====================================================================

  logic core_rst_n;
  logic pm_rst_n;
  logic pm_core_rst_n;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .scan_en     (scan_en),
    .rst_n       (core_rst_n)
  );

  // The clk_pm logic is held in reset by either reset, so a core reset of
  // any length drops a readout. The core reset's own copy in clk_pm
  // clears the ack synchronizer alone.
  reset_sync u_pm_reset (
    .clk         (clk_pm),
    .rst_async_n (rst_pm_n & rst_core_n),
    .scan_en     (scan_en),
    .rst_n       (pm_rst_n)
  );

  reset_sync u_pm_core_reset (
    .clk         (clk_pm),
    .rst_async_n (rst_core_n),
    .scan_en     (scan_en),
    .rst_n       (pm_core_rst_n)
  );

  // ====================================================================
  // Input register and configuration
  // ====================================================================

  logic [2047:0] llr_q;
  logic          codeword_q;
  logic          packet_q;
  logic          start_q;
  logic [1:0]    first;
  logic [1:0]    second_q;
  logic [1:0]    mode;
  logic          preset;
  logic [47:0]   preset_corrected;
  logic [47:0]   preset_failure;

  input_stage u_input (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .in_llr     (in_llr),
    .in_valid   (in_valid),
    .in_start   (in_start),
    .in_marker  (in_marker),
    .llr_q      (llr_q),
    .codeword_q (codeword_q),
    .packet_q   (packet_q),
    .start_q    (start_q),
    .first      (first),
    .second_q   (second_q)
  );

  // Packet fields in lane 0
  config_decode u_config (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .packet           (packet_q),
    .address          (llr_q[7:0]),
    .mode_field       (llr_q[9:8]),
    .corrected_field  (llr_q[63:16]),
    .failure_field    (llr_q[111:64]),
    .mode             (mode),
    .preset           (preset),
    .preset_corrected (preset_corrected),
    .preset_failure   (preset_failure)
  );

  // ====================================================================
  // Deal
  // ====================================================================

  // Partition k takes lane k mod 4, in phase k / 4
  logic [7:0][255:0] cw_llr;
  logic [7:0]        cw_valid;
  logic [7:0]        cw_first;
  logic [7:0]        cw_start;
  logic [7:0][1:0]   cw_mode;

  lane_deal u_deal0 (
    .clk_core (clk_core),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .llr      (llr_q[511:0]),
    .codeword (codeword_q),
    .start    (start_q),
    .mode     (mode),
    .first    (first),
    .second   (second_q),
    .cw_llr   ({cw_llr[4], cw_llr[0]}),
    .cw_valid ({cw_valid[4], cw_valid[0]}),
    .cw_first ({cw_first[4], cw_first[0]}),
    .cw_start ({cw_start[4], cw_start[0]}),
    .cw_mode  ({cw_mode[4], cw_mode[0]})
  );

  lane_deal u_deal1 (
    .clk_core (clk_core),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .llr      (llr_q[1023:512]),
    .codeword (codeword_q),
    .start    (start_q),
    .mode     (mode),
    .first    (first),
    .second   (second_q),
    .cw_llr   ({cw_llr[5], cw_llr[1]}),
    .cw_valid ({cw_valid[5], cw_valid[1]}),
    .cw_first ({cw_first[5], cw_first[1]}),
    .cw_start ({cw_start[5], cw_start[1]}),
    .cw_mode  ({cw_mode[5], cw_mode[1]})
  );

  lane_deal u_deal2 (
    .clk_core (clk_core),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .llr      (llr_q[1535:1024]),
    .codeword (codeword_q),
    .start    (start_q),
    .mode     (mode),
    .first    (first),
    .second   (second_q),
    .cw_llr   ({cw_llr[6], cw_llr[2]}),
    .cw_valid ({cw_valid[6], cw_valid[2]}),
    .cw_first ({cw_first[6], cw_first[2]}),
    .cw_start ({cw_start[6], cw_start[2]}),
    .cw_mode  ({cw_mode[6], cw_mode[2]})
  );

  lane_deal u_deal3 (
    .clk_core (clk_core),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .llr      (llr_q[2047:1536]),
    .codeword (codeword_q),
    .start    (start_q),
    .mode     (mode),
    .first    (first),
    .second   (second_q),
    .cw_llr   ({cw_llr[7], cw_llr[3]}),
    .cw_valid ({cw_valid[7], cw_valid[3]}),
    .cw_first ({cw_first[7], cw_first[3]}),
    .cw_start ({cw_start[7], cw_start[3]}),
    .cw_mode  ({cw_mode[7], cw_mode[3]})
  );

  // ====================================================================
  // Partitions
  // ====================================================================

  logic [7:0][127:0] dec_data;
  logic [7:0]        dec_valid;
  logic [7:0]        dec_start;
  logic [7:0]        dec_fail;
  logic [7:0][2:0]   dec_flips;
  logic [7:0][3:0]   dec_scan_out;

  chase_dec u_dec0 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .cw_llr     (cw_llr[0]),
    .cw_valid   (cw_valid[0]),
    .cw_first   (cw_first[0]),
    .cw_start   (cw_start[0]),
    .cw_mode    (cw_mode[0]),
    .dec_data   (dec_data[0]),
    .dec_valid  (dec_valid[0]),
    .dec_start  (dec_start[0]),
    .dec_fail   (dec_fail[0]),
    .dec_flips  (dec_flips[0]),
    .scan_en    (scan_en),
    .scan_in    ({dec_scan_out[0][2:0], scan_in[0]}),
    .scan_out   (dec_scan_out[0])
  );

  chase_dec u_dec1 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .cw_llr     (cw_llr[1]),
    .cw_valid   (cw_valid[1]),
    .cw_first   (cw_first[1]),
    .cw_start   (cw_start[1]),
    .cw_mode    (cw_mode[1]),
    .dec_data   (dec_data[1]),
    .dec_valid  (dec_valid[1]),
    .dec_start  (dec_start[1]),
    .dec_fail   (dec_fail[1]),
    .dec_flips  (dec_flips[1]),
    .scan_en    (scan_en),
    .scan_in    ({dec_scan_out[1][2:0], scan_in[1]}),
    .scan_out   (dec_scan_out[1])
  );

  chase_dec u_dec2 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .cw_llr     (cw_llr[2]),
    .cw_valid   (cw_valid[2]),
    .cw_first   (cw_first[2]),
    .cw_start   (cw_start[2]),
    .cw_mode    (cw_mode[2]),
    .dec_data   (dec_data[2]),
    .dec_valid  (dec_valid[2]),
    .dec_start  (dec_start[2]),
    .dec_fail   (dec_fail[2]),
    .dec_flips  (dec_flips[2]),
    .scan_en    (scan_en),
    .scan_in    ({dec_scan_out[2][2:0], scan_in[2]}),
    .scan_out   (dec_scan_out[2])
  );

  chase_dec u_dec3 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .cw_llr     (cw_llr[3]),
    .cw_valid   (cw_valid[3]),
    .cw_first   (cw_first[3]),
    .cw_start   (cw_start[3]),
    .cw_mode    (cw_mode[3]),
    .dec_data   (dec_data[3]),
    .dec_valid  (dec_valid[3]),
    .dec_start  (dec_start[3]),
    .dec_fail   (dec_fail[3]),
    .dec_flips  (dec_flips[3]),
    .scan_en    (scan_en),
    .scan_in    ({dec_scan_out[3][2:0], scan_in[3]}),
    .scan_out   (dec_scan_out[3])
  );

  chase_dec u_dec4 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .cw_llr     (cw_llr[4]),
    .cw_valid   (cw_valid[4]),
    .cw_first   (cw_first[4]),
    .cw_start   (cw_start[4]),
    .cw_mode    (cw_mode[4]),
    .dec_data   (dec_data[4]),
    .dec_valid  (dec_valid[4]),
    .dec_start  (dec_start[4]),
    .dec_fail   (dec_fail[4]),
    .dec_flips  (dec_flips[4]),
    .scan_en    (scan_en),
    .scan_in    ({dec_scan_out[4][2:0], scan_in[4]}),
    .scan_out   (dec_scan_out[4])
  );

  chase_dec u_dec5 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .cw_llr     (cw_llr[5]),
    .cw_valid   (cw_valid[5]),
    .cw_first   (cw_first[5]),
    .cw_start   (cw_start[5]),
    .cw_mode    (cw_mode[5]),
    .dec_data   (dec_data[5]),
    .dec_valid  (dec_valid[5]),
    .dec_start  (dec_start[5]),
    .dec_fail   (dec_fail[5]),
    .dec_flips  (dec_flips[5]),
    .scan_en    (scan_en),
    .scan_in    ({dec_scan_out[5][2:0], scan_in[5]}),
    .scan_out   (dec_scan_out[5])
  );

  chase_dec u_dec6 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .cw_llr     (cw_llr[6]),
    .cw_valid   (cw_valid[6]),
    .cw_first   (cw_first[6]),
    .cw_start   (cw_start[6]),
    .cw_mode    (cw_mode[6]),
    .dec_data   (dec_data[6]),
    .dec_valid  (dec_valid[6]),
    .dec_start  (dec_start[6]),
    .dec_fail   (dec_fail[6]),
    .dec_flips  (dec_flips[6]),
    .scan_en    (scan_en),
    .scan_in    ({dec_scan_out[6][2:0], scan_in[6]}),
    .scan_out   (dec_scan_out[6])
  );

  chase_dec u_dec7 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .cw_llr     (cw_llr[7]),
    .cw_valid   (cw_valid[7]),
    .cw_first   (cw_first[7]),
    .cw_start   (cw_start[7]),
    .cw_mode    (cw_mode[7]),
    .dec_data   (dec_data[7]),
    .dec_valid  (dec_valid[7]),
    .dec_start  (dec_start[7]),
    .dec_fail   (dec_fail[7]),
    .dec_flips  (dec_flips[7]),
    .scan_en    (scan_en),
    .scan_in    ({dec_scan_out[7][2:0], scan_in[7]}),
    .scan_out   (dec_scan_out[7])
  );

  // Chain 8 is the clk_pm chain and is stitched in the layout
  for (genvar k = 0; k < 8; k++) begin : gen_scan
    assign scan_out[k] = dec_scan_out[k][3];
  end

  assign scan_out[8] = 1'b0;

  // ====================================================================
  // Merge and output register
  // ====================================================================

  lane_merge u_merge0 (
    .clk_core  (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .dec_valid ({dec_valid[4], dec_valid[0]}),
    .dec_fail  ({dec_fail[4], dec_fail[0]}),
    .dec_data  ({dec_data[4], dec_data[0]}),
    .out_data  (out_data[127:0]),
    .out_fail  (out_fail[0])
  );

  lane_merge u_merge1 (
    .clk_core  (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .dec_valid ({dec_valid[5], dec_valid[1]}),
    .dec_fail  ({dec_fail[5], dec_fail[1]}),
    .dec_data  ({dec_data[5], dec_data[1]}),
    .out_data  (out_data[255:128]),
    .out_fail  (out_fail[1])
  );

  lane_merge u_merge2 (
    .clk_core  (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .dec_valid ({dec_valid[6], dec_valid[2]}),
    .dec_fail  ({dec_fail[6], dec_fail[2]}),
    .dec_data  ({dec_data[6], dec_data[2]}),
    .out_data  (out_data[383:256]),
    .out_fail  (out_fail[2])
  );

  lane_merge u_merge3 (
    .clk_core  (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .dec_valid ({dec_valid[7], dec_valid[3]}),
    .dec_fail  ({dec_fail[7], dec_fail[3]}),
    .dec_data  ({dec_data[7], dec_data[3]}),
    .out_data  (out_data[511:384]),
    .out_fail  (out_fail[3])
  );

  // Every lane presents its result in the same cycle, so lane 0 stands
  // for all four
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= dec_valid[0] | dec_valid[4];
      out_start <= dec_start[0] | dec_start[4];
    end
  end

  // ====================================================================
  // Counters and readout
  // ====================================================================

  logic        copy;
  logic        ack;
  logic        req;
  logic        done;
  logic [95:0] snapshot;

  perf_counters u_counters (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .dec_flips        (dec_flips),
    .dec_fail         (dec_fail),
    .copy             (copy),
    .preset           (preset),
    .preset_corrected (preset_corrected),
    .preset_failure   (preset_failure),
    .snapshot         (snapshot)
  );

  snapshot_handshake u_handshake (
    .clk_core (clk_core),
    .rst_n    (core_rst_n),
    .req      (req),
    .done     (done),
    .ack      (ack),
    .copy     (copy)
  );

  pm_readout u_readout (
    .clk_pm     (clk_pm),
    .rst_n      (pm_rst_n),
    .core_rst_n (pm_core_rst_n),
    .scan_en    (scan_en),
    .pm_req     (pm_req),
    .pm_ready   (pm_ready),
    .pm_valid   (pm_valid),
    .pm_last    (pm_last),
    .pm_data    (pm_data),
    .req        (req),
    .done       (done),
    .ack        (ack),
    .snapshot   (snapshot)
  );

endmodule
