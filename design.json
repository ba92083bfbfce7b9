{
  "top": "capricorn_fbc",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc_sync.sv",
    "rtl/fbc_reset_sync.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_memory_clock_gate.sv",
    "rtl/fbc_clock_mux.sv",
    "rtl/fbc_occ_pulse_counter.sv",
    "rtl/fbc_occ.sv",
    "rtl/fbc_sram_256x128.sv",
    "rtl/fbc_regfile_128x64.sv",
    "rtl/fbc_pixel_fifo.sv",
    "rtl/fbc_render_framer.sv",
    "rtl/fbc_render_sequencer.sv",
    "rtl/fbc_render_window.sv",
    "rtl/fbc_kernel.sv",
    "rtl/fbc_line_buffer.sv",
    "rtl/fbc_renderer.sv",
    "rtl/fbc_engine_pair_packer.sv",
    "rtl/fbc_engine_pair_unpacker.sv",
    "rtl/fbc_engine_ring_writer.sv",
    "rtl/fbc_engine_ring_reader.sv",
    "rtl/fbc_engine_recon_reader.sv",
    "rtl/fbc_engine_recon_writer.sv",
    "rtl/fbc_engine_predictor.sv",
    "rtl/fbc_engine_history.sv",
    "rtl/fbc_engine_rate_control.sv",
    "rtl/fbc_engine_coder.sv",
    "rtl/fbc_engine_bit_packer.sv",
    "rtl/fbc_slice_engine.sv",
    "rtl/fbc_rate_buffer.sv",
    "rtl/fbc_writer_stream.sv",
    "rtl/fbc_frame_writer.sv",
    "rtl/fbc_settings.sv",
    "rtl/fbc_registers.sv",
    "rtl/capricorn_fbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fm_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "px_clk",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "px_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fm_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "capricorn_fbc_tb",
    "files": [
      "tb/fbc_tb_pkg.sv",
      "tb/fbc_tb_grant.sv",
      "tb/fbc_tb_port_checker.sv",
      "tb/capricorn_fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=minimum",
      "+test=malformed",
      "+test=text",
      "+test=stress",
      "+test=reset_datapath",
      "+test=reset_px",
      "+test=reset_apb",
      "+test=px_stop",
      "+test=grant",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mpix_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
