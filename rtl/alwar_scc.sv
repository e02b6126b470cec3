// ALWAR-SCC top level: twelve-channel spur canceller with its configuration
// ring, test access port and memory BIST. Scan chains are stitched in the
// layout, so scan_out is tied low here and scan_en and scan_in stay unread.
module alwar_scc
  import alwar_scc_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [167:0] in_i,
  input  logic [167:0] in_q,
  input  logic [59:0]  in_gain,
  output logic         out_valid,
  output logic [191:0] out_i,
  output logic [191:0] out_q,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_out,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int C = CHANNELS / LANES;

  assign scan_out = '0;

  // Reset
  logic datapath_rst_n;

  reset_synchronizer #(
    .SYNC_ASSERT (1'b0)
  ) u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (datapath_rst_n)
  );

  // Configuration ring
  logic [CONFIG_BITS-1:0] cfg;

  config_ring u_config_ring (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .clk         (clk),
    .test_mode   (test_mode),
    .cfg         (cfg)
  );

  // Test access port and memory BIST
  logic        bist_start;
  logic        bist_done;
  logic [11:0] bist_result;
  logic        bist_request;
  logic        bist_active;
  logic        datapath_idle;
  logic        bist_en;
  logic        bist_read;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_compare;
  logic        bist_clear_fail;
  logic [11:0] bist_fail;

  tap_controller u_tap_controller (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .tdo_en     (tdo_en),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_result)
  );

  memory_bist u_memory_bist (
    .clk             (clk),
    .rst_n_raw       (rst_n),
    .test_mode       (test_mode),
    .start_request   (bist_start),
    .bist_request    (bist_request),
    .datapath_idle   (datapath_idle),
    .bist_active     (bist_active),
    .bist_en         (bist_en),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare),
    .bist_clear_fail (bist_clear_fail),
    .bist_fail       (bist_fail),
    .done            (bist_done),
    .fail            (bist_result)
  );

  // Frame acceptance and timer
  logic                capture;
  logic                period_start;
  logic                load_bank;
  logic                capture_bank;
  logic                capture_parity;
  frame_config_t [1:0] bank_config;
  frame_config_t [1:0] frame_config;
  logic                nco_run;
  logic [255:0]        base_inc;
  logic                sample_valid;
  logic [2:0]          sample_tone;
  logic [2:0]          sample_slot;
  logic                sample_bank;
  logic                sel_valid;
  logic [2:0]          sel_channel;
  logic [2:0]          sel_tone_slot;
  logic                sel_parity;
  logic [2:0]          sel_tone;
  logic [1:0]          frame_update;
  logic [1:0]          frame_cancel;
  logic                clear_en;
  logic [7:0]          clear_addr;

  frame_sequencer #(
    .LANES (LANES)
  ) u_frame_sequencer (
    .clk            (clk),
    .rst_n          (datapath_rst_n),
    .in_valid       (in_valid),
    .capture        (capture),
    .cfg_base       (cfg[CONFIG_BITS-1:FRAME_CONFIG_BITS]),
    .bank_config    (bank_config),
    .period_start   (period_start),
    .load_bank      (load_bank),
    .capture_bank   (capture_bank),
    .capture_parity (capture_parity),
    .run            (nco_run),
    .base_inc       (base_inc),
    .sample_valid   (sample_valid),
    .sample_tone    (sample_tone),
    .sample_slot    (sample_slot),
    .sample_bank    (sample_bank),
    .sel_valid      (sel_valid),
    .sel_channel    (sel_channel),
    .sel_tone_slot  (sel_tone_slot),
    .sel_parity     (sel_parity),
    .frame_update   (frame_update),
    .frame_cancel   (frame_cancel),
    .bist_request   (bist_request),
    .bist_active    (bist_active),
    .datapath_idle  (datapath_idle),
    .clear_en       (clear_en),
    .clear_addr     (clear_addr)
  );

  // Input register
  logic [167:0] sample_i;
  logic [167:0] sample_q;
  logic [59:0]  sample_gain;

  frame_input u_frame_input (
    .clk         (clk),
    .test_mode   (test_mode),
    .capture     (capture),
    .in_i        (in_i),
    .in_q        (in_q),
    .in_gain     (in_gain),
    .sample_i    (sample_i),
    .sample_q    (sample_q),
    .sample_gain (sample_gain)
  );

  // NCO bank and references
  logic [255:0] trim;
  logic         ref_valid;
  logic [2:0]   ref_slot;
  logic         ref_bank;
  logic [9:0]   ref_cos;
  logic [9:0]   ref_sin;
  logic [19:0]  product_ref;
  logic [19:0]  gradient_ref;

  nco_bank u_nco_bank (
    .clk          (clk),
    .rst_n        (datapath_rst_n),
    .run          (nco_run),
    .base_inc     (base_inc),
    .trim         (trim),
    .sample_valid (sample_valid),
    .sample_tone  (sample_tone),
    .sample_slot  (sample_slot),
    .sample_bank  (sample_bank),
    .ref_valid    (ref_valid),
    .ref_slot     (ref_slot),
    .ref_bank     (ref_bank),
    .ref_cos      (ref_cos),
    .ref_sin      (ref_sin)
  );

  reference_buffer #(
    .LANES (LANES)
  ) u_reference_buffer (
    .clk            (clk),
    .rst_n          (datapath_rst_n),
    .config_in      (frame_config_t'(cfg[FRAME_CONFIG_BITS-1:0])),
    .period_start   (period_start),
    .load_bank      (load_bank),
    .bank_config    (bank_config),
    .capture        (capture),
    .capture_bank   (capture_bank),
    .capture_parity (capture_parity),
    .frame_config   (frame_config),
    .ref_valid      (ref_valid),
    .ref_slot       (ref_slot),
    .ref_bank       (ref_bank),
    .ref_cos        (ref_cos),
    .ref_sin        (ref_sin),
    .sel_tone_slot  (sel_tone_slot),
    .sel_parity     (sel_parity),
    .sel_tone       (sel_tone),
    .product_ref    (product_ref),
    .gradient_ref   (gradient_ref)
  );

  // Lanes
  logic [C-1:0]      lane_rd_en [LANES];
  logic [7:0]        lane_rd_addr [LANES];
  logic [C*32-1:0]   lane_rd_data [LANES];
  logic [C-1:0]      lane_wr_en [LANES];
  logic [7:0]        lane_wr_addr [LANES];
  logic [31:0]       lane_wr_data [LANES];
  logic [LANES-1:0]  lane_err_valid;
  logic [2:0]        lane_err_channel [LANES];
  logic [LANES*16-1:0] err_i;
  logic [LANES*16-1:0] err_q;
  logic [LANES-1:0]  lane_rot_valid;
  logic [LANES*42-1:0] rot;
  logic [2:0]        lane_rot_slot [LANES];
  logic [2:0]        lane_rot_tone [LANES];
  logic [LANES-1:0]  lane_rot_first;
  logic [LANES-1:0]  lane_rot_last;
  logic [5:0]        lane_rot_kp [LANES];
  logic [5:0]        lane_rot_ki [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lms_lane #(
      .LANES (LANES)
    ) u_lms_lane (
      .clk           (clk),
      .rst_n         (datapath_rst_n),
      .sel_valid     (sel_valid),
      .sel_channel   (sel_channel),
      .sel_tone_slot (sel_tone_slot),
      .sel_parity    (sel_parity),
      .sel_tone      (sel_tone),
      .sample_i      (sample_i[14*C*l +: 14*C]),
      .sample_q      (sample_q[14*C*l +: 14*C]),
      .sample_gain   (sample_gain[5*C*l +: 5*C]),
      .frame_config  (frame_config),
      .frame_update  (frame_update),
      .frame_cancel  (frame_cancel),
      .product_ref   (product_ref),
      .gradient_ref  (gradient_ref),
      .rd_en         (lane_rd_en[l]),
      .rd_addr       (lane_rd_addr[l]),
      .rd_data       (lane_rd_data[l]),
      .wr_en         (lane_wr_en[l]),
      .wr_addr       (lane_wr_addr[l]),
      .wr_data       (lane_wr_data[l]),
      .err_valid     (lane_err_valid[l]),
      .err_channel   (lane_err_channel[l]),
      .err_i         (err_i[16*l +: 16]),
      .err_q         (err_q[16*l +: 16]),
      .rot_valid     (lane_rot_valid[l]),
      .rot           (rot[42*l +: 42]),
      .rot_slot      (lane_rot_slot[l]),
      .rot_tone      (lane_rot_tone[l]),
      .rot_first     (lane_rot_first[l]),
      .rot_last      (lane_rot_last[l]),
      .rot_kp        (lane_rot_kp[l]),
      .rot_ki        (lane_rot_ki[l])
    );
  end

  // Weight memories, channel c on lane c / C
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    localparam int LANE = c / C;
    localparam int SLOT = c % C;

    weight_memory u_weight_memory (
      .clk             (clk),
      .rst_n           (datapath_rst_n),
      .test_mode       (test_mode),
      .rd_en           (lane_rd_en[LANE][SLOT]),
      .rd_addr         (lane_rd_addr[LANE]),
      .rd_data         (lane_rd_data[LANE][32*SLOT +: 32]),
      .wr_en           (lane_wr_en[LANE][SLOT]),
      .wr_addr         (lane_wr_addr[LANE]),
      .wr_data         (lane_wr_data[LANE]),
      .clear_en        (clear_en),
      .clear_addr      (clear_addr),
      .bist_en         (bist_en),
      .bist_read       (bist_read),
      .bist_write      (bist_write),
      .bist_addr       (bist_addr),
      .bist_data       (bist_data),
      .bist_compare    (bist_compare),
      .bist_clear_fail (bist_clear_fail),
      .bist_fail       (bist_fail[c])
    );
  end

  // Frequency loop, driven by the lanes in lockstep
  frequency_loop #(
    .LANES (LANES)
  ) u_frequency_loop (
    .clk       (clk),
    .rst_n     (datapath_rst_n),
    .rot_valid (lane_rot_valid[0]),
    .rot       (rot),
    .rot_slot  (lane_rot_slot[0]),
    .rot_tone  (lane_rot_tone[0]),
    .rot_first (lane_rot_first[0]),
    .rot_last  (lane_rot_last[0]),
    .kp        (lane_rot_kp[0]),
    .ki        (lane_rot_ki[0]),
    .trim      (trim)
  );

  // Output register
  frame_output #(
    .LANES (LANES)
  ) u_frame_output (
    .clk         (clk),
    .rst_n       (datapath_rst_n),
    .test_mode   (test_mode),
    .err_valid   (lane_err_valid[0]),
    .err_channel (lane_err_channel[0]),
    .err_i       (err_i),
    .err_q       (err_q),
    .out_valid   (out_valid),
    .out_i       (out_i),
    .out_q       (out_q)
  );

endmodule
