{
  "top": "fuling_tcc",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/rx_fifo_ram.sv",
    "rtl/common/sync_bit.sv",
    "rtl/part/booth_encode.sv",
    "rtl/part/gather.sv",
    "rtl/part/lane.sv",
    "rtl/part/product_tree.sv",
    "rtl/part/result_fifo.sv",
    "rtl/part/result_port.sv",
    "rtl/part/spec_bank.sv",
    "rtl/part/spec_store.sv",
    "rtl/part/tcc_part.sv",
    "rtl/part/term_bank.sv",
    "rtl/part/term_store.sv",
    "rtl/top/apb_bridge.sv",
    "rtl/top/apb_regs.sv",
    "rtl/top/broadcast.sv",
    "rtl/top/fuling_tcc.sv",
    "rtl/top/iacc_result_fifo.sv",
    "rtl/top/iacc_rmw.sv",
    "rtl/top/iacc_sequencer.sv",
    "rtl/top/ifft.sv",
    "rtl/top/ifft_butterfly.sv",
    "rtl/top/ifft_column.sv",
    "rtl/top/ifft_csa.sv",
    "rtl/top/ifft_delay.sv",
    "rtl/top/ifft_product.sv",
    "rtl/top/ifft_row.sv",
    "rtl/top/ifft_tree.sv",
    "rtl/top/ifft_twiddle.sv",
    "rtl/top/ifft_twiddle_eighth.sv",
    "rtl/top/intensity_acc.sv",
    "rtl/top/intensity_bank.sv",
    "rtl/top/pix_out.sv",
    "rtl/top/rx_capture.sv",
    "rtl/top/rx_fifo.sv",
    "rtl/top/rx_unpack.sv",
    "rtl/top/tile_sched.sv",
    "rtl/phy/rx_phy.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fuling_tcc_tb",
    "files": [
      "tb/phy_feed_pkg.sv",
      "tb/fuling_tcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets,receive_release",
      "+test=reset_random +seed=1 +verilator+rand+reset+2",
      "+test=frames,sender_headers,split_frame,frame_wrap",
      "+test=overflow,overflow_errors,lost_two",
      "+test=stalls,long_stall",
      "+test=terms,corrupted_header",
      "+test=apb_reset,lost_frame",
      "+test=wideband",
      "+test=short_groups",
      "+test=index,joined_frames",
      "+test=core_reset_apb,core_reset_pslverr"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tcc_model.py",
  "macros": [
    "tcc_part",
    "rx_phy",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fuling_tcc/settings.mk",
    "sdc": [
      "constraints/fuling_tcc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
