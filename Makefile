# Boarfish-MRE build. Stage rules live in mk/*.mk.

SHELL     := /bin/bash
LEVELS    := mre_bank mre_repacker mre_top
THREADS   ?= 4
BUILD     := build

.PHONY: all ci model signoff views clean
all: signoff

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
