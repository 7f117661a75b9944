CTS_DB = $(OUT_DIR)/7_cts.odb
GROUTE_DB = $(OUT_DIR)/8_groute.odb
DROUTE_DB = $(OUT_DIR)/9_droute.odb
ECO_REPAIR_DB = $(OUT_DIR)/9_eco_repair.odb
ECO_DB = $(OUT_DIR)/9_eco.odb
ECO_CLEAN_DB = $(OUT_DIR)/9_eco_clean.odb
ECO_FIX_DB = $(OUT_DIR)/9_eco_fix.odb
FINAL_DB = $(OUT_DIR)/final.odb
FINAL_DEF = $(OUT_DIR)/final.def
FINAL_GDS = $(OUT_DIR)/final.gds
BACKEND_INPUTS = flow/backend_common.tcl $(OPENROAD_INPUTS) constraints/shift.sdc
CTS_TIMING = $(foreach mode,func shift,$(foreach role,slow fast,$(REPORT_DIR)/7_timing_$(mode)_$(role).rpt))
ROUTED_TIMING = $(foreach mode,func shift,$(foreach role,slow fast,$(REPORT_DIR)/10_timing_$(mode)_$(role).rpt))

.PHONY: cts groute droute eco finish route check-trunk pin-table

cts: $(CTS_DB) $(CTS_TIMING)
groute: $(GROUTE_DB)
droute: $(DROUTE_DB)
eco: $(ECO_DB)
finish: $(FINAL_GDS)
route: $(FINAL_GDS) $(ROUTED_TIMING)

# clock tree up to its leaves, the tree above them with the functional repair,
# then scan shift hold in a session of its own
$(HASH_DIR)/cts.md5: $(DPLACE_DB) FORCE
	$(call hash,$(DPLACE_DB) flow/cts.tcl flow/cts_upper.tcl flow/cts_shift.tcl $(BACKEND_INPUTS))

$(CTS_DB): $(HASH_DIR)/cts.md5
	$(call run,$(OPENROAD) flow/cts.tcl,7_0_cts_leaves)
	$(call run,$(OPENROAD) flow/cts_upper.tcl,7_1_cts_func)
	$(call run,$(OPENROAD) flow/cts_shift.tcl,7_2_cts_shift)

$(HASH_DIR)/cts_timing.md5: $(CTS_DB) FORCE
	$(call hash,$(CTS_DB) flow/backend_timing.tcl $(BACKEND_INPUTS))

$(REPORT_DIR)/7_timing_%.rpt: $(HASH_DIR)/cts_timing.md5
	$(call run,env MODE=$(word 1,$(subst _, ,$*)) ROLE=$(word 2,$(subst _, ,$*)) CHECKPOINT=$(CTS_DB) \
	  TIMING_REPORT=$@ $(OPENROAD) flow/backend_timing.tcl,7_timing_$*)
	@tail -4 $@

$(HASH_DIR)/groute.md5: $(CTS_DB) FORCE
	$(call hash,$(CTS_DB) flow/groute.tcl flow/macro_diodes.tcl $(BACKEND_INPUTS))

$(GROUTE_DB): $(HASH_DIR)/groute.md5
	$(call run,$(OPENROAD) flow/groute.tcl,8_groute)

# trunk nets alone on their own layers, then every other net in a session of
# its own
$(HASH_DIR)/droute.md5: $(GROUTE_DB) FORCE
	$(call hash,$(GROUTE_DB) flow/droute_trunk.tcl flow/droute.tcl flow/trunk.tcl flow/backend_common.tcl flow/common.tcl $(TECH))

$(DROUTE_DB): $(HASH_DIR)/droute.md5
	$(call run,$(OPENROAD) flow/droute_trunk.tcl,9_1_droute_trunk)
	$(call run,$(OPENROAD) flow/droute.tcl,9_droute)

# Slew, capacitance and timing repair on the detailed route with extracted
# parasitics, then a detailed route of the whole design from the new global
# route. The repaired database is kept, so that the route can run again on
# its own.
$(HASH_DIR)/eco.md5: $(DROUTE_DB) FORCE
	$(call hash,$(DROUTE_DB) flow/eco.tcl flow/eco_common.tcl flow/pin_names.tcl flow/macro_diodes.tcl $(BACKEND_INPUTS))

$(ECO_REPAIR_DB): $(HASH_DIR)/eco.md5
	$(call run,$(OPENROAD) flow/eco.tcl,9_eco)

$(HASH_DIR)/eco_route.md5: $(ECO_REPAIR_DB) FORCE
	$(call hash,$(ECO_REPAIR_DB) flow/eco_route_trunk.tcl flow/eco_route.tcl flow/trunk.tcl flow/eco_common.tcl $(BACKEND_INPUTS))

$(ECO_DB): $(HASH_DIR)/eco_route.md5
	$(call run,$(OPENROAD) flow/eco_route_trunk.tcl,9_eco_route_trunk)
	$(call run,$(OPENROAD) flow/eco_route.tcl,9_eco_route)

# one more pass with the trunk as FIXED wire, which must find no marker and
# change no wire
$(HASH_DIR)/eco_clean.md5: $(ECO_DB) FORCE
	$(call hash,$(ECO_DB) flow/eco_clean.tcl flow/trunk.tcl flow/backend_common.tcl flow/common.tcl $(TECH))

$(ECO_CLEAN_DB): $(HASH_DIR)/eco_clean.md5
	$(call run,$(OPENROAD) flow/eco_clean.tcl,9_eco_clean)

# Drivers of pins still over a slew or capacitance limit sized up, or
# buffered where no larger size exists, and their nets routed again. The
# pins are found in a session of their own, because extraction drops the
# router's minimum-area patches from the database it reads.
$(HASH_DIR)/eco_fix.md5: $(ECO_CLEAN_DB) FORCE
	$(call hash,$(ECO_CLEAN_DB) flow/eco_fix_find.tcl flow/eco_fix.tcl flow/eco_fix_nets.txt flow/pin_names.tcl flow/macro_diodes.tcl flow/trunk.tcl flow/eco_common.tcl $(BACKEND_INPUTS))

$(ECO_FIX_DB): $(HASH_DIR)/eco_fix.md5
	$(call run,$(OPENROAD) flow/eco_fix_find.tcl,9_eco_fix_find)
	$(call run,$(OPENROAD) flow/eco_fix.tcl,9_eco_fix)

# The GDS is streamed from the DEF of the final database.
$(HASH_DIR)/finish.md5: $(ECO_FIX_DB) FORCE
	$(call hash,$(ECO_FIX_DB) flow/finish.tcl flow/stream.py flow/common.tcl $(TECH))

$(FINAL_GDS): $(HASH_DIR)/finish.md5
	$(call run,$(OPENROAD) flow/finish.tcl,10_final)
	$(call run,klayout -b -r flow/stream.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ -rd top=$(DESIGN),10_stream)

$(FINAL_DB): $(FINAL_GDS)

$(HASH_DIR)/routed_timing.md5: $(FINAL_GDS) FORCE
	$(call hash,$(FINAL_DB) flow/backend_timing.tcl $(BACKEND_INPUTS))

$(REPORT_DIR)/10_timing_%.rpt: $(HASH_DIR)/routed_timing.md5
	$(call run,env MODE=$(word 1,$(subst _, ,$*)) ROLE=$(word 2,$(subst _, ,$*)) CHECKPOINT=$(FINAL_DB) \
	  TIMING_REPORT=$@ $(OPENROAD) flow/backend_timing.tcl,10_timing_$*)
	@tail -4 $@

# The pin table is written into the repository from the routed database, and
# the floorplan check holds the placed pins to it.
pin-table: $(FINAL_GDS)
	$(call run,env PIN_DB=$(FINAL_DB) $(OPENROAD) flow/pin_table.tcl,pin_table)
	@tail -1 $(LOG_DIR)/pin_table.log

# The routed trunk must pass, and every trunk case under tests/cases must
# fail on a check, not on an error.
check-trunk: $(FINAL_GDS)
	@CHECK_DB=$(FINAL_DB) $(OPENROAD) tests/trunk_report.tcl > $(REPORT_DIR)/trunk_report.txt 2>&1 || \
	  { grep '^FAIL\|^Error' $(REPORT_DIR)/trunk_report.txt | head -25; tail -1 $(REPORT_DIR)/trunk_report.txt; exit 1; }
	@tail -1 $(REPORT_DIR)/trunk_report.txt
	@for case in tests/cases/trunk_*.tcl; do \
	  log=$(LOG_DIR)/check_$$(basename $$case .tcl).log; \
	  CHECK_DB=$(FINAL_DB) CHECK_CASE=$$case $(OPENROAD) tests/trunk_report.tcl > $$log 2>&1; \
	  if ! grep -q '^trunk_report: .* [1-9][0-9]* failed' $$log; then \
	    echo "$$case: not caught"; tail -5 $$log; exit 1; \
	  fi; \
	  grep '^FAIL' $$log | sed "s|^|$$case: |"; \
	done

# Every clock net of the routed database must be joined, and every case of
# a clock net left open must stop the check.
.PHONY: check-clock-open
check-clock-open: $(FINAL_GDS)
	@CHECK_DB=$(FINAL_DB) $(OPENROAD) tests/clock_open.tcl > $(LOG_DIR)/check_clock_open.log 2>&1 || \
	  { grep '^OPEN\|^Error' $(LOG_DIR)/check_clock_open.log | head -10; exit 1; }
	@tail -1 $(LOG_DIR)/check_clock_open.log
	@for case in tests/cases/clock_open_*.tcl; do \
	  log=$(LOG_DIR)/check_$$(basename $$case .tcl).log; \
	  if CHECK_DB=$(FINAL_DB) CHECK_CASE=$$case $(OPENROAD) tests/clock_open.tcl > $$log 2>&1 || \
	    ! grep -q '^Error: .*route: [1-9][0-9]* of [0-9]* clock nets open' $$log; then \
	    echo "$$case: not caught"; tail -5 $$log; exit 1; \
	  fi; \
	  grep '^OPEN' $$log | sed "s|^|$$case: |"; \
	done

# Every input of a hardened block and every cell input that a block drives
# must have a diode beside it, and each case that takes one away must stop
# the check.
.PHONY: check-macro-diodes
check-macro-diodes: $(FINAL_GDS)
	@CHECK_DB=$(FINAL_DB) $(OPENROAD) tests/macro_diodes.tcl > $(LOG_DIR)/check_macro_diodes.log 2>&1 || \
	  { grep '^FAIL\|^Error' $(LOG_DIR)/check_macro_diodes.log | head -10; exit 1; }
	@grep '^macro_diodes:' $(LOG_DIR)/check_macro_diodes.log
	@for case in tests/cases/macro_diodes_*.tcl; do \
	  log=$(LOG_DIR)/check_$$(basename $$case .tcl).log; \
	  if CHECK_DB=$(FINAL_DB) CHECK_CASE=$$case $(OPENROAD) tests/macro_diodes.tcl > $$log 2>&1 || \
	    ! grep -q '^Error: .*macro_diodes: [1-9][0-9]* of [0-9]* block pins without a diode' $$log; then \
	    echo "$$case: not caught"; tail -5 $$log; exit 1; \
	  fi; \
	  echo "$$case: caught, $$(grep -c '^FAIL' $$log) pins"; \
	done

# The kit's antenna deck, made strict (tests/antenna_strict.sh), on the GDS
# with the SRAMs' own layout. The plate case must be flagged and the same
# plate with a diode passed.
ANTENNA_DIR = $(OUT_DIR)/antenna_strict
.PHONY: check-antenna-strict
check-antenna-strict: $(FINAL_GDS)
	@tests/antenna_strict.sh $(FINAL_GDS) $(DESIGN) $(ANTENNA_DIR) $(NUM_THREADS) > $(REPORT_DIR)/antenna_strict.txt 2>&1 || \
	  { head -20 $(REPORT_DIR)/antenna_strict.txt; exit 1; }
	@tail -1 $(REPORT_DIR)/antenna_strict.txt
	@$(PYTHON_EXE) tests/cases/antenna_gds.py $(ANTENNA_DIR)/cases
	@if tests/antenna_strict.sh $(ANTENNA_DIR)/cases/antenna_plate.gds antenna_case $(ANTENNA_DIR)/plate 2 \
	    > $(LOG_DIR)/check_antenna_plate.log 2>&1 || ! grep -q '^FAIL Ant.b_Metal1: 1 markers' $(LOG_DIR)/check_antenna_plate.log; then \
	  echo "antenna_plate: not caught"; tail -5 $(LOG_DIR)/check_antenna_plate.log; exit 1; \
	fi
	@echo "antenna_plate: caught, $$(grep -c '^FAIL' $(LOG_DIR)/check_antenna_plate.log) rules"
	@tests/antenna_strict.sh $(ANTENNA_DIR)/cases/antenna_plate_diode.gds antenna_case $(ANTENNA_DIR)/plate_diode 2 \
	  > $(LOG_DIR)/check_antenna_plate_diode.log 2>&1 || \
	  { echo "antenna_plate_diode: flagged"; tail -5 $(LOG_DIR)/check_antenna_plate_diode.log; exit 1; }
	@echo "antenna_plate_diode: passed"

# Fit the wire and via parasitics of the estimates to the extraction of the
# routed database, and compare estimated with extracted timing on its global
# route. RC_FIT_RUN names the run in the generated tech/wire_rc.tcl.
RC_FIT_DIR = $(OUT_DIR)/rc_fit
RC_FIT_RUN ?= $(DESIGN)

.PHONY: rc-fit rc-check
rc-fit: $(FINAL_GDS)
	env CHECKPOINT=$(FINAL_DB) FIT_DIR=$(RC_FIT_DIR) $(OPENROAD) flow/rc_fit.tcl > $(LOG_DIR)/rc_fit.log 2>&1
	python3 flow/rc_fit.py $(RC_FIT_DIR) $(RC_FIT_RUN) tech/wire_rc.tcl

rc-check: $(GROUTE_DB)
	env CHECKPOINT=$(GROUTE_DB) FIT_DIR=$(RC_FIT_DIR) $(OPENROAD) flow/rc_check.tcl > $(LOG_DIR)/rc_check.log 2>&1
	@cat $(RC_FIT_DIR)/check.txt

# Sign-off's routing check on the main pass's own database, so that a fault
# that a later pass clears is still seen.
DROUTE_ROUTING_DIR = $(OUT_DIR)/so_routing_droute

.PHONY: check-droute-routing
check-droute-routing: $(DROUTE_DB)
	signoff run signoff/larache_iecc_droute.toml --only routing -D droute_odb=$(DROUTE_DB) --out $(DROUTE_ROUTING_DIR)

# Every clean-up case must stop the clean-up pass on the ECO route.
.PHONY: check-eco-clean-case
check-eco-clean-case: $(ECO_DB)
	@for case in tests/cases/eco_clean_*.tcl; do \
	  log=$(LOG_DIR)/check_$$(basename $$case .tcl).log; \
	  if CHECK_CASE=$$case $(OPENROAD) flow/eco_clean.tcl > $$log 2>&1 || \
	    ! grep -q '^Error: .*eco_clean: the pass found [0-9]' $$log; then \
	    echo "$$case: not caught"; tail -5 $$log; exit 1; \
	  fi; \
	  grep '^case:\|^Error' $$log | sed "s|^|$$case: |"; \
	done
