# PLACE AND ROUTE
# laypnr takes OpenROAD's Tcl, so the scripts under flow/ run on it as they are, behind a
# hook that makes the tool's own settings (pnr_hook.tcl).
PNR := laypnr -no_splash -exit
PNR_HOOK := $(CURDIR)/tools/pnr_hook.tcl

# $(1) script, $(2) log
define run_pnr
env PNR_SCRIPT=$(1) $(PNR) $(PNR_HOOK) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef
