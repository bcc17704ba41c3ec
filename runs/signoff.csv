name,figure,value
yaupon_pkt,bench_config_gap_cycles,1
yaupon_pkt,bench_cycles,26671
yaupon_pkt,bench_mark_gap_cycles,257
yaupon_pkt,bench_peak_end_ns,127804
yaupon_pkt,bench_peak_start_ns,97811.2
yaupon_pkt,bench_stream_efficiency_pct,100.03
yaupon_pkt,cell_area_um2,1.01438e+06
yaupon_pkt,core_area_um2,4.2679e+06
yaupon_pkt,die_area_um2,4.6194e+06
yaupon_pkt,excepted_endpoints,45578
yaupon_pkt,exceptions,22
yaupon_pkt,hold_slack_ns,0.017581
yaupon_pkt,max_delays_ns,7.5
yaupon_pkt,multicycles,11
yaupon_pkt,period_ns,7.5
yaupon_pkt,power_mw,164.797
yaupon_pkt,setup_slack_ns,-1.26758
yaupon_pkt,synth_cells,108941
yaupon_pkt,timed_endpoints,65595
yaupon_pkt,wire_length_um,6.0693e+06
