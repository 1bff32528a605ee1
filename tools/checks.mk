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
