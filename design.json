{
  "top": "subband_convolver",
  "files": [
    "rtl/round_saturate.sv",
    "rtl/prototype_rom.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_input.sv",
    "rtl/analysis_filter.sv",
    "rtl/fft16_forward.sv",
    "rtl/delay_ram.sv",
    "rtl/delay_line.sv",
    "rtl/tap_ram.sv",
    "rtl/tap_store.sv",
    "rtl/subband_fir.sv",
    "rtl/fft16_inverse.sv",
    "rtl/synthesis_filter.sv",
    "rtl/output_stage.sv",
    "rtl/ring_interface.sv",
    "rtl/sequencer.sv",
    "rtl/page_control.sv",
    "rtl/subband_convolver.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "subband_convolver_tb",
    "files": ["tb/convolver_tb_pkg.sv", "tb/subband_convolver_tb.sv"],
    "inc": [],
    "data": ["tests/vectors"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=swap +seed=2",
      "+test=bands +seed=3",
      "+test=saturation +seed=4",
      "+test=core_reset +seed=5",
      "+test=ring_protocol +seed=6",
      "+test=ring_reset +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/subband_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
