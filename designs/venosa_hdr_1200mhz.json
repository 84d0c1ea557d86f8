{
  "generated": "written by scripts/constraints.py from design.json with clk_core at 833 ps; do not edit, change design.json and run make constraints",
  "top": "venosa_hdr",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/macro_clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/pixel_framer.sv",
    "rtl/align_buffer.sv",
    "rtl/merge_lane.sv",
    "rtl/hdr_merge.sv",
    "rtl/bank_scheduler.sv",
    "rtl/row_queue_reader.sv",
    "rtl/row_reader.sv",
    "rtl/binner.sv",
    "rtl/median_lane.sv",
    "rtl/corrector_five_lanes.sv",
    "rtl/corrector_four_lanes.sv",
    "rtl/defect_corrector.sv",
    "rtl/line_pool.sv",
    "rtl/line_sequencer.sv",
    "rtl/line_statistics.sv",
    "rtl/window_stream.sv",
    "rtl/back_end.sv",
    "rtl/reg_port.sv",
    "rtl/revision_ties.sv",
    "rtl/reg_file.sv",
    "rtl/spare_group.sv",
    "rtl/venosa_hdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_reg",
      "period_ns": 20,
      "target_ns": 20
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
    "top": "venosa_hdr_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/ICGx5_ASAP7_75t_L.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/DFFHQNx1_ASAP7_75t_L.sv",
      "tb/models/INVx1_ASAP7_75t_L.sv",
      "tb/models/NAND2x1_ASAP7_75t_L.sv",
      "tb/models/NOR2x1_ASAP7_75t_L.sv",
      "tb/models/AOI22x1_ASAP7_75t_L.sv",
      "tb/models/OAI22x1_ASAP7_75t_L.sv",
      "tb/models/XOR2x1_ASAP7_75t_L.sv",
      "tb/models/AO22x1_ASAP7_75t_L.sv",
      "tb/models/BUFx2_ASAP7_75t_L.sv",
      "tb/models/TIEHIx1_ASAP7_75t_L.sv",
      "tb/models/TIELOx1_ASAP7_75t_L.sv",
      "tb/venosa_hdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_reg +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+13",
      "+test=crossing_core",
      "+test=crossing_reg",
      "+test=registers +verilator+rand+reset+2 +verilator+seed+14",
      "+test=protocol_rows",
      "+test=protocol_marks",
      "+test=edges",
      "+test=directed",
      "+test=defect_count +verilator+rand+reset+2 +verilator+seed+15"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/venosa_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/1200mhz/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
