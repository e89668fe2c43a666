# Testbench rules

BENCH_CORES ?= 4

.PHONY: bench bench-viterbi_decoder bench-hsscch_detector crossbar crossing-delays

# Run each level's bench through the sign-off tool
bench: bench-viterbi_decoder bench-hsscch_detector crossbar crossing-delays

bench-viterbi_decoder:
	signoff run signoff/viterbi_decoder.toml --only design,bench -j $(BENCH_CORES) --out build/signoff/bench_viterbi_decoder

bench-hsscch_detector:
	signoff run signoff/hsscch_detector.toml --only design,bench -j $(BENCH_CORES) --out build/signoff/bench_hsscch_detector

# Bank access latency from every decoder to every bank
crossbar:
	CROSSBAR_JOBS=$(BENCH_CORES) tb/run_crossbar.sh

# Four-cycle bank access of every decoder and bank on the whole design
BANK_ACCESS_LATE ?= build/bank_access/late

.PHONY: bank-access bank-access-gates bank-access-late

bank-access:
	BANK_ACCESS_JOBS=$(BENCH_CORES) tb/bank_access.sh rtl

bank-access-gates:
	tb/bank_access.sh gates $(HSSCCH_NETLIST) $(VITERBI_NETLIST)

# The measurement on a copy of the RTL whose bank 7 returns its words one cycle late. This
# target passes only if the measurement fails (status 1) with 5 cycles for bank 7 and 4 for
# every other bank.
bank-access-late:
	rm -rf $(BANK_ACCESS_LATE)/source && mkdir -p $(BANK_ACCESS_LATE)/source
	cp -r rtl $(BANK_ACCESS_LATE)/source/
	patch -p1 -d $(BANK_ACCESS_LATE)/source < tb/bank_return_stage.patch
	status=0; BANK_ACCESS_OUT=$(BANK_ACCESS_LATE) BANK_ACCESS_JOBS=$(BENCH_CORES) \
		tb/bank_access.sh rtl $(BANK_ACCESS_LATE)/source || status=$$?; \
	test $$status -eq 1 || { echo "bank access: the late bank gave status $$status, not a FAIL"; exit 1; }
	awk '/^[0-9]+ +[0-9]+ +[0-9]+$$/ { rows++; if ($$3 != ($$2 == 7 ? 5 : 4)) wrong++ } \
		END { exit !(rows == 24 && wrong == 0) }' $(BANK_ACCESS_LATE)/table.rst || \
		{ echo "bank access: the late bank did not give 5 cycles on bank 7 and 4 elsewhere"; exit 1; }
	@echo "bank access: the extra cycle on bank 7 was found"

# config_sync with delays on every wire that crosses between its clocks, for three sets within the
# constraints' bound of 1,250 ps: request and acknowledge wires, then the word's bits from the
# shortest to the longest delay (ps)
CROSSING_DELAY_OUT ?= build/config_sync_delay
CROSSING_DELAY_SETS ?= 600,50,400 1200,50,1200 50,50,1200
CROSSING_DELAY_TRIALS ?= 400

crossing-delays:
	mkdir -p $(CROSSING_DELAY_OUT)
	$(PYTHON) tb/crossing_wires.py rtl/top/config_sync.sv $(CROSSING_DELAY_OUT)/config_sync.sv \
		--port core_rst_n=core_clk --port reg_rst_n=reg_clk
	iverilog -g2012 -o $(CROSSING_DELAY_OUT)/bench.vvp tb/config_sync_delay_tb.sv rtl/common/reset_sync.sv \
		rtl/common/sync_cell.sv rtl/top/register_block.sv $(CROSSING_DELAY_OUT)/config_sync.sv
	status=0; for set in $(CROSSING_DELAY_SETS); do \
		set -- $$(echo $$set | tr , ' '); \
		echo "crossing delays: control wires $$1 ps, data wires $$2 to $$3 ps"; \
		vvp -n $(CROSSING_DELAY_OUT)/bench.vvp +trials=$(CROSSING_DELAY_TRIALS) +control_ps=$$1 +data_min_ps=$$2 +data_max_ps=$$3 \
			| tee $(CROSSING_DELAY_OUT)/delays_$$1_$$2_$$3.log || status=1; \
		grep -q '^BENCH PASS' $(CROSSING_DELAY_OUT)/delays_$$1_$$2_$$3.log || status=1; \
	done; exit $$status
