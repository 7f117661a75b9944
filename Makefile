include flow/config.mk
-include model/model.mk

BUILD_DIR ?= build
OUT_DIR = $(BUILD_DIR)/$(DESIGN)
LOG_DIR = $(OUT_DIR)/logs
REPORT_DIR = $(OUT_DIR)/reports
HASH_DIR = $(OUT_DIR)/hashes
PIN_TABLE = doc/pins.rst

export DESIGN DESIGN_JSON REQ_ENTRIES NUM_THREADS OUT_DIR REPORT_DIR PIN_TABLE

RTL_FILES := $(shell python3 -c 'import json, os, sys; path = sys.argv[1]; \
  print(" ".join(os.path.join(os.path.dirname(path), name) for name in json.load(open(path))["files"]))' $(DESIGN_JSON))

SYNTH_NETLIST = $(OUT_DIR)/1_synth.v
SYNTH_UNITS = $(REPORT_DIR)/1_synth_units.json
FLOORPLAN_DB = $(OUT_DIR)/2_floorplan.odb
PDN_DB = $(OUT_DIR)/3_pdn.odb
SPARES_DB = $(OUT_DIR)/3_spares.odb
GPLACE_DB = $(OUT_DIR)/4_gplace.odb
SCAN_DB = $(OUT_DIR)/5_scan.odb
DPLACE_DB = $(OUT_DIR)/6_dplace.odb
PLACED_TIMING = $(foreach mode,func shift,$(foreach role,slow fast,$(REPORT_DIR)/6_timing_$(mode)_$(role).rpt))

TECH = tech/kit.tcl tech/wire_rc.tcl tech/grade.tcl
OPENROAD_INPUTS = flow/common.tcl $(TECH) constraints/func.sdc
TIME = /usr/bin/time -f '%e s elapsed, %M kB peak'
OPENROAD = openroad -no_init -exit

.PHONY: synth floorplan pdn spares gplace scan dplace place check-floorplan clean FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
spares: $(SPARES_DB)
gplace: $(GPLACE_DB)
scan: $(SCAN_DB)
dplace: $(DPLACE_DB)
place: $(DPLACE_DB) $(PLACED_TIMING)

# A stage reruns when the content of its inputs changes, not their dates: its
# hash file is rewritten only when the hash differs.
define hash
	@mkdir -p $(HASH_DIR) $(LOG_DIR) $(REPORT_DIR)
	@md5sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a stage into its log, and show the end of the log when it fails.
define run
	@echo "$(2)"
	@$(TIME) -o $(LOG_DIR)/$(2).time $(1) > $(LOG_DIR)/$(2).log 2>&1 || \
	  { tail -25 $(LOG_DIR)/$(2).log; exit 1; }
	@cat $(LOG_DIR)/$(2).time
endef

$(HASH_DIR)/synth.md5: FORCE
	$(call hash,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/synth_units.tcl flow/scan_flop_map.v $(TECH) constraints/func.sdc,REQ_ENTRIES=$(REQ_ENTRIES))

$(SYNTH_NETLIST): $(HASH_DIR)/synth.md5
	$(call run,env NETLIST=$@ yosys -c flow/synth.tcl,1_synth)
	@cat $(REPORT_DIR)/1_synth_cells.txt

# Synthesis writes the unit statistics beside the netlist, and the band
# heights follow them.
$(SYNTH_UNITS): $(SYNTH_NETLIST)

$(HASH_DIR)/floorplan.md5: $(SYNTH_NETLIST) $(SYNTH_UNITS) FORCE
	$(call hash,$(SYNTH_NETLIST) $(SYNTH_UNITS) flow/floorplan.tcl flow/timing.tcl $(OPENROAD_INPUTS) constraints/shift.sdc)

$(FLOORPLAN_DB): $(HASH_DIR)/floorplan.md5
	$(call run,env NETLIST=$(SYNTH_NETLIST) $(OPENROAD) flow/floorplan.tcl,2_floorplan)
	$(call run,env ROLE=slow MODE=shift CHECKPOINT=$@ TIMING_REPORT=$(REPORT_DIR)/2_timing_shift_slow.rpt \
	  $(OPENROAD) flow/timing.tcl,2_timing_shift_slow)

$(HASH_DIR)/pdn.md5: $(FLOORPLAN_DB) FORCE
	$(call hash,$(FLOORPLAN_DB) flow/pdn.tcl $(OPENROAD_INPUTS))

$(PDN_DB): $(HASH_DIR)/pdn.md5
	$(call run,$(OPENROAD) flow/pdn.tcl,3_pdn)

# Spare islands and the metal revision's tie pairs, fixed before global
# placement (doc/floorplan.rst, Spare islands)
$(HASH_DIR)/spares.md5: $(PDN_DB) FORCE
	$(call hash,$(PDN_DB) flow/spares.tcl $(OPENROAD_INPUTS))

$(SPARES_DB): $(HASH_DIR)/spares.md5
	$(call run,$(OPENROAD) flow/spares.tcl,3_spares)
	@cat $(REPORT_DIR)/3_spares.txt

$(HASH_DIR)/gplace.md5: $(SPARES_DB) FORCE
	$(call hash,$(SPARES_DB) flow/gplace.tcl $(OPENROAD_INPUTS))

$(GPLACE_DB): $(HASH_DIR)/gplace.md5
	$(call run,$(OPENROAD) flow/gplace.tcl,4_gplace)

$(HASH_DIR)/scan.md5: $(GPLACE_DB) FORCE
	$(call hash,$(GPLACE_DB) flow/scan.tcl flow/timing.tcl $(OPENROAD_INPUTS) constraints/shift.sdc)

$(SCAN_DB): $(HASH_DIR)/scan.md5
	$(call run,$(OPENROAD) flow/scan.tcl,5_scan)
	$(call run,env ROLE=slow MODE=shift CHECKPOINT=$@ TIMING_REPORT=$(REPORT_DIR)/5_timing_shift_slow.rpt \
	  $(OPENROAD) flow/timing.tcl,5_timing_shift_slow)

$(HASH_DIR)/dplace.md5: $(SCAN_DB) FORCE
	$(call hash,$(SCAN_DB) flow/dplace.tcl $(OPENROAD_INPUTS))

$(DPLACE_DB): $(HASH_DIR)/dplace.md5
	$(call run,$(OPENROAD) flow/dplace.tcl,6_dplace)

$(HASH_DIR)/placed_timing.md5: $(DPLACE_DB) FORCE
	$(call hash,$(DPLACE_DB) flow/timing.tcl $(OPENROAD_INPUTS) constraints/shift.sdc)

$(REPORT_DIR)/6_timing_%.rpt: $(HASH_DIR)/placed_timing.md5
	$(call run,env MODE=$(word 1,$(subst _, ,$*)) ROLE=$(word 2,$(subst _, ,$*)) CHECKPOINT=$(DPLACE_DB) \
	  TIMING_REPORT=$@ $(OPENROAD) flow/timing.tcl,6_timing_$*)
	@tail -1 $@

# The placed design must pass, and every case under tests/cases must fail a
# check that the design passes, not on an error. The cases run even when the
# design fails.
check-floorplan: $(DPLACE_DB)
	@CHECK_DB=$(DPLACE_DB) $(OPENROAD) tests/check_floorplan.tcl > $(LOG_DIR)/check_floorplan.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|check_floorplan)' $(LOG_DIR)/check_floorplan.log; \
	grep '^FAIL' $(LOG_DIR)/check_floorplan.log | cut -d: -f1 > $(LOG_DIR)/check_floorplan.fails; \
	for case in tests/cases/floorplan_*.tcl; do \
	  log=$(LOG_DIR)/check_$$(basename $$case .tcl).log; \
	  CHECK_DB=$(DPLACE_DB) CHECK_CASE=$$case $(OPENROAD) tests/check_floorplan.tcl > $$log 2>&1; \
	  caught=$$(grep '^FAIL' $$log | cut -d: -f1 | grep -vxF -f $(LOG_DIR)/check_floorplan.fails); \
	  if grep -q '^check_floorplan: ' $$log && [ -n "$$caught" ]; then \
	    echo "$$caught" | sed "s|^|$$case: |"; \
	  else \
	    echo "$$case: not caught"; tail -5 $$log; status=1; \
	  fi; \
	done; \
	exit $$status

# The constraint reader takes the spare flip-flops' tied clock pins, and must
# still stop on a functional flip-flop without a clock.
.PHONY: check-constraints-reader
check-constraints-reader: $(SPARES_DB)
	@CHECK_DB=$(SPARES_DB) $(OPENROAD) tests/constraints_reader.tcl > $(LOG_DIR)/check_constraints_reader.log 2>&1 || \
	  { grep -v '^  ' $(LOG_DIR)/check_constraints_reader.log | tail -5; exit 1; }
	@tail -1 $(LOG_DIR)/check_constraints_reader.log
	@for case in tests/cases/constraints_*.tcl; do \
	  log=$(LOG_DIR)/check_$$(basename $$case .tcl).log; \
	  if CHECK_DB=$(SPARES_DB) CHECK_CASE=$$case $(OPENROAD) tests/constraints_reader.tcl > $$log 2>&1 || \
	    ! grep -q '^Error: .*constraints: check_setup is not clean' $$log; then \
	    echo "$$case: not caught"; tail -5 $$log; exit 1; \
	  fi; \
	  grep '^case:\|^Warning: There' $$log | sed "s|^|$$case: |"; \
	done

clean:
	rm -rf $(OUT_DIR)

# sign-off
SIGNOFF_CONFIG = signoff/larache_iecc.toml
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci signoff-function signoff-early

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(OUT_DIR)/signoff_function

signoff-early: $(DPLACE_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(DPLACE_DB) --out $(OUT_DIR)/signoff_early

# The README's test command: bench, mutants and coverage, the write-buffer
# upset check, the register write held in core reset, the reset crossings,
# the write handshake across a core reset, one command port alone and both
# busy in the request table, the read rate at its bounds, the constraint
# reader's case, the flow through placement
# with its own checks, the floorplan and spare checks and the early
# sign-off.
ci: signoff-function check-upset-case check-core-reset-write-case check-reset-crossings-case check-axi-reset-handshake-case check-table-alone-case check-table-both-case check-read-rate-case check-constraints-reader place check-floorplan check-spares-placed signoff-early
include flow/checks.mk
include flow/backend.mk
include flow/views.mk
include flow/power.mk
include flow/spares.mk

# From synthesis to GDS, then the project's own checks and the whole
# sign-off run. Every part runs even when an earlier one fails, and the
# target fails if any did.
SIGNOFF_PARTS = route check-constraints-reader check-spares-placed check-spares check-droute-routing check-eco-clean-case power-idle check-floorplan check-trunk check-clock-open check-macro-diodes check-antenna-strict scan-sim check-scan-sim-case xcheck check-xcheck-case check-upset-case check-core-reset-write-case check-reset-crossings-case check-axi-reset-handshake-case check-table-alone-case check-table-both-case check-read-rate-case

.PHONY: signoff
signoff:
	@status=0; \
	for part in $(SIGNOFF_PARTS); do \
	  echo "== $$part"; \
	  $(MAKE) --no-print-directory $$part || { echo "== $$part failed"; status=1; }; \
	done; \
	echo "== signoff run"; \
	signoff run $(SIGNOFF_CONFIG) --out $(OUT_DIR)/signoff || status=1; \
	exit $$status

# The registers at both ends of the register skew, slow and fast corners,
# one session each, on the routed database and the routed timing's
# extraction.
.PHONY: arrival-ends
arrival-ends: $(ROUTED_TIMING)
	@for role in slow fast; do \
	  CHECKPOINT=$(FINAL_DB) ROLE=$$role ARRIVALS=$(REPORT_DIR)/arrival_ends_$$role.tsv \
	    $(OPENROAD) flow/arrival_ends.tcl > $(LOG_DIR)/arrival_ends_$$role.log 2>&1 || \
	    { tail -3 $(LOG_DIR)/arrival_ends_$$role.log; exit 1; }; \
	  cat $(REPORT_DIR)/arrival_ends_$$role.tsv; \
	done

# The ten worst hold paths of the functional mode at the fast corner, read
# from the sign-off run's timing table (slack, endpoint, startpoint). It
# fails when the table is missing or holds no hold slack.
HOLD_SIGNOFF_DIR ?= $(OUT_DIR)/signoff
HOLD_TABLE = $(HOLD_SIGNOFF_DIR)/timing/func/fast_1p32V_m40C/sta.tsv
.PHONY: worst-hold
worst-hold:
	@test -s $(HOLD_TABLE) || { echo "worst-hold: no timing table $(HOLD_TABLE)"; exit 1; }
	@awk -F'\t' '$$1 == "slack" && $$2 == "min" && $$3 == "hold" {print $$5 "\t" $$6 "\t" $$7}' $(HOLD_TABLE) | \
	  sort -g | head -10 > $(REPORT_DIR)/worst_hold_fast.tsv
	@test -s $(REPORT_DIR)/worst_hold_fast.tsv || { echo "worst-hold: no hold slack in $(HOLD_TABLE)"; exit 1; }
	@cat $(REPORT_DIR)/worst_hold_fast.tsv

# Proofs against earlier releases: the final netlist of this build against
# the synthesized netlist of a release's commit, which make builds here
# from that commit's files. Nothing may be left unproved in points.txt.
# Release 1.3 (b9b5451) kept the function of both, so they ran in its make
# signoff. The reset and request-table mends after it change the function,
# so make signoff no longer runs them.
EQUIV_DB ?= $(FINAL_DB)

define release_proof
RELEASE_$(1)_DIR = $$(BUILD_DIR)/release_$(1)
RELEASE_$(1)_NETLIST = $$(RELEASE_$(1)_DIR)/$$(DESIGN)/1_synth.v
RELEASE_$(1)_EQUIV = $$(OUT_DIR)/signoff_equiv_release_$(1)

.PHONY: release-$(2)-synth equiv-release-$(2)
release-$(2)-synth: $$(RELEASE_$(1)_NETLIST)

$$(RELEASE_$(1)_NETLIST):
	rm -rf $$(RELEASE_$(1)_DIR)
	mkdir -p $$(RELEASE_$(1)_DIR)/source
	git archive $(3) | tar -x -C $$(RELEASE_$(1)_DIR)/source
	$$(MAKE) -C $$(RELEASE_$(1)_DIR)/source synth BUILD_DIR=$$(abspath $$(RELEASE_$(1)_DIR)) REQ_ENTRIES=16

equiv-release-$(2): $$(RELEASE_$(1)_NETLIST) $$(EQUIV_DB)
	signoff run $$(SIGNOFF_CONFIG) -D synth_netlist=$$(RELEASE_$(1)_NETLIST) -D final_odb=$$(EQUIV_DB) \
	  --only equiv --out $$(RELEASE_$(1)_EQUIV)
	@test -f $$(RELEASE_$(1)_EQUIV)/equiv/points.txt || { echo "equiv-release-$(2): no points.txt"; exit 1; }
	@test ! -s $$(RELEASE_$(1)_EQUIV)/equiv/points.txt || { echo "equiv-release-$(2): unproved points"; \
	  head -20 $$(RELEASE_$(1)_EQUIV)/equiv/points.txt; exit 1; }
	@echo "equiv-release-$(2): every point proved against $(3)"
endef

# release 1.1 (clock tree without gating) and release 1.2 (bank clock gates)
$(eval $(call release_proof,1_1,1.1,fb50cad))
$(eval $(call release_proof,1_2,1.2,53e2a76))

# cell area against free row area in each band, at global and at detailed
# placement
.PHONY: band-density
band-density: $(DPLACE_DB)
	@for db in $(GPLACE_DB) $(DPLACE_DB); do \
	  echo "== $$db"; \
	  CHECKPOINT=$$db $(OPENROAD) flow/band_density.tcl > $(LOG_DIR)/band_density.log 2>&1 || { tail -5 $(LOG_DIR)/band_density.log; exit 1; }; \
	  sed -n '/^region/,$$p' $(LOG_DIR)/band_density.log; \
	done

# layout picture of the placed design for the README
.PHONY: picture
picture: $(DPLACE_DB)
	CHECKPOINT=$(DPLACE_DB) DEF=$(OUT_DIR)/6_dplace.def $(OPENROAD) flow/write_def.tcl > $(LOG_DIR)/picture.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(OUT_DIR)/6_dplace.def doc/layout_placed.png

# the clock tree's cells of the routed design: trunk and leaf buffers and
# the bank clock gates (doc/clock_tree.rst)
.PHONY: clock-picture
clock-picture: $(FINAL_GDS)
	CHECKPOINT=$(FINAL_DB) PLACES=$(REPORT_DIR)/clock_places.tsv $(OPENROAD) flow/clock_places.tcl > $(LOG_DIR)/clock_places.log 2>&1
	@grep '^clock_places:' $(LOG_DIR)/clock_places.log
	$(PYTHON_EXE) flow/clock_picture.py $(REPORT_DIR)/clock_places.tsv doc/clock_gates.png

# and of the routed design
.PHONY: picture-routed
picture-routed: $(FINAL_GDS)
	$(PYTHON_EXE) flow/picture.py $(FINAL_DEF) doc/layout_routed.png

# the diodes at the SRAMs over the die, and beside u_cpar_0's pins
.PHONY: diode-picture
diode-picture: $(FINAL_GDS)
	$(PYTHON_EXE) flow/diode_picture.py $(FINAL_DEF) doc/diodes.png
	$(PYTHON_EXE) flow/diode_picture.py $(FINAL_DEF) doc/diodes_cpar0.png 2000 780 2280 900
