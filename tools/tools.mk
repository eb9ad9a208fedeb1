# ------------------------------------------------------------------------------
# tools.mk : command lines of the four design tools
# ------------------------------------------------------------------------------

# Synthesis (gatesyn) reads tools/synth.tcl, which takes its inputs from the
# SYNTH_* variables that the Makefile exports.
SYNTHESIS       := gatesyn tools/synth.tcl

# Layout (laypnr) runs the flow's Tcl scripts, one session a stage, with the
# tool's own settings read after each stage's database.
LAYOUT          := laypnr -exit
export LAYOUT_SETTINGS := tools/layout_settings.tcl

# The revision B ECO reads settings of its own on top, which keep its repairs
# to sizing and buffering.
export ECO_SETTINGS := tools/eco_settings.tcl

# Equivalence (eqcheck): reference from the RTL, then the job below. The tool
# refuses paths through a link and inputs in its working folder, so it runs in
# the real build folder with its inputs one folder down.
EQUIVALENCE     := eqcheck
EQ_REFERENCE     = gatesyn ref --top $(TOP) --remove-port scan_out $(foreach lib,$(LIBS_SS) $(MACRO_LIBS),--lib $(lib)) -o $(1) $(RTL_FILES)
EQ_WALL_SECONDS := 1800
EQ_THREADS      ?= 8

define EQ_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIBS_SS) $(MACRO_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_recon']
constants: {scan_en: 0}
control_rule: off
ignored_cells: ['TAPCELL_ASAP7_75t_L']
hints: ['in/stages']
threads: $(EQ_THREADS)
budget_wall_s: $(EQ_WALL_SECONDS)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# The ECO's netlist against revision A's routed netlist, register by
# register: both hold the same registers and clock gates under the same names.
define EQ_ECO_JOB
input_paths:
  - ['in/golden.v']
  - ['in/net.v']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIBS_SS) $(MACRO_LIBS),'$(lib)'))]
clock: ['clk_core', 'clk_recon']
control_rule: off
ignored_cells: ['TAPCELL_ASAP7_75t_L']
threads: $(EQ_THREADS)
budget_wall_s: $(EQ_WALL_SECONDS)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# Simulation (Poppy) is set up by the testbench in tools/sim.mk.
SIMULATOR       := poppy

comma := ,
empty :=
space := $(empty) $(empty)
