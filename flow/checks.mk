SCAN_SIM_DIR = $(OUT_DIR)/scan_sim
XCHECK_DIR = $(OUT_DIR)/xcheck
UPSET_DIR = $(OUT_DIR)/upset
CORE_RESET_WRITE_DIR = $(OUT_DIR)/core_reset_write
ENABLES_DIR = $(OUT_DIR)/enables
ENABLES_CASE_DIR = $(OUT_DIR)/enables_cases
RESET_CROSSINGS_DIR = $(OUT_DIR)/reset_crossings
AXI_RESET_DIR = $(OUT_DIR)/axi_reset_handshake
TABLE_ALONE_DIR = $(OUT_DIR)/table_alone
TABLE_BOTH_DIR = $(OUT_DIR)/table_both
READ_RATE_DIR = $(OUT_DIR)/read_rate
SCAN_CHAINS = $(OUT_DIR)/5_scan_chains.txt

.PHONY: scan-sim check-scan-sim-case xcheck check-xcheck-case upset check-upset-case
.PHONY: core-reset-write check-core-reset-write-case
.PHONY: enables check-enables-case
.PHONY: reset-crossings check-reset-crossings-case check-axi-reset-handshake-case check-table-alone-case
.PHONY: check-table-both-case check-read-rate-case

# scan shift through every chain of the placed database
scan-sim: $(DPLACE_DB)
	@$(TIME) tests/scan_shift/run.sh $(DPLACE_DB) $(SCAN_CHAINS) $(SCAN_SIM_DIR)/design

# four-state reset of the synthesized netlist
xcheck: $(SYNTH_NETLIST)
	@$(TIME) tests/xcheck/run.sh $(SYNTH_NETLIST) $(XCHECK_DIR)/design

# single upsets in the write-buffer macros, on the RTL
upset:
	@$(TIME) tests/upset/run.sh $(UPSET_DIR)/design

# the twelve bench runs on a copy of the RTL
core-reset-write:
	@$(TIME) tests/core_reset_write/run.sh $(CORE_RESET_WRITE_DIR)/design

# share of cycles in which each register bank's load enable is high, in the
# testbench's workload run and in the idle run
enables:
	@$(TIME) tests/enables/run.sh workload $(ENABLES_DIR)/workload
	@$(TIME) tests/enables/run.sh idle $(ENABLES_DIR)/idle

# The design must pass, and every case must fail the check's own verdict
# (exit status 1), not on an error. The design and the cases run side by
# side, one thread each.
define check_cases
	@[ -n "$(strip $(3))" ] || { echo "no cases for $(1)"; exit 1; }; \
	mkdir -p $(1); \
	$(TIME) -o $(1)/design.time $(2) $(1)/design > $(1)/design.txt 2>&1 & \
	jobs="design:$$!"; \
	for case in $(3); do \
	  name=$$(basename $${case%.*}); \
	  $(TIME) -o $(1)/$$name.time $(2) $(1)/$$name $$case > $(1)/$$name.txt 2>&1 & \
	  jobs="$$jobs $$name:$$!"; \
	done; \
	status=0; \
	for job in $$jobs; do \
	  name=$${job%:*}; \
	  wait $${job#*:}; \
	  result=$$?; \
	  elapsed=$$(tail -1 $(1)/$$name.time); \
	  if [ $$name = design ] && [ $$result -eq 0 ]; then \
	    echo "design: pass ($$elapsed)"; \
	  elif [ $$name != design ] && [ $$result -eq 1 ]; then \
	    echo "$$name: caught ($$elapsed)"; \
	    grep -iE 'fail|unknown in|^case' $(1)/$$name.txt | sed 's/^/  /'; \
	  else \
	    echo "$$name: exit $$result, expected $$([ $$name = design ] && echo 0 || echo 1)"; \
	    tail -12 $(1)/$$name.txt | sed 's/^/  /'; status=1; \
	  fi; \
	done; \
	exit $$status
endef

check-scan-sim-case: $(DPLACE_DB)
	$(call check_cases,$(SCAN_SIM_DIR),tests/scan_shift/run.sh $(DPLACE_DB) $(SCAN_CHAINS),$(wildcard tests/cases/scan_*.tcl))

check-xcheck-case: $(SYNTH_NETLIST)
	$(call check_cases,$(XCHECK_DIR),tests/xcheck/run.sh $(SYNTH_NETLIST),$(wildcard tests/cases/xcheck_*.py))

# The design and the case each build their own model at the same time, so
# each build gets two threads.
check-upset-case:
	$(call check_cases,$(UPSET_DIR),env UPSET_JOBS=2 tests/upset/run.sh,$(wildcard tests/cases/upset_*.args))

# A case patches the copy of the RTL, and must make a bench run fail with the
# message that the case names.
check-core-reset-write-case:
	$(call check_cases,$(CORE_RESET_WRITE_DIR),env BENCH_JOBS=2 tests/core_reset_write/run.sh,$(wildcard tests/cases/core_reset_write_*.patch))

# A case names an enable that the design does not have.
check-enables-case:
	$(call check_cases,$(ENABLES_CASE_DIR),env ENABLES_JOBS=1 tests/enables/run.sh idle,$(wildcard tests/cases/enables_*.txt))

# reset crossings of the RTL, against tests/reset_crossings/accepted.txt
reset-crossings:
	@$(TIME) tests/reset_crossings/run.sh $(RESET_CROSSINGS_DIR)/design

check-reset-crossings-case:
	$(call check_cases,$(RESET_CROSSINGS_DIR),tests/reset_crossings/run.sh,$(wildcard tests/cases/reset_crossings_*.patch))

# rst_n around a register write, with the master 2 ns behind the outputs
check-axi-reset-handshake-case:
	$(call check_cases,$(AXI_RESET_DIR),env BENCH_JOBS=2 tests/patched_rtl.sh axi_reset_handshake,$(wildcard tests/cases/axi_reset_handshake_*.patch))

# one command port alone fills the request table
check-table-alone-case:
	$(call check_cases,$(TABLE_ALONE_DIR),env BENCH_JOBS=2 tests/patched_rtl.sh table_alone,$(wildcard tests/cases/table_alone_*.patch))

# both command ports busy, rate and read ages
check-table-both-case:
	$(call check_cases,$(TABLE_BOTH_DIR),env BENCH_JOBS=2 tests/patched_rtl.sh table_both,$(wildcard tests/cases/table_both_*.patch))

# reads alone at full rate up to the documented round trips
check-read-rate-case:
	$(call check_cases,$(READ_RATE_DIR),env BENCH_JOBS=2 tests/patched_rtl.sh read_rate,$(wildcard tests/cases/read_rate_*.patch))
