{
  "top": "bridge_chip",
  "files": [
    "rtl/async_fifo.v",
    "rtl/bridge_chip.v",
    "rtl/bridge_core.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/clock_reset.v",
    "rtl/cmd_builder.v",
    "rtl/config_regs.v",
    "rtl/correlator.v",
    "rtl/reset_sync.v",
    "rtl/run_hold.v",
    "rtl/spi_slave.v",
    "rtl/sram_256x64.v",
    "rtl/sram_512x64.v",
    "rtl/sram_64x64.v",
    "rtl/sync_cell.v",
    "rtl/tag_table.v",
    "rtl/tlp_execute.v",
    "rtl/tlp_outbound.v",
    "rtl/tlp_queue_memory.v",
    "rtl/tlp_receive.v",
    "rtl/tlp_transmit.v",
    "rtl/tlp_unit.v",
    "rtl/tlp_window_map.v",
    "rtl/uas_data_mover.v",
    "rtl/uas_status_queue.v",
    "rtl/uas_unit.v",
    "rtl/usb_fifo_port.v",
    "rtl/usb_iu_builder.v",
    "rtl/usb_receive_buffer.v",
    "rtl/xbar.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "usb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "pcie_rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bridge_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/bridge_model.sv",
      "tb/spi_master.sv",
      "tb/usb_controller_model.sv",
      "tb/uas_host.sv",
      "tb/ssd_model.sv",
      "tb/bridge_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=half_load +seed=2",
      "+test=idle +seed=3",
      "+test=long_transfer +seed=4",
      "+test=commands +seed=5",
      "+test=errors +seed=6",
      "+test=status_hold +seed=7",
      "+test=soft_reset +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=power_on_reset +seed=10",
      "+test=window +seed=11",
      "+test=data_out_cut +seed=12",
      "+test=usb_reset_read +seed=13",
      "+test=inquiry_pages +seed=14",
      "+test=read_capacity_16 +seed=15"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/bridge_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "constraints/bridge_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_full_load_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}