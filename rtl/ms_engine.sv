module ms_engine #(
  parameter int LANES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  now,

  // a job starts in the cycle of job_start; engine_idle is low from then on
  output logic         engine_idle,
  input  logic         job_start,
  input  logic [1:0]   job_llr_slot,
  input  logic [15:0]  job_deadline,
  input  logic [3:0]   job_iter_limit,

  // LLR store read port
  output logic         llr_rd_en,
  output logic [10:0]  llr_rd_addr,
  input  logic         llr_rd_grant,
  input  logic [155:0] llr_rd_data,

  // end of the fixed load window: the LLR slot is free
  output logic         load_done,
  output logic         parity_error,

  // stop decision, in the cycle of the last write
  output logic         engine_done,
  output logic         engine_clean,
  output logic         engine_deadline_stop,
  output logic [3:0]   engine_iterations,

  // unload to the reorder buffer
  output logic         unload_req,
  output logic [6:0]   unload_word,
  output logic [127:0] unload_data,
  input  logic         unload_grant,
  output logic         unload_done
);

endmodule
