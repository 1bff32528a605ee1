# ==============================================================================
# tools.mk
# Commands of the synthesis, layout and picture tools
# ==============================================================================

# synthesis: a Tcl script, settings from the environment
SYNTH_TOOL    = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl

# place and route: OpenROAD's command set, one script a run
PNR_TOOL      = laypnr -no_splash -exit

# pictures, from DEF, since the layout tool draws none
PICTURE_TOOL  = openroad -no_splash -exit

# model checker, run by the model's own makefile
MODEL_TOOL    = rumur

# GDS merge: KLayout's Python module
GDS_TOOL      = $(PYTHON_EXE)
