# Release 1.3 change: separate x and y position limits, as an ECO on release 1.2

# The base flow above builds release 1.2's database unchanged. The change is
# applied to a copy of the RTL, model and bench under $(PATCH_DIR)/source.
PATCH_DIR = $(BUILD_DIR)/patch
PATCH_SOURCE = $(PATCH_DIR)/source
PATCH_FILES = eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch)
PATCH_COPIED = rtl model tb tests/test_model.py

PATCH_SOURCE_KEY := $(call spm_key,$(PATCH_FILES) $(SPM_RTL_FILES) model/spm_model.py tb/spm_tb.sv tb/spm_tb_pkg.sv tests/test_model.py,echo $(PATCH_COPIED))
PATCH_SOURCE_STAMP = $(STAMPS)/patch_source-$(PATCH_SOURCE_KEY)

.PHONY: patch-source test-patch

patch-source: $(PATCH_SOURCE_STAMP)

# Patched copy
$(PATCH_SOURCE_STAMP):
	@mkdir -p $(STAMPS)
	rm -f $(STAMPS)/patch_source-*
	rm -rf $(PATCH_SOURCE)
	mkdir -p $(PATCH_SOURCE)/tests
	cp -r rtl model tb $(PATCH_SOURCE)/
	cp tests/test_model.py $(PATCH_SOURCE)/tests/
	for file in $(PATCH_FILES); do \
		patch -d $(PATCH_SOURCE) -p1 --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

# Bench, coverage and mutants of the patched copy, and its model tests
test-patch: patch-source $(VENV)/ready
	signoff run signoff/spm_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/test_patch -j 8
	cd $(PATCH_SOURCE) && $(abspath $(VENV))/bin/python -m pytest -q tests/test_model.py
