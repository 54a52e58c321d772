module aude_pct #(
  parameter int LAGS_PER_PASS = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        lane0_clk,
  input  logic        lane0_rst_n,
  input  logic [11:0] lane0_data,
  input  logic        lane0_frame,
  input  logic        lane1_clk,
  input  logic        lane1_rst_n,
  input  logic [11:0] lane1_data,
  input  logic        lane1_frame,
  input  logic        lane2_clk,
  input  logic        lane2_rst_n,
  input  logic [11:0] lane2_data,
  input  logic        lane2_frame,
  input  logic        lane3_clk,
  input  logic        lane3_rst_n,
  input  logic [11:0] lane3_data,
  input  logic        lane3_frame,

  input  logic        ref_tvalid,
  output logic        ref_tready,
  input  logic [31:0] ref_tdata,
  input  logic        ref_tdest,
  input  logic        ref_tuser,

  output logic        cancel0_valid,
  output logic [55:0] cancel0_data,
  output logic        cancel1_valid,
  output logic [55:0] cancel1_data,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clock roots and test muxes
  logic core_clk_root;
  logic ring_clk_root;
  logic [3:0] lane_clk_root;
  logic [3:0] lane_clk_pin;
  logic [3:0] lane_rst_pin_n;
  logic [3:0][11:0] lane_data_pin;
  logic [3:0] lane_frame_pin;

  assign lane_clk_pin = {lane3_clk, lane2_clk, lane1_clk, lane0_clk};
  assign lane_rst_pin_n = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};
  assign lane_data_pin = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_frame_pin = {lane3_frame, lane2_frame, lane1_frame, lane0_frame};

  clock_mux u_core_clk_mux (
    .functional_clk(core_clk),
    .test_clk(ring_clk),
    .test_mode(test_mode),
    .clk_out(core_clk_root)
  );

  // in shift the ring and lane roots take the shift clock from the core root
  clock_mux u_ring_clk_mux (
    .functional_clk(ring_clk),
    .test_clk(core_clk_root),
    .test_mode(test_mode),
    .clk_out(ring_clk_root)
  );

  clock_mux u_lane0_clk_mux (
    .functional_clk(lane_clk_pin[0]),
    .test_clk(core_clk_root),
    .test_mode(test_mode),
    .clk_out(lane_clk_root[0])
  );

  clock_mux u_lane1_clk_mux (
    .functional_clk(lane_clk_pin[1]),
    .test_clk(core_clk_root),
    .test_mode(test_mode),
    .clk_out(lane_clk_root[1])
  );

  clock_mux u_lane2_clk_mux (
    .functional_clk(lane_clk_pin[2]),
    .test_clk(core_clk_root),
    .test_mode(test_mode),
    .clk_out(lane_clk_root[2])
  );

  clock_mux u_lane3_clk_mux (
    .functional_clk(lane_clk_pin[3]),
    .test_clk(core_clk_root),
    .test_mode(test_mode),
    .clk_out(lane_clk_root[3])
  );

  // reset synchronisers
  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic [3:0] lane_rst_sync_n;

  reset_sync u_core_rst_sync (
    .clk(core_clk_root),
    .async_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_sync_n)
  );

  reset_sync u_ring_rst_sync (
    .clk(ring_clk_root),
    .async_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n(ring_rst_sync_n)
  );

  reset_sync u_lane0_rst_sync (
    .clk(lane_clk_root[0]),
    .async_rst_n(lane_rst_pin_n[0]),
    .test_mode(test_mode),
    .rst_n(lane_rst_sync_n[0])
  );

  reset_sync u_lane1_rst_sync (
    .clk(lane_clk_root[1]),
    .async_rst_n(lane_rst_pin_n[1]),
    .test_mode(test_mode),
    .rst_n(lane_rst_sync_n[1])
  );

  reset_sync u_lane2_rst_sync (
    .clk(lane_clk_root[2]),
    .async_rst_n(lane_rst_pin_n[2]),
    .test_mode(test_mode),
    .rst_n(lane_rst_sync_n[2])
  );

  reset_sync u_lane3_rst_sync (
    .clk(lane_clk_root[3]),
    .async_rst_n(lane_rst_pin_n[3]),
    .test_mode(test_mode),
    .rst_n(lane_rst_sync_n[3])
  );

  // register bank signals
  logic        access_start;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic [31:0] time_count;
  logic [1:0]  slot_phase;
  logic        slot_start;
  logic [1:0]  chain_enable;
  logic [1:0]  track_enable;
  logic [1:0]  lag_enable;
  logic [3:0]  lane_enable;
  logic [3:0][2:0]  lane_deskew;
  logic [1:0][31:0] start_position;
  logic [1:0][31:0] host_step;
  logic [1:0][31:0] host_frequency;
  logic [1:0][31:0] host_rate;
  logic [1:0]       steer_host_write;
  logic [1:0][3:0]  dump_log2;
  logic [1:0][9:0]  lag_base;
  logic [1:0][3:0]  sweeps_per_group;
  logic [1:0][23:0] kf_q_delay;
  logic [1:0][23:0] kf_q_rate;
  logic [1:0][23:0] kf_r_delay;
  logic [1:0][23:0] kf_q_freq;
  logic [1:0][23:0] kf_q_frate;
  logic [1:0][23:0] kf_r_freq;
  logic [1:0][23:0] kf_p0;
  logic [1:0][7:0]  lag_address;
  logic [1:0]       lag_read_request;
  logic [1:0]       lag_read_valid;
  logic [1:0][31:0] lag_read_data;

  // lane signals
  logic [3:0]       lane_valid;
  logic [3:0][11:0] lane_sample;
  logic [3:0]       lane_sample_frame;
  logic [3:0]       lane_in_reset;
  logic [3:0][7:0]  lane_overflow_count;
  logic [3:0]       lane_overflow_event;
  logic [3:0][31:0] lane_mark_time;

  // reference ingress signals
  logic [1:0]       window_write;
  logic [1:0]       window_bank;
  logic [1:0][8:0]  window_write_address;
  logic [31:0]      window_write_data;
  logic [1:0][9:0]  write_pointer;
  logic [1:0][10:0] written_count;
  logic [1:0][9:0]  tuser_address;

  // chain signals
  logic [1:0]       rx_valid;
  logic [1:0][11:0] rx_i;
  logic [1:0][11:0] rx_q;
  logic [1:0]       rx_frame;
  logic [1:0]       aligned;
  logic [1:0]       slip_event;
  logic [1:0][15:0] slip_count;
  logic [1:0]       track_clk;
  logic [1:0]       lag_clk;
  logic [1:0]       lag_clock_enable;
  logic [1:0]       running;
  logic [1:0]       chain_start;
  logic [1:0]       slot_run;
  logic [1:0]       slot_first;
  logic [1:0]       steer_apply;
  logic [1:0][3:0]  dump_log2_active;
  logic [1:0]       farrow_read;
  logic [1:0][8:0]  farrow_even_address;
  logic [1:0][8:0]  farrow_odd_address;
  logic [1:0][31:0] farrow_even_word;
  logic [1:0][31:0] farrow_odd_word;
  logic [1:0][15:0] interp_i;
  logic [1:0][15:0] interp_q;
  logic [1:0][31:0] boundary_position;
  logic [1:0][31:0] active_step;
  logic [1:0][9:0]  window_delay;
  logic [1:0]       underrun;
  logic [1:0]       overrun;
  logic [1:0]       steer_late;
  logic [1:0]       record_valid;
  logic [1:0]       record_pair;
  logic [1:0]       record_first;
  logic [1:0][11:0] record_rx_i;
  logic [1:0][11:0] record_rx_q;
  logic [1:0][15:0] record_rep_i;
  logic [1:0][15:0] record_rep_q;
  logic [1:0]       beat_valid;
  logic [1:0]       derot_valid;
  logic [1:0]       derot_first;
  logic [1:0]       derot_pair;
  logic [1:0][7:0]  derot_i;
  logic [1:0][7:0]  derot_q;
  logic [1:0][31:0] active_frequency;
  logic [1:0][31:0] active_rate;
  logic [1:0]       dump_pulse;
  logic [1:0]       dump_valid;
  logic [1:0][31:0] early_re;
  logic [1:0][31:0] early_im;
  logic [1:0][31:0] prompt_re;
  logic [1:0][31:0] prompt_im;
  logic [1:0][31:0] late_re;
  logic [1:0][31:0] late_im;
  logic [1:0][31:0] prompt_sum_re;
  logic [1:0][31:0] prompt_sum_im;
  logic [1:0][31:0] dump_count;
  logic [1:0]       disc_request;
  logic [1:0]       disc_acknowledge;
  logic [1:0][15:0] e_tau;
  logic [1:0][15:0] e_phi;
  logic [1:0]       disc_valid;
  logic [1:0]       lag_read;
  logic [1:0][9:0]  lag_window_address;
  logic [1:0]       lag_word_valid;
  logic [1:0][31:0] lag_word;
  logic [1:0][7:0]  peak_lag;
  logic [1:0][31:0] peak_power;
  logic [1:0][15:0] group_count;
  logic [1:0]       group_done;

  // kalman signals
  logic             kalman_clk;
  logic             kalman_clock_enable;
  logic [1:0]       steer_write;
  logic [31:0]      steer_adj;
  logic [31:0]      steer_step;
  logic [31:0]      steer_fadj;
  logic [31:0]      steer_rate;
  logic [1:0][23:0] kf_rate_delay;
  logic [1:0][23:0] kf_rate_freq;

  // register ring
  ring_node u_ring (
    .ring_clk(ring_clk_root),
    .ring_rst_n(ring_rst_sync_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .core_clk(core_clk_root),
    .core_rst_n(core_rst_sync_n),
    .access_start(access_start),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  reg_bank u_regs (
    .core_clk(core_clk_root),
    .core_rst_n(core_rst_sync_n),
    .access_start(access_start),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .time_count(time_count),
    .slot_phase(slot_phase),
    .slot_start(slot_start),
    .chain_enable(chain_enable),
    .track_enable(track_enable),
    .lag_enable(lag_enable),
    .lane_enable(lane_enable),
    .lane_deskew(lane_deskew),
    .start_position(start_position),
    .step(host_step),
    .frequency(host_frequency),
    .rate(host_rate),
    .steer_host_write(steer_host_write),
    .dump_log2(dump_log2),
    .lag_base(lag_base),
    .sweeps_per_group(sweeps_per_group),
    .kf_q_delay(kf_q_delay),
    .kf_q_rate(kf_q_rate),
    .kf_r_delay(kf_r_delay),
    .kf_q_freq(kf_q_freq),
    .kf_q_frate(kf_q_frate),
    .kf_r_freq(kf_r_freq),
    .kf_p0(kf_p0),
    .lag_address(lag_address),
    .lag_read_request(lag_read_request),
    .lag_read_valid(lag_read_valid),
    .lag_read_data(lag_read_data),
    .lane_in_reset(lane_in_reset),
    .lane_overflow_event(lane_overflow_event),
    .lane_overflow_count(lane_overflow_count),
    .lane_mark_time(lane_mark_time),
    .aligned(aligned),
    .running(running),
    .slip_event(slip_event),
    .overrun_event(overrun),
    .underrun_event(underrun),
    .steer_late_event(steer_late),
    .group_done_event(group_done),
    .dump_event(dump_pulse),
    .steer_write(steer_write),
    .position(boundary_position),
    .active_step(active_step),
    .active_frequency(active_frequency),
    .active_rate(active_rate),
    .disc_delay(e_tau),
    .disc_phase(e_phi),
    .prompt_i(prompt_sum_re),
    .prompt_q(prompt_sum_im),
    .kf_rate_delay(kf_rate_delay),
    .kf_rate_freq(kf_rate_freq),
    .dump_count(dump_count),
    .write_pointer(write_pointer),
    .written_count(written_count),
    .window_delay(window_delay),
    .tuser_address(tuser_address),
    .peak_lag(peak_lag),
    .group_count(group_count),
    .peak_power(peak_power),
    .slip_count(slip_count)
  );

  // lane receivers
  lane_rx u_lane0 (
    .lane_clk(lane_clk_root[0]),
    .lane_rst_n(lane_rst_sync_n[0]),
    .lane_data(lane_data_pin[0]),
    .lane_frame(lane_frame_pin[0]),
    .scan_en(scan_en),
    .core_clk(core_clk_root),
    .core_rst_n(core_rst_sync_n),
    .lane_enable(lane_enable[0]),
    .deskew(lane_deskew[0]),
    .time_count(time_count),
    .sample_valid(lane_valid[0]),
    .sample_data(lane_sample[0]),
    .sample_frame(lane_sample_frame[0]),
    .lane_in_reset(lane_in_reset[0]),
    .overflow_count(lane_overflow_count[0]),
    .overflow_event(lane_overflow_event[0]),
    .mark_time(lane_mark_time[0])
  );

  lane_rx u_lane1 (
    .lane_clk(lane_clk_root[1]),
    .lane_rst_n(lane_rst_sync_n[1]),
    .lane_data(lane_data_pin[1]),
    .lane_frame(lane_frame_pin[1]),
    .scan_en(scan_en),
    .core_clk(core_clk_root),
    .core_rst_n(core_rst_sync_n),
    .lane_enable(lane_enable[1]),
    .deskew(lane_deskew[1]),
    .time_count(time_count),
    .sample_valid(lane_valid[1]),
    .sample_data(lane_sample[1]),
    .sample_frame(lane_sample_frame[1]),
    .lane_in_reset(lane_in_reset[1]),
    .overflow_count(lane_overflow_count[1]),
    .overflow_event(lane_overflow_event[1]),
    .mark_time(lane_mark_time[1])
  );

  lane_rx u_lane2 (
    .lane_clk(lane_clk_root[2]),
    .lane_rst_n(lane_rst_sync_n[2]),
    .lane_data(lane_data_pin[2]),
    .lane_frame(lane_frame_pin[2]),
    .scan_en(scan_en),
    .core_clk(core_clk_root),
    .core_rst_n(core_rst_sync_n),
    .lane_enable(lane_enable[2]),
    .deskew(lane_deskew[2]),
    .time_count(time_count),
    .sample_valid(lane_valid[2]),
    .sample_data(lane_sample[2]),
    .sample_frame(lane_sample_frame[2]),
    .lane_in_reset(lane_in_reset[2]),
    .overflow_count(lane_overflow_count[2]),
    .overflow_event(lane_overflow_event[2]),
    .mark_time(lane_mark_time[2])
  );

  lane_rx u_lane3 (
    .lane_clk(lane_clk_root[3]),
    .lane_rst_n(lane_rst_sync_n[3]),
    .lane_data(lane_data_pin[3]),
    .lane_frame(lane_frame_pin[3]),
    .scan_en(scan_en),
    .core_clk(core_clk_root),
    .core_rst_n(core_rst_sync_n),
    .lane_enable(lane_enable[3]),
    .deskew(lane_deskew[3]),
    .time_count(time_count),
    .sample_valid(lane_valid[3]),
    .sample_data(lane_sample[3]),
    .sample_frame(lane_sample_frame[3]),
    .lane_in_reset(lane_in_reset[3]),
    .overflow_count(lane_overflow_count[3]),
    .overflow_event(lane_overflow_event[3]),
    .mark_time(lane_mark_time[3])
  );

  // reference ingress
  ref_ingress u_ref (
    .core_clk(core_clk_root),
    .core_rst_n(core_rst_sync_n),
    .ref_tvalid(ref_tvalid),
    .ref_tready(ref_tready),
    .ref_tdata(ref_tdata),
    .ref_tdest(ref_tdest),
    .ref_tuser(ref_tuser),
    .window_write(window_write),
    .window_bank(window_bank),
    .window_address(window_write_address),
    .window_data(window_write_data),
    .write_pointer(write_pointer),
    .written_count(written_count),
    .tuser_address(tuser_address)
  );

  // chain 0 and chain 1
  chain_align u_align0 (
    .core_clk(core_clk_root),
    .core_rst_n(core_rst_sync_n),
    .slot_phase(slot_phase),
    .lane_valid(lane_valid[1:0]),
    .lane_data(lane_sample[1:0]),
    .lane_frame(lane_sample_frame[1:0]),
    .lane_in_reset(lane_in_reset[1:0]),
    .lane_enable(lane_enable[1:0]),
    .rx_valid(rx_valid[0]),
    .rx_i(rx_i[0]),
    .rx_q(rx_q[0]),
    .rx_frame(rx_frame[0]),
    .aligned(aligned[0]),
    .slip_event(slip_event[0]),
    .slip_count(slip_count[0])
  );

  // the gate stays open until the datapath has seen the chain disabled
  clock_gate u_cg_track0 (
    .clk(core_clk_root),
    .enable(chain_enable[0] | running[0]),
    .scan_en(scan_en),
    .gated_clk(track_clk[0])
  );

  clock_gate u_cg_lag0 (
    .clk(core_clk_root),
    .enable(lag_clock_enable[0]),
    .scan_en(scan_en),
    .gated_clk(lag_clk[0])
  );

  window u_window0 (
    .clk(core_clk_root),
    .rst_n(core_rst_sync_n),
    .write_enable(window_write[0]),
    .write_address({window_write_address[0], window_bank[0]}),
    .write_data(window_write_data),
    .lag_read(lag_read[0]),
    .lag_address(lag_window_address[0]),
    .lag_valid(lag_word_valid[0]),
    .lag_word(lag_word[0]),
    .farrow_read(farrow_read[0]),
    .farrow_even_address(farrow_even_address[0]),
    .farrow_odd_address(farrow_odd_address[0]),
    .farrow_even_word(farrow_even_word[0]),
    .farrow_odd_word(farrow_odd_word[0])
  );

  farrow u_farrow0 (
    .clk(core_clk_root),
    .gated_clk(track_clk[0]),
    .rst_n(core_rst_sync_n),
    .slot_phase(slot_phase),
    .chain_enable(chain_enable[0]),
    .track_enable(track_enable[0]),
    .rx_valid(rx_valid[0]),
    .rx_frame(rx_frame[0]),
    .written_count(written_count[0]),
    .write_pointer(write_pointer[0]),
    .start_position(start_position[0]),
    .host_step(host_step[0]),
    .dump_log2(dump_log2[0]),
    .host_steer(steer_host_write[0]),
    .steer_write(steer_write[0]),
    .steer_adj(steer_adj),
    .steer_step(steer_step),
    .dump_pulse(dump_pulse[0]),
    .running(running[0]),
    .chain_start(chain_start[0]),
    .slot_run(slot_run[0]),
    .slot_first(slot_first[0]),
    .steer_apply(steer_apply[0]),
    .dump_log2_active(dump_log2_active[0]),
    .read_enable(farrow_read[0]),
    .even_address(farrow_even_address[0]),
    .odd_address(farrow_odd_address[0]),
    .even_word(farrow_even_word[0]),
    .odd_word(farrow_odd_word[0]),
    .interp_i(interp_i[0]),
    .interp_q(interp_q[0]),
    .boundary_position(boundary_position[0]),
    .active_step(active_step[0]),
    .window_delay(window_delay[0]),
    .underrun(underrun[0]),
    .overrun(overrun[0]),
    .steer_late(steer_late[0])
  );

  nco_rotator u_nco0 (
    .clk(core_clk_root),
    .gated_clk(track_clk[0]),
    .rst_n(core_rst_sync_n),
    .slot_phase(slot_phase),
    .running(running[0]),
    .slot_run(slot_run[0]),
    .slot_first(slot_first[0]),
    .steer_apply(steer_apply[0]),
    .host_frequency(host_frequency[0]),
    .host_rate(host_rate[0]),
    .host_steer(steer_host_write[0]),
    .steer_write(steer_write[0]),
    .steer_fadj(steer_fadj),
    .steer_rate(steer_rate),
    .rx_valid(rx_valid[0]),
    .rx_i(rx_i[0]),
    .rx_q(rx_q[0]),
    .interp_i(interp_i[0]),
    .interp_q(interp_q[0]),
    .record_valid(record_valid[0]),
    .record_pair(record_pair[0]),
    .record_first(record_first[0]),
    .record_rx_i(record_rx_i[0]),
    .record_rx_q(record_rx_q[0]),
    .record_rep_i(record_rep_i[0]),
    .record_rep_q(record_rep_q[0]),
    .beat_valid(beat_valid[0]),
    .derot_valid(derot_valid[0]),
    .derot_first(derot_first[0]),
    .derot_pair(derot_pair[0]),
    .derot_i(derot_i[0]),
    .derot_q(derot_q[0]),
    .active_frequency(active_frequency[0]),
    .active_rate(active_rate[0])
  );

  track_correlator u_corr0 (
    .clk(track_clk[0]),
    .rst_n(core_rst_sync_n),
    .running(running[0]),
    .chain_start(chain_start[0]),
    .record_valid(record_valid[0]),
    .record_pair(record_pair[0]),
    .record_first(record_first[0]),
    .record_rx_i(record_rx_i[0]),
    .record_rx_q(record_rx_q[0]),
    .record_rep_i(record_rep_i[0]),
    .record_rep_q(record_rep_q[0]),
    .dump_pulse(dump_pulse[0]),
    .dump_valid(dump_valid[0]),
    .early_re(early_re[0]),
    .early_im(early_im[0]),
    .prompt_re(prompt_re[0]),
    .prompt_im(prompt_im[0]),
    .late_re(late_re[0]),
    .late_im(late_im[0]),
    .prompt_sum_re(prompt_sum_re[0]),
    .prompt_sum_im(prompt_sum_im[0]),
    .dump_count(dump_count[0])
  );

  discriminator u_disc0 (
    .clk(track_clk[0]),
    .rst_n(core_rst_sync_n),
    .start(chain_start[0]),
    .dump(dump_pulse[0]),
    .dump_valid(dump_valid[0]),
    .early_re(early_re[0]),
    .early_im(early_im[0]),
    .prompt_re(prompt_re[0]),
    .prompt_im(prompt_im[0]),
    .late_re(late_re[0]),
    .late_im(late_im[0]),
    .request(disc_request[0]),
    .acknowledge(disc_acknowledge[0]),
    .e_tau(e_tau[0]),
    .e_phi(e_phi[0]),
    .valid(disc_valid[0])
  );

  lag_engine #(
    .LAGS_PER_PASS(LAGS_PER_PASS)
  ) u_lag0 (
    .clk(core_clk_root),
    .gated_clk(lag_clk[0]),
    .rst_n(core_rst_sync_n),
    .clock_enable(lag_clock_enable[0]),
    .lag_enable(lag_enable[0] & chain_enable[0]),
    .lag_base(lag_base[0]),
    .sweeps_per_group(sweeps_per_group[0]),
    .sample_valid(derot_valid[0]),
    .sample_first(derot_first[0]),
    .sample_pair(derot_pair[0]),
    .sample_i(derot_i[0]),
    .sample_q(derot_q[0]),
    .dump_position(boundary_position[0][31:22]),
    .window_read(lag_read[0]),
    .window_address(lag_window_address[0]),
    .window_valid(lag_word_valid[0]),
    .window_word(lag_word[0]),
    .lag_read_request(lag_read_request[0]),
    .lag_address(lag_address[0]),
    .lag_read_valid(lag_read_valid[0]),
    .lag_read_data(lag_read_data[0]),
    .peak_lag(peak_lag[0]),
    .peak_power(peak_power[0]),
    .group_count(group_count[0]),
    .group_done(group_done[0])
  );

  chain_align u_align1 (
    .core_clk(core_clk_root),
    .core_rst_n(core_rst_sync_n),
    .slot_phase(slot_phase),
    .lane_valid(lane_valid[3:2]),
    .lane_data(lane_sample[3:2]),
    .lane_frame(lane_sample_frame[3:2]),
    .lane_in_reset(lane_in_reset[3:2]),
    .lane_enable(lane_enable[3:2]),
    .rx_valid(rx_valid[1]),
    .rx_i(rx_i[1]),
    .rx_q(rx_q[1]),
    .rx_frame(rx_frame[1]),
    .aligned(aligned[1]),
    .slip_event(slip_event[1]),
    .slip_count(slip_count[1])
  );

  clock_gate u_cg_track1 (
    .clk(core_clk_root),
    .enable(chain_enable[1] | running[1]),
    .scan_en(scan_en),
    .gated_clk(track_clk[1])
  );

  clock_gate u_cg_lag1 (
    .clk(core_clk_root),
    .enable(lag_clock_enable[1]),
    .scan_en(scan_en),
    .gated_clk(lag_clk[1])
  );

  window u_window1 (
    .clk(core_clk_root),
    .rst_n(core_rst_sync_n),
    .write_enable(window_write[1]),
    .write_address({window_write_address[1], window_bank[1]}),
    .write_data(window_write_data),
    .lag_read(lag_read[1]),
    .lag_address(lag_window_address[1]),
    .lag_valid(lag_word_valid[1]),
    .lag_word(lag_word[1]),
    .farrow_read(farrow_read[1]),
    .farrow_even_address(farrow_even_address[1]),
    .farrow_odd_address(farrow_odd_address[1]),
    .farrow_even_word(farrow_even_word[1]),
    .farrow_odd_word(farrow_odd_word[1])
  );

  farrow u_farrow1 (
    .clk(core_clk_root),
    .gated_clk(track_clk[1]),
    .rst_n(core_rst_sync_n),
    .slot_phase(slot_phase),
    .chain_enable(chain_enable[1]),
    .track_enable(track_enable[1]),
    .rx_valid(rx_valid[1]),
    .rx_frame(rx_frame[1]),
    .written_count(written_count[1]),
    .write_pointer(write_pointer[1]),
    .start_position(start_position[1]),
    .host_step(host_step[1]),
    .dump_log2(dump_log2[1]),
    .host_steer(steer_host_write[1]),
    .steer_write(steer_write[1]),
    .steer_adj(steer_adj),
    .steer_step(steer_step),
    .dump_pulse(dump_pulse[1]),
    .running(running[1]),
    .chain_start(chain_start[1]),
    .slot_run(slot_run[1]),
    .slot_first(slot_first[1]),
    .steer_apply(steer_apply[1]),
    .dump_log2_active(dump_log2_active[1]),
    .read_enable(farrow_read[1]),
    .even_address(farrow_even_address[1]),
    .odd_address(farrow_odd_address[1]),
    .even_word(farrow_even_word[1]),
    .odd_word(farrow_odd_word[1]),
    .interp_i(interp_i[1]),
    .interp_q(interp_q[1]),
    .boundary_position(boundary_position[1]),
    .active_step(active_step[1]),
    .window_delay(window_delay[1]),
    .underrun(underrun[1]),
    .overrun(overrun[1]),
    .steer_late(steer_late[1])
  );

  nco_rotator u_nco1 (
    .clk(core_clk_root),
    .gated_clk(track_clk[1]),
    .rst_n(core_rst_sync_n),
    .slot_phase(slot_phase),
    .running(running[1]),
    .slot_run(slot_run[1]),
    .slot_first(slot_first[1]),
    .steer_apply(steer_apply[1]),
    .host_frequency(host_frequency[1]),
    .host_rate(host_rate[1]),
    .host_steer(steer_host_write[1]),
    .steer_write(steer_write[1]),
    .steer_fadj(steer_fadj),
    .steer_rate(steer_rate),
    .rx_valid(rx_valid[1]),
    .rx_i(rx_i[1]),
    .rx_q(rx_q[1]),
    .interp_i(interp_i[1]),
    .interp_q(interp_q[1]),
    .record_valid(record_valid[1]),
    .record_pair(record_pair[1]),
    .record_first(record_first[1]),
    .record_rx_i(record_rx_i[1]),
    .record_rx_q(record_rx_q[1]),
    .record_rep_i(record_rep_i[1]),
    .record_rep_q(record_rep_q[1]),
    .beat_valid(beat_valid[1]),
    .derot_valid(derot_valid[1]),
    .derot_first(derot_first[1]),
    .derot_pair(derot_pair[1]),
    .derot_i(derot_i[1]),
    .derot_q(derot_q[1]),
    .active_frequency(active_frequency[1]),
    .active_rate(active_rate[1])
  );

  track_correlator u_corr1 (
    .clk(track_clk[1]),
    .rst_n(core_rst_sync_n),
    .running(running[1]),
    .chain_start(chain_start[1]),
    .record_valid(record_valid[1]),
    .record_pair(record_pair[1]),
    .record_first(record_first[1]),
    .record_rx_i(record_rx_i[1]),
    .record_rx_q(record_rx_q[1]),
    .record_rep_i(record_rep_i[1]),
    .record_rep_q(record_rep_q[1]),
    .dump_pulse(dump_pulse[1]),
    .dump_valid(dump_valid[1]),
    .early_re(early_re[1]),
    .early_im(early_im[1]),
    .prompt_re(prompt_re[1]),
    .prompt_im(prompt_im[1]),
    .late_re(late_re[1]),
    .late_im(late_im[1]),
    .prompt_sum_re(prompt_sum_re[1]),
    .prompt_sum_im(prompt_sum_im[1]),
    .dump_count(dump_count[1])
  );

  discriminator u_disc1 (
    .clk(track_clk[1]),
    .rst_n(core_rst_sync_n),
    .start(chain_start[1]),
    .dump(dump_pulse[1]),
    .dump_valid(dump_valid[1]),
    .early_re(early_re[1]),
    .early_im(early_im[1]),
    .prompt_re(prompt_re[1]),
    .prompt_im(prompt_im[1]),
    .late_re(late_re[1]),
    .late_im(late_im[1]),
    .request(disc_request[1]),
    .acknowledge(disc_acknowledge[1]),
    .e_tau(e_tau[1]),
    .e_phi(e_phi[1]),
    .valid(disc_valid[1])
  );

  lag_engine #(
    .LAGS_PER_PASS(LAGS_PER_PASS)
  ) u_lag1 (
    .clk(core_clk_root),
    .gated_clk(lag_clk[1]),
    .rst_n(core_rst_sync_n),
    .clock_enable(lag_clock_enable[1]),
    .lag_enable(lag_enable[1] & chain_enable[1]),
    .lag_base(lag_base[1]),
    .sweeps_per_group(sweeps_per_group[1]),
    .sample_valid(derot_valid[1]),
    .sample_first(derot_first[1]),
    .sample_pair(derot_pair[1]),
    .sample_i(derot_i[1]),
    .sample_q(derot_q[1]),
    .dump_position(boundary_position[1][31:22]),
    .window_read(lag_read[1]),
    .window_address(lag_window_address[1]),
    .window_valid(lag_word_valid[1]),
    .window_word(lag_word[1]),
    .lag_read_request(lag_read_request[1]),
    .lag_address(lag_address[1]),
    .lag_read_valid(lag_read_valid[1]),
    .lag_read_data(lag_read_data[1]),
    .peak_lag(peak_lag[1]),
    .peak_power(peak_power[1]),
    .group_count(group_count[1]),
    .group_done(group_done[1])
  );

  // kalman engine shared by both chains
  clock_gate u_cg_kalman (
    .clk(core_clk_root),
    .enable(kalman_clock_enable),
    .scan_en(scan_en),
    .gated_clk(kalman_clk)
  );

  kalman u_kalman (
    .clk(core_clk_root),
    .gated_clk(kalman_clk),
    .rst_n(core_rst_sync_n),
    .clock_enable(kalman_clock_enable),
    .chain_start(chain_start),
    .track_en(track_enable),
    .dump_log2(dump_log2_active),
    .host_step(host_step),
    .host_rate(host_rate),
    .kf_q_delay(kf_q_delay),
    .kf_q_rate(kf_q_rate),
    .kf_r_delay(kf_r_delay),
    .kf_q_freq(kf_q_freq),
    .kf_q_frate(kf_q_frate),
    .kf_r_freq(kf_r_freq),
    .kf_p0(kf_p0),
    .request(disc_request),
    .acknowledge(disc_acknowledge),
    .e_tau(e_tau),
    .e_phi(e_phi),
    .dump_valid(disc_valid),
    .steer_write(steer_write),
    .steer_adj(steer_adj),
    .steer_step(steer_step),
    .steer_fadj(steer_fadj),
    .steer_rate(steer_rate),
    .rate_delay(kf_rate_delay),
    .rate_freq(kf_rate_freq)
  );

  // canceller streams
  cancel_out u_cancel0 (
    .core_clk(core_clk_root),
    .core_rst_n(core_rst_sync_n),
    .beat_valid(beat_valid[0]),
    .rx_i(record_rx_i[0]),
    .rx_q(record_rx_q[0]),
    .replica_i(record_rep_i[0]),
    .replica_q(record_rep_q[0]),
    .aligned(aligned[0]),
    .cancel_valid(cancel0_valid),
    .cancel_data(cancel0_data)
  );

  cancel_out u_cancel1 (
    .core_clk(core_clk_root),
    .core_rst_n(core_rst_sync_n),
    .beat_valid(beat_valid[1]),
    .rx_i(record_rx_i[1]),
    .rx_q(record_rx_q[1]),
    .replica_i(record_rep_i[1]),
    .replica_q(record_rep_q[1]),
    .aligned(aligned[1]),
    .cancel_valid(cancel1_valid),
    .cancel_data(cancel1_data)
  );

  // scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
