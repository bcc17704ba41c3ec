name,figure,value
yaupon_pkt,bench_config_gap_cycles,1
yaupon_pkt,bench_cycles,26671
yaupon_pkt,bench_mark_gap_cycles,257
yaupon_pkt,bench_peak_end_ns,127804
yaupon_pkt,bench_peak_start_ns,97811.2
yaupon_pkt,bench_stream_efficiency_pct,100.03
yaupon_pkt,cell_area_um2,1.08233e+06
yaupon_pkt,core_area_um2,4.33511e+06
yaupon_pkt,die_area_um2,4.68895e+06
yaupon_pkt,excepted_endpoints,45602
yaupon_pkt,exceptions,22
yaupon_pkt,hold_slack_ns,0.014351
yaupon_pkt,max_delays_ns,7.5
yaupon_pkt,multicycles,11
yaupon_pkt,period_ns,7.5
yaupon_pkt,power_mw,169.963
yaupon_pkt,setup_slack_ns,-0.649176
yaupon_pkt,synth_cells,114678
yaupon_pkt,timed_endpoints,65605
yaupon_pkt,wire_length_um,6.63183e+06
