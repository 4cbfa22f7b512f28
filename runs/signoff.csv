name,figure,value
quadrant,bench_cycles,5370
quadrant,bench_read_accept_permille,1000
quadrant,bench_read_latency_cycles,10
quadrant,bench_vault_issue_permille,1000
quadrant,bench_write_accept_permille,900
quadrant,cell_area_um2,13233
quadrant,core_area_um2,21519.8
quadrant,die_area_um2,21931.7
quadrant,excepted_endpoints,2417
quadrant,exceptions,55
quadrant,hold_slack_ns,-0.006378
quadrant,max_delays_ns,0.5
quadrant,period_ns,1.1111
quadrant,power_mw,17.0402
quadrant,setup_slack_ns,-0.000343
quadrant,synth_cells,75860
quadrant,timed_endpoints,111624
quadrant,wire_length_um,624050
