# ==============================================================================
# checks.mk
# Simulator and equivalence commands of the project's check scripts
# ==============================================================================

# four-state simulation, compiled and run at once; netlists run without
# their specify blocks, from the kit's cell models
CHECK_SIMULATOR         = poppy sim --threads $(CHECK_THREADS)
CHECK_SIMULATOR_NETLIST = -nospecify

# reference, job file and proof of a netlist against the RTL
CHECK_EQUIVALENCE       = tools/equivalence.sh

# Annotated netlist runs: $(1) SDF, $(2) min or max, $(3) the instance it
# describes, $(4) macros timed at their pins, $(5) timing-check report.
# Wires to the output ports take their delays too, which poppy otherwise
# leaves out for want of a load pin. The simulator only reports timing
# checks, so a synchronizer's first stage keeps the value that it samples.
CHECK_SIMULATOR_SDF     = -sdf $(2):$(3)=$(1) -sdf_macro $(4) -sdf_port_wires -tchk_report $(5)
CHECK_ANNOTATION        = tools/sim_annotation.sh
