{
  "top": "weathervane_dmx",
  "files": [
    "rtl/dmx_pkg.sv",
    "rtl/rs_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_reset.sv",
    "rtl/phase_clock_gates.sv",
    "rtl/clock_gate.sv",
    "rtl/ldpc_port.sv",
    "rtl/config_regs.sv",
    "rtl/deinterleaver.sv",
    "rtl/bank_sram.sv",
    "rtl/bank_slice.sv",
    "rtl/rs_erasure.sv",
    "rtl/rs_scheduler.sv",
    "rtl/rs_syndrome.sv",
    "rtl/rs_key_equation.sv",
    "rtl/rs_chien_forney.sv",
    "rtl/rs_writeback.sv",
    "rtl/rs_lane.sv",
    "rtl/parser.sv",
    "rtl/unit_fifo.sv",
    "rtl/transport_port.sv",
    "rtl/weathervane_dmx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "weathervane_dmx_tb",
    "files": [
      "tb/weathervane_dmx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=worst_rows",
      "+test=reconfigure",
      "+test=lanes_out_of_step",
      "+test=blocks",
      "+test=mid_reset",
      "+test=stalls",
      "+test=headers",
      "+test=reset_phases",
      "+test=no_parity_and_rate",
      "+test=protocol",
      "+test=short_frames"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/weathervane_dmx.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ready_low_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}