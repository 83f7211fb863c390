# chan_llr alone at one, two and three taps, against the reference model

LLR_UNIT_WORK ?= build/llr_unit
LLR_UNIT_LLR ?= rtl/chan_llr.v
LLR_UNIT_JOBS ?= 3
LLR_UNIT_SOURCES = tests/models/ICGx1_ASAP7_75t_R.v rtl/clock_gate.v rtl/chan_recip.v \
  rtl/chan_product_rows.v rtl/chan_compress.v $(LLR_UNIT_LLR) model/dmap_model.sv tb/llr_unit_tb.sv

# The RTL and the model trip Verilator's width lint, and the reciprocal's digit chain its
# loop check. The loops stay rolled and the C++ unoptimized, which keeps each build near 10 s.
LLR_UNIT_VERILATOR = verilator --binary --timing -j $(LLR_UNIT_JOBS) -Wno-WIDTH -Wno-UNOPTFLAT \
  --unroll-count 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module llr_unit_tb

.PHONY: llr-unit

# Every tap count runs even when an earlier one fails
llr-unit:
	failed=0; \
	for taps in 1 2 3; do \
	  work=$(LLR_UNIT_WORK)/taps$$taps; \
	  rm -rf $$work && mkdir -p $$work && \
	  $(LLR_UNIT_VERILATOR) -GTAPS=$$taps --Mdir $$work/obj -o ../llr_unit_tb $(LLR_UNIT_SOURCES) \
	    > $$work/build.log 2>&1 || { echo "llr_unit taps=$$taps: build failed, see $$work/build.log"; failed=1; continue; }; \
	  $$work/llr_unit_tb > $$work/run.log 2>&1 || failed=1; \
	  grep '^llr_unit' $$work/run.log; \
	done; \
	test $$failed = 0
