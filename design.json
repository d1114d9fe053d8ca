{
  "top": "csb_port",
  "files": [
    "rtl/csb_pkg.sv",
    "rtl/csb_arbiter.sv",
    "rtl/csb_capture.sv",
    "rtl/csb_clock_gate.sv",
    "rtl/csb_config.sv",
    "rtl/csb_crc16.sv",
    "rtl/csb_ecc.sv",
    "rtl/csb_frame_table.sv",
    "rtl/csb_line_store.sv",
    "rtl/csb_link_fifo.sv",
    "rtl/csb_link_rx.sv",
    "rtl/csb_link_tx.sv",
    "rtl/csb_port.sv",
    "rtl/csb_repacer.sv",
    "rtl/csb_repacer_channel.sv",
    "rtl/csb_repacer_sender.sv",
    "rtl/csb_reset_sync.sv",
    "rtl/csb_rf_64x64.sv",
    "rtl/csb_spill.sv",
    "rtl/csb_spill_reader.sv",
    "rtl/csb_spill_skid.sv",
    "rtl/csb_spill_writer.sv",
    "rtl/csb_sram_128x64.sv",
    "rtl/csb_sram_256x128.sv",
    "rtl/csb_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "clk_link",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csb_port_tb",
    "files": [
      "tb/csb_ref_pkg.sv",
      "tb/csb_axi_mem.sv",
      "tb/csb_cam_driver.sv",
      "tb/csb_link_sink.sv",
      "tb/csb_link_source.sv",
      "tb/csb_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ecc",
      "+test=crc_drop",
      "+test=axi_stalls",
      "+test=link_stalls",
      "+test=config",
      "+test=replay_drop",
      "+test=four_channels",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_both"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/csb_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_capture_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}