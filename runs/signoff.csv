name,figure,value
javelin,bench_cycles,5370
javelin,bench_read_accept_permille,1000
javelin,bench_read_latency_cycles,10
javelin,bench_vault_issue_permille,1000
javelin,bench_write_accept_permille,900
javelin,cell_area_um2,10119.3
javelin,core_area_um2,170695
javelin,die_area_um2,171607
javelin,excepted_endpoints,354
javelin,exceptions,43
javelin,hold_slack_ns,0.003726
javelin,max_delays_ns,0.5
javelin,period_ns,1.1111
javelin,power_mw,348.074
javelin,setup_slack_ns,-0.013261
javelin,synth_cells,57762
javelin,timed_endpoints,96898
javelin,wire_length_um,1.58406e+06
quadrant,bench_cycles,5370
quadrant,bench_read_accept_permille,1000
quadrant,bench_read_latency_cycles,10
quadrant,bench_vault_issue_permille,1000
quadrant,bench_write_accept_permille,900
quadrant,cell_area_um2,13321.6
quadrant,core_area_um2,21569.4
quadrant,die_area_um2,21982.1
quadrant,excepted_endpoints,2417
quadrant,exceptions,55
quadrant,hold_slack_ns,0.002017
quadrant,max_delays_ns,0.5
quadrant,period_ns,1.1111
quadrant,power_mw,16.9774
quadrant,setup_slack_ns,0.002709
quadrant,synth_cells,76156
quadrant,timed_endpoints,111468
quadrant,wire_length_um,633419
