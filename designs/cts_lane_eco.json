{
  "top": "cts_lane",
  "files": [
    "build/eco/src/rtl/cts_pkg.sv",
    "build/eco/src/rtl/cts_tp_ram_64x64.sv",
    "build/eco/src/rtl/cts_fft_twiddle_rom_8.sv",
    "build/eco/src/rtl/cts_fft_twiddle_rom_32.sv",
    "build/eco/src/rtl/cts_fft_twiddle_rom_128.sv",
    "build/eco/src/rtl/cts_fft_twiddle_rom_512.sv",
    "build/eco/src/rtl/cts_fft_delay_reg.sv",
    "build/eco/src/rtl/cts_fft_delay_ram.sv",
    "build/eco/src/rtl/cts_clock_gate.sv",
    "build/eco/src/rtl/cts_fft_twiddle_multiplier.sv",
    "build/eco/src/rtl/cts_fft_butterfly.sv",
    "build/eco/src/rtl/cts_tp_ram_128x64.sv",
    "build/eco/src/rtl/cts_power_detector.sv",
    "build/eco/src/rtl/cts_bitrev_buffer.sv",
    "build/eco/src/rtl/cts_spectrum_multiplier.sv",
    "build/eco/src/rtl/cts_fft.sv",
    "build/eco/src/rtl/cts_premultiplier.sv",
    "build/eco/src/rtl/cts_overlap_buffer.sv",
    "build/eco/src/rtl/cts_lane_control.sv",
    "build/eco/src/rtl/cts_elastic_buffer.sv",
    "build/eco/src/rtl/cts_pulse_sync.sv",
    "build/eco/src/rtl/cts_rx_descrambler.sv",
    "build/eco/src/rtl/cts_rx_framer.sv",
    "build/eco/src/rtl/cts_rx_decoder.sv",
    "build/eco/src/rtl/cts_rx_comma_align.sv",
    "build/eco/src/rtl/cts_sync.sv",
    "build/eco/src/rtl/cts_reset_sync.sv",
    "build/eco/src/rtl/cts_lane_datapath.sv",
    "build/eco/src/rtl/cts_lane_link.sv",
    "build/eco/src/rtl/cts_clock_mux.sv",
    "build/eco/src/rtl/cts_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "rx_clk",
      "period_ns": 3.764706,
      "target_ns": 3.764706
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
      "build/eco/src/rtl/cts_sp_ram_256x64.sv",
      "build/eco/src/rtl/cts_passthrough_stage.sv",
      "build/eco/src/rtl/cts_readout.sv",
      "build/eco/src/rtl/cts_stream_buffer.sv",
      "build/eco/src/rtl/cts_integrator.sv",
      "build/eco/src/rtl/cts_sequencer_flags.sv",
      "build/eco/src/rtl/cts_broadcast_stage.sv",
      "build/eco/src/rtl/cts_broadcast.sv",
      "build/eco/src/rtl/cts_sysref.sv",
      "build/eco/src/rtl/cts_sysref_capture.sv",
      "build/eco/src/rtl/cts_tables.sv",
      "build/eco/src/rtl/cts_registers.sv",
      "build/eco/src/rtl/cts_axi_slave.sv",
      "build/eco/src/rtl/cts_clock_control.sv",
      "build/eco/src/rtl/bissau_cts.sv",
      "build/eco/src/tb/cts_tb_pkg.sv",
      "build/eco/src/tb/clock_source.sv",
      "build/eco/src/tb/axi_master.sv",
      "build/eco/src/tb/jesd_transmitter.sv",
      "build/eco/src/tb/readout_checker.sv",
      "build/eco/src/tb/bissau_cts_tb.sv"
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
