{
  "top": "cts_lane",
  "files": [
    "rtl/cts_pkg.sv",
    "rtl/cts_tp_ram_64x64.sv",
    "rtl/cts_fft_twiddle_rom_8.sv",
    "rtl/cts_fft_twiddle_rom_32.sv",
    "rtl/cts_fft_twiddle_rom_128.sv",
    "rtl/cts_fft_twiddle_rom_512.sv",
    "rtl/cts_fft_delay_reg.sv",
    "rtl/cts_fft_delay_ram.sv",
    "rtl/cts_clock_gate.sv",
    "rtl/cts_fft_twiddle_multiplier.sv",
    "rtl/cts_fft_butterfly.sv",
    "rtl/cts_tp_ram_128x64.sv",
    "rtl/cts_power_detector.sv",
    "rtl/cts_bitrev_buffer.sv",
    "rtl/cts_spectrum_multiplier.sv",
    "rtl/cts_fft.sv",
    "rtl/cts_premultiplier.sv",
    "rtl/cts_overlap_buffer.sv",
    "rtl/cts_lane_control.sv",
    "rtl/cts_elastic_buffer.sv",
    "rtl/cts_pulse_sync.sv",
    "rtl/cts_rx_descrambler.sv",
    "rtl/cts_rx_framer.sv",
    "rtl/cts_rx_decoder.sv",
    "rtl/cts_rx_comma_align.sv",
    "rtl/cts_sync.sv",
    "rtl/cts_reset_sync.sv",
    "rtl/cts_lane_datapath.sv",
    "rtl/cts_lane_link.sv",
    "rtl/cts_clock_mux.sv",
    "rtl/cts_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "rx_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bissau_cts_tb",
    "files": [
      "rtl/cts_sp_ram_256x64.sv",
      "rtl/cts_passthrough_stage.sv",
      "rtl/cts_readout.sv",
      "rtl/cts_stream_buffer.sv",
      "rtl/cts_integrator.sv",
      "rtl/cts_sequencer_flags.sv",
      "rtl/cts_broadcast_stage.sv",
      "rtl/cts_broadcast.sv",
      "rtl/cts_sysref.sv",
      "rtl/cts_sysref_capture.sv",
      "rtl/cts_tables.sv",
      "rtl/cts_registers.sv",
      "rtl/cts_axi_slave.sv",
      "rtl/cts_clock_control.sv",
      "rtl/bissau_cts.sv",
      "tb/cts_tb_pkg.sv",
      "tb/clock_source.sv",
      "tb/axi_master.sv",
      "tb/jesd_transmitter.sv",
      "tb/readout_checker.sv",
      "tb/bissau_cts_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=readout",
      "+test=clear",
      "+test=resets",
      "+test=axi",
      "+test=sequencer",
      "+test=sysref",
      "+test=rejoin",
      "+test=links",
      "+test=random_start +seed=1",
      "+test=random_start +seed=2",
      "+test=buffer"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/interface.rst",
  "model": "model/cts_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cts_lane.tcl",
    "sdc": [
      "constraints/port_drivers.sdc",
      "constraints/cts_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": 1024
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
