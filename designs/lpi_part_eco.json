{
 "top": "lpi_part",
 "files": [
  "build/eco/src/rtl/common/lpi_pkg.sv",
  "build/eco/src/rtl/common/lpi_clock_gate.sv",
  "build/eco/src/rtl/common/lpi_sram_256x128.sv",
  "build/eco/src/rtl/common/lpi_reset_sync.sv",
  "build/eco/src/rtl/part/lpi_bc_station.sv",
  "build/eco/src/rtl/part/lpi_block_list.sv",
  "build/eco/src/rtl/part/lpi_core_port.sv",
  "build/eco/src/rtl/part/lpi_lag_buffer.sv",
  "build/eco/src/rtl/part/lpi_mirror.sv",
  "build/eco/src/rtl/part/lpi_part_regs.sv",
  "build/eco/src/rtl/part/lpi_pass_station.sv",
  "build/eco/src/rtl/part/lpi_replay_lane.sv",
  "build/eco/src/rtl/part/lpi_replay_sched.sv",
  "build/eco/src/rtl/part/lpi_slot_tracker.sv",
  "build/eco/src/rtl/part/lpi_part.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.66667,
   "target_ns": 0.66667
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "lpi_tb",
  "instance": "dut.u_part0",
  "files": [
   "build/eco/src/rtl/common/lpi_sram_256x256.sv",
   "build/eco/src/rtl/common/lpi_sram_64x256.sv",
   "build/eco/src/rtl/top/lpi_assembler.sv",
   "build/eco/src/rtl/top/lpi_bcast_root.sv",
   "build/eco/src/rtl/top/lpi_desc_queue.sv",
   "build/eco/src/rtl/top/lpi_fetch.sv",
   "build/eco/src/rtl/top/lpi_registers.sv",
   "build/eco/src/rtl/top/lpi_reset_tree.sv",
   "build/eco/src/rtl/top/lpi_slot_alloc.sv",
   "build/eco/src/rtl/top/lpi_staging.sv",
   "build/eco/src/rtl/top/socorro_lpi.sv",
   "sim/macros/fakeram7_64x256.sv",
   "sim/macros/fakeram7_256x256.sv",
   "build/eco/src/tb/lpi_tb_pkg.sv",
   "build/eco/src/tb/lpi_tb_axi_memory.sv",
   "build/eco/src/tb/lpi_tb_desc_source.sv",
   "build/eco/src/tb/lpi_tb_cpl_source.sv",
   "build/eco/src/tb/lpi_tb_reg_master.sv",
   "build/eco/src/tb/lpi_tb_host_bus.sv",
   "build/eco/src/tb/lpi_tb_core.sv",
   "build/eco/src/tb/lpi_tb.sv"
  ],
  "inc": [
   "build/eco/src/tb"
  ],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=replay",
   "+test=errors",
   "+test=slots",
   "+test=enable",
   "+test=reset",
   "+test=regs",
   "+test=passthrough",
   "+test=random_reset",
   "+test=models",
   "+test=random",
   "+test=credit +seed=2"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "build/eco/src/model/lpi_model.py",
 "macros": [
  {
   "name": "fakeram_256x128",
   "model": [
    "sim/macros/fakeram_256x128.sv"
   ]
  }
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/lpi_part/config.tcl",
  "sdc": [
   "constraints/lpi_part_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
