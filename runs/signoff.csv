name,figure,value
echo_emulator,bench_cycles,6953
echo_emulator,bench_cycles_per_sample,2
echo_emulator,bench_latency_cycles,14
echo_emulator,bench_workload_end_ns,6575.5
echo_emulator,bench_workload_start_ns,394.4
echo_emulator,cell_area_um2,13403.2
echo_emulator,core_area_um2,50146.6
echo_emulator,die_area_um2,52153.5
echo_emulator,excepted_endpoints,158
echo_emulator,exceptions,11
echo_emulator,hold_slack_ns,-0.074536
echo_emulator,max_delays_ns,0.8889
echo_emulator,period_ns,0.8889
echo_emulator,power_mw,143.779
echo_emulator,setup_slack_ns,-0.007091
echo_emulator,synth_cells,85188
echo_emulator,timed_endpoints,54311
echo_emulator,wire_length_um,624440
echo_emulator-final,bench_cycles,6953
echo_emulator-final,bench_cycles_per_sample,2
echo_emulator-final,bench_latency_cycles,14
echo_emulator-final,bench_workload_end_ns,6575.5
echo_emulator-final,bench_workload_start_ns,394.4
echo_emulator-final,cell_area_um2,13490.4
echo_emulator-final,core_area_um2,50146.6
echo_emulator-final,die_area_um2,52153.5
echo_emulator-final,excepted_endpoints,180
echo_emulator-final,exceptions,11
echo_emulator-final,hold_slack_ns,0.004848
echo_emulator-final,max_delays_ns,0.8889
echo_emulator-final,period_ns,0.8889
echo_emulator-final,power_mw,147.23
echo_emulator-final,setup_slack_ns,0.041328
echo_emulator-final,synth_cells,86005
echo_emulator-final,timed_endpoints,54605
echo_emulator-final,wire_length_um,632483
