# ECO SOURCES
# The locked RTL, bench, model and cases are copied to build/eco/src and patched there. The copy is made
# again only when the content of those folders or of a patch changes.
ECO_BUILD_DIR := build/eco
ECO_SOURCE_DIR := $(ECO_BUILD_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch

# No fuzz, so that a hunk whose context has moved fails instead of landing on other lines.
ECO_PATCH := patch -p1 --forward --batch --fuzz=0

.PHONY: eco-sources eco-test

$(ECO_BUILD_DIR)/inputs.sha256: FORCE
	$(call write_stamp,$$(find rtl tb model tests/cases -type f ! -name '*.pyc' | LC_ALL=C sort) $(ECO_PATCHES),$(ECO_PATCH))

$(ECO_SOURCE_DIR)/patched: $(ECO_BUILD_DIR)/inputs.sha256
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp -r rtl tb model tests $(ECO_SOURCE_DIR)/
	rm -rf $(ECO_SOURCE_DIR)/model/__pycache__
	for patch_file in $(ECO_PATCHES); do \
	  $(ECO_PATCH) -d $(ECO_SOURCE_DIR) < $$patch_file || { echo "$$patch_file does not apply"; exit 1; }; \
	done
	cp $< $@

eco-sources: $(ECO_SOURCE_DIR)/patched

# ECO BENCH
eco-test: eco-sources
	signoff run $(ECO_CONFIG) -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/eco_test
