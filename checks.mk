CHECK_DIR = build/checks
CHECK_DB ?= $(FLOW_DIR)/3_2_detail_place.odb
CHECK_THREADS = 3
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# A check passes only on its final PASS line, and any other line in its
# log that does not carry its own prefix fails it as well.
verdict = awk -v prefix='$(1): ' 'index($$0, prefix) != 1 { print "unexpected line: " $$0; unexpected = 1 } \
	{ last = $$0 } END { exit !(unexpected == 0 && index(last, prefix "PASS") == 1) }' $(2)

# four-state simulation of the RTL
FOURSTATE_CASE ?= tests/cases/reset_post

.PHONY: fourstate
fourstate:
	mkdir -p $(CHECK_DIR)/fourstate
	iverilog -g2005 -s fourstate_tb -o $(CHECK_DIR)/fourstate/fourstate.vvp \
		tb/fourstate_tb.v $(RTL_FILES) tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v \
		$(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(CHECK_DIR)/fourstate/compile.log 2>&1 \
		|| { cat $(CHECK_DIR)/fourstate/compile.log; exit 1; }
	vvp -n $(CHECK_DIR)/fourstate/fourstate.vvp +case=$(FOURSTATE_CASE) > $(CHECK_DIR)/fourstate/run.log 2>&1; \
		cat $(CHECK_DIR)/fourstate/run.log
	$(call verdict,fourstate,$(CHECK_DIR)/fourstate/run.log)

# scan shift through every chain of the final netlist
# The kit has simulation models of its RVT cells only. The netlist is
# simulated with every cell mapped to its RVT twin, which has the same
# function.
.PHONY: scan-shift
SCAN_DB ?= $(FLOW_DIR)/final.odb

scan-shift:
	@test -f $(SCAN_DB) || { echo "scan: no database $(SCAN_DB)"; exit 1; }
	mkdir -p $(CHECK_DIR)/scan
	CHECK_DB=$(SCAN_DB) NETLIST=$(CHECK_DIR)/scan/yucay_gemv.v CHAIN_FILE=$(CHECK_DIR)/scan/chains.hex \
		openroad -exit -no_init -threads $(CHECK_THREADS) flow/scripts/write_netlist.tcl
	sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /' $(CHECK_DIR)/scan/yucay_gemv.v > $(CHECK_DIR)/scan/yucay_gemv_rvt.v
	iverilog -g2005 -s scan_shift_tb -o $(CHECK_DIR)/scan/scan_shift.vvp \
		tb/scan_shift_tb.v $(CHECK_DIR)/scan/yucay_gemv_rvt.v tb/models/fakeram_256x64.v \
		$(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) $(CELL_MODELS)/empty.v > $(CHECK_DIR)/scan/compile.log 2>&1 \
		|| { cat $(CHECK_DIR)/scan/compile.log; exit 1; }
	vvp -n $(CHECK_DIR)/scan/scan_shift.vvp +chains=$(CHECK_DIR)/scan/chains.hex > $(CHECK_DIR)/scan/run.log 2>&1; \
		cat $(CHECK_DIR)/scan/run.log
	$(call verdict,scan,$(CHECK_DIR)/scan/run.log)

# SLVT share of the standard cells
SLVT_SHARE_MAX = 35

.PHONY: slvt-share
slvt-share:
	@test -f $(CHECK_DB) || { echo "slvt-share: no database $(CHECK_DB)"; exit 1; }
	CHECK_DB=$(CHECK_DB) SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) \
		openroad -exit -no_init -threads $(CHECK_THREADS) flow/check_slvt_share.tcl

# outlier rate by tile size at both lane widths
# The first two sweeps run whole tiles with every result checked: 64 streams at
# every size and 512 from R = 160 on. The third runs 4,096 streams a size from
# R = 160 on, each only to its last outlier beat, and holds every stream that
# the first two also ran to the same records and cycles. The fourth runs the
# ECO design's RTL on the boundary sizes. The streams and figures do not depend
# on the job count. The first, second and fourth take about an hour on 13
# jobs, and the third took 2 h 24 min on 7.
RATE_JOBS ?= 13
RATE_COLUMNS = 128 256 512 1024 2048 4096 8192
RATE_GRID_ROWS = $(shell seq 16 16 256) 288 320 384 448 512 768 1024 1536 2048
RATE_EDGE_ROWS = $(shell seq 160 16 256) 288 320 384 448 512 768 1024 1536 2048
RATE_SAMPLE_ROWS = $(shell seq 160 16 256) 288 320 336 384 448 512 768 1024 1536 2048

.PHONY: outlier-rate
outlier-rate: eco-tree
	python3 tests/rate_sweep.py --rows $(RATE_GRID_ROWS) --columns $(RATE_COLUMNS) --streams 64 --jobs $(RATE_JOBS) \
		--work build/rate_sweep/grid --streams-csv build/rate_sweep/grid/streams.csv --summary-csv runs/outlier_rate_64.csv
	python3 tests/rate_sweep.py --rows $(RATE_EDGE_ROWS) --columns $(RATE_COLUMNS) --streams 512 --jobs $(RATE_JOBS) \
		--work build/rate_sweep/edge --streams-csv build/rate_sweep/edge/streams.csv --summary-csv runs/outlier_rate_512.csv
	python3 tests/rate_sweep.py --rows $(RATE_SAMPLE_ROWS) --columns $(RATE_COLUMNS) --streams 4096 --chunk 256 --rate-only \
		--jobs $(RATE_JOBS) --work build/rate_sweep/sample --streams-csv build/rate_sweep/sample/streams.csv \
		--summary-csv runs/outlier_rate_4096.csv \
		--against build/rate_sweep/grid/streams.csv --against build/rate_sweep/edge/streams.csv
	python3 tests/rate_sweep.py --tree frozen=. --tree eco=$(ECO_TREE) --rows 160 176 192 208 --columns 128 256 512 1024 \
		--streams 64 --jobs $(RATE_JOBS) --work build/rate_sweep/eco --streams-csv build/rate_sweep/eco/streams.csv \
		--summary-csv runs/outlier_rate_eco.csv
