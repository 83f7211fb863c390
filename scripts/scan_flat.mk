# Flat scan shift simulation in Verilator: the top's chains through the partitions' own netlists

SCAN_FLAT_WORK := build/checks/scan_shift_flat
SCAN_TOP_NETLIST ?= build/signoff/dmap_top/layout/final.v
SCAN_CHAN_NETLIST ?= build/signoff/dmap_chan/layout/final.v
SCAN_FLAT_PLACED ?= build/checks/netlists/dmap_chan_place.v

.PHONY: scan-shift-flat scan-shift-flat-bad scan-shift-flat-placed scan-shift-flat-trial

# Every instance of dmap_chan runs on the partition's netlist
scan-shift-flat:
	python3 scripts/scan_shift_flat.py $(SCAN_TOP_NETLIST) --block dmap_chan=$(SCAN_CHAN_NETLIST) --chains 8 \
	  --out $(SCAN_FLAT_WORK)/dmap_top

# One link broken in a copy of the partition, so one chain of each instance must stop flushing.
# The script passes only when the simulation ran and a chain failed, so a missing netlist or a
# failed build fails this target too.
scan-shift-flat-bad:
	python3 scripts/scan_shift_flat.py $(SCAN_TOP_NETLIST) --block dmap_chan=$(SCAN_CHAN_NETLIST) --chains 8 \
	  --sed dmap_chan=tests/cases/scan_link_broken.sed --expect-broken --out $(SCAN_FLAT_WORK)/link_broken

# The placed partition alone, then four of it in a small stitched top
scan-shift-flat-placed: $(SCAN_FLAT_PLACED)
	python3 scripts/scan_shift_flat.py $< --chains 8 --out $(SCAN_FLAT_WORK)/dmap_chan_place

scan-shift-flat-trial: $(SCAN_FLAT_PLACED)
	python3 scripts/scan_shift_flat.py tests/cases/scan_top_four.v --block dmap_chan=$< --chains 8 \
	  --out $(SCAN_FLAT_WORK)/trial
