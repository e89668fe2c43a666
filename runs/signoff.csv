name,figure,value
hsscch_detector,bench_part1_decision_cycles,808
hsscch_detector,cell_area_um2,2637.3
hsscch_detector,core_area_um2,43883.3
hsscch_detector,die_area_um2,44529.6
hsscch_detector,excepted_endpoints,472
hsscch_detector,exceptions,15
hsscch_detector,hold_slack_ns,0.010023
hsscch_detector,max_delays_ns,1.25
hsscch_detector,period_ns,1.25
hsscch_detector,power_mw,96.0537
hsscch_detector,setup_slack_ns,0.162978
hsscch_detector,synth_cells,17063
hsscch_detector,timed_endpoints,12032
hsscch_detector,wire_length_um,130923
viterbi_decoder,bench_part1_candidate_cycles,128
viterbi_decoder,cell_area_um2,4937.9
viterbi_decoder,core_area_um2,11122.2
viterbi_decoder,die_area_um2,11594
viterbi_decoder,excepted_endpoints,0
viterbi_decoder,exceptions,1
viterbi_decoder,hold_slack_ns,0.007855
viterbi_decoder,period_ns,1.25
viterbi_decoder,power_mw,22.9023
viterbi_decoder,setup_slack_ns,0.011841
viterbi_decoder,synth_cells,32098
viterbi_decoder,timed_endpoints,23331
viterbi_decoder,wire_length_um,408091
