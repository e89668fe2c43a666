# Netlist simulations: scan flush and four-state reset

VITERBI_NETLIST ?= build/viterbi_decoder/results/6_final.v
HSSCCH_NETLIST ?= build/hsscch_detector/results/6_final.v
# open-link, closed-gate or spare-on-chain
SCAN_FLUSH_FAULT ?= open-link

.PHONY: scan-flush-viterbi_decoder scan-flush-hsscch_detector \
	four-state-viterbi_decoder four-state-hsscch_detector \
	scan-flush-fault-viterbi_decoder scan-flush-fault-hsscch_detector \
	four-state-fault-viterbi_decoder four-state-fault-hsscch_detector

scan-flush-viterbi_decoder:
	scripts/scan_flush.sh viterbi_decoder $(VITERBI_NETLIST)

scan-flush-hsscch_detector:
	scripts/scan_flush.sh hsscch_detector $(HSSCCH_NETLIST) $(VITERBI_NETLIST)

four-state-viterbi_decoder:
	scripts/four_state.sh viterbi_decoder $(VITERBI_NETLIST)

four-state-hsscch_detector:
	scripts/four_state.sh hsscch_detector $(HSSCCH_NETLIST) $(VITERBI_NETLIST)

# Each check on a netlist broken on purpose. These targets pass only when the check reports
# the fault (status 1), and a check that cannot run (status 2) fails them.
scan-flush-fault-viterbi_decoder:
	status=0; scripts/scan_flush.sh --inject $(SCAN_FLUSH_FAULT) viterbi_decoder $(VITERBI_NETLIST) || status=$$?; \
	test $$status -eq 1 && echo "scan flush: the $(SCAN_FLUSH_FAULT) fault was found"

scan-flush-fault-hsscch_detector:
	status=0; scripts/scan_flush.sh --inject $(SCAN_FLUSH_FAULT) hsscch_detector $(HSSCCH_NETLIST) $(VITERBI_NETLIST) || status=$$?; \
	test $$status -eq 1 && echo "scan flush: the $(SCAN_FLUSH_FAULT) fault was found"

four-state-fault-viterbi_decoder:
	status=0; scripts/four_state.sh --inject unreset-valid viterbi_decoder $(VITERBI_NETLIST) || status=$$?; \
	test $$status -eq 1 && echo "four state: the unreset-valid fault was found"

four-state-fault-hsscch_detector:
	status=0; scripts/four_state.sh --inject unreset-valid hsscch_detector $(HSSCCH_NETLIST) $(VITERBI_NETLIST) || status=$$?; \
	test $$status -eq 1 && echo "four state: the unreset-valid fault was found"
