name,figure,value
bpr_acc_col,bench_fifo_headroom_records,7
bpr_acc_col,bench_fifo_records_outstanding,1
bpr_acc_col,bench_slot_period_cycles,4
bpr_acc_col,cell_area_um2,36957.5
bpr_acc_col,core_area_um2,266325
bpr_acc_col,die_area_um2,266325
bpr_acc_col,excepted_endpoints,0
bpr_acc_col,exceptions,3
bpr_acc_col,hold_slack_ns,0.060842
bpr_acc_col,period_ns,7.5
bpr_acc_col,power_mw,4.17795
bpr_acc_col,setup_slack_ns,0.857515
bpr_acc_col,synth_cells,990
bpr_acc_col,timed_endpoints,3798
bpr_acc_col,wire_length_um,123778
bpr_acc_col_lp,bench_fifo_headroom_records,7
bpr_acc_col_lp,bench_fifo_records_outstanding,1
bpr_acc_col_lp,bench_slot_period_cycles,4
bpr_acc_col_lp,cell_area_um2,38828.2
bpr_acc_col_lp,core_area_um2,60528.4
bpr_acc_col_lp,die_area_um2,266325
bpr_acc_col_lp,excepted_endpoints,0
bpr_acc_col_lp,exceptions,3
bpr_acc_col_lp,hold_slack_ns,0.166136
bpr_acc_col_lp,period_ns,7.5
bpr_acc_col_lp,power_mw,5.20212
bpr_acc_col_lp,setup_slack_ns,0.624359
bpr_acc_col_lp,synth_cells,798
bpr_acc_col_lp,timed_endpoints,3981
bpr_acc_col_lp,wire_length_um,133757
bpr_acc_col_s150,bench_fifo_headroom_records,7
bpr_acc_col_s150,bench_fifo_records_outstanding,1
bpr_acc_col_s150,bench_slot_period_cycles,4
bpr_acc_col_s150,cell_area_um2,39323.5
bpr_acc_col_s150,core_area_um2,60528.4
bpr_acc_col_s150,die_area_um2,266325
bpr_acc_col_s150,excepted_endpoints,0
bpr_acc_col_s150,exceptions,3
bpr_acc_col_s150,hold_slack_ns,0.163988
bpr_acc_col_s150,period_ns,6.666
bpr_acc_col_s150,power_mw,4.64587
bpr_acc_col_s150,setup_slack_ns,0.587099
bpr_acc_col_s150,synth_cells,985
bpr_acc_col_s150,timed_endpoints,3798
bpr_acc_col_s150,wire_length_um,122257
bpr_top,bench_fifo_headroom_records,7
bpr_top,bench_fifo_records_outstanding,1
bpr_top,bench_slot_period_cycles,4
bpr_top,cell_area_um2,531744
bpr_top,core_area_um2,2.87685e+06
bpr_top,die_area_um2,2.93014e+06
bpr_top,die_aspect,1.60007
bpr_top,excepted_endpoints,1500
bpr_top,exceptions,21
bpr_top,hold_slack_ns,0.110626
bpr_top,max_delays_ns,7.5
bpr_top,period_ns,7.5
bpr_top,power_mw,64.2071
bpr_top,setup_slack_ns,0.77603
bpr_top,synth_cells,26061
bpr_top,timed_endpoints,31910
bpr_top,wire_length_um,1.96956e+06
bpr_top-eco,bench_fifo_headroom_records,7
bpr_top-eco,bench_fifo_records_outstanding,1
bpr_top-eco,bench_slot_period_cycles,4
bpr_top-eco,cell_area_um2,533348
bpr_top-eco,core_area_um2,2.87685e+06
bpr_top-eco,die_area_um2,2.93014e+06
bpr_top-eco,die_aspect,1.60007
bpr_top-eco,excepted_endpoints,1508
bpr_top-eco,exceptions,21
bpr_top-eco,hold_slack_ns,0.112052
bpr_top-eco,max_delays_ns,7.5
bpr_top-eco,period_ns,7.5
bpr_top-eco,power_mw,64.3075
bpr_top-eco,setup_slack_ns,0.742774
bpr_top-eco,synth_cells,26046
bpr_top-eco,timed_endpoints,31959
bpr_top-eco,wire_length_um,1.98894e+06
bpr_top_lp,bench_fifo_headroom_records,7
bpr_top_lp,bench_fifo_records_outstanding,1
bpr_top_lp,bench_slot_period_cycles,4
bpr_top_lp,cell_area_um2,569887
bpr_top_lp,core_area_um2,2.87685e+06
bpr_top_lp,die_area_um2,2.93014e+06
bpr_top_lp,die_aspect,1.60007
bpr_top_lp,excepted_endpoints,1508
bpr_top_lp,exceptions,21
bpr_top_lp,hold_slack_ns,0.108821
bpr_top_lp,max_delays_ns,7.5
bpr_top_lp,period_ns,7.5
bpr_top_lp,power_mw,62.4666
bpr_top_lp,setup_slack_ns,0.769889
bpr_top_lp,synth_cells,26749
bpr_top_lp,timed_endpoints,33084
bpr_top_lp,wire_length_um,2.18877e+06
bpr_top_s150,bench_fifo_headroom_records,7
bpr_top_s150,bench_fifo_records_outstanding,1
bpr_top_s150,bench_slot_period_cycles,4
bpr_top_s150,cell_area_um2,535542
bpr_top_s150,core_area_um2,2.87685e+06
bpr_top_s150,die_area_um2,2.93014e+06
bpr_top_s150,die_aspect,1.60007
bpr_top_s150,excepted_endpoints,1508
bpr_top_s150,exceptions,21
bpr_top_s150,hold_slack_ns,0.107506
bpr_top_s150,max_delays_ns,6.666
bpr_top_s150,period_ns,6.666
bpr_top_s150,power_mw,72.3216
bpr_top_s150,setup_slack_ns,0.104743
bpr_top_s150,synth_cells,26237
bpr_top_s150,timed_endpoints,31959
bpr_top_s150,wire_length_um,2.03876e+06
bpr_top_sp,bench_fifo_headroom_records,7
bpr_top_sp,bench_fifo_records_outstanding,1
bpr_top_sp,bench_slot_period_cycles,4
bpr_top_sp,cell_area_um2,568992
bpr_top_sp,core_area_um2,2.87685e+06
bpr_top_sp,die_area_um2,2.93014e+06
bpr_top_sp,die_aspect,1.60007
bpr_top_sp,excepted_endpoints,1508
bpr_top_sp,exceptions,21
bpr_top_sp,hold_slack_ns,0.108827
bpr_top_sp,max_delays_ns,7.5
bpr_top_sp,period_ns,7.5
bpr_top_sp,power_mw,62.2995
bpr_top_sp,setup_slack_ns,0.904543
bpr_top_sp,synth_cells,26749
bpr_top_sp,timed_endpoints,33084
bpr_top_sp,wire_length_um,2.09133e+06
bpr_top_sp-fix,bench_fifo_headroom_records,7
bpr_top_sp-fix,bench_fifo_records_outstanding,1
bpr_top_sp-fix,bench_slot_period_cycles,4
bpr_top_sp-fix,cell_area_um2,600677
bpr_top_sp-fix,core_area_um2,2.87685e+06
bpr_top_sp-fix,die_area_um2,2.93014e+06
bpr_top_sp-fix,die_aspect,1.60007
bpr_top_sp-fix,excepted_endpoints,1508
bpr_top_sp-fix,exceptions,21
bpr_top_sp-fix,hold_slack_ns,0.107879
bpr_top_sp-fix,max_delays_ns,7.5
bpr_top_sp-fix,period_ns,7.5
bpr_top_sp-fix,power_mw,62.5782
bpr_top_sp-fix,setup_slack_ns,0.928301
bpr_top_sp-fix,synth_cells,28128
bpr_top_sp-fix,timed_endpoints,35158
bpr_top_sp-fix,wire_length_um,2.21962e+06
bpr_top_sp_meco,bench_fifo_headroom_records,7
bpr_top_sp_meco,bench_fifo_records_outstanding,1
bpr_top_sp_meco,bench_slot_period_cycles,4
bpr_top_sp_meco,cell_area_um2,568992
bpr_top_sp_meco,core_area_um2,2.87685e+06
bpr_top_sp_meco,die_area_um2,2.93014e+06
bpr_top_sp_meco,die_aspect,1.60007
bpr_top_sp_meco,excepted_endpoints,1508
bpr_top_sp_meco,exceptions,21
bpr_top_sp_meco,hold_slack_ns,0.108827
bpr_top_sp_meco,max_delays_ns,7.5
bpr_top_sp_meco,period_ns,7.5
bpr_top_sp_meco,power_mw,62.3089
bpr_top_sp_meco,setup_slack_ns,0.904621
bpr_top_sp_meco,synth_cells,26859
bpr_top_sp_meco,timed_endpoints,33091
bpr_top_sp_meco,wire_length_um,2.09634e+06
