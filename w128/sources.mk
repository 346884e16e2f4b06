# Sources of the deeper-memory derivative scan_integrator_w128
# The released RTL and bench stay as they are. Make copies them into build/w128, applies the FULL_ONLY patches and
# then the derivative's own, and adds its SRAM wrapper. design_w128.json names the copies.
W128_DIR = $(CURDIR)/build/w128
W128_STAGING = $(W128_DIR)/staging
W128_SRAM_WRAPPER = $(CURDIR)/w128/rtl/sram_2p_512x16.sv
W128_FULL_ONLY_PATCHES = $(addprefix $(CURDIR)/eco/full_only/,rtl.patch model.patch bench.patch)
W128_RTL_PATCH = $(CURDIR)/w128/rtl.patch
# The bench patches may not exist yet
W128_TB_PATCHES = $(wildcard $(CURDIR)/w128/model.patch $(CURDIR)/w128/bench.patch)

W128_RTL := $(addprefix $(CURDIR)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(CURDIR)/design_w128.json'))['files']))"))
W128_TB = $(W128_DIR)/tb/scan_integrator_model.sv $(W128_DIR)/tb/scan_integrator_tb.sv

# Apply patches in order to the staging copy
w128_patch = $(foreach patch,$(1),patch -d $(W128_STAGING) -p0 --batch --forward --no-backup-if-mismatch \
  -i $(patch) &&) true

.PHONY: w128-sources
w128-sources: $(W128_DIR)/sources.ok

# Build the copies in a staging folder and move them into place only when every patch applied cleanly
$(W128_DIR)/sources.ok: $(wildcard $(CURDIR)/rtl/*.sv) $(CURDIR)/tb/scan_integrator_model.sv \
    $(CURDIR)/tb/scan_integrator_tb.sv $(W128_FULL_ONLY_PATCHES) $(W128_RTL_PATCH) $(W128_SRAM_WRAPPER) $(W128_TB_PATCHES) \
    $(CURDIR)/w128/sources.mk
	rm -rf $(W128_DIR)/rtl $(W128_DIR)/tb $(W128_STAGING) $@
	mkdir -p $(W128_STAGING)
	cp -r $(CURDIR)/rtl $(CURDIR)/tb $(W128_STAGING)/
	$(call w128_patch,$(W128_FULL_ONLY_PATCHES) $(W128_RTL_PATCH))
	cp $(W128_SRAM_WRAPPER) $(W128_STAGING)/rtl/
	$(call w128_patch,$(W128_TB_PATCHES))
	! find $(W128_STAGING) -name '*.rej' -o -name '*.orig' | grep .
	mv $(W128_STAGING)/rtl $(W128_STAGING)/tb $(W128_DIR)/
	rmdir $(W128_STAGING)
	touch $@

$(W128_RTL) $(W128_TB): $(W128_DIR)/sources.ok
