name,figure,value
quadrant,bench_cycles,5370
quadrant,bench_read_accept_permille,1000
quadrant,bench_read_latency_cycles,10
quadrant,bench_vault_issue_permille,1000
quadrant,bench_write_accept_permille,900
quadrant,cell_area_um2,13325.5
quadrant,core_area_um2,21569.4
quadrant,die_area_um2,21982.1
quadrant,excepted_endpoints,2417
quadrant,exceptions,55
quadrant,hold_slack_ns,-0.004963
quadrant,max_delays_ns,0.5
quadrant,period_ns,1.1111
quadrant,power_mw,17.0997
quadrant,setup_slack_ns,-0.006423
quadrant,synth_cells,75975
quadrant,timed_endpoints,111591
quadrant,wire_length_um,629909
