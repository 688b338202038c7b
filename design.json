{
  "top": "baguio_ldpc",
  "files": [
    "rtl/baguio_pkg.sv",
    "rtl/ldpc_matrix_pkg.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x128.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/line_pipe.sv",
    "rtl/capture.sv",
    "rtl/llr_store.sv",
    "rtl/bf_column_table.sv",
    "rtl/bf_rotator.sv",
    "rtl/bf_decoder.sv",
    "rtl/ms_fifo.sv",
    "rtl/ms_loader.sv",
    "rtl/ms_rotator.sv",
    "rtl/ms_schedule.sv",
    "rtl/ms_unload.sv",
    "rtl/ms_syndrome.sv",
    "rtl/ms_lane.sv",
    "rtl/ms_message_store.sv",
    "rtl/ms_engine.sv",
    "rtl/slot_manager.sv",
    "rtl/rob.sv",
    "rtl/chain_out.sv",
    "rtl/ahb_config_cdc.sv",
    "rtl/event_cdc.sv",
    "rtl/ahb_regs.sv",
    "rtl/baguio_ldpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.723,
      "target_ns": 0.723
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "baguio_ldpc_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_2048x39.sv",
      "tb/models/ICGx2_ASAP7_75t_L.sv",
      "tb/models/AO22x2_ASAP7_75t_L.sv",
      "tb/models/INVx2_ASAP7_75t_L.sv",
      "tb/baguio_ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 7,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=core_reset",
      "+case=fabric_reset",
      "+case=config",
      "+case=burst",
      "+case=deadline",
      "+case=port_order",
      "+case=collision",
      "+case=ahb",
      "+case=hazard",
      "+case=sign_change",
      "+case=recompute"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_cycles",
    "claimed": 1920
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
