module baguio_ldpc
  import baguio_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic [143:0] line_in_data,
  input  logic         line_in_valid,
  input  logic         line_in_start,
  output logic [143:0] line_out_data,
  output logic         line_out_valid,
  output logic         line_out_start,

  input  logic [31:0]  chain_in_data,
  input  logic         chain_in_valid,
  input  logic         chain_in_start,
  input  logic         chain_in_uncorr,
  output logic [31:0]  chain_out_data,
  output logic         chain_out_valid,
  output logic         chain_out_start,
  output logic         chain_out_uncorr,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic               core_reset_n;

  logic [143:0]       tap_data;
  logic               tap_valid;
  logic               tap_start;
  logic [2:0]         frame_valid;
  logic [2:0]         frame_start;
  logic               chain_mid_valid;
  logic               insert_active;
  logic [31:0]        insert_data;
  logic               insert_valid;
  logic               insert_start;
  logic               insert_uncorr;

  logic [2:0]         cfg_enable_side;
  logic [5:0]         cfg_phase_side;
  logic [2:0]         cfg_threshold;
  logic [3:0]         cfg_limit;
  logic [3:0]         cfg_iter_limit;
  logic               sync_clear;
  logic               capture_busy;
  logic [EVENTS-1:0]  core_events;

  logic [2:0]         free_slot_valid;
  logic [1:0]         free_slot;
  logic               cap_own;
  logic               cap_begin;
  logic               line_start;
  logic               start_would_abort;
  logic               start_would_begin;
  logic               cap_last;
  logic               cap_blank;
  logic               cap_abort;
  logic               predecode_begin;
  logic               predecode_abort;
  logic [2:0]         cap_threshold;
  logic               llr_we;
  logic [10:0]        llr_addr;
  logic [155:0]       llr_wdata;
  logic               col_valid;
  logic               col_store;
  logic [7:0]         col_index;
  logic [127:0]       col_hd;
  logic [127:0]       col_weak;

  logic               bf_done;
  logic               bf_success;
  logic [2:0]         bf_iterations;
  logic               xfer_allowed;
  logic               xfer_req;
  logic [2:0]         xfer_slot;
  logic [6:0]         xfer_word;
  logic [127:0]       xfer_data;
  logic               xfer_free;
  logic               xfer_done;

  logic [15:0]        now;
  logic               engine_idle;
  logic               job_start;
  logic [1:0]         job_llr_slot;
  logic [15:0]        job_deadline;
  logic               llr_rd_en;
  logic [10:0]        llr_rd_addr;
  logic               llr_rd_grant;
  logic [155:0]       llr_rd_data;
  logic               load_done;
  logic               parity_error;
  logic               engine_done;
  logic               engine_clean;
  logic               engine_deadline_stop;
  logic [3:0]         engine_iterations;
  logic               unload_req;
  logic [2:0]         unload_slot;
  logic [6:0]         unload_word;
  logic [127:0]       unload_data;
  logic               unload_grant;
  logic               unload_done;

  logic               window_valid;
  logic [15:0]        window_cycle;
  logic [2:0]         window_slot;
  logic               window_uncorr;
  logic               window_take;
  logic               readout_done;
  logic               readout_blank;
  logic               flagged_event;
  logic               collision_event;
  logic               read_req;
  logic [2:0]         read_slot;
  logic [6:0]         read_word;
  logic [127:0]       read_data;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  line_pipe u_line_pipe (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .line_in_data    (line_in_data),
    .line_in_valid   (line_in_valid),
    .line_in_start   (line_in_start),
    .chain_in_data   (chain_in_data),
    .chain_in_valid  (chain_in_valid),
    .chain_in_start  (chain_in_start),
    .chain_in_uncorr (chain_in_uncorr),
    .line_out_data   (line_out_data),
    .line_out_valid  (line_out_valid),
    .line_out_start  (line_out_start),
    .chain_out_data  (chain_out_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_start (chain_out_start),
    .chain_out_uncorr(chain_out_uncorr),
    .tap_data        (tap_data),
    .tap_valid       (tap_valid),
    .tap_start       (tap_start),
    .frame_valid     (frame_valid),
    .frame_start     (frame_start),
    .chain_mid_valid (chain_mid_valid),
    .insert_active   (insert_active),
    .insert_data     (insert_data),
    .insert_valid    (insert_valid),
    .insert_start    (insert_start),
    .insert_uncorr   (insert_uncorr)
  );

  capture u_capture (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .tap_data       (tap_data),
    .tap_valid      (tap_valid),
    .tap_start      (tap_start),
    .frame_valid    (frame_valid),
    .frame_start    (frame_start),
    .cfg_enable_side(cfg_enable_side),
    .cfg_phase_side (cfg_phase_side),
    .cfg_limit      (cfg_limit),
    .cfg_threshold  (cfg_threshold),
    .sync_clear     (sync_clear),
    .capture_busy   (capture_busy),
    .free_slot_valid(free_slot_valid),
    .free_slot      (free_slot),
    .cap_own        (cap_own),
    .cap_begin      (cap_begin),
    .line_start     (line_start),
    .start_would_abort(start_would_abort),
    .start_would_begin(start_would_begin),
    .cap_last       (cap_last),
    .cap_blank      (cap_blank),
    .cap_abort      (cap_abort),
    .predecode_begin(predecode_begin),
    .predecode_abort(predecode_abort),
    .cap_threshold  (cap_threshold),
    .llr_we         (llr_we),
    .llr_addr       (llr_addr),
    .llr_wdata      (llr_wdata),
    .col_valid      (col_valid),
    .col_store      (col_store),
    .col_index      (col_index),
    .col_hd         (col_hd),
    .col_weak       (col_weak)
  );

  llr_store u_llr_store (
    .clk     (core_clk),
    .wr_en   (llr_we),
    .wr_addr (llr_addr),
    .wr_data (llr_wdata),
    .rd_en   (llr_rd_en),
    .rd_addr (llr_rd_addr),
    .rd_grant(llr_rd_grant),
    .rd_data (llr_rd_data)
  );

  bf_decoder u_bf_decoder (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .cap_begin    (predecode_begin),
    .cap_last     (cap_last),
    .cap_abort    (predecode_abort),
    .cap_threshold(cap_threshold),
    .col_valid    (col_valid),
    .col_store    (col_store),
    .col_index    (col_index),
    .col_hd       (col_hd),
    .col_weak     (col_weak),
    .bf_done      (bf_done),
    .bf_success   (bf_success),
    .bf_iterations(bf_iterations),
    .xfer_allowed (xfer_allowed),
    .xfer_req     (xfer_req),
    .xfer_word    (xfer_word),
    .xfer_data    (xfer_data),
    .xfer_free    (xfer_free),
    .xfer_done    (xfer_done)
  );

  ms_engine #(
    .LANES(LANES)
  ) u_ms_engine (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .now                 (now),
    .engine_idle         (engine_idle),
    .job_start           (job_start),
    .job_llr_slot        (job_llr_slot),
    .job_deadline        (job_deadline),
    .job_iter_limit      (cfg_iter_limit),
    .llr_rd_en           (llr_rd_en),
    .llr_rd_addr         (llr_rd_addr),
    .llr_rd_grant        (llr_rd_grant),
    .llr_rd_data         (llr_rd_data),
    .load_done           (load_done),
    .parity_error        (parity_error),
    .engine_done         (engine_done),
    .engine_clean        (engine_clean),
    .engine_deadline_stop(engine_deadline_stop),
    .engine_iterations   (engine_iterations),
    .unload_req          (unload_req),
    .unload_word         (unload_word),
    .unload_data         (unload_data),
    .unload_grant        (unload_grant),
    .unload_done         (unload_done)
  );

  slot_manager #(
    .LANES(LANES)
  ) u_slot_manager (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .now                 (now),
    .free_slot_valid     (free_slot_valid),
    .free_slot           (free_slot),
    .cap_own             (cap_own),
    .cap_begin           (cap_begin),
    .line_start          (line_start),
    .start_would_abort   (start_would_abort),
    .start_would_begin   (start_would_begin),
    .cap_last            (cap_last),
    .cap_blank           (cap_blank),
    .cap_abort           (cap_abort),
    .bf_done             (bf_done),
    .bf_success          (bf_success),
    .xfer_allowed        (xfer_allowed),
    .xfer_slot           (xfer_slot),
    .xfer_done           (xfer_done),
    .engine_idle         (engine_idle),
    .job_start           (job_start),
    .job_llr_slot        (job_llr_slot),
    .job_deadline        (job_deadline),
    .load_done           (load_done),
    .parity_error        (parity_error),
    .engine_done         (engine_done),
    .engine_clean        (engine_clean),
    .engine_deadline_stop(engine_deadline_stop),
    .unload_slot         (unload_slot),
    .unload_done         (unload_done),
    .window_valid        (window_valid),
    .window_cycle        (window_cycle),
    .window_slot         (window_slot),
    .window_uncorr       (window_uncorr),
    .window_take         (window_take),
    .readout_done        (readout_done),
    .readout_blank       (readout_blank),
    .flagged_event       (flagged_event),
    .collision_event     (collision_event),
    .events              (core_events)
  );

  rob u_rob (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .read_req    (read_req),
    .read_blank  (readout_blank),
    .read_slot   (read_slot),
    .read_word   (read_word),
    .read_data   (read_data),
    .xfer_req    (xfer_req),
    .xfer_slot   (xfer_slot),
    .xfer_word   (xfer_word),
    .xfer_data   (xfer_data),
    .xfer_free   (xfer_free),
    .unload_req  (unload_req),
    .unload_slot (unload_slot),
    .unload_word (unload_word),
    .unload_data (unload_data),
    .unload_grant(unload_grant)
  );

  chain_out u_chain_out (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .now            (now),
    .window_valid   (window_valid),
    .window_cycle   (window_cycle),
    .window_slot    (window_slot),
    .window_uncorr  (window_uncorr),
    .window_take    (window_take),
    .readout_done   (readout_done),
    .read_req       (read_req),
    .read_slot      (read_slot),
    .read_word      (read_word),
    .read_data      (read_data),
    .chain_mid_valid(chain_mid_valid),
    .insert_active  (insert_active),
    .insert_data    (insert_data),
    .insert_valid   (insert_valid),
    .insert_start   (insert_start),
    .insert_uncorr  (insert_uncorr),
    .flagged_event  (flagged_event),
    .collision_event(collision_event)
  );

  ahb_regs #(
    .LANES(LANES)
  ) u_ahb_regs (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .capture_busy  (capture_busy),
    .cfg_enable_side(cfg_enable_side),
    .cfg_phase_side (cfg_phase_side),
    .cfg_threshold (cfg_threshold),
    .cfg_limit     (cfg_limit),
    .cfg_iter_limit(cfg_iter_limit),
    .sync_clear    (sync_clear),
    .events        (core_events)
  );

endmodule
