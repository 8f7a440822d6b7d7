name,figure,value
lpi_part,bench_block_cycles,128
lpi_part,bench_passthrough_cycles,4
lpi_part,bench_replay_block_cycles,128
lpi_part,cell_area_um2,9474.73
lpi_part,core_area_um2,22606.6
lpi_part,die_area_um2,23925.8
lpi_part,excepted_endpoints,0
lpi_part,exceptions,2
lpi_part,hold_slack_ns,0.003121
lpi_part,period_ns,0.666667
lpi_part,power_mw,69.3384
lpi_part,setup_slack_ns,0
lpi_part,synth_cells,40702
lpi_part,timed_endpoints,72564
lpi_part,wire_length_um,594152
lpi_part-eco,bench_block_cycles,128
lpi_part-eco,bench_passthrough_cycles,4
lpi_part-eco,bench_replay_block_cycles,128
lpi_part-eco,cell_area_um2,9486.46
lpi_part-eco,core_area_um2,22606.6
lpi_part-eco,die_area_um2,23925.8
lpi_part-eco,excepted_endpoints,0
lpi_part-eco,exceptions,2
lpi_part-eco,hold_slack_ns,0.003159
lpi_part-eco,period_ns,0.666667
lpi_part-eco,power_mw,69.3494
lpi_part-eco,setup_slack_ns,0
lpi_part-eco,synth_cells,40732
lpi_part-eco,timed_endpoints,72564
lpi_part-eco,wire_length_um,598388
socorro_lpi,bench_block_cycles,128
socorro_lpi,bench_passthrough_cycles,4
socorro_lpi,bench_replay_block_cycles,128
socorro_lpi,cell_area_um2,4778.9
socorro_lpi,core_area_um2,128051
socorro_lpi,die_area_um2,130126
socorro_lpi,excepted_endpoints,40
socorro_lpi,exceptions,8
socorro_lpi,hold_slack_ns,0.00064
socorro_lpi,max_delays_ns,5.66667
socorro_lpi,own_logic_power_mw,25.2371
socorro_lpi,period_ns,0.666667
socorro_lpi,power_mw,332.231
socorro_lpi,setup_slack_ns,0
socorro_lpi,synth_cells,16265
socorro_lpi,timed_endpoints,53069
socorro_lpi,wire_length_um,559120
socorro_lpi-eco,bench_block_cycles,128
socorro_lpi-eco,bench_passthrough_cycles,4
socorro_lpi-eco,bench_replay_block_cycles,128
socorro_lpi-eco,cell_area_um2,4779.08
socorro_lpi-eco,core_area_um2,128051
socorro_lpi-eco,die_area_um2,130126
socorro_lpi-eco,excepted_endpoints,44
socorro_lpi-eco,exceptions,8
socorro_lpi-eco,hold_slack_ns,0.00064
socorro_lpi-eco,max_delays_ns,5.66667
socorro_lpi-eco,own_logic_power_mw,25.2389
socorro_lpi-eco,period_ns,0.666667
socorro_lpi-eco,power_mw,332.276
socorro_lpi-eco,setup_slack_ns,0
socorro_lpi-eco,synth_cells,16244
socorro_lpi-eco,timed_endpoints,53069
socorro_lpi-eco,wire_length_um,559141
