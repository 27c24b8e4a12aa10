// Demapper cluster: eight tiles on the switched supply under the always-on top.
module sdm_cluster (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          eq_smp_valid,
  input  logic [1399:0] eq_smp,
  output logic [399:0]  eq_dec,
  output logic          fec_llr_valid,
  output logic [1599:0] fec_llr,
  input  logic          apb_clk,
  input  logic          apb_rst_n,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  input  logic          pm_pdn_req,
  output logic          pm_pdn_ack,
  input  logic          pm_pwr_good,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [36:0]   scan_in,
  output logic [36:0]   scan_out
);

  // RESETS
  logic clk_rst_n;          // rst_n on clk
  logic apb_domain_rst_n;   // apb_rst_n on apb_clk
  logic both_rst_in_n;      // low only while both resets are asserted
  logic clk_power_rst_n;
  logic apb_power_rst_n;

  // POWER CONTROL
  (* keep *) logic clamp_enable;   // named in the UPF as the isolation signal
  logic       isolation_open;
  logic       isolation_open_seen;
  logic       run_request;
  logic       quiet_request;
  logic [2:0] power_state;
  logic       supply_seen;
  logic       shut_entry;
  logic       running_seen;
  logic       status_enable;
  logic [7:0] tile_clock_enable;
  logic [7:0] tile_reset_n;
  logic       accept;
  logic       return_enable;
  logic       datapath_open;
  logic       datapath_enable;
  logic       clk_rst_seen;       // clk_rst_n through a synchronizer
  logic       datapath_clk;
  logic       tiles_up;
  logic       tiles_quiet;
  logic       tiles_active;
  logic       tiles_running;

  // SETTINGS
  logic            load_request;
  logic            load_acknowledge;
  logic [1:0][2:0] applied;
  logic [1:0]      lane_track_en;
  logic [1:0][1:0] lane_llr_shift;

  // TILE SIDE
  logic [7:0]         tile_clk;
  logic               tile_smp_valid;
  logic [7:0][181:0]  tile_smp;
  logic [7:0][49:0]   tile_dec;
  logic [7:0]         tile_llr_valid;
  logic [7:0][199:0]  tile_llr;
  logic [7:0][31:0]   tile_status_word;
  logic [7:0][3:0]    tile_status_version;
  logic [7:0]         tile_status_toggle;
  logic [7:0][3:0]    tile_scan_out;

  // CLAMPED
  logic [7:0][49:0]   clamped_dec;
  logic [7:0]         clamped_llr_valid;
  logic [7:0][199:0]  clamped_llr;
  logic [7:0][31:0]   clamped_status_word;
  logic [7:0][3:0]    clamped_status_version;
  logic [7:0]         clamped_status_toggle;
  logic [7:0][3:0]    clamped_scan_out;

  // HELD STATUS
  logic [7:0][31:0]   copy_word;
  logic [7:0][3:0]    copy_version;
  logic [7:0]         copy_toggle;
  logic [7:0]         copy_start;

  // CAPTURED STATUS
  logic [7:0][31:0]   status_word;
  logic [7:0][3:0]    status_version;
  logic [7:0]         status_running;
  logic [7:0]         status_acknowledge;

  // RESET SYNCHRONIZERS
  sdm_reset_sync u_reset_sync_clk (
    .clk(clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(clk_rst_n)
  );

  // The register file's reset reaches the start of an apply, which loads registers of the power state, so it
  // asserts on an apb_clk edge.
  sdm_reset_sync #(.ASYNC_ASSERT(1'b0)) u_reset_sync_apb (
    .clk(apb_clk),
    .rst_in_n(apb_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(apb_domain_rst_n)
  );

  // The power state, the settings in use and the status copies and captures survive a reset of either domain alone.
  // A capture reset by apb_rst_n alone would restart its toggle synchronizer at 0 while the copy runs on, and a
  // toggle at 1 coming through would then take the copy without synchronization.
  assign both_rst_in_n = rst_n || apb_rst_n;

  sdm_reset_sync u_reset_sync_power_clk (
    .clk(clk),
    .rst_in_n(both_rst_in_n),
    .scan_mode(scan_mode),
    .rst_out_n(clk_power_rst_n)
  );

  sdm_reset_sync u_reset_sync_power_apb (
    .clk(apb_clk),
    .rst_in_n(both_rst_in_n),
    .scan_mode(scan_mode),
    .rst_out_n(apb_power_rst_n)
  );

  // POWER SEQUENCER
  sdm_power_seq u_power_seq (
    .apb_clk(apb_clk),
    .rst_n(apb_power_rst_n),
    .scan_mode(scan_mode),
    .pm_pdn_req(pm_pdn_req),
    .pm_pwr_good(pm_pwr_good),
    .tiles_up(tiles_up),
    .tiles_quiet(tiles_quiet),
    .tiles_active(tiles_active),
    .tiles_running(tiles_running),
    .clamp_enable(clamp_enable),
    .isolation_open(isolation_open),
    .run_request(run_request),
    .quiet_request(quiet_request),
    .pm_pdn_ack(pm_pdn_ack),
    .state(power_state),
    .supply_seen(supply_seen),
    .shut_entry(shut_entry),
    .running_seen(running_seen),
    .status_enable(status_enable)
  );

  // ISOLATION ON clk
  sdm_sync #(.RESET_VALUE(1'b0)) u_sync_isolation (
    .clk(clk),
    .rst_n(clk_power_rst_n),
    .data_in(isolation_open),
    .data_out(isolation_open_seen)
  );

  // TILE CONTROL
  sdm_tile_ctrl #(.TILES(8)) u_tile_ctrl (
    .clk(clk),
    .rst_n(clk_rst_n),
    .run_request(run_request),
    .quiet_request(quiet_request),
    .tile_clock_enable(tile_clock_enable),
    .tile_reset_n(tile_reset_n),
    .accept(accept),
    .return_enable(return_enable),
    .datapath_open(datapath_open),
    .report_up(tiles_up),
    .report_quiet(tiles_quiet),
    .report_active(tiles_active),
    .report_running(tiles_running)
  );

  // REGISTER FILE
  sdm_apb_regs u_apb_regs (
    .apb_clk(apb_clk),
    .rst_n(apb_domain_rst_n),
    .power_rst_n(apb_power_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .power_state(power_state),
    .supply_seen(supply_seen),
    .shut_entry(shut_entry),
    .running_seen(running_seen),
    .pdn_ack(pm_pdn_ack),
    .status_word(status_word),
    .status_version(status_version),
    .status_running(status_running),
    .load_request(load_request),
    .applied(applied),
    .load_acknowledge(load_acknowledge)
  );

  // SETTINGS IN USE
  sdm_settings_sync u_settings_sync (
    .clk(clk),
    .rst_n(clk_power_rst_n),
    .test_enable(scan_en),
    .load_request(load_request),
    .applied(applied),
    .load_acknowledge(load_acknowledge),
    .lane_track_en(lane_track_en),
    .lane_llr_shift(lane_llr_shift)
  );

  // DATAPATH CLOCK
  // The distribution and return registers stop while the tiles are off. The gate opens with the tile clocks and
  // closes with them, after HALT has held the return registers at zero. Their resets are synchronous, so the gate
  // also passes every edge while both resets are asserted, and the edges of a reset of rst_n alone until its
  // synchronizer has seen it, which makes them known. A rst_n held low in the low-power state then keeps the
  // datapath stopped.
  sdm_sync #(.RESET_VALUE(1'b0)) u_sync_reset_clk (
    .clk(clk),
    .rst_n(clk_power_rst_n),
    .data_in(clk_rst_n),
    .data_out(clk_rst_seen)
  );

  // STATUS COPY CLOCK
  // The copies hold while the isolation is closed, so their clock stops once each has seen it and has its last
  // load acknowledged.
  logic [7:0] copy_active;
  logic       status_copy_enable;
  logic       status_copy_clk;

  assign status_copy_enable = isolation_open_seen || (|copy_active) || !clk_power_rst_n;

  sdm_clock_gate u_clock_gate_status_copy (
    .clk(clk),
    .enable(status_copy_enable),
    .test_enable(scan_en),
    .gated_clk(status_copy_clk)
  );

  // ACKNOWLEDGE CLOCK
  logic [7:0] copy_held;
  logic       acknowledge_enable;
  logic       acknowledge_clk;

  assign acknowledge_enable = (|copy_held) || !clk_power_rst_n;

  sdm_clock_gate u_clock_gate_acknowledge (
    .clk(status_copy_clk),
    .enable(acknowledge_enable),
    .test_enable(scan_en),
    .gated_clk(acknowledge_clk)
  );

  assign datapath_enable = datapath_open || !clk_power_rst_n || (!clk_rst_n && clk_rst_seen);

  sdm_clock_gate u_clock_gate_datapath (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // DISTRIBUTION
  sdm_distribution u_distribution (
    .clk(datapath_clk),
    .rst_n(clk_rst_n),
    .accept(accept),
    .eq_smp_valid(eq_smp_valid),
    .eq_smp(eq_smp),
    .tile_smp_valid(tile_smp_valid),
    .tile_smp(tile_smp)
  );

  // RETURN
  sdm_return u_return (
    .clk(datapath_clk),
    .rst_n(clk_rst_n),
    .enable(return_enable),
    .tile_dec(clamped_dec),
    .tile_llr_valid(clamped_llr_valid),
    .tile_llr(clamped_llr),
    .eq_dec(eq_dec),
    .fec_llr_valid(fec_llr_valid),
    .fec_llr(fec_llr)
  );

  // TILE 0, LANE 0 QUARTER 0
  sdm_clock_gate u_clock_gate_0 (
    .clk(clk),
    .enable(tile_clock_enable[0]),
    .test_enable(scan_en),
    .gated_clk(tile_clk[0])
  );

  sdm_tile u_tile_0 (
    .clk(tile_clk[0]),
    .rst_n(tile_reset_n[0]),
    .smp_valid(tile_smp_valid),
    .smp(tile_smp[0]),
    .dec(tile_dec[0]),
    .llr_valid(tile_llr_valid[0]),
    .llr(tile_llr[0]),
    .cfg_track_en(lane_track_en[0]),
    .cfg_llr_shift(lane_llr_shift[0]),
    .sts_word(tile_status_word[0]),
    .sts_version(tile_status_version[0]),
    .sts_toggle(tile_status_toggle[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(tile_scan_out[0])
  );

  sdm_clamp #(.WIDTH(50)) u_clamp_dec_0 (
    .enable(clamp_enable),
    .data_in(tile_dec[0]),
    .data_out(clamped_dec[0])
  );

  sdm_clamp #(.WIDTH(201)) u_clamp_llr_0 (
    .enable(clamp_enable),
    .data_in({tile_llr_valid[0], tile_llr[0]}),
    .data_out({clamped_llr_valid[0], clamped_llr[0]})
  );

  sdm_clamp #(.WIDTH(37)) u_clamp_status_0 (
    .enable(clamp_enable),
    .data_in({tile_status_toggle[0], tile_status_version[0], tile_status_word[0]}),
    .data_out({clamped_status_toggle[0], clamped_status_version[0], clamped_status_word[0]})
  );

  sdm_clamp #(.WIDTH(4)) u_clamp_scan_0 (
    .enable(clamp_enable),
    .data_in(tile_scan_out[0]),
    .data_out(clamped_scan_out[0])
  );

  sdm_status_copy u_status_copy_0 (
    .clk(status_copy_clk),
    .acknowledge_clk(acknowledge_clk),
    .rst_n(clk_power_rst_n),
    .test_enable(scan_en),
    .running(tile_reset_n[0]),
    .isolation_open(isolation_open_seen),
    .word_in(clamped_status_word[0]),
    .version_in(clamped_status_version[0]),
    .toggle_in(clamped_status_toggle[0]),
    .acknowledge(status_acknowledge[0]),
    .word(copy_word[0]),
    .version(copy_version[0]),
    .toggle(copy_toggle[0]),
    .start(copy_start[0]),
    .active(copy_active[0]),
    .held(copy_held[0])
  );

  sdm_status_capture u_status_capture_0 (
    .apb_clk(apb_clk),
    .rst_n(apb_power_rst_n),
    .enable(status_enable),
    .word_in(copy_word[0]),
    .version_in(copy_version[0]),
    .start_in(copy_start[0]),
    .toggle_in(copy_toggle[0]),
    .word(status_word[0]),
    .version(status_version[0]),
    .armed(status_running[0]),
    .acknowledge(status_acknowledge[0])
  );

  // TILE 1, LANE 0 QUARTER 1
  sdm_clock_gate u_clock_gate_1 (
    .clk(clk),
    .enable(tile_clock_enable[1]),
    .test_enable(scan_en),
    .gated_clk(tile_clk[1])
  );

  sdm_tile u_tile_1 (
    .clk(tile_clk[1]),
    .rst_n(tile_reset_n[1]),
    .smp_valid(tile_smp_valid),
    .smp(tile_smp[1]),
    .dec(tile_dec[1]),
    .llr_valid(tile_llr_valid[1]),
    .llr(tile_llr[1]),
    .cfg_track_en(lane_track_en[0]),
    .cfg_llr_shift(lane_llr_shift[0]),
    .sts_word(tile_status_word[1]),
    .sts_version(tile_status_version[1]),
    .sts_toggle(tile_status_toggle[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(tile_scan_out[1])
  );

  sdm_clamp #(.WIDTH(50)) u_clamp_dec_1 (
    .enable(clamp_enable),
    .data_in(tile_dec[1]),
    .data_out(clamped_dec[1])
  );

  sdm_clamp #(.WIDTH(201)) u_clamp_llr_1 (
    .enable(clamp_enable),
    .data_in({tile_llr_valid[1], tile_llr[1]}),
    .data_out({clamped_llr_valid[1], clamped_llr[1]})
  );

  sdm_clamp #(.WIDTH(37)) u_clamp_status_1 (
    .enable(clamp_enable),
    .data_in({tile_status_toggle[1], tile_status_version[1], tile_status_word[1]}),
    .data_out({clamped_status_toggle[1], clamped_status_version[1], clamped_status_word[1]})
  );

  sdm_clamp #(.WIDTH(4)) u_clamp_scan_1 (
    .enable(clamp_enable),
    .data_in(tile_scan_out[1]),
    .data_out(clamped_scan_out[1])
  );

  sdm_status_copy u_status_copy_1 (
    .clk(status_copy_clk),
    .acknowledge_clk(acknowledge_clk),
    .rst_n(clk_power_rst_n),
    .test_enable(scan_en),
    .running(tile_reset_n[1]),
    .isolation_open(isolation_open_seen),
    .word_in(clamped_status_word[1]),
    .version_in(clamped_status_version[1]),
    .toggle_in(clamped_status_toggle[1]),
    .acknowledge(status_acknowledge[1]),
    .word(copy_word[1]),
    .version(copy_version[1]),
    .toggle(copy_toggle[1]),
    .start(copy_start[1]),
    .active(copy_active[1]),
    .held(copy_held[1])
  );

  sdm_status_capture u_status_capture_1 (
    .apb_clk(apb_clk),
    .rst_n(apb_power_rst_n),
    .enable(status_enable),
    .word_in(copy_word[1]),
    .version_in(copy_version[1]),
    .start_in(copy_start[1]),
    .toggle_in(copy_toggle[1]),
    .word(status_word[1]),
    .version(status_version[1]),
    .armed(status_running[1]),
    .acknowledge(status_acknowledge[1])
  );

  // TILE 2, LANE 0 QUARTER 2
  sdm_clock_gate u_clock_gate_2 (
    .clk(clk),
    .enable(tile_clock_enable[2]),
    .test_enable(scan_en),
    .gated_clk(tile_clk[2])
  );

  sdm_tile u_tile_2 (
    .clk(tile_clk[2]),
    .rst_n(tile_reset_n[2]),
    .smp_valid(tile_smp_valid),
    .smp(tile_smp[2]),
    .dec(tile_dec[2]),
    .llr_valid(tile_llr_valid[2]),
    .llr(tile_llr[2]),
    .cfg_track_en(lane_track_en[0]),
    .cfg_llr_shift(lane_llr_shift[0]),
    .sts_word(tile_status_word[2]),
    .sts_version(tile_status_version[2]),
    .sts_toggle(tile_status_toggle[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(tile_scan_out[2])
  );

  sdm_clamp #(.WIDTH(50)) u_clamp_dec_2 (
    .enable(clamp_enable),
    .data_in(tile_dec[2]),
    .data_out(clamped_dec[2])
  );

  sdm_clamp #(.WIDTH(201)) u_clamp_llr_2 (
    .enable(clamp_enable),
    .data_in({tile_llr_valid[2], tile_llr[2]}),
    .data_out({clamped_llr_valid[2], clamped_llr[2]})
  );

  sdm_clamp #(.WIDTH(37)) u_clamp_status_2 (
    .enable(clamp_enable),
    .data_in({tile_status_toggle[2], tile_status_version[2], tile_status_word[2]}),
    .data_out({clamped_status_toggle[2], clamped_status_version[2], clamped_status_word[2]})
  );

  sdm_clamp #(.WIDTH(4)) u_clamp_scan_2 (
    .enable(clamp_enable),
    .data_in(tile_scan_out[2]),
    .data_out(clamped_scan_out[2])
  );

  sdm_status_copy u_status_copy_2 (
    .clk(status_copy_clk),
    .acknowledge_clk(acknowledge_clk),
    .rst_n(clk_power_rst_n),
    .test_enable(scan_en),
    .running(tile_reset_n[2]),
    .isolation_open(isolation_open_seen),
    .word_in(clamped_status_word[2]),
    .version_in(clamped_status_version[2]),
    .toggle_in(clamped_status_toggle[2]),
    .acknowledge(status_acknowledge[2]),
    .word(copy_word[2]),
    .version(copy_version[2]),
    .toggle(copy_toggle[2]),
    .start(copy_start[2]),
    .active(copy_active[2]),
    .held(copy_held[2])
  );

  sdm_status_capture u_status_capture_2 (
    .apb_clk(apb_clk),
    .rst_n(apb_power_rst_n),
    .enable(status_enable),
    .word_in(copy_word[2]),
    .version_in(copy_version[2]),
    .start_in(copy_start[2]),
    .toggle_in(copy_toggle[2]),
    .word(status_word[2]),
    .version(status_version[2]),
    .armed(status_running[2]),
    .acknowledge(status_acknowledge[2])
  );

  // TILE 3, LANE 0 QUARTER 3
  sdm_clock_gate u_clock_gate_3 (
    .clk(clk),
    .enable(tile_clock_enable[3]),
    .test_enable(scan_en),
    .gated_clk(tile_clk[3])
  );

  sdm_tile u_tile_3 (
    .clk(tile_clk[3]),
    .rst_n(tile_reset_n[3]),
    .smp_valid(tile_smp_valid),
    .smp(tile_smp[3]),
    .dec(tile_dec[3]),
    .llr_valid(tile_llr_valid[3]),
    .llr(tile_llr[3]),
    .cfg_track_en(lane_track_en[0]),
    .cfg_llr_shift(lane_llr_shift[0]),
    .sts_word(tile_status_word[3]),
    .sts_version(tile_status_version[3]),
    .sts_toggle(tile_status_toggle[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(tile_scan_out[3])
  );

  sdm_clamp #(.WIDTH(50)) u_clamp_dec_3 (
    .enable(clamp_enable),
    .data_in(tile_dec[3]),
    .data_out(clamped_dec[3])
  );

  sdm_clamp #(.WIDTH(201)) u_clamp_llr_3 (
    .enable(clamp_enable),
    .data_in({tile_llr_valid[3], tile_llr[3]}),
    .data_out({clamped_llr_valid[3], clamped_llr[3]})
  );

  sdm_clamp #(.WIDTH(37)) u_clamp_status_3 (
    .enable(clamp_enable),
    .data_in({tile_status_toggle[3], tile_status_version[3], tile_status_word[3]}),
    .data_out({clamped_status_toggle[3], clamped_status_version[3], clamped_status_word[3]})
  );

  sdm_clamp #(.WIDTH(4)) u_clamp_scan_3 (
    .enable(clamp_enable),
    .data_in(tile_scan_out[3]),
    .data_out(clamped_scan_out[3])
  );

  sdm_status_copy u_status_copy_3 (
    .clk(status_copy_clk),
    .acknowledge_clk(acknowledge_clk),
    .rst_n(clk_power_rst_n),
    .test_enable(scan_en),
    .running(tile_reset_n[3]),
    .isolation_open(isolation_open_seen),
    .word_in(clamped_status_word[3]),
    .version_in(clamped_status_version[3]),
    .toggle_in(clamped_status_toggle[3]),
    .acknowledge(status_acknowledge[3]),
    .word(copy_word[3]),
    .version(copy_version[3]),
    .toggle(copy_toggle[3]),
    .start(copy_start[3]),
    .active(copy_active[3]),
    .held(copy_held[3])
  );

  sdm_status_capture u_status_capture_3 (
    .apb_clk(apb_clk),
    .rst_n(apb_power_rst_n),
    .enable(status_enable),
    .word_in(copy_word[3]),
    .version_in(copy_version[3]),
    .start_in(copy_start[3]),
    .toggle_in(copy_toggle[3]),
    .word(status_word[3]),
    .version(status_version[3]),
    .armed(status_running[3]),
    .acknowledge(status_acknowledge[3])
  );

  // TILE 4, LANE 1 QUARTER 0
  sdm_clock_gate u_clock_gate_4 (
    .clk(clk),
    .enable(tile_clock_enable[4]),
    .test_enable(scan_en),
    .gated_clk(tile_clk[4])
  );

  sdm_tile u_tile_4 (
    .clk(tile_clk[4]),
    .rst_n(tile_reset_n[4]),
    .smp_valid(tile_smp_valid),
    .smp(tile_smp[4]),
    .dec(tile_dec[4]),
    .llr_valid(tile_llr_valid[4]),
    .llr(tile_llr[4]),
    .cfg_track_en(lane_track_en[1]),
    .cfg_llr_shift(lane_llr_shift[1]),
    .sts_word(tile_status_word[4]),
    .sts_version(tile_status_version[4]),
    .sts_toggle(tile_status_toggle[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(tile_scan_out[4])
  );

  sdm_clamp #(.WIDTH(50)) u_clamp_dec_4 (
    .enable(clamp_enable),
    .data_in(tile_dec[4]),
    .data_out(clamped_dec[4])
  );

  sdm_clamp #(.WIDTH(201)) u_clamp_llr_4 (
    .enable(clamp_enable),
    .data_in({tile_llr_valid[4], tile_llr[4]}),
    .data_out({clamped_llr_valid[4], clamped_llr[4]})
  );

  sdm_clamp #(.WIDTH(37)) u_clamp_status_4 (
    .enable(clamp_enable),
    .data_in({tile_status_toggle[4], tile_status_version[4], tile_status_word[4]}),
    .data_out({clamped_status_toggle[4], clamped_status_version[4], clamped_status_word[4]})
  );

  sdm_clamp #(.WIDTH(4)) u_clamp_scan_4 (
    .enable(clamp_enable),
    .data_in(tile_scan_out[4]),
    .data_out(clamped_scan_out[4])
  );

  sdm_status_copy u_status_copy_4 (
    .clk(status_copy_clk),
    .acknowledge_clk(acknowledge_clk),
    .rst_n(clk_power_rst_n),
    .test_enable(scan_en),
    .running(tile_reset_n[4]),
    .isolation_open(isolation_open_seen),
    .word_in(clamped_status_word[4]),
    .version_in(clamped_status_version[4]),
    .toggle_in(clamped_status_toggle[4]),
    .acknowledge(status_acknowledge[4]),
    .word(copy_word[4]),
    .version(copy_version[4]),
    .toggle(copy_toggle[4]),
    .start(copy_start[4]),
    .active(copy_active[4]),
    .held(copy_held[4])
  );

  sdm_status_capture u_status_capture_4 (
    .apb_clk(apb_clk),
    .rst_n(apb_power_rst_n),
    .enable(status_enable),
    .word_in(copy_word[4]),
    .version_in(copy_version[4]),
    .start_in(copy_start[4]),
    .toggle_in(copy_toggle[4]),
    .word(status_word[4]),
    .version(status_version[4]),
    .armed(status_running[4]),
    .acknowledge(status_acknowledge[4])
  );

  // TILE 5, LANE 1 QUARTER 1
  sdm_clock_gate u_clock_gate_5 (
    .clk(clk),
    .enable(tile_clock_enable[5]),
    .test_enable(scan_en),
    .gated_clk(tile_clk[5])
  );

  sdm_tile u_tile_5 (
    .clk(tile_clk[5]),
    .rst_n(tile_reset_n[5]),
    .smp_valid(tile_smp_valid),
    .smp(tile_smp[5]),
    .dec(tile_dec[5]),
    .llr_valid(tile_llr_valid[5]),
    .llr(tile_llr[5]),
    .cfg_track_en(lane_track_en[1]),
    .cfg_llr_shift(lane_llr_shift[1]),
    .sts_word(tile_status_word[5]),
    .sts_version(tile_status_version[5]),
    .sts_toggle(tile_status_toggle[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(tile_scan_out[5])
  );

  sdm_clamp #(.WIDTH(50)) u_clamp_dec_5 (
    .enable(clamp_enable),
    .data_in(tile_dec[5]),
    .data_out(clamped_dec[5])
  );

  sdm_clamp #(.WIDTH(201)) u_clamp_llr_5 (
    .enable(clamp_enable),
    .data_in({tile_llr_valid[5], tile_llr[5]}),
    .data_out({clamped_llr_valid[5], clamped_llr[5]})
  );

  sdm_clamp #(.WIDTH(37)) u_clamp_status_5 (
    .enable(clamp_enable),
    .data_in({tile_status_toggle[5], tile_status_version[5], tile_status_word[5]}),
    .data_out({clamped_status_toggle[5], clamped_status_version[5], clamped_status_word[5]})
  );

  sdm_clamp #(.WIDTH(4)) u_clamp_scan_5 (
    .enable(clamp_enable),
    .data_in(tile_scan_out[5]),
    .data_out(clamped_scan_out[5])
  );

  sdm_status_copy u_status_copy_5 (
    .clk(status_copy_clk),
    .acknowledge_clk(acknowledge_clk),
    .rst_n(clk_power_rst_n),
    .test_enable(scan_en),
    .running(tile_reset_n[5]),
    .isolation_open(isolation_open_seen),
    .word_in(clamped_status_word[5]),
    .version_in(clamped_status_version[5]),
    .toggle_in(clamped_status_toggle[5]),
    .acknowledge(status_acknowledge[5]),
    .word(copy_word[5]),
    .version(copy_version[5]),
    .toggle(copy_toggle[5]),
    .start(copy_start[5]),
    .active(copy_active[5]),
    .held(copy_held[5])
  );

  sdm_status_capture u_status_capture_5 (
    .apb_clk(apb_clk),
    .rst_n(apb_power_rst_n),
    .enable(status_enable),
    .word_in(copy_word[5]),
    .version_in(copy_version[5]),
    .start_in(copy_start[5]),
    .toggle_in(copy_toggle[5]),
    .word(status_word[5]),
    .version(status_version[5]),
    .armed(status_running[5]),
    .acknowledge(status_acknowledge[5])
  );

  // TILE 6, LANE 1 QUARTER 2
  sdm_clock_gate u_clock_gate_6 (
    .clk(clk),
    .enable(tile_clock_enable[6]),
    .test_enable(scan_en),
    .gated_clk(tile_clk[6])
  );

  sdm_tile u_tile_6 (
    .clk(tile_clk[6]),
    .rst_n(tile_reset_n[6]),
    .smp_valid(tile_smp_valid),
    .smp(tile_smp[6]),
    .dec(tile_dec[6]),
    .llr_valid(tile_llr_valid[6]),
    .llr(tile_llr[6]),
    .cfg_track_en(lane_track_en[1]),
    .cfg_llr_shift(lane_llr_shift[1]),
    .sts_word(tile_status_word[6]),
    .sts_version(tile_status_version[6]),
    .sts_toggle(tile_status_toggle[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(tile_scan_out[6])
  );

  sdm_clamp #(.WIDTH(50)) u_clamp_dec_6 (
    .enable(clamp_enable),
    .data_in(tile_dec[6]),
    .data_out(clamped_dec[6])
  );

  sdm_clamp #(.WIDTH(201)) u_clamp_llr_6 (
    .enable(clamp_enable),
    .data_in({tile_llr_valid[6], tile_llr[6]}),
    .data_out({clamped_llr_valid[6], clamped_llr[6]})
  );

  sdm_clamp #(.WIDTH(37)) u_clamp_status_6 (
    .enable(clamp_enable),
    .data_in({tile_status_toggle[6], tile_status_version[6], tile_status_word[6]}),
    .data_out({clamped_status_toggle[6], clamped_status_version[6], clamped_status_word[6]})
  );

  sdm_clamp #(.WIDTH(4)) u_clamp_scan_6 (
    .enable(clamp_enable),
    .data_in(tile_scan_out[6]),
    .data_out(clamped_scan_out[6])
  );

  sdm_status_copy u_status_copy_6 (
    .clk(status_copy_clk),
    .acknowledge_clk(acknowledge_clk),
    .rst_n(clk_power_rst_n),
    .test_enable(scan_en),
    .running(tile_reset_n[6]),
    .isolation_open(isolation_open_seen),
    .word_in(clamped_status_word[6]),
    .version_in(clamped_status_version[6]),
    .toggle_in(clamped_status_toggle[6]),
    .acknowledge(status_acknowledge[6]),
    .word(copy_word[6]),
    .version(copy_version[6]),
    .toggle(copy_toggle[6]),
    .start(copy_start[6]),
    .active(copy_active[6]),
    .held(copy_held[6])
  );

  sdm_status_capture u_status_capture_6 (
    .apb_clk(apb_clk),
    .rst_n(apb_power_rst_n),
    .enable(status_enable),
    .word_in(copy_word[6]),
    .version_in(copy_version[6]),
    .start_in(copy_start[6]),
    .toggle_in(copy_toggle[6]),
    .word(status_word[6]),
    .version(status_version[6]),
    .armed(status_running[6]),
    .acknowledge(status_acknowledge[6])
  );

  // TILE 7, LANE 1 QUARTER 3
  sdm_clock_gate u_clock_gate_7 (
    .clk(clk),
    .enable(tile_clock_enable[7]),
    .test_enable(scan_en),
    .gated_clk(tile_clk[7])
  );

  sdm_tile u_tile_7 (
    .clk(tile_clk[7]),
    .rst_n(tile_reset_n[7]),
    .smp_valid(tile_smp_valid),
    .smp(tile_smp[7]),
    .dec(tile_dec[7]),
    .llr_valid(tile_llr_valid[7]),
    .llr(tile_llr[7]),
    .cfg_track_en(lane_track_en[1]),
    .cfg_llr_shift(lane_llr_shift[1]),
    .sts_word(tile_status_word[7]),
    .sts_version(tile_status_version[7]),
    .sts_toggle(tile_status_toggle[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(tile_scan_out[7])
  );

  sdm_clamp #(.WIDTH(50)) u_clamp_dec_7 (
    .enable(clamp_enable),
    .data_in(tile_dec[7]),
    .data_out(clamped_dec[7])
  );

  sdm_clamp #(.WIDTH(201)) u_clamp_llr_7 (
    .enable(clamp_enable),
    .data_in({tile_llr_valid[7], tile_llr[7]}),
    .data_out({clamped_llr_valid[7], clamped_llr[7]})
  );

  sdm_clamp #(.WIDTH(37)) u_clamp_status_7 (
    .enable(clamp_enable),
    .data_in({tile_status_toggle[7], tile_status_version[7], tile_status_word[7]}),
    .data_out({clamped_status_toggle[7], clamped_status_version[7], clamped_status_word[7]})
  );

  sdm_clamp #(.WIDTH(4)) u_clamp_scan_7 (
    .enable(clamp_enable),
    .data_in(tile_scan_out[7]),
    .data_out(clamped_scan_out[7])
  );

  sdm_status_copy u_status_copy_7 (
    .clk(status_copy_clk),
    .acknowledge_clk(acknowledge_clk),
    .rst_n(clk_power_rst_n),
    .test_enable(scan_en),
    .running(tile_reset_n[7]),
    .isolation_open(isolation_open_seen),
    .word_in(clamped_status_word[7]),
    .version_in(clamped_status_version[7]),
    .toggle_in(clamped_status_toggle[7]),
    .acknowledge(status_acknowledge[7]),
    .word(copy_word[7]),
    .version(copy_version[7]),
    .toggle(copy_toggle[7]),
    .start(copy_start[7]),
    .active(copy_active[7]),
    .held(copy_held[7])
  );

  sdm_status_capture u_status_capture_7 (
    .apb_clk(apb_clk),
    .rst_n(apb_power_rst_n),
    .enable(status_enable),
    .word_in(copy_word[7]),
    .version_in(copy_version[7]),
    .start_in(copy_start[7]),
    .toggle_in(copy_toggle[7]),
    .word(status_word[7]),
    .version(status_version[7]),
    .armed(status_running[7]),
    .acknowledge(status_acknowledge[7])
  );

  // SCAN OUTPUTS
  // The top's own chains (32 to 36) are tied low until they are stitched.
  assign scan_out[31:0] = clamped_scan_out;
  assign scan_out[36:32] = '0;

endmodule
