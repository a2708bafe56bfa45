{
  "top": "pds_pathmon",
  "files": [
    "rtl/pds_pkg.sv",
    "rtl/pds_sram_256x128.sv",
    "rtl/pds_sram_256x64.sv",
    "rtl/pds_clock_gate.sv",
    "rtl/pds_sync.sv",
    "rtl/pds_reset_sync.sv",
    "rtl/pds_pathmon_bank.sv",
    "rtl/pds_pathmon_fifo.sv",
    "rtl/pds_pathmon_regs.sv",
    "rtl/pds_pathmon.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pds_tb",
    "files": [
      "rtl/pds_slice_align.sv",
      "rtl/pds_slice_arb.sv",
      "rtl/pds_slice_cplq.sv",
      "rtl/pds_slice_ffz.sv",
      "rtl/pds_slice_fifo.sv",
      "rtl/pds_slice_m1.sv",
      "rtl/pds_slice_m2.sv",
      "rtl/pds_slice_outq.sv",
      "rtl/pds_slice_pending.sv",
      "rtl/pds_slice_regs.sv",
      "rtl/pds_slice_rtxq.sv",
      "rtl/pds_slice_therm.sv",
      "rtl/pds_slice_timer.sv",
      "rtl/pds_slice.sv",
      "rtl/pds_top_ahb.sv",
      "rtl/pds_top_cfg.sv",
      "rtl/pds_top_ent_out.sv",
      "rtl/pds_top_hub.sv",
      "rtl/pds_top_merge.sv",
      "rtl/pds_top_notice.sv",
      "rtl/pds_top_port_in.sv",
      "rtl/pds_top_port_out.sv",
      "rtl/pds_top_queue.sv",
      "rtl/pds_top_reset.sv",
      "rtl/pds_top_skid.sv",
      "rtl/pds_top.sv",
      "tb/pds_tb_sizes.sv",
      "tb/pds_tb_model.sv",
      "tb/pds_tb_traffic.sv",
      "tb/pds_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "instance": "dut.u_pathmon",
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=retransmit",
      "+test=unreachable",
      "+test=core_reset",
      "+test=hclk_reset",
      "+test=registers",
      "+test=stall",
      "+test=entropy",
      "+test=vec",
      "+test=blacklist",
      "+test=window"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pds_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow.mk",
    "sdc": [
      "constraints/pds_pathmon/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
