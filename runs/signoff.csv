name,figure,value
viterbi_decoder,bench_part1_candidate_cycles,128
viterbi_decoder,cell_area_um2,4822.03
viterbi_decoder,core_area_um2,10462.6
viterbi_decoder,die_area_um2,10917.5
viterbi_decoder,excepted_endpoints,0
viterbi_decoder,exceptions,1
viterbi_decoder,hold_slack_ns,0.011218
viterbi_decoder,period_ns,1.25
viterbi_decoder,power_mw,22.682
viterbi_decoder,setup_slack_ns,-0.072293
viterbi_decoder,synth_cells,31894
viterbi_decoder,timed_endpoints,22851
viterbi_decoder,wire_length_um,355634
