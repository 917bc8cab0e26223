{
  "top": "soroti_chip",
  "files": [
    "rtl/soroti_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/band_cache.sv",
    "rtl/beam_fifo.sv",
    "rtl/beam_launch.sv",
    "rtl/cache_lookup.sv",
    "rtl/cache_prefetch.sv",
    "rtl/cache_tags.sv",
    "rtl/cache_victim.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/displacement_axis.sv",
    "rtl/displacement_engine.sv",
    "rtl/facet_modulator.sv",
    "rtl/fill_bus.sv",
    "rtl/fill_writer.sv",
    "rtl/global_regs.sv",
    "rtl/halftone.sv",
    "rtl/handshake_sync.sv",
    "rtl/interpolator.sv",
    "rtl/jtag_tap.sv",
    "rtl/line_register.sv",
    "rtl/mbist.sv",
    "rtl/miss_queue.sv",
    "rtl/packet_parser.sv",
    "rtl/request_port.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/soroti_chip.sv",
    "rtl/soroti_core.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x16.sv",
    "rtl/station.sv",
    "rtl/station_front.sv",
    "rtl/station_regs.sv",
    "rtl/synchronizer.sv",
    "rtl/tile_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "CLK",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "TILE_CLK",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "TCK",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "RST_N",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "TRST_N",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "soroti_tb",
    "files": [
      "model/soroti_model_pkg.sv",
      "tb/soroti_tb_pkg.sv",
      "tb/tile_sender.sv",
      "tb/tile_store.sv",
      "tb/request_receiver.sv",
      "tb/jtag_driver.sv",
      "tb/laser_station.sv",
      "tb/soroti_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=bist",
      "+test=packets",
      "+test=config",
      "+test=beamdetect",
      "+test=underrun",
      "+test=cache",
      "+test=commit_starve",
      "+test=extremes",
      "+test=steep",
      "+test=late_start +ready_low=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/soroti_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/soroti/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_underruns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}