# Release 1.1: black level per colour channel, as an ECO on release 1.0

BLACK_DIR = build/black
BLACK_PATCHES = $(wildcard eco/rtl.patch eco/tb.patch)
BLACK_SOURCES = $(wildcard rtl/*.v) tb/psc_tb.sv $(BLACK_PATCHES)

.PHONY: black-rtl

# Patched copies of the RTL and the bench
black-rtl: $(BLACK_DIR)/source.key

$(BLACK_DIR)/source.key: stage_inputs
	@mkdir -p $(@D)
	@sha256sum $(BLACK_SOURCES) | sha256sum > $@.new
	@if cmp -s $@.new $@ && [ -d $(BLACK_DIR)/rtl ]; then rm $@.new; else \
	  rm -rf $(BLACK_DIR)/rtl $(BLACK_DIR)/tb && cp -r rtl tb $(BLACK_DIR)/ && \
	  for patch in $(BLACK_PATCHES); do patch -s -p1 -d $(BLACK_DIR) < $$patch || exit 1; done && \
	  mv $@.new $@; fi

include eco/bench.mk
