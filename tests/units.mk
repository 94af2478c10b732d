# unit testbenches

# the statistics output unit at four phases of noc_clk against pix_clk, each run on one thread with a seed of its
# own. Another copy of the unit is given as STAT_OUT_MODULE, and STAT_OUT_ARGS=+sections=LETTERS runs some of the
# bench's sections.
STAT_OUT_MODULE ?= rtl/portia_stat_out.sv
STAT_OUT_FILES = rtl/portia_sync.sv rtl/portia_clock_gate.sv $(CLOCK_GATE_MODEL) $(STAT_OUT_MODULE) tests/stat_out_tb.sv
STAT_OUT_RUNS ?= 0:1 137:2 625:3 1013:4
STAT_OUT_ARGS ?=

.PHONY: stat-out-bench

stat-out-bench:
	@status=0; for run in $(STAT_OUT_RUNS); do \
	  $(SIM) $(call SIM_THREADS,1) $(STAT_OUT_FILES) --top stat_out_tb --seed $${run#*:} \
	    +noc_offset_ps=$${run%%:*} $(STAT_OUT_ARGS) || status=1; \
	done; exit $$status
