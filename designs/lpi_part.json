{
 "top": "lpi_part",
 "files": [
  "rtl/common/lpi_pkg.sv",
  "rtl/common/lpi_clock_gate.sv",
  "rtl/common/lpi_sram_256x128.sv",
  "rtl/common/lpi_reset_sync.sv",
  "rtl/part/lpi_bc_station.sv",
  "rtl/part/lpi_block_list.sv",
  "rtl/part/lpi_core_port.sv",
  "rtl/part/lpi_lag_buffer.sv",
  "rtl/part/lpi_mirror.sv",
  "rtl/part/lpi_part_regs.sv",
  "rtl/part/lpi_pass_station.sv",
  "rtl/part/lpi_replay_lane.sv",
  "rtl/part/lpi_replay_sched.sv",
  "rtl/part/lpi_slot_tracker.sv",
  "rtl/part/lpi_part.sv"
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
   "rtl/common/lpi_sram_256x256.sv",
   "rtl/common/lpi_sram_64x256.sv",
   "rtl/top/lpi_assembler.sv",
   "rtl/top/lpi_bcast_root.sv",
   "rtl/top/lpi_desc_queue.sv",
   "rtl/top/lpi_fetch.sv",
   "rtl/top/lpi_registers.sv",
   "rtl/top/lpi_reset_tree.sv",
   "rtl/top/lpi_slot_alloc.sv",
   "rtl/top/lpi_staging.sv",
   "rtl/top/socorro_lpi.sv",
   "sim/macros/fakeram7_64x256.sv",
   "sim/macros/fakeram7_256x256.sv",
   "tb/lpi_tb_pkg.sv",
   "tb/lpi_tb_axi_memory.sv",
   "tb/lpi_tb_desc_source.sv",
   "tb/lpi_tb_cpl_source.sv",
   "tb/lpi_tb_reg_master.sv",
   "tb/lpi_tb_host_bus.sv",
   "tb/lpi_tb_core.sv",
   "tb/lpi_tb.sv"
  ],
  "inc": [
   "tb"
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
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/lpi_model.py",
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
