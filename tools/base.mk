# Release 1.1's layout, the start of the metal-only change
#
# The start is rebuilt from release 1.1's own commit: its files are taken
# from the repository's history into build/base/release_1_1, and its own
# make include runs synthesis and every layout stage there, on its own RTL,
# with the thread count pinned as in the release run. Nothing of the present
# RTL reaches it. The rebuilt DEF must carry the checksum recorded for the
# release run of 1.1 (run R6), or the change stage refuses to start.

BASE_COMMIT := 5f3c59c3327d30e55796fbe3ac5019c64dc9bd6b
BASE_DEF_SHA256 := a599a053bb1c83eac8bdf86f83be36bda6c15b59d9cbc6bc7ffcfe492c2d4d59
BASE_THREADS := 8
BASE_ROOT := build/base
BASE_TREE := $(BASE_ROOT)/release_1_1
BASE_BUILD := $(BASE_TREE)/build/flow
BASE_FINAL_DB := $(BASE_BUILD)/final/fmeq.odb
BASE_FINAL_DEF := $(BASE_BUILD)/final/fmeq.def
BASE_GRID_DEF := $(BASE_BUILD)/2_3_grid.def
BASE_FEEDS := $(BASE_BUILD)/supply_feeds.txt
BASE_COMMIT_STAMP := $(BASE_ROOT)/commit.txt

# The tree is taken out again only when the commit named above changes.
# A shallow clone lacks the commit, and the stage then stops.
$(BASE_COMMIT_STAMP): FORCE
	@mkdir -p $(BASE_ROOT)
	@if [ "$$(cat $@ 2>/dev/null)" != "$(BASE_COMMIT)" ] || [ ! -f $(BASE_TREE)/Makefile ]; then \
	  git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null \
	    || { echo "base: commit $(BASE_COMMIT) of release 1.1 is not in this clone (a full clone is needed)"; exit 1; }; \
	  rm -rf $(BASE_TREE); mkdir -p $(BASE_TREE); \
	  git archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE); \
	  echo $(BASE_COMMIT) > $@; echo "base: release 1.1 taken out of commit $(BASE_COMMIT)"; \
	fi

# Release 1.1's make redoes only the stages whose sources changed, which for
# a fixed commit means none once it has run to the end.
# It runs without the settings that this make exports (its RTL file list,
# defines and cell lists), so that it takes its own defaults from its own
# tree: with them, it read the present RTL's file list and stopped on a file
# that release 1.1 does not have.
BASE_ENV := env -u VARIANT -u RTL_DEFINES -u RTL_FILES -u SYNTH_DONT_USE -u LAYOUT_DONT_USE \
  -u LANE2_PLACEMENT -u MACRO_CHANNEL -u CLOCK_GATE_MIN_BITS -u SLOW_LIB -u TYPICAL_LIB -u FAST_LIB -u TECH_LEF -u CELL_LEF \
  -u SRAM_LEF -u SRAM_LIB

$(BASE_FINAL_DB): $(BASE_COMMIT_STAMP) FORCE
	@$(BASE_ENV) $(MAKE) --no-print-directory -C $(BASE_TREE) final THREADS=$(BASE_THREADS) \
	  PIN_CPUS=$(PIN_CPUS) CHECK_THREADS=$(CHECK_THREADS)

BASE_FINAL_GDS := $(BASE_BUILD)/final/fmeq.gds

$(BASE_FINAL_GDS): $(BASE_FINAL_DB) FORCE
	@$(BASE_ENV) $(MAKE) --no-print-directory -C $(BASE_TREE) gds THREADS=$(BASE_THREADS) PIN_CPUS=$(PIN_CPUS)

.PHONY: base check-base check-base-bad
base: $(BASE_FINAL_DB)

# The rebuilt start against release 1.1's recorded DEF checksum
check-base: $(BASE_FINAL_DB)
	@python3 scripts/check_checksum.py $(BASE_FINAL_DEF) $(BASE_DEF_SHA256)

# The check must fail a copy of the start with one line changed
check-base-bad: $(BASE_FINAL_DB)
	@mkdir -p $(BASE_ROOT)
	@sed '1s/$$/ /' $(BASE_FINAL_DEF) > $(BASE_ROOT)/fmeq_bad.def
	@if python3 scripts/check_checksum.py $(BASE_ROOT)/fmeq_bad.def $(BASE_DEF_SHA256) > $(BASE_ROOT)/check_bad.txt 2>&1; then \
	  cat $(BASE_ROOT)/check_bad.txt; echo "the start check passed a changed DEF"; exit 1; fi
	@grep "^FAIL" $(BASE_ROOT)/check_bad.txt
	@echo "the start check failed the changed DEF, as it must"
