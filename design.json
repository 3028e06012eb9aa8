{
  "top": "baffin_jnd",
  "files": [
    "rtl/jnd_clock_gate.sv",
    "rtl/jnd_sram_256x64.sv",
    "rtl/jnd_sram_2048x39.sv",
    "rtl/jnd_current_buffer.sv",
    "rtl/jnd_window_writer.sv",
    "rtl/jnd_search_sequencer.sv",
    "rtl/jnd_bank_port.sv",
    "rtl/jnd_aligner.sv",
    "rtl/jnd_distribution.sv",
    "rtl/jnd_sad_engine.sv",
    "rtl/jnd_min_select.sv",
    "rtl/jnd_search.sv",
    "rtl/jnd_stream_slice.sv",
    "rtl/jnd_reset_tree.sv",
    "rtl/jnd_picture_sync.sv",
    "rtl/jnd_config.sv",
    "rtl/jnd_sensitivity.sv",
    "rtl/jnd_masking_filter.sv",
    "rtl/jnd_state_store.sv",
    "rtl/jnd_result_queue.sv",
    "rtl/baffin_jnd.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "baffin_jnd_tb",
    "files": ["tb/baffin_jnd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=config",
      "+test=edges",
      "+test=stall",
      "+test=reset",
      "+test=feedback",
      "+test=restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jnd_model.py",
  "macros": ["fakeram_256x64", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_block", "claimed": 512},
  "lineage": {"kind": "own", "documents": ["Retinex preprocessing and block-matching motion estimation ASIP"]}
}
