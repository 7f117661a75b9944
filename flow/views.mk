VIEWS_DIR = $(OUT_DIR)/views
VIEW_ROLES = slow typical fast
VIEW_GDS = $(VIEWS_DIR)/gds/$(DESIGN).gds
VIEW_LEF = $(VIEWS_DIR)/lef/$(DESIGN).lef
VIEW_NETLISTS = $(VIEWS_DIR)/verilog/$(DESIGN).v $(VIEWS_DIR)/verilog/$(DESIGN)_supplies.v
VIEW_LIBS = $(foreach role,$(VIEW_ROLES),$(VIEWS_DIR)/lib/$(DESIGN)_$(role).lib)
VIEW_SHIFT_LIBS = $(foreach role,$(VIEW_ROLES),$(VIEWS_DIR)/lib/$(DESIGN)_shift_$(role).lib)
VIEW_SPEFS = $(foreach role,$(VIEW_ROLES),$(VIEWS_DIR)/spef/$(DESIGN)_$(role).spef)
VIEW_SDCS = $(foreach mode,func shift,$(foreach role,$(VIEW_ROLES),$(VIEWS_DIR)/sdc/$(DESIGN)_$(mode)_$(role).sdc))
# placement: estimated parasitics, for a database without routing (not for
# the chip)
VIEWS_PARASITICS ?= extracted
VIEW_ENV = CHECKPOINT=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_PARASITICS=$(VIEWS_PARASITICS)

.PHONY: views check-views

# Hand-off views of the routed database that the route leaves in this build
# folder.
views: $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLISTS) $(VIEW_LIBS) $(VIEW_SHIFT_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS)

# the streamed layout that sign-off judges, unchanged
$(VIEW_GDS): $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $(FINAL_GDS) $@
	cmp $(FINAL_GDS) $@

$(HASH_DIR)/views_physical.md5: $(FINAL_GDS) FORCE
	$(call hash,$(FINAL_DB) flow/views_physical.tcl flow/backend_common.tcl flow/common.tcl $(TECH))

$(VIEW_LEF) $(VIEW_NETLISTS) &: $(HASH_DIR)/views_physical.md5
	$(call run,env $(VIEW_ENV) $(OPENROAD) flow/views_physical.tcl,11_views_physical)
	@grep '^views:' $(LOG_DIR)/11_views_physical.log

# Liberty and SPEF of one corner a session, then the shift model of that
# corner from its SPEF
$(HASH_DIR)/views_corner.md5: $(FINAL_GDS) FORCE
	$(call hash,$(FINAL_DB) flow/views_corner.tcl $(BACKEND_INPUTS),VIEWS_PARASITICS=$(VIEWS_PARASITICS))

$(VIEWS_DIR)/lib/$(DESIGN)_%.lib $(VIEWS_DIR)/spef/$(DESIGN)_%.spef: $(HASH_DIR)/views_corner.md5
	$(call run,env ROLE=$* MODE=func $(VIEW_ENV) $(OPENROAD) flow/views_corner.tcl,11_views_$*)
	@grep '^views:' $(LOG_DIR)/11_views_$*.log

$(VIEW_SHIFT_LIBS): $(VIEWS_DIR)/lib/$(DESIGN)_shift_%.lib: $(HASH_DIR)/views_corner.md5 $(VIEWS_DIR)/spef/$(DESIGN)_%.spef
	$(call run,env ROLE=$* MODE=shift $(VIEW_ENV) $(OPENROAD) flow/views_corner.tcl,11_views_shift_$*)
	@grep '^views:' $(LOG_DIR)/11_views_shift_$*.log

# The views must pass their checks, and every views case under tests/cases
# must stop a functional session of the slow corner on its port check, not
# on an error. A case reads the slow SPEF and writes into a folder of its
# own.
VIEW_CASES_DIR = $(OUT_DIR)/views_cases

check-views: $(VIEW_LIBS) $(VIEW_SHIFT_LIBS)
	@for case in tests/cases/views_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  log=$(LOG_DIR)/check_$$name.log; \
	  mkdir -p $(VIEW_CASES_DIR)/$$name; \
	  env ROLE=slow MODE=func $(VIEW_ENV) VIEWS_DIR=$(VIEW_CASES_DIR)/$$name REPORT_DIR=$(VIEW_CASES_DIR)/$$name \
	    SPEF=$(VIEWS_DIR)/spef/$(DESIGN)_slow.spef CHECK_CASE=$$case $(OPENROAD) flow/views_corner.tcl > $$log 2>&1; \
	  if [ $$? -eq 0 ] || ! grep -q 'views: .* signal ports without an arc, neither constant nor unread' $$log; then \
	    echo "$$case: not caught"; tail -5 $$log; exit 1; \
	  fi; \
	  grep -o 'views: .* signal ports without an arc.*' $$log | sed "s|^|$$case: |"; \
	done

# constraints of one mode and corner a session, read after that corner's SPEF
$(HASH_DIR)/views_sdc.md5: $(FINAL_GDS) FORCE
	$(call hash,$(FINAL_DB) flow/views_sdc.tcl $(BACKEND_INPUTS))

$(VIEWS_DIR)/sdc/$(DESIGN)_%.sdc: $(HASH_DIR)/views_sdc.md5 $(VIEW_SPEFS)
	$(call run,env MODE=$(word 1,$(subst _, ,$*)) ROLE=$(word 2,$(subst _, ,$*)) $(VIEW_ENV) \
	  $(OPENROAD) flow/views_sdc.tcl,11_views_sdc_$*)
	@grep '^views:' $(LOG_DIR)/11_views_sdc_$*.log
