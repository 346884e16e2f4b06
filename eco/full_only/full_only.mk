# CONTROL.FULL_ONLY, the functional change of the metal-only revisions
# The frozen design's RTL and bench stay as they are. Make applies the patches of this folder to copies in
# build/full_only, which the metal-only revisions' design descriptions name.
FULL_ONLY_DIR = $(CURDIR)/build/full_only
FULL_ONLY_RTL_PATCH = eco/full_only/rtl.patch
FULL_ONLY_TB_PATCHES = $(wildcard eco/full_only/model.patch eco/full_only/bench.patch)
FULL_ONLY_RTL = $(addprefix $(FULL_ONLY_DIR)/,$(RTL_FILES))
FULL_ONLY_TB = $(FULL_ONLY_DIR)/tb/scan_integrator_model.sv $(FULL_ONLY_DIR)/tb/scan_integrator_tb.sv

.PHONY: full-only-sources
full-only-sources: $(FULL_ONLY_DIR)/sources.ok

# Copy the sources and apply every patch in one step, so that a failed patch leaves no half-patched copy
$(FULL_ONLY_DIR)/sources.ok: $(RTL_FILES) tb/scan_integrator_model.sv tb/scan_integrator_tb.sv \
    $(FULL_ONLY_RTL_PATCH) $(FULL_ONLY_TB_PATCHES) eco/full_only/full_only.mk
	rm -rf $(FULL_ONLY_DIR)/rtl $(FULL_ONLY_DIR)/tb $@
	mkdir -p $(FULL_ONLY_DIR)
	cp -r rtl tb $(FULL_ONLY_DIR)/
	cd $(FULL_ONLY_DIR) && patch -p0 --batch --no-backup-if-mismatch < $(CURDIR)/$(FULL_ONLY_RTL_PATCH)
	$(foreach patch,$(FULL_ONLY_TB_PATCHES),cd $(FULL_ONLY_DIR) && \
	  patch -p0 --batch --no-backup-if-mismatch < $(CURDIR)/$(patch) && cd $(CURDIR) &&) true
	! find $(FULL_ONLY_DIR) -name '*.rej' -o -name '*.orig' | grep .
	touch $@

$(FULL_ONLY_RTL) $(FULL_ONLY_TB): $(FULL_ONLY_DIR)/sources.ok
