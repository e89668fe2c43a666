name,figure,value
viterbi_decoder,bench_part1_candidate_cycles,128
viterbi_decoder,cell_area_um2,4903.62
viterbi_decoder,core_area_um2,11122.2
viterbi_decoder,die_area_um2,11594
viterbi_decoder,excepted_endpoints,0
viterbi_decoder,exceptions,1
viterbi_decoder,hold_slack_ns,0.011947
viterbi_decoder,period_ns,1.25
viterbi_decoder,power_mw,24.0558
viterbi_decoder,setup_slack_ns,-0.012672
viterbi_decoder,synth_cells,32098
viterbi_decoder,timed_endpoints,23331
viterbi_decoder,wire_length_um,407487
