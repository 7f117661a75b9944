SPARE_TABLE = $(REPORT_DIR)/3_spares.tsv

.PHONY: check-spares-placed check-spares spare-picture

# The design must pass, and every case under tests/cases/spares_* must fail
# a check that the design passes, not on an error. The cases run even when
# the design fails.
define check_spares
	@CHECK_DB=$(1) SPARE_TABLE=$(SPARE_TABLE) $(2) $(OPENROAD) tests/check_spares.tcl > $(LOG_DIR)/$(3).log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|spares:|check_spares)' $(LOG_DIR)/$(3).log; \
	grep '^FAIL' $(LOG_DIR)/$(3).log | cut -d: -f1 > $(LOG_DIR)/$(3).fails; \
	for case in tests/cases/spares_*.tcl; do \
	  log=$(LOG_DIR)/$(3)_$$(basename $$case .tcl).log; \
	  CHECK_DB=$(1) SPARE_TABLE=$(SPARE_TABLE) CHECK_CASE=$$case $(2) $(OPENROAD) tests/check_spares.tcl > $$log 2>&1; \
	  caught=$$(grep '^FAIL' $$log | cut -d: -f1 | grep -vxF -f $(LOG_DIR)/$(3).fails); \
	  if grep -q '^check_spares: ' $$log && [ -n "$$caught" ]; then \
	    grep '^FAIL' $$log | sed "s|^|$$case: |"; \
	  else \
	    echo "$$case: not caught"; tail -5 $$log; status=1; \
	  fi; \
	done; \
	exit $$status
endef

check-spares-placed: $(DPLACE_DB)
	$(call check_spares,$(DPLACE_DB),,check_spares_placed)

# the spare area share is judged on the final database alone
check-spares: $(FINAL_GDS)
	$(call check_spares,$(FINAL_DB),SPARE_AREA=1,check_spares)

spare-picture: $(DPLACE_DB)
	CHECKPOINT=$(DPLACE_DB) DEF=$(OUT_DIR)/6_dplace.def $(OPENROAD) flow/write_def.tcl > $(LOG_DIR)/spare_picture.log 2>&1
	$(PYTHON_EXE) flow/spare_picture.py $(OUT_DIR)/6_dplace.def $(SPARE_TABLE) doc/spares.png
