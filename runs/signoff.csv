name,figure,value
bfe,bench_egress_permille,990
bfe,cell_area_um2,32315.4
bfe,core_area_um2,130324
bfe,die_area_um2,130324
bfe,excepted_endpoints,2186
bfe,exceptions,22
bfe,hold_slack_ns,0.002264
bfe,max_delays_ns,5.6779
bfe,period_ns,0.6779
bfe,power_mw,550.27
bfe,setup_slack_ns,0.003854
bfe,synth_cells,130958
bfe,timed_endpoints,296490
bfe,wire_length_um,1.94784e+06
plane,bench_plane_latency_cycles,8
plane,bench_plane_out_min_permille,541
plane,bench_plane_out_min_permille_grant,534
plane,cell_area_um2,4951.34
plane,core_area_um2,6916.99
plane,die_area_um2,7281.14
plane,excepted_endpoints,0
plane,exceptions,5
plane,hold_slack_ns,0.005866
plane,period_ns,0.6779
plane,power_mw,11.3346
plane,setup_slack_ns,0.02565
plane,synth_cells,20410
plane,timed_endpoints,68125
plane,wire_length_um,109167
