# dmap_chan alone at one, two and three taps, against the reference model

CHAN_TAPS_WORK ?= build/chan_taps
CHAN_TAPS_JOBS ?= 3
CHAN_TAPS_SECONDS ?= 120
CHAN_TAPS_FAULTS = depth_wrap minor_sign

# Sources with the partition's RTL taken from folder $(1)
chan_taps_sources = tests/models/ICGx1_ASAP7_75t_R.v tests/models/fakeram_256x128.v \
  $(1)/clock_gate.v $(1)/sram_256x128.v $(1)/chan_*.v $(1)/dmap_chan.v model/dmap_model.sv \
  tb/chan_taps_tb.sv

# Same flags as the LLR unit bench, for builds near 10 s
CHAN_TAPS_VERILATOR = verilator --binary --timing -j $(CHAN_TAPS_JOBS) -Wno-WIDTH -Wno-UNOPTFLAT \
  --unroll-count 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module chan_taps_tb

.PHONY: chan-taps chan-taps-bad

# Every tap count runs even when an earlier one fails. A run passes only with status 0 and
# its PASS line, so a crash or a time-out fails.
chan-taps:
	failed=0; \
	for taps in 1 2 3; do \
	  work=$(CHAN_TAPS_WORK)/taps$$taps; \
	  rm -rf $$work && mkdir -p $$work && \
	  $(CHAN_TAPS_VERILATOR) -GTAPS=$$taps --Mdir $$work/obj -o ../chan_taps_tb \
	    $(call chan_taps_sources,rtl) > $$work/build.log 2>&1 \
	    || { echo "chan_taps taps=$$taps: build failed, see $$work/build.log"; failed=1; continue; }; \
	  timeout $(CHAN_TAPS_SECONDS) $$work/chan_taps_tb > $$work/run.log 2>&1; status=$$?; \
	  grep '^chan_taps' $$work/run.log; \
	  if [ $$status != 0 ] || ! grep -q "^chan_taps taps=$$taps PASS" $$work/run.log; then \
	    echo "chan_taps taps=$$taps: run ended with status $$status, see $$work/run.log"; failed=1; \
	  fi; \
	done; \
	test $$failed = 0

# Each fault goes into a copy of rtl/ and must change exactly one line there. The bench at
# three taps must then end in its own FAIL line; a build failure or a time-out does not count.
# Lint stays a warning here, since a fault can make a compare constant.
chan-taps-bad:
	failed=0; \
	for fault in $(CHAN_TAPS_FAULTS); do \
	  work=$(CHAN_TAPS_WORK)/$$fault; \
	  rm -rf $$work && mkdir -p $$work && cp -r rtl $$work/rtl && \
	  sed -i -f tests/cases/chan_taps_$$fault.sed $$work/rtl/*.v \
	    || { echo "chan_taps $$fault: sed failed"; failed=1; continue; }; \
	  changed=$$(diff -r rtl $$work/rtl | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then \
	    echo "chan_taps $$fault: $$changed lines changed, expected 1"; failed=1; continue; \
	  fi; \
	  $(CHAN_TAPS_VERILATOR) -Wno-fatal -GTAPS=3 --Mdir $$work/obj -o ../chan_taps_tb \
	    $(call chan_taps_sources,$$work/rtl) > $$work/build.log 2>&1 \
	    || { echo "chan_taps $$fault: build failed, see $$work/build.log"; failed=1; continue; }; \
	  timeout $(CHAN_TAPS_SECONDS) $$work/chan_taps_tb > $$work/run.log 2>&1; \
	  if grep -q '^chan_taps taps=3 FAIL' $$work/run.log; then \
	    echo "chan_taps $$fault: caught"; grep -m 1 '^chan_taps taps=3 error' $$work/run.log; \
	    grep '^chan_taps taps=3 FAIL' $$work/run.log; \
	  else \
	    echo "chan_taps $$fault: not caught, see $$work/run.log"; failed=1; \
	  fi; \
	done; \
	test $$failed = 0
