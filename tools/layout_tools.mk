PNR_THREADS ?= 4
PYTHON_EXE ?= python3

# $(call pnr_run,LOG,SCRIPT), $(call view_run,LOG,SCRIPT) and
# $(call klayout_run,LOG,SCRIPT ARGUMENTS), the last in KLayout's Python module
pnr_run = laypnr -threads $(PNR_THREADS) -no_splash -exit -log $(1) $(2)
view_run = QT_QPA_PLATFORM=offscreen openroad -threads $(PNR_THREADS) -no_splash -exit -log $(1) $(2)
klayout_run = $(PYTHON_EXE) $(2) > $(1) 2>&1

# the router's own repair on extracted routes, as a hook of the route stage
POST_DETAIL_ROUTE_TCL ?= tools/post_route.tcl
export POST_DETAIL_ROUTE_TCL

# hold repair of the clock tree and global route stages, as a hook
HOLD_REPAIR_TCL ?= tools/hold_repair.tcl
export HOLD_REPAIR_TCL

# the router's overflow message, read by the route stage
ROUTE_OVERFLOW_TCL ?= tools/route_overflow.tcl
export ROUTE_OVERFLOW_TCL

# repair of the ECO on its extracted routes, as a hook of the ECO stage
ECO_REPAIR_TCL ?= tools/eco_repair.tcl
export ECO_REPAIR_TCL
