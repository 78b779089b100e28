# bd_eval, 1.1 GHz speed grade, rate floor ECO: the patched copy of the sources (make include)

FLOOR_BUILD := build/bd_eval_1100_eco
FLOOR_SRC := $(FLOOR_BUILD)/src
# Release 1.3's patches first, then the rate floor's, then the ring's power-up
# mend. The bench data patch of the floor is generated
# (flow/bd_eval_1100_eco/bench.mk).
FLOOR_PATCHES := eco/rtl.patch eco/tb.patch eco/bench_data.patch eco/floor_rtl.patch eco/floor_tb.patch eco/floor_bench_data.patch \
  eco/ring_reset_rtl.patch eco/ring_reset_tb.patch
FLOOR_SOURCES = $(patsubst rtl/%,$(FLOOR_SRC)/rtl/%,$(BD_SOURCES))

.PHONY: floor-sources
floor-sources: $(FLOOR_SRC)/sources.ok

FLOOR_COPIED := $(sort $(wildcard rtl/*.sv) $(shell find tb tests/cases -type f 2>/dev/null))

$(FLOOR_SRC)/sources.ok: $(FLOOR_COPIED) $(wildcard $(FLOOR_PATCHES))
	rm -rf $(FLOOR_SRC) && mkdir -p $(FLOOR_SRC)/tests
	cp -r rtl tb $(FLOOR_SRC)/ && cp -r tests/cases $(FLOOR_SRC)/tests/
	$(foreach patch,$(FLOOR_PATCHES),$(if $(wildcard $(patch)),patch -p1 -s -d $(FLOOR_SRC) < $(patch) &&)) true
	touch $@
