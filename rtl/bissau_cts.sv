module bissau_cts (
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // links
  input  logic        rx_clk0,
  input  logic        rx_rst_n0,
  input  logic [19:0] rx_data0,
  output logic        rx_sync_n0,
  input  logic        rx_clk1,
  input  logic        rx_rst_n1,
  input  logic [19:0] rx_data1,
  output logic        rx_sync_n1,
  input  logic        rx_clk2,
  input  logic        rx_rst_n2,
  input  logic [19:0] rx_data2,
  output logic        rx_sync_n2,
  input  logic        rx_clk3,
  input  logic        rx_rst_n3,
  input  logic [19:0] rx_data3,
  output logic        rx_sync_n3,
  input  logic        rx_clk4,
  input  logic        rx_rst_n4,
  input  logic [19:0] rx_data4,
  output logic        rx_sync_n4,
  input  logic        rx_clk5,
  input  logic        rx_rst_n5,
  input  logic [19:0] rx_data5,
  output logic        rx_sync_n5,
  input  logic        rx_clk6,
  input  logic        rx_rst_n6,
  input  logic [19:0] rx_data6,
  output logic        rx_sync_n6,
  input  logic        rx_clk7,
  input  logic        rx_rst_n7,
  input  logic [19:0] rx_data7,
  output logic        rx_sync_n7,
  input  logic         sysref,

  // register bus
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // sequencer
  input  logic         seq_phase,
  input  logic         seq_blank,

  // readout
  output logic [63:0]  ro_data,
  output logic         ro_valid,
  output logic         ro_last,
  input  logic         ro_ready,

  // continuum detector pass-through
  input  logic [127:0] cd_in_data,
  input  logic         cd_in_valid,
  output logic [127:0] cd_out_data,
  output logic         cd_out_valid
);

  logic core_clock;
  logic axi_clock;
  logic core_reset_n;
  logic axi_reset_n;

  logic        rd_req_toggle;
  logic [15:0] rd_address;
  logic        rd_ack_toggle;
  logic [31:0] rd_data;
  logic        rd_error;
  logic        wr_req_toggle;
  logic [15:0] wr_address;
  logic [31:0] wr_data;
  logic [3:0]  wr_strobe;
  logic        wr_ack_toggle;
  logic        wr_error;

  logic        table_en;
  logic        table_we;
  logic        table_spec;
  logic [7:0]  table_address;
  logic [63:0] table_wdata;
  logic        chirp_read;
  logic [7:0]  chirp_address;
  logic [63:0] chirp_word;
  logic        spec_read;
  logic [7:0]  spec_address;
  logic [63:0] spec_word;

  logic        run;
  logic        start;
  logic [15:0] int_length;
  logic [7:0]  lane_enable;
  logic [6:0]  release_delay;
  logic [9:0]  seq_delay;
  logic        descramble;

  logic        sysref_captured;
  logic        aligned;
  logic        relinking;
  logic [9:0]  cycle;
  logic        sysref_edge;
  logic        sysref_new_phase;
  logic        sysref_phase_error;

  logic [31:0] centre_chirp;
  logic [31:0] centre_spec;
  logic        centre_block;
  logic        centre_release;
  logic        centre_link;
  logic        block_start;
  logic        window_valid;
  logic        window_phase;

  logic [7:0][31:0] lane_chirp;
  logic [7:0][31:0] lane_spec;
  logic [7:0]       lane_block;
  logic [7:0]       lane_release;
  logic [7:0]       lane_link;
  logic [7:0]       pw_valid;
  logic [7:0][7:0]  pw_channel;
  logic [7:0][23:0] pw_data;
  logic [7:0]       link_up;
  logic [7:0]       lane_running;
  logic [7:0]       eb_error;
  logic [7:0]       code_error;
  logic [7:0][1:0]  lane_scan_out;

  logic             accumulate;
  logic [63:0]      stream_data;
  logic             stream_last;
  logic             stream_valid;
  logic             stream_ready;
  logic [7:0]       lane_accumulate;
  logic             phase_on;
  logic             clear;
  logic [7:0]       drain_read;
  logic [7:0]       sweep_address;
  logic [7:0]       power_seen;
  logic [7:0][63:0] lane_word;
  logic             clearing;
  logic             draining;
  logic [15:0]      dropped;
  logic [15:0]      periods;

  logic [127:0] cd_middle_data;
  logic         cd_middle_valid;

  // scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // clocks and resets
  cts_clock_control u_clock_control (
    .core_clk    (core_clk),
    .axi_clk     (axi_clk),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n),
    .axi_rst_n   (axi_rst_n),
    .core_clock  (core_clock),
    .axi_clock   (axi_clock),
    .core_reset_n(core_reset_n),
    .axi_reset_n (axi_reset_n)
  );

  // register bus
  cts_axi_slave u_axi_slave (
    .clk          (axi_clock),
    .rst_n        (axi_reset_n),
    .core_reset_n (core_reset_n),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .rd_req_toggle(rd_req_toggle),
    .rd_address   (rd_address),
    .rd_ack_toggle(rd_ack_toggle),
    .rd_data      (rd_data),
    .rd_error     (rd_error),
    .wr_req_toggle(wr_req_toggle),
    .wr_address   (wr_address),
    .wr_data      (wr_data),
    .wr_strobe    (wr_strobe),
    .wr_ack_toggle(wr_ack_toggle),
    .wr_error     (wr_error)
  );

  cts_registers u_registers (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .rd_req_toggle     (rd_req_toggle),
    .rd_address        (rd_address),
    .rd_ack_toggle     (rd_ack_toggle),
    .rd_data           (rd_data),
    .rd_error          (rd_error),
    .wr_req_toggle     (wr_req_toggle),
    .wr_address        (wr_address),
    .wr_data           (wr_data),
    .wr_strobe         (wr_strobe),
    .wr_ack_toggle     (wr_ack_toggle),
    .wr_error          (wr_error),
    .table_en          (table_en),
    .table_we          (table_we),
    .table_spec        (table_spec),
    .table_address     (table_address),
    .table_wdata       (table_wdata),
    .chirp_word        (chirp_word),
    .spec_word         (spec_word),
    .run               (run),
    .start             (start),
    .int_length        (int_length),
    .lane_enable       (lane_enable),
    .release_delay     (release_delay),
    .seq_delay         (seq_delay),
    .descramble        (descramble),
    .clearing          (clearing),
    .draining          (draining),
    .aligned           (aligned),
    .relinking         (relinking),
    .link_up           (link_up),
    .lane_running      (lane_running),
    .eb_error          (eb_error),
    .code_error        (code_error),
    .sysref_edge       (sysref_edge),
    .sysref_new_phase  (sysref_new_phase),
    .sysref_phase_error(sysref_phase_error),
    .dropped           (dropped),
    .periods           (periods)
  );

  // coefficient tables
  cts_tables u_tables (
    .clk           (core_clock),
    .test_enable   (scan_en),
    .run           (run),
    .access_en     (table_en),
    .access_we     (table_we),
    .access_spec   (table_spec),
    .access_address(table_address),
    .access_wdata  (table_wdata),
    .chirp_read    (chirp_read),
    .chirp_address (chirp_address),
    .spec_read     (spec_read),
    .spec_address  (spec_address),
    .chirp_word    (chirp_word),
    .spec_word     (spec_word)
  );

  // SYSREF and multiframe clock
  cts_sysref_capture u_sysref_capture (
    .clk     (core_clock),
    .sysref  (sysref),
    .captured(sysref_captured)
  );

  cts_sysref u_sysref (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .sysref_captured(sysref_captured),
    .run            (run),
    .release_delay  (release_delay),
    .aligned        (aligned),
    .relinking      (relinking),
    .cycle          (cycle),
    .edge_seen      (sysref_edge),
    .edge_new_phase (sysref_new_phase),
    .phase_error    (sysref_phase_error)
  );

  // broadcast to the lanes
  cts_broadcast u_broadcast (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .run          (run),
    .aligned      (aligned),
    .relinking    (relinking),
    .cycle        (cycle),
    .chirp_read   (chirp_read),
    .chirp_address(chirp_address),
    .chirp_word   (chirp_word),
    .spec_read    (spec_read),
    .spec_address (spec_address),
    .spec_word    (spec_word),
    .bc_chirp     (centre_chirp),
    .bc_spec      (centre_spec),
    .bc_block     (centre_block),
    .bc_release   (centre_release),
    .bc_link      (centre_link),
    .block_start  (block_start)
  );

  cts_broadcast_stage u_bc_stage0 (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .chirp_in   (centre_chirp),
    .spec_in    (centre_spec),
    .block_in   (centre_block),
    .release_in (centre_release),
    .link_in    (centre_link),
    .chirp_out  (lane_chirp[0]),
    .spec_out   (lane_spec[0]),
    .block_out  (lane_block[0]),
    .release_out(lane_release[0]),
    .link_out   (lane_link[0])
  );

  cts_broadcast_stage u_bc_stage1 (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .chirp_in   (centre_chirp),
    .spec_in    (centre_spec),
    .block_in   (centre_block),
    .release_in (centre_release),
    .link_in    (centre_link),
    .chirp_out  (lane_chirp[1]),
    .spec_out   (lane_spec[1]),
    .block_out  (lane_block[1]),
    .release_out(lane_release[1]),
    .link_out   (lane_link[1])
  );

  cts_broadcast_stage u_bc_stage2 (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .chirp_in   (centre_chirp),
    .spec_in    (centre_spec),
    .block_in   (centre_block),
    .release_in (centre_release),
    .link_in    (centre_link),
    .chirp_out  (lane_chirp[2]),
    .spec_out   (lane_spec[2]),
    .block_out  (lane_block[2]),
    .release_out(lane_release[2]),
    .link_out   (lane_link[2])
  );

  cts_broadcast_stage u_bc_stage3 (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .chirp_in   (centre_chirp),
    .spec_in    (centre_spec),
    .block_in   (centre_block),
    .release_in (centre_release),
    .link_in    (centre_link),
    .chirp_out  (lane_chirp[3]),
    .spec_out   (lane_spec[3]),
    .block_out  (lane_block[3]),
    .release_out(lane_release[3]),
    .link_out   (lane_link[3])
  );

  cts_broadcast_stage u_bc_stage4 (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .chirp_in   (centre_chirp),
    .spec_in    (centre_spec),
    .block_in   (centre_block),
    .release_in (centre_release),
    .link_in    (centre_link),
    .chirp_out  (lane_chirp[4]),
    .spec_out   (lane_spec[4]),
    .block_out  (lane_block[4]),
    .release_out(lane_release[4]),
    .link_out   (lane_link[4])
  );

  cts_broadcast_stage u_bc_stage5 (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .chirp_in   (centre_chirp),
    .spec_in    (centre_spec),
    .block_in   (centre_block),
    .release_in (centre_release),
    .link_in    (centre_link),
    .chirp_out  (lane_chirp[5]),
    .spec_out   (lane_spec[5]),
    .block_out  (lane_block[5]),
    .release_out(lane_release[5]),
    .link_out   (lane_link[5])
  );

  cts_broadcast_stage u_bc_stage6 (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .chirp_in   (centre_chirp),
    .spec_in    (centre_spec),
    .block_in   (centre_block),
    .release_in (centre_release),
    .link_in    (centre_link),
    .chirp_out  (lane_chirp[6]),
    .spec_out   (lane_spec[6]),
    .block_out  (lane_block[6]),
    .release_out(lane_release[6]),
    .link_out   (lane_link[6])
  );

  cts_broadcast_stage u_bc_stage7 (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .chirp_in   (centre_chirp),
    .spec_in    (centre_spec),
    .block_in   (centre_block),
    .release_in (centre_release),
    .link_in    (centre_link),
    .chirp_out  (lane_chirp[7]),
    .spec_out   (lane_spec[7]),
    .block_out  (lane_block[7]),
    .release_out(lane_release[7]),
    .link_out   (lane_link[7])
  );

  // lanes

  cts_lane u_lane0 (
    .core_clk      (core_clock),
    .core_rst_n    (core_reset_n),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (lane_scan_out[0]),
    .rx_clk        (rx_clk0),
    .rx_rst_n      (rx_rst_n0),
    .rx_data       (rx_data0),
    .rx_sync_n     (rx_sync_n0),
    .bc_chirp      (lane_chirp[0]),
    .bc_spec       (lane_spec[0]),
    .bc_block      (lane_block[0]),
    .bc_release    (lane_release[0]),
    .bc_link       (lane_link[0]),
    .cfg_enable    (lane_enable[0]),
    .cfg_descramble(descramble),
    .pw_valid      (pw_valid[0]),
    .pw_channel    (pw_channel[0]),
    .pw_data       (pw_data[0]),
    .st_link_up    (link_up[0]),
    .st_running    (lane_running[0]),
    .st_eb_error   (eb_error[0]),
    .st_code_error (code_error[0])
  );

  cts_lane u_lane1 (
    .core_clk      (core_clock),
    .core_rst_n    (core_reset_n),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (lane_scan_out[1]),
    .rx_clk        (rx_clk1),
    .rx_rst_n      (rx_rst_n1),
    .rx_data       (rx_data1),
    .rx_sync_n     (rx_sync_n1),
    .bc_chirp      (lane_chirp[1]),
    .bc_spec       (lane_spec[1]),
    .bc_block      (lane_block[1]),
    .bc_release    (lane_release[1]),
    .bc_link       (lane_link[1]),
    .cfg_enable    (lane_enable[1]),
    .cfg_descramble(descramble),
    .pw_valid      (pw_valid[1]),
    .pw_channel    (pw_channel[1]),
    .pw_data       (pw_data[1]),
    .st_link_up    (link_up[1]),
    .st_running    (lane_running[1]),
    .st_eb_error   (eb_error[1]),
    .st_code_error (code_error[1])
  );

  cts_lane u_lane2 (
    .core_clk      (core_clock),
    .core_rst_n    (core_reset_n),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (lane_scan_out[2]),
    .rx_clk        (rx_clk2),
    .rx_rst_n      (rx_rst_n2),
    .rx_data       (rx_data2),
    .rx_sync_n     (rx_sync_n2),
    .bc_chirp      (lane_chirp[2]),
    .bc_spec       (lane_spec[2]),
    .bc_block      (lane_block[2]),
    .bc_release    (lane_release[2]),
    .bc_link       (lane_link[2]),
    .cfg_enable    (lane_enable[2]),
    .cfg_descramble(descramble),
    .pw_valid      (pw_valid[2]),
    .pw_channel    (pw_channel[2]),
    .pw_data       (pw_data[2]),
    .st_link_up    (link_up[2]),
    .st_running    (lane_running[2]),
    .st_eb_error   (eb_error[2]),
    .st_code_error (code_error[2])
  );

  cts_lane u_lane3 (
    .core_clk      (core_clock),
    .core_rst_n    (core_reset_n),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (lane_scan_out[3]),
    .rx_clk        (rx_clk3),
    .rx_rst_n      (rx_rst_n3),
    .rx_data       (rx_data3),
    .rx_sync_n     (rx_sync_n3),
    .bc_chirp      (lane_chirp[3]),
    .bc_spec       (lane_spec[3]),
    .bc_block      (lane_block[3]),
    .bc_release    (lane_release[3]),
    .bc_link       (lane_link[3]),
    .cfg_enable    (lane_enable[3]),
    .cfg_descramble(descramble),
    .pw_valid      (pw_valid[3]),
    .pw_channel    (pw_channel[3]),
    .pw_data       (pw_data[3]),
    .st_link_up    (link_up[3]),
    .st_running    (lane_running[3]),
    .st_eb_error   (eb_error[3]),
    .st_code_error (code_error[3])
  );

  cts_lane u_lane4 (
    .core_clk      (core_clock),
    .core_rst_n    (core_reset_n),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (lane_scan_out[4]),
    .rx_clk        (rx_clk4),
    .rx_rst_n      (rx_rst_n4),
    .rx_data       (rx_data4),
    .rx_sync_n     (rx_sync_n4),
    .bc_chirp      (lane_chirp[4]),
    .bc_spec       (lane_spec[4]),
    .bc_block      (lane_block[4]),
    .bc_release    (lane_release[4]),
    .bc_link       (lane_link[4]),
    .cfg_enable    (lane_enable[4]),
    .cfg_descramble(descramble),
    .pw_valid      (pw_valid[4]),
    .pw_channel    (pw_channel[4]),
    .pw_data       (pw_data[4]),
    .st_link_up    (link_up[4]),
    .st_running    (lane_running[4]),
    .st_eb_error   (eb_error[4]),
    .st_code_error (code_error[4])
  );

  cts_lane u_lane5 (
    .core_clk      (core_clock),
    .core_rst_n    (core_reset_n),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (lane_scan_out[5]),
    .rx_clk        (rx_clk5),
    .rx_rst_n      (rx_rst_n5),
    .rx_data       (rx_data5),
    .rx_sync_n     (rx_sync_n5),
    .bc_chirp      (lane_chirp[5]),
    .bc_spec       (lane_spec[5]),
    .bc_block      (lane_block[5]),
    .bc_release    (lane_release[5]),
    .bc_link       (lane_link[5]),
    .cfg_enable    (lane_enable[5]),
    .cfg_descramble(descramble),
    .pw_valid      (pw_valid[5]),
    .pw_channel    (pw_channel[5]),
    .pw_data       (pw_data[5]),
    .st_link_up    (link_up[5]),
    .st_running    (lane_running[5]),
    .st_eb_error   (eb_error[5]),
    .st_code_error (code_error[5])
  );

  cts_lane u_lane6 (
    .core_clk      (core_clock),
    .core_rst_n    (core_reset_n),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (lane_scan_out[6]),
    .rx_clk        (rx_clk6),
    .rx_rst_n      (rx_rst_n6),
    .rx_data       (rx_data6),
    .rx_sync_n     (rx_sync_n6),
    .bc_chirp      (lane_chirp[6]),
    .bc_spec       (lane_spec[6]),
    .bc_block      (lane_block[6]),
    .bc_release    (lane_release[6]),
    .bc_link       (lane_link[6]),
    .cfg_enable    (lane_enable[6]),
    .cfg_descramble(descramble),
    .pw_valid      (pw_valid[6]),
    .pw_channel    (pw_channel[6]),
    .pw_data       (pw_data[6]),
    .st_link_up    (link_up[6]),
    .st_running    (lane_running[6]),
    .st_eb_error   (eb_error[6]),
    .st_code_error (code_error[6])
  );

  cts_lane u_lane7 (
    .core_clk      (core_clock),
    .core_rst_n    (core_reset_n),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (lane_scan_out[7]),
    .rx_clk        (rx_clk7),
    .rx_rst_n      (rx_rst_n7),
    .rx_data       (rx_data7),
    .rx_sync_n     (rx_sync_n7),
    .bc_chirp      (lane_chirp[7]),
    .bc_spec       (lane_spec[7]),
    .bc_block      (lane_block[7]),
    .bc_release    (lane_release[7]),
    .bc_link       (lane_link[7]),
    .cfg_enable    (lane_enable[7]),
    .cfg_descramble(descramble),
    .pw_valid      (pw_valid[7]),
    .pw_channel    (pw_channel[7]),
    .pw_data       (pw_data[7]),
    .st_link_up    (link_up[7]),
    .st_running    (lane_running[7]),
    .st_eb_error   (eb_error[7]),
    .st_code_error (code_error[7])
  );

  // sequencer
  cts_sequencer_flags u_sequencer_flags (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .seq_phase   (seq_phase),
    .seq_blank   (seq_blank),
    .seq_delay   (seq_delay),
    .cycle       (cycle),
    .window_valid(window_valid),
    .window_phase(window_phase)
  );

  // integrators
  assign lane_accumulate = {8{accumulate}} & lane_enable;

  cts_integrator u_integrator0 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .pw_valid     (pw_valid[0]),
    .pw_channel   (pw_channel[0]),
    .pw_data      (pw_data[0]),
    .accumulate   (lane_accumulate[0]),
    .phase_on     (phase_on),
    .clear        (clear),
    .drain_read   (drain_read[0]),
    .sweep_address(sweep_address),
    .power_seen   (power_seen[0]),
    .word         (lane_word[0])
  );

  cts_integrator u_integrator1 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .pw_valid     (pw_valid[1]),
    .pw_channel   (pw_channel[1]),
    .pw_data      (pw_data[1]),
    .accumulate   (lane_accumulate[1]),
    .phase_on     (phase_on),
    .clear        (clear),
    .drain_read   (drain_read[1]),
    .sweep_address(sweep_address),
    .power_seen   (power_seen[1]),
    .word         (lane_word[1])
  );

  cts_integrator u_integrator2 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .pw_valid     (pw_valid[2]),
    .pw_channel   (pw_channel[2]),
    .pw_data      (pw_data[2]),
    .accumulate   (lane_accumulate[2]),
    .phase_on     (phase_on),
    .clear        (clear),
    .drain_read   (drain_read[2]),
    .sweep_address(sweep_address),
    .power_seen   (power_seen[2]),
    .word         (lane_word[2])
  );

  cts_integrator u_integrator3 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .pw_valid     (pw_valid[3]),
    .pw_channel   (pw_channel[3]),
    .pw_data      (pw_data[3]),
    .accumulate   (lane_accumulate[3]),
    .phase_on     (phase_on),
    .clear        (clear),
    .drain_read   (drain_read[3]),
    .sweep_address(sweep_address),
    .power_seen   (power_seen[3]),
    .word         (lane_word[3])
  );

  cts_integrator u_integrator4 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .pw_valid     (pw_valid[4]),
    .pw_channel   (pw_channel[4]),
    .pw_data      (pw_data[4]),
    .accumulate   (lane_accumulate[4]),
    .phase_on     (phase_on),
    .clear        (clear),
    .drain_read   (drain_read[4]),
    .sweep_address(sweep_address),
    .power_seen   (power_seen[4]),
    .word         (lane_word[4])
  );

  cts_integrator u_integrator5 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .pw_valid     (pw_valid[5]),
    .pw_channel   (pw_channel[5]),
    .pw_data      (pw_data[5]),
    .accumulate   (lane_accumulate[5]),
    .phase_on     (phase_on),
    .clear        (clear),
    .drain_read   (drain_read[5]),
    .sweep_address(sweep_address),
    .power_seen   (power_seen[5]),
    .word         (lane_word[5])
  );

  cts_integrator u_integrator6 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .pw_valid     (pw_valid[6]),
    .pw_channel   (pw_channel[6]),
    .pw_data      (pw_data[6]),
    .accumulate   (lane_accumulate[6]),
    .phase_on     (phase_on),
    .clear        (clear),
    .drain_read   (drain_read[6]),
    .sweep_address(sweep_address),
    .power_seen   (power_seen[6]),
    .word         (lane_word[6])
  );

  cts_integrator u_integrator7 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .pw_valid     (pw_valid[7]),
    .pw_channel   (pw_channel[7]),
    .pw_data      (pw_data[7]),
    .accumulate   (lane_accumulate[7]),
    .phase_on     (phase_on),
    .clear        (clear),
    .drain_read   (drain_read[7]),
    .sweep_address(sweep_address),
    .power_seen   (power_seen[7]),
    .word         (lane_word[7])
  );

  // readout
  cts_readout u_readout (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .run          (run),
    .start        (start),
    .int_length   (int_length),
    .lane_enable  (lane_enable),
    .cycle        (cycle),
    .block_start  (block_start),
    .window_valid (window_valid),
    .window_phase (window_phase),
    .power_seen   (power_seen),
    .lane_word    (lane_word),
    .accumulate   (accumulate),
    .phase_on     (phase_on),
    .clear        (clear),
    .drain_read   (drain_read),
    .sweep_address(sweep_address),
    .clearing     (clearing),
    .draining     (draining),
    .dropped      (dropped),
    .periods      (periods),
    .ro_data      (stream_data),
    .ro_valid     (stream_valid),
    .ro_last      (stream_last),
    .ro_ready     (stream_ready)
  );

  // ro_ready arrives late from the east edge, so it stops at this buffer
  cts_stream_buffer u_ro_buffer (
    .clk      (core_clock),
    .rst_n    (core_reset_n),
    .in_data  (stream_data),
    .in_last  (stream_last),
    .in_valid (stream_valid),
    .in_ready (stream_ready),
    .out_data (ro_data),
    .out_last (ro_last),
    .out_valid(ro_valid),
    .out_ready(ro_ready)
  );

  // continuum detector pass-through
  cts_passthrough_stage u_cd_stage1 (
    .clk      (core_clock),
    .rst_n    (core_reset_n),
    .in_data  (cd_in_data),
    .in_valid (cd_in_valid),
    .out_data (cd_middle_data),
    .out_valid(cd_middle_valid)
  );

  cts_passthrough_stage u_cd_stage2 (
    .clk      (core_clock),
    .rst_n    (core_reset_n),
    .in_data  (cd_middle_data),
    .in_valid (cd_middle_valid),
    .out_data (cd_out_data),
    .out_valid(cd_out_valid)
  );

endmodule
