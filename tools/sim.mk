# ------------------------------------------------------------------------------
# sim.mk : testbench runs in the Poppy simulator
# ------------------------------------------------------------------------------

# Sources and defines, from the design description
DESIGN      ?= design.json
SIM_DESIGN  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SIM_BENCH   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
SIM_DEFINES := $(shell python3 -c 'import json; bench = json.load(open("$(DESIGN)"))["bench"]; \
                 print(" ".join("+define+%s=%s" % item for item in bench.get("defines", {}).items()))')
SIM_MODELS  := $(wildcard rtl/models/*.sv)

SIM_BUILD   ?= build/tb$(patsubst design%.json,%,$(notdir $(DESIGN)))/poppy
SIM_JOBS    ?= 3
SIM_ONLY    ?=
SIM_FILES   := $(SIM_BUILD)/files.f

# Poppy compiles and runs in one call, in four states.
POPPY_SIM   := poppy sim -f $(SIM_FILES) --top cabac_tb --timescale 1ns/1ps --build-threads 1 --threads 1 \
               --cache $(SIM_BUILD)/cache

.PHONY: sim-bench

$(SIM_FILES): $(DESIGN) $(SIM_DESIGN) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_DEFINES) $(SIM_DESIGN) $(SIM_MODELS) $(SIM_BENCH) > $@

sim-bench: $(SIM_FILES)
	python3 tb/run_bench.py --design $(DESIGN) --command '$(POPPY_SIM) {args}' --logs $(SIM_BUILD)/runs \
	  --jobs $(SIM_JOBS) $(if $(SIM_ONLY),--only $(SIM_ONLY))
