{
  "top": "vpi_top",
  "files": [
    "rtl/vpi_pkg.sv",
    "rtl/vpi_bist_master.sv",
    "rtl/vpi_clock_gate.sv",
    "rtl/vpi_clock_mux.sv",
    "rtl/vpi_cmd_crossing.sv",
    "rtl/vpi_core_status.sv",
    "rtl/vpi_crossbar.sv",
    "rtl/vpi_desc_decode.sv",
    "rtl/vpi_desc_intake.sv",
    "rtl/vpi_dispatcher.sv",
    "rtl/vpi_done_counter.sv",
    "rtl/vpi_drain_receiver.sv",
    "rtl/vpi_drain_sender.sv",
    "rtl/vpi_feed_receiver.sv",
    "rtl/vpi_fifo.sv",
    "rtl/vpi_gated_fifo.sv",
    "rtl/vpi_input_port.sv",
    "rtl/vpi_lfsr.sv",
    "rtl/vpi_mem_address.sv",
    "rtl/vpi_mem_bist.sv",
    "rtl/vpi_mem_engine.sv",
    "rtl/vpi_mem_queue.sv",
    "rtl/vpi_mem_round_robin.sv",
    "rtl/vpi_output_port.sv",
    "rtl/vpi_partition.sv",
    "rtl/vpi_partition_east.sv",
    "rtl/vpi_partition_north.sv",
    "rtl/vpi_phase_gen.sv",
    "rtl/vpi_recur_engine.sv",
    "rtl/vpi_reg_port.sv",
    "rtl/vpi_regfile_128x64.sv",
    "rtl/vpi_reset_pipeline.sv",
    "rtl/vpi_reset_sync.sv",
    "rtl/vpi_round_robin.sv",
    "rtl/vpi_spad_engine.sv",
    "rtl/vpi_sram_256x128.sv",
    "rtl/vpi_sync.sv",
    "rtl/vpi_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "clk_test",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vpi_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=recurrence",
      "+test=memory",
      "+test=reset_core,reset_core_push",
      "+test=reset_reg,reset_reg_status",
      "+test=reset_both",
      "+test=bist +macro_collision_ns=6500 +macro_fault_ns=7800",
      "+test=shift_power",
      "+test=cases +cases=fill_read_elements,mem_read_port,mem_read_bank,mem_write,recurrence,shared_bank,pass_busy_port,illegal_descriptors,bank_ping_pong",
      "+test=registers",
      "+test=random",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vpi_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "vpi_partition_north",
    "vpi_partition_east"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vpi_top/config.mk",
    "sdc": [
      "constraints/vpi_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fabric_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a Power-Aware Reconfigurable and Parameterizable Pseudorandom Pattern Generator for BIST-Based Applications"
    ]
  }
}
