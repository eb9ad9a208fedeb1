# ------------------------------------------------------------------------------
# checks.mk : simulator and layout tool for the project's own checks
# ------------------------------------------------------------------------------

# Simulation (Poppy) in four states, RTL and netlists alike. Timing checks
# and specify paths are off, so a netlist runs from X with the kit's cell
# models. The check fills in {files}, {top} and {work}.
CHECK_SIMULATOR := poppy sim -f {files} --top {top} -nospecify --timescale 1ns/1ps \
                   --threads 2 --build-threads 2 --cache {work}/cache

# Database checks run as Tcl scripts in the layout tool (laypnr).
CHECK_LAYOUT    := $(LAYOUT)

export CHECK_SIMULATOR CHECK_LAYOUT
