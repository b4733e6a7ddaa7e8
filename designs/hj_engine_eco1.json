{
  "top": "hj_engine",
  "files": [
    "build/hj_engine_eco1/src/rtl/hj_pkg.sv",
    "build/hj_engine_eco1/src/rtl/hj_apb_bridge.sv",
    "build/hj_engine_eco1/src/rtl/hj_bist_ctrl.sv",
    "build/hj_engine_eco1/src/rtl/hj_bist_top.sv",
    "build/hj_engine_eco1/src/rtl/hj_bucket_valid.sv",
    "build/hj_engine_eco1/src/rtl/hj_channel_stage.sv",
    "build/hj_engine_eco1/src/rtl/hj_clock_gate.sv",
    "build/hj_engine_eco1/src/rtl/hj_crc32c.sv",
    "build/hj_engine_eco1/src/rtl/hj_dispatch.sv",
    "build/hj_engine_eco1/src/rtl/hj_engine.sv",
    "build/hj_engine_eco1/src/rtl/hj_ingress.sv",
    "build/hj_engine_eco1/src/rtl/hj_key_crossbar.sv",
    "build/hj_engine_eco1/src/rtl/hj_march_engine.sv",
    "build/hj_engine_eco1/src/rtl/hj_partition.sv",
    "build/hj_engine_eco1/src/rtl/hj_partition_bist.sv",
    "build/hj_engine_eco1/src/rtl/hj_probe_staging.sv",
    "build/hj_engine_eco1/src/rtl/hj_ram_256x128.sv",
    "build/hj_engine_eco1/src/rtl/hj_ram_256x64.sv",
    "build/hj_engine_eco1/src/rtl/hj_regfile_128x64.sv",
    "build/hj_engine_eco1/src/rtl/hj_regfile_64x64.sv",
    "build/hj_engine_eco1/src/rtl/hj_regs.sv",
    "build/hj_engine_eco1/src/rtl/hj_reset_ctrl.sv",
    "build/hj_engine_eco1/src/rtl/hj_result_expand.sv",
    "build/hj_engine_eco1/src/rtl/hj_result_queue.sv",
    "build/hj_engine_eco1/src/rtl/hj_return_buffer.sv",
    "build/hj_engine_eco1/src/rtl/hj_slot_compare.sv",
    "build/hj_engine_eco1/src/rtl/hj_sync.sv",
    "build/hj_engine_eco1/src/rtl/hj_tap.sv",
    "build/hj_engine_eco1/src/rtl/hj_test_ctrl.sv"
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
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "por_n",
      "active": "low"
    },
    {
      "port": "presetn",
      "active": "low"
    },
    {
      "port": "trst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "hj_engine_tb",
    "files": [
      "build/hj_engine_eco1/src/tb/hj_ref_model.sv",
      "build/hj_engine_eco1/src/tb/hj_engine_tb.sv"
    ],
    "inc": [
      "build/hj_engine_eco1/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=multimatch +seed=3",
      "+test=residual +seed=4",
      "+test=full_buckets +seed=5",
      "+test=backpressure +seed=6",
      "+test=apb +seed=7",
      "+test=resets +seed=8",
      "+test=bist +seed=9",
      "+test=bist_fault +seed=10 +stuck0=u_part1.g_slot[0].u_key_ram,17,5,1 +stuck1=u_part1.g_slot[0].u_payload_ram,17,9,1 +stuck2=g_lane[2].u_ram,5,33,0 +stuck3=u_part0.g_slot[3].u_key_ram,2,68,1",
      "+test=bist_saturate +seed=11 +stuck0=u_key_ram,-1,3,1 +stuck1=u_staging.g_lane[1].u_ram,64,1,1 +stuck2=u_part3.g_slot[0].u_key_ram,0,0,1 +stuck3=u_queue.g_lane[1].u_ram,32,2,0 +tie_top +tie_partitions +saturation_cycle",
      "+test=tap_toggle +seed=12 +stuck0=u_part0.g_slot[0].u_key_ram,3,40,1 +stuck1=u_part0.g_slot[1].u_payload_ram,150,12,0 +stuck2=u_part0.g_slot[1].u_payload_ram,50,10,1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/hj_engine_eco1/src/tb/hj_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "hj_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hj_engine.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
