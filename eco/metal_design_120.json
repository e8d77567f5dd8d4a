{
  "top": "weathervane_dmx",
  "files": [
    "build/metal/src/rtl/dmx_pkg.sv",
    "build/metal/src/rtl/rs_pkg.sv",
    "build/metal/src/rtl/clock_mux.sv",
    "build/metal/src/rtl/reset_sync.sv",
    "build/metal/src/rtl/clock_reset.sv",
    "build/metal/src/rtl/phase_clock_gates.sv",
    "build/metal/src/rtl/clock_gate.sv",
    "build/metal/src/rtl/ldpc_port.sv",
    "build/metal/src/rtl/config_regs.sv",
    "build/metal/src/rtl/deinterleaver.sv",
    "build/metal/src/rtl/bank_sram.sv",
    "build/metal/src/rtl/bank_slice.sv",
    "build/metal/src/rtl/rs_erasure.sv",
    "build/metal/src/rtl/rs_scheduler.sv",
    "build/metal/src/rtl/rs_syndrome.sv",
    "build/metal/src/rtl/rs_key_equation.sv",
    "build/metal/src/rtl/rs_chien_forney.sv",
    "build/metal/src/rtl/rs_writeback.sv",
    "build/metal/src/rtl/rs_lane.sv",
    "build/metal/src/rtl/parser.sv",
    "build/metal/src/rtl/unit_fifo.sv",
    "build/metal/src/rtl/transport_port.sv",
    "build/metal/src/rtl/weathervane_dmx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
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
      "build/metal/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/metal/src/tests/cases",
      "+test=worst_rows +cases=build/metal/src/tests/cases",
      "+test=reconfigure +cases=build/metal/src/tests/cases",
      "+test=lanes_out_of_step +cases=build/metal/src/tests/cases",
      "+test=blocks +cases=build/metal/src/tests/cases",
      "+test=mid_reset +cases=build/metal/src/tests/cases",
      "+test=stalls +cases=build/metal/src/tests/cases",
      "+test=headers +cases=build/metal/src/tests/cases",
      "+test=reset_phases +cases=build/metal/src/tests/cases",
      "+test=no_parity_and_rate +cases=build/metal/src/tests/cases",
      "+test=protocol +cases=build/metal/src/tests/cases",
      "+test=short_frames +cases=build/metal/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "build/metal/src/doc/interface.rst",
  "model": "build/metal/src/model/weathervane_dmx.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_120.sdc"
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
