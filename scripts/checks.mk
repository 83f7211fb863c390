# Own checks beside sign-off, with the bad inputs that each must fail on

CHECKS_WORK := build/checks
SIGNOFF_OUT ?= build/signoff
CHECK_CHAN_ODB ?= build/dmap_chan/results/asap7/dmap_chan/base/3_place.odb
OPENROAD_BATCH := openroad -exit -no_init -no_splash -threads 1

# Netlists: sign-off's final ones once routed, the placed partition until then
SCAN_CHAN_PLACED := $(CHECKS_WORK)/netlists/dmap_chan_place.v
SCAN_CHAN_NETLIST ?= $(SIGNOFF_OUT)/dmap_chan/layout/final.v
SCAN_TOP_NETLIST ?= $(SIGNOFF_OUT)/dmap_top/layout/final.v
SLVT_INPUTS ?= $(SIGNOFF_OUT)/dmap_chan/layout/final.v $(SIGNOFF_OUT)/dmap_top/layout/final.v

.PHONY: checks checks-placed checks-bad four-state-sim four-state-sim-bad scan-shift-sim \
  scan-shift-sim-placed scan-shift-sim-trial scan-shift-sim-bad slvt-share slvt-share-placed \
  slvt-share-bad flat-timing flat-timing-trial flat-timing-bad ir-clock-cells ir-clock-cells-trial ir-clock-cells-bad \
  ir-stand-in ir-stand-in-whole ir-stand-in-bad route-markers-bad signoff-verdicts-case layout-rules \
  layout-rules-cases chan-layout-rules chan-layout-rules-bad tip-places-case

# On the final databases, as make signoff runs them
checks: four-state-sim scan-shift-sim scan-shift-flat slvt-share flat-timing ir-stand-in ir-clock-cells \
  layout-rules

# On the placed partition, while nothing is routed
checks-placed: four-state-sim scan-shift-sim-placed slvt-share-placed flat-timing-trial ir-clock-cells-trial

# Each check on its bad input, where it must fail
checks-bad: four-state-sim-bad scan-shift-sim-bad scan-shift-flat-bad slvt-share-bad ir-clock-cells-bad \
  flat-timing-bad ir-stand-in-bad route-markers-bad signoff-verdicts-case layout-rules-cases \
  chan-layout-rules-bad tip-places-case

# Four-state reset simulation
four-state-sim:
	python3 scripts/four_state_sim.py dmap_top
	python3 scripts/four_state_sim.py dmap_chan

four-state-sim-bad:
	! python3 scripts/four_state_sim.py dmap_chan --patch rtl/chan_out.v tests/cases/four_state_lost_reset.sed \
	  --out $(CHECKS_WORK)/four_state_sim/lost_reset

# Scan shift simulation
$(SCAN_CHAN_PLACED): $(CHECK_CHAN_ODB)
	mkdir -p $(dir $@)
	SCAN_DATABASE=$< SCAN_NETLIST=$@ $(OPENROAD_BATCH) scripts/scan_shift_sim_netlist.tcl

# The top's chains run through each partition's chains as the partition's own run traced
# and flushed them on its final netlist: simulated flat (160,000 cells, 8,735 shift cycles),
# Icarus had not ended after 50 minutes.
scan-shift-sim:
	python3 scripts/scan_shift_sim.py $(SCAN_CHAN_NETLIST) --out $(CHECKS_WORK)/scan_shift_sim/dmap_chan
	python3 scripts/scan_shift_sim.py $(SCAN_TOP_NETLIST) \
	  --block dmap_chan=$(CHECKS_WORK)/scan_shift_sim/dmap_chan/chains.json \
	  --out $(CHECKS_WORK)/scan_shift_sim/dmap_top

scan-shift-sim-placed: $(SCAN_CHAN_PLACED)
	python3 scripts/scan_shift_sim.py $< --out $(CHECKS_WORK)/scan_shift_sim/dmap_chan_place

# A small stitched top around the placed partition, by its netlist and by its stand-in
scan-shift-sim-trial: scan-shift-sim-placed
	python3 scripts/scan_shift_sim.py tests/cases/scan_top_stitched.v \
	  --block dmap_chan=$(CHECKS_WORK)/scan_shift_sim/dmap_chan_place/chains.json \
	  --out $(CHECKS_WORK)/scan_shift_sim/trial_stand_in
	python3 scripts/scan_shift_sim.py tests/cases/scan_top_stitched.v --block dmap_chan=$(SCAN_CHAN_PLACED) \
	  --out $(CHECKS_WORK)/scan_shift_sim/trial_netlist

scan-shift-sim-bad: $(SCAN_CHAN_PLACED)
	! python3 scripts/scan_shift_sim.py $< --sed tests/cases/scan_link_broken.sed \
	  --out $(CHECKS_WORK)/scan_shift_sim/link_broken
	! python3 scripts/scan_shift_sim.py $< --sed tests/cases/scan_enable_lost.sed \
	  --out $(CHECKS_WORK)/scan_shift_sim/enable_lost

# SLVT share
slvt-share:
	for input in $(SLVT_INPUTS); do SLVT_INPUT=$$input $(OPENROAD_BATCH) scripts/slvt_share.tcl || exit 1; done

slvt-share-placed:
	SLVT_INPUT=$(CHECK_CHAN_ODB) $(OPENROAD_BATCH) scripts/slvt_share.tcl

slvt-share-bad: $(SCAN_CHAN_PLACED)
	! SLVT_INPUT=$(CHECK_CHAN_ODB) SLVT_LIMIT=10 $(OPENROAD_BATCH) scripts/slvt_share.tcl
	mkdir -p $(CHECKS_WORK)/slvt_share
	sed -f tests/cases/slvt_all_low_vt.sed $< > $(CHECKS_WORK)/slvt_share/all_low_vt.v
	! SLVT_INPUT=$(CHECKS_WORK)/slvt_share/all_low_vt.v $(OPENROAD_BATCH) scripts/slvt_share.tcl

# Back-end metal rules over the whole die, which sign-off's deck reads in windows
PYTHON_EXE ?= python3
LAYOUT_RULES := $(CHECKS_WORK)/layout_rules
LAYOUT_RULES_GDS ?= build/dmap_chan/final/dmap_chan.gds build/dmap_top/final/dmap_top.gds
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_RULES_LEFS := $(addprefix --lef $(ASAP7_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

layout-rules:
	failed=0; for gds in $(LAYOUT_RULES_GDS); do \
	  $(PYTHON_EXE) scripts/check_layout.py $$gds --out $(LAYOUT_RULES)/$$(basename $$gds .gds) || failed=1; \
	done; test $$failed = 0

# Shapes at each rule's limit must pass, and one fault for each rule must fail that rule
# and no other
layout-rules-cases:
	$(PYTHON_EXE) tests/cases/layout_rule_cases.py $(LAYOUT_RULES)/cases
	$(PYTHON_EXE) scripts/check_layout.py $(LAYOUT_RULES)/cases/legal.gds --out $(LAYOUT_RULES)/cases/legal
	set -o pipefail; ! $(PYTHON_EXE) scripts/check_layout.py $(LAYOUT_RULES)/cases/broken.gds \
	  --out $(LAYOUT_RULES)/cases/broken | tee $(LAYOUT_RULES)/cases/broken.log
	sort $(LAYOUT_RULES)/cases/broken.txt | uniq -c | while read -r count rule; do \
	  grep -qxF "layout rules: FAIL $$rule: $$count" $(LAYOUT_RULES)/cases/broken.log || \
	  { echo "layout rules: $$rule not caught $$count times"; exit 1; }; done
	test $$(grep -c "^layout rules: FAIL .*: [0-9]" $(LAYOUT_RULES)/cases/broken.log) = \
	  $$(sort -u $(LAYOUT_RULES)/cases/broken.txt | wc -l)

# The tip mend's reading (flow/scripts/tip_mend.tcl) on a DEF with one line end 15 nm short
# of a supply's M4 on the next track, one wire passing beside it, one line end 40 nm away and
# two signal tips 18 nm apart on one track: the two short places, and only they, must be
# found, with the nets that the mend routes again
tip-places-case:
	mkdir -p $(LAYOUT_RULES)/tip_places
	$(PYTHON_EXE) scripts/tip_places.py tests/cases/tip_places.def \
	  --lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef --out $(LAYOUT_RULES)/tip_places/places.json
	python3 -c 'import json, sys; places = json.load(open(sys.argv[1]))["places"]; \
	  print("\n".join(" ".join([p["rule"]] + p["reroute"]) for p in places))' \
	  $(LAYOUT_RULES)/tip_places/places.json > $(LAYOUT_RULES)/tip_places/places.txt
	diff tests/cases/tip_places.expected $(LAYOUT_RULES)/tip_places/places.txt

# The placed partition's pins and power grid, and the same with the clock pin at 48 nm,
# 400 nm long (M5.W.3 as the deck codes it) and 500 nm long (the rule at any length)
$(LAYOUT_RULES)/dmap_chan_placed.def: $(CHAN_RESULTS)/$(CHAN_CHECK_DATABASE)
	mkdir -p $(dir $@)
	PICTURE_DATABASE=$< PICTURE_DEF=$@ openroad -exit -no_init -no_splash scripts/write_def.tcl

chan-layout-rules: $(LAYOUT_RULES)/dmap_chan_placed.def
	$(PYTHON_EXE) scripts/check_layout.py $< $(LAYOUT_RULES_LEFS) --out $(LAYOUT_RULES)/dmap_chan_placed

chan-layout-rules-bad: $(LAYOUT_RULES)/dmap_chan_placed.def
	for case in short wide; do \
	  sed -f tests/cases/layout_clock_pin_$$case.sed $< > $(LAYOUT_RULES)/clock_pin_$$case.def; \
	  if cmp -s $< $(LAYOUT_RULES)/clock_pin_$$case.def; then \
	    echo "layout rules: clock_pin_$$case.sed changed nothing"; exit 1; fi; \
	  set -o pipefail; ! $(PYTHON_EXE) scripts/check_layout.py $(LAYOUT_RULES)/clock_pin_$$case.def \
	    $(LAYOUT_RULES_LEFS) --out $(LAYOUT_RULES)/clock_pin_$$case | tee $(LAYOUT_RULES)/clock_pin_$$case.log \
	    || exit 1; \
	  grep -q "FAIL M5.W.3: 1$$" $(LAYOUT_RULES)/clock_pin_$$case.log || exit 1; \
	  grep -q "FAIL, 1 of " $(LAYOUT_RULES)/clock_pin_$$case.log || exit 1; \
	done

# Flat timing across the hierarchy
flat-timing:
	python3 scripts/flat_timing.py --level dmap_top=$(SIGNOFF_OUT)/dmap_top \
	  --level dmap_chan=$(SIGNOFF_OUT)/dmap_chan --out $(CHECKS_WORK)/flat_timing/final

# Bad cases: functional constraints that leave scan_en free, so the scan inputs may not be
# left out and the check must stop on the flops' SE pins; shift constraints that hold reg_clk
# at 0, so its registers have no clock arrival and the check must stop on them
flat-timing-bad:
	! python3 scripts/flat_timing.py --level dmap_top=$(SIGNOFF_OUT)/dmap_top \
	  --level dmap_chan=$(SIGNOFF_OUT)/dmap_chan --corners SS --modes func \
	  --sdc-sed tests/cases/flat_scan_enable_free.sed --out $(CHECKS_WORK)/flat_timing/scan_enable_free
	grep "^FLAT scan enable not held at 0" $(CHECKS_WORK)/flat_timing/scan_enable_free/func_SS.log
	! python3 scripts/flat_timing.py --level dmap_top=$(SIGNOFF_OUT)/dmap_top \
	  --level dmap_chan=$(SIGNOFF_OUT)/dmap_chan --corners FF --modes shift \
	  --sdc-sed tests/cases/flat_clock_held.sed --out $(CHECKS_WORK)/flat_timing/clock_held
	grep "^FLAT [0-9]* register clock pins without a clock arrival" $(CHECKS_WORK)/flat_timing/clock_held/shift_FF.log

# The placed partition alone, without parasitics or clock tree
flat-timing-trial: $(SCAN_CHAN_PLACED)
	mkdir -p $(CHECKS_WORK)/flat_timing/chan_place/layout
	ln -sf $(abspath $<) $(CHECKS_WORK)/flat_timing/chan_place/layout/final.v
	python3 scripts/flat_timing.py --level dmap_chan=$(CHECKS_WORK)/flat_timing/chan_place --no-parasitics \
	  --out $(CHECKS_WORK)/flat_timing/trial

# The top's IR drop at the partitions' supply pins, the stand-in for the top's ir figure: the
# solver that sign-off runs draws each partition pin's current at the pin's centre
# (scripts/ir_stand_in.tcl says why), so the stand-in cuts the pins into pieces
IR_STAND_IN := $(CHECKS_WORK)/ir_stand_in
ir_stand_in = python3 scripts/ir_stand_in.py --database $(SIGNOFF_OUT)/dmap_top/layout/final.odb \
  --signoff $(SIGNOFF_OUT)/dmap_top --block dmap_chan=$(SIGNOFF_OUT)/dmap_chan \
  --abstract dmap_chan=build/dmap_chan/views/dmap_chan.lef

ir-stand-in:
	$(ir_stand_in) --out $(IR_STAND_IN)

# Control run on the abstract's whole pins, to be compared with sign-off's own reading
ir-stand-in-whole:
	$(ir_stand_in) --whole --out $(CHECKS_WORK)/ir_stand_in_whole

# The stand-in must fail with the partitions drawing ten times their power
ir-stand-in-bad:
	set -o pipefail; ! $(ir_stand_in) --block-scale 10 --nets VDD --out $(CHECKS_WORK)/ir_stand_in_bad \
	  | tee $(CHECKS_WORK)/ir_stand_in_bad.log
	grep "FAIL: worst top drop .* above the top's" $(CHECKS_WORK)/ir_stand_in_bad.log

# IR drop at clock-tree cells: the partition's own drop at each cell, plus the top's at the copy's
# supply pins from the stand-in's maps
ir-clock-cells:
	python3 scripts/ir_clock_cells.py --level dmap_top=$(SIGNOFF_OUT)/dmap_top --level dmap_chan=$(SIGNOFF_OUT)/dmap_chan \
	  --abstract dmap_chan=build/dmap_chan/views/dmap_chan.lef --top-stand-in $(IR_STAND_IN)

# Hand-made maps in the documented layout, until sign-off has written real ones
ir-clock-cells-trial:
	python3 scripts/ir_clock_cells.py --level dmap_top=tests/cases/ir_clock/dmap_top \
	  --level dmap_chan=tests/cases/ir_clock/dmap_chan --abstract dmap_chan=tests/cases/ir_clock/dmap_chan/views/dmap_chan.lef
	python3 scripts/ir_clock_cells.py --level dmap_top=tests/cases/ir_clock/dmap_top \
	  --level dmap_chan=tests/cases/ir_clock/dmap_chan --abstract dmap_chan=tests/cases/ir_clock/dmap_chan/views/dmap_chan.lef \
	  --top-stand-in tests/cases/ir_clock_stand_in

# Each bad map must fail for its own reason, so the failure line is looked for as well
ir-clock-cells-bad:
	rm -rf $(CHECKS_WORK)/ir_clock_cells
	mkdir -p $(CHECKS_WORK)/ir_clock_cells
	for case in hot pin_hot no_pins; do cp -r tests/cases/ir_clock $(CHECKS_WORK)/ir_clock_cells/$$case || exit 1; done
	sed -i -f tests/cases/ir_clock_hot.sed $(CHECKS_WORK)/ir_clock_cells/hot/dmap_chan/ir/VDD.voltage.csv
	sed -i -f tests/cases/ir_clock_pin_hot.sed $(CHECKS_WORK)/ir_clock_cells/pin_hot/dmap_top/ir/VDD.voltage.csv
	sed -i -f tests/cases/ir_clock_no_pins.sed $(CHECKS_WORK)/ir_clock_cells/no_pins/dmap_top/ir/VDD.voltage.csv
	for case in hot pin_hot no_pins; do \
	  work=$(CHECKS_WORK)/ir_clock_cells/$$case; \
	  python3 scripts/ir_clock_cells.py --level dmap_top=$$work/dmap_top --level dmap_chan=$$work/dmap_chan \
	    --abstract dmap_chan=$$work/dmap_chan/views/dmap_chan.lef > $$work.log; \
	  status=$$?; cat $$work.log; test $$status -ne 0 || exit 1; \
	done
	grep "FAIL: worst clock cell u_chan1/clkbuf_0 on VDD.*above" $(CHECKS_WORK)/ir_clock_cells/hot.log
	grep "FAIL: worst clock cell u_chan1/clkbuf_0 on VDD.*pin node (350.0, 30.0) on M6.*above" \
	  $(CHECKS_WORK)/ir_clock_cells/pin_hot.log
	grep "FAIL: .*holds no node on the VDD pins of u_chan0" $(CHECKS_WORK)/ir_clock_cells/no_pins.log
	for case in stand_in_hot stand_in_no_copy; do \
	  work=$(CHECKS_WORK)/ir_clock_cells/$$case; cp -r tests/cases/ir_clock_stand_in $$work || exit 1; \
	  sed -i -f tests/cases/ir_clock_$$case.sed $$work/VDD.voltage.csv || exit 1; \
	  python3 scripts/ir_clock_cells.py --level dmap_top=tests/cases/ir_clock/dmap_top \
	    --level dmap_chan=tests/cases/ir_clock/dmap_chan --abstract dmap_chan=tests/cases/ir_clock/dmap_chan/views/dmap_chan.lef \
	    --top-stand-in $$work > $$work.log; \
	  status=$$?; cat $$work.log; test $$status -ne 0 || exit 1; \
	done
	grep "FAIL: worst clock cell u_chan1/u_line_gate.u_icg on VDD.*tied supply pins of u_chan1 (stand-in).*above" \
	  $(CHECKS_WORK)/ir_clock_cells/stand_in_hot.log
	grep "FAIL: .*holds no node of u_chan0" $(CHECKS_WORK)/ir_clock_cells/stand_in_no_copy.log

# The partition's hold-route stage must stop on a detailed-route report with a marker in it
# (flow/scripts/route_markers.tcl)
route-markers-bad:
	! tclsh tests/cases/route_markers_case.tcl tests/cases/route_one_marker.rpt
	tclsh tests/cases/route_markers_case.tcl tests/cases/route_one_marker.rpt 2>&1 \
	  | grep "hold route: 1 detailed-route markers left"

# make signoff's verdict reading (scripts/signoff_verdicts.py): a PASS report passes, and an OPEN
# report or a missing folder fails with its reason
signoff-verdicts-case:
	python3 scripts/signoff_verdicts.py tests/cases/signoff_verdict_pass
	! python3 scripts/signoff_verdicts.py tests/cases/signoff_verdict_pass tests/cases/signoff_verdict_open
	python3 scripts/signoff_verdicts.py tests/cases/signoff_verdict_open | grep "FAIL: case_open: OPEN"
	! python3 scripts/signoff_verdicts.py tests/cases/no_such_folder
